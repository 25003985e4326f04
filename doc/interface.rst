Rankweil-PWB interface
======================

Rankweil-PWB bonds up to four TDM circuits (bundles) across member pseudowires and hashes packet
flows onto those members. This note gives everything that can be seen at the ports and in the
registers, so that the block can be verified from it. Sizes use the top's parameter ``MEMBERS``
(12 to 24). All streams are valid/ready: a transfer happens on a rising edge of its clock where
both are high, and a source never withdraws ``valid`` or changes its data until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 9.30 ns
     - everything except the APB bridge
   * - ``pclk``
     - 40 ns, asynchronous to ``clk``
     - the APB side of the bridge

Both resets are active low, asserted asynchronously and released synchronously inside the block
(two edges of their own clock). ``test_mode`` is held low in functional operation.

Test mode
  With ``test_mode`` high the APB side of the bridge runs on ``clk`` instead of ``pclk``, and both
  resets reach their flops straight from the pins, without the synchronizers, so that the scan
  chains shift and capture on one clock and the tester controls every reset. An APB access in test
  mode is timed to ``clk``, takes up to 17 ``clk`` cycles and otherwise behaves as in functional
  operation. ``scan_en`` high selects the scan path of every flop and opens every clock gate.

Core reset (``rst_n`` low, ``presetn`` high)
  Every core register returns to its reset value, configuration included. While the core is in
  reset, ``prx_ready``, ``ptx_valid``, ``fkey_ready``, ``fres_valid``, ``tdm_in_ready`` and
  ``tdm_out_valid`` are low. ``prx_ready`` rises at the third ``clk`` edge after ``rst_n`` rises,
  and the other five handshakes are low until then. Packets, keys and words in flight are lost.

  The APB side sees the core reset as a flag on ``pclk``. The flag is raised at the first ``pclk``
  edge after ``rst_n`` falls, however short the pulse, and lowered at the third ``pclk`` edge after
  ``rst_n`` rises. When ``rst_n`` changes within the setup window of the first edge, the change is
  taken one edge later. An access whose ``apb_pready`` rises at or before the edge that raises the
  flag completes normally, because the core served it before the reset, and the reset then clears
  what a write set. For an access still in progress at that edge, or taken by the bridge at that
  edge, ``apb_pready`` rises at the next ``pclk`` edge. For one that the bridge takes while the flag
  is raised, up to the edge that lowers it, ``apb_pready`` rises at the edge that takes it. Each of
  these completes with ``apb_pslverr`` high, ``apb_prdata`` zero and no effect. An APB reset holds
  the flag lowered, and the flag follows ``rst_n`` again from the first ``pclk`` edge after the
  bridge leaves reset, so for an access taken at that edge while the core is in reset
  ``apb_pready`` rises one edge later, in the same way.

APB reset (``presetn`` low, ``rst_n`` high)
  Only the APB side of the bridge is reset. ``apb_pready`` is low during the reset. The core keeps
  its configuration and traffic. An access cut by the reset has no effect or its full effect; the
  order is free. The first access after the reset is served normally.

First transfer after a reset
  A port accepts nothing until its ready (or valid, for outputs) rises. The first transfer offered
  while the ready is low waits and is accepted, complete and correct, when the ready rises. An APB
  access whose setup phase falls in the last cycle of the APB reset is served within ten ``pclk``
  cycles of the bridge leaving reset, two ``pclk`` edges after ``presetn`` rises, because the bridge
  acts on ``apb_psel`` in either phase.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - signal
     - dir
     - edge
     - meaning
   * - ``prx_data[31:0]``, ``prx_last``, ``prx_valid``, ``prx_ready``
     - in
     - west
     - packets from the uplink MAC; ``prx_ready`` is high whenever the core is out of reset
   * - ``ptx_data[31:0]``, ``ptx_last``, ``ptx_valid``, ``ptx_ready``
     - out
     - west
     - packets to the uplink MAC
   * - ``fkey_data[319:0]``, ``fkey_valid``, ``fkey_ready``
     - in
     - west
     - flow keys from the header parser
   * - ``fres_label[19:0]``, ``fres_member[4:0]``, ``fres_none``, ``fres_valid``, ``fres_ready``
     - out
     - west
     - one result for each key, in key order
   * - ``tdm_in_data[31:0]``, ``tdm_in_bundle[1:0]``, ``tdm_in_last``, ``tdm_in_valid``, ``tdm_in_ready``
     - in
     - east
     - circuit words from the framer, in bursts of 16
   * - ``tdm_out_data[31:0]``, ``tdm_out_bundle[1:0]``, ``tdm_out_lost``, ``tdm_out_valid``
     - out
     - east
     - played words to the framer, which takes every word shown with ``tdm_out_valid``
   * - ``tdm_out_ready[3:0]``
     - in
     - east
     - one bit for each bundle: the framer can take more words of that bundle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - south
     - APB requester signals, on ``pclk``
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - south
     - APB completer signals, on ``pclk``
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - south
     - test; held low in functional operation
   * - ``scan_out[7:0]``
     - out
     - south
     - scan chain outputs, low in functional operation

``clk`` enters on the east edge just below the PLL keep-out, and ``pclk``, ``presetn`` and
``rst_n`` on the south edge. The block is 2780 x 1983 um. The integration notes (*Rankweil-PWB
integration notes*, sections *Pins by edge* and *Power*) give the span of every pin group, the
keep-out and the power feed points.

Fragments
---------

A fragment is a packet of exactly 17 words: a header word and 16 payload words, with ``last`` on
the 17th. Sequence numbers count payload words of a bundle modulo 2^16. The header carries the
number of the first payload word, which is always a multiple of 16, so a fragment is also named by
its fragment number, bits 15:4 of that sequence number.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - sequence number of the first payload word
   * - 15
     - the sender's receive state for this member (``MEMBER_CTRL.enable`` and ``rx_active``)
   * - 14:13
     - zero; ignored on receive
   * - 12:8
     - member index
   * - 7:0
     - zero; ignored on receive

Serial order is used for every comparison. For sequence numbers, b is later than a when
(b - a) mod 2^16 lies in 1 to 32767. For fragment numbers, b is later than a when (b - a) mod 4096
lies in 1 to 2047, and earlier when (a - b) mod 4096 does.

