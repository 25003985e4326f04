r225 to r235: the drop's routed ECO, cells moved far from their nets
=====================================================================

``make signoff`` from a clean checkout of f1e6cd1 failed on checks of the drop
and of metal revision 1 that ``signoff/pending`` did not list: the clock slew
of 30 register clock pins (252.49 ps against 150 ps, on tracker 7's
``offer_new``), and on metal revision 1 the functional setup slack
(-0.467 ns), 34 pins over the slew limit and 4 over their load limit, the
drop's own figures. This record gives what was found and changed, and the runs.

What the ECO did
----------------

The layouts built again at f1e6cd1 on this machine gave CI's final DEFs (base
``d9b0eb20...``, drop ``fa010c70...``, metal revision 1 ``976f1cd5...``, r225).
In the drop's database before the routed ECO, tracker 7's ``offer_new`` stands
at (1933.8, 1914.9) um on a leaf of 8 registers and 31 fF, and its data net
carries 7 fF. After the ECO it stood at (2034.6, 1740.8) um as ``sdfrtp_4``: the
keep-out pass's driver step had sized it and 132 other cells up, and the
legalizer, with all unchanged cells locked and no free site nearer, moved 50 of
them more than 12 rows, ``offer_new`` by 274.8 um. Its clock leaf then carried
83 fF of wire, and its data net and the nets of the other moved cells crossed
the die: the clock slew, slew and load misses all come from these moves. Later
passes moved other sized cells the same way (tracker 7's ``_0959_`` by
296.3 um in the functional setup pass), and the base's ECO moved no sized cell
that far.

Two more faults showed on the way. A hold pass sized up drivers over the
listing limit and did not route them, since only its own changes are routed:
with the new passes a capture hold pass left two cells overlapping routed
wires, and the extraction stopped on 23 layout faults (r228). And the
functional setup passes of the drop were all dropped: their design repair put
buffers on the functional reset tree, routed round the crowded band, which
took its recovery checks from +0.85 to -0.79 ns.

Changes
-------

* The ECO's legalization (``flow/eco.tcl``) takes a resized cell that the
  legalizer moves more than 12 rows, the distance that it warns of, one size
  back, down to its old master, and places the changed cells again from where
  they stood, until none moves that far. In the drop this kept ``offer_new`` in
  place, and sign-off's clock check then found 5 pins over, all on gated
  clocks' ``inv_1`` leaves (153.85 ps), the electrical check 14 pins over the
  slew limit and 1 over its load limit, all on the input buffer ``input601``
  to the hasher's key, and the slack check -0.467 ns at 18 endpoints (r226).
* A hold pass sizes nothing up.
* The drop's register clock pins are held to 0.23 ns at the slow corner in the
  drivers step, about 135 ps at sign-off's typical corner: a leaf driver over
  it is sized up like any other driver, within the rule above.
* A driver that keeps its old master for want of room gets a repeater halfway
  to each load still over the listing limit, which is taken out again where it
  cannot stand within 12 rows of that point; an antenna diode stays on its net.
* A skew pass (``flow/useful_skew.tcl``) clocks the registers whose inputs miss
  setup and whose outputs have time to spare later, through a clock delay
  buffer on their leaf. Port registers and registers on a gated clock keep
  their clock. A buffer that cannot stand within 12 rows of its registers is
  taken out again: in the drop 24 of 28 were (trials r227), since the trackers'
  rows are full, and the pass gains 5 to 7 ps. Its registers' scan inputs need
  hold at the later clock, which a shift-mode hold pass gives.
* The drop's functional setup passes are timing passes, setup repair without
  the design repair before it.
* A drivers pass may lose up to 0.02 ns from a negative slack
  (``ECO_DRIVERS_LOSS``), since sign-off holds the limits as hard as the
  slack: with the rule of no loss, the drop's drivers pass was dropped for
  6 ps and left the input buffer's misses.

In the base the legalization rule, the hold rule and the repeaters apply and
change nothing, since no sized cell of its ECO moves more than 12 rows; the
clock slew target, the skew and timing passes and the allowance are the
drop's alone. The base's final DEF stays ``d9b0eb20...`` (r231).

