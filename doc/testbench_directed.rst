Rankweil-PWB directed testbench
===============================

The directed testbench ``pwb_directed_tb`` drives ``pwb`` through its ports, like the main
testbench (*Rankweil-PWB testbench*), but each run aims at one rule of the interface note
(*Rankweil-PWB interface*) that the main runs exercise without checking it. It instantiates the
block once, as ``dut``, with the default ``MEMBERS``, and reads the member count from ``CAPS``.
It reuses the register map and the word encodings of the main bench's package and has its own
clocks, APB requester, ``prx`` driver and playout scoreboard. It never looks inside the design.

Structure
---------

A single process samples the ports on every ``clk`` edge. It checks each ``tdm_out`` word against
the bundle's expected number (the stored payload, or ``PATTERN`` with ``tdm_out_lost`` for a
fragment that the run marked as one that may be lost), and it notes the cycle and sequence number
of every header taken on ``prx``. For a fragment that a run sends behind a later one of its member,
it also notes how far its first word leads the last shown word when its last word is taken. Runs
set the expected start of a bundle themselves, because each one knows which fragment must play
first. A bundle can also be marked as still, and then any word of it fails the run.

The APB requester follows ``pclk`` in functional mode and ``clk`` in test mode, where ``pclk`` is
held low. Accesses in functional mode must finish within ten ``pclk`` cycles. On ``clk`` the
crossing takes more cycles, so we allow 24 there. A completion while no access is open fails the
run in either mode.

Each run counts the events it was built for and fails when it saw fewer than it needs. It prints
``BENCH PASS`` as its last line only with no error and at least one check. A watchdog ends a run
after 40,000 cycles.

Runs
----

The six runs take about 3 s together in Verilator, between 1,100 and 16,000 cycles each.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it checks
     - rule
   * - ``member_flush``
     - For every member, with two fragments stored and the bundle disabled: a ``MEMBER_CTRL``
       write that sets or clears ``enable``, clears or sets ``rx_active`` or moves the member to
       another bundle. ``FLUSH_STATUS`` read right after the write must show exactly that member,
       and the ring must be empty. After the ``rx_active`` write ``MEMBER_STATUS`` bit 9 is read
       first and must be high. A write of the same value and writes that change only
       ``tx_active`` must leave ``FLUSH_STATUS`` clear and the fragments stored.
     - *Receive*, flush rules
   * - ``late_limit``
     - Bundle 3 stalled with two members. With ``LATE_LIMIT`` 0 late fragments are dropped and
       counted and restart nothing. With ``LATE_LIMIT`` 2, 1 and 3, one late fragment short of
       the limit (with a committed fragment inside the run) leaves the bundle playing, and the
       limit-th late fragment in a row restarts it (``RESTARTS`` and ``RX_STATE``). The bundle
       then starts again from new fragments. ``DROPS.late`` is summed over both members.
     - *Receive*, step 4
   * - ``slots``
     - Every member carries 20 fragments, members 0 to 8 in bundle 0 and the rest in bundle 1
       (whose sequence numbers cross the wrap). ``PLAYOUT_DELAY`` 1500 and a framer that takes
       every other cycle keep about five fragments in each ring, so every slot is used with
       fragments queued behind it. Four fragments of the top member arrive behind its next one.
       Each must be stored in time (see below) and play with ``tdm_out_lost`` low. Bundle 1 then
       waits with its other members empty, and the top member gets 14 fragments in a scrambled
       order with two held back, then the earliest, which replaces its current fragment. Six
       fragments play from scattered slots, after which ``MEMBER_STATUS`` must show 9 slots in
       use. Seven more fill the ring to 16 with no drop and no restart, and one more must be
       refused in ``DROPS.full``, restart the bundle once and empty the ring. The bundle must
       start again from the earliest of four fragments sent out of order. ``COUNTS``, ``DROPS``,
       ``MEMBER_STATUS``, ``PLAYED``, ``LOST`` (zero in both bundles) and ``RESTARTS`` are
       compared exactly.
     - *Receive*, steps 5 and 6, the order of offers, *Playing*
   * - ``lead``
     - The top member brings bundle 2 to playing and is then deactivated, so every member is
       enabled without ``rx_active`` and the expected number stands still. Leads of 0x0155,
       -0x0156, 0x0AAA and -0x0AAB set and clear every bit of ``DELAY_LAST`` and give the range
       bounds. After a range clear, ``DELAY_RANGE`` reads zero, ``DELAY_LAST`` bit 16 is low, and
       the next lead (0x0100 + 0xF1 times the member) opens a new range. ``COUNTS`` and ``DROPS``
       are exact. Then the top member plays again, and headers of the other members arrive while
       the expected number moves. Their leads are checked against the window below.
     - *Receive*, step 2, member registers
   * - ``test_mode``
     - In functional mode, a core reset of 120 ns cutting a write and of 35 ns cutting a read:
       both end with ``apb_pslverr`` and zero data, and the write has no effect. Then
       ``test_mode`` high with ``pclk`` stopped. ``prx_ready`` must be high one edge after
       ``rst_n`` rises, writes and reads timed to ``clk`` must work, and every ``apb_pready``
       must rise on a rising edge of ``clk``. A 2.5 ns core reset between two ``clk`` edges after
       a write must leave every register at its reset value, with no second completion, and
       the next accesses must work. A reset over two edges cuts an access as in functional mode.
     - *Clocks and resets*, *APB*
   * - ``model_cases``
     - The four counterexamples of the protocol model check (*Protocol model check*, rejected
       rules), one after the other on the cases below.
     - *Receive*, *Playing*

