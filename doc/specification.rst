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
synthesis at full size set it to 17. Placed at 16, 17, 18, 20, 22 and 24 members on the first
floorplan, which stood the banks in four rows of three, the design had 80.6k, 82.0k, 84.4k, 90.6k,
94.6k and 96.0k cells (runs r07 to r10, r19 and r22 in the run table), so 17 members come nearest
the planned 82,000 placed cells. Figures in this note are given at 24 members unless stated.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 26

   * - unit
     - job
     - cells (estimate)
     - pins it serves
   * - flow hasher
     - Toeplitz hash of the 320-bit key, label remap, ECMP member by multiply-high, output FIFO of
       six results with credit flow control
     - 20k
     - ``fkey``, ``fres``, west edge
   * - striper
     - sequence counter and member rotation per bundle, header insertion, burst length rules
     - 2k
     - ``tdm_in``, east edge
   * - transmit FIFO
     - 32 words, ``ptx`` port register, credit return
     - 1.5k
     - ``ptx``, west edge
   * - member writer
     - port register, header check, write-bus register, reservation, commit after the last word,
       flush timers
     - 3k
     - ``prx``, west edge
   * - member trackers
     - one per member: slot table (16 x seq[15:4]) with a clock gate per slot, free and committed
       bitmaps, the sweep for the earliest committed slot, measured delay, counters
     - 24 x 1.7k
     - none
   * - realigner pick
     - one head and one offer copy per member, expected number and state per bundle, scheduler,
       loss and re-synchronization rules, read request
     - 10k
     - ``tdm_out_ready``, east edge
   * - playout
     - capture tags, chain select, replacement pattern, output register
     - 3k
     - ``tdm_out``, east edge
   * - banks
     - twelve SRAM wrappers with their capture registers and read select links
     - 12 x 0.3k
     - none (the macros are fixed in the bank field)
   * - APB bridge and registers
     - ``pclk`` side, four-phase crossing, core-side register file
     - 5k
     - APB, south edge

The sum is about 89k synthesized cells at 24 members before scan, clock tree and repair, and about
95k placed. A member costs about 2.1k synthesized cells with its share of the pick and the buses,
or about 2.2k placed. Removing the 13k placed cells above the 82k that the outline is sized for
takes six members, so this estimate points to about 18 members. All counts here are estimates until
the first synthesis.

Only the macros and the pins are placed by the floorplan scripts. Every other unit, the banks'
capture registers and chain links included, is placed by global placement, which sees only the
pins above, the fixed macros and the blockages in the channels (see *Floorplan*). Where a unit
lands is therefore a result of the run, not of the plan.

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

The striper takes its words from the ``tdm_in`` pins on the east edge, and ``ptx`` leaves on the
west edge at the other end of the logic band, about 2.8 mm across and 0.2 to 0.5 mm higher. Words
cross the band through three register stages (``TX_CHANNEL_STAGES``) into a 32-word FIFO that drives
the ``ptx`` pins, and one credit per word taken by the MAC returns through three stages. The
striper holds 32 credits and sends only while it has one.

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
#. The write-bus register (valid, bank, 9-bit address and data, 46 bits).
#. One copy of that register for each of the four write channels (``WRITE_CHANNEL`` in the RTL):
   copy 0 feeds banks 0 and 1 in channel 0, copy 1 banks 2, 3, 4 and 9 in channel 2, copy 2 banks
   5, 6, 10 and 11 in channel 4, and copy 3 banks 7 and 8 in channel 6.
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

Trackers and offers
~~~~~~~~~~~~~~~~~~~

Each tracker keeps its member's slot table (the fragment number, seq[15:4], of every slot), a free
bitmap, a committed bitmap, the measured delay and the counters. The realigner holds one head per
member, and each tracker offers it the member's earliest committed fragment that the pick does not
hold, in serial order of 12-bit fragment numbers. The offer leaves a tracker register and ends on
a copy register in the pick, one per member, and the heads load only from that copy. The pick's
answers go back through the two return stages.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - signal, per member
     - from
     - meaning
   * - ``offer_valid``, ``offer_slot[3:0]``, ``offer_fragment[11:0]``
     - tracker
     - earliest committed slot not held by the pick, low while a sweep after a take runs
   * - ``offer_new``
     - tracker
     - a sweep ended with a slot found, one cycle, with the offer it found
   * - ``offer_held``
     - tracker
     - a sweep after a take runs and the offer is held low
   * - ``taken``
     - pick
     - the head was loaded from the pick's copy of the offer in that cycle
   * - ``consumed``
     - pick
     - the head was played to its end or discarded as stale

Slots are taken and freed one by one. The writer sees the tracker's write slot and ring-full bit
as before. A reserve takes the write slot, and the tracker then points the write slot at the
lowest free slot. A rewind points it back at the slot just released. A consumed bit frees the
held slot. Because the writer checks a header one cycle before its reserve reaches the tracker,
the write slot changes only on a reserve, a rewind, or while the ring is full. Each slot of the
table has its own clock gate, enabled by a reserve of that slot.

A sweep reads two slots a cycle and keeps the earliest committed slot that is not held, so it covers
the 16 slots in 8 cycles. The second slot is compared with the first and with the offer at once,
and the first slot's compare selects between the two results, so the sweep takes three 12-bit
compares and only one lies on its path. We avoid a compare for every slot, which at 17
members would cost about 16 x 17 comparators.

* A take starts a fresh sweep, and the offer stays low until it ends. The taken slot is now held,
  and after a swap the old head is back among the committed slots.
* A commit starts a sweep that keeps the current offer and only replaces it with an earlier slot.
  A commit during a sweep runs one more sweep after it.
* The tracker names the slot of a take from its own offer three cycles earlier. The answer arrives
  two cycles after the pick acted, and the pick acted on a copy one cycle old. It frees the held
  slot on a consumed bit.

The pick holds for each member the head (valid, slot, fragment number), a started bit, set once
a word of the head has been played, and a copy of the member's offer (valid, slot, fragment
number). The copy is loaded from the tracker every cycle and is cleared while the member is
flushed. The long wires from the trackers therefore end on one register per member, and the pick
loop stays inside the pick.

* A head that is consumed or empty loads the copy in the same cycle.
* A valid, unstarted head is swapped for an earlier copy. The swap only waits while the head
  matches E in this pick, so it never enters the winner chain. Holding the swap off for every
  cycle in which the member's bundle is picked would starve a bundle that is picked every cycle.
* After a load the pick ignores the member's copy for three cycles. The tracker drops its offer
  at the end of the second, and the copy shows that one cycle later.

The sweep has to be short enough for one member to carry a bundle at the arrival rate, 16 words in
17 cycles, with no gap at a fragment boundary. A head is consumed by play at most once in 16
advances of its bundle's E, because between two such consumptions E has to pass every word of the
new head, a whole later fragment. At one advance a cycle that leaves 16 cycles between the load of
a head in cycle t and its consumption, and the next offer must be usable in the pick's copy by then:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - the head is consumed and the copy is loaded as the new head
   * - t + 1, t + 2
     - ``taken`` and ``consumed`` in the two return stages, the copy ignored by the pick
   * - end of t + 2
     - the tracker frees the old slot, holds the new one, starts a fresh sweep and drops its offer
   * - t + 3
     - the copy still shows the old offer and is ignored
   * - t + 3 to t + 10
     - 8 sweep steps of two slots
   * - t + 11
     - the next offer is valid in the tracker's register
   * - t + 12
     - the next offer is valid in the pick's copy and can be loaded
   * - t + 16
     - the earliest consumption of the new head

This leaves 4 cycles to spare. Return latency, the start of the sweep and the copy take 4 of the 16
cycles, so the sweep may last up to 12 cycles. One slot a cycle would need 16, and each fragment
boundary would then cost 4 cycles, 16 words in 20 cycles during a backlog, below the arrival rate.

A fragment is offered at most 32 cycles after its last word is taken on ``prx``. Its commit reaches the tracker five edges
after its last word is taken on ``prx`` (cycle c). With no sweep running, the commit's sweep finds it
by c + 8, it is in the tracker's offer in c + 9 at the latest and in the pick's copy in c + 10. A
commit during a sweep is either seen by that sweep or by the one after it, which also ends by
c + 9. A take of the previous offer in cycle c, which the tracker learns at the end of c + 2,
restarts the sweep. The fresh sweep then runs from c + 3 to c + 10, the fragment is in the
tracker's offer in c + 11 and in the pick's copy in c + 12. The pick loads or swaps it in that
cycle, so it is the member's head 18 cycles after its last word was taken. The latest case is a
take of another offer just before the sweep shows the fragment, in c + 9. The tracker learns it at
the end of c + 11, the fresh sweep runs from c + 12 to c + 19, and the fragment is in the pick's
copy in c + 21 and the member's head 27 cycles after its last word, 5 cycles inside the limit.

Two cases fall outside the 16-cycle bound: a head that turns out stale, which is consumed in its
first pick, and a swapped-in head whose first words were already declared lost. The next offer may
then still be in its fresh sweep, and the member holds no head for up to 11 cycles. Its bundle
waits only if E needs that member, and no word is lost by it. A loss by later heads needs every
active member to hold a head, and a loss by ``WAIT_LIMIT`` waits while a member that stores another
fragment is settling, which covers those 11 cycles.

Realigner states and the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bundle is idle, in start-up or playing, as the interface note defines. The pick keeps, for each
bundle, the state, the expected number E, the start-up timer, the wait counter and a stalled bit.

The scheduler chooses one bundle a cycle by round robin among the bundles that are playing, not
stalled, and whose ``tdm_out_ready`` bit is high. The choice is registered (edge 0 of the playout),
and the chosen bundle is picked one cycle later. A stalled bit is set when a pick finds no match, no
loss, no re-synchronization and no stale head. It is cleared at every offer of an active member of
the bundle, when an active member loads its offer copy into an empty head or swaps it for an
unstarted one, and when the wait counter reaches a non-zero ``WAIT_LIMIT`` while no active member
of the bundle is settling (see *The pick loop*). Each tracker flags the end of every sweep that
finds a slot (``offer_new``), which is an offer in the interface note's sense, and the pick wakes
the member's bundle from its copy of that flag. A commit behind a held head changes no head, so
without that flag nothing would wake a bundle whose awaited member has left. A load that follows a
consume in the same pick needs no wake, because that pick advanced E or discarded a stale head and
set no stall, so the wakes are taken from registers and from the loads that need no pick, and stay
off the loop. The scheduler skips stalled
bundles, so a bundle waiting for a slow member takes no cycles from the others.