The drop's setup slack
----------------------

The drop's functional misses at sign-off are tracker 7's sweep into
``offer_fragment`` and ``offer_slot`` (30 logic levels, all within 100 um of
each other), the striper's ``buffer_data`` from ``tdm_in_data`` through six
``inv_2`` stages of 0.6 to 0.76 ns; the flow's timer also reads similar paths
in trackers 3, 5, 15 and 16 short. The flow's timer reads tracker 7's path 0.29 ns
worse than sign-off. After the tree the flow's worst slack over the whole
design was +0.731 ns; after routing and the keep-out pass tracker 7's path reads
-0.776 ns, so its 30 stages lose at least 1.5 ns from placement estimates to the
maximum extraction. The routed repair cannot size these cells: the
legalizer finds no free site within 12 rows for a larger master, nor for a
clock delay buffer. Left where the legalizer put them, up to 227 um away, the
clock delay buffers took the flow's timer to -0.077 ns after a timing pass
(r227, r228), through long clock wires that sign-off's clock slew limit does
not allow; the flow takes such buffers out.

Runs
----

=====  ==========  ===========================================================
run    revision    result
=====  ==========  ===========================================================
r225   all three   built again at f1e6cd1: CI's final DEFs
r226   drop        ECO with the size-back rule; slack, electrical and clocks
                   checks alone: setup -0.467 ns (18 endpoints); 14 pins over
                   the slew limit, 1 over its load limit; 5 clock pins over
                   (153.85 ps)
r227   drop        skew trials on r226's ECO database: with the buffers left
                   where the legalizer put them, -0.759 to -0.589 ns, and
                   -0.115 ns after a timing pass; with the rule, 24 of 28
                   buffers taken out
r228   drop        skew, timing and shift hold passes, the hold rule, the
                   clock slew target: setup -0.431 ns; 4 pins over the slew
                   limit and 1 over its load limit, all on ``input601``;
                   clocks pass. A first try stopped on a hold pass's unrouted
                   cells
r229   drop        with the drivers allowance: setup -0.424 ns (18 endpoints);
                   1 pin over the slew limit (``rebuffer1394/A``, 1.017 ns);
                   clocks pass
r230   m1          on r229's drop: the same three checks read the same
r231   base        ECO again with the new rules: final DEF ``d9b0eb20...``
r232   drop        laid out at 2cbbe94 (final DEF ``e1b8e4e9...``), whole run:
                   ``SIGNOFF FAIL pwb_prot``: 27 passed; electrical failed
                   only on its pending row, since nothing fails under it;
                   open: slack (-0.398 ns, 18 endpoints), goals (61.69%),
                   record; clock pins up to 134.6 ps; hold +0.105 ns; IR
                   2.51%; 303.1 mW; mutants 26 of 30 and 19 of 20; route
                   checks -0.729 ns
r233   m1          on r232's drop (final DEF ``e54b06b9...``), whole run:
                   ``SIGNOFF OPEN pwb_prot_m1: 28 passed``; open: slack,
                   goals, record, with the drop's figures
r234   all three   CI's test command from a clean clone of 31ba123 with an
                   empty ``HOME``: passes in about 48 minutes, with the
                   final DEFs of r231 to r233
r235   drop        the two repeater insertions made one procedure: a drivers
                   pass with repeaters on the drop's routed database writes
                   the same database byte for byte before and after
=====  ==========  ===========================================================

Excerpts::

    fail setup/func/ss_100C_1v60: -0.39825 ns (at least 0), g_tracker[7].u_tracker.sweep_step[0]$_DFFE_PP0P_/Q to g_tracker[7].u_tracker.offer_fragment[6]$_DFFE_PP_/D; 18 of 31974 endpoints miss, by 4.121 ns in all
    PASS  clocks       18 of 18 items passed
    SIGNOFF OPEN pwb_prot_m1 (not signed off): 28 passed; open: slack, goals, record; not applicable: rebuilt, levels, faults

The pending row of the drop's electrical check went with these runs, and
metal revision 1's slack has a row of its own.