The receiver stores and plays a fragment by its fragment number. Bits 3:0 of a received sequence
number, zero from a conforming sender, enter only the delay measurement.

Transmit
--------

The striper takes bursts from ``tdm_in``. A burst starts with the first word offered after reset or
after the previous burst ended, and belongs to the bundle on ``tdm_in_bundle`` with that first word.
Its member is the next one in the bundle's rotation: the first member after the one last used by
this bundle, by rising index and wrapping round, whose ``MEMBER_CTRL`` has ``enable`` and
``tx_active`` set and whose bundle is this one. After reset the search starts at member 0.

* The striper first sends the header on ``ptx`` and holds ``tdm_in_ready`` low for that cycle, so
  ``tdm_in`` carries at most 16 words in 17 cycles.
* It then sends the burst's words as the 16 payload words. A burst whose ``tdm_in_last`` comes with
  word k (k below 16) is padded with the bundle's ``PATTERN`` up to 16 words, and counted in
  ``TX_PADDED``. A burst whose 16th word comes without ``tdm_in_last`` ends there, and the words that
  follow are taken and discarded up to and including the next word with ``tdm_in_last``; it is
  counted in ``TX_CUT``.
* The bundle's ``TX_SEQ`` advances by 16 after each packet, and ``TX_BURSTS`` counts packets sent.
* A burst for a bundle with no member in its rotation is taken and discarded up to and including
  its word with ``tdm_in_last``, and counted in ``TX_DROPPED`` only. ``TX_SEQ`` does not advance.

Packets leave on ``ptx`` from a 32-word FIFO that drives the ``ptx`` pins on the west edge, at the
far side of the block from the ``tdm_in`` pins on the east edge. ``ptx`` carries one word a cycle
while ``ptx_ready`` is high and words are waiting. The striper sends only against credits from that
FIFO, so ``ptx_ready`` never reaches ``tdm_in_ready`` in the same cycle.

Flow hasher
-----------

Each key taken on ``fkey`` gives exactly one result on ``fres``, in the order of the keys.
``fkey_ready`` is high in every cycle that follows a cycle with ``fres_ready`` high. The hasher
holds ``fres_valid`` with its fields steady until the result is taken.

* Hash: H[31:0] is the exclusive OR, over every bit j (0 to 319) of the key that is one, of the seed
  bits j+32 down to j+1. The seed is the 352-bit value in ``HASH_SEED0`` to ``HASH_SEED10``, where
  word k holds seed bits 32k+31 down to 32k. This is the usual Toeplitz hash with the key's bit 319
  taken first.
* ``fres_label`` is H[19:0], except that values 0 to 15, which MPLS reserves, become H[19:0] + 16.
* With n members set in ``ECMP_MASK``, ``fres_none`` is high and ``fres_member`` zero when n is 0.
  Otherwise k = (H[31:16] * n) >> 16, and ``fres_member`` is the index of the set bit of rank k in
  the mask, counting from bit 0 (rank 0 is the lowest set bit).

A key taken eight cycles or more after an APB write to the seed or the mask completes is hashed with
the new value. For keys in flight during the write the order is free.

Receive
-------

``prx_ready`` is high whenever the core is out of reset, so the writer takes one word a cycle. The
first word after reset, and each word after one with ``prx_last``, is a header. The writer handles
one packet at a time, in this order:

1. The header is accepted only for a member index below ``MEMBERS`` whose ``enable`` is set and that
   is not being flushed. Otherwise the packet is discarded and ``RX_BAD_HEADERS`` counts it.
2. An accepted header is counted in the member's ``COUNTS`` and ``far_rx`` takes its bit 15. While
   the member's bundle is playing, its lead (sequence number minus the bundle's expected number, as
   a signed 16-bit value) is measured into ``DELAY_LAST`` and ``DELAY_RANGE``. The writer sees the
   expected number through a pipeline, at most four cycles old.
3. A member without ``rx_active`` has its payload discarded.
4. While the bundle is playing, a fragment is late when the expected number's fragment number is
   later than its own. A late fragment is discarded and counted in ``DROPS.late``. It adds one to the
   bundle's run of late fragments, and when the run reaches or passes a non-zero ``LATE_LIMIT`` the
   bundle restarts. A committed fragment of the bundle ends the run, and the run is cleared while the
   bundle is not playing. The run also counts while ``LATE_LIMIT`` is 0, so a limit written in the
   middle of a run restarts the bundle at the next late fragment. No late check is made in start-up,
   except in the start-up that follows a re-synchronization, where a fragment behind both the kept
   expected number and the kept head is late and the run counts as while playing (see *Start-up*
   below).
5. A fragment whose member has all 16 slots in use is discarded, counted in ``DROPS.full``, and
   restarts the bundle. A ring that fills without refusing a fragment restarts nothing.
6. Otherwise a slot is reserved and the payload is stored in it. The fragment is committed only when
   ``prx_last`` is on its 17th word. A shorter or longer packet is counted in ``DROPS.length``, its
   slot is released before the next header is checked, and the rest of a longer packet is discarded
   up to ``prx_last``. The commit takes effect 5 cycles after the 17th word is taken. A flush of the
   member that starts before then discards the fragment without commit, so ``COUNTS`` does not count
   it, as when the next header, after at most one idle cycle, restarts the bundle.

Each member offers the realigner its fragments by sequence number, not by arrival. Fragment numbers
are compared as 12-bit serial numbers: one fragment is earlier than another when it is behind it by
1 to 2047 fragments.

* A member's current fragment is its earliest committed fragment that has not yet been played to its
  end or discarded.
* The realigner learns a member's fragments from the member's offers. The member makes an offer
  after each of its commits, at most 32 cycles after the fragment's last word is taken on ``prx``,
  and after each fragment that the realigner takes from it. An offer names the earliest stored
  fragment that the realigner does not already hold, and a fragment is held from its offer on.
* A fragment that commits earlier than the member's current fragment replaces it as long as no word
  of the current fragment has been played. The replaced fragment stays stored and becomes the
  current fragment again once the fragments ahead of it are gone. Once a word of the current fragment has been played, it is never replaced: it plays
  to its end, and an earlier fragment that committed in the meantime is then behind the expected
  number and is discarded as stale when it comes up.
