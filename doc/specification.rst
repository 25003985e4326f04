Rankweil-PWB specification
==========================

Rankweil-PWB bonds TDM circuits across MPLS pseudowires and hashes packet flows onto them. On
transmit, the striper cuts each bonded circuit (a bundle) into 16-word fragments and sends them in
turn over the bundle's member pseudowires, and the flow hasher gives every other flow a label and a
member. On receive, the member writer stores each fragment in its member's buffer, and the realigner
plays the words back to the framer in sequence order, with lost words replaced by a pattern.

The block is one flat level, ``pwb``, on sky130hd. It holds twelve sky130_sram_2kbyte_1rw1r_32x512_8
macros, runs its core on ``clk`` at 9.30 ns and its APB port on ``pclk`` at 40 ns. Everything seen
at the ports and in the registers is defined in the interface note (*Rankweil-PWB interface*), and
this note does not repeat it.

We write ``MEMBERS`` for the number of member lanes, a top-level parameter from 12 to 24. The first
synthesis at full size set it to 17. Placed at 16, 17, 18, 20, 22 and 24 members on the trial
floorplan, the design had 80.6k, 82.0k, 84.4k, 90.6k, 94.6k and 96.0k cells (runs r07 to r10, r19
and r22 in the run table), so 17 members come nearest the planned 82,000 placed cells. Figures in
this note are given at 24 members unless stated.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 26

   * - unit
     - job
     - cells (estimate)
     - placed in
   * - flow hasher
     - Toeplitz hash of the 320-bit key, label remap, ECMP member by multiply-high, output FIFO of
       six results with credit flow control
     - 20k
     - west strip
   * - striper
     - sequence counter and member rotation per bundle, header insertion, burst length rules
     - 2k
     - east spine
   * - transmit FIFO
     - 32 words, ``ptx`` port register, credit return
     - 1.5k
     - west strip, fed along channel C
   * - member writer
     - port register, header check, write-bus register, reservation, commit after the last word,
       flush timers
     - 3k
     - west strip
   * - member trackers
     - one per member: slot table (16 x seq[15:4]), arrival bits, pointers, measured delay, counters,
       two prefetch credits, and the arbiter and message bus of each of two groups
     - 24 x 1.7k
     - west strip, channels A and C
   * - realigner pick
     - head and next descriptors per member, expected number and state per bundle, scheduler, loss
       and re-synchronization rules, read request
     - 10k
     - east spine
   * - playout
     - capture tags, channel select, replacement pattern, east-edge output register
     - 3k
     - channels B and D, east spine
   * - banks
     - twelve SRAM wrappers with their capture registers and read select links
     - 12 x 0.3k
     - bank field
   * - APB bridge and registers
     - ``pclk`` side, four-phase crossing, core-side register file
     - 5k
     - south-west corner

The sum is about 89k synthesized cells at 24 members before scan, clock tree and repair, and about
95k placed. A member costs about 2.1k synthesized cells with its share of the pick and the buses,
or about 2.2k placed. Removing the 13k placed cells above the 82k that the outline is sized for
takes six members, so this estimate points to about 18 members. All counts here are estimates until
the first synthesis.

Transmit
--------

Flow hasher
~~~~~~~~~~~

The hash is the one in the interface note (section *Flow hasher*): H[31:0] is the exclusive OR of
seed bits j+32 down to j+1 over every key bit j that is one. We split the 320 key bits into four
groups of 80, so the stage after the key register is four 80-input XOR trees for each of the 32
result bits. The third stage combines the groups into H and forms the label, the fourth computes
the member's rank by multiply-high, and the fifth selects the member. Results wait in a six-entry
FIFO behind the ``fres`` port register. ``fkey_ready`` comes from a credit counter register, so no
path runs from ``fres_ready`` to ``fkey_ready`` within a cycle.

The member choice needs the rank of every set bit of ``ECMP_MASK``. A pipeline beside the hash
derives it from the mask as the count of set bits in the blocks of eight below the bit plus those
below it in its own block. The fifth stage then compares every member's rank with k at once.

Striper
~~~~~~~

The striper follows the rules of the interface note (section *Transmit*). It keeps, for each of the
four bundles, the next sequence number and the member last used. It chooses the member when the
first word of a burst arrives, sends the header while ``tdm_in_ready`` is low for one cycle, and
then passes the burst's 16 words, padded with the bundle's ``PATTERN`` or cut at the 16th word.

Header bit 15 carries the local receive state of that member (``enable`` and ``rx_active``), so the
far end learns which members we receive on. The base revision only shows it (``far_rx``), and the
protection revision uses it (see *Protection revision*).

Transmit FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The striper sits in the east spine and ``ptx`` leaves on the west edge, about 2.6 mm away. Words
cross along channel C through three register stages into a 32-word FIFO beside the ``ptx`` pins, and
one credit per word taken by the MAC returns through three stages. The striper holds 32 credits and
sends only while it has one.

