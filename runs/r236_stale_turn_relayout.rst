r236 to r249: the stale copy at its bundle's turn, and the layouts of all three revisions
=========================================================================================

At 17 members a stale copy could still hold back the loss of a word that no
member holds. With three other bundles playing, the copy's first offer reached
the pick in the very cycle of bundle 0's turn after the wait had run out. The
member's head was empty and its offer copy valid, so it counted as settling,
and that pick declared nothing. The loss came one scheduler turn later, and
s + 48 left 27 cycles after s + 47 against the interface note's
``WAIT_LIMIT`` + 10 = 26.

RTL and test
------------

The copy stands alone (``offer_alone``) and is not E's fragment, so the member
cannot supply the word. The pick now compares each copy with E[15:4] beside the
heads' compares, from registers alone, and such a member no longer holds the
wait's loss back (ed2856c). A later copy that stands alone is covered by the
same rule. The stall's clear at the wait's limit needs no change, because the
copy's load wakes the bundle in that cycle.

``wait_after_stale_turn`` (9d580b1) runs ``wait_after_stale_busy``'s case at
``WAIT_LIMIT`` 16 with the copy's header taken in every cycle from 0 to 20
cycles after s + 46 is shown. On the RTL before ed2856c only the copy taken
18 cycles after s + 46 meets the turn, and the test fails there at 17 and 24
members, in the base and in both metal revisions with protection off::

    ERROR 254633.7 ns cycle 27380 [wait_after_stale_turn WAIT_LIMIT 16] bundle 0 showed 0x3b00
      27 cycles after the word before, bound 26, with WAIT_LIMIT 16, three other bundles playing
      and a copy of 0x3af0 taken 18 cycles after 0x3afe was shown (Receive, Playing)
    BENCH FAIL

On ed2856c it passes in all of them, with a widest spacing of 23 cycles in
all 21 cases, as without the copy. The whole seed-9 run passes in the base at
17 and 24 members and in both metal revisions. These runs were made in the
four-state simulator, not in sign-off's bench.

The drop's area
---------------

The drop laid out with the repair and the committed flow (r236) came out at
953,900 um2, 61.39% of the free area. Its cell area by stage, spares counted:

=====================================================  =========
after                                                  area
=====================================================  =========
synthesis (75,523 cells), scan swap and spares          837,018
timing-driven placement, its repairs kept              915,249
placement repair and legalization                      916,971
clock tree and its repair                              948,990
routing and routed ECO                                 953,900
=====================================================  =========

The timing-driven placement kept 13,000 buffers and inverters (74,000 um2)
against estimated slacks down to -3.4 ns on nets whose slew the later design
repair brings down anyway. Synthesis gives 2,900 cells more than at r161,
about 25,000 um2, near the distance to the goal. Trials from placement on,
judged by the movable cell area after the tree's repair, spares apart
(944,392 um2 in r236):

=====  ====================================================  ===============  =============================
run    change                                                after the tree   result
=====  ====================================================  ===============  =============================
r237   sink clusters of 20 within 100 um, repair to 0.4 ns   945,084          1,140 gcell edges short
r238   estimates from the extraction rules, repair to 0.3    991,284          +0.109 ns after the tree
r239   repairs that change only cells of failing paths       944,147          -0.118 ns, 64 edges short
r240   routed power recovery pass                            --               no cell changed
=====  ====================================================  ===============  =============================

With estimates from the extraction rules the repairs in placement and after
the tree spent 47,000 um2 more. No trial saved area, and the drop stays at 61.37% (listed in ``signoff/pending``).

The drop's routed ECO
---------------------

r236's route left 4 router violations against the keep-out's obstruction at a
tracker 13 ``or3b_1`` in the row under its edge, and the antenna check after the
ports step found one clock net over its antenna rule (met3 side area 498 against 400 at a leaf
buffer). The keep-out pass moved the cell for 3 ps, but the drivers step that
each setup-side pass runs then sized drivers over the listing limit and took
the functional slack from +0.159 to -0.065 ns, and the pass was dropped with
the violations left. Every functional pass was dropped for the same reason.