The pick loop
~~~~~~~~~~~~~

The pick closes in one cycle, from the head and expected registers back to themselves, because
playout issues a read every cycle. In the pick cycle of bundle b, with every rule looking at the
heads as registered at the start of the cycle:

#. Every active member of b whose head fragment is earlier than E[15:4] marks its head stale. The
   head loads the member's offer, and the slot is returned as consumed.
#. Every active member of b compares its head fragment number with E[15:4]. The lowest-index
   match supplies word E[3:0] of its head slot and marks the head started. After word 15 the head
   loads the offer and the slot is returned.
#. With no match, when at least one active member holds a head and every head starts more than a
   non-zero ``MAX_LEAD`` words after E, the bundle returns to start-up without a flush.
#. With no match and no re-synchronization, E is declared lost when at least one active member
   exists and every active member holds a later head, or when the wait counter has reached a
   non-zero ``WAIT_LIMIT`` while step 1 discarded no head and no active member is settling. A
   head is alone when it was taken, into an empty head or in place of a consumed one, from an
   offer beside which the tracker stored no other slot that the pick does not hold
   (``offer_alone``), and until the pick's copy shows another offer or a fresh sweep with a slot
   stored. A member is settling while its head is empty and either a take lies in the last three
   cycles and the head taken was not alone, or, after those three cycles, its offer copy is valid
   or its tracker runs the fresh sweep after a take while it stores a slot that the pick does not
   hold (``offer_held``). A member that stores no other fragment cannot hold E, so it holds no loss
   back. Neither does a member whose valid copy, after those three cycles, shows the only slot
   that it stores and a fragment other than E's. The pick compares each copy with E[15:4] beside
   the heads, from registers alone.
#. Otherwise the bundle is marked stalled, and its wait counter starts, unless step 1 discarded a
   head in this pick.

On a match or a loss, E advances by one and the wait counter clears. An active member is enabled,
``rx_active``, in the bundle and not being flushed. The active and bundle masks come straight from
the configuration and flush registers, so they add only a gate level to the loop.

A stale discard must not stall the bundle. The member's offer, when there is one, becomes its head
in the same cycle, and that load does not clear a stall. If the discard did stall, a bundle whose
next fragment was already offered would wait for the next arrival or the wait limit.

We keep E + 1 for each bundle in a register beside E, so the loop holds no incrementer, only
comparators and selects. The loop's estimated depth at ss is given under
*Timing budgets*.

Start-up
~~~~~~~~

In start-up the timer starts when any active member of the bundle holds a head. When it reaches
``PLAYOUT_DELAY`` cycles, E is loaded with the first word of the earliest head among the active
members, and the bundle plays. No late check is made in start-up, so fragments that trail the
later-chosen E are kept and sorted out by the stale rule.

A re-synchronization keeps E in a start-up of its own (a floor bit for each bundle, sent to the
writer with E). The pick also takes, at every pick, the head of the lowest-index holding member, so
that after a re-synchronization it keeps a head H that leads E by more than ``MAX_LEAD``, and sends
it to the writer with E. The writer's late check goes on against the kept E, and the scan drops as
consumed any head behind it, but in both only a fragment behind H as well counts. New fragments
half the fragment space from E (a far end that restarts 2048 fragments away) lie behind E once they
pass E + 2047 fragments, and ahead of H, so the start-up keeps them. A walk that dropped a head does not start the bundle, and the next walk
waits until no active member of the bundle is settling, so that the member's next fragment is in
its head. A candidate in E's own fragment keeps E as it is, at its word. A copy whose header passed
the late check before the re-synchronization and which commits after it is therefore dropped, and
no word is played twice.

A bundle restarts when the writer asks (``LATE_LIMIT`` reached, or a fragment refused for a full
ring). A restart flushes every member whose ``MEMBER_CTRL.bundle`` names the bundle, whether or not
the member is enabled, and returns the bundle to start-up (idle when disabled). A
re-synchronization by ``MAX_LEAD`` returns to start-up without a flush and keeps E as above, so
the new E is the earliest head held at the timer's end that is not behind it. Both are counted in
``RESTARTS``.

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

The playout path from the schedule to the output register that drives the ``tdm_out`` pins on the
east edge is five registers. It is counted from the ``tdm_out_ready`` sample because the framer's
skid buffer of five words starts there (interface note, section *Playout timing*).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - registered
     - unit
   * - 0
     - scheduled bundle, from that cycle's ``tdm_out_ready`` sample
     - pick
   * - 1
     - read request: bank, address, bundle, lost flag
     - pick
   * - 2
     - address in the macro's port 1, and the playout tag
     - macro, playout
   * - 3
     - read data after the macro's half-cycle read, in the bank's capture register, the bank's own
       read flag, and the pattern select, decoded one-hot
     - each bank, playout
   * - 4
     - the two select chains, their OR and the pattern, in the output register
     - playout

The budget is used in full, so no register may be added to this path. A lost word reads no macro.
Its pattern is selected at edge 4 from the bundle's ``PATTERN`` register.

The read select is two chains, not a tree at the playout. Each bank masks its capture register
with its own read flag, which it registers at edge 3 from its bank decode, and ORs the result into
a 32-bit bus from the previous bank of its chain (``CHAIN_PREVIOUS`` in the RTL):

* Chain 0 runs north along read channel 1 through banks 0, 3, 1 and 4, and then through banks 2 and
  5 in the upper half of read channel 3. Bank 5 ends it.
* Chain 1 runs through banks 9 and 6 in the lower half of read channel 3, and then north along read
  channel 5 through banks 10, 7, 11 and 8. Bank 8 ends it.

The playout ORs the two chain ends, so 32 wires run along a read channel for each chain in it. The
chains are combinational from edge 3 to edge 4. Every link is a kept net, because synthesis
otherwise rebuilds the twelve banks' AND-OR as one tree at the playout and draws all 384 capture
wires to it.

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
* The tracker clears its bitmaps, its held slot and its offer, and ignores taken and consumed bits
  for the member.
* The pick clears the member's head and its copy of the offer, and ignores the offer.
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
   * - offer
     - tracker register, the pick's copy, head
     - 2
   * - taken and consumed bits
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

* The ``pclk`` side sees the core reset through a reset synchronizer on ``pclk`` whose two stages
  ``rst_n`` clears at once, so that even a short pulse is caught, and one more register on ``pclk``
  that hands the flag to the bridge. The synchronizer's output falls at the pin's edge, and a bridge
  register that sampled it directly could resolve differently from its neighbours when the fall met
  its edge. Through the third register every bridge register sees the flag change at one ``pclk``
  edge: raised at the first edge after ``rst_n`` falls and lowered at the third after it rises (one
  edge later when the pin changes within the first edge's setup window). An access whose
  ``apb_pready`` rises at the raising edge is served normally. The request alone also reads the
  synchronizer's output, and is raised only while that output is high, so that no request rises
  once the pin has fallen: the core's reset ends a few ``clk`` cycles after a short pulse, well
  inside a ``pclk`` period, and the core side would take a later rise of the request as a new
  access that the flag then refuses. Either value at an edge that meets the fall is safe. A request
  held back leaves the bridge idle, so the bridge takes the access again at the next edge, where the
  flag refuses it. A request raised just before the fall is still high when the core leaves reset,
  and the core side does not take it (below). For an access in progress at the raising edge, or
  taken at it, ``apb_pready`` rises at the next edge with ``apb_pslverr`` and no effect. The third
  register is set by the APB reset, so that the access taken at the bridge's first edge after that
  reset is not refused on a stale flag. When the core is in reset at that edge, ``apb_pready`` rises
  with ``apb_pslverr`` one edge later.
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
     - OR of the words of each group of units (tracker groups 0 and 1, the pick with the striper,
       the writer with the flush controller), and the configuration merge
   * - 4
     - OR of the four groups and the configuration word in ``reg_rdata``, with ``reg_done``

The trackers answer for ``DELAY_LAST``, ``DELAY_RANGE``, ``COUNTS``, ``DROPS`` and
``MEMBER_STATUS``, the pick for ``RX_STATE``, ``PLAYED``, ``LOST`` and ``RESTARTS``, the striper
for ``TX_SEQ`` and its four counters, the writer for ``RX_BAD_HEADERS`` and the flush controller for
``FLUSH_STATUS``. A unit samples its counters at edge 2. Every access, read or write, completes at
edge 4. The bus replaces about 3,300 status wires into the register file at 24 members with 11
wires out and 4 x 32 back.

The pick counts ``PLAYED``, ``LOST`` and the re-synchronizations in ``RESTARTS`` from a registered
outcome (step, loss, re-synchronization and bundle) one cycle after the pick, which keeps these
counters out of the pick loop.

Protocol model
--------------

The bonding protocol and the realigner's message pipeline are checked in Murphi at one bundle, two
members, two slots a ring, eight fragment numbers and two words a fragment. The model holds
the writer, the trackers with their offers, the taken and consumed returns in flight, the pick's one
head per member, start-up, the stale, match and loss rules, re-synchronization and member flushes.
It checks that a played word comes from a slot still held for the pick with the expected fragment,
that the tracker's held slot agrees with the pick's head once the returns have arrived, that words
leave in order and never twice, and that E never passes the sender. The model follows the offers
by sequence number as built, with one head per member that is loaded from its tracker's offer and
swapped for an earlier offer while unstarted, and the pick model checks the same offers cycle by
cycle, including the pick's copy of the offer and the bound from commit to head.

Two decisions came from writing it, and each has a switch in the model that brings back its
counterexample:

* A flush must last until every message about the member has drained. With a shorter flush, a
  descriptor sent before the flush reaches the pick after it and plays a slot of the old ring.
  The 32-cycle window implements this rule.
* A loss by later heads needs at least one active member holding a head. Without that, a bundle
  whose members hold nothing declares every number lost, E runs ahead of the sender, and every later
  fragment is late.

The model has no cycles, so a loss by the wait limit is a free choice, and the offer's bound from
commit, the stall and the schedule are left to the pick model. It also leaves out the writer's late
check (``LATE_LIMIT``), the flush on activation, the bundle-wide flush timer, reset, the scheduler
over several bundles and the protection revision. Its states and run times are in the protocol
model note.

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
patch applied to a copy of the frozen design, and it goes through the full flow in the frozen
outline with the same pins, macro placement and keep-out. The interface note (section *Protection
revision*) gives its behaviour at the ports and registers.

The base revision already has what the drop builds on. ``rx_active`` and ``tx_active`` are
separate, the active mask gates the pick and the rotation, enabled but inactive members are
measured without being stored, header bit 15 carries our receive state, header bit 14 is
reserved for marking a copy, and header bits 13 and 1:0, which the bundle tag uses, are ignored on
receive. The drop's registers use the reserved space (0x080 to 0x0FC, bundle offsets +0x2C to +0x3C
and member offset +0x18), which reads as zero in the base revision. The drop
adds no port.

