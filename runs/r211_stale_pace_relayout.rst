r211 to r224: the wait's pace after a stale copy, and the layouts of all three revisions
=========================================================================================

Two inputs still broke the pace of lost words after a stale copy, which the
interface note gives as ``WAIT_LIMIT`` + 10 cycles: four bundles playing (a
copy of s + 32 on member 0 while bundles 1 to 3 take every scheduler turn),
and a copy behind a later fragment on the same member (s + 96, then the
copy). The RTL that the three revisions share was repaired, two tests were
added, and all three revisions were laid out again.

RTL and tests
-------------

Traces of the pick on the two inputs showed three things holding the loss
back:

* The pick that discarded a stale head declared no loss and started no wait,
  so the wait for the next word began one scheduler turn late (up to 4 cycles
  behind three bundles).
* A member that had swapped its later head (s + 96) back for the stale copy
  held the loss from the discard until the tracker's fresh sweep offered that
  head again, up to 14 cycles at ``WAIT_LIMIT`` 2.
* The flag that keeps that member from holding the loss first counted every
  pick at a fragment's last word as a crossing, and dropped out on a pick that
  did not advance.

A stale head now holds the loss back only while its member may store the
awaited word besides it: not if the head is all that the member stores, and
not if it stores only the later head that it gave back (``later_kept``),
which counts until another offer shows or the expected number may have
reached that head (a fragment crossing with the head near). A discard pick
with no such member stalls the bundle and starts the wait (b61ecee, f49ab04).
A form that also compared each member's copy with E in the pick (b61ecee) was
taken out again: the tests pass without it, and the drop's global route with
it left 31 gcell edges short where the form without it left none (r215).

=======================================  ===========  ===========  ===========  =====
widest spacing (cycles, seed 9)          RTL before   f49ab04      release 1.3  bound
=======================================  ===========  ===========  ===========  =====
``wait_after_stale_busy``, W 4           15           11           11           14
``wait_after_stale_busy``, W 16          27           23           23           26
``wait_after_stale_busy``, W 40          51           47           47           50
``wait_after_stale_later``, W 1          3            3            2            11
``wait_after_stale_later``, W 2          14           5            4            12
``wait_after_stale_later``, W 3          14           6            5            13
=======================================  ===========  ===========  ===========  =====

Both tests fail on the RTL before b61ecee (7 and 10 errors) and pass on
f49ab04, at 17 and 24 members (359fd97). All twelve runs of the base bench and
of the drop's bench pass on f49ab04 in the simulator's own build. At 24 members
``ring_slots`` fails with the testbench before these tests as well ("bundle 3
plays 167 cycles after its first fragment, far beyond PLAYOUT_DELAY 100"); the
bench runs at the RTL's 17.

The base's reset tree
---------------------

The base laid out with the first form of the repair (r212) passed every
functional path, but sign-off's slack check failed the recovery check from
``rst_n`` to ``u_tx_fifo.ptx_data[25]`` in shift and capture by 0.041 ns (25
endpoints, 0.763 ns in all), where the flow's timer read +0.084 ns. The trunk
behind the bypass mux ran through 15 buffers to the far leaves, and the ECO's
branch pass, capped at 16 leaves, could not shorten it (32 leaves: +0.022 ns
by the flow). Before the tree the flow mode gave that wire the whole 9.30 ns,
since the clocks are ideal; after the tree the input delay takes the
registers' mean clock arrival, 3.2 to 3.9 ns. The flow mode now charges 3.5 ns
to ``rst_n`` until the tree is built (cd06de3), and the base passed sign-off's
slack check at +0.234 ns (r213) and, with f49ab04, +0.264 ns (r216)::

    fail recovery/capture/ss_100C_1v60: -0.040804 ns (at least 0), rst_n to u_tx_fifo.ptx_data[25]$_DFFE_PP0P_/RESET_B; 25 of 7309 endpoints miss, by 0.7627 ns in all
    PASS  slack        66 of 66 items passed, 150 s
    figures: period_ns=9.3 setup_slack_ns=0.26362 hold_slack_ns=0.14098

The drop's area
---------------

Trials on the drop of the repaired RTL, judged by the cell area after the
clock tree's repair (spares apart), against 948,122 um2 for the committed flow
(r211):

==========================================================  ==============
trial                                                        after the tree
==========================================================  ==============
synthesis at the top effort (8,200 um2 less synthesized)     951,401
the same, keeping only the placer's second repair            948,863
placement density 0.70                                       945,033
channel guides 60% and 50%                                   945,767
sink clusters of 12 within 100 um                            952,522
sink clusters of 20 within 100 um                            940,909
density 0.70 and clusters of 20 within 100 um                942,119
density 0.70 and clusters of 30 within 150 um                944,309
registers equal or constant from reset joined (225 fewer),
density 0.70 and clusters of 20 within 100 um                926,768
==========================================================  ==============

The routed ECO adds about 10,000 um2 and the spares 4,572 um2, so even the
best trial ends near 60.3%, above the goal of 60% (932,357 um2). Joining the
registers merges the write channels' pipeline stages 46 to 91 of channels 1 to
3 into channel 0's, which crosses the die with one register where the RTL has
four, and sign-off's rtl check does not follow it. Clock gating by synthesis
gated 36 bits: the enables of the kept registers keep their multiplexers. The
placer's repairs add about 87,000 um2 (10.6%), mostly buffers for timing on
unbuffered fan-out such as ``scan_en`` (1,256 buffers); the tree adds about
25,000 um2 and its repair 6,500 to 13,000 um2, varying from layout to layout
by more than the settings above moved it. No setting was taken into the flow
for area.

The drop's layout
-----------------

With the first forms of the repair the drop's global route left 37 and 31
gcell edges short, all in the 40 um read channel between bank columns 2 and 3
below its mouth, and with f49ab04 113 (r214, r217). Routed setup slack was
-0.845 ns and -1.160 ns by the flow's timer; every functional ECO pass was
dropped, since its drivers step (limits listed from 0.85 ns) moved cells in
the crowded band. A trial with the read channels' guides at 40% left no edge
short and moved the tightest area out of the channel (r218), and the drop now
takes 40% in all channels (0e87093). Its layout (r220) has no short edge, but
its routed setup slack is -1.955 ns by the flow's timer, on tracker 7's sweep
into ``offer_fragment`` and the functional reset tree, and the ECO ends at
-0.752 ns with every functional pass dropped. Its cell area is 957,814 um2,
61.64% of the free area.

The base's metal hole
---------------------

The base's whole run (r219) passed every check but drc, which found one met3
hole of 0.096 um2 (rule m3.7, at least 0.2 um2) at (1564.71, 1602.10), closed
by net ``_03868_`` round a patch of its own::

    fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1564.71, 1602.10) in pwb

