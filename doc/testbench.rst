Rankweil-PWB testbench
======================

The testbench ``pwb_tb`` drives the whole block through its ports and checks every output against
models written from the interface note (*Rankweil-PWB interface*) alone. It instantiates ``pwb``
once, as ``dut``, with its default ``MEMBERS``, and reads the member count from ``CAPS`` at the start
of each run, so the same bench serves any size from 12 to 24. It never looks inside the design.

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. Several names separated by commas
run one after the other in one simulation, each from its own reset and with a fresh model. The core
clock period comes from ``+period_ns`` (9.30 ns by default), and ``pclk`` runs at 40 ns from a start
at 13.7 ns, so its edges drift across the core clock through every run. Each run prints
``BENCH PASS`` as its last line only when no check failed and at least one check was made. Every
run also checks at its end that the events it was built for took place (a restart, a
re-synchronization, padded and cut bursts, words after a ready bit fell), so a run that exercises
nothing fails. A watchdog ends a run that hangs.

Structure
---------

The bench is seven files in ``tb/``: a package with the register map, the word encodings and the
flow hash model (``pwb_tb_pkg.sv``), the top with clocks, resets, the APB requester and the
configuration shadow (``pwb_tb.sv``), the traffic models and scoreboards (``pwb_tb_models.svh``), the
runs (``pwb_tb_tests.svh``), the ring and reset runs and the realigner runs that it includes
(``pwb_tb_ring_tests.svh``, ``pwb_tb_realign_tests.svh``) and the scheduler run
(``pwb_tb_schedule_tests.svh``). One process, clocked by ``clk``, samples every port, updates the
scoreboards and then drives the next cycle's inputs, so the checks see the same values as the design.

Far end and receive scoreboard
  The far end builds fragments for each bundle from its own sequence counter and sends them round
  the bundle's members, each member with its own delay and loss rate. Fragments leave on ``prx`` in
  the order of their arrival time, which reorders them across members but keeps each member's order.
  It can also hold a member back, send a fragment behind later ones of its own member, inject
  packets of wrong length, headers that must be refused and packets that pause between two words,
  and fill the junk bits of headers. Every fragment number is recorded as sent, dropped in the
  network, or possibly lost (its member was flushed or is inactive).

  A fragment sent behind later ones of its member is judged from the words shown. It is late when
  the words shown eight cycles before its header had already passed it, because the writer sees the
  expected number at most four cycles old. It must play when its first word has still not been shown
  40 cycles after its last word was taken, which covers the 32 cycles from the last word to the
  offer and the playout latency. Between the two, either outcome is accepted
  and the receive counts are no longer compared exactly.

  Every ``tdm_out`` word is checked in the cycle it appears. A payload word must be exactly the word
  stored for its bundle and sequence number. A lost word must show the bundle's ``PATTERN``. Words
  of a bundle must follow the expected number one by one, with a jump allowed only in runs that
  expect a restart, only to a fragment's first word and only after a gap of at least
  ``PLAYOUT_DELAY`` cycles. No payload word may appear twice, a word whose fragment was delivered may
  not be declared lost, and at the end every delivered fragment after the last start must have been
  played in full. The first start of each bundle is timed against the arrival of its first
  fragment and must take the earliest fragment offered.

Payload encoding
  A payload word is ``{seq[15:0], 3'b101, 5'h1F, bundle[1:0], check[5:0]}``, where the check bits
  are a fold of the sequence number and bundle. A misplaced word, a word of another bundle and a
  stale word all fail the compare. Bits 12:8 are all ones, so a payload word taken as a header
  names member 31 and is refused. The patterns used by the runs have bits 12:8 clear, so no payload
  word can match them.

Playout timing
  For every word the bench checks that the bundle's ``tdm_out_ready`` was high at the edge four
  edges before the word's output edge, which is the latency that *Playout timing* states. This also
  bounds the words after a ready bit falls to four.

Transmit model
  A burst starts when its first word is offered, because the header may leave on ``ptx`` before that
  word is taken. The model picks the member by the bundle's rotation, builds the header (sequence
  number, ``enable`` and ``rx_active`` of the member, member index) and the 16 payload words with
  padding and cutting, and compares ``ptx`` word by word, with ``ptx_last`` on the 17th. It counts
  packets, padded, cut and dropped bursts and the sequence number of each bundle, and checks that
  ``tdm_in`` never carries 17 words of sent bursts in 17 cycles.

Flow hash model
  Each key taken on ``fkey`` gets its result from the Toeplitz hash of *Flow hasher*, the label remap
  and the rank selection over ``ECMP_MASK``, and results are compared in order. ``fres`` must hold its
  fields while ``fres_ready`` is low.

Registers and APB
  The requester uses setup and access phases, waits for ``apb_pready``, records ``apb_pslverr`` and
  fails any access longer than ten ``pclk`` cycles. A shadow of every RW register follows each
  completed write and feeds the models. Counters are compared exactly after traffic has drained.
  ``apb_pready`` must never be high two cycles in a row, nor during the APB reset.

  In test mode ``pclk`` is stopped and the requester runs on ``clk``. Every rise of ``apb_pready``
  must then fall on a rising edge of ``clk`` and inside an open access.

Resets
  While ``rst_n`` is low and for the two edges after it rises, ``prx_ready``, ``ptx_valid``,
  ``fkey_ready``, ``fres_valid``, ``tdm_in_ready`` and ``tdm_out_valid`` must be low. They are
  also checked 0.2 ns after ``rst_n`` falls. From the fourth edge after release ``prx_ready`` must be
  high. On a core reset the models drop everything in flight and the configuration shadow returns
  to its reset values.

  In test mode the reset acts straight from the pin, so the window is one edge and ``prx_ready``
  must be high from the second edge. A reset pulse that falls between two edges is handled as a
  reset by the next edge. ``scan_out`` is checked only with ``test_mode`` low.

Runs
----