How it works
~~~~~~~~~~~~

Protection acts at both ends of a member. Each end decides from what it receives whether the member
is in service, and tells the other end in header bit 15 of every packet that it sends on the
member. The receiving end stops waiting for a member out of service, and the sending end stripes
only onto members that it receives on itself and that the far end reports receiving. A member out of
the rotation still gets copies of some fragments, so both ends keep measuring it.

* A member leaves service when its loss-of-packets timer expires, because no header has come for T
  units, when one of its fragments is late, or when a copy on it is late or leads by more than
  ``MAX_LEAD``. A late fragment no longer adds to the bundle's run of late fragments. When every
  member has been removed, the bundle returns to start-up as below, which does the job of the
  ``LATE_LIMIT`` restart without a flush.
* It returns once a run of its headers, copies included, has been measured with a lead that fits
  the bundle. While the bundle has no expected number (idle or start-up) its first header is
  enough.
* A removal flushes nothing. Fragments already stored still play, and the member goes to standby
  only when its ring is empty. Standby is one more term of the active mask, so the loss rule stops
  waiting for the member.
* A member whose last header was a copy also goes to standby once its ring is empty. The far end
  sends copies only on members outside its rotation, so no data is on its way.
* The rotation needs our own service state as well as ``far_rx``. ``far_rx`` changes only when a
  header arrives, so after a failure in both directions it keeps its last value, and only our timer
  takes the member out of the rotation.
* When no member qualifies, the rotation falls back to the base rule. This brings a bundle up after
  reset, when neither end has received anything, and keeps it running when the far end reports every
  member lost.

Header bit 15 therefore says that the member is received in time, not only that packets arrive. A
member that carries only copies is still measured at both ends, and a change of its delay while it
carries no data reaches the far end's rotation before any original is put on it.

These cases show the rules at work on member m between ends A and B.

One-way failure, A to B
  B's timer on m expires. m's ring at B drains and m goes to standby, so B's realigner declares m's
  missing words lost instead of waiting. m leaves B's rotation and becomes a copy member, and B's
  next original is followed by a notification copy on m with bit 15 low. A receives it, because B
  to A works, clears ``far_rx`` and drops m from its rotation. From then on each end sends m only
  copies. At A, m stays in service but its last header is a copy, so A does not wait for it either.

Failure in both directions
  Each end's own timer removes m from its realigner and its rotation. The notifications are lost and
  not needed.

Delay change while m carries copies
  B to A has failed, so A has removed m and sends B only copies, and m is in service at B. The path
  from A to B then grows 1.5 ms longer. B's first late copy removes m, so B's bit 15 drops and stays
  low. When B to A recovers and A restores m, ``far_rx`` at A is low and A keeps m out of its
  rotation. m rejoins only once B measures copies that fit again.

Recovery
  Copies get through again. Each end measures them and restores m after a run of fitting headers.
  The change of bit 15 sends a notification, the far end sets ``far_rx``, and m rejoins the far
  end's rotation in its turn. The first original on m ends standby before the fragment can be
  offered. No ring is flushed and the expected number does not move.

Bring-up
  After reset every member is out of service and every ``far_rx`` is low, so both ends stripe in
  fallback. Each bundle is in start-up, where any header puts its member in service. The headers
  that an end sends after its first arrivals on a member carry bit 15 high, and the member joins
  the far end's rotation once such a header has arrived there.

Total outage
  Every member is removed. Once the rings are empty the bundle has no active member and returns to
  start-up, and both stripers fall back. When the paths return, the bundle starts as after reset.

Loss-of-packets timer
~~~~~~~~~~~~~~~~~~~~~

A 10-bit prescaler in the writer ticks every 1024 cycles, 1024 x 9.30 ns = 9.5232 us. Each
tracker holds a 12-bit down counter and a running bit. The header event carries the ``LOP_TIME`` of
the header's bundle, and the tracker loads it one edge after the event, two edges after the header
was taken on ``prx``. A load wins over a tick in the same cycle. The first tick comes within 1024
cycles of the load, T ticks bring the count to zero and the next one expires it. The expiry
therefore falls between T x 1024 + 3 and (T + 1) x 1024 + 2 cycles after the header's transfer.

The interface note states this by the gap between two headers. A header that follows the previous
one within T x 1024 cycles loads its tracker at most T x 1024 + 2 cycles after the previous header,
before the earliest expiry. A tick that reaches the tracker in the two cycles between a header's
transfer and its load can still expire the timer, but only when the gap is above T x 1024 + 1
cycles, which the note leaves free. A gap of (T + 1) x 1024 + 4 cycles or more leaves two cycles
for the service state to reach the writer before the late header is checked.

A write of ``LOP_TIME`` loads the timers too. The register file tells the writer, whose copy of the
bundle's ``LOP_TIME`` changes in the same cycle, and the writer puts a load event (valid, bundle
and T, 15 wires) on its own registered bus to the trackers, beside the header event bus and with
the same latency. Each tracker whose member is enabled, names that bundle and is not flushing loads
T. A header checked before the writer's copy changed carries the old T and reaches its tracker
before the load event, so the timer always ends with the new T. Without this load, a member that
fell silent while T was 0, or before T was lowered, would keep a stopped or longer timer, because
no header comes to reload it.

The unit follows from the gaps between headers. A ring of 16 fragments covers 4 ms at the rates we
sell, so a member in the rotation receives a fragment about every 250 us, and a detection time of a
few gaps is about 1 ms (T = 105, 1.0 ms). The 12-bit field reaches 4095 units (39.0 ms), which
serves bundles about ten times slower. One unit is under 4% of the 250 us gap, so the removal time
is known closely enough, and the shared prescaler saves ten flops in each member against a counter
of cycles.

With ``WAIT_LIMIT`` within the word period (see *Waiting for a failed member* below), the bundle no
longer stalls for the whole detection time, the other rings drain as usual, and T is bounded above
only by the originals that a longer detection loses. With ``WAIT_LIMIT`` at 0, which the interface
note excludes for protected bundles, the bundle stalls until the expiry and the other rings must
hold the stall. (T + 1) x 1024 + ``PLAYOUT_DELAY`` must then stay below 16 x N x P. At
N x P = 26,875 cycles (250 us) that is 430,000 cycles, so T is at most 418 less
``PLAYOUT_DELAY`` / 1024.

Loading T with each header, rather than comparing the count with the live register, spares each
tracker a four-way select and a 12-bit comparator. The load event for a write costs a 2-bit compare
and a second load source in each tracker instead.

At the limits of the field:

* T = 0 stops the timer at the member's next header or at once after a write. Removal then comes
  only from late fragments and copies, and restoration and standby still work. The far end keeps
  striping onto a failed member, and its words are declared lost by ``WAIT_LIMIT`` until software
  acts.
