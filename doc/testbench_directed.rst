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