The tests take 2,000 to 20,000 core cycles each, except ``wait_after_stale_busy`` at about 26,000,
``wait_after_stale_turn`` at about 32,000 and the register sweep at about 68,000. Tests share runs
so that the list stays at twelve. The four APB reset tests share one run, ``ring_reset`` follows
``core_reset`` and ``ring_slots`` follows ``reorder``. ``resync_floor`` follows ``stall_resync``,
``offer_wake`` and ``schedule_skip`` follow ``stalled_bundle``, and ``wait_after_take``, the four
``wait_after_stale`` tests, ``wait_after_take_slots`` and ``wait_after_take_members`` follow
``late``.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it covers
     - findings
   * - ``workload``
     - Every member in four bundles, back-to-back bursts on ``tdm_in``, ``prx_valid`` held high,
       a key every cycle, every ready high. Measures both throughput figures over a 3000-cycle window,
       reads ``RX_STATE`` in traffic, crosses the sequence number wrap on bundle 0 and checks every
       counter exactly. ``DELAY_RANGE`` of every member is cleared before the window, and
       ``DELAY_LAST`` and ``DELAY_RANGE`` of every member are checked at the end. It gives the
       activity for power.
     - DR-10
   * - ``registers``
     - Reset value of every word in the map, RW fields, RO and reserved words after writes,
       ``apb_paddr[1:0]``, back-to-back accesses, start-up state of an enabled bundle.
     -
   * - ``hasher``
     - Empty mask, single members, the top member, all ones above ``MEMBERS``, random seeds and masks,
       the label remap at 7, 15 and 16, keys resumed exactly eight cycles after a write, one key a
       cycle, long back-pressure.
     -
   * - ``delay``
     - Two bundles of six members with delays up to 1500 cycles and 6% loss. Lost words only for
       dropped fragments, ``PATTERN`` changed in traffic, ``WAIT_LIMIT`` written in traffic,
       ``DELAY_LAST`` and ``DELAY_RANGE`` against the measured lead, the range write clear.
     -
   * - ``packets``
     - One member taking back-to-back fragments, 20 short, long, joined and header-only packets on
       one member, refused headers (member 31, indices above ``MEMBERS``, a disabled member), random
       header junk bits and ``far_rx``, random burst lengths with padding and cutting, junk on
       ``tdm_in_bundle`` after the first word, a bundle with no transmit member, a member with
       ``tx_active`` but not ``enable``, random ``ptx_ready`` and a 400-cycle ``ptx`` stall.
     - DR-05, DR-08, DR-10, SR-3
   * - ``bundle_change``
     - Member 7 moved from bundle 0 to bundle 1 with bundle 0 fragments stored and bundle 1 about to
       reach their numbers, ``rx_active`` turned off and on with packets open, ``tx_active`` changed
       alone, every ``MEMBER_CTRL`` written with its own value while the framer holds bundle 1 back
       (no flush, no lost word), ``enable`` alone cleared on member 5 (its ring empties) and set
       again, a bundle disabled with fragments stored.
     - DR-02, SR-4
   * - ``stall_resync``
     - A 3000-cycle framer stall on bundle 1 that fills its rings (ring-full drop, restart and
       recovery) and an outage of every member of bundle 0 with ``MAX_LEAD`` set (re-synchronization
       without a lost word).
     - DR-01, SR-2
   * - ``resync_floor``
     - A re-synchronization by ``MAX_LEAD`` (63) while a copy of the fragment in play is still
       arriving. The framer holds bundle 0 inside a fragment of member 0, member 1 gets a fragment
       320 words ahead, and a copy of the held fragment on member 2 pauses before its last 8 words
       on ``prx``. When the framer lets go, the bundle re-synchronizes after the held
       fragment and the copy commits in the start-up that follows. It is behind the kept expected
       number, so it must be discarded as stale and the bundle must resume at member 1's fragment,
       with no word played twice or lost and one count in ``RESTARTS``. Bundle 1 repeats the case
       with a network duplicate on the member that holds the fragment. In bundle 2 the far end
       restarts 2048 fragments from the expected number, and the bundle must re-synchronize once,
       losing at most 16 words, and play every new fragment in full, none counted in ``DROPS.late``.
       These are the start-up rules after a re-synchronization in *Receive*.
     - DR-01
   * - ``stalled_bundle``
     - Bundle 1 waiting 2600 cycles for a slow member while bundle 0 keeps its input rate, and bundle 2
       with a toggling ready bit for the playout latency.
     - DR-06, DR-07
   * - ``offer_wake``
     - Bundle 0 waits for member 0, which holds nothing, while member 1 holds a later fragment. A
       write clears ``rx_active`` of member 0, and the bundle must show no word in the 200 cycles
       after it. Member 1 then commits three fragments behind its head. The first offer must end
       the stall, with the first lost word within 40 cycles of the fragment's last word, and only
       the 16 missing words may be lost. Member 0 then returns empty and a write lowers
       ``MAX_LEAD`` below member 1's lead. Again the bundle must wait for member 1's next offer and
       then re-synchronize to the fragment at its head, with one count in ``RESTARTS``. In metal
       revision 1 each write must end the stall itself (*Metal revisions*), and the first lost
       word must come within 8 cycles of the write's completion.
     - DR-06
   * - ``schedule_skip``
     - Bundle 2 plays one fragment on member 2 and then waits, with ``WAIT_LIMIT`` 0, for a word
       that no member holds. Every other member joins bundle 0 and stores three fragments, dealt
       round the members in sequence order, while the framer holds the bundle. With its ready bit
       then high and no APB access, bundle 0 must show a word in each of 480 cycles, in which every
       member finishes its first fragment and offers its third. An offer that also woke bundle 2,
       from any member, would take a scheduler turn and leave a gap. Bundle 2 must show no word,
       and every stored fragment must play without loss.
     - DR-06
   * - ``late``
     - Every path of bundle 0 slowed by 2000 cycles: lost words spaced by ``WAIT_LIMIT``, late
       fragments, restart after ``LATE_LIMIT`` and recovery without loss. Bundle 1 gets four
       fragments held back behind later ones of the same member with ``LATE_LIMIT`` 0. They arrive
       after the expected number passed them and ``DROPS.late`` must count them. One more is held
       back while the framer holds the bundle until it is stored, and it must play. At the end
       bundle 1 waits with ``LATE_LIMIT`` 2 and gets a good fragment, a late one, a good one and two
       late ones: it must play both good fragments, stay playing until the second late fragment in a
       row, then restart once, and ``DROPS.late`` must count the three.
     - SR-1, SR-6
   * - ``wait_after_take``
     - Member 0 alone holds a fragment, a network duplicate of it and the next fragment while the
       framer holds bundle 0, with 0 to 3 idle cycles before the duplicate. When the framer lets
       go, the duplicate is discarded as stale after the first fragment, and the next fragment
       must play in full with ``WAIT_LIMIT`` 1, 2, 3, 5, 10 and 16, since no stall came. Then
       bundle 2, with ``WAIT_LIMIT`` 2, holds two fragments on members 8 and 9 in start-up, and an
       earlier one arrives on member 8 near the end of ``PLAYOUT_DELAY``, a cycle later in each of
       12 rounds. Whichever fragment sets the expected number, no word of the two held fragments
       may be lost. These are the ``WAIT_LIMIT`` rules of *Playing*.
     -
   * - ``wait_after_stale``
     - Bundle 0 plays a fragment from member 0 and one from member 1, which also holds the fragment
       three further on, and then loses the 32 words between them by ``WAIT_LIMIT``. A copy of the
       first missing fragment arrives on member 0 at six points, 2 to 16 cycles before the last of
       its lost words is picked, so that it is stored and then discarded as stale (a copy refused as
       late is counted as such, and at least one of the six must be stored). With ``WAIT_LIMIT`` 8,
       16 and 24, every word up to member 1's fragment must be lost within ``WAIT_LIMIT`` + 10
       cycles of the word before, as *Playing* states, and member 1's fragment must then play in
       full.
     -
   * - ``wait_after_stale_busy``
     - The copy of ``wait_after_stale`` while bundles 1 to 3, each with three members, a fragment
       every 56 cycles and ``PLAYOUT_DELAY`` 600, play from a backlog and take every scheduler
       turn beside bundle 0. With ``WAIT_LIMIT`` 4, 16 and 40 and the copy's header taken at
       five points from the 15th lost word (no earlier than 27 cycles before the 16th is due) to 3
       cycles before the 16th, the same pace must hold.
     -
   * - ``wait_after_stale_turn``
     - The case of ``wait_after_stale_busy`` with ``WAIT_LIMIT`` 16 and the copy's header taken in
       every cycle from the 15th lost word to 3 cycles before the 16th is due (0 to 20 cycles after
       the 15th). In one of these cycles the copy's first offer reaches the realigner just as
       bundle 0's turn comes after the wait for the 17th lost word has run out. Member 0 stores
       nothing else, so the copy must not hold that word's loss back, and the same pace must hold
       in all 21 cases.
     -
   * - ``wait_after_stale_later``
     - Bundle 0 alone, with ``WAIT_LIMIT`` 1, 2 and 3, loses the same 32 words, and member 0
       receives the fragment six after its own and right behind it the copy, 0 to 8 cycles after
       the eighth lost word (after the fourth, every other cycle, with ``WAIT_LIMIT`` 1). The copy
       is then discarded while member 0 also stores a later fragment, and the same pace must hold,
       with both later fragments played in full.
     -
   * - ``wait_after_take_slots``
     - The stale discard of ``wait_after_take`` with ``WAIT_LIMIT`` 1, for member 0 in bundle 0
       and member 4 in bundle 1, with the next fragment placed in each of the 16 ring slots in turn
       by earlier fragments stored ahead of it (``MEMBER_STATUS`` confirms the count). The next
       fragment must play in full every time.
     -
   * - ``wait_after_take_members``
     - The same discard with the next fragment in ring slot 0, run on every member that ``CAPS``
       gives, one at a time as the only active member of bundle 0. Every member keeps its own
       record of whether its head is all that it stores, so the next fragment must play in full on
       each of them. Then one case of ``wait_after_stale_later`` runs with member 15 in the place of
       member 0, ``WAIT_LIMIT`` 3 and the later fragment 4 cycles after the eighth lost word, and
       the same pace must hold.
     -
   * - ``core_reset``
     - Core reset in full traffic: ports quiet during reset, the held transfers on ``prx``,
       ``tdm_in`` and ``fkey`` taken when ready rises, an APB write in the first ``pclk`` cycle after
       release, configuration and counters back at reset values, recovery after reconfiguration.
     - DR-05, SR-5
   * - ``apb_reset``, ``apb_core_reset``
     - ``apb_reset``: an APB reset cutting an access in traffic (no effect or full effect),
       accesses whose setup phase falls in the last cycle of the reset and in the cycles after it,
       configuration and traffic undisturbed. ``apb_core_reset``: twelve short core resets (13.9
       and 31.7 ns) at steps of 18.3 ns through reads and writes, so that the pulse falls between
       ``pclk`` edges and across them. An access whose ``apb_pready`` has not risen by the first
       ``pclk`` edge after the fall must end with ``apb_pslverr`` within three ``pclk`` periods of
       the fall, and any other must complete normally. Reads with ``apb_pslverr`` return zero, and
       the registers written read their reset values afterwards. Accesses during a long core reset
       fail with ``apb_pslverr`` too. Then ``test_mode`` goes high with ``pclk`` stopped: writes
       and reads timed to ``clk``, and three core reset pulses of a quarter period between two
       ``clk`` edges, each right after a write. Every register must read its reset value
       afterwards, the write must not be repeated, and a write set up on the first edge after a
       pulse must take effect.
     - SR-5
   * - ``apb_core_reset_edge``
     - Every trial starts at a ``pclk`` edge with the same phase to ``clk``. A read and a write are
       timed without a reset, then repeated with ``rst_n`` falling half a ``pclk`` period, one and a
       half and two and a half before their ``apb_pready`` would rise. An access whose
       ``apb_pready`` rises at the first ``pclk`` edge after the fall must complete normally at that
       edge, a read with the register's value. One still in progress there must complete at the
       second edge, 60 ns after the fall, with ``apb_pslverr`` and zero data. Every access must
       give exactly one rise of ``apb_pready``, and none may come with no access open. Then reads
       first sampled at the first to fifth ``pclk`` edge after ``rst_n`` rises must fail up to the
       third edge and be served from the fourth. These are the core reset rules of *Clocks and
       resets*.
     - SR-5
   * - ``apb_pulse_write``
     - 75 writes of ``PATTERN`` of bundle 1, each cut by a core reset pulse of 0.5 to 35 ns that
       falls 1 to 4 ns after the write's setup edge, 20 ns after it, or just before or after the
       next ``pclk`` edge. The phase of ``clk`` moves from one write to the next. Each write must end
       with ``apb_pslverr`` at the edge after the one that raises the flag, and once the flag has
       been lowered ``PATTERN`` of bundles 0 to 2 and ``MAX_LEAD`` and ``LATE_LIMIT`` of bundle 1
       must read their reset values. A write made after that must take effect.
     - SR-5
   * - ``reorder``
     - Fragments out of order within one member, each case on a bundle of its own with
       ``PLAYOUT_DELAY`` 400, and every word checked as above:

       * Member 0 carries 0x0000, 0x0040 and 0x0020 in that order and member 1 carries 0x0010 and
         0x0030, all stored before playout. 0x0020 must play with ``tdm_out_lost`` low.
       * Member 2 carries 0x0100, 0x0160 and 0x0140, member 3 the fragments between, and 0x0120
         arrives on member 2 after the first word of 0x0140 was shown. It is late (one in
         ``DROPS.late``, no commit, 16 lost words). The next set repeats the pattern from 0x0170,
         but 0x0190 sends its header before the expected number reaches it and its last six words
         after the first word of 0x01B0, so it is committed and discarded as stale (16 lost words,
         ``DROPS.late`` unchanged).
       * Member 4 alone gets 16 fragments in a scrambled order across the sequence wrap before
         playout, and all must play. With the framer holding the bundle it stores 16 more in another
         order (16 slots in use, bundle still playing). A 17th must be refused and counted in
         ``DROPS.full``, restart the bundle once and empty the ring, and the bundle must resume at the
         earliest of the next four fragments.
       * Member 6 gets 0x4070 behind its unstarted current fragment 0x4080 about 80 cycles before
         its turn, and 0x40B0 behind 0x40C0 while the bundle waits for it. Both must play without
         loss.

       ``COUNTS``, ``DROPS``, ``MEMBER_STATUS``, ``PLAYED``, ``LOST`` and ``RESTARTS`` are compared
       exactly.
     - SR-6
   * - ``ring_slots``
     - Every slot of every member. Member m is in bundle m mod 4, and the members are taken four
       at a time, one in each bundle, while each bundle plays with its framer holding it. Each
       member gets a 9-word and a 21-word packet (two slots reserved and given back) and then the
       16 fragments that follow the expected number, in a scrambled order. All 16 slots must be
       in use with the bundle still playing, and when the framer takes words again all 256 words
       must play in order with ``tdm_out_lost`` low. At the end ``COUNTS``, ``DROPS`` (two length
       errors each), ``MEMBER_STATUS``, ``PLAYED``, ``LOST`` and ``RESTARTS`` are compared exactly.
     - DR-08, SR-6
   * - ``ring_reset``
     - A core reset pulse of 0.4 clock periods, between two edges, while a packet is half way
       through ``prx`` and every member of four bundles carries traffic. The held ``prx`` word must
       be taken at the third or fourth edge after the pulse, and every member's ``MEMBER_CTRL``,
       ``MEMBER_STATUS`` and ``COUNTS``, every bundle's ``RX_STATE`` and ``PLAYED``,
       ``FLUSH_STATUS`` and ``TX_BURSTS`` must read their reset values. The same traffic is then
       set up again and must play in full, with every ring empty once it has drained. The run is
       repeated in test mode with ``pclk`` stopped, where the pulse reaches the flops from the pin
       and the held word must be taken at the second or third edge.
     - SR-5

