r56 to r65: where 17 members stand at the trial outline
=========================================================

r65 is the flow as it now stands, at the RTL's 17 members, from a clean
checkout (``make route-checks``), and r64 the same flow at 12 members. At 17
members the global route overflows, so detailed routing was not started. At
12 members the layout routes with no violation, and r64 is the best routed
database of this work.

==========================================  ============  ============  ============
figure                                      r65, 17       r64, 12       r44, 12
==========================================  ============  ============  ============
setup after the tree (estimate)             0.016 ns      0.798 ns      0.855 ns
first global route, gcell edges short       151, then     0             0
                                            997 (fails)
die above what detailed routing can fill    14.0%         7.2%          6.4%
router violations                           not routed    0             0
routed setup, functional, slow corner       not routed    -0.092 ns     -0.065 ns
routed recovery, test modes, slow corner    not routed    -0.344 ns     +0.025 ns
routed hold, fast corner                    not routed    0.044 ns      0.059 ns
==========================================  ============  ============  ============

Routed slack is from the route checks with the kit's rules and cut
resistances. Sign-off read r44's functional setup 0.08 ns and its test-mode
recovery 0.37 ns worse than these checks.

Why 17 members do not route here
--------------------------------

* The SRAM LEF obstructs met1 to met4 over 97 to 99% of each bank, and met5
  carries only power, so the bank field (3.41 mm2 of the 5.79 mm2 core) is
  closed to every signal layer. East-west wires can cross it only in the five
  channels, 395 um in all (1,741 horizontal tracks), and north-south wires
  only in the west strip, the east spine and the 10 and 20 um gaps between
  banks.
* Only 830 to 1,210 nets cross any north-south cut through the field, so
  the buses fit the channels. What does not fit is the logic that the placer
  puts into the channels and their mouths, and the nets between units that it
  places at the wrong end. In the best run (r45, 510 short edges) the overflow
  sat in the west half of channel D, in channel B between x 900 and 2000 um,
  at the west mouth of channel C, in the spine beside rows 2 and 3 and in the
  gaps of row 4. Channel D's west half carried 165 nets from the bank capture
  registers back to the playout, 117 of the striper's own nets and 71 TDM data
  nets, because the striper and the playout sat in the west strip, 2.4 mm from
  the TDM pins.
* The register file has 1,198 register outputs: 326 go only to the pick,
  striper and playout in the spine, 589 only to the west, 111 to both. Wherever
  it stands, several hundred configuration wires cross the bank field (r38,
  r31, r37).
* Holding units in place does not help with this tool, which closes every
  placement region to all other cells, buffers included (r30 to r55).
* The result is at the edge: changes of the flow's constraints that move every
  cell move the overflow between 510 and 29,000 short edges (r45, r49, r50,
  r55), and none of more than 20 runs at 17 members passed.

What would cure it
------------------

* 12 members route with this flow and floorplan (r44, r59). Every member
  takes about 2,700 placed cells and 28,000 um2 (r37 against r39, r45 against
  r44). The 12-member layout still leaves 10.7% of the die above what
  detailed routing can fill, so 13 or 14 members may route, and 17 do not.
* Wider channels alone cure little: 120 um more height (r41) took 18% off
  the overflow, because the channels fill with cells as they grow.
* In the RTL, a copy of the spine units' configuration in the spine, loaded
  over a narrow registered write bus like the status read-back, would take
  about 430 of the wires that cross the field out of the channels. Ending the
  read chains and the TDM data in the spine needs the playout and the striper
  there, which the placer does not choose and regions cannot force here.
* In the floorplan, the banks could stand in two columns against the west
  and east edges, with their port sides facing a contiguous core in the
  middle, so that no unit is cut off from another by closed metal. This
  changes the architecture's bank arrangement, which the floorplan check
  already asks to revisit at RTL freeze, and it was not tried.

Not checked: the 17-member layout after global route. The sign-off layout
checks ran on a 12-member layout only.

Layout sign-off of r64
----------------------

``signoff run signoff/pwb.toml --only slack,electrical,clocks,routing,antenna``
on r64's final DEF and GDS (12 members) took 7.5 minutes::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   19 of 28 items passed
          fail slew/func/ss_100C_1v60: 217 pins over; worst g_bank[3].u_bank.u_sram.u_macro/addr1[7] 0.7229 ns (at most 0.04)
    FAIL  slack        63 of 66 items passed
          fail setup/func/ss_100C_1v60: -0.16086 ns, u_writer.in_data[8] to u_writer.drop_cause[1]; 7 of 22098 endpoints miss
          fail recovery/shift/ss_100C_1v60: -0.74239 ns, rst_n to g_tracker[2].u_tracker.free_pointer[1]/RESET_B; 2140 of 5449 endpoints miss
    PASS  clocks       18 of 18 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=5.2921e+06 period_ns=9.3 setup_slack_ns=-0.74239 hold_slack_ns=0.061517

Against r44's sign-off, the clock slew now passes (``clkbuf_4``), and the
slew limits of the cells pass after the repair on extracted parasitics. The
217 pins left are the SRAM address pins against the view's own 0.04 ns, which
need entries under ``[[timing.macro_pin]]``. The test-mode recovery got worse
(-0.341 to -0.742 ns): the reset tree that rst_n drives straight in the test
modes reaches 5,449 flops across the die within a bound that also carries the
4.2 ns clock latency of the reference register, and sign-off reads it about
0.4 ns slower than the flow does. It needs a margin before the clock tree,
which r49 to r63 could not take without upsetting the global route.
