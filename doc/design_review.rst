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
       bench runs ``stall_resync`` and ``resync_floor`` (a re-synchronization keeps E, so a stale
       copy in the start-up that follows is discarded)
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
     - model: ``test_dr06_stalled_bundle_skipped``, ``test_scheduler_round_robin``; bench runs
       ``stalled_bundle``, ``offer_wake`` (every offer ends a stall), ``wait_after_take`` and
       ``schedule_skip`` (a stalled bundle takes no scheduler turn)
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
     - bench runs ``apb_core_reset``, ``apb_core_reset_edge``, ``core_reset`` and ``apb_reset``;
       directed run ``test_mode``
   * - SR-6
     - A fragment arrives behind a later fragment of the same member. It is played as lost and then
       discarded as stale.
     - low
     - Each member offers its fragments by sequence number: an earlier fragment that commits
       replaces the current one while no word of it has been played, and slots are freed one by one.
     - model: ``test_sr6_fragment_behind_later_one_plays`` and the other ``test_sr6`` tests, and the
       pick model's offer rule; bench runs ``reorder`` and ``late``

Protection revision
-------------------

The plan of the protection revision was reviewed in the same way, against the requirements alone and
before its RTL, and PR-1 to PR-14 are covered by runs of the protection testbench and checks of
the protection model. Every bench run named below is in the protection revision's bench (its own
runs or its further lists, as the testbench note gives them), and a model check still marked
planned is not made yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - PR-1
     - m fails from B to A. A removes it and sends B only copies, which keep m in service at B
       untested. The path from A to B then grows 1.5 ms longer. When B to A recovers, A
       restores m and stripes onto it, since B still reports bit 15 high, and B loses about 22
       originals (352 words) on a restoration.
     - high
     - While the bundle plays, a copy on a member in service removes it when the copy is late or
       leads by more than a non-zero ``MAX_LEAD``. The member carries no originals, so the removal
       costs nothing, and its bit 15 keeps the far end from striping onto it. The least lead is not
       applied, so a slow member that plays in time stays in service.
     - protection bench run ``prot_copy_delay_step``; protection model check with a fit
       flag on each direction (planned)
   * - PR-2
     - m fails both ways with ``WAIT_LIMIT`` at 0. B's bundle stalls on m's first missing word until
       B's timer removes m, about 81,700 cycles (0.76 ms) at T = 105, and the framer, with five
       words of skid, runs dry for about 389 words of a bundle at 512k words a second.
     - high
     - A protected bundle needs ``WAIT_LIMIT`` from 1 to V - 10 cycles, V being its word period
       (210 cycles at 512k words a second, so ``WAIT_LIMIT`` at most 200). Two words of the bundle
       then leave at most ``WAIT_LIMIT`` + 10 cycles apart, and the ring-fill limit on T applies
       only with ``WAIT_LIMIT`` at 0.
     - protection bench run ``prot_wait_pace``, with a framer model that drains each bundle at a
       fixed rate from five words and flags an underrun, at ``WAIT_LIMIT`` 0 and at the limit. It
       runs the bundle at V = 30 cycles with ``WAIT_LIMIT`` 20, the same rule at a shorter
       period.
   * - PR-3
     - ``LOP_TIME`` is 0 while traffic starts, so every header stops its member's timer. Member 3
       fails, and then T is set to 105 and protection turned on. No header reloads member 3's
       timer, so it is never removed. A member silent while T drops from 420 to 105 keeps 420 and
       overflows the rings.
     - medium
     - A write of ``LOP_TIME`` loads the new T into the timer of every enabled member of the
       bundle that is not being flushed, within 8 cycles, through a 15-bit load event from the
       writer to the trackers with the header events' latency.
     - protection bench run ``prot_lop_write``, both cases, checking ``PROT_STATUS``
       bits 19:8 and the time of removal
   * - PR-4
     - ``COPY_INTERVAL`` is 0. m fails both ways and each end's one notification is lost. After the
       paths recover nothing is sent on m at either end, and it never returns to service.
     - medium
     - A protected bundle needs K from 1 to 255 with K x P below T x 1024. The interface note
       states that at K = 0 a removed member returns only through start-up.
     - protection bench run ``prot_copy_interval`` at K = 0 and K = 1, checking
       ``PROT_SERVICE``; protection model check at K = 0, 1 and 2 (planned)
   * - PR-5
     - A copy onto member 16 is latched at an original's header and starts 272 cycles later. B's
       timer on m expires 100 cycles after the latch. The copy carries the old bit 15 high and
       clears the notification, so A completes a restoration and stripes onto a broken direction
       until B's next periodic copy, 0.5 ms later.
     - medium
     - Each copy takes bit 15 when its own header starts, and a notification stays pending until a
       header started after its cause is sent on the member.
     - protection bench run ``prot_copy_bit15``, with the expiry between an original's
       header and a latched copy's header; protection model check with copies sent after their
       original (planned)
   * - PR-6
     - A's core is reset for 100 cycles and A sends again 20 us later from ``TX_SEQ`` 0. B's timers
       never expire, although the plan relied on them. What B does depends on where 0 lies from its
       expected number, and at 2048 fragments apart neither the late nor the loss rule fires.
     - medium
     - The interface note gives B's outcome for new numbers behind, ahead by more or less than
       ``MAX_LEAD`` and 2048 fragments apart, and the timer path when the reset end keeps
       ``tx_active`` clear for (T + 1) x 1024 + 4 cycles of B's T. A protected bundle needs
       ``MAX_LEAD`` and ``WAIT_LIMIT`` set, so every case ends.
     - protection bench run ``prot_far_reset``, one case each, checking the played words
       and ``RESTARTS`` at B
   * - PR-7
     - m moves from bundle 0 to bundle 1 at A, and 200 us later at B. At A, bundle 0's numbers are
       tested against bundle 1's expected number, some fit, and bundle 0's payload plays in bundle 1
       without a loss flag. In start-up the first header may set bundle 1's expected number.
     - medium
     - With protection on, headers carry the bundle's tag (``PROT_CTRL`` bits 5:4, reset to the
       bundle's number) in bits 1:0 with bit 13 set, and a flagged header whose tag differs from the
       member's bundle's is refused and counted in ``RX_BAD_HEADERS``. A far end that sends bit 13
       low is not checked, which the interface note lists as a limit with the move order to use.
     - protection bench run ``prot_member_move``, checking that no word of bundle 0 plays
       in bundle 1
   * - PR-8
     - A header of m is taken on ``prx`` one cycle before a tick that finds m's timer at zero, and
       the tracker loads two edges after the header. The plan said the header wins, but the
       pipeline removes m.
     - low
     - The timer is stated by gaps between headers. A gap of at most T x 1024 cycles never expires
       it, one of (T + 1) x 1024 + 4 or more always does, and the order is free between the two.
       A load wins over a tick in the same cycle.
     - protection bench run ``prot_timer_gap``, with gaps at both ends of the window
   * - PR-9
     - With ``MAX_LEAD`` at 0, a member leading by 30,000 words fits, is restored and fills its
       ring, and the refused fragment restarts the bundle. A copy's lead reads low by the words of
       up to 17 x (``MEMBERS`` - 1) cycles, so ``MAX_LEAD`` is looser for copies.
     - low
     - With ``MAX_LEAD`` at 0 no header fits while the bundle plays, and a protected bundle must set
       it. The copy's low reading, up to 2 words at 512k words a second with 17 members, is stated,
       and ``MAX_LEAD`` must exceed every member's greatest lead by that margin.
     - protection bench run ``prot_restore_bounds``, at leads of ``MAX_LEAD`` - 1 and
       + 1 with 16 copies queued, and at 30,000 with ``MAX_LEAD`` 0
   * - PR-10
     - A to B fails on m and B's notification on m is lost to a bit error. A keeps striping onto m
       until B's next periodic copy, 0.5 ms and two originals later, beyond the stated bound.
     - low
     - The one-way bound gains K x P_B for each notification lost. A notification repeated until
       the far end confirms it would need bit 15 echoed, which the header does not carry, and this
       stays a stated limit.
     - protection bench run ``prot_one_way``, with the notification copy dropped
   * - PR-11
     - Software clears ``tx_active`` on m while a copy onto m is latched or being sent, or on a
       member of A's rotation. Whether latched copies still go was open, and B is not told.
     - low
     - Every copy taken with an original is sent, and a write of ``tx_active`` applies from
       originals started 8 cycles later. A member taken out of A's rotation this way carries no
       originals, so B loses nothing and removes it by its timer.
     - protection bench run ``prot_tx_active_write``, with writes before and during a
       copy train
   * - PR-12
     - All members are in the rotation, K = 16 and 40 originals are sent, and then a member becomes
       a copy member. Whether the count restarted without a copy member was open, so ``TX_COPIES``
       could not be predicted.
     - low
     - An original that brings the count to K is a copy point and restarts the count, with or
       without copy members.
     - protection bench run ``prot_copy_count``, reading ``TX_COPIES`` across a rotation
       change
   * - PR-13
     - Three orders were open: an APB access in the first ``pclk`` cycle after both resets end, a
       late-fragment removal and an expiry of one member in one cycle, and a header that reserves a
       slot while every member of a playing bundle is in standby.
     - low
     - The access is served once the core-reset flag, which follows ``rst_n`` alone, has cleared,
       and otherwise ends with ``apb_pslverr``. Two removals in one cycle count once. The header
       and the return to start-up may come in either order, and no word is lost either way.
     - protection bench run ``prot_orders``, a directed case for each, with an APB read
       in the first cycle after each reset ends
   * - PR-14
     - At N x P = 26,875 cycles the rings hold 430,000 cycles, so (T + 1) x 1024 plus
       ``PLAYOUT_DELAY`` stays below that only for T up to 418, not the 420 given.
     - low
     - The bound is T at most 418 less ``PLAYOUT_DELAY`` / 1024, and it applies only with
       ``WAIT_LIMIT`` at 0 (PR-2).
     - protection bench run ``prot_ring_fill``, at ``WAIT_LIMIT`` 0 and T = 418, where no
       fragment may be refused