The twelve runs of ``design.json`` take about 375,000 cycles together, of which the twelve newest
tests (``resync_floor``, ``offer_wake``, ``schedule_skip``, ``wait_after_take``,
``wait_after_stale``, ``wait_after_stale_busy``, ``wait_after_stale_turn``,
``wait_after_stale_later``, ``wait_after_take_slots``, ``wait_after_take_members``,
``apb_core_reset_edge`` and ``apb_pulse_write``) take about 162,000.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14

   * - plusargs
     - cycles
     - seconds
   * - ``+test=workload +seed=1``
     - 11,440
     - 0.5
   * - ``+test=registers +seed=2``
     - 67,806
     - 2.7
   * - ``+test=hasher +seed=3``
     - 5,387
     - 0.2
   * - ``+test=delay +seed=4``
     - 13,961
     - 0.5
   * - ``+test=packets +seed=5``
     - 9,711
     - 0.6
   * - ``+test=bundle_change +seed=6``
     - 13,932
     - 0.6
   * - ``+test=stall_resync,resync_floor +seed=7``
     - 12,017
     - 0.6
   * - ``+test=stalled_bundle,offer_wake,schedule_skip +seed=8``
     - 16,821
     - 0.6
   * - ``+test=late,wait_after_take,wait_after_stale,wait_after_stale_busy,wait_after_stale_turn,wait_after_stale_later,wait_after_take_slots,wait_after_take_members +seed=9``
     - 142,266
     - 5.4
   * - ``+test=core_reset,ring_reset +seed=10``
     - 28,278
     - 1.1
   * - ``+test=apb_reset,apb_core_reset,apb_core_reset_edge,apb_pulse_write +seed=11``
     - 32,072
     - 1.2
   * - ``+test=reorder,ring_slots +seed=12``
     - 21,139
     - 0.8