The model cases are:

* A member of bundle 2 is deactivated with half a packet taken, ``prx`` stays idle for 60 cycles,
  and the packet ends with a short last word. Its payload carries bundle 3's encoding, so a stored
  word would fail the compare. The ring must stay empty, the fragment count unchanged and
  ``RX_BAD_HEADERS`` unchanged. The same fragment sent again must play. We run this once with the
  member reactivated before the rest of the packet and once after it.
* Both members of playing bundle 2 are deactivated in traffic. For 600 cycles no word may appear,
  and ``RX_STATE`` must stay playing at the same expected number with ``LOST`` unchanged.
  Reactivated, the bundle plays on from that number.
* Bundle 1 with ``WAIT_LIMIT`` 40 loses a fragment while its other member is empty and the ready
  bit is high three cycles in eight. Exactly 16 words must be declared lost before the next
  fragment plays. With both members then empty, the wait limit goes on declaring words lost
  until it is written to 0, and ``LOST`` must match the words shown.
* After those losses a late fragment restarts bundle 1 (``LATE_LIMIT`` 1). In start-up, with two
  fragments held, both members are flushed by ``rx_active`` writes. The bundle must stay in
  start-up, then start from the earliest of the next fragments and play them without loss.

Where the interface note leaves a choice
-----------------------------------------

The bench takes these readings:

* The writer's expected number may be up to four cycles old. A word shown on ``tdm_out`` in cycle
  c was picked four edges earlier, so for a header taken at edge h we accept a lead against any
  expected number that the realigner held after edges h - 4 to h. The design measures at age 2.
* The run of late fragments is not cleared when ``LATE_LIMIT`` is 0. We end it with a committed
  fragment before a limit is written, because a run left from the rule being off would count
  towards the new limit.
* ``FLUSH_STATUS`` and ``MEMBER_STATUS`` bit 9 are read in the first access after the write. At
  the 9.3 ns core clock and 40 ns ``pclk`` that read reaches the core well inside the 32-cycle
  window. At a much slower ``pclk`` it would not.
* Test mode is not described in the interface note beyond its pins. We take the reading that the
  bridge runs on ``clk`` and both resets act straight from their pins, with no synchronizer.
* A lead is measured for an enabled member without ``rx_active``, and no late check is made for
  it, because step 3 discards its payload before step 4.
* A fragment is offered at most 32 cycles after its last word is taken. The realigner picks at
  most one word a cycle, and up to four picked words are not yet shown, so a fragment whose first
  word leads the last shown word by more than 36 words at that moment is stored in time. The
  ``slots`` run requires a lead above 40 words and fails below it, because the note would then let
  the words be declared lost.
* The note does not say whether a word of the current fragment counts as played when it is picked
  or when it is shown. Every earlier fragment that the bench sends to replace a current one arrives
  while the bundle waits for it, well clear of either reading.
* A header refused for a full ring is counted as accepted in ``COUNTS`` bits 31:16, because step 2
  comes before step 5, and it commits nothing.
* The note gives no time for a slot to be freed after its fragment has played. The bench reads
  ``MEMBER_STATUS`` 40 cycles after the last word is shown.

Running it
----------

The bench is listed as an extra bench in the sign-off configuration, so it counts for coverage
and mutants. The bench check runs only the main bench, so ``--only coverage`` is the smallest
sign-off subset that runs these six. A run outside sign-off, from the project's root, builds and runs as
for the main bench with ``--top-module pwb_directed_tb`` and the files ``tb/pwb_tb_pkg.sv`` and
``tb/pwb_directed_tb.sv``::

    obj_dir/Vpwb_directed_tb +test=lead +period_ns=9.3

Not covered
-----------

* Scan shift and capture. ``scan_en`` stays low, also in test mode.
* ``MAX_LEAD`` re-synchronization, which the main bench covers.
* An earlier fragment that commits after the current fragment has started, which must be discarded
  as stale. The main bench covers it in its ``reorder`` run.
* ``DELAY_LAST`` bits 15:0 after a range clear, whose value is not given.

Metal revision 1
----------------

