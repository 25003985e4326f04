r01: first placement of the complete RTL
=========================================

The first run of the whole RTL went through synthesis, the floorplan (12
banks, pins, power grid, taps, scan swap) and placement with setup repair at
the slow corner, at the RTL's own 24 members. Placement timing uses ideal
clocks, OCV derates and the full uncertainty, so it says nothing yet about
skew or hold.

Synthesis
---------

Synthesis kept every register (14,839) and gave 76,508 cells. The count by
unit, from the netlist with its modules kept:

=================  =======  ==========
unit               cells    area (um2)
=================  =======  ==========
trackers (24)      22,858   275,837
flow hasher        22,158   154,618
realigner pick      9,140    81,597
register file       4,616    56,891
top level           3,930    24,393
prefetch arbiters   3,594    29,944
transmit FIFO       3,494    39,387
striper             2,311    22,359
member writer       1,552    14,640
banks (12 SRAMs)      856    11,966 of cells
other units         1,999    28,193
=================  =======  ==========

Against the specification's unit estimates (about 88k cells at 24 members) the total is 13%
lower. The trackers came out at 950 cells each instead of 1,700, while the
hasher (22k) and the pick (9k) are close to their estimates.

Placement
---------

::

    worst slack max 0.72
    tns max 0.00
    [INFO FLW-0921] scan chain 0: 1854 flops   (chains 1 to 7: 1855)

Setup is met at placement with 0.72 ns to spare. Every check of
``scripts/check_floorplan.py`` passed, with a utilization of 51.6% at the
trial outline. Placement added 18,884 cells (95,392 placed, taps left out),
almost all of them buffers from timing-driven placement and repair, so the
growth from synthesis to placement is 25%, not the 7 to 10% the plan assumed.

Global route probe
------------------

The probe (``make congestion``) showed what timing did not::

    Total   1579838   1054463   66.75%   18 / 9 / 138194
    32% of the die asks for more than detailed routing can fill, up to 408% near (496.8, 1476.6) um

The overflow sits along channels B, C and D over their whole length (C
25,668, D 9,871, B 9,361 gcell tracks), not only at their mouths. The channels
held 300k um2 of logic: the pick was spread along channel C, and 151k um2 of
trackers sat in the east spine, where they are far from the member writer and
the register file that reads their counters.

Follow-up
---------

* Runs r02, r04, r17 and r18 tried to hold units in their planned regions.
* Run r03 limited the cell density in the channels, which was kept.
* The 25% growth changes the size that comes nearest 82,000 placed cells,
  which runs r07 to r10, r15, r16 and r20 to r22 measured.

Not checked: hold, the clock tree, routing and anything after placement.