The figures come from the base's whole run r224, where the twelve runs took 13.3 s together,
and those of the ninth run, which ``wait_after_stale_turn`` (32,055 cycles) has joined since, from
r242, where the twelve took 14.4 s. Both are within the bench's 40-second guideline.

Running it
----------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs the twelve entries of
``design.json``, each with ``+period_ns`` appended::

    signoff run signoff/pwb.toml --only design,bench

A run outside sign-off, from the project's root, with behavioural models of
``sky130_fd_sc_hd__sdlclkp_2`` and ``sky130_fd_sc_hd__mux2_2`` in ``cells.v``::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module pwb_tb -Itb tb/pwb_tb_pkg.sv tb/pwb_tb.sv RTL_FILES cells.v \
      $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
    obj_dir/Vpwb_tb +test=delay +seed=4 +period_ns=9.3

``+debug`` prints every header taken on ``prx``, every word on ``tdm_out`` and every APB write.
``+chaos`` makes the ``delay`` and ``bundle_change`` runs harder for seed sweeps: ready bits toggle
on both bundles, ``ptx_ready`` is random, bursts have random lengths, loss rises to 15% and one
member is flushed eight times in traffic. The bench also runs unchanged in the four-state simulator
named in ``tools/``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - run
   * - ``rx_words_per_cycle``
     - 1.0000
     - ``workload``, 3000-cycle window with ``prx_valid`` held high
   * - ``tx_words_per_cycle``
     - 1.0000
     - ``workload``, same window, bursts back to back and ``ptx_ready`` high
   * - ``cycles`` (length of the workload run)
     - 11440
     - ``workload``
   * - pick to output register
     - 4 edges, every word
     - all runs
   * - first word after the first fragment
     - ``PLAYOUT_DELAY`` + 33 to 46 cycles
     - all runs with traffic
   * - spacing of words lost by ``WAIT_LIMIT`` 32
     - 34 to 35 cycles
     - ``late``
   * - longest APB access outside resets
     - 7 ``pclk`` cycles
     - ``registers`` (6 in every other run)
   * - longest APB access in test mode
     - 16 ``clk`` cycles
     - ``apb_core_reset``
   * - simulation time of all twelve runs
     - 11.8 s
     - Verilator, as sign-off builds it

The figures are those of the base's function checks of run r171.

Where the interface note leaves a choice
----------------------------------------

The bench takes these readings and checks nothing beyond them:

* The reset value of ``TX_SEQ`` is not given. The bench reads it after every reset and requires a
  multiple of 16.
