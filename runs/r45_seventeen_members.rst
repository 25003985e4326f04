r45 to r48: 17 members without the spine region
=================================================

r45 ran the full flow at the design's 17 members with the fixes of r42 to r44
(test-mode reset timed in the flow mode, test-mode hold step, no spine
region). Global route came within 510 short gcell edges of passing::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 170% near (1200.6, 1104.0) um.
    [INFO GRT-9038] Overflow: 25121 tracks on 17394 gcell edges, 510 edges short of tracks.

All timing items of ``make route-checks`` passed on the clock-tree database
(placement estimates): setup 0.016 ns in the functional mode at the slow
corner, 0.385 ns in the test modes, and hold 0.098 ns at the fast corner in the
test modes.

Where the rest sits
-------------------

The short edges lie in the west half of channel D, in channel B from x 700
to 2000 um, at the west mouth of channel C, in the spine beside rows 2 and 3,
and in the 10 um gaps of row 4. In the west half of channel D we counted the
nets that cross it by the registers they join:

==============================================  ======
from, to                                        nets
==============================================  ======
bank capture registers to the playout           165
striper to striper                              117
playout to ``tdm_out_data``                     45
``tdm_in_data`` to the striper                  26
==============================================  ======

The placer put the striper (x median 428 um) and the playout in the west
strip, so both read chains come back west from the east ends of channels B
and D, and the TDM data cross the die to the east-edge pins.

Trials that did not help
------------------------

* r46 held the striper and the playout in a spine region: 23,044 short edges
  at the third round, against 13,228 for r45, and it was stopped.
* r47 lowered the read channels' density limit from 30% to 20%: 3,344 short
  edges.
* r48 gave global routing 100 congestion rounds instead of 30. Routing
  stopped at the same point (18 rounds) with the same result to the track, so
  the rounds are not what limits it, and the setting was not kept.

The next run (r49) holds only the playout, in a box beside the
``tdm_out_data`` pins, so that the read chains end where the playout is.