The credit loop is about 8 cycles long (three stages out, the FIFO, three stages back, the credit
counter). With 32 credits the striper never waits for a credit while ``ptx_ready`` stays high, so
``ptx`` runs at one word a cycle, as the throughput rule needs. ``ptx_ready`` reaches only the
FIFO's read side, so it never reaches ``tdm_in_ready`` within a cycle.

Receive
-------

Writer pipeline
~~~~~~~~~~~~~~~

The writer takes one word a cycle from ``prx``. Its pipeline has these registers, in order:

#. The port register beside the ``prx`` pins, which also drives ``prx_ready``.
#. The header check. For a header it looks up the member's configuration, flush state, ring
   occupancy and the bundle's expected number, and decides the outcome of steps 1 to 6 of the
   interface note (section *Receive*). For a payload word it forms the bank and address.
#. The write-bus register in the west strip (valid, bank, 9-bit address and data, 46 bits).
#. One channel register for each write channel: A feeds row 1, C feeds rows 2 and 3, E feeds row 4.
#. The macro's port 0.

A header that passes reserves the member's next slot and advances its write pointer at once, so a
second packet for the same member, checked before the first commits, takes the next slot. A packet
is committed when ``prx_last`` comes with its 17th word. Any other length releases the slot, and
the header check of the next packet already takes the release into account.

The commit leaves the writer three edges after the last word's check, after the macro has written
that word, and then sets the slot's arrival bit in the tracker. So a slot is offered to the
realigner only when all its words are in the macro.

The writer sees each bundle's expected number and playing state through two register stages, so its
copy trails the pick by up to four cycles. The late check and the delay measurement use that copy.
A fragment that becomes late inside this window is stored and later discarded as stale (interface
note, section *Limits*).

The writer keeps each bundle's run of late fragments. A late fragment adds one. A committed fragment
of the bundle clears the run, and so does any cycle in which the bundle is not playing. When the run
reaches a non-zero ``LATE_LIMIT`` the writer asks for a restart of the bundle. A fragment refused
for a full ring asks for a restart too. A ring that fills without a refusal asks for nothing.

Bank address map
~~~~~~~~~~~~~~~~

Each member's buffer is a ring of 16 slots of 16 words, which is 1 KB. Member m lives in bank
m mod 12, at the 9-bit address {m / 12, slot[3:0], word[3:0]}. Address bit 8 selects the lower or
upper half of the macro, so two members share a bank when ``MEMBERS`` is above 12.

.. list-table::
   :header-rows: 1

   * - ``MEMBERS``
     - banks holding two members
     - macro words in use
   * - 12
     - none
     - 256 of 512 in each bank
   * - 19
     - 0 to 6
     - 512 in banks 0 to 6, 256 in banks 7 to 11
   * - 24
     - all twelve
     - 512 in each bank

Every bank is used at every size from 12 to 24, so the write and read buses always reach all
twelve macros. Port 0 of every macro only writes and port 1 only reads, so the writer and the
realigner never contend for a bank.

Trackers and prefetch buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tracker keeps its member's slot table (the fragment number, seq[15:4], of every slot), the
arrival bits, the write, offer and free pointers, the measured delay and the counters. The realigner
holds only two descriptors per member, the head and the next, and each tracker holds two credits
that match them.

* A tracker requests the bus when its offer pointer points at an arrived slot and it holds a credit.
* The trackers form two groups, members 0 to ceil(MEMBERS/2) - 1 and the rest. Each group has a
  round-robin arbiter: the lowest requester above the last grant wins, else the lowest requester.
* The grant is registered onto the group's bus (valid, member 5 bits, slot 4 bits, seq[15:4]
  12 bits, 22 bits in all), which crosses to the east spine through two more register stages.
* The pick fills the member's head, or its next when the head is held.
* When the pick consumes a slot (the 16th word played, or a stale discard) it sends the member's
  consumed bit back through two register stages. The tracker frees the slot and takes back a credit.

Every fragment crosses the bus once. The highest rate the buses must carry is one message per member
per 16 cycles, because a fragment plays for at least 16 cycles. At 24 members that is
24 x 22 / 16 = 33 bits a cycle, or 0.75 messages a cycle in each group, against one message a cycle
that each bus can carry. In practice the pick plays one word a cycle in all, so fragments end at
most once every 16 cycles and the queue at an arbiter is one or two deep.

The next descriptor arrives well before it is needed. The path from consuming a head to holding a
new next is about 7 cycles: two stages back, the credit and request, the bus register, two stages
forward and the capture in the pick. The new head then plays for 16 cycles. When a burst of stale
discards fills an arbiter's queue, the bundle only stalls until the descriptors arrive, because a
loss by later heads needs every active member of the bundle to hold a head.

Realigner states and the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bundle is idle, in start-up or playing, as the interface note defines. The pick keeps, for each
bundle, the state, the expected number E, the start-up timer, the wait counter and a stalled bit.

The scheduler chooses one bundle a cycle by round robin among the bundles that are playing, not
stalled, and whose ``tdm_out_ready`` bit is high. The choice is registered (edge 0 of the playout),
and the chosen bundle is picked one cycle later. A stalled bit is set when a pick finds no match, no
loss, no re-synchronization and no stale head. It is cleared when a descriptor arrives for one of
the bundle's members, or when the wait counter reaches a non-zero ``WAIT_LIMIT``. The scheduler
skips stalled bundles, so a bundle waiting for a slow member takes no cycles from the others.