* ``CAPS`` bits 15:12 give the metal revision: 0 in the base revision and metal revision 0, 1 in
  metal revision 1, whose bench expects that value. Unlisted bits of other registers are checked only at reset,
  where every RW register must read zero (``PATTERN`` all ones).
* The reset values of the expected number in ``RX_STATE``, of ``DELAY_LAST`` bits 15:0 and of
  ``DELAY_RANGE`` are not given and not checked.
* Whether ``TX_PADDED`` and ``TX_CUT`` count bursts dropped for want of a member is not stated. The
  bench sends only 16-word bursts to bundles without members, and accepts either count for a burst
  that a core reset shortened.
* *Receive* calls a flush and start-up a restart, while ``RESTARTS`` counts returns from playing to
  start-up. The bench accepts a ``MAX_LEAD`` return with or without a count.
* When a ``MEMBER_CTRL`` write reaches the striper's rotation and header bit 15 is not stated. The
  bench pauses ``tdm_in`` at a burst boundary around every such write in traffic.
* *Receive* gives at most 32 cycles from a fragment's last word on ``prx`` to its offer. The first
  start of a bundle with its ready held high must come within ``PLAYOUT_DELAY`` + 64 cycles of the
  first fragment, and fragments that arrived 64 cycles before the timer could expire count as
  offered.
* The late check is made on the expected number seen when the header is taken, so a packet that
  pauses after its header is judged then. A fragment that is stored and later discarded as stale
  counts as committed in ``COUNTS``. A header refused for a full ring counts as accepted, since
  the count comes before the ring check.
* A fragment whose packet is still arriving is not current. The loss rule then sees its member's
  later current fragment, so the expected word can be declared lost meanwhile.
* After a ``DELAY_RANGE`` write the first new measurement is taken as both bounds.
* Words lost by ``WAIT_LIMIT`` W must come between W - 2 and W + 12 cycles apart.
* A new ``PATTERN`` may appear on ``tdm_out`` from the write's setup phase until 13 cycles after
  its completion (eight cycles and the four-edge playout). Padding on ``ptx`` may show the pattern
  held when its burst ended or any value written since.
* An APB access set up in the first ``pclk`` cycle after ``rst_n`` rose may end either way in
  ``core_reset``, whose reset is not timed to ``pclk``, but with ``apb_pslverr`` it must have had
  no effect. ``apb_core_reset`` and ``apb_core_reset_edge`` time ``rst_n`` against ``pclk`` and
  require the outcome that *Clocks and resets* gives.
* The bound of ten ``pclk`` cycles for an APB access is not restated for test mode, where both
  ends of the crossing run on ``clk``. The bench allows 20 ``clk`` cycles there, and reads "timed to
  ``clk``" as a completion that rises on a rising edge of ``clk``.
* The note does not say how the streams behave with ``test_mode`` high and ``scan_en`` low. The
  bench takes them as in functional operation, with each reset acting straight from its pin.
* ``scan_out`` is required to stay low in functional operation, as the port table says. A netlist
  with stitched chains must gate it for the gate-level runs to pass.

Not covered
-----------

* Counter wrap, and ``TX_SEQ`` wrap (the receive side crosses the sequence wrap).
* ``FLUSH_STATUS`` and ``MEMBER_STATUS.flushing`` during a flush, which lasts 32 cycles, shorter
  than an APB read. Both are checked to be clear afterwards.
* The absence of a late check in start-up is not isolated by any run.
* An earlier fragment offered just as its member's current fragment starts, within the 32 cycles
  from its last word to its offer. The bench accepts either outcome there.
* ``MAX_LEAD`` and ``PLAYOUT_DELAY`` written during traffic.
* Keys in flight during a hash seed or mask write, where the order is free. Keys are paused around
  every such write.
* Scan shift and capture. ``scan_en`` stays low, and ``test_mode`` is raised only at the end of
  ``apb_core_reset``, without traffic, and in the second half of ``ring_reset``, with traffic.

Mutants that no port can show
-----------------------------

Sign-off draws the same 30 mutants from the RTL on every run. Three of those that the twelve runs
leave alive change a register in a way that never reaches a port, so no test can catch them. Each
change was made in a copy of the RTL outside the repository, and ``ring_reset``, which resets the core with
writes, commits and slot sweeps in flight, passed on all three, as the arguments below say it
must.

* The write channel register loses its reset (``g_write_channel[3].u_write_pipe.stage``). It then
  keeps clocking during a core reset. In functional operation the reset synchronizer holds the core
  in reset for at least two edges, so the register loads the writer's idle bus before the core
  leaves reset. In test mode a pulse between two edges leaves the last write in the register, and
  it reaches its bank at the next edge. Every ring is empty by then and ``prx_ready`` is still low,
  so the word lands in a free slot. A slot is read only after it commits, and a fragment commits
  only once all 16 of its words have been written after the reset, so the stale word is
  overwritten before anything can read it.
* The writer's commit pipeline loses the reset of its member field
  (``u_writer.commit_delay_member``). The valid bits beside it still reset, and each member field
  moves through the pipeline with its own valid bit, so a stale member reaches the trackers only
  with ``commit_event`` low, where no tracker reads it.
* A tracker's sweep loses the reset of its active bit (``g_tracker[16].u_tracker.sweep_active``).
  A sweep that was running when the reset came then goes on for at most eight cycles after the
  core leaves reset, from step zero. Every slot is empty after the reset, so it finds nothing and
  ``offer_valid`` stays low. It ends before any fragment can commit, because a commit needs the
  member enabled by a ``MEMBER_CTRL`` write after the reset and then a header and 16 payload words
  on ``prx``, which alone take 17 cycles. A commit during the sweep would still be found, by the
  sweep that the commit starts again.

Sign-off proves a fourth such mutant equivalent by itself (``u_pick.read_lost`` never reset) and
draws another in its place.

Protection revision
-------------------

The protection revision's bench is a patch to the files above (``eco/pwb_prot_tb.patch``), which
``make prot-tb`` applies to a copy in ``build/prot/tb``. The base revision's ``tb/`` stays as it was
frozen. The patch adds the protection models (``pwb_tb_protection.svh``) and runs
(``pwb_tb_prot_tests.svh``), and hooks them into the shadow, the APB requester and the receive and
transmit models. The models are on when ``CAPS`` bits 31:24 read 1, and always in the protection
runs, which therefore fail on the base revision. The base runs set no protection register and pass
unchanged on both revisions. In the base revision the ``registers`` run also checks that every
protection address (0x080 to 0x08C, bundle offsets +0x2C to +0x38, member offset +0x18) reads zero
after writes of all ones and of random values. The check ``check-base-protection-space`` in
``tests/protection_space.mk`` runs it that way on the base RTL in the four-state simulator.