Spare cells and metal revision 1
--------------------------------

The plan for the drop's spare cells, its metal revision field and metal revision 1 was reviewed in
the same way before its scripts and patches were written, and raised ER-1 to ER-5.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ER-1
     - Spare cells at 1% of cell area break the drop's utilization goal of at most 60% of the free
       area (932,357 um2): release 1.1's drop stands at 921,530 um2, and 150 groups of about 100
       um2 give 60.27%.
     - critical
     - 56 groups of about 80 um2 (4,572 um2 in all) on a 162.9 by 136.8 um grid over the logic
       band, every point of which lies within 106 um of a group; the goal is not widened.
     - ``check-spares`` in CI (groups, area with and without spares, reach); sign-off's goal check
       on the drop (r128, r140)
   * - ER-2
     - The row trimmed under the keep-out's obstructions left the drop 36 gcell edges short once
       (r108), and fixed spares move the placement again.
     - high
     - Three global-route trials with the spares in place and the row trimmed left 55, 13 and
       1,313 edges short (r117 to r119), so release 1.1's rows stay; with them none is short. A
       cell whose pin under the obstructions the router then fails to reach is moved out of the
       row by the drop's routed ECO (``flow/keepout_cells.tcl``, r133 to r135).
     - runs r117 to r121 and r133 to r139; route checks in CI; sign-off's drc check (r140)
   * - ER-3
     - A new met2 route into a spare gate can break the antenna rule, and the usual cure adds a
       diode cell, which a metal-only change may not.
     - high
     - Two diode cells with open pins in every group. The ECO's router cures antennas with metal
       bridges alone, and a net still over the rule is joined to the nearest spare diode.
     - ``flow/metal_eco.tcl`` fails on an added cell (it caught a router diode in its first
       trial); sign-off's antenna and frozen checks on metal revision 1 (r129, r143)
   * - ER-4
     - Member 5 moves from bundle 0 to bundle 1: a wake looked up by the member's current bundle
       wakes bundle 1 and leaves bundle 0 stalled, and a bundle whose last active member is
       removed stalls again. A test that only clears ``rx_active`` passes either way.
     - high
     - Every register write, once acknowledged in the core, ends every bundle's stall. The
       interface note states the outcome for a bundle with no active member.
     - directed runs ``wake_rx_active``, ``wake_member_move``, ``wake_last_member`` and
       ``wake_protected``; ``check-m1-tests-fail`` shows each fails on metal revision 0's RTL
   * - ER-5
     - With ``CAPS`` bits 15:12 reading 0, synthesis folds them, so a tie cell alone changes
       nothing and equivalence with the revision-1 RTL fails.
     - high
     - Each bit is a kept and2 of its own tie cell and the ``CAPS`` word select, marked dont_touch
       before the tie repair.
     - bench run ``registers`` reads ``CAPS`` in both metal revisions; sign-off's equiv and rtl
       checks on metal revision 1 (r129, r143)