* A fragment that is already behind the expected number when its header arrives is still late (rule
  4 above): it is discarded and counted, and it is not stored.
* Slots are taken and freed one by one, so the 16 slots of a member hold any 16 fragments in any
  order. A slot is freed when its fragment has been played to its end or discarded as stale, or when
  its packet fails the length check. The full-ring rules (rule 5) are unchanged.

The realigner keeps each bundle in one of three states, shown in ``RX_STATE``.

Idle
  The bundle is not enabled. Nothing is played.

Start-up
  Entered when the bundle is enabled or restarts. The timer counts the cycles in which an active
  member of the bundle holds a current fragment. A restart clears it, and a flush of a member does
  not. When it reaches ``PLAYOUT_DELAY`` cycles, the expected number is set to the first word of the
  earliest current fragment among the bundle's active members, and the bundle plays. The members are
  scanned for that fragment one a cycle, one bundle at a time, so the bundle plays ``MEMBERS`` + 2
  cycles after its timer reaches ``PLAYOUT_DELAY`` when no other bundle is in its scan or waiting
  for one, and at most 4 x (``MEMBERS`` + 2) cycles after otherwise. A member that takes its first
  current fragment just as the scan would start delays the scan by one cycle.

  A start-up entered by a re-synchronization keeps the expected number E and a kept head H, the
  current fragment of the lowest-index active member that held one at the re-synchronization. H
  lies more than ``MAX_LEAD`` words ahead of E. A fragment behind both E and H is late when its header
  arrives (rule 4 above) and stale when it is stored, and stale fragments are discarded. E is then
  set from the earliest current fragment that is not stale, at the same word when that fragment
  holds E. While H is still held, that fragment lies from E to H, so a re-synchronization never moves
  E back, and new fragments up to 2047 fragments beyond H are kept. Each scan that discards a stale
  fragment is repeated once the member has made its next offer, ``MEMBERS`` + 2 cycles more. A
  restart with a flush takes E from the new arrivals.

Playing
  A scheduler chooses one bundle a cycle, by round robin, among the bundles that are playing, not
  stalled, and whose ``tdm_out_ready`` bit is high in that cycle. One cycle later the chosen bundle
  is picked:

  * Every active member of the bundle whose current fragment is earlier than the expected number's
    fragment discards it as stale.
  * The lowest-index active member whose current fragment holds the expected number supplies the
    word. The expected number advances by one, and after the 16th word the member moves on to its
    next fragment.
  * With no match, the expected word is declared lost when the bundle has at least one active
    member and every active member holds a later current fragment, or when a non-zero
    ``WAIT_LIMIT`` has been reached. It is played as the bundle's ``PATTERN`` with ``tdm_out_lost``
    high, and the expected number advances. With a non-zero ``WAIT_LIMIT``, while a bundle waits for
    a word that no member holds, its words leave at most ``WAIT_LIMIT`` + 10 cycles apart as long as
    its ``tdm_out_ready`` bit stays high.
  * With no match, when at least one active member holds a current fragment and every current
    fragment starts more than a non-zero ``MAX_LEAD`` words after the expected number, the bundle
    re-synchronizes. It returns to start-up without a flush and keeps its expected number, from
    which start-up takes the next one (see *Start-up* above). This rule is checked ahead of the
    loss rule.
  * Otherwise the bundle is stalled and waits. It is not scheduled again until one of its active
    members makes an offer or the wait reaches ``WAIT_LIMIT``. In the base revision and in metal
    revision 0 of the protection revision, a write that clears the ``rx_active`` bit of the member
    that it waits for does not end the stall by itself, so with ``WAIT_LIMIT`` at 0 the bundle waits
    for the next offer of another member. Metal revision 1 ends the stall on such writes (see *Metal
    revisions* below). An offer that gives the bundle no reason to advance costs it one pick, which
    takes one scheduler turn from the bundles that play. The wait counts cycles from the stall and
    ends whenever the expected number advances. A pick that discards the stale fragment of a member
    that holds the loss back (next rule) neither stalls the bundle nor starts the wait.
  * The wait declares no word lost while an active member may still store the awaited word. A
    member is taken to store what its current fragment and its offers show. In a pick that discards
    its stale current fragment, a member holds the loss back unless it stores nothing else, or only
    the later current fragment that it gave back for the stale one. A member whose current fragment
    was just taken or discarded holds the loss back until its next offer, which takes at most 11
    cycles, with the same exceptions. A fragment given back counts as later only until another
    offer shows or the expected number may have reached it. A word whose fragment an active member
    holds is therefore never declared lost by ``WAIT_LIMIT``. An offer can bring a loss by
    ``WAIT_LIMIT`` forward by one cycle.

An active member is one whose ``enable`` and ``rx_active`` are set, whose bundle is this one, and
that is not being flushed.

A restart returns the bundle to start-up (idle when it has been disabled) and flushes every member
whose ``MEMBER_CTRL`` names the bundle, enabled or not. Restarts and re-synchronizations from
playing are counted in ``RESTARTS``. A member is flushed when an APB write changes its ``enable``,
``rx_active`` or bundle, and when its bundle restarts or is disabled. For the 32 cycles of a flush
the member's headers are refused, a packet of that member in progress is discarded without commit,
its stored fragments are dropped and its ring empties. Afterwards it starts empty. A write that
changes only ``tx_active`` flushes nothing.

Playout timing
--------------

Counted from the edge that samples ``tdm_out_ready`` and schedules a bundle (edge 0), the word is
picked at edge 1, addresses its memory at edge 2, is captured at the memory's output at edge 3, and
is loaded into the output register behind the ``tdm_out`` pins at edge 4, where ``tdm_out_valid``
shows it for one cycle. So after a bundle's ready bit falls, at most four more words of that bundle
appear, which the framer's skid buffer of five words absorbs. Lost words follow the same timing.

Words of one bundle appear in expected-number order, each either the payload stored for that
sequence number or the bundle's pattern with ``tdm_out_lost`` high. No word is played twice.

Throughput
----------

The engine takes one word a cycle on ``prx`` and sends one word a cycle on ``ptx`` while the framer
offers bursts back to back and ``ptx_ready`` is high. The workload run prints
``FIGURE rx_words_per_cycle`` (``prx`` transfers over cycles, with ``prx_valid`` held high) and
``FIGURE tx_words_per_cycle`` (``ptx`` transfers over cycles), and both must be 1.0. The realigner
plays up to one word a cycle, which is above the 16 payload words in 17 that ``prx`` delivers.