The pick loop
~~~~~~~~~~~~~

The pick closes in one cycle, from the head and expected registers back to themselves, because
playout issues a read every cycle. In the pick cycle of bundle b, with every rule looking at the
heads as registered at the start of the cycle:

#. Every active member of b whose head fragment is earlier than E[15:4] marks its head stale. The head is replaced by the next, and the slot is returned as consumed.
#. Every active member of b compares its head fragment number with E[15:4]. The lowest-index
   match supplies word E[3:0] of its head slot. After word 15 the head is replaced by the next and
   the slot is returned.
#. With no match, when at least one active member holds a head and every head starts more than a
   non-zero ``MAX_LEAD`` words after E, the bundle returns to start-up without a flush.
#. With no match and no re-synchronization, E is declared lost when at least one active member
   exists and every active member holds a later head, or when the wait counter has reached a
   non-zero ``WAIT_LIMIT``.
#. Otherwise the wait counter runs, and the bundle is marked stalled unless step 1 discarded a
   head in this pick.

On a match or a loss, E advances by one and the wait counter clears. An active member is enabled,
``rx_active``, in the bundle and not being flushed. The active and bundle masks come straight from
the configuration and flush registers, so they add only a gate level to the loop.

A stale discard must not stall the bundle. The member's next descriptor, already held, becomes its
head, and no new descriptor may follow to clear the stall. If it did stall, a bundle whose next
fragment was already in the pick would wait for the next arrival or the wait limit.

We keep E + 1 for each bundle in a register beside E, so the loop holds no incrementer, only
comparators and selects. The loop's estimated depth at ss is given under
*Timing budgets*.

Start-up
~~~~~~~~

In start-up the timer starts when any active member of the bundle holds a head. When it reaches
``PLAYOUT_DELAY`` cycles, E is loaded with the first word of the earliest head among the active
members, and the bundle plays. No late check is made in start-up, so fragments that trail the
later-chosen E are kept and sorted out by the stale rule.

A bundle restarts when the writer asks (``LATE_LIMIT`` reached, or a fragment refused for a full
ring). A restart flushes every member whose ``MEMBER_CTRL.bundle`` names the bundle, whether or not
the member is enabled, and returns the bundle to start-up (idle when disabled). A
re-synchronization by ``MAX_LEAD`` returns to start-up without a flush, and E is taken again from
the heads then held. Both are counted in ``RESTARTS``.

These rules cover the cases that break a simpler realigner:

* When the paths to the far end grow slower, every fragment arrives late and is dropped. After
  ``LATE_LIMIT`` late fragments in a row the bundle restarts and takes E from the new arrivals.
* When the framer stalls for long, the rings fill. The first fragment refused for a full ring
  restarts the bundle, and the playout delay starts again from the new arrivals.
* When every member was out for a while, or after a long stall with ``MAX_LEAD`` set, the heads all
  lead E by more than ``MAX_LEAD`` and the bundle re-synchronizes instead of playing thousands of
  lost words.

Playout
~~~~~~~

The playout path from the schedule to the east-edge output register is five registers. It is
counted from the ``tdm_out_ready`` sample because the framer's skid buffer of five words starts
there (interface note, section *Playout timing*).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - registered
     - placed in
   * - 0
     - scheduled bundle, from that cycle's ``tdm_out_ready`` sample
     - east spine
   * - 1
     - read request: bank, address, bundle, lost flag
     - east spine
   * - 2
     - address in the macro's port 1, and the playout tag
     - macro, east spine
   * - 3
     - read data after the macro's half-cycle read, in the capture register beside the bank, the
       bank's own read flag, and the pattern select, decoded one-hot
     - beside each bank, east spine
   * - 4
     - select chain along channels B and D, OR of the two channels or pattern, in the output
       register
     - east edge

The budget is used in full, so no register may be added to this path. A lost word reads no macro.
Its pattern is selected at edge 4 from the bundle's ``PATTERN`` register.

The read select is a chain, not a tree at the playout. Each bank masks its capture register with
its own read flag, which it registers at edge 3 from its bank decode, and ORs the result into a
32-bit bus from the previous bank of its channel. Channel B chains banks 0, 3, 1, 4, 2 and 5, and
channel D chains banks 9, 6, 10, 7, 11 and 8, each from the west end towards the spine, so only
32 wires run along each read channel. The chain is combinational from edge 3 to edge 4. Every link
is a kept net, because synthesis otherwise rebuilds the twelve banks' AND-OR as one tree at the
playout and draws all 384 capture wires to the spine.

Requests that meet
~~~~~~~~~~~~~~~~~~

A slot is written only between its reservation and its commit, and read only between its offer and
its return as consumed. The commit leaves after the macro has written the last word, and the offer
follows the commit, so the realigner never reads a word before it is written. The consumed bit
leaves the pick after the read request of the slot's last word and reaches the tracker two cycles
later. A new header can reserve the slot only after that, and its first word reaches the macro at
least two edges after the header check, so a write never overtakes the last read of the slot's old
fragment.

