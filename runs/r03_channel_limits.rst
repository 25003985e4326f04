r03: density limits in the channels
====================================

In r01 the channels held 300k um2 of logic, and the global route probe
overflowed along channels B, C and D over their whole length. We limited the
cell density in each channel during global placement, so that the buses that
must run along the channels find tracks, and kept the mouths of the channels
free of cells.

Change
------

``flow/macros.tcl`` measures the channels from the placed banks and puts:

* a partial blockage over each channel, 30% in the read channels B and D and
  40% in the write channels A, C and E;
* a soft blockage over the 40 um at each end of a channel, its mouth.

``flow/channel_release.tcl`` removes the partial blockages after global
placement. Left in place, they stop legalization, since the taps under them
count as cells inside a blockage::

    [WARNING DPL-9532] 9176 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_0_37.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Results
-------

The first comparison, r01 against r03, used one netlist (76,508 cells). Since
one placement moves the overflow a lot, we repeated both floorplans with two
more seeds, on the netlist of the RTL half an hour later (76,707 cells).

=======  =========  ========  ===========  ======  =======
run      floorplan  overflow  die > 100%   WNS ns  cells
=======  =========  ========  ===========  ======  =======
r01      r01        138,194   32.0%        0.72    95,392
r11      r01        139,040   29.1%        0.73    95,420
r13      r01        99,925    23.7%        0.65    95,025
r03      r03        57,163    22.0%        0.09    96,003
r12      r03        74,826    19.7%        0.81    94,785
r14      r03        94,715    24.8%        0.23    98,065
=======  =========  ========  ===========  ======  =======

The mean overflow falls from 125,700 to 75,600 gcell tracks, and the largest
horizontal overflow of a gcell from 15 to 19 down to 9 to 10. Setup slack
stays positive. The limits are kept.

Two side runs on the r03 floorplan were not kept:

* r05, timing-driven global placement off: 144,745 overflow, WNS 0.08 ns, the
  same cell count. The buffers that placement adds do not come from the
  timing-driven mode.
* r06, a 1.5 ns slew limit (the library's own) in place of 1.0 ns: 3,000 fewer
  cells but 110,602 overflow. The limit stays at 1.0 ns, which holds the SRAM
  inputs, whose view has no data past 0.04 ns, nearer its table.

r23 then snapped the banks to the met4 pitch and the row height (x multiples
of 0.92 um, y of 2.72 um) as the specification's macro placement asks, chose
for each row the y whose top edge lies nearest 0.8 um above a 6.9 um line
(0.28, 1.44, 0.34 and 0.04 um for rows 1 to 4), moved the packet pins next to
channel C's mouth, and named the supply nets vccd1 and vssd1. On r01's
netlist it gave 76,681 overflow and WNS 0.25 ns, inside the spread above. The
32 ``PDN-0110`` warnings of missing met4 to met5 vias at the bank edges went
away with the snapping.

Open
----

A quarter of the die still asks for more than the router can fill. The
largest overflow is in channel C, between banks 7 and 8 (x 1904 um). The probe
is a global route only, with the flow's 0.2 layer adjustment, so whether
detailed routing closes is unchecked.