* T = 1 removes a member after 9.5 to 19.1 us of silence. It suits only bundles whose members,
  copy members included, receive a header at least every 1024 cycles, which needs both N x P and
  K x P below 1024 cycles (P the far end's time between bursts of the bundle).
* T = 4095 waits 39.0 ms, during which a one-way failure costs the far end's originals on the
  member. It serves slow bundles only.

Restoration test
~~~~~~~~~~~~~~~~

A member fits the bundle when its fragments reach the realigner before the expected number does,
and never lead it so far that the realigner could take them for a reason to re-synchronize. In the
terms that the trackers already measure, that is a lead in ``DELAY_LAST`` at or above the least lead
in ``RESTORE`` and at or below ``MAX_LEAD``.

The least lead covers the time from the measurement to the offer. The lead is measured at the
header check with the writer's expected number, which may be four cycles old. The payload follows
in 16 cycles, the commit leaves the writer three edges after the last word is checked, the tracker
sets the arrival bit one edge later, and the fragment is offered at most 24 cycles after the commit.
That is 44 cycles from the check to the offer, and 48 with the old expected number, in which a
bundle plays at most one word a cycle. The reset value of 48 words therefore covers every rate. At
the rates we sell a bundle plays less than one word in 48 cycles, so software may set it lower.

``PLAYOUT_DELAY`` decides where the members' leads lie. Start-up takes the expected number from the
earliest fragment ``PLAYOUT_DELAY`` cycles after the first one arrived, so the fastest member leads
by about the words played in ``PLAYOUT_DELAY`` cycles, and a member slower by the whole playout
delay leads by about zero. A member that fits is thus no slower than the slowest member that the
playout delay covers, less the least lead.

The upper bound is ``MAX_LEAD`` because a member that leads by more could, while the other members
briefly hold nothing, be the only holder of a head and make the bundle re-synchronize. With
``MAX_LEAD`` at 0 there is no upper bound, and a member whose lead exceeds what its ring can hold
could be restored and fill its ring. So with ``MAX_LEAD`` at 0 no header fits while the bundle
plays, and a protected bundle must set it.

A copy on a member in service is tested against the late rule and ``MAX_LEAD`` only. The late rule
is what removes an original, so a copy removes the member when an original on the same path would
have been late, apart from the copy's own lag (see *Copies*). Testing it against the least lead too would
remove a slow member that plays in time, and it could then never be restored. The gap between the
late rule and the least lead keeps a member from being removed and restored in turn by small
changes of its delay. Removing a member that carries copies costs nothing, because the far end
sends copies only on members outside its rotation, and the bit 15 that follows keeps the far end
from putting originals on a direction that no longer fits.

A run of ``RESTORE`` count headers (4 after reset) guards against a single measurement that happens
to fit. Copies come every K originals, so a member removed at both ends is restored after about
count x K bursts of the far end, 64 at the reset values.

Copies
~~~~~~

A copy carries its original's payload. A base revision at the far end ignores bit 14 and stores the
copy as an ordinary fragment. With the pattern as payload, a copy on a member of lower index than
the original's would then supply the words, and the far end would play the pattern with
``tdm_out_lost`` low. The copy buffer that this takes is the largest single cost of the drop (see
*Area*).

Notifications shorten the time for which the far end keeps striping onto a member that we have
removed, from up to K bursts to one. They are sent in fallback too, because a removal can put the
rotation into fallback, where m may wait N bursts for its turn. A notification is not repeated. A
lost one leaves the far end striping onto m until our next periodic copy on m, K bursts later, and
the interface note's loss bound includes this. Repeating it until the far end confirms would need
bit 15 echoed in its headers, which the header has no field for.

Each copy's bit 15 is taken from the member state when its own header starts, not with the
original. A copy train lasts up to 17 x (``MEMBERS`` - 1) cycles, so a removal can come between the
original and a later copy, and a bit taken at the original would report the old state and clear
the notification with it. The pending notification is cleared by the header that carries the bit
from the same register, so a header that still carries the old bit leaves it pending. The members
to copy onto are latched with the original and every latched copy is sent, which keeps the copy
sequence free of the member state and matches the move rule.

K = 0 sends no periodic copy, so a member removed at both ends hears only the notifications, one
for each change of bit 15. A run of more than one, or a lost notification, then never completes,
and the member returns only through start-up. The interface note therefore requires K of 1 to 255
in a protected bundle. Every original that reaches K is a copy point and restarts the count, with or
without copy members, so ``TX_COPIES`` follows from the originals sent alone.

Each copy costs 17 words of ``ptx``. With R copy members, periodic copies add R / K to the bundle's
transmit load, 12.5% at the reset K of 16 with two copy members. The framer sees each copy as 17
cycles of ``tdm_in_ready`` low. A copy leaves after its original and the copies of lower index, so
its lead at the far end reads low by the words played in up to 17 x (``MEMBERS`` - 1) cycles. That
makes the late test and the least lead stricter for a copy and ``MAX_LEAD`` looser, by up to 2
words at 512k words a second with 17 members (272 cycles at 210 cycles a word). The interface note
asks for that margin between ``MAX_LEAD`` and the greatest lead.

Bundle tag
~~~~~~~~~~

The header names the member but not the bundle, so a member moved to another bundle at one end
only carries one circuit's numbers into the other. Measured against a foreign expected number its
leads are arbitrary, and those that fit could restore the member, which would then play another
circuit's words with ``tdm_out_lost`` low, or set the expected number of a bundle in start-up. The
base revision has the same hazard, but restoration makes it lasting.

A bundle with protection on therefore sends a 2-bit tag from ``PROT_CTRL`` bits 5:4 in header
bits 1:0, with bit 13 set, and the header check refuses a flagged header whose tag differs from the
member's bundle's. The tag resets to the bundle's number. It is a setting rather than the number
itself because the two ends need not number a circuit alike. A base far end, or one with protection
off in the bundle, sends bit 13 low and is not checked, and the interface note lists this as a
limit. The check costs a 2-bit select and compare in the writer, and three bits of header select
in the striper.

Time to act
~~~~~~~~~~~

The failure of one direction, A to B, costs the originals that A sends on m until a notification
from B reaches it. The chain runs through both chips:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - step
     - cycles
     - registers
   * - B's last header on m to the expiry
     - (T + 1) x 1024 + 2
     - header event, timer load, ticks
   * - expiry to B's rotation and header state
     - 4
     - service register, two stages east, member state, rotation
   * - to B's next burst
     - P_B
     - the framer
   * - behind the original and lower-index copies
     - 17 x (M - 1)
     - the striper
   * - striper to the ``ptx`` pins
     - 36, and Q_B
     - three stages, 31 words ahead in the FIFO, port register
   * - network
     - D_BA
     -
   * - A's ``prx`` to its rotation
     - 6
     - header event, ``far_rx``, two stages east, member state, rotation

With M members the on-chip steps add up to (T + 1) x 1024 + 17 x M + 31 cycles. The interface note
allows 4 cycles for the expiry and 8 for each striper's update, and gives
(T + 1) x 1024 + 17 x M + 39. With the network delay D_AB from the failure to B's last header, that
is the window in which A's originals on m are lost. Each notification lost on the way adds K x P_B.

For example, take 17 members and T = 105. The timer term is 106 x 1024 = 108,544 cycles
(1.009 ms), and the rest of the chip's share is 328 cycles (3.1 us). For a bundle of eight members
at 64k words a second each, a burst every 31.25 us and one on m every 250 us, with 2 ms of network
delay each way, the window is about 5.04 ms and A loses at most 21 originals (336 words). A lost
notification adds 16 x 31.25 us = 0.5 ms, two more originals. When both directions fail, A's own
timer acts after D_BA + 1.01 ms, and at most 13 originals are lost. The network delay, not the
timer, sets the cost of a one-way failure.

Waiting for a failed member
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until a failed member is removed and its ring is empty, it is active and holds no head, so the loss
rule by later heads never fires for its missing words. Only the wait counter ends those picks. The
framer keeps five words of skid and takes a bundle's words at the circuit's rate, and the playout
delay lies in the rings, behind the missing word, where a stall cannot use it. Every word must
therefore leave within one word period V of the previous word of its bundle, or the framer runs dry.

Two words of a bundle leave at most ``WAIT_LIMIT`` + 10 cycles apart while its ready bit stays
high:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - from a pick to the bundle's next schedule, behind up to three other bundles, and its pick
     - 4
   * - the wait, counted from that pick's stall
     - ``WAIT_LIMIT``
   * - stalled bit and wait counter registers
     - 2
   * - from the cleared stall to the next schedule and the pick that declares the word lost
     - 4

A failed member holds nothing and has no offer coming, so it never settles and holds no loss
off. Neither does a member that discards a stale fragment while, as far as its offers show, it
stores nothing else that could be the awaited word, and the pick that discards it declares the
word lost.

So a protected bundle needs ``WAIT_LIMIT`` from 1 to V - 10, which is 200 cycles at 512k words a
second (V = 210) and 60 cycles at 24 members of 64k words a second each (V = 70). The bound in
*Limits* below for a member that holds nothing is the same rule at full size.

With ``WAIT_LIMIT`` at 0 the bundle stalls on m's first missing word until m enters standby. The
stall starts no sooner than one gap N x P after m's last header and ends up to (T + 1) x 1024 + 12
cycles after it. At T = 105 and the example rates that is up to 108,556 - 26,875, about 81,700
cycles (0.76 ms), in which the framer misses about 389 words. The sequence accounting shows no
extra lost word, so only a framer model with a fixed drain rate finds this.

Implementation
~~~~~~~~~~~~~~

Member writer
  Selects the header's bundle's ``PROT_CTRL``, ``LOP_TIME``, ``RESTORE`` and ``MAX_LEAD`` as it
  selects ``LATE_LIMIT``. Tests the lead that it already forms against both bounds, and refuses a
  flagged header whose tag differs from the bundle's. Looks up the member's service state in a
  vector from the trackers, as it looks up ``ring_full``, but takes the state that each tracker
  will register at the coming edge rather than its register (see *As built*). A copy reserves no
  slot. For a member out
  of service the late check adds the fit test, and refusals ask for no restart. For a copy on a
  member in service it forms a removal bit from the late check and ``MAX_LEAD``. With protection
  on, late fragments leave the run of late fragments alone. The header event gains the copy bit,
  the fit bit, the copy's removal bit, the protection bit, T and the count (20 bits). On a write of
  a bundle's ``LOP_TIME`` the writer sends the load event described under *Loss-of-packets timer*.
  The writer also holds the prescaler and answers ``PROT_SERVICE`` and ``PROT_EVENTS`` from the
  trackers' removal and restoration pulses, counting two removals of one member in one cycle once.

Member trackers
  Each holds the timer, the service state, the run, the copy bit and a registered standby bit, and
  answers ``PROT_STATUS``. A late drop of its member while in service, or a copy with the removal
  bit, removes it. The timer loads from the header event or from the load event, and takes the
  header event when both come in one cycle, since both then carry the new T. Standby is formed from
  the service state, the copy bit and a zero occupancy, and only while the member's bundle has
  protection on. The top selects that bit for each member from ``PROT_CTRL`` by its bundle, into a
  register.

Striper
  The service state and ``far_rx`` of each member cross the band east through two register stages.
  The striper forms each bundle's rotation from them and its member state, and selects the base set
  when the rotation is empty. It keeps the copy members, the pending notifications (from the change
  of copy membership and of bit 15) and each bundle's count of originals, which every copy point
  clears. When an original is to be copied, its 16 payload words are shifted into a 16 x 32 copy
  buffer as they leave, and each copy shifts them once round (see *As built*). After the original's
  last word the striper
  sends the copies from a latched mask of members, lowest index first, each a header with the
  latched sequence number and tag, the member's current bit 15 and the buffer's words. A header
  clears its member's pending notification, and a new cause in the same cycle sets it again, so no
  header clears a notification whose bit it does not carry. With protection on, every header
  carries bit 13 and the bundle's tag. It answers ``TX_COPIES`` and ``PROT_ROTATION``.

Realigner pick
  The standby bits cross the band through two register stages, as the consumed bits do, into
  registers at the pick. They join the AND that forms the active mask with ``enable``, ``rx_active``
  and the flush bits. A rising standby bit clears its bundle's stalled bit, as a descriptor does. A
  registered check per bundle returns a playing bundle with protection on to start-up when none of
  its members is active, and counts it with the re-synchronizations in ``RESTARTS``.

Registers
  Four words per bundle behind their own clock gates, read back by the configuration path. A write
  of ``LOP_TIME`` also pulses a strobe to the writer. The trackers, the writer and the striper
  answer the status words over the status bus.

The pick loop gains one input to the AND that forms the active mask. Like the flush bits, the
standby bits are registers that settle at the start of the cycle, so the mask is ready while the
compares run and the loop keeps the 17 levels and the budget given under *Timing budgets*. The
protection logic adds no register to the playout path.

The band gains 17 standby wires and 34 wires of service state and ``far_rx`` in the east direction,
each in two register stages, against about 830 met3 tracks through the band. In the west strip the
header event bus to the trackers gains 20 wires, and the load event bus adds 15.

Area
~~~~

The estimates are at the frozen 17 members, in synthesized cells, with area at 31.3 um2 for a scan
flop with reset, 26.3 um2 without, 26.3 um2 for a four-way select and about 6 um2 for other cells.

.. list-table::
   :header-rows: 1
   :widths: 18 46 8 10 18

   * - unit
     - adds
     - flops
     - cells
     - area (um2)
   * - member trackers
     - timer with its second load source and bundle compare, service state, run, copy bit and
       standby in each of 17, ``PROT_STATUS``
     - 340
     - 1,800
     - 19,600
   * - member writer
     - setting selects, fit test, copy removal test, tag check, out-of-service rules, longer header
       event, load event and its stage, prescaler, event counters
     - 95
     - 470
     - 5,200
   * - striper
     - state stages, rotation and fallback, copy members and notifications, counts of originals,
       copy buffer (512 flops), copy sequence, tag in the header, counters
     - 740
     - 1,660
     - 29,600
   * - realigner pick
     - standby stages and term, stall clear, return to start-up
     - 55
     - 250
     - 2,900
   * - registers
     - four words per bundle with the tags, clock gates, read-back, ``LOP_TIME`` strobe
     - 188
     - 470
     - 7,700
   * - total
     -
     - 1,418
     - 4,650
     - 65,000

That is 7.2% more than the 64.6k cells that synthesis gave at 17 members (r07). The fixes after the
plan's review add about 400 cells and 3,400 um2, mostly the second load source of each timer. In
r01 placement added about 19% of area to the scan-swapped netlist, mostly buffers on long nets. The
drop's logic is mostly local to its units, so we take 10 to 19%, which adds 0.072 to 0.077 mm2 to
the 0.822 mm2 of r72. That is about 9% more cell area, 0.894 to 0.899 mm2 or 57.5% to 57.9% of the
1.554 mm2 free, against the requirements' 8% and the 57% target. The margin is gone at the upper
end, so the first synthesis of the patch decides whether the target holds. The timers' second load
source is the first saving to look at, since a header event slot for the load would remove it at
the cost of a rule for the order of the two.

The synthesis of the drop at 17 members, against the base revision's RTL at the same settings,
gave these figures. Synthesis optimizes across the module borders, and logic that it moves out of
a unit is counted at the top, so the pick and the top are given together.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - unit
     - cells, base
     - cells, drop
     - area, base (um2)
     - area, drop (um2)
     - added area (um2)
   * - member trackers
     - 22,984
     - 25,298
     - 254,872
     - 277,354
     - 22,482
   * - striper
     - 2,105
     - 4,134
     - 21,653
     - 43,733
     - 22,080
   * - member writer
     - 1,547
     - 2,358
     - 15,305
     - 22,343
     - 7,038
   * - registers
     - 2,347
     - 2,669
     - 37,089
     - 42,854
     - 5,764
   * - realigner pick and top
     - 9,395
     - 10,320
     - 78,904
     - 84,385
     - 5,480
   * - band stages (service, standby, member protection)
     - 0
     - 156
     - 0
     - 3,269
     - 3,269
   * - other units
     - 28,745
     - 28,718
     - 3,652,863
     - 3,652,744
     - -119
   * - total
     - 67,123
     - 73,653
     - 4,060,687
     - 4,126,681
     - 65,994

The drop adds 1,429 flops against the 1,418 estimated, and 66.0k um2 of cell area against 65k, which
is 10.2% of the base revision's 646.2k um2 of standard cells. The cell count rises 9.7% rather than
7.2%, because synthesis builds the added logic from smaller cells than the estimate's 6 um2, so the
area and not the count is the figure to hold against the outline. With the same 10 to 19% for
placement, the drop adds 0.073 to 0.079 mm2 to r72, which gives 0.895 to 0.901 mm2 or 57.6% to 57.9%
of the free area, against the estimate's 57.5% to 57.9%. Placement decides where in that range the
drop lands.

The copy buffer is built as a shift register, which took 3.6k um2 and 351 cells off the first
synthesis of the patch (4,130,244 um2 and 74,004 cells). We kept the timers' second load source.
A header event slot for the load would save about 12 select cells in each tracker, about 1.5k um2
in all, but a load that waits for a cycle without a header event can be held back for as long as
one-word packets arrive back to back, and the interface note promises the load within 8 cycles.

As built
~~~~~~~~

The patch follows the units above. These notes give what the plan left to the RTL, the two places
where it differs from the plan, and the latencies that the interface note promises.

* Registers. ``PROT_CTRL``, ``LOP_TIME``, ``COPY_INTERVAL`` and ``RESTORE`` sit behind one clock
  gate each. Fields whose reset value is not zero (the tag, K and ``RESTORE``) are held as their
  difference from that value, as ``PATTERN`` is, so every flop resets to zero. ``lop_write`` is high
  in the cycle in which the new ``LOP_TIME`` first shows, and ``CAPS`` bits 31:24 read 1.
* Member writer. The service lookup takes each tracker's next state (``service_next``), not its
  register. A one-word packet is an accepted header, and the header after it can be checked in the
  next cycle, one edge before the tracker has registered the first header's outcome. With the
  registered state that header would be handled as if the first had not come, so a member removed
  by a late one-word packet would store its next fragment without the fit test. The lookup path
  runs from the event registers through the tracker's service logic and the 17-way select, and the
  synthesis estimate keeps it off the 20 worst paths.
* ``PROT_EVENTS``. The writer adds the number of removal pulses in a cycle, because one tick can
  expire several members at once. Two removals of one member never meet in a cycle here, since a
  late header also loads the timer and a load wins over the tick.
* Member trackers. A header with protection off, or while the writer sees the bundle idle or in
  start-up, puts the member in service and counts nothing. The run is held at zero whenever the
  member's bundle has protection off or is not playing. While protection is off a timer that
  reaches zero keeps running at zero, so it expires at the first tick after protection is on.
* Striper. Bit 15 is formed from ``enable``, ``rx_active``, the service state and the top's
  register of each member's protection bit. The original's header bit 15 still comes from the
  rotation's register, as in the base revision, and each member's bit 15 is registered as the bit
  that its next header carries. A
  copy's header takes that same register, so every header carries the bit that the notification
  logic compares against. The count of originals runs whether or not protection is on, and only a
  protected bundle outside fallback has copy points.
* Copy buffer. The 16 words shift in as the original leaves, and each copy reads the last row and
  shifts it round to the first, so after 16 words the buffer is back in order for the next copy. One
  clock gate and a 32-bit select replace 16 row gates and a 16-way select of 32 bits. Every flop of
  the buffer is clocked on each word of a copied original and of its copies, which costs little
  power because copies are a small share of the traffic.
* Realigner pick. The standby bits reach a register at the pick, ``standby_held``, which joins
  ``enable``, ``rx_active`` and the flush bits in the active mask. A bit that rises at the input of
  that register clears its bundle's stalled bit on the edge on which the mask changes. The empty
  check registers the absence of an active member per bundle, and a playing bundle with protection
  on leaves for start-up on the next edge.

The pick loop's only new term is ``~standby_held`` in the active mask, one more input to an AND of
registers. Yet the loop runs through it, and at the default synthesis effort the estimate for the
finished patch missed the 9.30 ns clock by 0.009 ns, against 0.08 ns to spare for the base revision,
with the pick's far bound as the worst path. The drop is therefore synthesized at high effort (see
*In layout*).

