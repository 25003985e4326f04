r158 to r175: the drop's area with the realigner repairs
=======================================================

The drop's layout of the repaired RTL (r151) came out at 942,334 um2 of
cells, spares counted, about 60.6% of the free area against a goal of at
most 60% (932,357 um2). Its slew and clock-slew misses (r155) sat in the same
crowded band below the keep-out. The repairs themselves add 3,000 to 5,000
um2 at synthesis, so we looked at where the layout spends the rest.

Where the area goes
-------------------

Cell area of the placed cells along r151's flow, in um2, taps, fill and the
fixed spare groups (4,572 um2) left out:

=====================================================  =========
after                                                  area
=====================================================  =========
synthesis (72,625 cells, 712,033 um2) and scan swap    807,537
timing-driven placement, its repairs kept              889,587
placement repair and legalization                      891,902
clock tree                                             915,446
repair after the tree, 1.0 ns past zero                933,497
routed repair and ECO                                  937,449
=====================================================  =========

The repair after the tree started at -1.670 ns (the recovery check of
``u_hasher.read_select[0]``) and took 5,517 endpoints up to its 1.0 ns
margin. The margin was set in r122 to r130 for a netlist whose routed setup
came out 1.06 ns under the estimate after the tree.

Trials
------

Each trial took the drop's netlist from synthesis to the clock tree (r158 to
r160) or through fill and GDS (r161), at the flow's pinned seven threads.

=====  ==========================================  ================  =============
run    change                                      after the tree    final
=====  ==========================================  ================  =============
r151   (committed flow, margin 1.0 ns)             933,497           942,334
r158   placement's timing repairs not kept         938,460           --
r159   repairs give spare slack back for area      937,808           --
r160   lower price of area for speed               930,910           --
r161   repair after the tree aims 0.6 ns           916,455           924,942
=====  ==========================================  ================  =============

Area in um2, spares counted in the final column. r158 placed 34,000 um2 less
and the placement repair and the tree's repair then added more than they
saved. r159 gave slack back in placement (881,713 against 891,902 um2) and
the repair after the tree spent 31,000 um2 to take it up again. r160 cut the
placer's repairs by 1,400 um2 only.

At 0.6 ns (r161) the repair after the tree reached +0.779 ns for 6,729 um2.
The routed repair took the drop to +0.191 ns, and the ECO ended at +0.204 ns
functional, +0.351 ns in the capture mode and +0.133 ns hold by the flow's
timer. Global routing left no edge short, the router no violation, and the
antenna check none::

    [INFO RCX-0911] Round 2 kept: setup slack 0.191, total 0.000, hold slack 0.097, pins at or over limits 0.
    [INFO FLW-0954] func size pass kept: worst slack 0.187 ns before it, 0.204 ns after
    [INFO FLW-0954] func limits pass kept: worst slack 0.204 ns before it, 0.204 ns after
    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 156% near (1407.6, 1311.0) um. With 1214 tracks over 115% and 0 gcell edges short of free tracks

The ECO's limits pass, dropped since r136, was kept this time, and the flow
reads no net over 0.95 ns at the slow corner. The flow's typical-corner
timing on nominal extraction reads the clock pins at up to 134 ps (an SRAM's
clock pin), where it read 165 ps on r151 against sign-off's 159.9 ps.
r162 (0.8 ns) was stopped before routing once r161 had closed.

A clock-slew pass for the routed ECO was tried on r151's database first
(r163): it took the drivers of the 28 leaf nets over 140 ps two sizes up.
The band had no room for them, legalization moved 26 cells up to 373 um, and
hold at the typical corner fell to -0.251 ns. That pass was not kept.

The committed flow (1bce1be) rebuilt the drop in r164 with r161's figures to
the last digit (924,942 um2, 59.52%), and metal revision 1 on it. Its ECO
took ten spares, none further than 80.1 um from its logic, and the router
left no violation::

    [INFO FLW-1005] bundle 0: wake joined (or) at u_pick._09263_/B1, 3.855 ns of setup slack
    [INFO FLW-1005] bundle 1: wake joined (and) at u_pick._09509_/C1, 2.984 ns of setup slack
    [INFO FLW-1005] bundle 2: wake joined (or) at u_pick._09408_/B1, 2.287 ns of setup slack
    [INFO FLW-1005] bundle 3: wake joined (or) at u_pick._09522_/B, 3.054 ns of setup slack
    [INFO FLW-1007] 18 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

=================  ===================================  =======
spare              use                                  um
=================  ===================================  =======
spare_g20_and2     the write wake                       75.0
spare_g20_buf4     the wake's driver                    18.6
spare_g24_mux2     stall clear of bundle 0              74.6
spare_g24_and2     stall clear of bundle 1              62.1
spare_g24_inv      complement of the wake               57.2
spare_g25_or2      stall clear of bundle 2              73.4
spare_g24_or2      stall clear of bundle 3              80.1
spare_g24_buf4     the wake at its joins                25.5
spare_g21_buf4     the wake's repeater 1                54.6
spare_g23_buf4     the wake's repeater 2                54.1
=================  ===================================  =======

The route checks of both passed with no pending row: +0.203 ns functional
and +0.35 ns in the test modes for the drop, +0.204 ns for metal revision 1,
hold +0.133 ns.

Joins with room for their load
------------------------------

