read_db $::env(PWB_ODB)
set violations [check_antennas -report_file $::env(PWB_REPORT)]
puts "antenna violations: $violations"
if {$violations > 0} {
  exit 1
}