In the patched bench every test, base and protection, runs in a process of its own, which the run
loop starts by name. With all tests in one process the C++ compile of the bench took over half an
hour, and it takes about ten minutes this way.

Models
~~~~~~

Far end
  The far end runs the protection revision in the bundles that a run chooses. Its headers carry
  bit 13, the tag and its own receive state in bit 15. It keeps its own rotation from the bit 15 it
  hears on ``ptx``, and sends periodic and notification copies onto its copy members, each 17
  cycles behind the one before. Each member has a link in each direction that a run can fail. A
  failed link drops the far end's fragments and copies, or the block's packets, which the far end
  then does not hear. The far end removes a member by its own timer (3 x 1024 + 4 cycles without a
  header) and restores it after two headers.

Receive model
  Every accepted header updates the member's timer, service state, restoration run and copy bit.
  The model keeps each state as a list of changes, each known to within a window of cycles, and
  holds a value open where the interface note leaves the order free: an expiry between
  T x 1024 and (T + 1) x 1024 + 4 cycles after the load, the expected number as the writer may see
  it, and settings written in the last 8 cycles. It judges late, fit and above ``MAX_LEAD`` for
  each header, marks the fragments that a member out of service must discard, and counts
  removals, restorations and ``DROPS.late``. Copies never enter the playout scoreboard, so a copy
  that is played fails as a word never delivered.

Transmit model
  Each original on ``ptx`` must go to a member that the rotation, with its fallback, allows for a
  header started between the burst's first offer and the header's cycle on ``ptx``, 8 cycles
  earlier for the striper's view of a new state. Bit 15, bit 14, bit 13 and the tag are checked on
  every header. The model follows each bundle's count of originals and the pending notifications.
  After each original it expects every copy that is certain, allows those that may be due, and
  checks that the copies follow in rising member index with the original's sequence number and
  payload, each in the cycle after the packet before it while ``ptx_ready`` stays high.
  ``TX_COPIES`` must match the copies seen.

Framer
  The framer takes one word of a protected bundle every 20 cycles, or as a run states, and raises
  its ready bit only while its skid is empty. The far end sends a fragment of each bundle
  every 16 of those periods, so the rings keep the playout delay in front of the expected number
  and a member leads by about 80 words.

The protected bundles use ``PLAYOUT_DELAY`` 1600, ``WAIT_LIMIT`` 10, ``MAX_LEAD`` 400, ``RESTORE``
0x0004_0010 (four fitting headers, least lead 16) and ``COPY_INTERVAL`` 4 unless a run states
otherwise, with T of 2 to 5 so that every member gets a header well within T x 1024 cycles.

Where the bench cannot follow a bundle, as after the far end's reset or a restart that flushes
members, it stops judging the bundle's service states and takes them from ``PROT_STATUS`` once the
run has settled. The run then checks the outcome on ``tdm_out`` and in the registers.

Runs
~~~~