Flush
-----

A member is flushed when an APB write changes its ``enable``, ``rx_active`` or bundle, and when its
bundle restarts or is disabled. The flush controller runs a 32-cycle timer for the member and shows
it in ``FLUSH_STATUS``. A new cause inside the window starts the count again. For the whole window:

* The writer refuses the member's headers and aborts its open packet without commit.
* The tracker clears its slot table, arrival bits and pointers, sets its credits back to two and
  makes no request.
* The pick clears the member's head and next and ignores descriptors and consumed bits for it.
* The member is not active for the pick, the start-up rule or the loss rule.

The window must outlast every message about the member that is in flight when the flush starts,
so that no old message lands in the new ring. The longest of these paths is a few cycles:

.. list-table::
   :header-rows: 1

   * - message
     - path
     - cycles
   * - commit
     - three-edge delay in the writer, tracker register
     - 4
   * - descriptor
     - arbiter bus register, two stages, pick capture
     - 4
   * - consumed bit
     - two stages, tracker register
     - 3
   * - expected number to the writer
     - two stages
     - 2

32 cycles cover the longest path eight times over. Words of an aborted packet that are already in
the write pipeline still reach the macro, at most three edges later, and reads already requested
for the member still leave at edge 4. Both end long before the window closes and a new packet can
reserve a slot.

Configuration and the APB bridge
--------------------------------

The bridge's ``pclk`` side acts on ``apb_psel`` in either phase, holds the address and data, and
raises a request to the core. The core side samples the request through a two-stage synchronizer,
acts on a rising request only, and answers with an acknowledge that the ``pclk`` side samples the
same way. The four-phase handshake takes about two ``pclk`` cycles and two ``clk`` cycles each way.
With the register file's four edges, an access takes six ``pclk`` cycles in simulation from its
setup phase to its completion, and seven when its setup phase follows the previous completion at
once, because the previous acknowledge must first be seen low. A synchronizer that resolves late
can add one cycle, which still leaves the access within the ten ``pclk`` cycles that the interface
note allows.

The crossing survives a reset of either side:

* The ``pclk`` side sees the core reset through a reset synchronizer on ``pclk`` with asynchronous
  assertion, so even a short ``rst_n`` pulse raises its flag at once. An access in progress then
  completes with ``apb_pslverr`` and no effect.
* The core side's register of the previous request level resets to one. A request that is still
  high when the core leaves reset is therefore not a rising edge, and it is acted on only after it
  has been seen low.
* An APB reset alone drops the request. The core side finishes an access it has already started,
  so the access has its full effect or none. The ``pclk`` side's acknowledge synchronizer resets to
  one, so an acknowledge left over from the cut access is never taken as the answer to the next.

The core-side register file decodes ``apb_paddr[11:2]``. Writes to ``MEMBER_CTRL`` compare the old
and new ``enable``, ``rx_active`` and bundle fields and start a flush on any change. Every
configuration register reaches its unit through at most three register stages, so ``PATTERN``,
``WAIT_LIMIT``, ``MAX_LEAD``, ``PLAYOUT_DELAY``, ``LATE_LIMIT``, the seed and the mask take effect
within the eight cycles that the interface note states.

The register file holds only the configuration and reads it back itself. Status words stay in the
units that count them, and a read reaches them over a narrow registered bus:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - registered
   * - 0
     - access from the bridge (``reg_valid``)
   * - 1
     - read strobe and word address, broadcast to the units (11 wires), and the configuration
       region selects
   * - 2
     - each unit's 32-bit word, zero unless the address is its own, and the configuration word of
       each region
   * - 3
     - OR of the words of each place (tracker groups 0 and 1, the east spine with the pick and the
       striper, the west strip with the writer and the flush controller), and the configuration
       merge
   * - 4
     - OR of the four places and the configuration word in ``reg_rdata``, with ``reg_done``

The trackers answer for ``DELAY_LAST``, ``DELAY_RANGE``, ``COUNTS``, ``DROPS`` and
``MEMBER_STATUS``, the pick for ``RX_STATE``, ``PLAYED``, ``LOST`` and ``RESTARTS``, the striper
for ``TX_SEQ`` and its four counters, the writer for ``RX_BAD_HEADERS`` and the flush controller for
``FLUSH_STATUS``. A unit samples its counters at edge 2. Every access, read or write, completes at
edge 4. The bus replaces about 3,300 status wires into the south-west corner at 24 members with 11
wires out and 4 x 32 back.

The pick counts ``PLAYED``, ``LOST`` and the re-synchronizations in ``RESTARTS`` from a registered
outcome (step, loss, re-synchronization and bundle) one cycle after the pick, which keeps these
counters out of the pick loop.

Protocol model
--------------

The bonding protocol and the realigner's message pipeline are checked in Murphi at one bundle, two
members, two slots a ring and eight fragment numbers, with fragments as whole units. The model
holds the writer, the trackers, the prefetch and consumed messages in flight, the pick's head and
next, start-up, the stale, match and loss rules, re-synchronization and member flushes. It checks
that a played word was stored after the member's last flush and is still lent, that every lent slot
is accounted for, that words leave in order and never twice, and that E never passes the sender.

