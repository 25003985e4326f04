r105 to r116: release 1.2, the base revision re-laid out in its frozen outline
=============================================================================

Release 1.1 left the base revision with 219 gcell edges over their free tracks
when detailed routing started (r85, listed as pending). r74 to r77 traced them
to the 1,200 to 2,100 buffers that the setup repair after global route added
for the reset tree's recovery paths and the read chains. The protection
revision, laid out later in the same outline, started detailed routing with
none short and had more setup margin with 8% more logic, because of five
settings that the base never received. Release 1.2 gives them to the base. The
base's RTL, constraints, pins, pin order, outline, bank places, keep-out, scan
structure and layers stay as released, and so do the testbench and the drop's
patches.

What changed
------------

* Synthesis at high effort for both revisions (``tools/synth.tcl``). The
  drop's netlist came out byte for byte the same as release 1.1's. The base's
  has 65,769 cells against 67,850, with 0.02 ns to spare in the synthesis
  estimate against 0.08 ns; the latest path moved to the pick loop.
* Channel guides of 50% in the read channels and 40% in the others, against
  30% and 20%.
* Sink clusters of at most 12 within 60 um.
* The test-mode reset bypass mux fixed at the top of channel 3
  (``flow/reset_bypass.tcl``, the drop's script, now shared).
* The routed step that puts a buffer back on every input port that meets
  logic directly (``flow/port_buffers.tcl``). It found no such port in the
  base.
* The pins frozen: the flow draws each where release 1.1's layout has it.
  ``scripts/frozen_floorplan.py`` wrote the list and a DEF excerpt (outline,
  banks, pins and blockages) from the placed DEF of release 1.1's base,
  rebuilt at ae3377a with final DEF sha256 ``ae7465e9...``, r86's. The list
  equals, pin for pin, the one that ``flow/base_layout.tcl`` reads from that
  layout's database for the drop. The floorplan check holds the new base to
  the excerpt (``base outline``, ``base banks``, ``base keep-out``, ``base
  pins``).
* The row from y = 1583.04 to 1585.76 um ends at x = 2084 um like the rows
  above it, in the base only (r105, r108 below).
* The base's functional ECO pass aims 0.5 ns past zero and runs twice (r107,
  r109 below).
* A contact repair on the routed database of both revisions
  (``flow/mcon_overlaps.py``, ``flow/mcon_fix.tcl``, r110 below). It found
  nothing to repair in the drop.

Runs
----

Every trial ran at 8 threads, as the flow does, except r106 at 7.

* r105 took the first five changes through the flow. The global-route stage
  ended with no gcell edge short; its setup repair added 1,103 buffers and
  removed 208, against 2,139 and 751 in release 1.1's layout rebuilt the same
  day, and the stage ended at +0.05 ns by the flow's estimate. The clock tree
  went 9 to 12 levels deep, 3.13 to 3.37 ns by the tree builder's estimate.
  Detailed routing left 8 violations and the antenna check 22 nets, and the
  run stopped there. All 8 violations lay at y = 1585.4 um, the south edge of
  the keep-out's routing obstructions, which reach 1 um further south than
  the keep-out. Each of the three nets ends on a cell in the row from
  y = 1583.04 to 1585.76 um east of x = 2084 um, whose top 0.36 um lies under
  the obstructions: the router could reach those pins only through them.
  Release 1.1's layouts had cells there too (98 in the base, 90 in the drop)
  and routed them clean, so the fault was latent.
* r106 was r105 with release 1.1's guides of 30% and 20%, taken to global
  route: 265 edges short after the stage, 2,691 repair buffers, and -2.07 ns.
  The guides of 50% and 40% are kept.
* r107 trimmed that row at the obstructions' west edge, as the rows above it
  were. Detailed routing ended with no violation and every route check
  passed: +0.249 ns functional and +0.350 ns in the test modes by the flow's
  timer, hold +0.138 ns at the fast corner, none short. Here the setup repair
  at global route was taken back whole by the repair itself (RSZ-9930,
  "timed in full, it ended worse than it began"), so no buffer went in at that
  stage and the stage ended at -0.63 ns by the estimate; the routed ECO then
  took the functional mode from +0.098 to +0.251 ns. Sign-off's slack,
  electrical, clock, routing and antenna checks passed on it, but the slack
  check read +0.125 ns functional, on the read chain from bank 9 through
  banks 10 and 8 into the playout, whose launch and capture clocks part at
  the tree's fifth level; +0.191 ns in the test modes; hold +0.126 ns.