The latencies below count edges of ``clk``. Edge 0 is the one on which the header is taken on
``prx``, or for a register write the one that registers ``reg_valid``, as under *Configuration and
the APB bridge*.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - step
     - edges
     - interface note
   * - header event, and removal, restoration or return to service in the tracker
     - 1, 2
     -
   * - timer loaded by a header
     - 2
     - expiry within T x 1024 + 3 to (T + 1) x 1024 + 2 cycles
   * - ``LOP_TIME`` write: strobe, register, load event, timers loaded
     - 1, 2, 3, 4, the last with ``reg_done``
     - within 8 cycles of the write's completion
   * - a later header checked with the new service state
     - from the cycle after edge 1
     - the state before that header
   * - service state and ``far_rx`` at the striper, rotation and bit 15 registered
     - 4, 5
     - 8 cycles
   * - expiry to the striper's rotation and bit 15
     - 3 after the expiry's edge
     - 8 cycles
   * - standby condition registered, standby bit, two band stages, pick register
     - c, c + 1, c + 3, c + 4
     - 8 cycles
   * - no active member at the pick to start-up
     - 2 after the pick register
     - 8 cycles
   * - copy targets and copy point
     - the original's header
     -
   * - first copy header
     - the cycle after the original's last word
     - at once

The base testbench's runs all pass on the drop except the register map run, which expects zero in
the offsets that the drop now fills. The protection testbench, written from the interface note,
covers removal, copies and restoration (see the testbench note, *Protection revision*).

In layout
~~~~~~~~~

