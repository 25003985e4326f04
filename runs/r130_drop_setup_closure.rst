r130 to r144: the drop's setup, slew and load closed, and both metal revisions signed off
=========================================================================================

Database A (metal revision 0) missed setup by 0.76 ns in the functional mode
after release 1.3's first layout (r122, r128). Its clock-tree repair had
aimed at zero, and the drop lost 1.06 ns between the estimate after the tree
and the routed extraction, where the base loses 0.41 ns:

=====================================  ==============  ==============
worst setup slack                      base (r113)     drop (r122)
=====================================  ==============  ==============
after the tree (flow mode, estimate)   +0.671 ns       +0.304 ns
routed, before the ECO (functional)    +0.264 ns       -0.755 ns
=====================================  ==============  ==============

The drop's clock-tree repair now aims 1.0 ns past zero
(``SETUP_SLACK_MARGIN`` in ``flow/prot_config.mk``). That cost 3,372 um2 of
cell area and left +0.203 ns functional and +0.257 ns in the capture mode
after routing (r130, by the flow's timer). At 1.3 ns the routed slack came
out lower, -0.131 ns (r132), and that run was stopped in its ECO.

The routed ECO with the place and route tool's own area price raised to 20,
on r122's routed database, gained nothing: its capture passes did as before
and its functional pass was dropped, because the capture mode lost more than
the functional mode won (r131). It was not kept.

What the new layout brought up
------------------------------

* r130 stopped at the antenna check: 28 nets, all rerouted by the ECO's
  driver repair. The ECO now puts in diodes and routes again, up to three
  times, after each of its routes (``flow/eco.tcl``).
* r133 (sign-off's slack and electrical checks alone): setup +0.131 ns
  functional and +0.535 ns in the test modes, hold +0.076 ns, but the data
  output 31 of bank 2 drove 29.2 fF against its 27.56 fF limit, because the
  driver repair had taken the inverter behind it from inv_6 to inv_12, and
  11 pins exceeded the 1 ns slew limit on ``scan_in[3]``'s net into a router
  antenna buffer (1.233 ns; the flow's timer read 1.15 ns).
* The router left two spacing violations on the net of ``remap20911``, an
  and3_2 in the row under the keep-out's obstructions, from detailed routing
  on: its pin reached under the obstruction's south edge (y = 1585.4 um).
  This is the row fault of r105 that release 1.1's rows keep (ER-2).

Fixes, each judged by the next run:

* The ECO's first pass moves each cell whose pin lies under an obstruction
  beside a violation that the router left, with the row's strip blocked and
  every other cell locked, and routes its nets again (``flow/keepout_cells.tcl``).
  Moving every such cell, 42 in r130's tree database, took some 322 um
  through the full rows below (r134), so only the ones the router failed at
  move: one cell in r135 to r139, and the router's violations fell to 0.
* A limits pass with the design repair (r135) cleared the slew and load
  misses but buffered reset nets against crosstalk and took the test modes'
  reset bound to -1.06 ns at 341 endpoints. It now stands only if both modes
  keep positive slack, and it was dropped in every later run (r136 to r139):
  r136 kept its layout but left bank 2's load and 9 slew pins at 1.235 ns.
* The driver repair of each ECO pass lists nets at 0.9 ns in the drop, and
  puts a buffer on a net whose driver is an input port, a logic gate, or an
  inverter or buffer behind an SRAM output, where it sized only buffers and
  inverters before. With buffers behind bank 2's output and on the port's net
  the load limit held, and 7 pins at 1.117 ns were left behind a gate of bank
  8 (r137). With the gates buffered too, none was left (r138).

The base runs the same ECO script. It has no keep-out or limits pass, and
its listing stays at the constraints' 1 ns. It was rebuilt after each change
of the script, and its final DEF came out ``a2ca2bde...`` each time.

Runs
----

=====  =============================================================  ============  ============  =========
run    layout                                                         functional    test modes    hold
=====  =============================================================  ============  ============  =========
r122   release 1.3's first database A (sign-off r128)                 -0.759        -0.041        +0.116
r133   tree repair at 1.0 ns, antenna rounds (sign-off subset)        +0.131        +0.535        +0.076
r135   and the keep-out and limits passes (sign-off subset)           +0.137        -1.060        +0.076
r136   limits pass dropped by both modes' slack (sign-off subset)     +0.136        +0.553        +0.089
r137   and buffers behind SRAM outputs and ports (sign-off subset)    +0.177        +0.559        +0.089
r138   and behind gates (sign-off subset)                             +0.166        +0.567        +0.089
=====  =============================================================  ============  ============  =========

Setup and hold in ns at the slow and fast corners, by sign-off's slack check.
r138's layout, rebuilt at c436732, gave the same final DEF (r139).

Metal revision 1
----------------

Metal revision 1 was made again on the new database A (``make m1-final``).
Its first whole run (r141, stopped once the check had failed) refused its
electrical check: the stall clear of bundle 3 took an and2 141 um away while
a mux stood nearer, and the wire loaded the gate that it joins to 1.466 ns
and 50.47 fF. The ECO now takes the nearest spare of any kind that serves a
join. The wake then reached its joins at 1.125 ns and, with a spare buffer
beside them, 1.19 ns on the wire across the band, so spare buffers at most
300 um apart carry it there (b1d6f94); sign-off's slack and electrical checks
then passed::

    [INFO FLW-1002] spare_g25_buf4 for the write wake at its joins, 55.8 um from its logic
    [INFO FLW-1002] spare_g05_buf4 for the write wake's repeater 1, 71.0 um from its logic
    [INFO FLW-1002] spare_g23_buf4 for the write wake's repeater 2, 72.7 um from its logic
    [INFO FLW-1007] 17 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Spares used (``build/prot_m1/pwb/eco/spares_used.tsv``), with the distance to
the logic that each joins and the spares of each kind left within 150 um:

=================  ===================================  =======  ====================================
spare              use                                  um       left within 150 um
=================  ===================================  =======  ====================================
spare_g03_and2     the write wake                       84.0     and2 1, or2 2, mux2 2, inv 2, buf4 1
spare_g03_buf4     the wake's driver                    20.9     and2 1, or2 2, mux2 2, inv 2, buf4 2
spare_g24_mux2     stall clear of bundle 0              48.8     and2 2, or2 2, mux2 1, inv 2, buf4 3
spare_g25_and2     stall clear of bundle 1              51.1     and2 2, or2 2, mux2 1, inv 2, buf4 2
spare_g25_inv      complement of the wake               55.1     and2 2, or2 2, mux2 1, inv 2, buf4 2
spare_g25_or2      stall clear of bundle 2              64.9     and2 2, or2 2, mux2 0, inv 2, buf4 1
spare_g25_mux2     stall clear of bundle 3              46.8     and2 3, or2 3, mux2 2, inv 3, buf4 2
spare_g25_buf4     the wake at its joins                55.8     and2 3, or2 3, mux2 2, inv 3, buf4 3
spare_g05_buf4     the wake's repeater 1                71.0     and2 3, or2 3, mux2 3, inv 3, buf4 3
spare_g23_buf4     the wake's repeater 2                72.7     and2 4, or2 4, mux2 3, inv 4, buf4 3
=================  ===================================  =======  ====================================

The full count of every kind, diodes and flops included, is in the file. The
joins lie on inputs with 2.59 to 4.28 ns of setup slack, none on the pick
loop.

Figures
-------

==========================================  ==================  ==================
figure (sign-off)                           metal rev. 0        metal rev. 1
==========================================  ==================  ==================
setup, functional (slow)                    +0.166 ns           +0.167 ns
setup, shift and capture (slow)             +0.567 ns           +0.566 ns
hold, every mode (fast)                     +0.089 ns           +0.089 ns
cell area with spares / without             923,658 /           the same
                                            919,086 um2
free-area utilization (goal at most 60%)    59.44% (59.15%      the same
                                            without spares)
placed cells with spares / without          92,965 / 92,167     the same
short gcell edges, router violations, DRC   0, 0, 0             --, 0, 0
LVS, antennas                               match, 0            match, 0
IR drop (estimate)                          2.51%               2.51%
power on the workload (estimate)            299.7 mW            299.7 mW
cells added, removed, moved, resized        --                  0, 0, 0, 0
nets rerouted                               --                  148
final DEF sha256                            d65713c6...         e9c649dc...
==========================================  ==================  ==================

The base's final DEF is a2ca2bde... The GDS files of the two metal revisions
differ in 9 of 52 layers, li1, mcon, met1, via, met2, via2, met3, via3 and met4
(``make m1-layer-diff``); every other layer is the same.

Verdicts
--------

::

    r140  SIGNOFF PASS pwb_prot: 30 passed; not applicable: rebuilt, levels, faults, record
    r142  SIGNOFF PASS pwb_prot: 31 passed; not applicable: rebuilt, levels, faults   (--release)
    r141  metal revision 1 at c436732: stopped once its electrical check had failed
    r143  SIGNOFF PASS pwb_prot_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    r144  SIGNOFF PASS pwb_prot_m1: 31 passed; not applicable: rebuilt, levels, faults   (--release)

Not reached
-----------

* ``make signoff`` from a clean checkout was not run: the whole runs are on
  the working build at c436732 and b1d6f94. CI on a clean clone of b1d6f94
  passed and rebuilt the three final DEFs byte for byte.
* The drop's functional setup slack is +0.166 ns against release 1.1's
  +0.405 ns and the target of +0.30 ns. Every functional setup pass of the
  ECO raised the functional mode to +0.27 to +0.45 ns by the flow's timer but
  took the test modes' reset paths to -1.6 to -2.1 ns, and was dropped. Those
  passes were not tried in a narrower form.
