r74 to r77: overflow after the global-route repair
===================================================

r72 starts detailed routing from guides with 138 gcell edges over their free
tracks. In every run the first global route leaves none, and the edges appear
when the stage's repairs add cells and route them incrementally. In r72 the
slew and load repair left 154 edges short near (2318.4, 1380.0) um, at the top
of read channel 5, and the setup repair that follows (1,753 buffers, 129 cones
of logic rebuilt) left 138. The nets on those edges are read data and its
select lines. The placer puts the capture registers of the lower banks all
along their channel and those of the upper banks in the logic band, and the
placement repair had already rebuilt each chain's last links as AND-OR trees at
the channel's mouth, so the read data of banks 7, 10 and 11 climbs channel 5.
Long buffer chains from the south pins and the reset tree climb channels 1 to
3 the same way.

We tried four changes, each from r72's scripts and RTL, and judged each at
global route. r74 and r75 ran from the floorplan, r76 and r77 from r72's
placement. The first three follow the three causes above, and r77 adds to r76.

* r74 held each bank's capture registers, their hold multiplexers and its chain
  link (96 cells a bank) by a placement region in the read channel beside the
  bank's read data pins, 20 um above and below them, with the read channels'
  density limit raised from 30% to 45% to make room. The first global route
  already left 1,608 edges short of free tracks, up to 210% over bank 1's read
  pins at (427.8, 952.2) um, with the upper halves of channels 1, 2 and 3 the
  worst, and the stage stopped. The stretches beside the pins cannot take the
  pin wires, the chain and the rest of the channel's traffic together.
* r75 let no repair rebuild logic (the flow's pin-swap switch off, which also
  stops the rebuilding), so that the chains stay chains. The first global route
  again left no edge short, but the slew and load repair after it left 343
  edges short and the router, routing all nets anew, ended with 390 and
  stopped the stage. Without the rebuilt trees the placer spread the chains
  further, and more long nets needed buffers.
* r76 runs a slew and load repair with 25% margins at the clock tree stage,
  before the setup and hold repair, so that nets which global routing
  lengthens are buffered while the placer can still legalize the buffers. It
  found only 11 slew and 3 load violations and added 10 buffers, because the
  placement estimate sees the nets well within their limits. After global
  route the slew and load repair left 4 edges short, against 154 in r72, and
  the setup repair, with 1,227 buffers, left 34.
* r77 added a setup margin of 0.5 ns to r76's clock-tree repair, because the
  first global route costs the median endpoint 0.54 ns of slack and the
  endpoints that then fail 1.4 ns (measured on r76's tree). The tree stage
  ended at +0.589 ns, but global route still found 4,435 endpoints failing,
  most of them recovery checks on the reset tree (worst -1.561 ns at
  bank 9's read flag). The setup repair added 1,768 buffers and left 199
  edges short.

=====================================  ========  ========  ========  ========  ========
figure                                 r72       r74       r75       r76       r77
=====================================  ========  ========  ========  ========  ========
setup after placement (estimate)       +1.30     +0.70     +0.55     as r72    as r72
setup after clock tree (estimate)      +0.543    +0.873    +0.584    +0.409    +0.589
edges short, first global route        0         1,608     0         0         0
edges short after slew and load        154       stopped   343       4         0
  repair
edges short after setup repair         138       stopped   390       34        199
buffers added by the setup repair      1,753     n/a       n/a       1,227     1,768
setup after the stage (estimate)       +0.234    n/a       n/a       +0.410    +0.481
=====================================  ========  ========  ========  ========  ========

The short edges follow the number of buffers that the setup repair adds after
global route (r76, r72, r77), and that repair is driven by the reset tree's
recovery paths and the read chains, which global routing lengthens by more than
the placement estimate allows. We keep r76's change, the best of the four. It
adds 10 buffers, so part of its gain over r72 may be the spread between runs
that differ in a few cells, as r77 shows. None of these runs went past global
route, and none was signed off. The remaining cure is a reset distribution and
read chains planned for their routed length, which changes the placement of
the frozen floorplan's channels; it is listed under route_checks.short_edges.