Each run checks at its end that the removals, restorations, copies or refusals it was built for
took place, and ends with the checks of every counter, ``PROT_SERVICE``, ``PROT_ROTATION``,
``PROT_EVENTS``, ``TX_COPIES`` and each member's ``PROT_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - test
     - what it covers
     - review rows
   * - ``prot_registers``
     - ``CAPS`` revision, reset value and fields of every protection register, back-to-back
       accesses, read-only words after writes, a ``LOP_TIME`` write that loads only the enabled
       members of its bundle, the timer counting down a unit a tick, and the rotation and standby
       of members out of service.
     -
   * - ``prot_both_ways``
     - A member fails both ways in traffic: removal by the block's timer and by the far end, the
       block's last original on it within (T + 1) x 1024 + 12 cycles of its last header, standby,
       lost words only of dropped fragments, restoration by copies at both ends with no lost word.
       Then the member fails again and a second member of its bundle fails while it is restored.
     -
   * - ``prot_one_way``
     - The far end's link to the block fails and the block's first notification back is lost: the
       far end's last original on the member within the note's bound plus one copy interval. Then
       the block's link to the far end fails: the block stops striping onto the member within 8
       cycles of the header with bit 15 low, and keeps it in service and in standby on copies.
     - PR-10
   * - ``prot_copy_delay_step``
     - A member that carries copies only is kept in service, removed by a late copy and by a copy
       above ``MAX_LEAD`` with nothing counted in ``DROPS``, restored by copies that fit, and kept
       in service by copies below a raised least lead.
     - PR-1
   * - ``prot_wait_pace``
     - A failed member with ``WAIT_LIMIT`` 20 at 30 cycles a word: the framer never runs dry. With
       ``WAIT_LIMIT`` 0 the bundle stalls until the member is in standby and the framer runs dry,
       the outcome that the note states.
     - PR-2
   * - ``prot_lop_write``
     - Traffic with T = 0 and protection off, then T and protection set: the silent member is
       removed by the write's load. T lowered from 40 to 2 under a silent member, T = 1 against a
       member with headers faster than 1024 cycles, T = 4095 counting down and overwritten while it
       runs, T = 0 with protection on, and a timer that runs out while protection is off expiring at
       the first tick after protection is turned on.
     - PR-3
   * - ``prot_copy_interval``
     - ``COPY_INTERVAL`` 0 and 1 on two bundles, a member of each failing both ways with both
       notifications lost: with 0 nothing more is sent on it and it never returns, with 1 every
       original is copied and it returns.
     - PR-4
   * - ``prot_copy_bit15``
     - Eight copy members and ``COPY_INTERVAL`` 1: a late copy removes member 11 just after an
       original's header, and its copy in that train must carry bit 15 low. Removals of member 10
       by its timer as copies go out.
     - PR-5
   * - ``prot_copy_train``
     - Every member in one bundle and the far end reporting all but member 0 lost, with
       ``COPY_INTERVAL`` 2, so that each copy point carries 16 copies. ``ptx`` must carry a word every
       cycle over 1,500 cycles of trains with bursts back to back, and each copy must follow the
       packet before it at once. The last copy member's timer expires four times while trains are
       on ``ptx``, and a copy taken before the expiry and started 8 cycles after it must carry bit
       15 low. Then 16 copies of one fragment arrive one after another while the expected number
       moves a word between them, at leads from ``MAX_LEAD`` + 8 down to ``MAX_LEAD`` - 7: exactly
       the members whose copy led by more than ``MAX_LEAD`` are removed.
     - PR-5, PR-9
   * - ``prot_far_reset``
     - The far end restarts its numbers behind the expected number, ahead by more than
       ``MAX_LEAD``, ahead by less and 2048 fragments away, one case a bundle, with ``RESTARTS``,
       jumps and lost words checked. Then the far end falls silent on a bundle for longer than T:
       every member is removed, the bundle returns to start-up, the rotation falls back, and the
       bundle starts again.
     - PR-6
   * - ``prot_member_move``
     - A member moved at the block only: its headers with the old bundle's tag are refused and
       counted, no word of the old bundle plays in the new one, it starts out of service with its
       timer stopped and gets a notification copy. Bundle 1 uses tag 2 at both ends. The far end
       then moves it too and it is restored.
     - PR-7
   * - ``prot_timer_gap``
     - Copies on one member at exact cycles: four gaps of T x 1024 never expire the timer and
       three gaps of (T + 1) x 1024 + 4 always do, each followed by a restoration, at T = 1 and 2.
     - PR-8
   * - ``prot_restore_bounds``
     - With the framer holding the bundle, the expected number stands still and copies arrive at
       exact leads: ``MAX_LEAD`` + 1, ``MAX_LEAD``, least lead - 1, least lead and ``MAX_LEAD`` - 1
       give the runs 0, 1, 0, 1 and 2, and the third fitting copy restores. With ``MAX_LEAD`` 0 no
       copy fits at a lead of 30000, and 18 originals there are discarded and counted in
       ``DROPS.late`` with no slot used and no restart.
     - PR-9
   * - ``prot_tx_active_write``
     - ``tx_active`` cleared in traffic on a member of the rotation and on a copy member while a
       copy train is on ``ptx``: latched copies still go, later originals leave the member out,
       nothing is flushed, and the far end removes the silent member by its timer. Both set again.
     - PR-11
   * - ``prot_copy_count``
     - Every member in the rotation and 40 originals with ``COPY_INTERVAL`` 16, then a member
       becomes a copy member: ``TX_COPIES`` is 3 (bring-up notifications on the first original),
       then 6 after 64 originals.
     - PR-12
   * - ``prot_settings_write``
     - ``COPY_INTERVAL`` lowered from 8 to 3 with at least 3 originals counted, so the next
       original is a copy point, and then set to 1. ``MAX_LEAD`` lowered below the lead of a copy
       member's copies, which removes it, and raised again, which restores it. A new tag on a
       bundle while the far end still sends the old one: its headers are refused and counted and
       nothing is flushed until the far end follows. Headers with bit 13 low and bits 1:0 other
       than the tag are taken and played in both bundles.
     -
   * - ``prot_orders``
     - A late fragment at six steps through the expiry window of its member counts one removal
       each time. A header that reserves a slot as every member of a playing bundle enters
       standby loses no word. Both resets together, released in each order, with a read and a write
       in the first ``pclk`` cycle after the later one.
     - PR-13
   * - ``prot_resets``
     - Each reset alone while a member is being restored. An APB reset cuts a write, keeps every
       protection register and state and lets the restoration complete, and a second APB reset
       is followed by a read set up in the first ``pclk`` cycle after it, which must be served. A
       core reset returns every protection register and state to reset, with a read in the first
       ``pclk`` cycle after it, and the bundles set up again run.
     - PR-13
   * - ``prot_reset_base``
     - Bundle 3 with protection on, members 0 and 3 removed by their own timers, then a core reset
       while originals and copies are on ``ptx``. After the reset protection is off, and bundle 3
       is set up again without it. Headers sent before any header arrives must carry bit 15 from
       ``enable`` and ``rx_active`` alone, with bits 14, 13 and 1:0 clear, and no copy may follow.
       No member may show standby, and with ``WAIT_LIMIT`` 0 the bundle must wait for member 3,
       which is out of service and holds nothing, until member 3 holds a later fragment. Member 2
       must stay in service after a silence longer than T, and the bundle must wait for it too.
       These are the reset rules of the protection section and its rule that protection off gives
       the base revision's behaviour.
     -
   * - ``prot_ring_fill``
     - ``WAIT_LIMIT`` 0 and a failed member on two bundles with two members at 160 cycles a
       fragment: at T = 3, where (T + 1) x 1024 + ``PLAYOUT_DELAY`` is below 16 x N x P, no
       fragment is refused, and at T = 7 the ring fills and the refused fragment restarts the
       bundle.
     - PR-14
   * - ``ring_rewind``
     - Base behaviour, protection off: a short and a long packet on member 7 each reserve a slot
       and give it back, and 16 fragments in a scrambled order then fill the ring before playout.
       All must play without a lost word.
     -
   * - ``prot_resync_floor``
     - The two ``resync_floor`` cases in bundles 0 and 1 with protection on, where every member
       takes its first header in start-up and so is in service. Bundle 0 then waits with nothing
       held. Copies put members 0 and 1 in standby, and a duplicate of a fragment already played,
       on member 2, is late, so it is discarded and removes member 2. With no active member left
       the bundle must return to start-up without a flush, counted in ``RESTARTS``, and take its
       expected number from the next fragment. These are the rules of *Realigner* in the
       protection section.
     -

Runs in sign-off
~~~~~~~~~~~~~~~~

``design_prot.json`` holds twelve runs, since sign-off takes no more, and ``design_prot_m1.json``
holds the same twelve for metal revision 1. Metal revision 1's bench is a further patch
(``eco/pwb_prot_m1_tb.patch``) on a copy of the protection bench in ``build/prot_m1/tb``, with
which the runs expect ``CAPS`` bits 15:12 to read 1 and every register write to end a stall. The
base tests are chained up to five in a run, each test from its own reset, and the workload run
stays alone as the power run. ``prot_reset_base`` follows ``prot_resets``, so the reset tests of
both revisions share two runs. A new test joins the run of its group as one more name.

.. list-table::
   :header-rows: 1
   :widths: 48 13 13 13 13

   * - plusargs
     - cycles, metal revision 0
     - seconds, metal revision 0
     - cycles, metal revision 1
     - seconds, metal revision 1
   * - ``+test=workload +seed=1``
     - 11,440
     - 1.1
     - 11,440
     - 1.1
   * - ``+test=registers,prot_registers +seed=2``
     - 82,950
     - 7.5
     - 82,950
     - 7.1
   * - ``+test=hasher,ring_rewind +seed=3``
     - 6,958
     - 0.8
     - 6,958
     - 0.8
   * - ``+test=delay +seed=4``
     - 13,961
     - 1.7
     - 13,961
     - 1.5
   * - ``+test=packets +seed=5``
     - 9,711
     - 1.1
     - 9,711
     - 1.3
   * - ``+test=bundle_change +seed=6``
     - 13,932
     - 1.9
     - 13,932
     - 1.3
   * - ``+test=stall_resync,stalled_bundle,offer_wake,resync_floor,schedule_skip +seed=7``
     - 28,838
     - 2.9
     - 28,679
     - 2.8
   * - ``+test=late,reorder,ring_slots,wait_after_take,wait_after_stale,wait_after_take_slots +seed=9``
     - 80,692
     - 8.1
     - 80,692
     - 7.4
   * - ``+test=core_reset,ring_reset,apb_reset,apb_core_reset,apb_core_reset_edge,apb_pulse_write +seed=10``
     - 60,374
     - 6.0
     - 60,374
     - 5.8
   * - ``+test=prot_copy_train +seed=38``
     - 42,670
     - 4.0
     - 42,670
     - 3.9
   * - ``+test=prot_settings_write,prot_resync_floor +seed=39``
     - 29,763
     - 4.1
     - 29,763
     - 2.8
   * - ``+test=prot_resets,prot_reset_base +seed=36``
     - 55,552
     - 5.2
     - 55,552
     - 5.3

