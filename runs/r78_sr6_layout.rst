r78 to r86: the SR-6 change in layout
=====================================

The SR-6 change makes each tracker offer its member's earliest committed
fragment. The first RTL for it (r78) drove each tracker's offer straight into
the pick's head registers. In layout the placer pulled each member's head and
compares toward its tracker, and the trackers spread over 1.5 mm of the band,
so the pick loop ran through 1.78 mm of wire and missed by 0.348 ns. The
test modes' reset path from ``rst_n`` to the north-east trackers missed by
1.280 ns, and 323 gcell edges were short of free tracks after the global-route
repair.

What each run changed and showed:

* r79 and r80 held the pick (during global placement) and the reset
  synchronizer in placement regions. The place and route tool closes a region
  to every other cell, and both runs overflowed at global route (1,837 and
  1,781 edges short). r81 held only the synchronizer, in the middle of the
  band, and still stopped: 1,084 nets had to cross the band's lower edge,
  against 930 tracks in the channel mouths.
* r82 gave the pick its own registered copy of each offer, so that the
  tracker wires end on one register per member and the loop stays inside the
  pick. Its repair tipped the mouths over as in r81 and the stage stopped.
* r83 keeps a global route that ends with short edges and leaves them to
  detailed routing, which the route checks count against the pending list.
  The pick loop came to -0.113 ns. The capture ECO pass took the test modes
  from +0.089 to -0.383 ns, because the nets it changed were routed round the
  crowded mouths.
* r84 drops an ECO pass whose own mode loses and adds hold passes at the fast
  corner, which cured the port hold misses (-0.024 to +0.142 ns). The
  functional pass then cost the test modes 1.1 ns.
* r85 takes the reset off the pick's far-bound registers, whose scan flops with
  reset need 0.3 ns more setup at the end of the loop, adds a sizing pass,
  and keeps a setup pass only if both modes together gain. The route checks
  met every mode (functional +0.047 ns, test modes +0.100 ns, hold
  +0.143 ns). Sign-off's slack check read the test modes' reset recovery at
  -0.057 ns (94 endpoints, ``rst_n`` to tracker 14), 0.16 ns below the flow's
  timer, as in r70 and r71. The guard had dropped the capture pass, which
  gained 0.206 ns there, for a loss of 0.002 ns in the functional mode.
* r86 judges a pass by how far the two modes together fall short of the
  passes' 0.35 ns target, so a pass that brings one mode nearer to it and
  costs the other almost nothing is kept.

==========================================  ========  ========  ========  ========
figure (route checks, slow corner)          r78       r83       r84       r85
==========================================  ========  ========  ========  ========
setup, functional                           -0.348    -0.113    -0.157    +0.047
setup, shift and capture                    -1.280    -0.383    -1.053    +0.100
hold, worst mode, fast corner               +0.064    -0.024    +0.142    +0.143
edges short after the global-route stage    323       204       204       219
router violations                           0         0         0         0
==========================================  ========  ========  ========  ========

The overflow stays above r72's 138 edges. It follows the number of buffers
that the setup repair after global route adds (2,139 in r85) for the reset
tree's recovery paths and the read chains, as r74 to r77 found, and it is
listed under route_checks.short_edges.
