# Any -stages of the flow's script gives way to the folder of this run.
rename synthesize synthesize_flow
proc synthesize {args} {
  set index [lsearch -exact $args -stages]
  if {$index >= 0} {
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  synthesize_flow -stages $::env(EQUIV_STAGES) {*}$args
}

source $::env(EQUIV_SYNTH_SCRIPT)