The figures come from the whole runs r207 (metal revision 0) and r208 (metal revision 1). The twelve
runs took 44.2 s in metal revision 0 and 41.2 s in metal revision 1, above the 40 s that sign-off
asks for; ``wait_after_stale``, ``wait_after_take_slots`` and ``apb_pulse_write`` added about
58,000 cycles to the eighth and ninth runs. The seventh run is shorter in metal revision 1 mainly
because the writes of ``offer_wake`` end its stalls there. These figures predate
``wait_after_stale_busy``, ``wait_after_stale_later`` and ``wait_after_take_members``, which take
the eighth run to 131,380 cycles in both, and ``wait_after_stale_turn``, which takes it to
163,410. The whole runs r247 and r248 timed the twelve runs at 51 s in metal revision 0 and 48 s
in metal revision 1, above the 40-second guideline.

The register sweep (``registers``, about 68,000 cycles) and the long protection runs
(``prot_copy_train``, ``prot_resets`` and ``prot_reset_base``) take 48% of the cycles.
``prot_reset_base`` alone takes 24,554 cycles. The base's ``ring_slots`` and ``ring_reset`` add
34,225 cycles, and the six newest tests (the five of the base bench and ``prot_resync_floor``)
21,962. The time of the list depends heavily on the machine's load. Before ``ring_slots`` and
``ring_reset`` joined it, it took 55 s, and with them 77 s beside a whole sign-off run of the base
revision. An overrun slows gate-level simulation and mutants and fails nothing.

The other fifteen protection runs stand in two further lists of the same bench in
``signoff/pwb_prot.toml`` and ``signoff/pwb_prot_m1.toml``, one run each with seeds 22 to 37
(``prot_both_ways`` 22 to ``prot_ring_fill`` 37, in the order of the table of protection tests,
``prot_member_move`` 30). They take 2 to 10 s each and about 85 s together. A further bench is not
counted at a release, so the coverage and mutant bars must be met by the twelve runs alone.

Changes that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The striper keeps a registered copy of each bundle's ``PROT_CTRL.enable`` (``bundle_protected`` in
``pwb_striper.sv``), which it loads from the register file in every cycle. Sign-off's mutant check
draws the loss of that copy's reset, and no run can catch it, because no port can show it:

* In functional operation the core reset is held inside the block until two ``clk`` edges after
  ``rst_n`` rises. ``PROT_CTRL.enable`` is zero from the moment the reset asserts, and the copy
  loads it at each of those edges, so the copy is zero when the reset ends, as it would be with
  its reset.
* In test mode the reset comes straight from the pin and can start and end between two edges. The
  copy may then hold its old value until the next edge, where it loads zero. Until that edge every
  use of it is masked. The protected rotation and the copy members need a member in the striper's
  eligible set, which is reset, and the header and the copy targets are taken only when a packet
  starts, which cannot happen at that edge because the input buffer is empty and no bundle has a
  member.

``prot_reset_base`` checks the outcome at the ports all the same.

The drop's draw also keeps three never-reset survivors in logic that it shares with the base
revision: write channel 3's pipe register, the commit pipeline's member field and tracker 16's
sweep bit. The arguments under *Mutants that no port can show* hold in the drop too. Its patch
leaves ``pwb_pipe.sv`` as it is, the commit member still travels with its own reset valid bit and
is read only by the trackers' ``commit_hit``, which needs ``commit_event``, and the tracker's sweep
still starts only on a take or a commit.

Readings of the protection rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The count of originals since the last copy point runs while protection is off and stops at 255,
  so the first protected original after protection is turned on can be a copy point.
* Within 8 cycles of a change, one header may take its member from the old rotation and its
  copy point and copies from the new one. The bench does not tie the copies to the member chosen.
* A change of bit 15 when protection is turned on (from ``enable`` and ``rx_active`` to the
  service state) leaves a notification pending, as any other change of bit 15.
* A member that loses ``tx_active`` holds no pending notification.
* The start of a header is placed no earlier than 64 cycles before it appears on ``ptx`` while
  ``ptx_ready`` stays high, since the FIFO holds 32 words.
* "The copies follow their original at once" is read as no idle cycle on ``ptx`` between an
  original and its first copy, or between two copies, while ``ptx_ready`` stays high.
* Five words, not four, can reach a framer after the cycle in which it lowers its ready bit: the
  four that *Playout timing* allows and the word already on the pins. The framer model raises its
  bit only while its skid is empty.
* Near 2048 fragments from the expected number a fragment can be late for one expected number the
  writer may see and not late for the next, so the bench leaves that case open.
* A write of ``LOP_TIME`` that meets an expiry may come before or after it.
* A copy's lead is measured when its own header is taken, against the expected number then. The
  bench does not model the far end's lag as a reduction of the original's lead.
* Writes of ``COPY_INTERVAL`` and of the tag are made with ``tdm_in`` paused at a burst boundary
  and, for the tag, ``prx`` paused at a packet boundary, so that no header falls in the 8 cycles in
  which either value may apply. ``MAX_LEAD`` is written in full traffic.

Not covered
~~~~~~~~~~~

* Headers sent or checked within the 8 cycles after a write of ``COPY_INTERVAL`` or of the tag,
  where the order is free.
* The loss bounds at the rates and T that the note's examples use. The runs scale the rates, so
  that a timer unit is a few fragment periods, and ``prot_ring_fill`` checks the PR-14 rule at T = 3
  rather than at T = 418, which would take 430,000 cycles.
* A run of ``RESTORE`` count headers kept across a write of a lower count.
* The exact cycle at which ``tdm_in_ready`` falls during a copy train. The bench checks the
  train's length on ``ptx`` and that ``tdm_in`` never carries 17 words in 17 cycles.
