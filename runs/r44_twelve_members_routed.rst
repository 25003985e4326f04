r44: 12 members routed, and the first layout sign-off
======================================================

r44 is r43's netlist (12 members) on the flow without the spine region. Its
global route ended with no gcell edge short of tracks, so it went on through
detailed routing, antennas, fill and the final views. It is a trial of the
stages after global route at full die size, not the design's size, which
stays at 17 members.

::

    [INFO GRT-9038] Overflow: 6943 tracks on 6005 gcell edges, 0 edges short of tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing, antenna check, fill, the final DEF, netlist and GDS and the
route checks took 1.5 minutes on 8 threads. ``make route-checks`` passed every
item: no unrouted net, no router or antenna violation, no unconstrained
endpoint or unmatched constraint, and positive slack in every mode at both
corners on parasitics from the platform's extraction rules (setup 0.033 ns
functional at the slow corner, hold 0.062 ns at the fast corner).

Layout sign-off
---------------

``signoff run signoff/pwb.toml --only slack,electrical,clocks,routing,antenna``
on this layout took 7 minutes::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   19 of 28 items passed
          fail slew/func/ss_100C_1v60: 241 pins over; worst rebuffer6286/A 2.488 ns (at most 1)
          fail slew/func/ff_n40C_1v95: 221 pins over; worst g_bank[10].u_bank.u_sram.u_macro/addr0[7] 0.4524 ns (at most 0.04)
    FAIL  slack        63 of 66 items passed
          fail setup/func/ss_100C_1v60: -0.14111 ns, u_flush.timer_active[5] to g_group[0].u_arbiter.bus_seq[4]; 3 of 22098 endpoints miss
          fail recovery/shift/ss_100C_1v60: -0.3412 ns, rst_n to g_tracker[4].u_tracker.delay_min[8]/RESET_B; 703 of 5449 endpoints miss
    PASS  routing      6 of 6 items passed
    FAIL  clocks       15 of 18 items passed
          fail slew/func/tt_025C_1v80: 159.43 ps (at most 150), u_regs.g_member[10].control[3]$_DFF_PP0_/CLK; 10 of 10730 pins over

Causes and fixes:

* Sign-off extracts with the kit's maximum and minimum RC rules and with the
  kit's cut resistances, and times with its own timer. Our checks used the
  platform's rules and read the test-mode reset path 0.37 ns faster. The
  route checks now extract with the same rules and cut resistances for each
  corner, which brings the functional setup within 0.08 ns of sign-off, but
  the reset tree is still read about 4% faster.
* The routed design had no repair on extracted parasitics, so long routed
  nets broke the 1 ns slew limit. A repair step on extracted parasitics now
  follows detailed routing, aiming at 0.10 ns of setup, 0.05 ns of hold and
  10% inside the slew and capacitance limits. On this database it moved the
  functional setup from -0.065 to +0.068 ns and the reset path from +0.025 to
  +0.122 ns, by our checks.
* A flow-mode bound of 8.90 ns on the reset pins, for the margin that our
  timer does not show, was tried in r49 to r63 and taken back, since it
  upset the global route. The test-mode recovery stays open.
* The 10 clock pins over 150 ps hang on a ``clkbuf_2`` that the tree step
  added for a clock gate with five registers. The step now uses ``clkbuf_4``.
* The SRAM address pins' 0.04 ns limit is the view's own, which no cell meets.
  Its pins need entries under ``[[timing.macro_pin]]`` in the sign-off
  configuration, which this run did not have.

Not run here: the checks of function, logic, placement, grid, power, IR drop,
DRC and LVS.