The contact repair stage now routes the nets of a revision's hole list again
with a 1.2 um square of that metal kept clear at the hole (266b9f8), and
``_03868_`` took another way with no router violation.

Sign-off
--------

=====  ==============  =====================================================
run    revision        result
=====  ==============  =====================================================
r219   base            ``SIGNOFF FAIL pwb``: 28 passed; drc (the met3 hole)
r221   base            ``SIGNOFF PASS pwb: 29 passed`` (``--record``);
                       +0.264 ns setup over every mode, +0.141 ns hold;
                       68,246 synthesized and 88,423 placed cells,
                       882,832 um2 (56.81%); IR 2.49%; 295.5 mW; clock pins
                       up to 121.6 ps; port skew 0.150 ns; lines 99.9%,
                       branches 99.5%; mutants 27 of 30 and 18 of 20
r222   drop            slack and electrical checks alone: functional setup
                       -0.467 ns (22 endpoints), hold +0.105 ns; 34 pins over
                       the slew limit and 4 over their load limit
=====  ==============  =====================================================

Excerpts::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    fail setup/func/ss_100C_1v60: -0.46738 ns (at least 0), g_tracker[7].u_tracker.sweep_step[0]$_DFFE_PP0P_/Q to g_tracker[7].u_tracker.offer_fragment[6]$_DFFE_PP_/D; 22 of 31974 endpoints miss, by 5.699 ns in all
    fail slew/func/ss_100C_1v60: 34 pins over; worst g_tracker[7].u_tracker.offer_new$_DFF_PP0_/D 1.883 ns (at most 1), g_tracker[7].u_tracker._1878_/Y 1.882 ns (at most 1)

The base's mutant check left two new survivors in the pick, besides three
that are never reset: member 9's ``copy_alone`` stuck at 1, and member 15's
kept-head flags updated as on a take in every cycle. ``wait_after_take_members``
(62b75b7) runs the stale discard beside a held fragment on every member and the
later-copy case on member 15; it fails on a hand-made copy of each (a held word
lost on member 9; 14 cycles against 13 on member 15) and passes on the RTL.

CI's test command from a clean clone of 0626e4a passed in about 36 minutes
(r223), but its base's final DEF (``d9b0eb20...``) differed from r221's: run
again for the hole list, the contact repair had read the database that its
first run had already repaired and routed only the hole's net, where the clean
build routes both nets at once. The stage now starts from the port buffer
step's database each time (2fd31f4), which gives CI's database byte for byte,
and the base's whole run on CI's layout passed (r224)::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    note: survivor 0 (all): rtl/pwb_pick.sv:413: u_pick.take[15] stuck at 1 as the condition of 'end else if (take[member]) begin', in the logic of u_pick.g_head[15].kept_near

Its figures equal r221's, mutants 27 of 30 and 19 of 20. The survivor left
keeps member 15's given-back head counted as later through the crossing that
reaches it, which needs a head that is the fragment right after E; no test
reaches it yet.

The drop's and metal revision 1's route checks fail only on the functional
setup slack at the slow corner (-0.753 ns), which the pending list names with
their utilization. No whole run of either was made on this RTL, since both
miss the utilization goal and the drop's setup slack.

Not done here: a drop within 60% of the free area or with its setup slack
met, whole runs of the drop and metal revision 1, release runs
(``--release``), and ``make signoff`` from a clean checkout.
