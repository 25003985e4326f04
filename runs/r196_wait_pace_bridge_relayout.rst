r196 to r210: the wait's pace after a stale discard, the bridge's refused write, and the layouts of all three revisions
=======================================================================================================================

Two of the realigner and bridge repairs broke what they touched. After a
stale discard the wait held back the loss of a word that no member holds for
as long as the member settled, up to 11 cycles more, so a copy of s + 32 that
commits behind E took s + 48 to ``WAIT_LIMIT`` + 14 cycles after s + 47. And
a write taken at the ``pclk`` edge that raises the core-reset flag after a
short ``rst_n`` pulse reached the core, whose reset had already ended, and
took effect although the bridge answered ``apb_pslverr``. Both are mended in
the RTL that the three revisions share, so all three were laid out again.

RTL and tests
-------------

* Each tracker now tells the pick whether it stores a committed slot beside
  the one the pick holds. Its offer stays held back after a take only while
  it does (``offer_held``), and an offer beside which it stores nothing else
  is alone (``offer_alone``). A head taken from an alone offer holds no loss
  back during the take's return. ``wait_after_stale`` (``WAIT_LIMIT`` 8, 16
  and 24, six arrival points each) fails on the RTL of eb980e3 with spacings
  up to ``WAIT_LIMIT`` + 14 and passes with at most ``WAIT_LIMIT`` + 4
  (ca36e67, 7f58e9e).
* The bridge raises its request only while the core-reset synchronizer's
  output is high, so no request rises once ``rst_n`` has fallen.
  ``apb_pulse_write`` (75 writes, pulses of 0.5 to 35 ns) fails on the RTL of
  eb980e3 with 35 errors (the write took effect) and passes now.
* A first form let a pick that discards an alone stale head declare the
  wait's loss. It put the alone bit into the pick loop, and the drop laid out
  with it ended its functional passes at -0.160 ns by the flow's timer on the
  loop from the scheduled bundle to the far bound (r200). Without it (7f58e9e)
  the drop reads +0.202 ns at sign-off.
* Sign-off's mutant check on the base (r204) kept three survivors in the
  ``offer_alone`` term (tracker 0 with slot 13 or 14 left out, tracker 4 with
  slot 8), which the duplicate case of ``wait_after_take`` never reaches.
  ``wait_after_take_slots`` (35c8b12) runs that case with the held fragment
  in each of the 16 slots of members 0 and 4; it fails on a hand-mutated copy
  for each survivor and passes on the RTL.

Probes of the pace (not tests, scratch copies of the bench) on 7f58e9e's RTL,
widest spacing from s + 32 to s + 64 against ``WAIT_LIMIT`` + 10:

==========================================================  ====================
input                                                       widest spacing
==========================================================  ====================
one copy behind E, one bundle playing (the test's input)    W + 2 to W + 4
one copy behind E, four bundles playing                     16 at W 1 and 2,
                                                            15 at W 4, 18 at W 8,
                                                            27 at W 16, 33 at W 24
member 0 also stores s + 96 (a later fragment)              14 at W 2, 4 and 8;
                                                            3 at W 1, 18 at W 16
==========================================================  ====================

With four bundles playing, a copy's offer and its stale discard each take a
pick in which no word is lost, one scheduler turn each; beside a later stored
fragment the member holds the loss until its next offer. No held word was
declared lost in about 4,300 cases. The interface note states both costs.

The drop's routed ECO
---------------------

The drop laid out with the first form of the repairs (r196) read +0.024 ns
functional at sign-off. The ECO's limits step had put a buf_8 behind an
a2111oi_0 in the pick's start-up scan, which took that gate's slew to 1.43 ns
and its path to -0.34 ns, so five passes were dropped. A logic gate over its
slew limit is now sized up like a buffer, and buffered only where it has no
larger size (06de618). The router's diodes also left a met3 wire into a
striper flop's D pin over the side-area ratio (507 against 400), which a
buffer beside its loads now cures, and an input buffer's net to the hasher's
key read 1.021 ns at sign-off below the flow's 0.9 ns listing; the drop now
lists drivers from 0.85 ns. Sign-off's electrical and slack checks then passed
at +0.279 ns functional and +0.250 ns in the test modes (r197).

The base laid out at 7f58e9e failed sign-off's electrical check on a limit
buffer on a hasher key input that a setup pass had sized down to buf_1
(1.041 ns); a last drivers pass takes it to buf_4, as in the drop (r202).

Utilization of the drop
-----------------------

The whole run on the drop of 06de618 (r199) measured 60.699% of the free area
(943,230 um2) against the goal of at most 60%; the drop of 7f58e9e is about
947,400 um2 by a count of its DEF (60.97%). Trials on the drop (r205), each
judged by the flow's timer and area, found no way back under 60% in this
pass:

=====================================================  ==================================
trial                                                  result
=====================================================  ==================================
an ECO pass with repair_timing -recover_power 100      no cell sized down at 0.45 or
(setup margins 0.45 and 0.24 ns)                       0.24 ns
setup repair giving slack beyond its target for area   2 cells sized down
clock-tree repair margin 0.30 and 0.45 ns (0.6 now)    functional -0.55 and -3.6 ns
                                                       after the router; not routed on
area price per period 0.6 and 0.3                      the placement's repairs unchanged
                                                       (+74,271 um2, +9.06%)
=====================================================  ==================================

Earlier trials (r158 to r161) had found the clock-tree repair margin of 0.6 ns
best, at 59.52%. Since then the drop's synthesized cells grew from 72,613 to
74,016 with the realigner repairs.

The base's global-route stage
-----------------------------

The base's global-route stage at 7f58e9e ended with overflow and the router's
advice to lower the layer adjustment, and gave no count of short gcell edges:
its last incremental route, after power recovery, left an overflow of 509
tracks. A lower placement density (0.58 for 0.62) left 540 tracks, and 100
congestion rounds for 30 the same 509 (r205). The route checks now read that verdict as
"congested", which the pending list names; the detailed router ended with no
violation, and sign-off's routing and drc checks pass.

Whole runs
----------

=====  ==============  =====================================================
run    revision        result
=====  ==============  =====================================================
r204   base            ``SIGNOFF FAIL pwb``: 28 passed, mutants 25 of 30
                       (the three ``offer_alone`` survivors)
r206   base            ``SIGNOFF PASS pwb: 29 passed`` (``--record``);
                       +0.516 ns functional, +0.393 ns shift and capture,
                       +0.096 ns hold; 89,284 placed cells, 878,554 um2;
                       IR 2.49%; 296.9 mW; mutants 28 of 30, 19 of 20
r207   drop            ``SIGNOFF FAIL pwb_prot``: 29 passed; goals fail at
                       61.018% of the free area (948,171 um2), and record on
                       the figures that moved; +0.202 ns functional,
                       +0.360 ns shift and capture, +0.099 ns hold; DRC 0;
                       mutants 27 of 30, 19 of 20
r208   metal rev. 1    ``SIGNOFF FAIL pwb_prot_m1``: 29 passed; the same
                       goals and record misses; 9 spares, 17 nets routed
                       again; mutants 27 of 30, 19 of 20
=====  ==============  =====================================================

Excerpts of the three reports' last lines::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    FAIL  goals        4 of 5 items passed, 0 s
            fail free_utilisation_pct/max: 61.018 (at most 60)
    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 9.4817e+05, recorded as 9.2494e+05 (within 1.85e+04)
            fail excepted_endpoints: 33072, recorded as 32340 (within 0.02)
            fail free_utilisation_pct: 61.018, recorded as 59.523 (within 1.19)
    SIGNOFF FAIL pwb_prot (not signed off): 29 passed; failed: goals, record

    SIGNOFF FAIL pwb_prot_m1 (not signed off): 29 passed; failed: goals, record
      (the same goals and record items, and synth_cells: 74377, recorded as 72481)

After these runs the goals and record misses of both were listed in
``signoff/pending``, so that a run of the same layouts ends in SIGNOFF OPEN; no
run was made with those rows.

The drop's and metal revision 1's whole runs were made without ``--record``,
so the recorded figures stay those of the drop last signed off. Their twelve
bench runs took 44.2 s and 41.2 s, above sign-off's 40 s guideline.

CI's test command from a clean clone of b7d6f7e with an empty ``HOME`` failed
on the drop's own floorplan check, whose target of 57% within 3 points the
placed drop misses at 60.7% (r209); its items now carry the prefix
``check_floorplan_prot``, and the miss is listed. From a clean clone of d5c3773
the command passed in about 36 minutes and rebuilt the three final DEFs byte
for byte (base sha256 ``dcae0440...``, drop ``a7901494...``, metal revision 1
``f1b0c5d1...``, r210); only documents and run records changed after it.

Not done here: a layout of the drop within 60% of the free area, release runs
(``--release``) of the three layouts, and ``make signoff`` from a clean
checkout.