Metal revision 1 of the protection revision ends every bundle's stall on each APB write
(*Rankweil-PWB interface*, *Metal revisions*). Its testbench is a patch to the drop's
(``eco/pwb_prot_m1_tb.patch``), which ``make m1-sources`` applies in ``build/prot_m1/tb``. The
patch adds the four runs below to this bench and changes one check of the main bench, whose
``registers`` run expects ``CAPS`` bits 15:12 to read 1. The drop's bench expects 0 there. The
runs stand in the directed bench's list in ``signoff/pwb_prot_m1.toml``, so the bench check does
not run them and ``--only coverage`` or ``--only mutants`` does.

Each run brings a bundle to a stall with ``WAIT_LIMIT`` at 0. The awaited member lacks the
fragment of the expected word, and every other active member holds a later fragment. A write of
the awaited member's own ``MEMBER_CTRL`` value must then leave the bundle stalled, with no word
shown. After the write that takes the member out, the first lost word must be shown no later
than 8 ``clk`` cycles after the write completes, counted from the ``pclk`` edge that samples
``apb_pready``. We derive the bound as follows:

* The stall ends before the write completes.
* The scheduler takes the bundle within four edges, since at most three other bundles come
  first.
* The word reaches the output register four edges after that.

All 16 words of the missing fragment must then show ``PATTERN`` with ``tdm_out_lost``, the
holders' fragments must follow in order, and ``LOST`` and ``RX_STATE`` are compared exactly. On
the RTL the first lost word is shown 5 to 7 cycles before the completion.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``wake_rx_active``
     - Bundle 0 with members 2 and 3, protection off. The stall ends when ``rx_active`` of member
       2 is cleared, and again, once member 2 is back, when its ``enable`` is cleared. Member 2
       then returns and four fragments play without loss.
   * - ``wake_member_move``
     - Member 2 is moved from bundle 0 to bundle 1 while bundle 0 waits for it and bundle 1 waits
       with both its members empty. Bundle 0, which the member named before the write, must
       declare the word lost within the bound. Bundle 1 must show no word and keep its expected
       number, and afterwards plays fragments of member 2 and of its own members.
   * - ``wake_last_member``
     - Bundle 2 with members 8 and 9. The stall on member 8 ends as in ``wake_rx_active``. Member
       9, the last active member, holds nothing and is then removed. Over 600 cycles and four
       more writes, bundle 2 must show no word and keep ``RX_STATE`` and ``LOST``. A fragment
       offered on member 9 after its return plays, and a ``WAIT_LIMIT`` of 50 written with no
       active member declares words lost.
   * - ``wake_protected``
     - Protection on in bundles 0 and 1, every member in service from its headers in start-up,
       ``LOP_TIME`` at 0. Member 2 is moved from bundle 0 to bundle 1: bundle 0 loses the word
       within the bound, member 2 shows out of service and in standby, and bundle 1 shows no
       word. ``rx_active`` of member 3 is cleared, with the same bound. Member 4, the last active
       member, is removed: ``FLUSH_STATUS`` must show member 4 alone, and ``RX_STATE`` start-up
       and ``RESTARTS`` 1 after the write. The bundle then starts again from members 3 and 4,
       which are back in service.

The four runs take 1,500 to 3,000 cycles each, under half a second together in Verilator.

On metal revision 0 every run fails at its first write that takes an awaited member out, with an
error that ends in "(Metal revisions)". ``make check-m1-tests-fail`` runs the four runs in the
four-state simulator on revision 0's RTL with revision 1's bench, and fails unless each of them
fails there with that error. With ``M1_TESTS_RTL=build/prot_m1/rtl`` the check itself fails,
because the runs pass. The moves in ``wake_member_move`` and ``wake_protected`` also fail on a
pick that wakes only the bundle that the member names after the write (design review ER-4). We
tried such a pick in a copy of the RTL outside the repository, on which ``wake_rx_active`` and
``wake_last_member`` passed and both moves failed.

Some steps pass on both metal revisions, and the runs keep them to check that the change left
those rules alone:

* With protection off, a bundle left with no active member stalls again in both.
* With protection on, a member flushed by a write leaves service with an empty ring, so it enters
  standby, which already ends its bundle's stall in metal revision 0. Clearing ``rx_active`` of
  the awaited member therefore ends the stall in both revisions.
* A playing bundle with protection on and no active member returns to start-up in both.

The main bench has no model of the stall. Its receive scoreboard accepts a lost word only for a
fragment that was dropped, sent on a member that was flushed or marked as possibly lost, so it
holds under either rule. Its runs pass unchanged on revision 1, also with other seeds and with
``+chaos``.

The bench takes these readings where the interface note leaves a choice:

* A write is taken by the core no earlier than its setup phase, so a lost word shown before that
  fails the run.
* The note counts the wait "from the stall" and does not say whether a stall that comes back
  after a write starts the count again. Every stall that a write ends here has ``WAIT_LIMIT`` at
  0, and the limit of 50 in ``wake_last_member`` is written after the bundle has waited longer
  than 50 cycles under either reading.
* The return to start-up "within 8 cycles" is checked by reading ``RX_STATE`` after the write,
  which reaches the core more than 8 cycles after the write was taken.