APB
---

The bridge is an APB completer with wait states. It acts on ``apb_psel`` in the setup or the access
phase, passes the access to the core through a four-phase handshake, and completes it with
``apb_pready`` high for one cycle. An access takes up to ten ``pclk`` cycles. ``apb_paddr[1:0]`` is
ignored. Unmapped and reserved addresses read as zero and ignore writes, without an error.
``apb_pslverr`` is raised only for an access made while the core is in reset.

Registers
---------

Offsets are in bytes. RW registers reset to the value given, RO registers show live state, and
counters wrap. Bits outside the listed fields read zero and ignore writes. A read returns a status
register's value at one ``clk`` edge between the access's setup phase and its completion. Registers
marked (P) exist only in the protection revision (see *Protection revision*). In the base revision
their offsets are reserved, so they read as zero and ignore writes.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 12 20 8 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``CAPS``
     - RO
     - 7:0 ``MEMBERS``; 11:8 bundles (4); 15:12 metal revision (0 here); 23:16 banks (12); 31:24 revision (0 here)
   * - 0x004
     - ``ECMP_MASK``
     - RW 0
     - ``MEMBERS``-1:0 members eligible for ECMP
   * - 0x008
     - ``FLUSH_STATUS``
     - RO
     - ``MEMBERS``-1:0 members being flushed
   * - 0x010
     - ``TX_BURSTS``
     - RO
     - packets sent by the striper
   * - 0x014
     - ``TX_PADDED``
     - RO
     - bursts padded
   * - 0x018
     - ``TX_CUT``
     - RO
     - bursts cut
   * - 0x01C
     - ``TX_DROPPED``
     - RO
     - bursts discarded for want of a member
   * - 0x020
     - ``RX_BAD_HEADERS``
     - RO
     - packets discarded at the header check
   * - 0x040 to 0x068
     - ``HASH_SEED0`` to ``HASH_SEED10``
     - RW 0
     - seed bits 32k+31 to 32k in word k
   * - 0x080
     - ``TX_COPIES`` (P)
     - RO
     - copies sent by the striper
   * - 0x084
     - ``PROT_SERVICE`` (P)
     - RO
     - ``MEMBERS``-1:0 members in service
   * - 0x088
     - ``PROT_ROTATION`` (P)
     - RO
     - ``MEMBERS``-1:0 members in the rotation of their bundle, fallback included
   * - 0x08C
     - ``PROT_EVENTS`` (P)
     - RO
     - 15:0 removals; 31:16 restorations (members of every bundle)
   * - 0x090 to 0x0FC
     - reserved
     - RO 0
     -

.. list-table:: Bundle registers, at 0x100 + 0x40 * b
   :header-rows: 1
   :widths: 12 20 8 60

   * - offset
     - name
     - access
     - fields
   * - +0x00
     - ``BUNDLE_CTRL``
     - RW 0
     - 0 enable
   * - +0x04
     - ``PLAYOUT_DELAY``
     - RW 0
     - 19:0 cycles from the first offered fragment to playing
   * - +0x08
     - ``WAIT_LIMIT``
     - RW 0
     - 15:0 cycles a stalled bundle waits for a missing word; 0 waits without limit
   * - +0x0C
     - ``MAX_LEAD``
     - RW 0
     - 15:0 words; 0 turns re-synchronization off
   * - +0x10
     - ``PATTERN``
     - RW 0xFFFFFFFF
     - replacement and padding word
   * - +0x14
     - ``LATE_LIMIT``
     - RW 0
     - 7:0 late fragments in a row that restart the bundle; 0 turns the rule off
   * - +0x18
     - ``RX_STATE``
     - RO
     - 1:0 state (0 idle, 1 start-up, 2 playing); 31:16 expected number (0 after reset)
   * - +0x1C
     - ``TX_SEQ``
     - RO
     - 15:0 next transmit sequence number
   * - +0x20
     - ``PLAYED``
     - RO
     - words played, lost words included
   * - +0x24
     - ``LOST``
     - RO
     - words declared lost
   * - +0x28
     - ``RESTARTS``
     - RO
     - 15:0 returns from playing to start-up
   * - +0x2C
     - ``PROT_CTRL`` (P)
     - RW
     - 0 protection enable (reset 0); 5:4 tag sent and expected in header bits 1:0 (reset b)
   * - +0x30
     - ``LOP_TIME`` (P)
     - RW 0
     - 11:0 loss-of-packets time T in units of 1024 cycles (9.52 us); 0 stops the timer. A write
       loads the timers of the bundle's members
   * - +0x34
     - ``COPY_INTERVAL`` (P)
     - RW 16
     - 7:0 originals per periodic copy (K); 0 sends notification copies only and is not used with
       protection on
   * - +0x38
     - ``RESTORE`` (P)
     - RW 0x00040030
     - 15:0 least lead in words (signed); 19:16 fitting headers in a row that restore a member
       (0 counts as 1)
   * - +0x3C
     - reserved
     - RO 0
     -

.. list-table:: Member registers, at 0x400 + 0x20 * m, for m below MEMBERS (others read zero)
   :header-rows: 1
   :widths: 12 20 8 60

   * - offset
     - name
     - access
     - fields
   * - +0x00
     - ``MEMBER_CTRL``
     - RW 0
     - 0 enable; 1 rx_active; 2 tx_active; 5:4 bundle
   * - +0x04
     - ``DELAY_LAST``
     - RO
     - 15:0 last measured lead in words (signed); 16 a measurement exists
   * - +0x08
     - ``DELAY_RANGE``
     - RO, write clears
     - 15:0 least lead; 31:16 greatest lead (signed). A write of any value clears the range to zero
       and ``DELAY_LAST`` bit 16, and the next measurement opens a new range
   * - +0x0C
     - ``COUNTS``
     - RO
     - 15:0 fragments committed; 31:16 headers accepted
   * - +0x10
     - ``DROPS``
     - RO
     - 7:0 late; 15:8 ring full; 23:16 length errors
   * - +0x14
     - ``MEMBER_STATUS``
     - RO
     - 4:0 slots in use; 8 ``far_rx`` (bit 15 of the last accepted header); 9 flushing
   * - +0x18
     - ``PROT_STATUS`` (P)
     - RO
     - 0 in service; 1 standby; 2 last accepted header was a copy; 7:4 restoration run; 19:8 timer
       units left (0 when stopped)
   * - +0x1C
     - reserved
     - RO 0
     -

