# The protection revision's netlist is built by the base's script, which now
# synthesizes both revisions at high effort.
source [file join [file dirname [info script]] synth.tcl]
