# The protection revision's netlist is built at high effort. At the default
# effort its pick loop, which now carries the removal mask, missed the clock
# by the synthesis estimate and by 0.4 ns after layout.
rename synthesize synthesize_medium
proc synthesize {args} {
  synthesize_medium -effort high {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
