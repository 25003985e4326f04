r07 to r10, r15, r16, r20 to r22: MEMBERS against the placed count
===================================================================

``MEMBERS`` is to be set so that the placed count comes nearest 82,000 cells.
r01 showed that placement adds 25% to the synthesized count, not 7 to 10%, so
we placed the design at several sizes with the r03 floorplan rather than
scale the synthesis count.

Synthesis alone
---------------

Each member costs about 1,680 cells and 17,400 um2 of cells, mostly in its
tracker and its share of the pick:

=======  ===========  ==========
members  synthesized  registers
=======  ===========  ==========
12       56,478       10,044
16       63,180       11,641
17       64,601       12,054
18       67,524       12,451
20       70,641       13,246
22       72,965       14,042
24       76,358       14,839
=======  ===========  ==========

The counts at 16, 17 and 24 are from the RTL of commit 7f1f6e7, the others
from earlier versions of the RTL, before the pick was committed.

Placement
---------

Placed cells leave out taps, and the utilization counts taps, as the
specification defines it. The count moves by about 1,500 cells from one
placement seed to another.

====  =======  ============  ======  ========  ===========
run   members  placed cells  util.   overflow  WNS ns
====  =======  ============  ======  ========  ===========
r20   16       79,728        42.7%   31,419    0.16
r16   16       78,432        42.1%   33,188    0.70
r07   16       80,557        42.8%   22,467    0.05
r21   17       80,465        43.1%   107,547   0.99
r22   17       82,041        44.0%   19,570    0.16
r15   17       82,930        44.2%   32,661    0.28
r08   18       84,364        44.7%   74,597    0.59
r09   20       90,564        48.3%   61,443    0.07
r10   22       94,631        50.7%   66,787    0.27
r24   24       97,997        52.7%   82,979    -0.11
====  =======  ============  ======  ========  ===========

Seventeen members give 80,500 to 82,900 cells at placement. The clock tree
and the repair after it add a few hundred more, which leaves 17 nearest
82,000. Sixteen members land about 2,500 cells below.

Outline
-------

At 17 members the cells take about 830,000 um2. At 53% that needs 1.565 mm2
free, so a die of 5.51 mm2, about 2745 x 2004 um at 1.37 to 1. That is under
the bank field's floor of 2830 x 2066 um (5.85 mm2). At 24 members the 53%
outline (2824 x 2062 um) meets the floor.

Recommendation
--------------

We recommend 17 members. The 53% rule then asks for an outline that this bank
arrangement cannot take, so either the arrangement changes before RTL freeze,
or the outline stays at 2830 x 2066 um at about 44%. The global route probe
argues for the second: even at 16 and 17 members the trial outline leaves 10
to 13% of the die over capacity, so a smaller die with the same channels
would route worse. That choice belongs to the specification and is not made
here.

r25 then placed the RTL of commit 7a0f8dc, which sets 17 members: 81,224
cells, WNS 0.55 ns, utilization 43.7%. ``scripts/check_floorplan.py`` now
fails on utilization (53% within 3 points), as it should, until the outline
or the target is settled.