Requests that meet
------------------

Writer and realigner on one slot
  Never at once. A slot is offered to the realigner only after its last word is in the memory, and
  is reserved again only after the realigner has released it.

Two packets for one member back to back
  The second header reserves the next slot before the first packet commits, so both are stored.

Two APB accesses and a core reset
  APB accesses are served one at a time in order. An access cut by a core reset ends with
  ``apb_pslverr`` and no effect, and the next one is served once the core is out of reset.

Bundle or active bit changed during traffic
  The member is flushed as above. Words already scheduled for playout still appear. Fragments
  stored before the change are never played in the new bundle.

Configuration written during traffic
  ``PATTERN``, ``WAIT_LIMIT``, ``MAX_LEAD``, ``PLAYOUT_DELAY`` and ``LATE_LIMIT`` take effect within
  eight cycles of the write's completion. For words in flight the order is free.

Limits
------

* The expected number measured by the writer may trail the realigner's by up to four cycles, so a
  fragment that becomes late in that window is stored and later discarded as stale.

Protection revision
-------------------

The protection revision adds hitless member protection. A member whose packets stop arriving, or
arrive late, is taken out of service. The realigner then stops waiting for it, and the far end
learns of it from header bit 15 and stops striping onto it. Copies of some fragments keep every
removed member measured, and the member returns to service once its lead fits the bundle again.
No ring is flushed on the way.

Everything in the sections above holds for the protection revision, which has no port of its own.
Protection is turned on for each bundle by ``PROT_CTRL.enable``. While it is off in every bundle,
as after reset, metal revision 0 of the protection revision behaves exactly as the base revision
at every port, and only ``CAPS`` bits 31:24, which read 1, and the registers marked (P) differ.
Metal revision 1 also differs in ``CAPS`` bits 15:12 and in the two effects of its stall rule given
under *Metal revisions*. The rules below apply
to the members of a bundle whose protection is on, and hitless operation needs the settings given
under *Settings* below.

A member is protected only when both of its ends run the protection revision with protection on. A
base revision at the far end stores the copies described below as ordinary fragments, which is
harmless because a copy carries its original's payload, but it never removes a member.
``ECMP_MASK`` is not changed by protection.

Service state
~~~~~~~~~~~~~

Each member is either in service or out of service for receive, as ``PROT_STATUS`` bit 0 and
``PROT_SERVICE`` show. A core reset and every flush leave a member out of service, with its timer
stopped, its restoration run at zero and its copy bit (``PROT_STATUS`` bit 2) clear.

Each member has a loss-of-packets timer. Every accepted header of the member (rule 1 under
*Receive*), copies included, loads the timer with the ``LOP_TIME`` (T) of its bundle at that moment.
A write of ``LOP_TIME`` loads it too (see *Requests that meet*). A tick shared by all members comes
every 1024 cycles and counts every running timer down by one until it reaches zero. The first tick
that finds a running timer at zero expires it, and a load of T = 0 stops the timer. Measured
between the member's accepted headers on ``prx``:

* A header that follows the previous one within T x 1024 cycles always comes before the expiry,
  so the timer never expires while headers keep this pace.
* Without a further header, the timer expires no later than (T + 1) x 1024 + 4 cycles after the
  last one, and a header that comes that late or later is handled after the expiry.
* For a header in between, the order is free.

For T from 1 to 4095 this is 9.5 us to 39.0 ms.

A member in service is removed, that is, taken out of service, in three cases:

* Its timer expires.
* One of its fragments is late (rule 4 under *Receive*) while the bundle plays. The fragment is
  discarded and counted in ``DROPS.late``.
* A copy arrives on it while the bundle plays, and the copy's fragment is late, or its lead (as
  written to ``DELAY_LAST``) is above a ``MAX_LEAD`` of 1 to 32767. The copy is discarded like
  every copy, and nothing is counted in ``DROPS``.

A member out of service returns to service in two cases:

* At any accepted header while the writer sees its bundle idle or in start-up, where there is no
  expected number to test the member against.
* At the header that completes its restoration run while the bundle plays (see *Restoration*
  below).

The payload of a header is always handled with the service state that the member had before that
header. ``PROT_EVENTS`` counts removals and restorations, but not the returns to service in idle or
start-up. An expiry stops the timer. An expiry of a member that is already out of service only sets
its restoration run to zero.

While protection is off, a member enters service at any accepted header and is never removed. Its
timer still runs, but an expiry neither stops it nor does anything else, so a member that has been
silent for longer than T since its last header or the last write of ``LOP_TIME`` is removed at the
first tick after protection is turned on.

Restoration
~~~~~~~~~~~

While the bundle plays, every accepted header of a member out of service, copies included, is tested
with the lead that it writes to ``DELAY_LAST``. The header fits when ``MAX_LEAD`` is 1 to 32767 and
its lead, taken as a signed number, is at least the least lead in ``RESTORE`` bits 15:0 and at most
``MAX_LEAD``. With ``MAX_LEAD`` at 0 or above 32767 no header fits. A header that fits adds one to
the member's restoration run (``PROT_STATUS`` bits 7:4), and a header that does not fit sets the
run to zero. An expiry and a flush set it to zero too, and it stays at zero while protection is off
or the bundle does not play. The header that brings the run to ``RESTORE`` bits 19:16 (to 1 when
they are zero) restores the member. ``DELAY_RANGE`` keeps every lead as in the base revision, and a
write to it leaves the run alone.

A restored member's fragments are played without loss while its lead stays at or above a least lead
that covers the words the bundle plays in 48 cycles, for packets whose words follow their header
without a gap. The reset value of 48 words covers every rate.

A copy on a member in service is not tested against the least lead, so a member that plays in time
but leads by less than the least lead stays in service.

Receive
~~~~~~~