The drop runs the base's flow. Its floorplan is read from the base layout, not set again: the
outline, keep-out, bank places and the channel guides' boxes from the base's floorplan database,
and the pins from its placement database. The floorplan check compares banks, blockages, outline
and pins with the base's placed DEF, and sign-off's frozen check compares pins, pin order and
outline with the base's final DEF. Four settings differed from release 1.1's base, found in runs
r87 to r99 (see the run record of the protection revision's layout). Release 1.2 gave them to the
base as well (run record r105 to r116), together with the routed input-port buffer step.

* The channel guides allow 50% of cells in the read channels and 40% in the others, against the
  base's 30% and 20%. At the base's densities the band was too full: the placer packed it and the
  first global route left 2,479 gcell edges short of free tracks. With the channels taking more of
  the logic, none is short.
* The clock tree's sink clusters hold at most 12 sinks within 60 um. In the fuller rows the tree
  builder otherwise made clusters of up to 29 sinks and a tree 19 levels deep, 0.8 ns later than
  the base's, and the port budgets and the test modes' reset bound follow the tree's latency.
* The test-mode reset bypass mux is fixed at the top of channel 3, which carries ``rst_n`` north from
  its pin, over the middle of the register field. Left to the placer it sat at the band's west end,
  and ``rst_n`` ran there and back to the banks' flops.
* The netlist is synthesized at high effort, which meets the estimate with 0.13 ns to spare and
  has 72,032 cells, 2,277 fewer than at the default effort.

Two settings of release 1.2's base stay out of the drop, so that its layout stays release 1.1's:
the row trimmed under the keep-out's obstructions (see *Outline and keep-out*), which moved the
drop's placement and left 36 gcell edges short (r108), and the base's second functional ECO pass.

Placed, the drop fills 58.2% of the free area (903,638 of 1,553,928 um2), against 53.5% for release
1.1's base and 53.2% for release 1.2's.

Spare cells and metal revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop's base layers go to masks, so a change after them must be made in metal. Its layout
therefore holds spare cells and a metal revision field, and metal revision 1 is made that way
(*Metal revision 1* below).

Each spare group holds a two-input NAND, NOR, AND and OR, an inverter, a 2:1 mux, an a21oi, an
o21ai, an XOR, a buf_1 and a buf_4, two diode cells and its own conb_1 tie, and every fourth group
also a scan flop with reset (sdfrtp_1). The inputs are tied to the group's LO output, the outputs
and the diodes' pins are left open, and the flops are off the clock tree and outside the scan
chains. ``flow/spares.tcl`` places 56 groups before global placement, on a grid of 17 columns by 4
rows over the logic band (162.9 by 136.8 um), less the 12 places under the keep-out, and fixes
them. Every point of the band then lies within 106 um of a group. The channels beside the banks
get none, because their rows lie under the channel guides' soft blockages, and the gap rows and
the south channel, which hold 1.4% of the cells, lie up to 1,490 um from a group. The spares are
named ``spare_gNN_KIND``, are dont_touch and fixed, and take 798 cells and 4,572 um2.

The count follows from the drop's utilization goal of at most 60% of the free area (932,357 um2),
which sign-off's cell area counts with the spares. Release 1.1's drop stood at 921,530 um2, so 56
groups of about 80 um2 leave about 6,000 um2 for both routed ECO passes. The pitch follows from
the distance a spare may sit from the logic it joins. A spare gate 100 um away adds about 1.0 ns
at the slow corner (a spare or2_1 that drove 97 um of wire back to its load took 1.017 ns in
r127), so a join needs 1.5 ns of setup slack, and a group within about 115 um of every gate keeps
that cost bounded at 9.30 ns.

``CAPS`` bits 15:12 read the metal revision. Each bit is an and2_1 of one output of its own conb_1
and the ``CAPS`` word select, instantiated in ``pwb_metal_revision``, so synthesis keeps a gate
that it cannot fold, and a read of any other register is not affected. Metal revision 0 takes the
LO output. ``flow/revision_ties.tcl`` marks the eight cells dont_touch before the flow's tie
repair, which would otherwise replace each tie cell by a new one. A change of the gate's A pin
from LO to HI, in met1 and its vias, sets the bit.

Metal revision 1
~~~~~~~~~~~~~~~~

Metal revision 1 ends every bundle's stall when the core acknowledges an APB write
(``write_acknowledge``, the acknowledge flop ANDed with ``reg_write``), so that a bundle that
waits for a member that a write has flushed is picked again by the rules (interface note, section
*Metal revisions*). In the RTL the wake joins the stall flop's clear terms, off the pick loop. The
RTL and testbench changes are ``eco/pwb_prot_m1_rtl.patch`` and ``eco/pwb_prot_m1_tb.patch``.

``flow/metal_eco.tcl`` makes the change on the drop's final database. A spare and2 beside the
acknowledge and write flops forms the wake, and a spare buf_4 of the same group drives it across
the band. The pick loop leaves the stall flops' D inputs under 0.5 ns of slack, so each join of
D & ~wake is pushed back through gates that drive only that path, by the gate's function, until
each join lies on an input with at least 1.5 ns of slack. A join is a spare OR with the wake, a
spare AND with its complement (from a spare inverter), or a spare mux that the wake switches to
the group's tie. The revision's tie is turned over by moving one pin. The touched nets are routed
again, antennas are cured with metal bridges or spare diodes, and the script fails if any cell
was added, removed, moved or resized.

Model check
~~~~~~~~~~~

Before the patch's RTL is written, a third Murphi model checks the protection rules between two
ends, at one bundle and two members, with each direction of each member able to fail and recover
on its own. Each working direction also carries a flag for whether its delay fits, which may change
at any time, so that a member carrying only copies can change its delay. Fragments are whole units,
an expiry is a free choice after a silence, and each realigner is reduced to the active mask, the
loss rule and the return to start-up. Copies are latched with their original and sent later, with
bit 15 taken at their own header, so a removal can fall between the two. The model runs at K = 1
and K = 2, and once at K = 0.

It checks that no removal or restoration discards a stored fragment, that no copy is played, that
no state deadlocks, that an end puts a member in its rotation only while the far end's last
measurement of that direction fits, and that from every state in which both directions of a member
work and fit, a state with the member in service and in the rotation at both ends can be reached.
At K = 0 that last property is expected to fail, since a member removed at both ends gets no
periodic copy. Each counterexample becomes a test of the protection revision's testbench.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` enters on the east edge at y = 1578 to 1582 um, just below the keep-out, and the clock tree
step builds the tree from that pin. The farthest sinks are the clock pins of the lower bank row at
the west end. Port 1's clock of bank 0 lies about 2.32 mm west and 1.54 mm south of the pin, 3.9 mm
of Manhattan distance. The west-edge port registers lie about 2.8 mm away. ``pclk`` enters at the
foot of channel 0 on the south edge and clocks only the ``pclk`` side of the APB bridge.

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
after the floorplan, and the chains are stitched by location after global placement. The flops are
ordered along a serpentine over 100 um bands of the die, from the south, and the order is cut into
eight equal chains, so each chain covers a compact stretch of the die. The RTL holds the scan ports
with ``scan_out`` tied low until then. No chain ends on the first stage of a synchronizer, to keep a
metastable stage off a ``scan_out`` pin.

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind a wrapper, with ``scan_en`` on the test
input so that every gated flop shifts. They gate:

* The trackers' slot tables, one gate per slot, enabled by a reservation of that slot.
* The hasher's stages, enabled when a key moves into the stage.
* The configuration registers, enabled by an APB write to them.

Synchronizers, reset synchronizers, clock gates, the clock mux and the SRAMs each sit behind a
wrapper, so the netlist can be checked and retargeted at one place.

Floorplan
---------

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is 2780 x 1983 um (5.51 mm2, 1.40 to 1), and the core runs from (5.52, 5.44) to (2774.48,
1977.56) um. This outline is frozen with the RTL (see *Utilization and MEMBERS*). The keep-out for
the SoC PLL takes the north-east corner, a quarter of the width by a fifth of the height, so it
covers x >= 2085 um and y >= 1586.4 um (695 x 396.6 um). It holds no cells
and no routing below met5. The floorplan script puts a placement blockage over it and routing
obstructions on li1 to met4 that reach 1 um further west and south, because the grid's met4 straps
end a little past an obstruction's edge. Cell rows that enter the obstructions end at their west
edge, 1 um short of x = 2085 um, because the rails run a little past the last site. Since release
1.2 that includes, in the base revision, the row from y = 1583.04 to 1585.76 um, whose top 0.36 um lies under the
obstructions' south edge at y = 1585.4 um: the router could reach the pins of cells near its top
only through the obstructions, and left 8 violations there in run r105.

The bank field sets the width. Six columns of turned banks, 416.54 um wide each, and seven channels
of about 40 um give 40.02 + 6 x 416.54 + 5 x 39.78 + 41.84 = 2780 um. The field is
29.92 + 2 x 683.1 + 24.1 = 1420.2 um tall, or 1430.2 um to the top of the upper halos. The
keep-out's south edge at 0.8 H must clear that, so H >= 1788 um. At H = 1983 um the keep-out stands
156.2 um above the halos and the whole field lies south of it, so the keep-out does not limit where
a column may stand. The height above the field is the logic band, and it follows from utilization
(see *Utilization and MEMBERS*).

Bank field
~~~~~~~~~~

The twelve banks stand in six columns of two, turned so that their long edges, which carry the data
pins, run north to south and face vertical channels. R270 puts port 0 (write) on the west edge and
port 1 (read) on the east edge, and R90 does the reverse. The columns alternate, so each channel
serves the same port of the two columns beside it. Channels 0, 2, 4 and 6 are write channels and
channels 1, 3 and 5 are read channels.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - orientation
     - bank at y = 29.92 um
     - bank at y = 737.12 um
     - port 0 faces
     - port 1 faces
   * - 1
     - 40.02
     - R270
     - 0
     - 1
     - channel 0
     - channel 1
   * - 2
     - 496.34
     - R90
     - 3
     - 4
     - channel 2
     - channel 1
   * - 3
     - 952.66
     - R270
     - 9
     - 2
     - channel 2
     - channel 3
   * - 4
     - 1408.98
     - R90
     - 6
     - 5
     - channel 4
     - channel 3
   * - 5
     - 1865.30
     - R270
     - 10
     - 11
     - channel 4
     - channel 5
   * - 6
     - 2321.62
     - R90
     - 7
     - 8
     - channel 6
     - channel 5

Every origin sits on the 0.46 um site pitch in x and the 2.72 um row height in y. The columns stand
456.32 um apart (992 sites), which leaves 39.78 um between them. The rows stand 707.2 um apart (260
rows, and 26 met5 pitches, see *Power grid*), which leaves a gap of 24.1 um between the rows. The
macros are fixed, with 10 um halos on every side. The floorplan check in CI holds each bank to its
column, orientation, grid and fixed status, its halo clear of the keep-out, the row pitch to whole
met5 pitches, and every channel to within 6 um of 40 um.

Channels and the logic band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - x (um), macro to macro
     - width (um)
     - serves
     - banks
     - pins at its foot
   * - 0
     - 0 to 40.02
     - 40.02
     - port 0
     - 0, 1
     - APB control, ``pclk``, ``presetn``
   * - 1
     - 456.56 to 496.34
     - 39.78
     - port 1
     - 0, 1, 3, 4
     - ``apb_pwdata``
   * - 2
     - 912.88 to 952.66
     - 39.78
     - port 0
     - 2, 3, 4, 9
     - ``apb_prdata``
   * - 3
     - 1369.20 to 1408.98
     - 39.78
     - port 1
     - 2, 5, 6, 9
     - ``rst_n``, test
   * - 4
     - 1825.52 to 1865.30
     - 39.78
     - port 0
     - 5, 6, 10, 11
     -
   * - 5
     - 2281.84 to 2321.62
     - 39.78
     - port 1
     - 7, 8, 10, 11
     -
   * - 6
     - 2738.16 to 2780
     - 41.84
     - port 0
     - 7, 8
     -

The halos leave 19.78 um of every inner channel for cell rows, 24.5 um of channel 0 and 26.3 um of
channel 6 inside the core. Each channel opens north into the logic band, so no unit is cut off from
another by the macros, and the buses between units run in the band rather than in the channels.

The channels are joined by three horizontal passages:

* The south strip, 29.92 um from the die's edge to the lower row. It holds five cell rows under
  every column, below the halos.
* The row gap, 24.1 um between the rows. The halos leave 4.1 um of it, and the rows are cut clear
  of the halos, so it holds no cell rows across the columns.
* The logic band, from the halos' top at y = 1430.2 um to the core's top at 1977.6 um (547.4 um),
  the full core width up to y = 1586.4 um and 2079.5 um wide west of the keep-out above it. It
  offers 2768.96 x 547.36 - 689.48 x 391.16 = 1.25 mm2 of the 1.55 mm2 that the utilization counts
  as free, so most of the logic is placed there.

The blockages are found from the macros' positions and the halo:

* A partial blockage over every channel between the halos, from the core's south edge to 40 um
  below the top halo, at most 50% full in read channels and 40% in write channels. It keeps the
  channels sparse enough for the bank buses and the capture registers beside each bank, and takes
  logic off the band above. Up to release 1.1 the base allowed 30% and 20%; with those, its
  global-route stage ended with 219 gcell edges short (r85), and 265 with release 1.2's other
  settings (r106), against none at 50% and 40% (r105, r107).
* A soft blockage over the top 40 um of every channel (y 1390.2 to 1430.2 um), which keeps the
  channel's mouth into the band free of cells.
* A partial blockage, at most as full as the write channels' (40%, 20% up to release 1.1), over
  the south strip and the row gap under and between the columns, which carry the pins on the banks'
  short edges.

The partial blockages guide global placement only. They are removed after it, because legalization
would refuse the taps under them, and repair may use the room.

Macro pins and access
~~~~~~~~~~~~~~~~~~~~~

Each turned bank has a port 0 end and a port 1 end, its two short edges. The port 0 end is the
north edge in R270 and the south edge in R90. Positions below are measured along the bank.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position (um)
   * - ``din0``, ``addr0[1:0]``, ``wmask0`` (tied)
     - port 0 long edge
     - 80 to 296 from the port 0 end
   * - ``addr1[8:7]``
     - port 0 long edge
     - 66 from the port 1 end
   * - ``dout1``
     - port 1 long edge
     - 144 to 531 from the port 0 end
   * - ``clk1``, ``addr1[1:0]``
     - port 1 long edge
     - 29 and 84 to 91 from the port 1 end
   * - ``csb0``, ``clk0``, ``web0``, ``addr0[8:2]``
     - port 0 end
     - 40 to 185 from the port 0 corner
   * - ``addr1[6:2]``
     - port 1 end
     - 68 to 97 from the port 0 corner
   * - ``csb1``
     - port 1 end
     - 21 from the port 1 corner

Note that seven of port 1's nine address bits lie on or near the port 0 side, so the read address
reaches every bank mostly from its write channel. The short edges face these passages:

* Lower row: banks 0, 9 and 10 (R270) have their port 1 end on the south strip and their port 0 end
  on the row gap. Banks 3, 6 and 7 (R90) have the reverse.
* Upper row: banks 1, 2 and 11 (R270) have their port 1 end on the row gap and their port 0 end on
  the band. Banks 4, 5 and 8 (R90) have their port 0 end on the row gap and their port 1 end on the
  band.

The macro's signal pins are 0.38 um wide and lie off the routing tracks. The data pins are met4
shapes that show their 0.38 um side to the channel. For example, ``din0[0]`` of bank 0 is centred at
y = 29.92 + 683.1 - 115.79 = 597.23 um, which is not on the met3 tracks (0.68 um pitch, 0.34 um
offset). Following *Classbased Detailed Routing in VLSI Design* (sections *Offgrid Pinaccess* and
*Equivalence Classes of Circuits*), we make every bank of one orientation an equal circuit: the same
pins, the same offset to every routing grid, and the same power straps across it. The column pitch
of 456.32 um is 992 met2 and 496 met4 pitches, and the row pitch of 707.2 um is 1040 met3 and 26
met5 pitches. The twelve banks therefore form two classes, R270 and R90, of six banks each, and one
set of off-grid access paths serves each class. The equality stops at the channels. The met4 straps
repeat every 27.14 um, which does not divide 456.32 um, so a strap can stand a few microns from one
bank's pins and farther from another's.

Channel routing demand
~~~~~~~~~~~~~~~~~~~~~~

Nothing but met5 crosses a bank, so every bus to a bank runs along a vertical channel on met2
(0.46 um pitch) and met4 (0.92 um pitch). Routing may cross the halos, so a 39.78 um channel offers
86 met2 and 43 met4 tracks. The grid's met4 straps take about six of these, which leaves about 123,
or about 98 after the global router's 20% derating of every layer. We count the wires along each
channel at its busiest height, from the RTL's buses:

* A write channel carries its copy of the write bus (valid, bank, address and data, 46) and read
  address bits 8:2 (7).
* A read channel carries each chain that runs along it (32), and read address bits 1:0 with the read
  select (valid, lost and bank, 8 in all).
* Channels 0 to 3 also carry the south pins north to the band.

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - channel
     - buses along it
     - wires
     - use of 98 tracks
   * - 0
     - write copy 0 (46), read address 8:2 (7), APB control (19)
     - 72
     - 73%
   * - 1
     - chain 0 (32), read address 1:0 and select (8), ``apb_pwdata`` (32)
     - 72
     - 73%
   * - 2
     - write copy 1 (46), read address 8:2 (7), ``apb_prdata`` (32)
     - 85
     - 87%
   * - 3
     - chain 0 into bank 2 and out of bank 5 in the upper half (64), read address 1:0 and select
       (8), reset and test (19)
     - 91
     - 93%
   * - 4
     - write copy 2 (46), read address 8:2 (7)
     - 53
     - 54%
   * - 5
     - chain 1 (32), read address 1:0 and select (8), and the link from bank 6 if it comes down from
       the band (32)
     - 40 to 72
     - 41% to 73%
   * - 6
     - write copy 3 (46), read address 8:2 (7)
     - 53
     - 54%

These counts leave out clock nets and assume that each capture register stands beside its bank. A
capture register placed away from its bank adds the bank's 32 read data wires to the channel over
that distance. The links that cross a column (bank 4 to bank 2, and bank 6 to bank 10) can run
through the band, the row gap or the south strip, which offer about 830, 35 and 44 met3 tracks. The
router chooses.

The band below the keep-out, y 1430.2 to 1586.4 um, is the narrowest way east. Its 156.2 um offer
about 230 met3 tracks for the TDM ports (77), write copy 3, the read address of channels 5 and 6,
and whatever else the placement leaves on the far side. In r68 (2000 um high) the global route's
hottest spot, up to 173% of what detailed routing can fill, lay near (2318.4, 1366.2) um at the top
of channel 5. In r71, in the frozen outline, the first global route leaves no gcell edge short of
tracks, with its hottest spot at 146% near (1407.6, 1297.2) um at the top of channel 3. After the
repair's incremental routes 138 gcell edges carry more wires than free tracks, up to 166% near
(2318.4, 1380.0) um at the top of channel 5. Both layouts routed with no router violation. A
whole global route of the repaired design (r73) still left 130 edges short, at the same spot, so
the demand lies in the repaired netlist in the upper read channels and not in the incremental
routing.

Long nets and repeaters
~~~~~~~~~~~~~~~~~~~~~~~

Several nets are millimetres long. Measured in Manhattan distance between the middles of the pins
they join, the longest are:

* Chain 0, about 4.2 mm from bank 0 to the ``tdm_out`` pins: 0.74 mm north along channel 1 to bank
  4, 1.6 mm across columns 2 and 3 to bank 2, and 1.8 mm from bank 5 to the east edge.
* Chain 1, about 3.3 mm from bank 9, with 1.6 mm across columns 4 and 5 from bank 6 to bank 10.
* Write copy 3, about 4.5 mm from the ``prx`` pins across the band and down channel 6 to the
  lowest ``din0`` pin of bank 7, in two registered hops.
* The ``clk`` tree, 3.9 mm from its pin to bank 0's port 1 clock.
* The ``ptx`` words and credits, about 3 mm across the band in three registered hops each way.
* The APB and test pins, about 1.4 mm up channels 0 to 3 before they reach the band.

These nets can only be buffered where there are sites. Following *GR based virtual buffering*
(sections *Virtual Buffering* and *Flow*), global routing must know the largest length that a net
may run without a buffer, and must keep each long net on a route where buffers can be placed at that
spacing. In this floorplan the stretches without sites are the banks with their halos, 436.5 um
across a column and 703.1 um along it, and the keep-out. Every channel has cell rows along its whole
length, the south strip has them under every column, and the band has them everywhere outside the
keep-out. A route through the channels, the south strip or the band runs beside cell rows all the
way, and no bank pin lies more than about 200 um from a cell row. The exception is the row gap. A
link routed along it crosses a column, 436.5 um, without a site, and then only a channel's 19.8 um
between the halos before the next column. The flow sets no maximum wire length of its own. Repair
after placement, after the clock tree and after global routing buffers the long nets, and the
released channel blockages leave room for those buffers.

``dout1`` may drive at most 27.6 fF, and the read data has half a cycle, so each capture register
should stand within about 100 um of its bank's read pins. Nothing in the floorplan holds it there,
and a placement region that held each bank's logic in its read channel (r69) packed the channels
and overflowed (14,025 gcell edges short), so it was not kept. In r70 two ``dout1`` pins of bank 2
drove 42 fF, and the read chain into the playout's output register was sign-off's worst functional
path (-0.038 ns at the slow corner), with its launch and capture clocks 0.7 ns apart. In the frozen
outline, after the routed ECO stage, sign-off finds no ``dout1`` pin over its limit and the read
chain meets timing (r71, r72).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 22 14

   * - edge
     - signals
     - pins
     - span (um)
     - layer
   * - west
     - ``prx`` (35), ``ptx`` (35)
     - 70
     - y 1783 to 1973
     - met3
   * - west
     - ``fkey`` (322), ``fres`` (28)
     - 350
     - y 1442 to 1783
     - met3
   * - east
     - ``tdm_in`` (37), ``tdm_out`` and ``tdm_out_ready`` (40)
     - 77
     - y 1442 to 1574
     - met3
   * - east
     - ``clk``
     - 1
     - y 1578 to 1582
     - met3
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` (12), ``apb_pready``,
       ``apb_pslverr``, ``pclk``, ``presetn``
     - 19
     - x 8 to 38 (channel 0)
     - met2
   * - south
     - ``apb_pwdata`` (32)
     - 32
     - x 459 to 494 (channel 1)
     - met2
   * - south
     - ``apb_prdata`` (32)
     - 32
     - x 915 to 950 (channel 2)
     - met2
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` (8), ``scan_out`` (8)
     - 19
     - x 1371 to 1406 (channel 3)
     - met2
   * - north
     - none
     - 0
     -
     -

Every signal pin lies beside the band or at the foot of a channel that leads north to it, and no pin
faces the side of a bank. The west pins take 531 um of edge, about 781 met3 tracks for 420 pins, and
the flow-key span alone holds 350 pins on 501 tracks, so the pin placer may put pins one met3 track
apart. The east edge holds 77 pins on about 194 tracks. Each south span is 30 or 35 um, 65 to 76
met2 tracks for 19 to 32 pins. The floorplan check holds every pin to its edge: west and east pins
above the field's halo, the TDM pins below the keep-out, ``clk`` within 20 um below it, and south
pins within a channel's span.

The pin placer placed the pins within these spans up to release 1.1. The pins are frozen with the
RTL, so since release 1.2 the flow draws every pin where release 1.1's layout (run r86) has it,
from a list that ``scripts/frozen_floorplan.py`` wrote from that layout's placed DEF
(``flow/frozen/``), and the floorplan check compares the outline, banks, blockages and every pin
with the same layout.

Power grid
~~~~~~~~~~

The supply nets are ``vccd1`` and ``vssd1``, named after the macros' power pins. The grid has met1
rails along the cell rows, met4 vertical straps (1.6 um wide, in pairs on a 27.14 um pitch) and met5
horizontal straps (1.6 um wide, in pairs 3.4 um apart on a 27.2 um pitch) across the whole width.

* The met4 straps end at the banks and at the keep-out's obstruction, because nothing below met5
  may enter the keep-out.
* The met5 straps cross the banks and the keep-out.
* The turned banks carry their met4 ring bars across their short edges, ``vssd1`` 1.36 um and
  ``vccd1`` 4.76 um in from the south end. The met5 pairs start with ground 26.71 um above the
  core's south edge, which lays one pair exactly over those two bars of every lower-row bank
  (``vssd1`` at y = 32.15 um, ``vccd1`` at 35.55 um). The rows stand 26 met5 pitches apart, so the
  same holds for the upper row (739.35 and 742.75 um).
* The met5 straps are the block's power pins. The grid is fed at both ends of every met5 strap,
  1 um inside its ends (x = 6.52 and 2773.26 um for a full-width strap), on 73 ``vccd1`` and
  73 ``vssd1`` straps.

The IR-drop limit is 3% of the rail, 48 mV at 1.60 V, on each of ``vccd1`` and ``vssd1``, and it is
the block's own share of the SoC's budget. Each SRAM is taken as 6 mA, 72 mA for the twelve. A bank
takes its current only through the met5 pair over its south bars, so the six banks of a row load one
pair with 36 mA. That strap alone, 2768.7 / 1.6 = 1730 squares of 0.0285 ohm (49 ohm) fed at both
ends, would drop about 0.2 V under the middle banks. The met4 straps in the channels join the pair
to every met5 strap above it. A resistor model of the met4 and met5 straps that the grid script lays
(met4 at 0.047 ohm per square, vias and rails left out) gives about 28 mV on each rail at the middle
banks of the lower row, and up to 20 mV on the upper row, from the SRAM current alone. That is 58%
of the limit before the logic's current is added. These are estimates, and the SRAM figure is one
too. The sign-off run of r86, from the workload run's activity with the feed points at both ends of
every met5 strap, gives 2.50% (45 mV) on ``vccd1`` at bank 6 and 2.44% (44 mV) on ``vssd1`` at
bank 9 (r72: 2.51% and 2.45%), and release 1.2's base (r113) 2.49% (45 mV) at worst, also
estimates because the SRAM current is assumed.

Utilization and MEMBERS
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the placed standard-cell area (taps, scan and buffers in, fill and decap out) over
the die less the macros, their 10 um halos and the keep-out.

.. list-table::
   :header-rows: 1

   * - area
     - mm2
   * - die, 2780 x 1983 um
     - 5.513
   * - twelve macros, 416.54 x 683.1 um each
     - 3.414
   * - halos, 12 x (436.54 x 703.1 - 416.54 x 683.1) um2
     - 0.269
   * - keep-out, 695 x 396.6 um
     - 0.276
   * - free for cells
     - 1.554

At 53% the cells may take 0.824 mm2, about 10.0 um2 for each of 82k placed cells. The protection
revision's 57% gives 0.886 mm2 in the same outline, 7.5% more. Its estimate (see *Protection
revision*) comes to 0.894 to 0.899 mm2, 57.5% to 57.9%.

