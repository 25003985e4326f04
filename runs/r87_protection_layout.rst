r87 to r99: the protection revision in the frozen outline
=========================================================

The protection revision runs the same flow as the base in ``build/prot/pwb``.
Its floorplan takes the outline, keep-out, bank places, channel guides and
pins from the base's floorplan and placement databases (``flow/base_layout.tcl``),
and the floorplan check compares them with the base's placed DEF. The drop's
netlist came to 74,309 cells at the default synthesis effort, 6,459 more than
the base (striper +2,062, trackers +1,952, writer +757, top +909), and placed at
59% of the free area against the base's 53.5%.

What each run changed and showed:

* r87 kept the base's channel guides (30% in the read channels, 20% in the
  others). The placer swelled cells for routing until its density limit
  reached 0.99, packed the band's west end, and the first global route left
  2,479 gcell edges short of free tracks, against none for the base. After
  the global-route repair 8,403 endpoints missed setup. We stopped the run in
  detailed routing.
* r88 to r93 were congestion probes of the placed design (a global route of
  ``3_place.odb`` with the flow's layer adjustments). Holding the placer's
  density limit to 0.75 (r88, 2,304 edges) or making no room for wires (r89,
  3,067 edges) changed little. The demand lay all over the band's middle and
  east end, and the band has no more room. Opening the guides so that more of
  the logic sits in the channels between the banks did: 50% in the read
  channels and 40% in the others left 45 edges with the 0.75 limit (r90) and
  none with the placer's own limit (r93). 65% and 55% crowded the mouth of
  read channel 3 again (r91, 272 edges).
* r94 took r93 through the whole flow: no edge short after the global-route
  stage and no router violation, but the clock tree builder, short of room in
  the fuller rows, made clusters of up to 29 sinks and went 19 levels deep,
  3.9 to 4.1 ns, 0.8 ns later than the base. The port budgets and the test
  modes' reset bound follow the tree, so ``rst_n`` to the trackers' free
  bitmaps missed by 1.975 ns, and the pick loop missed by 0.415 ns.
* r95 and r96 bounded the sink clusters. 8 sinks gave 374 ps of skew; 12 sinks
  within 60 um gave 10 to 12 levels, 2.85 to 3.06 ns and 206 ps (r96). The
  reset path then missed by 0.418 ns. It ran north from its pin at the foot of
  channel 3, west to the bypass mux at x = 639 um, and back east and south to
  the banks' flops (``g_bank[6].u_bank.read_mine``, 10 buffers after the mux).
* r97 fixes the bypass mux at the top of channel 3 (``flow/prot_reset.tcl``),
  which took the reset path to -0.124 ns before the ECO. The pick loop, from
  ``u_pick.schedule_bundle`` to ``u_pick.far_bound``, carries the removal mask
  and had 0.45 ns more logic than the base's. It missed by 0.5 to 0.8 ns, and
  the ECO's setup passes either lost or were dropped.
* r98 asked the tree builder for 0.4 ns of useful skew. The tree came out the
  same as r97's, and we stopped the run.
* r99 synthesizes the drop at high effort (``tools/synth_prot.tcl``). The
  estimate met the clock by 0.13 ns where the default effort missed it, with
  72,032 cells, 2,277 fewer. After layout the capture ECO pass took the test
  modes from -0.394 to +0.399 ns and the functional pass the pick loop from
  +0.092 to +0.258 ns. Every route check passes.

==========================================  ========  ========  ========  ========
figure (route checks, slow corner)          r94       r96       r97       r99
==========================================  ========  ========  ========  ========
setup, functional                           -0.415    -0.532    (1)       +0.255
setup, shift and capture                    -1.975    -0.418    (1)       +0.400
hold, worst mode, fast corner               +0.137    +0.133    (1)       +0.138
edges short after the global-route stage    0         7         0         0
router violations                           0         0         2         0
placed utilization (% of free area)         59.2      59.2      59.1      58.2
==========================================  ========  ========  ========  ========

(1) r97's ECO passes ended before fill, so its route checks read placement
estimates (+0.242 ns functional and +0.530 ns in the test modes). It is kept
for the reset path before the ECO: -0.124 ns against r96's -0.418 ns.

The committed flow at f36c3e0 rebuilt r99's final DEF byte for byte.

Lines from r94's 4_1_cts.log and r99's::

    [INFO CTS-0102]  Path depth 15 - 19
    [INFO CTS-0901]  Latency 3878.3 - 4089.1 ps, skew 210.9 ps, largest slew at a register 167.0 ps, wire 241283 um

    [INFO CTS-0102]  Path depth 10 - 14
    [INFO CTS-0901]  Latency 2929.2 - 3222.5 ps, skew 293.4 ps, largest slew at a register 164.8 ps, wire 252037 um

Not checked in these runs: the whole sign-off (that is in the sign-off record
of the protection revision) and the channel guides' effect on the base, whose
floorplan is frozen.