* The keep-out pass sizes no drivers (cca3be9): the violations go at +0.156 ns
  (r241).
* A clock net over its antenna rule at the ports step gets its gate one size
  up, since a buffer would add a tree level: on r236's database the leaf
  buffer as ``buf_6`` passed the antenna check. The layouts of r241 and r245
  and the base left no clock net over its rule, so the step changed nothing there.
* Sign-off then read the functional setup at +0.101 ns, the read path from
  bank 6 into the playout through a ``buf_2`` and a ``buf_4`` of 0.79 and
  0.92 ns on long wires. A sizing pass on r241's database changed no cell, at
  the default price of area and at ten times it (r243): every step was taken
  back. A paths pass takes each buffer or inverter of 0.6 ns or more on a
  functional path within 0.3 ns of zero one size up, with no drivers step.
  Two sizes up from 0.4 ns changed 79 cells, loaded a writer path's drivers
  and ended at -0.080 ns (r244); one size from 0.6 ns changed 14 cells and
  ended at +0.162 ns by the flow's timer (r245).

Sign-off
--------

=====  ==============  =====================================================
run    revision        result
=====  ==============  =====================================================
r242   base            ``SIGNOFF PASS pwb: 29 passed`` (``--record``);
                       +0.156 ns functional setup (``fkey_valid``), +0.073 ns
                       in the test modes (``rst_n``), +0.123 ns hold;
                       68,910 synthesized cells, 904,807 um2 (58.23%);
                       IR 2.49%; 298.4 mW; clock pins up to 123.5 ps;
                       lines 99.9%, branches 99.5%; mutants 27 of 30 and
                       19 of 20
r246   drop            slack and electrical checks alone on r245: +0.215 ns
                       functional setup (bank 0's read path into the
                       playout), +0.164 ns in the test modes, hold
                       +0.120 ns; electrical passes
r247   drop            ``SIGNOFF OPEN pwb_prot (not signed off): 29
                       passed``; open: goals (61.37%) and record;
                       +0.215 ns functional, +0.164 ns shift and capture,
                       +0.120 ns hold; 75,511 synthesized cells;
                       IR 2.52%; 301.5 mW; clock pins up to 114.0 ps;
                       lines 99.9%, branches 98.7%; mutants 26 of 30 and
                       19 of 20; the twelve bench runs took 51 s
r248   metal rev. 1    ``SIGNOFF OPEN pwb_prot_m1 (not signed off): 29
                       passed``; open: goals and record; +0.216 ns
                       functional, +0.164 ns shift and capture; frozen
                       base layers, pins and outline unchanged; 10 spares
                       used, 18 nets routed again; mutants 26 of 30 and
                       19 of 20
=====  ==============  =====================================================

The base's final DEF built again with the committed flow at cca3be9 is
r242's byte for byte (sha256 ``f356e1ef...``). The route checks of all three
revisions pass but for the global route's short gcell edges, two in the base
near (1407.6, 745.2) um and one in the drop near (1407.6, 1366.2) um, which
detailed routing closed with no violation; they are listed in
``signoff/pending``::

    FAIL     route_checks.short_edges             2  gcell edges over their free tracks after the global-route stage
    [WARNING GRT-9012] ... up to 154% near (1407.6, 1366.2) um. With 1310 tracks over 115% and 1 gcell edges short of free tracks

CI's test command from a clean clone of 252ae9e with an empty ``HOME`` passed
in about 28 minutes (r249) and built the same three final DEFs (base
``f356e1ef...``, drop ``014c81af...``, metal revision 1 ``e69cf891...``).

Not done: a layout that meets the drop's utilization goal, a release run, and
``make signoff`` from a clean checkout.