Header bit 14 marks a copy. A copy is an accepted header like any other. It is counted in ``COUNTS``
bits 31:16, sets ``far_rx`` from its bit 15, is measured, loads the timer and is tested for
removal or restoration. Its payload is discarded up to ``prx_last``. A copy is never stored, so it
has no full or length check, and nothing is counted in ``DROPS``. Every other accepted header clears
the copy bit. In a bundle with protection off, bit 14 is ignored as in the base revision.

Header bit 13 marks a header that carries its bundle's tag in bits 1:0. Rule 1 under *Receive* also
refuses a header with bit 13 set whose bits 1:0 differ from the tag in ``PROT_CTRL`` bits 5:4 of
the member's bundle. The packet is discarded and counted in ``RX_BAD_HEADERS``, and the member's
timer, service state, run and ``far_rx`` are left as they were. A header with bit 13 low is not
checked. The check protects a bundle only when the four bundles at each end carry different tags
and both ends of a circuit carry the same tag. The reset tags, which equal the bundle numbers, meet
this when both ends number their circuits alike.

With protection on, no late fragment adds to the bundle's run of late fragments, so ``LATE_LIMIT``
never restarts the bundle. A late fragment removes its member instead, and a bundle whose members
are all late returns to start-up once none of them is active (see *Realigner* below).

For a member out of service, rules 4 and 5 under *Receive* change as follows:

* While the bundle plays, a fragment that is late or does not fit is discarded and counted in
  ``DROPS.late``.
* A fragment refused for a full ring is counted in ``DROPS.full`` and restarts nothing.

Every other fragment of a member out of service is stored and played as usual.

Realigner
~~~~~~~~~

A member is in standby (``PROT_STATUS`` bit 1) when it has no slot in use (``MEMBER_STATUS`` bits
4:0 are zero) and it is either out of service or its last accepted header was a copy
(``PROT_STATUS`` bit 2). A member in standby is not active (as defined under *Receive*), so it takes
no part in start-up, the stale, match and loss rules or re-synchronization, and the loss rule no
longer waits for it. Standby applies, and bit 1 is set, only while the bundle's protection is on.
The realigner applies a change of standby within 8 cycles of the change in its conditions. A header
that reserves a slot therefore ends standby before its fragment can be offered, so a stored fragment
is always waited for.

When a member enters standby, its bundle is no longer stalled, as at an offer of one of its
members.

A playing bundle with no active member returns to start-up without a flush within 8 cycles, and the
return is counted in ``RESTARTS``. Its members then return to service at their next header, and the
bundle takes a new expected number in start-up from the new arrivals, since its members hold no
fragment when it returns.

Transmit
~~~~~~~~

A bundle with protection on sets these header bits in every packet that it sends:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 15
     - the member has ``enable`` and ``rx_active`` set and is in service
   * - 14
     - the packet is a copy
   * - 13
     - set, as bits 1:0 carry the tag
   * - 1:0
     - the bundle's tag, ``PROT_CTRL`` bits 5:4

With protection off, bits 15, 14, 13 and 1:0 are sent as in the base revision.

A bundle's rotation holds the members that have ``enable`` and ``tx_active`` set and name this
bundle, as in the base revision, and that are also in service and have ``far_rx`` set. The striper
goes round them in the base revision's order. When no member qualifies, the rotation falls back to
the base revision's rule. ``PROT_ROTATION`` shows the members that are in their bundle's rotation.

The packets of the base revision are called originals here. The copy members of a bundle are the
members that have ``enable`` and ``tx_active`` set and name the bundle but are not in its rotation,
while the rotation is not in fallback. An original is copied onto other members in two ways:

* Periodic copies. An original is a copy point when, counting it, the bundle has sent at least
  ``COPY_INTERVAL`` (K) originals since its last copy point or since reset. A copy point is copied
  onto every copy member, and it restarts the count even when the bundle has no copy member. With
  K = 0 or while the rotation is in fallback no original is a copy point, and the count goes on up
  to 255.
* Notifications. A member with ``enable`` and ``tx_active`` set has a notification pending from the
  moment it becomes a copy member or its header bit 15 changes, until a packet of its bundle,
  original or copy, whose header starts after that moment is sent on it. A change of bit 15 caused
  by turning protection on sets a notification pending like any other change. An original is copied
  onto every other member of its bundle that has a notification pending, in fallback too.

The members to copy onto are taken when the original's header is sent, and every copy so taken is
sent, even when the member's ``enable``, ``tx_active`` or bundle changes before the copy starts.
Each copy is a header with the original's sequence number, the copy member's index and its own bit
15, taken when the copy's header starts, followed by the original's 16 payload words (padding
included), with ``ptx_last`` on the 17th word. The copies follow their original at once, in rising
member index. ``TX_SEQ`` advances once for the original. ``TX_BURSTS`` counts originals only, and
``TX_COPIES`` counts copies. While copies are sent, ``tdm_in_ready`` is low once the striper's
two-word input buffer is full, so a burst with c copies takes 17 x (1 + c) cycles of ``ptx``.

A header that the striper starts 8 cycles or more after the expiry of a member's timer, or after a
header that changes the member's service state or ``far_rx`` was taken on ``prx``, uses the new
state. For headers started earlier the order is free. A header that still carries the old bit 15
leaves the notification pending.

Settings
~~~~~~~~

A bundle with protection on is hitless only with the settings below. V is the bundle's word period
in cycles (210 cycles at 512k words a second), P the far end's time between bursts of the bundle,
and N the number of members in the far end's rotation.

* ``WAIT_LIMIT`` is 1 to V - 10 cycles, so that at the pace of lost words given under *Receive*
  (*Playing*) the framer takes every word on time.
* ``MAX_LEAD`` is 1 to 32767 words, above every member's greatest lead by at least the words that
  the bundle plays in 17 x (``MEMBERS`` - 1) cycles (see *Limits* below).
* ``COPY_INTERVAL`` (K) is 1 to 255.
* T x 1024 cycles exceeds both N x P, the gap between originals on a member in the rotation, and
  K x P, the gap between copies on a copy member.

Outside these settings the rules above still hold, with these results:

* With ``WAIT_LIMIT`` at 0, the bundle stalls on the first missing word of a failed member until the
  member enters standby, up to (T + 1) x 1024 + 12 cycles after its last header, and ``tdm_out``
  carries nothing of the bundle meanwhile. When (T + 1) x 1024 cycles plus ``PLAYOUT_DELAY`` reach
  the 16 x N x P cycles in which a member receives 16 fragments, a ring fills during the stall and
  the refused fragment restarts the bundle (rule 5 under *Receive*). A larger ``WAIT_LIMIT`` plays
  the failed member's words more slowly than the framer takes them.
* With ``MAX_LEAD`` at 0, no member is restored while the bundle plays, so a removed member returns
  only after the bundle has gone back to start-up.
* With K = 0, a removed member gets at most one copy for each change of the far end's bit 15. With
  a ``RESTORE`` count above one, or when a notification is lost, it returns only after the bundle
  has gone back to start-up.
* A shorter T removes working members. Such a removal loses no stored word, but a copy member whose
  timer expires between copies never completes a run longer than one.

What a failure may lose
~~~~~~~~~~~~~~~~~~~~~~~

Removal, restoration, standby and the return to start-up never flush a ring, never restart a bundle
and never discard a stored fragment. Only the return to start-up changes the expected number, and
it comes only when no member of the bundle holds a fragment. Every fragment that the writer stores
is therefore played, unless ``WAIT_LIMIT`` has already declared its words lost or a limit of the
base revision (see *Limits* above) discards it as stale.

A failure of member m loses the originals that the near end A sends on m from the failure (at time
F) until A stops striping onto m. With M = ``MEMBERS`` and T the ``LOP_TIME`` of the end that times
out, A starts its last original on m no later than:

* F + (T + 1) x 1024 + 17 x M + 39 cycles + D_AB + D_BA + P_B + Q_B, when only the direction from A
  to B fails. B removes m by its timer, and a notification tells A. Each notification lost on the
  way from B to A adds K x P_B, until B's next periodic copy on m.
* F + (T + 1) x 1024 + 12 cycles + D_BA, when both directions fail. A removes m by its own timer.

D_AB and D_BA are the network delays, P_B is the time that B's framer takes to offer the bundle's
next burst after B's removal, K is B's ``COPY_INTERVAL``, and Q_B counts the cycles in which B's
``ptx_ready`` is low. The bounds hold while A's rotation keeps a member other than m, because in
fallback A stripes onto every member. The words of the lost originals are played with
``tdm_out_lost`` high, and no other word is lost through the failure.

Until m enters standby at B, B declares its missing words lost by ``WAIT_LIMIT``, at the pace given
under *Receive* (*Playing*). Once m is in standby they are declared lost as soon as every other
member holds a later fragment.

Resets
~~~~~~

Core reset (``rst_n`` low, ``presetn`` high)
  Every protection register returns to its reset value, so protection is off in every bundle. Every
  member is out of service with its timer stopped, its run at zero and no notification pending.
  ``far_rx``, the counts of originals since the last copy point, ``TX_COPIES`` and ``PROT_EVENTS``
  are zero. A copy being sent on ``ptx`` is cut like any packet.

Far end of a core reset
  ``TX_SEQ`` restarts at zero at the reset end, so what the far end B sees depends on how soon the
  reset end sends again. When the reset end sends nothing on a member for (T + 1) x 1024 + 4
  cycles, T being B's ``LOP_TIME``, B removes the member by its timer. Software at the reset end
  gets this for every member by keeping each ``tx_active`` clear for that long after the reset.
  B's bundle then returns to start-up once its rings are empty, and both ends stripe in fallback
  until headers with bit 15 set arrive again.
  When the reset end sends sooner, B's playing bundle, at expected number E, takes the new
  fragments by their place from E:

  * New fragments behind E are all late. Each member in service is removed by its first one, and
    the rest are discarded and counted in ``DROPS.late``. The stored fragments play on. Once every
    member is in standby, the bundle returns to start-up and takes its expected number from the new
    fragments.
  * New fragments ahead of E by more than ``MAX_LEAD`` words are stored. The old fragments play
    first, and then the bundle re-synchronizes on the new ones.
  * New fragments ahead of E by ``MAX_LEAD`` words or less are stored and played after the old
    ones, and the words in between are played as lost.
  * New fragments exactly 2048 fragments from E are neither behind nor ahead. The bundle declares
    words lost by ``WAIT_LIMIT``, and after at most 16 of them the new fragments lie ahead by more
    than ``MAX_LEAD``, so the bundle re-synchronizes. The new fragments lie ahead of the kept head,
    so they are kept and the bundle plays them from the first one it holds.

  Each return to start-up and each re-synchronization is counted in ``RESTARTS``.

APB reset (``presetn`` low, ``rst_n`` high)
  The service states, timers, runs, notifications and protection registers are kept, and traffic
  goes on. An access cut by the reset has no effect or its full effect, as for every register.

Both resets together
  The core is reset as above, and the APB side as for an APB reset. The APB side's flag of the core
  reset is held lowered by the APB reset and otherwise follows ``rst_n`` (see *Core reset* under
  *Clocks and resets*), and it is lowered at the third ``pclk`` edge after ``rst_n`` rises. The first
  access after both resets end is therefore served when the bridge takes it after the flag has been
  lowered. Otherwise it completes with ``apb_pslverr`` high, ``apb_prdata`` zero and no effect,
  whichever reset ended last.

Requests that meet
~~~~~~~~~~~~~~~~~~

Removal or restoration and a flush of the member
  A removal or a restoration in the cycle in which a flush of the member starts (a write of its
  ``enable``, ``rx_active`` or bundle, or a restart or disable of its bundle), or during the flush,
  gives way to the flush. The member ends out of service with its timer stopped and its run at
  zero. Whether ``PROT_EVENTS`` counts the removal or restoration is free.

Two causes of removal in one cycle
  A late fragment or copy and an expiry of the same member in one cycle remove it once, and
  ``PROT_EVENTS`` counts one removal.

A header that ends standby and the return to start-up
  When every member of a playing bundle is in standby and a header reserves a slot, the header may
  end its member's standby first, and the bundle plays on. Otherwise the bundle first returns to
  start-up, counted in ``RESTARTS``, and the fragment is stored in start-up. The order is free, and
  no word is lost either way.

