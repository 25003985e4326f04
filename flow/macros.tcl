# BANK FIELD
# Four rows of three banks. Port 0 (write) faces channels A, C and E, port 1
# (read) faces channels B and D, so rows 2 and 4 are mirrored. Origins sit on
# multiples of the met4 pitch in x and of the row height in y, so that every
# bank of one orientation meets the routing grid alike. Of those, each row
# takes the y whose top edge lies nearest 0.8 um above a 6.9 um line, within
# its channel heights.
#   row  banks  orient  y        x of the three banks
set bank_rows {
  {1   {0 1 2}   R0  59.84    {499.56 1202.44 1905.32}}
  {2   {3 4 5}   MX  544.00   {499.56 1202.44 1905.32}}
  {3   {6 7 8}   R0  1088.00  {499.56 1202.44 1905.32}}
  {4   {9 10 11} MX  1577.60  {29.44 722.20 1415.88}}
}

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 910 "SRAM [$inst getName] belongs to no bank"
  }
  dict set banks $bank [$inst getName]
}
if {[dict size $banks] != 12} {
  utl::error FLW 911 "expected 12 banks, found [dict size $banks]"
}

foreach row $bank_rows {
  lassign $row row_number row_banks orient y xs
  foreach bank $row_banks x $xs {
    place_macro -macro_name [dict get $banks $bank] -location [list $x $y] -orientation $orient -exact
  }
}

# CHANNELS
# Channels B and D carry the read data east, and A, C and E the write buses.
# Partial blockages keep their logic sparse so that the buses find tracks,
# and soft blockages keep the mouths, where the buses enter, free of cells.
set dbu [$block getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set mouth $::env(PWB_MOUTH)
set core [$block getCoreArea]
set edges [list [expr {[$core yMin] / double($dbu)}]]
set spans {}
foreach row $bank_rows {
  set y [lindex $row 3]
  set xs [lindex $row 4]
  set height [expr {[[[$block findInst [dict get $banks [lindex $row 1 0]]] getMaster] getHeight] / double($dbu)}]
  set width [expr {[[[$block findInst [dict get $banks [lindex $row 1 0]]] getMaster] getWidth] / double($dbu)}]
  lappend edges [expr {$y - $halo}] [expr {$y + $height + $halo}]
  lappend spans [list [expr {[lindex $xs 0] - $halo}] [expr {[lindex $xs end] + $width + $halo}]]
}
lappend edges [expr {[$core yMax] / double($dbu)}]

set channel_names {A B C D E}
for {set index 0} {$index < 5} {incr index} {
  set bottom [lindex $edges [expr {2 * $index}]]
  set top [lindex $edges [expr {2 * $index + 1}]]
  set below [lindex $spans [expr {max($index - 1, 0)}]]
  set above [lindex $spans [expr {min($index, 3)}]]
  set west [expr {min([lindex $below 0], [lindex $above 0])}]
  set east [expr {max([lindex $below 1], [lindex $above 1])}]
  if {[lindex $channel_names $index] in {B D}} {
    set density $::env(PWB_READ_CHANNEL_DENSITY)
  } else {
    set density $::env(PWB_WRITE_CHANNEL_DENSITY)
  }
  if {$density < 100} {
    create_blockage -region [list [expr {$west + $mouth}] $bottom [expr {$east - $mouth}] $top] -max_density $density
  }
  if {$mouth > 0} {
    create_blockage -region [list $west $bottom [expr {$west + $mouth}] $top] -soft
    create_blockage -region [list [expr {$east - $mouth}] $bottom $east $top] -soft
  }
}