The width is fixed by the bank field, so the height sets the utilization. The keep-out takes
695 x H/5 = 139 H, so the free area grows by 2780 - 139 = 2641 um2 for every micron of height. At
r68's cell area (0.823 mm2 at 2780 x 2000 um, 51.5%), exactly 53% comes at
H = (0.823 / 0.53 + 3.683) mm2 / 2641 um, about 1983 um, where 3.683 mm2 is the macros with their
halos. That is the outline frozen with the RTL, 2780 x 1983 um or 5,512,740 um2. Its placement in
r71 took 0.808 mm2 of cells, 52.0% of the 1,553,928 um2 free, within the floorplan check's 3
points. With the SR-6 change (r86) it takes 0.832 mm2, 53.5%, and 84,762 placed cells, 3.4% above
82k, so ``MEMBERS`` stays at 17. Release 1.2's base, synthesized at high effort, takes 0.826 mm2
placed, 53.2%, and 83,094 placed cells, 1.3% above 82k (r113). ``MEMBERS`` is chosen so that the placed count comes nearest to
82k cells.

The requirements ask for an outline of about 4:3 and for 53% utilization at RTL freeze, and with
this bank field the two cannot both hold. The real macros are 0.285 mm2 each, not the planned
0.3 mm2, and turned into six columns they fix the width at 2780 um. At that width 4:3 means
H = 2085 um, which frees 2641 x 2085 um2 - 3.683 mm2 = 1.823 mm2 for cells, and r68's 0.823 mm2 of
cells would fill only 45% of it (44% at r72's 0.808 mm2). Holding 53% instead gives H = 1983 um and
1.40 to 1. We kept the utilization, because it is the figure that the protection revision's 57%
is counted from, and because a taller die only lengthens the read channels' wires into the logic
band. A 4:3 die of 53% would need the field to be narrower, which six columns of 416.54 um do not
allow, or the banks to stand in rows again, whose layout at 17 members never routed because the
logic was split between a west strip and an east spine (r56 to r67, replaced by the turned columns
in r68).

Timing budgets
--------------

The budgets below are estimates before the first placement. Gate delays assume about 0.3 ns a
level at ss, 1.60 V and 100 C, and repeated wire about 0.4 ns a millimetre. The SRAM has a typical
(TT, 1.8 V, 25 C) timing view only, so every figure that rests on it is an estimate, and the
constraints give it twice the cell derate.

Ports
~~~~~

Every port is registered, and no path runs from an input port to an output port. Within the 9.30 ns
period less 0.30 ns of setup uncertainty:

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
     - 4.4 ns from the mean clock arrival at the registers
   * - ``fkey``, ``fres``
     - 4.2 ns in and out
     - 4.8 ns
   * - ``tdm_in``, ``tdm_out``, ``tdm_out_ready``
     - 3.3 ns in and out
     - 5.7 ns
   * - APB, 40 ns period
     - 18 ns in and out
     - 21.7 ns

A path across the die cannot meet these budgets: ``ptx_ready`` to ``tdm_in_ready`` would leave
9.30 - 0.30 - 4.2 - 3.3 = 1.5 ns for about 3 mm (2.78 mm across and 0.2 to 0.5 mm up), which is why
the transmit FIFO and its credits exist.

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
   * - wire within the pick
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
     - read request from the pick to port 1 of all twelve banks, whose address pins lie on three
       edges of each bank. The farthest, at the south ends of the lower row, are about 1.4 mm down
       a channel from the band, and no pin is more than about 4 mm from the pick.
     - 9.0 ns less the macro's setup, about 1.6 ns of wire and buffers for 4 mm
   * - 2 to 3
     - macro read after the falling edge, to the capture register within 100 um
     - 4.65 ns less 0.3 ns uncertainty, the access (0.53 ns typical, 10% derate) and setup leaves
       about 3.5 ns
   * - 3 to 4
     - capture register to the output register, six AND-OR links along chain 0 and the OR of the
       two chains, about 4.2 mm from bank 0
     - 9.0 ns, of which about 1.7 ns wire and 1.5 ns logic

The macro's ``dout1`` may drive at most 27.6 fF, so the capture register must sit within about
100 um of the pins. The half-cycle read is the one step with little known margin, because the
macro's view is typical only. In r70 the read chain into the output register was sign-off's worst
functional path, and the routed ECO of r71 closes it (see *Long nets and repeaters*).

Write fan-out
~~~~~~~~~~~~~

The write-bus register drives four copy registers (fan-out 4 per bit). Each copy then drives its
banks: two in channels 0 and 6, four in channels 2 and 4. In channels 2 and 4 each data bit reaches
four ``din0`` pins of 6.9 fF, spread over about 1.1 mm of the channel. The longest route runs from
the ``prx`` pins to channel 6 and down it to bank 7, about 4.5 mm in the two hops, so about 2.2 mm a
hop if the copy register stands near the middle. At 0.4 ns a millimetre and three buffer levels this
is about 2 ns of the 8.5 ns left after the clock to output and the macro's setup, so one register
per channel is enough. Where the copy registers stand is left to placement.

Offers and returns
~~~~~~~~~~~~~~~~~~

Each tracker drives its offer (17 wires) from a register to a copy register in the pick, and the
pick returns two bits per member through two register stages. At 17 members that is 289 offer wires
and 34 return wires, against the 44 of the two prefetch buses that they replace. The offer has a
whole cycle for up to about 2.8 mm of wire and nothing else. The compare against the head and the
head's load select run from the copy, inside the pick.

The first layout with the offers loaded the heads straight from the tracker registers. Placement
then pulled each member's head and compares toward its tracker, across about 1.5 mm of the logic
band, and the pick loop missed setup by 0.35 ns at ss through 1.78 mm of wire. The copy registers
(289 flops at 17 members) keep the heads next to the rest of the pick. They cost one cycle of offer
latency, which the bound in *Trackers and offers* allows for.

Limits
------

The design keeps the limit of the interface note (section *Limits*): the writer's copy of E trails
the pick by up to four cycles.

A second follows from the loss rules. When the member that should carry a missing fragment holds
nothing, the loss comes only from the wait counter, and each of the fragment's 16 words waits
``WAIT_LIMIT`` cycles. A ring of 1 KB covering 4 ms means about 64k words a second on each member,
so a bundle of 24 members receives a fragment about every 10.4 us (1120 cycles). ``WAIT_LIMIT``
must then stay below about 1120 / 16 = 70 cycles, or the playout falls behind during the outage
until a full ring restarts the bundle.