* r108 took the drop through the flow with the trimmed row. Its placement
  moved, and the global-route stage left 36 edges short, against none in
  release 1.1. The drop therefore keeps release 1.1's rows
  (``PWB_ROW_TRIM = keepout``): its router reached the pins under the
  obstructions' south edge with no violation in r100, and with every other
  change of this release its final DEF came out equal to release 1.1's.
* r109 ran the base's ECO again from r107's routed database, with the
  functional pass aimed 0.5 ns past zero and run twice. The flow's timer read
  +0.264 ns after the first and +0.296 ns after the second. Sign-off's slack
  check read +0.317 ns functional, +0.189 ns in the test modes, and hold
  +0.129 ns. These passes are the base's from now on; the drop keeps release
  1.1's.
* r110 is the base's whole sign-off run from ``make signoff
  SIGNOFF_FLAGS=--record`` on a clean checkout of 96b6d4b. Both flows
  rebuilt the layouts in about 6 minutes; the base's final DEF equalled
  r109's and the drop's release 1.1's, and every own check passed. The run
  ended in ``SIGNOFF FAIL pwb: 28 passed; failed: drc``: two markers of rule
  ct.1_b (an mcon longer than 0.17 um) at (1646.23, 1478.07) and
  (1646.23, 1478.23) um. Both mark one via: the router joined net12653, a
  branch of the reset tree, to the SET_B pin of
  ``g_tracker[6].u_tracker.free[13]`` (an sdfstp_1) through a li1-to-met1
  via on the pin's li1 part, 0.065 um from the cell's own contact there,
  which the cell's LEF leaves out, so the two cuts merged in the GDS. Every
  other figure of r110 is in the table below. The contact repair now finds
  such vias in the routed DEF by the cells' GDS and routes their nets
  again; on r110's routed database it found this one via and no other, and
  the net then reached the pin on its met1 part. It finds none in release
  1.1's two layouts or in the drop's.
* r111, the drop's whole run in the same ``make signoff``, never finished:
  a second whole sign-off run, started by mistake in another checkout by a
  dry run (``make -n``) of the ``signoff`` target, whose recipe lines call
  make and so run even then, took the memory, and the system stopped r111's
  run (out of memory). The drop's layout did not change, and its release run
  r112 stands in for its whole run.
