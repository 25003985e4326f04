r177 to r195: the half-space repair and the layouts of all three revisions
=========================================================================

The re-synchronization repair kept E through the start-up that follows, and
took as late or stale every fragment behind it. A far end that restarts its
numbers exactly 2048 fragments from E sends new fragments that pass E + 2047
fragments during that start-up, and those were discarded, so the drop's extra
bench run ``prot_far_reset`` lost 82 or 83 words where the interface note
allows 16 (r157, r166). The pick now keeps, with E, the head of the
lowest-numbered holding member at the re-synchronization, which lies more
than ``MAX_LEAD`` ahead of E, and a fragment is late or stale only when it lies
behind both (8235ee7). The RTL is shared, so all three layouts were made
again.

Function checks
---------------

=====  ========  =====================================================  ===============
run    revision  bench                                                  mutants
=====  ========  =====================================================  ===============
r177   base      16 of 16; lines 99.6%, branches 99.3%                  28/30, 19/20
r178   drop      16 of 16; ``prot_far_reset`` passes, 3 words lost;     27/30, 19/20
                 lines 99.6%, branches 98.5%
=====  ========  =====================================================  ===============

Both ran on 8235ee7 with the testbench of 4c8741b. In r178 coverage and
mutants failed only on the four pending rows that listed ``prot_far_reset``,
which were then removed. The survivors are the known ones (the write pipe and
commit-delay registers without reset, the tracker's sweep flag).

The base's reset tree
---------------------

The base laid out at 8235ee7 (r179) met every flow check, with +0.383 ns
functional and +0.062 ns in the capture mode by the flow's timer and two gcell
edges short after the global-route stage. Sign-off's slack check (r180) failed
the test modes' recovery bound from ``rst_n``::

    fail recovery/capture/ss_100C_1v60: -0.11244 ns (at least 0), rst_n to
      g_tracker[0].u_tracker.free[3]$_DFF_PP1_/SET_B; 7 of 7207 endpoints miss

The path left the bypass mux at the top of channel 3 and reached tracker 0's
flops, 900 um away, through 13 buffers and 1,730 um of wandering branch. The
flow's capture setup pass could not shorten it (one buffer, no gain). The
routed ECO gained a branch pass (``flow/reset_branch.tcl``) that feeds the
last buffer of each failing path from a new chain of buf_16 laid straight from
the best tap. Trials on r179's ECO database (r181):

=========================================================  ===============
branch pass                                                capture, flow
=========================================================  ===============
(none)                                                     +0.055
every leaf from the mux output (38 chains)                 -2.311
one chain per tree buffer (6 on the trunk)                 -0.026
leaves within 0.2 ns only (1 chain)                        +0.120
one trunk tap, later leaves tap new chains (16 leaves)     +0.253
=========================================================  ===============

With the pass first in the base's ECO (r183, e77ef52) the capture mode ends at
+0.344 ns and the functional at +0.382 ns, and sign-off's slack check passes at
+0.175 ns (r184).

The drop
--------

The drop at 8235ee7 (r182) failed the flow's antenna check on
``fkey_data[146]``: 62 um of met3 in front of a hold delay cell's 0.126 um2
gate, a side-area ratio of 561 against 400, which neither the router's diode
nor a buffer at the pin cured. An input port whose net breaks an antenna rule
now gets a buf_8 beside its loads (r185). In r185 the keep-out pass met
-0.661 ns after the router and was dropped by the rule of positive slack,
which left one met1 spacing violation at the keep-out's edge; the pass now
stands when it loses no slack (r186). The drop's functional setup passes then
took the capture mode from +0.343 to -0.216 ns, so the branch pass and a
second capture sizing pass moved after them (r187, +0.175 ns), and sign-off
read the test-mode paths from ``rst_n`` at -0.116 ns (``u_apb.core_ready``,
reached before the bypass mux) and -0.065 ns.

The branch pass now takes the last buffer of any path from ``rst_n`` and taps
only buffers of its own run, back to the port or the last gate, so no chain
crosses the bypass mux; taps on the old tree are from buf_4 up, two at most
(r188, 4a3a136). A chain on a buf_2 had slowed it from 0.24 to 0.46 ns. The
drop's capture mode then ended at +0.348 ns by the flow's timer and -0.039 ns
at sign-off, 0.39 ns apart, 0.22 ns of it in the late clock arrival at the
input delay's reference pin. The drop's second capture sizing pass now aims
0.6 ns past zero (r189, e1b0fed):

=================================  ==========  ==========  ==========
figure                             r187        r188        r189
=================================  ==========  ==========  ==========
functional, flow                   +0.412      +0.409      +0.411
capture, flow                      +0.175      +0.348      +0.500
sign-off's slack check             -0.116      -0.039      +0.112
router violations                  0           0           0
=================================  ==========  ==========  ==========

One gcell edge is left short after the drop's global-route stage (listed).
Metal revision 1's ECO on r189 takes 10 spares and routes 22 nets again with
no violation.

Sign-off's electrical check
---------------------------

The first whole runs on these layouts (r190) failed electrical in both
revisions. The base had a buf_12 reach a bank's a21o 700 um away at 0.867 ns
by the flow's timer and 1.012 ns at sign-off; the base now lists slews from
0.85 ns and puts a buf_4 halfway on such a wire (457f589). The drop had 18 pins
up to 1.286 ns behind limit buffers of the keep-out pass that ended at buf_1
after the hold passes; sizing nothing down in hold repair left its final DEF as
it was, and a drivers pass after the hold passes now takes them to buf_4
(be08822), with fast-corner hold in the capture mode at +0.135 ns. Sign-off's
electrical and slack checks then pass on both.

Whole runs
----------

=====  ==============  =====================================================
run    revision        result
=====  ==============  =====================================================
r191   base            ``SIGNOFF PASS pwb: 29 passed``; +0.474 ns
                       functional, +0.171 ns shift and capture, +0.112 ns
                       hold; 86,544 placed cells, 867,573 um2; IR 2.49%;
                       296.0 mW
r192   drop            stopped out of memory after 17 checks passed, with
                       three whole runs side by side; +0.112 ns functional,
                       +0.163 ns shift and capture, +0.108 ns hold
r193   metal rev. 1    gatesim failed on a synthesis netlist left from the
                       RTL before the repair; stopped
r194   metal rev. 1    8 checks passed; stopped to leave the machine to CI
=====  ==============  =====================================================

CI's test command from a clean clone of ab10817 with an empty ``HOME`` passed
in about 35 minutes and rebuilt the three final DEFs byte for byte (r195).

Not done here: whole runs of the drop and metal revision 1 to their end,
release runs (``--release``) of the three layouts, and a trial of the base's
branch pass after its functional passes. The drop's utilization goal was not
reached in r192 and is not known for this layout.
