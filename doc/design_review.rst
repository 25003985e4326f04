Rankweil-PWB design review
==========================

The plan was reviewed twice before design work, against the requirements only, by working concrete
cases through it. The first review raised DR-01 to DR-13, the second SR-1 to SR-6 on the plan as
fixed after the first. Every row gives the failing case, its severity, what was done, and what shows
that it holds. Bench runs are those of the main testbench, directed runs those of the directed testbench. Model tests are in the reference
model's unit tests. Layout rows are covered by flow runs and by the floorplan check in CI.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - After ``tdm_out_ready`` is held low for 10 ms, every head leads E by thousands of words. Words
       are declared lost one a cycle while arrivals stay ahead and overflow, so most of the bundle
       is lost until software acts. An outage of every member does the same.
     - high
     - Re-synchronization: with no match and every head more than ``MAX_LEAD`` words ahead, the
       bundle returns to start-up and takes E from the heads. A fragment refused for a full ring
       restarts the bundle.
     - model: ``test_dr01_max_lead_resynchronizes``, ``test_dr01_without_max_lead_declares_loss``;
       bench run ``stall_resync``
   * - DR-02
     - Member 7 moves from bundle 0 to bundle 1 with fragments stored. They match once bundle 1
       reaches their numbers and play bundle 0's payload in bundle 1 without a loss flag.
     - high
     - Only active members store payload. A change of ``enable``, ``rx_active`` or bundle flushes the
       member for 32 cycles before it accepts anything.
     - model: ``test_dr02_bundle_change_flushes``, ``test_dr02_tx_active_alone_flushes_nothing``;
       bench run ``bundle_change``; directed run ``member_flush``
   * - DR-03
     - In the protection revision, a member that fails in one direction is removed at one end, then
       at the other for lack of traffic. Nothing is sent on it again, so its delay is never measured
       and it is never restored.
     - high (protection revision)
     - The protection revision's striper sends a copy of every Kth fragment on each removed member,
       with its original sequence number. The far end measures and discards it.
     - not built yet: a run of the protection revision's bench (member removed at both ends and restored)
   * - DR-04
     - Row 4 must end west of the keep-out with its halo clear, which needs a width of about
       2830 um, and the rows and channels stack to 2065 um. At ``MEMBERS`` = 12, 53% gives about
       2622 x 1967 um, where neither fits.
     - high
     - The four rows of three were replaced by six columns of two banks, turned R270 and R90
       alternately, below one logic band. The columns and their seven channels set the width
       (2780 um), and the whole field lies below the keep-out, so the keep-out sets no floor on
       the width. The height follows from 53% of r68's placed cells, so the frozen outline is
       2780 x 1983 um, above the 1788 um at which the keep-out would meet the field's halos.
     - floorplan check in CI (bank columns, orientations and grid, halos, channel widths, keep-out,
       pins, utilization 52.0% in r71, within 3 points of 53%), and the whole sign-off run of r71
       in the frozen outline
   * - DR-05
     - A near-end core reset cuts a packet after 8 words. The MAC sends the next packet behind it,
       and the far end commits 16 words of which 9 belong to another fragment.
     - medium
     - A packet commits only with ``prx_last`` on its 17th word. Otherwise the slot is released and
       the packet counted in ``DROPS.length``. The striper always sends 16-word fragments.
     - model: ``test_dr05_short_packet_not_committed``, ``test_length_errors_release_slot``;
       bench runs ``packets`` and ``core_reset``
   * - DR-06
     - Bundles 0 and 1 play, and bundle 1 waits 2000 cycles for a slow member. Plain round robin
       halves bundle 0's rate, and with 20 members in bundle 0 its rings overflow in about 18,000
       cycles.
     - high
     - A stalled bit per bundle, set when its pick finds neither match nor loss, cleared by a
       descriptor for one of its members or the wait limit. The scheduler skips stalled bundles.
     - model: ``test_dr06_stalled_bundle_skipped``, ``test_scheduler_round_robin``; bench run
       ``stalled_bundle``
   * - DR-07
     - The schedule samples ``tdm_out_ready`` one cycle before the pick. With one more register
       in the read convergence, a word reaches the output six cycles after the sample, beyond the
       framer's skid of five words.
     - medium
     - The latency is counted from the ``tdm_out_ready`` sample, and the playout path has exactly
       five registers (edges 0 to 4). No register may be added.
     - bench run ``stalled_bundle`` (the latency is checked on every word of every run)
   * - DR-08
     - Fragments 0x0100 and 0x0140 arrive back to back on member 3. The second header is checked
       before the first commits, takes the same slot, overwrites it and plays as 0x0100 without a
       loss flag.
     - medium
     - The slot is reserved and the write pointer advanced when the header is accepted. A rejected
       packet releases it before the next header.
     - model: ``test_dr08_back_to_back_fragments_both_stored``; bench run ``packets``
   * - DR-09
     - The unit table was mis-added (86.2k, not 80k). About 94k placed cells give 59% in the trial
       outline, and 64% after the protection drop.
     - medium
     - Totals corrected to about 89k synthesized and 95k placed at 24 members. ``MEMBERS`` is set
       from the first synthesis to come nearest 82k placed cells.
     - flow run: first synthesis at full size; floorplan check of utilization
   * - DR-10
     - ``ptx_ready`` to ``tdm_in_ready`` leaves 1.5 ns for 2.7 mm. Launching ``ptx`` from the east
       spine costs the clock insertion and 1.1 ns of wire against a 4.4 ns output budget.
     - medium
     - A 32-word transmit FIFO and the ``ptx`` port register behind the west-edge pins, fed across
       the logic band through three register stages, with credits back to the striper.
     - bench runs ``packets`` and
       ``workload`` (``tx_words_per_cycle``); sign-off timing of the ``ptx`` ports in r72, which
       passes with the rest of the port paths
   * - DR-11
     - Bank 9's data leave after the falling edge and would have to cross about 2.4 mm and a six-way
       select before edge 3, leaving about 2.6 ns for the macro's own access at ss, with no figure
       for it.
     - medium
     - ``dout1`` is captured beside each bank at edge 3, and the select runs in the next full cycle
       into the output register.
     - sign-off slack in every mode and corner. r70 missed by 0.038 ns on the read chain from bank 6
       into the output register at the slow corner, with two ``dout1`` pins over their load limit.
       The routed ECO stage of r71 and r72 closes both, and r72's whole sign-off run passes slack
       and electrical. Holding the capture registers in the read channels by a region (r69)
       overflowed and was not kept.
   * - DR-12
     - A wire set per member needs 528 wires across the cut at x = 2300 um, which offers about 591
       met3 tracks in all. Channel E opens only through the west gap and a narrow slot, about 124
       tracks against 181 needed.
     - medium
     - One narrow registered time-shared bus for each of two tracker groups (33 bits a cycle in all
       at 24 members). The turned bank field has no channel E. Every channel opens into the logic
       band, where the buses between units run.
     - flow runs r28 to r62 on the rows (global route overflow, see the run records), and r68 on
       the columns (2 gcell edges short after the global route's repair, no router violation)
   * - DR-13
     - met4 power straps were allowed across the keep-out, where nothing below met5 may run, and
       bank 11's halo ended 1.8 um inside it at the first outline.
     - medium
     - met4 straps stop at the keep-out's edge and only met5 crosses it. In the column floorplan the
       keep-out's south edge stands 156.2 um above the upper banks' halos.
     - floorplan check of the keep-out (no cells, no routing below met5, halos clear) in CI, clear
       in r68 and r71
   * - SR-1
     - The paths to the far end become slower, and every fragment arrives late. Each is dropped,
       E never moves back, and the bundle plays only lost words.
     - high
     - No late check in start-up. A bundle restarts (flush and start-up) after ``LATE_LIMIT``
       late fragments in a row. A committed fragment ends the run. 0 turns the rule off.
     - model: ``test_sr1_late_run_restarts``, ``test_sr1_stored_fragment_ends_late_run``,
       ``test_sr1_no_late_check_in_startup``; bench run ``late``; directed run ``late_limit``
   * - SR-2
     - A long framer stall fills the rings. Fragments are then refused for a full ring while
       E waits, and the bundle never returns to the arrivals.
     - high
     - A fragment refused for a full ring restarts its bundle: every member is flushed and the
       bundle enters start-up. A full ring alone restarts nothing.
     - model: ``test_sr2_full_ring_refusal_restarts``; bench run ``stall_resync``
   * - SR-3
     - A member fails in one direction only. The near end keeps striping onto it although the far
       end receives nothing on it.
     - medium
     - The base revision separates ``rx_active`` and ``tx_active``, sends the local receive state in
       header bit 15 and shows the far end's as ``far_rx``. Striping only onto members with
       ``far_rx`` set belongs to the protection revision.
     - model: ``test_sr3_far_rx_from_header``, ``test_header_fields``; bench run ``packets``
   * - SR-4
     - A flush ends while a descriptor, a consumed bit or an open packet for the member is still in
       flight, and the old message lands in the new ring.
     - high
     - The flush lasts 32 cycles, longer than every message path (at most four cycles). During it
       the writer aborts the open packet without commit and refuses headers, the tracker clears,
       and the pick clears head and next and ignores messages for the member.
     - model: ``test_sr4_flush_aborts_open_packet_and_refuses_headers``,
       ``test_sr4_flushed_member_not_matched``; protocol model; bench run
       ``bundle_change``; directed run ``model_cases``
   * - SR-5
     - A short core reset during an APB access. The ``pclk`` side misses the pulse, or the core side
       takes the request still held across the reset as a new access.
     - medium
     - The ``pclk`` side sees the core reset through a reset synchronizer with asynchronous
       assertion, so no pulse is missed. The core side's previous-request register resets to one, so
       a held request is taken only after it has been seen low.
     - bench runs ``apb_core_reset``, ``core_reset`` and ``apb_reset``;
       directed run ``test_mode``
   * - SR-6
     - A fragment arrives behind a later fragment of the same member. It is played as lost and then
       discarded as stale.
     - low
     - Each member offers its fragments by sequence number: an earlier fragment that commits
       replaces the current one while no word of it has been played, and slots are freed one by one.
     - model: see the protocol model note; bench runs ``reorder`` and ``late``
