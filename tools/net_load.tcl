# LOAD OF A NET
# The place and route tool's timer gives the capacitance of a net on its
# extracted wires, pins included, in pF.
proc net_load {net_name} {
  get_property [get_nets $net_name] capacitance
}