Two decisions came from writing it, and each has a switch in the model that brings back its
counterexample:

* A flush must last until every message about the member has drained. With a shorter flush, a
  descriptor sent before the flush reaches the pick after it and plays a slot of the old ring.
  The 32-cycle window implements this rule.
* A loss by later heads needs at least one active member holding a head. Without that, a bundle
  whose members hold nothing declares every number lost, E runs ahead of the sender, and every later
  fragment is late.

The model leaves out the wait counter (a loss by wait is a free choice for numbers already sent),
the start-up timer, ``LATE_LIMIT``, the flush of the other members on a restart, the scheduler over
several bundles and the payload words. Its results and run time are kept with the runs.

Reference model
---------------

``model/pwb_model.py`` is the executable form of the interface note at transaction level. It
gives the hash, label and member for a key, the packets that the striper sends for a stream of
bursts, and, for a stream of ``prx`` words, the words that each bundle plays with their lost flags,
together with the counters. It runs one cycle at a time for start-up timers, wait counters and
flushes, but it has no pipeline latency: a committed fragment is offered in the same cycle, and the
scheduled bundle is picked in the same cycle. The testbench therefore compares words and flags per
bundle, and counters after traffic has settled, rather than cycle timing.

Protection revision
-------------------

The final RTL drop adds hitless member protection. It is designed in now and built later, as a
patch applied to a copy of the frozen design. The drop adds:

* A loss-of-packets timer for each member.
* Removal of a failed member from the pick and from the striper's rotation.
* Restoration after the member's delay has been measured again.
* A copy of every Kth fragment, with its original sequence number, sent on each removed member.
  The far end measures and discards these copies. Without them, a member removed at both ends would
  never carry traffic again and could never be restored.
* Striping only onto members that the far end reports receiving (header bit 15, ``far_rx``). This
  covers a member that fails in one direction only, which the base revision shows but does not act
  on.