The driver of a join's value takes the spare's input and the wire to it on
top of its own load. ``remap21381`` drove 7.3 fF at 0.45 ns, which grew
about in proportion to 1.127 ns with a spare 62 um away. The ECO script now
estimates each candidate join's slew that way, at 0.25 fF for each um to the
nearest free spare of the kind the join needs, and takes a join only within
0.75 ns, besides the 1.5 ns of setup slack it asked before. The plan then
moved three of the four stall clears to other pins (r172)::

    [INFO FLW-1005] bundle 0: wake joined (and) at u_pick._07562_/D, 4.658 ns of setup slack, 0.565 ns of slew expected
    [INFO FLW-1005] bundle 1: wake joined (and) at u_pick._07658_/C1, 4.512 ns of setup slack, 0.742 ns of slew expected
    [INFO FLW-1005] bundle 2: wake joined (or) at u_pick._09408_/B1, 2.287 ns of setup slack, 0.617 ns of slew expected
    [INFO FLW-1005] bundle 3: wake joined (and) at u_pick._08134_/D, 3.482 ns of setup slack, 0.620 ns of slew expected
    [INFO FLW-1007] 17 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

It used ten spares again (spare_g20_and2, spare_g20_buf4, spare_g25_and2,
spare_g24_inv, spare_g25_mux2, spare_g25_or2, spare_g24_mux2, spare_g24_buf4,
spare_g21_buf4, spare_g23_buf4). Sign-off's electrical, slack, frozen,
equivalence, routing and antenna checks alone (r173) passed, and flagged the
three pending rows of the slew pin as stale. The same script with the net's
load read through ``tools/net_load.tcl`` gave the same final DEF
(sha256 ``8dea6a79...``). The whole run with the record (r174) passed every
check but coverage and mutants, with the drop's figures within 2 ps::

    PASS  electrical   28 of 28 items passed
    SIGNOFF OPEN pwb_prot_m1 (not signed off): 28 passed; open: coverage, mutants; not applicable: rebuilt, levels, faults, record

The base
--------

CI's route checks failed on the base layout built at 364d4b6: one gcell edge
is left with more wires than free tracks after the global-route stage's
repair. r145's table had given 0 for it, read from the stage's first route.
The detailed router ended with no violation and sign-off passed on that
layout (r153, r154), so the edge is listed under
``route_checks.short_edges`` and the base was not laid out again.

The base's function checks with ``schedule_skip`` in the bench (r165) kept
mutant 24 alive. The fault sits in one member's turn of the pick's wake
loop, so only an offer of that member wakes bundle 2 as well, and
``schedule_skip`` kept only members 0, 1 and 2 active. The test now plays
every member but 2 in bundle 0, and each of them offers within the checked
stretch. With the fault injected for each member in turn it fails for all
sixteen, and the base's function checks caught the mutant (r171)::

    PASS  mutants      2 of 2 items passed, 454 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Sign-off
--------

The drop's whole run with the record (r166) passed every physical check and
stayed open on coverage and mutants alone, where the extra bench's
``prot_far_reset`` fails with no mutant on, as listed since r157::

    PASS  electrical   28 of 28 items passed, 311 s
    PASS  slack        66 of 66 items passed, 325 s
    OPEN  coverage     1 of 2 items passed, 368 s
    OPEN  mutants      0 of 1 items passed, 404 s
    PASS  clocks       18 of 18 items passed, 688 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN pwb_prot (not signed off): 28 passed; open: coverage, mutants; not applicable: rebuilt, levels, faults, record

=====================  ==============  ==============
figure                 r155 (r151)     r166 (r164)
=====================  ==============  ==============
setup, functional      passes          +0.167 ns
setup, test modes      passes          +0.205 ns
hold                   passes          +0.063 ns
cell area              about 942,000   924,942 um2
free area used         about 60.6%     59.52%
slew over 1 ns         5 pins          none
clock pins, typical    up to 159.9 ps  up to 115.6 ps
port skew              --              0.262 ns
IR drop                passes          2.51%
=====================  ==============  ==============

Metal revision 1's first whole run on r164 (r167, stopped once the result
below was known) failed electrical on one pin at the slow corner::

    fail slew/func/ss_100C_1v60: 2 pins over; worst spare_g24_and2/A 1.127 ns (at most 1), remap21381/Y 1.127 ns (at most 1)

The stall clear of bundle 1 joins the net of ``remap21381``, a nor3_1, and
its spare AND stands 62.1 um from the join. A probe of the ECO (r168) put a
spare buffer between each join's driver and its spare gate where the
driver read over 0.9 ns after the change (three drivers, at 0.956, 1.249
and 0.982 ns by the flow's timer). The nearest free buffers stood 102 to
151 um from the drivers, which then read 1.20 to 1.92 ns, and one path fell
to -0.001 ns. The probe was not kept, metal revision 1 was built again with
the committed script (r169), and the pin is listed. Its whole run with the
record (r170) matched the drop's figures within 2 ps and left the pin open
with coverage and mutants::

    OPEN  electrical   25 of 28 items passed, 370 s
    PASS  frozen       4 of 4 items passed, 552 s
    PASS  drc          3 of 3 items passed, 1988 s
    SIGNOFF OPEN pwb_prot_m1 (not signed off): 27 passed; open: coverage, mutants, electrical; not applicable: rebuilt, levels, faults, record

Clean rebuild
-------------

CI's test command ran from a clean clone of d835582 with an empty ``HOME``
(r175) and passed in about 30 minutes. The base's route checks read the
listed short edge as pending, and the three final DEFs came out the same as
the ones signed off here: base ``d777b741...`` (r153, r154), drop
``a2d00f5a...`` (r166) and metal revision 1 ``8dea6a79...`` (r174).
