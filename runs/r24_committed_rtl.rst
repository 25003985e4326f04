r19, r24: the committed RTL, and a stale database
==================================================

r19 was meant to run the r03 floorplan on the pick of commit 7f1f6e7, but it
gave exactly r03's figures. The flow had placed r01's netlist again.

Cause
-----

The Makefile copies the netlist into the stock flow as ``1_2_yosys.v`` and
passes that file to ``make -o``, so the stock flow does not synthesize again.
``-o`` also makes the file count as older than anything, so the database
built from it, ``1_synth.odb``, was never rebuilt once it existed. Every
later run in ``build/pwb`` (r03, r19, r23) placed r01's netlist. Runs in new
folders were not affected.

Fix
---

The floorplan recipe now deletes ``1_synth.odb`` and ``1_synth.sdc`` with the
floorplan results, so the database is rebuilt whenever the content stamp of
the netlist or the floorplan scripts changes. A rerun from an empty folder
gave the same result as ``build/pwb`` after the fix.

Result on the committed RTL
---------------------------

::

    worst slack max -0.11
    tns max -5.78
    Total   1581120   1089155   68.89%   13 / 13 / 82979
    Tightest area (2070.0, 1959.6) (2097.6, 1987.2) um: 246% ... 25.5% of the die is above 100%.

Setup misses by 0.11 ns at the slow corner with ideal clocks, within the
0.47 ns that placement may miss by. Every check of
``scripts/check_floorplan.py`` passes (utilization 52.7%, eight chains of 1,854
and 1,855 flops).

Of the 215 failing endpoints, 208 are in the pick, and its worst paths all
start at ``u_pick.schedule_bundle[0]`` or ``[1]``:

=================================  =========  ====================================
endpoint registers                 endpoints  worst path
=================================  =========  ====================================
``u_pick.lost_words``              58         -0.096 ns, 22 logic cells, 43 in all
``u_pick.played_words``            55         -0.104 ns, 23 logic cells, 41 in all
``u_pick.expected_plus_one``       37         -0.110 ns, 25 logic cells, 40 in all
``u_pick.far_bound``               24         -0.100 ns, 23 logic cells, 40 in all
``u_pick.expected``                22         -0.096 ns, 23 logic cells, 41 in all
``u_pick.wait_count``              8
``g_group[*].u_arbiter.bus_seq``   4          -0.042 ns
``u_striper.next_receive_state``   2          -0.059 ns
``u_pick.read_addr``               2
``u_pick.wait_expired``            1
``u_regs.member_read``             1          -0.081 ns
=================================  =========  ====================================

Logic cells leave out the buffers and inverters that repair added. The pick
loop runs 22 to 25 logic levels, against the specification's 17, and the
pick's 82k um2 lie half in the east spine and half in the west strip, so the
loop also carries wire across the die. Two changes in the RTL would help:

* The bundle counters (``played_words``, ``lost_words``) are incremented in
  the pick cycle from its outcome. Registering the outcome and counting one
  cycle later takes 113 of the endpoints off the loop.
* A registered, narrow read-back bus for the counters of the pick and the
  trackers, in place of wiring every counter bit to the register file
  (about 890 wires from the pick and 2,730 from the trackers), would let the
  pick sit in the east spine without flooding the channel mouths (runs r02
  and r17).

The read channels B and D carry the most overflow (11,317 and 10,605). Along
channel D alone, 234 nets of the bank capture registers run more than 400 um,
because synthesis rebuilds the playout's AND-OR select as one tree at the
playout. An AND-OR stage inside each bank wrapper, passing a 32-bit bus from
bank to bank, would leave 32 wires along each read channel, as the
specification's read path assumes.

Early sign-off
--------------

``make early`` on this placement::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    FAIL  sdc          27 of 33 items passed
          fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 3.72] ns ...)
          fail input_delay/shift: apb_paddr[10], ... no [[timing.port]] gives input_ns (the SDC has [0, 16] ns ...)

The limits give port budgets for the functional mode only, and none for the
scan ports. The constraints give every port 40% of the period in the test
modes and the scan ports 40% in every mode. With two port entries added to the
sign-off configuration (scan ports in func at [0, 3.72] ns; the functional and
scan ports in shift and capture at [0, 16] ns), the same placement gave
SIGNOFF PARTIAL, the best an early run gives.

Not checked: the clock tree, hold, and routing. The global route probe
remains over capacity over a quarter of the die.
