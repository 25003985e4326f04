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

The bench is four files in ``tb/``: a package with the register map, the word encodings and the
flow hash model (``pwb_tb_pkg.sv``), the top with clocks, resets, the APB requester and the
configuration shadow (``pwb_tb.sv``), the traffic models and scoreboards (``pwb_tb_models.svh``) and
the runs (``pwb_tb_tests.svh``). One process, clocked by ``clk``, samples every port, updates the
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

The runs take 2,000 to 14,000 core cycles each, except the register sweep at about 68,000. The
two APB reset tests share one run. All twelve runs together take 6 to 9 s of simulation in
Verilator, depending on the load of the machine.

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
   * - ``stalled_bundle``
     - Bundle 1 waiting 2600 cycles for a slow member while bundle 0 keeps its input rate, and bundle 2
       with a toggling ready bit for the playout latency.
     - DR-06, DR-07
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
   * - ``core_reset``
     - Core reset in full traffic: ports quiet during reset, the held transfers on ``prx``,
       ``tdm_in`` and ``fkey`` taken when ready rises, an APB write in the first ``pclk`` cycle after
       release, configuration and counters back at reset values, recovery after reconfiguration.
     - DR-05, SR-5
   * - ``apb_reset,apb_core_reset``
     - Two tests in one run. ``apb_reset``: an APB reset cutting an access in traffic (no effect or
       full effect), accesses whose setup phase falls in the last cycle of the reset and in the
       cycles after it, configuration and traffic undisturbed. ``apb_core_reset``: twelve short core
       resets (13.9 and 31.7 ns) at steps of 18.3 ns through reads and writes, so that the pulse
       falls between ``pclk`` edges and across them. An access in progress must end
       with ``apb_pslverr``, reads return zero and no write takes effect. Accesses during a long core
       reset fail the same way. Then ``test_mode`` goes high with ``pclk`` stopped: writes and reads
       timed to ``clk``, and three core reset pulses of a quarter period between two ``clk`` edges,
       each right after a write. Every register must read its reset value afterwards, the write
       must not be repeated, and a write set up on the first edge after a pulse must take effect.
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

Running it
----------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs the twelve entries of
``design.json``, each with ``+period_ns`` appended::

    signoff run signoff/pwb.toml --only design,bench

One run by hand, from the project's root, with behavioural models of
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
     - ``PLAYOUT_DELAY`` + 34 to 37 cycles
     - all runs with traffic
   * - spacing of words lost by ``WAIT_LIMIT`` 32
     - 34 to 35 cycles
     - ``late``
   * - longest APB access outside resets
     - 6 ``pclk`` cycles
     - all runs
   * - longest APB access in test mode
     - 16 ``clk`` cycles
     - ``apb_core_reset``
   * - simulation time of all twelve runs
     - 6.0 s
     - Verilator, as sign-off builds it, with the ``reorder`` run

Where the interface note leaves a choice
----------------------------------------

The bench takes these readings and checks nothing beyond them:

* The reset value of ``TX_SEQ`` is not given. The bench reads it after every reset and requires a
  multiple of 16.
* ``CAPS`` bits 15:12 are read as zero. Unlisted bits of other registers are checked only at reset,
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
* An APB access whose completion cycle had already begun when ``rst_n`` fell, and an access set up in
  the first ``pclk`` cycle after ``rst_n`` rose, may end either way, but with ``apb_pslverr`` it must
  have had no effect.
* The bound of ten ``pclk`` cycles for an APB access is not restated for test mode, where both
  ends of the crossing run on ``clk``. The bench allows 20 ``clk`` cycles there, and reads "timed to
  ``clk``" as a completion that rises on a rising edge of ``clk``.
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
* Scan shift and capture (``scan_en`` stays low, and ``test_mode`` is raised only at the end of
  ``apb_core_reset``, without traffic), and the protection revision.