A write of ``tx_active`` alone
  Nothing is flushed, and the service state, timer and run are kept. The member joins or leaves the
  rotation and the copy members for originals whose header starts 8 cycles or more after the write
  completes. Copies already taken with an original are sent. A member that leaves the rotation of A
  this way carries no more originals, so the far end B loses no word. B is not told and removes the
  member by its timer.

A member moved to another bundle
  The move flushes the member, so it starts out of service in the new bundle, with its timer stopped
  and its run at zero, whatever its state was in the old one. It leaves the old bundle's rotation
  and copy members. In the new bundle it is a copy member with a notification pending, when it has
  ``enable`` and ``tx_active`` set and the rotation there is not in fallback, and it returns to
  service by the new bundle's rules. If it was the last active member of a playing old bundle with
  protection on, the old bundle returns to start-up. Copies on it that were taken with an original
  before the move are still sent. Until the far end moves the member too, the headers on it carry
  the other bundle's tag at each end, so each end refuses them. The member stays out of service in
  the new bundle, and the far end removes it from the old one by its timer.

A member disabled or flushed while out of service
  It stays out of service. A disabled member accepts no header, so its timer stays stopped. A member
  flushed by its bundle's restart returns to service at its next header, because the bundle is then
  in start-up.

``LOP_TIME`` written during traffic
  Within 8 cycles of the write's completion, the timer of every enabled member of the bundle that
  is not being flushed is loaded with the new T, as a header loads it, so a write of 0 stops them.
  Every header taken on ``prx`` after that loads the new T. A header taken earlier may load the old
  T, but never after the write's own load, so every such timer counts down from the new T. Turning
  protection off stops removals at once.

``COPY_INTERVAL`` written during traffic
  The new K applies from the next original whose header is sent 8 cycles or more after the write
  completes. If the bundle's count of originals already reaches the new K, that original is a copy
  point.

``RESTORE`` or ``MAX_LEAD`` written during traffic
  The new bounds and count apply to headers checked 8 cycles or more after the write completes. A
  run already counted is kept, so a run at or above a lower new count completes at the next fitting
  header.

``PROT_CTRL`` written during traffic
  Turning protection on or off, and a new tag, take effect within 8 cycles of the write's
  completion, for headers sent and checked, and flush nothing. Members keep their service state,
  which headers keep up while protection is off. Copies already taken are sent. Turning protection
  on gives every copy member a notification pending. With protection off, standby no longer
  applies, bits 14 and 13 are ignored on receive, and bit 15 and the rotation follow the base
  revision.

A copy and its original at one receiver
  With protection on, the copy is discarded and the original alone is played. With protection off
  in the receiving bundle, both are stored, the lower-index member supplies the words and the other
  fragment is discarded as stale. Both carry the same payload.

Limits
~~~~~~

* A copy leaves after its original and the lower-index copies, so its measured lead is lower than
  its original's by the words that the bundle plays in up to 17 x (``MEMBERS`` - 1) cycles, up to
  2 words at 512k words a second with 17 members. The late test and the least lead are that much
  stricter for copies, and ``MAX_LEAD`` is that much looser, which the margin under *Settings*
  covers.
* The restoration test uses the writer's expected number, which may trail the realigner's by up to
  four cycles (see *Limits* above).
* A fragment that arrives on a member in standby with a lead below the words that the bundle plays
  in 8 cycles may be declared lost before the member leaves standby.
* ``far_rx`` comes only from the far end's headers, so in a bundle with protection on a member
  carries originals only when the far end also sends on it. A member that is used in one direction
  only belongs in a bundle with protection off.
* A lost notification is sent again only with the next periodic copy on the member, which the bound
  under *What a failure may lose* includes. Repeating it until the far end's headers show that it
  arrived would need bit 15 echoed back, which the header does not carry.
* The tag is checked only in headers with bit 13 set. When the far end runs the base revision or has
  protection off in the bundle, a member moved at one end only is measured and stored against the
  new bundle, as in the base revision. Such a member should be moved with ``enable`` cleared at both
  ends until both have moved.

Metal revisions
~~~~~~~~~~~~~~~

The protection revision's base layers hold spare cells, so that a late change can be made in the
metal layers alone. ``CAPS`` bits 15:12 give the metal revision: 0 in metal revision 0 and 1 in
metal revision 1. The base revision reads 0 there.

Metal revision 1 changes one rule of the realigner. Every APB write, once the core has taken it,
ends the stall of every stalled bundle, whether protection is on or off. The stall ends
before the write completes on the APB side, and the bundle is scheduled again by the usual rules.
Its next pick applies the match, loss and lead rules to the members that are then active. In
particular, a write that flushes a member ends the stall of the bundle that the member named before
the write. When another active member of that bundle holds a later fragment, the missing word is
declared lost at once and the bundle plays on, and the lost word leaves on ``tdm_out`` within 8
cycles of the write's completion on the APB side while the bundle's ``tdm_out_ready`` bit is high.
A bundle that has no reason to advance at its next pick stalls again there, and its wait goes on
counting from the first stall.

While the core acknowledges a write, for 12 or 13 cycles, every stalled bundle is scheduled at each
of its turns, and it stalls again at its first pick after that time. Each such pick takes a
scheduler turn from the bundles that play, so a bundle that plays at one word a cycle beside one
stalled bundle can miss up to seven output cycles per write, and beside three stalled bundles up to
twelve. A loss by ``WAIT_LIMIT`` can come one cycle early. Reads have no such effect. A synchronizer
that resolves late can lengthen the acknowledge by one ``pclk`` cycle.

A bundle left with no active member behaves as follows once its stall has ended:

* With protection off, the loss rule needs at least one active member, so the bundle stalls again
  at its next pick and waits, as in metal revision 0, until a member that is active again makes an
  offer or the wait reaches ``WAIT_LIMIT``.
* With protection on, it returns to start-up without a flush within 8 cycles, as under *Realigner*,
  whether or not it was stalled.

With protection off in every bundle, metal revision 1 differs from the base revision at the ports in
two ways. One is the scheduler turns that stalled bundles take during a write, given above. The
other is a bundle stalled on a member whose ``rx_active`` is cleared, or which is disabled or moved
to another bundle, while another active member holds a later fragment. The base revision and metal
revision 0 keep that bundle stalled until the next offer or ``WAIT_LIMIT``, and metal revision 1
declares the missing word lost after the write.
