# BANK FIELD FROM THE BASE LAYOUT
source $::env(PWB_BASE_MACROS)

foreach macro $base_macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# CHANNEL GUIDES
foreach guide $base_guides {
  lassign $guide box soft density
  if {$soft} {
    create_blockage -region $box -soft
  } elseif {$density == $::env(PWB_BASE_READ_CHANNEL_DENSITY)} {
    create_blockage -region $box -max_density $::env(PWB_READ_CHANNEL_DENSITY)
  } else {
    create_blockage -region $box -max_density $::env(PWB_WRITE_CHANNEL_DENSITY)
  }
}