* r112 is ``signoff run signoff/pwb_prot.toml --release`` on the build of
  r110 and r111 (the drop's final DEF ``d59b2151...``), 1,884 s:
  ``SIGNOFF PASS pwb_prot: 31 passed; not applicable: rebuilt, levels, faults``.
* r113 is the base's whole sign-off run with ``--record`` on a clean
  checkout of bbaebef (the contact repair added), after ``make -j2 final
  prot-final`` (12 minutes beside r112) and the own checks of both revisions,
  all passed. The base's final DEF is ``a2ca2bde...``; it differs from r110's
  in the net that the contact repair routed again and in one met3 patch
  that the router added on a neighbouring net. The drop's final DEF
  came out ``d59b2151...`` again. Before the whole run, sign-off's drc check
  alone passed on it (``--only drc``, 1,291 s, 3 of 3 items), and the route
  checks passed with no gcell edge short when detailed routing starts. The
  whole run took 1,435 s:
  ``SIGNOFF PASS pwb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
* r114 is ``signoff run signoff/pwb.toml --release`` on r113's build at
  8dd4428 (tagged ``v1.2``), with the record of r113, 1,930 s:
  ``SIGNOFF PASS pwb: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
* r115 and r116 are one ``make signoff`` from a clean checkout of e31e8ff
  (8dd4428 with the records and documents of r114), 4,143 s. Both
  final DEFs came out equal to r113's and release 1.1's drop's, every own
  check passed, and the whole runs ended in ``SIGNOFF PASS pwb: 30 passed;
  not applicable: frozen, rebuilt, levels, faults`` (r115) and
  ``SIGNOFF PASS pwb_prot: 31 passed; not applicable: rebuilt, levels, faults`` (r116). With these, both revisions have passed a whole
  ``make signoff`` from one checkout of this release.
* ``make handoff-views`` on r115's build then wrote all twelve views of the
  new base (GDS, LEF, netlist, Liberty and SPEF at three corners, three
  modes' constraints), each corner's in a session of its own, in 81 s.

The own runs of r114 catch 28 of 30 mutants of the whole draw and 19 of 20
of the control draw, with lines 99.6% and branches 99.2%, as in release 1.1
(r103); the survivors are the three never-reset registers of release 1.1's
list.

Before and after
----------------

Slow corner for setup, fast for hold, 5% OCV. Release 1.1's figures are r86's
(its layout rebuilt byte for byte by r101); release 1.2's are r113's. IR drop
and power rest on the SRAM's typical-only view and are estimates.

=========================================  ==============  ==============
figure                                     release 1.1     release 1.2
                                           (r86)           (r113)
=========================================  ==============  ==============
gcell edges short when detailed routing    219             0
starts
setup, functional (ns)                     +0.169          +0.317
setup, shift and capture (ns)              +0.158          +0.189
hold, fast corner (ns)                     +0.137          +0.129
synthesized cells                          67,838          65,757
placed cells                               84,762          83,094
cell area on the final layout (um2)        847,922         833,059
utilization of the free area (placed)      53.5%           53.2%
clock latency, slow corner (ns)            3.70            3.27
port-register skew (ns)                    0.138           0.199
wire length (mm)                           4,719           4,943
static IR drop (estimate)                  2.50%           2.49%
power on the workload (mW, estimate)       292.1           292.7
router violations, DRC, antennas           0, 0, 0         0, 0, 0
LVS                                        match           match
=========================================  ==============  ==============

The drop's figures did not move: its final DEF is release 1.1's, and r112
gave the figures of r100 and r104 again (setup +0.354 ns at worst, hold
+0.108 ns, 921,530 um2, 2.52%, 300.2 mW, mutants 27 of 30 and 19 of 20,
lines 99.6% and branches 98.4%).

Short edges when detailed routing starts, by attempt
----------------------------------------------------

======  ==============================================================  =====
run     layout                                                          edges
======  ==============================================================  =====
r85     release 1.1 (guides 30% and 20%, default effort)                219
r105    the drop's settings and high effort                             0
r106    r105 with release 1.1's guides                                  265
r107    r105 with the trimmed row                                       0
r113    r107 with two functional ECO passes and the contact repair      0
======  ==============================================================  =====

Report excerpts
---------------

r110's drc check (sign-off's report.json)::

    drc  fail  rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
               at (1646.23, 1478.23) in pwb, (1646.23, 1478.07) in pwb

The contact repair on r113's build (``build/pwb/mcon/fix.log``)::

    [INFO FLW-0980] net net12653 routed again clear of the cell contact at (1646.29, 1478.15)
    [INFO DRT-0199]   Number of violations = 0.

The global-route stage of r107, r110 and r113 (``5_1_grt.log``)::

    [INFO RSZ-9930] The repair is taken back (WNS -1.025, TNS -15.6, area +1.4%):
                    timed in full, it ended worse than it began.

The route checks on r113's build, slow corner for setup, fast for hold::

    pass  route_checks.short_edges     0  gcell edges over their free tracks after the global-route stage
    pass  route_checks.router_drc      0
    pass  route_checks.antenna         0
    pass  route_checks.setup_func_slow     0.295  parasitics extracted
    pass  route_checks.setup_capture_slow  0.349  parasitics extracted
    pass  route_checks.hold_func_fast      0.125  parasitics extracted

Sign-off's worst functional path of r113 (func, ss_100C_1v60)::

    g_bank[7].u_bank.read_data[0]$_DFFE_PP_ -> u_playout.tdm_out_data[0]$_DFFE_PP0P_  slack 0.3175

Not run or not met
------------------

* Power on the workload is 0.6 mW (0.2%) above release 1.1's, against the
  target of not higher. The wiring is 4.7% longer (4,943 against 4,719 mm);
  how much of the difference that explains was not traced, and no attempt
  was made on power alone. Both figures rest on the SRAM's typical-only
  view.
* The port-register skew on ``clk`` rose from 0.138 to 0.199 ns, and the
  worst hold slack fell by 8 ps. Both pass every check; the hold target is
  only that it stays positive.
* ``make signoff`` at 96b6d4b did not pass (r110 failed on the base's drc,
  r111 was stopped); the one at e31e8ff did (r115, r116).
* In r107, r110 and r113 the setup repair of the global-route stage was
  taken back whole by the repair, so the base starts detailed routing with
  the buffers of the clock-tree stage only, and the routed ECO does the
  setup repair. r105, whose repair stood with 1,103 buffers, also left no
  edge short.
* The contact search reads the cells' GDS for contacts. It covers the
  li1-to-met1 vias that the router draws; a via defined in the DEF itself is
  not searched (none of this layout's DEF vias has an mcon cut).