The base revision already has what the drop builds on. ``rx_active`` and ``tx_active`` are
separate, the active mask gates the pick and the rotation, enabled but inactive members are
measured without being stored, and header bit 14 is reserved for marking a copy. The drop's
registers use the reserved space: 0x080 to 0x0FC, bundle offsets +0x2C to +0x3C, and member offsets
+0x18 and +0x1C. They read as zero in the base revision. The removal mask lands inside the pick
loop as one more term of the active mask.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` enters on the east edge just below the keep-out, and the tree's root sits in the east spine
beside the pick and the playout. The farthest sinks are the west-edge port registers, about 2.8 mm
away. ``pclk`` clocks only the ``pclk`` side of the APB bridge in the south-west corner.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``test_mode``
     - ``scan_en``
   * - func
     - 9.30 ns
     - 40 ns, asynchronous
     - 0
     - 0
   * - shift
     - 40 ns
     - not used
     - 1
     - 1
   * - capture
     - 40 ns
     - not used
     - 1
     - 0

In test mode a clock mux wrapper puts the ``pclk`` flops on ``clk``, so every flop shifts on one
clock.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop reset
synchronizer on their own clock. A third reset synchronizer carries ``rst_n`` to the ``pclk`` side,
as described under the APB bridge. In test mode every reset synchronizer is bypassed and its output
follows the pin, so the scan tester controls the resets directly.

The port handshakes come from registers that the core reset clears, so ``prx_ready``,
``fkey_ready``, ``tdm_in_ready``, ``ptx_valid``, ``fres_valid`` and ``tdm_out_valid`` are low while
the core is in reset and for the two cycles of the release.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan has eight chains, balanced by flop count to within one flop. Scan flops are swapped in
after the floorplan, and the chains are stitched by location after global placement, so each chain
stays within one region of the die. The RTL holds the scan ports with ``scan_out`` tied low until
then. No chain ends on the first stage of a synchronizer, to keep a metastable stage off a
``scan_out`` pin.

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind a wrapper, with ``scan_en`` on the test
input so that every gated flop shifts. They gate:

* The trackers' slot tables, enabled by a reservation for that member.
* The hasher's stages, enabled when a key moves into the stage.
* The configuration registers, enabled by an APB write to them.

Synchronizers, reset synchronizers, clock gates, the clock mux and the SRAMs each sit behind a
wrapper, so the netlist can be checked and retargeted at one place.

Floorplan
---------

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The trial outline is 2830 x 2066 um (5.85 mm2, 1.37 to 1). The keep-out for the SoC PLL takes the
north-east corner, a quarter of the width by a fifth of the height, so it covers x >= 2122.5 um and
y >= 1652.8 um (707.5 x 413.2 um). It holds no cells and no routing below met5.

The bank field sets the outline's floor. A row of three macros is 3 x 683.1 = 2049.3 um wide. Row 4
lies within the keep-out's height, so it must end west of the keep-out with its halo clear. With a
30 um west gap and two 10 um gaps, row 4 ends at x = 2099.3 um and its halo at 2109.3 um, which
needs 0.75 W >= 2109.3, so W >= 2812.4 um. The rows and channels stack to 2065.2 um. Both figures
put the floor at about 2830 x 2066 um, so an outline that 53% asks to be smaller than this cannot
take this arrangement, and the arrangement is changed before RTL freeze.

Rows and channels
~~~~~~~~~~~~~~~~~

Every macro needs access on both long edges: port 0 data on the bottom edge and port 1 data on the
top edge in R0. Port 0's clock, select and address bits 8:2 lie on the west edge. Port 1's select
and address bits 6:2 lie on the east edge, 68 to 97 um from the bottom, and its address bits 8:7 lie
on the bottom edge beside port 0's data. Rows alternate R0 and MX so that two rows share each
channel with the same port facing it.

.. list-table::
   :header-rows: 1
   :widths: 16 38 12 16 18

   * - from south
     - contents
     - orientation
     - y (um)
     - x (um)
   * - channel A
     - write side of row 1, trackers, prefetch bus of group 0
     -
     - 0 to 60
     - 500 to 2589.3
   * - row 1
     - banks 0 to 2
     - R0
     - 60 to 476.5
     - 500 to 2589.3, 20 um gaps
   * - channel B
     - read side of rows 1 and 2, capture registers, read select
     -
     - 476.5 to 546.5
     -
   * - row 2
     - banks 3 to 5
     - MX
     - 546.5 to 963.1
     - 500 to 2589.3
   * - channel C
     - write side of rows 2 and 3, trackers, prefetch bus of group 1, ``ptx`` words and credits
     -
     - 963.1 to 1093.1
     -
   * - row 3
     - banks 6 to 8
     - R0
     - 1093.1 to 1509.6
     - 500 to 2589.3
   * - channel D
     - read side of rows 3 and 4, opens east into the spine
     -
     - 1509.6 to 1579.6
     -
   * - row 4
     - banks 9 to 11
     - MX
     - 1579.6 to 1996.2
     - 30 to 2099.3, 10 um gaps
   * - channel E
     - write side of row 4: write bus and read address only
     -
     - 1996.2 to 2065.2
     -

The heights add to 4 x 416.54 + 60 + 70 + 130 + 70 + 69 = 2065.2 um, 0.8 um under the outline.
Rows 1 to 3 span 500 + 2049.3 + 2 x 20 = 2589.3 um. The top of row 3's halo, 1519.6 um, stays below
the keep-out's edge at 1652.8 um, so rows 1 to 3 may run east of x = 2122.5. Row 4's halo ends
13.2 um west of the keep-out, which leaves a 23.2 um slot between the macro and the keep-out.

The regions around the bank field are:

* The west strip, x 0 to 490 um and y 0 to 1569.6 um (0.77 mm2), holds the hasher, the writer,
  the transmit FIFO, the flush controller, most trackers and, in its south-west corner, the APB
  bridge.
* The east spine, x 2599.3 to 2830 um and y 0 to 1652.8 um (0.38 mm2), holds the pick, the
  playout's output register, the striper and the clock root.
* The 20 um column of sites in row 4's west gap, which carries the write bus up to channel E and
  its repeaters.

Channel E holds no tracker logic. It is entered only through the west gap and through the slot
beside the keep-out, so it carries only the write bus and read address bits 8:7 for row 4.

Macro placement and pin access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's signal pins are 0.38 um wide and lie off the routing tracks (din0[0] is centred at
x = 115.79 um, which is not on the 0.92 um met4 pitch). Following *Classbased Detailed Routing in
VLSI Design* (sections *Offgrid Pinaccess* and *Equivalence Classes of Circuits*), we make every
macro of one orientation an equal circuit: the same pins, the same blockages from the power grid
crossing it, and the same offset to the routing grid. The floorplan script therefore snaps every
macro origin down to a multiple of 0.92 um in x and 2.72 um in y (the met4 pitch, and the cell row
height, which is a multiple of the met1 and met3 pitches) and places the power straps at the same
offset over every macro. The twelve macros then form two classes, R0 and MX, and one set of
off-grid access paths serves each class. The nominal positions in the table move by less than one
pitch.

The halos are 10 um on every side. The 20 um gaps in rows 1 to 3 are exactly two halos, so no cell
sits between macros, and the address pins on the short edges are reached by routing alone. The
macros stand on the manufacturing grid, and placement blockages close the channels' mouths where
global routing overflows.

Channel routing demand
~~~~~~~~~~~~~~~~~~~~~~

Nothing but met5 crosses a macro, so every east-west bus runs in a channel. We count met3 tracks
(0.68 um pitch) across each channel's full height, since routing may cross the halos, and leave met1
to the cells and short hops.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - channel
     - buses along it
     - wires
     - met3 tracks
     - use
   * - A
     - write bus 46, read address bits 8:7, prefetch bus 22, consumed bits 12
     - 82
     - 88
     - 93%
   * - B
     - read data 32, read address and enables 15, expected numbers of bundles 0 and 1 (34)
     - 81
     - 102
     - 79%
   * - C
     - write bus 46, ``ptx`` words and credit 35, prefetch bus 22, consumed bits 12, status
       address 11 and the spine's status word 32
     - 158
     - 191
     - 83%
   * - D
     - read data 32, read address and enables 15, expected numbers of bundles 2 and 3 (34)
     - 81
     - 102
     - 79%
   * - E
     - write bus 46, read address bits 8:7
     - 48
     - 101
     - 48%

Channel A is the tightest, and met1 gives it relief over its 50 um of cell rows. A vertical cut at
x = 2300 um crosses channels A to D and the spine below the keep-out, 403 um of open height or about
593 met3 tracks. The buses that reach that far east need about 313 of them. With a wire set per
member instead of the shared buses, the same cut would need 24 x 22 = 528 wires for the descriptors
alone, which is why the buses are shared.

Long nets and repeaters
~~~~~~~~~~~~~~~~~~~~~~~

Several nets are millimetres long: the read select from bank 0 to the east edge (about 3.3 mm), the
``ptx`` words along channel C (about 2.6 mm), the write bus along a channel (about 1.7 mm), the
descriptors and the expected numbers. They can only be buffered where there are sites. Following *GR
based virtual buffering* (sections *Virtual Buffering* and *Flow*), global routing must know the
largest length that a net may run without a buffer, and must keep each long net on a route where
buffers can be placed at that spacing. In this floorplan the site-free stretches are the halos and
the gaps between macros. Every bus runs inside a channel with cell rows along its length and leaves
it only for the last stub to a macro pin. The longest stub, about 350 um, runs up a gap from a read
channel to port 1's address bits 6:2, which lie nearer the write side. It needs no repeater. The
slot beside the keep-out keeps a 13.2 um column of sites outside row 4's halo, so the read address
bits that climb it to channel E can be buffered there. The flow sets the repair's maximum wire
length and leaves a reserve of free sites in every channel, so that the buffers found after global
routing fit where the router put the nets.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - edge
     - signals
     - pins
     - placement
   * - west
     - ``fkey`` (322), ``fres`` (28), ``prx`` (35), ``ptx`` (35)
     - 420
     - y 0 to 1569.6 um below row 4, met3, about 3.7 um apart, with ``prx`` and ``ptx`` near
       channel C's mouth and ``fkey`` and ``fres`` to the south of them
   * - east
     - ``tdm_in`` (37), ``tdm_out`` (40), ``clk``
     - 78
     - y 1509.6 to 1652.8 um, between channel D and the keep-out, met3, about 1.8 um apart, with
       ``clk`` next to the keep-out
   * - south
     - APB (81), ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in`` (8),
       ``scan_out`` (8)
     - 102
     - x 0 to 490 um under the west strip, met2, about 4.8 um apart
   * - north
     - none
     - 0
     -

The east edge is the densest, with 78 pins on about 210 met3 tracks. The west edge uses 420 of
about 2300 met3 tracks and the south edge 102 of about 1060 met2 tracks. The pin script places each
group next to the logic behind it.

Power grid
~~~~~~~~~~

The supply nets are ``vccd1`` and ``vssd1``, named after the macros' power pins. The grid has met1
rails along the cell rows, met4 vertical straps, and met5 horizontal straps across the whole width.

* The met5 straps cross the macros and join each macro's met4 ring bars (``vccd1`` at its west
  side, ``vssd1`` at its east side), and they may cross the keep-out.
* The met4 straps stop at the keep-out's edge, because nothing below met5 may enter it.
* The grid is fed on met5 at both ends of every strap, where the SoC's met5 trunks join the block.

The IR-drop limit is 3% of the rail, 48 mV at 1.60 V, on each of ``vccd1`` and ``vssd1``, and it is
the block's own share of the SoC's budget. Each SRAM is taken as 6 mA, 72 mA for the twelve. A met5
strap fed at both ends with an even load drops I R / 8 at its middle. With 1.6 um straps on a 27.2
um pitch for each net, there are about 76 straps of 50 ohm each (0.0285 ohm per square over 2830 um
by 1.6 um). These strap sizes are the plan's starting point, and the flow may widen them. Even at
200 mA in all, a strap carries 2.6 mA and drops about 17 mV at its middle, which
leaves more than half of the limit for met4, the vias and the rails. The SRAM figure is an estimate,
and the sign-off run gives the drop from the workload run's activity.

Utilization and MEMBERS
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the placed standard-cell area (taps, scan and buffers in, fill out) over the die
less the macros, their 10 um halos and the keep-out.

.. list-table::
   :header-rows: 1

   * - area
     - mm2
   * - die, 2830 x 2066 um
     - 5.847
   * - twelve macros, 683.1 x 416.54 um each
     - 3.414
   * - halos, outside the macros
     - 0.260
   * - keep-out
     - 0.292
   * - free for cells
     - 1.880

At 53% the cells may take 0.996 mm2, about 12.2 um2 for each of 82k placed cells. The protection
revision's 57% gives 1.072 mm2 in the same outline, about 8% more.

The outline is set again at RTL freeze from the first synthesis at full size. If 53% then calls
for an outline under 2830 x 2066 um, the bank arrangement is changed before the freeze, as above.
``MEMBERS`` is chosen so that the placed count comes nearest to 82k cells, and the planned 24 is
corrected only if the count falls short of that.

Timing budgets
--------------

The budgets below are estimates before the first placement. Gate delays assume about 0.3 ns a
level at ss, 1.60 V and 100 C, and repeated wire about 0.4 ns a millimetre. The SRAM has a typical
(TT, 1.8 V, 25 C) timing view only, so every figure that rests on it is an estimate, and the
constraints give it twice the cell derate.

Ports
~~~~~

Every port is registered beside its pin, and no path runs from an input port to an output port.
Within the 9.30 ns period less 0.30 ns of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - external
     - inside the block
   * - ``prx``, ``ptx`` inputs
     - 4.2 ns
     - 4.8 ns to the port register
   * - ``prx``, ``ptx`` outputs
     - 4.6 ns
     - 4.4 ns from the clock pin, insertion delay included
   * - ``fkey``, ``fres``
     - 4.2 ns in and out
     - 4.8 ns
   * - ``tdm_in``, ``tdm_out``, ``tdm_out_ready``
     - 3.3 ns in and out
     - 5.7 ns
   * - APB, 40 ns period
     - 18 ns in and out
     - 21.7 ns

The west-edge outputs carry the longest clock insertion delay, because their registers are about
2.8 mm from the root. A path across the die cannot meet them: ``ptx_ready`` to ``tdm_in_ready``
would leave 9.30 - 0.30 - 4.2 - 3.3 = 1.5 ns for about 2.7 mm, which is why the transmit FIFO and
its credits exist.

Pick loop
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - ns
   * - head and E registers, clock to output
     -
     - 0.45
   * - compares of the 24 heads with E, masked by bundle and active bits, side by side: equality
       (4 levels), later-than (6 levels), and head - E against ``MAX_LEAD`` as one carry-save
       compare (8 levels)
     - 8
     - 2.4
   * - lowest-index match, every-head-later, outcome
     - 5
     - 1.5
   * - head, next and E select, fan-out to 24 members
     - 4
     - 1.2
   * - wire within the east spine
     -
     - 0.5
   * - setup and uncertainty
     -
     - 0.45
   * - total
     - 17
     - 6.5

The loop needs about 6 ns of logic and wire and closes with about 2.8 ns to spare. The
re-synchronization compare is the longest branch, and it is the one to shorten first if the first
synthesis finds the loop tight.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edges
     - path
     - budget
   * - 1 to 2
     - read request in the spine to port 1 of bank 9, about 2.4 mm, address bits 8:7 through the
       slot beside the keep-out and channel E
     - 9.0 ns less the macro's setup, about 1.5 ns of wire and buffers
   * - 2 to 3
     - macro read after the falling edge, to the capture register within 100 um
     - 4.65 ns less 0.3 ns uncertainty, the access (0.53 ns typical, 10% derate) and setup leaves
       about 3.5 ns
   * - 3 to 4
     - capture register to the output register, six AND-OR links along the channel and the OR of
       the two channels, about 3.3 mm from bank 0
     - 9.0 ns, of which about 1.3 ns wire and 1.5 ns logic

The macro's ``dout1`` may drive at most 27.6 fF, so the capture register sits within about 100 um of
the pins. The half-cycle read is the one step with little known margin, because the macro's view is
typical only.

Write fan-out
~~~~~~~~~~~~~

The write-bus register drives three channel registers in the west strip (fan-out 3 per bit). Each
channel register then drives its banks: three in channels A and E, six in channel C. In channel C
each data bit reaches six ``din0`` pins of 6.9 fF over about 1.7 mm, to bank 8's farthest pin at
x = 2202 um. At 0.4 ns a millimetre and three buffer levels this is about 2 ns of the 8.5 ns left
after the clock to output and the macro's setup, so one register per channel is enough.

Message buses
~~~~~~~~~~~~~

Each prefetch bus carries one 22-bit message a cycle and crosses about 2.6 mm in three registered
hops (the arbiter's bus register and two stages), each under 1 mm. The demand is at most 0.75
messages a cycle in a group at 24 members (33 bits a cycle in all), and about one message per 16
cycles in all in steady playout.

Limits
------

The design keeps the two limits of the interface note (section *Limits*):

* A member's fragments are offered in their arrival order on that member. A fragment that arrives
  behind a later one of the same member is played as lost and then discarded as stale. Repairing
  this would need a sort within each ring, which the base revision does not have.
* The writer's copy of E trails the pick by up to four cycles.

A third follows from the loss rules. When the member that should carry a missing fragment holds
nothing, the loss comes only from the wait counter, and each of the fragment's 16 words waits
``WAIT_LIMIT`` cycles. A ring of 1 KB covering 4 ms means about 64k words a second on each member,
so a bundle of 24 members receives a fragment about every 10.4 us (1120 cycles). ``WAIT_LIMIT``
must then stay below about 1120 / 16 = 70 cycles, or the playout falls behind during the outage
until a full ring restarts the bundle.
