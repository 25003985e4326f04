Protocol model check
====================

The realigner's ordering and loss rules are the block's main job, so we model-checked them in
Murphi before the pick RTL was written. Three models stand in ``model/``, and ``make model`` runs
them with Rumur (compiled with ``-O2 -mcx16``, four threads, at most five minutes each). The third,
``pwb_protection.m``, covers the protection revision and is described under *Protection model*
below. They are not run in CI.

Models
------

``pwb_protocol.m`` follows the messages between the units, with each member offering its fragments
by sequence number. One bundle with two members, two slots a ring, two words a fragment and
fragment numbers modulo 8 stand for the full sizes. It holds:

* The sender and the network. A fragment reaches the writer when the writer is idle, or the
  network holds it back for its member while later ones arrive, one fragment at a time. The network
  can also lose fragments. Arrivals are therefore out of order within a member and between members.
* The writer, which reserves the lowest free slot at the header and then commits the fragment or
  releases the slot after a length error. A header that finds its member's ring full restarts the
  bundle, and the restart flushes both members.
* For each tracker, the slot table (free, reserved or stored, with the fragment number), the slot
  held for the pick as far as the returns have told it, and the offer register. The offer is the
  earliest stored slot that is not held, in serial order of fragment numbers. It is brought up to
  date at any time after it goes stale, which stands for the sweep, and a take that reaches the
  tracker clears it.
* Taken and consumed returns in flight, in order. A take names the slot that the pick loaded.
* For each member, one head in the pick (slot, fragment number, started). The pick loads the offer
  when the head is empty, and swaps it in when it is earlier than an unstarted head. The
  swapped-out slot goes back to the tracker's pool when the take arrives. The pick reads the offer
  only while no take of its own is in flight, which is the message form of the three cycles in
  which it ignores its copy of the offer.
* The pick's rules: a match plays a word, a stale head is discarded, a word is declared lost by
  later heads or by the wait limit, and the bundle re-synchronizes when every head leads by more
  than ``MAX_LEAD`` (one fragment). Start-up takes the earliest head.
* Deactivation of either member at any time, with its flush, and reactivation.

A message that a unit does not expect in its state is an assertion failure.

``pwb_pick.m`` follows the pick pipeline cycle by cycle, at two members, two slots, two words a
fragment and fragment numbers modulo 8. It holds:

* For each tracker, the slot table with a committed bit per slot (free is its complement, since the
  model has no reservation), the slot that the pick holds as far as the returns have told it, and
  a registered offer. The offer is the earliest committed slot that the pick does not hold.
* A commit while no sweep runs updates the offer for the next cycle. A take that reaches the
  tracker clears the offer and starts a sweep. The sweep is a free delay of one to
  ``SWEEP_LIMIT`` (2) cycles, after which the offer is the earliest eligible slot.
* For each member, the pick's copy of the offer (valid, slot, fragment number), loaded from the
  tracker's offer register every cycle, so it trails the offer by one cycle. Heads load and swap
  only from the copy.
* For each member, one head in the pick (valid, slot, fragment number, started). The pick loads the
  copy when the head is empty or consumed in this cycle. It swaps the copy in when the head is
  unstarted, later than the copy and does not match in this cycle's pick, and the swapped-out
  slot becomes eligible again once the tracker has seen the take.
* Taken and consumed go back through two return stages, and a take carries the slot of the copy
  that it loaded. The pick ignores its copy for three cycles after a take, until the copy shows the
  offer that the tracker dropped on seeing the take.
* The stalled bit, the wait counter and the schedule one cycle ahead. A match or a loss clears the
  stall, and so does a head load for any member of the bundle.
* A network that can hold one fragment back for one member while later ones arrive, so that
  fragments reach a member out of order, and that can lose fragments.

Properties
----------

Both models check that a played word comes from a slot that is still held for the pick and holds
the expected fragment, and that no state deadlocks. Words leave in order and never twice because
the expected number only moves forward and every word is read at it. Liveness is checked as
reachability of progress from every state. ``pwb_protocol.m`` also checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - what it means
   * - every head is stored and unchanged
     - no slot is freed or rewritten while the pick holds it
   * - the slot held for the pick, after the returns in flight, is the head
     - the returns in flight, applied to the tracker's held slot, give exactly the pick's head,
       so every slot lent to the pick is accounted for
   * - an offer names a stored slot
     - the tracker never offers a free or reserved slot
   * - a slot is released only after its fragment has played
     - a consume names a head that has played to its end or is stale
   * - no stored fragment declared lost
     - a loss by later heads never falls on a fragment that is stored on an active member once
       that member has settled, that is, with no return in flight, its offer up to date, and no
       load or swap left for the pick to make
   * - the expected number never passes the far end
     - a loss never runs ahead of the sender

The message model has no clock, so the loss check asks for a settled member instead of a time
after the commit. Until the member settles a loss by later heads may still fall on the fragment,
as it may in the block while the offer is on its way. That path is the one that ``pwb_pick.m``
bounds in cycles.

``pwb_pick.m`` also checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - what it means
   * - a held head is committed and unchanged
     - no slot is freed or rewritten while the pick holds it
   * - an offer is committed and not held
     - the tracker never offers its held slot or a free one
   * - the copy is committed and unchanged
     - the pick's copy names a committed slot that still holds the copied fragment, although the
       slot may already be held
   * - take and consume assertions
     - a take never names a slot whose take or consume is still in a return stage, the slot that
       the tracker holds, or the member's own head, and a consume always names the slot that the
       tracker holds
   * - no loss of a fragment stored in time
     - a loss by later heads never falls on a fragment committed eight cycles or more before the
       pick
   * - an earlier fragment stored in time has replaced an unstarted head
     - from the eighth cycle after its commit, a fragment that is earlier than its member's
       unstarted head, and not behind the expected number, is the head

Eight cycles is the model's path from a commit in cycle c to the head:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - the commit makes the fragment the tracker's offer
   * - c + 1
     - the copy still shows the previous offer, and the pick takes it
   * - c + 2, c + 3
     - the take in the two return stages, after which the tracker drops its offer
   * - c + 4, c + 5
     - a sweep of two cycles
   * - c + 6
     - the fragment is the tracker's offer again, and the copy loads it
   * - c + 7
     - the pick swaps the copy in, and the head register loads it

With seven cycles the offer rule fails on exactly this path, so the bound is exact
(``IN_TIME`` is 7, the age in cycles after the commit cycle). The copy adds two cycles to the six
of the earlier structure, in which the pick took from the tracker's offer: one because the pick
can still take the previous offer in the cycle after the commit, and one between the new offer and
the take. At full size the same path, with the real sweep, must fit in the 32 cycles that the
interface note allows.

To check each fragment against its commit time without an age on every slot, one committed
fragment at a time is watched, and the model chooses freely at each commit whether to watch it.
Every fragment is watched on some path. States are stored with all numbers moved so that the
sender's next number is 0, because serial order is the same after such a move.

Sizes of the protocol model
---------------------------

The earlier form of ``pwb_protocol.m``, with prefetch buses, a network queue per member and a
flush count on every slot, had 20,983,616 states and ran past the five-minute limit. We cut it as
follows and kept the sizes:

* Numbers are stored relative to the sender's next number, as in the pick model, which divides the
  states by about the size of the sequence space.
* The network queue of one fragment per member is replaced by arrival at an idle writer and one
  fragment held back in the network at a time.
* The flush count on stored fragments is dropped. With offers no descriptor crosses a flush,
  because the flush clears the tracker's table and offer and the pick's head. Only the returns in
  flight cross it, and the held-slot check catches a return that outlives the flush.
* The pick's copy of the offer and the sweep are merged into the offer register, which the pick
  reads directly and the tracker brings up to date at a free time.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - quantity
     - model
     - why it still shows the rules
   * - members
     - 2
     - a loss by later heads needs a second member, and the deactivation of one leaves the other
       playing alone
   * - slots a ring
     - 2
     - the swap needs a head in one slot and an earlier fragment committed in the other, and the
       full-ring restart needs a third live fragment for a member whose two slots are in use
   * - live fragments (window)
     - 3
     - three fragments are enough for an earlier fragment held back behind a later head while the
       other member holds a later head, for a refused third fragment on a full ring, and for heads
       two fragments ahead, which is more than ``MAX_LEAD``
   * - words a fragment
     - 2
     - a head can be started, so the bar on swapping a started head is in the model
   * - fragment numbers
     - 8
     - the window is under half the space, so serial order is exact
   * - held-back fragments
     - 1
     - a fragment reaches its member after a later one on the same member, or after a later one on
       the other member

At two slots the pool holds at most one slot while the pick holds a head. Offers in arrival order
then differ from offers by sequence number only while the head is empty, and the swap repairs that,
so the rejected rule of arrival order is run at three slots.

Beside ``make model`` we ran the protocol model once at a window of 4 (1,459,974 states, 37 s) and
once at three slots and a window of 4 (5,910,856 states, 186 s), each alone at four threads with
the machine's load average at about 22. Both found no error. They are not part of ``make model``
because the second does not fit beside the other two models on a loaded machine.

Results
-------

We measured each model with ``make -j3 model MODEL_THREADS=4`` on the build machine (15 cores),
with a layout run and its sign-off checks beside it. The load average is the one-minute figure over
the run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, load average 9 to 14
     - time, load average 8 to 16
     - time, load average 26 to 41
   * - ``pwb_protocol``
     - 296,080
     - 1,675,599
     - 13 s
     - 19 s
     - 18 s
   * - ``pwb_pick``
     - 1,087,459
     - 5,261,272
     - 221 s
     - 257 s
     - stopped at 300 s
   * - ``pwb_protection``
     - 14,338,562
     - 43,078,045
     - 94 s
     - 120 s
     - 172 s

Every model that finished found no error. The whole ``make -j3 model`` took 3 min 47 s and 4 min
25 s in the first two runs. At load average 26 to 41 ``pwb_pick`` finished its state search in about 145 s and stopped at
the five-minute limit in its liveness pass, with 282,355 of 674,207 liveness constraints still
open, so that target failed. Both models with liveness spend most of their time in the liveness
pass, which runs on one thread. The pick model is therefore the one that decides whether
``make model`` passes on a loaded machine, and at 257 s it has little margin left.

Rejected rules
--------------

Each rejected rule is kept in the models as a constant, and setting it back reproduces its
counterexample. This also shows that the checks can fail.

``make model-rejected`` runs six edited copies of the protocol model, and fails unless each copy
fails with its own message. The committed model keeps the interface note's rules.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - rule tried
     - counterexample
     - message
   * - a flush ends after a fixed time, whatever the writer holds (``FLUSH_DRAINS`` false)
     - member 0 is deactivated while the writer holds the packet of fragment 0, the flush ends,
       and the packet's length error releases a slot that the flush has already cleared
     - release of a slot that is not reserved
   * - a loss needs only that every active member holds a later head (``LOSS_NEEDS_HEAD`` false)
     - fragment 0 plays on member 1, fragments 1 and 2 are lost in the network and declared lost
       by the wait limit, and both members are deactivated. The condition then holds with no
       active member, and the expected number passes the sender.
     - expected number never passes the far end
   * - a head is loaded only when it is empty (``SWAP_UNSTARTED`` false)
     - fragment 1 is held back for member 1 while fragment 2 reaches member 1 and becomes its
       head. Fragment 1 commits and is offered but never swapped in. Fragment 0 plays on member 0,
       member 0 is deactivated, and fragment 1 is declared lost by the later head although it is
       stored.
     - stored fragment declared lost
   * - the offer may name the held slot (``OFFER_SKIPS_HELD`` false)
     - fragment 0 is member 0's head and the tracker offers its slot again. Once both words have
       played, the consume frees the slot while the offer still names it, so the pick would load
       a free slot as its next head.
     - an offer names a stored slot
   * - a swap releases the old head's slot (``SWAP_KEEPS_SLOT`` false)
     - fragment 0 is held back while fragment 1 reaches member 0 and becomes its head. The bundle
       starts on fragment 1, and fragment 0 then commits behind the expected number. The pick
       swaps the stale fragment 0 in and releases the slot of fragment 1 before it has played.
     - slot released before its fragment was played
   * - offers in arrival order (``OFFER_BY_SEQUENCE`` false, at three slots)
     - fragment 0 plays on member 0 while member 1 holds fragment 2 as its head and fragment 1 is
       held back. Member 0 is deactivated, and fragments 3 and then 1 commit on member 1. The
       oldest commit in the pool is fragment 3, which is later than the head, so fragment 1 is
       never offered and is declared lost.
     - stored fragment declared lost

With the writer's packet drained but the returns not, ``FLUSH_DRAINS`` also fails: a full-ring
restart flushes member 1 while its take is in flight, and the take would mark a slot of the new
ring as held for a pick that holds nothing (message: the slot held for the pick, after the returns
in flight, is the head). The 32-cycle flush outlasts both the packet and the two return stages.

A swap of a started head passes in the protocol model. An offer earlier than a started head is
behind the expected number, and the state that such a swap reaches is also reached when the first
word of a fragment is lost by the wait limit and the fragment then loads unstarted. We keep the bar
for the reason given below.

The pick model's rejected rules are constants in ``pwb_pick.m``:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - rule tried
     - counterexample
     - rule kept
   * - the wait counter counts only in the bundle's pick cycles
     - fragments 0 and 1 play, fragment 2 is lost, the next pick finds both members empty and
       stalls, and the stalled bundle is never picked again, so the counter never expires
     - the wait counter runs in every cycle while the bundle waits
   * - a stall set wins over a stall clear in the same cycle
     - none (the next match or the wait limit clears the stall anyway)
     - the clear wins
   * - a head is loaded only when it is empty or consumed, so that each member plays in arrival
       order (``REPLACE_UNSTARTED`` false)
     - fragment 0 is held back for member 0, and fragment 1 reaches member 0 and becomes its
       head. Fragment 0 commits behind it and is not the head eight cycles later. Once the other
       member also holds a later head, the pick declares fragment 0 lost.
     - an earlier offer replaces an unstarted head
   * - an unstarted head is swapped only while its member is out of the pick (``SWAP_IN_PICK``
       false)
     - fragment 0 is member 0's head, and fragment 1 commits on member 1 behind its unstarted
       head, fragment 2. The bundle starts on fragment 0 and is picked in the cycle in which the
       copy first shows fragment 1, so the swap waits, and fragment 1 is not the head eight cycles
       after its commit. If the bundle is picked in every cycle from then on, fragment 1 is lost
       with both heads later.
     - the swap is barred only for a head that matches in that cycle's pick
   * - the pick ignores its copy for two cycles after a take (``TAKE_WAIT`` 2)
     - fragment 0 commits on member 1 and becomes its head, and the bundle starts on it and plays
       both words. The pick that consumes it falls in the third cycle after the take. The tracker
       has dropped its offer by then, but the copy still shows it, so the same slot is taken a
       second time.
     - the pick ignores its copy for three cycles after a take

No counterexample was found on either model as committed.

Decisions taken while modelling
-------------------------------

* A flush lasts until the writer's packet of the member and every return about it have drained.
  The 32-cycle window implements this rule.
* A loss by later heads needs at least one active member holding a head.
* Every pick compares the heads as registered. A head loaded or swapped in the cycle of a pick
  takes part from the next pick on, with no bypass.
* Heads load and swap only from the pick's copy, never straight from the tracker's offer.
* The pick ignores its copy for three cycles after a take, one more than the return stages,
  because the copy shows the tracker's dropped offer a cycle after the tracker has seen the take.
  With two cycles the same slot is taken twice.
* A swapped-out head keeps its slot, which goes back to the tracker's pool when the take arrives.
* A started head is never swapped. Both models pass without this bar, because an offer earlier
  than a started head is already behind the expected number. We keep it, since a started head
  swapped out for such a stale fragment comes back only after a return and a sweep, and its
  bundle waits for it meanwhile.
* A loss by the wait limit may fall on a fragment that is stored but not yet in its head, for
  example while its member's head is refilled after the previous one was consumed. The rule
  allows it, so the in-time and settled checks cover losses by later heads only. The wait limit
  must therefore be longer than the refill from commit to head, as well as the far end's word
  interval. The models assume both, and a loss by the wait limit falls only on numbers that the
  far end has already sent.
* Words play in order between restarts. A restart may take the expected number back to earlier
  arrivals (this is how a bundle recovers from late paths), so order across a restart is not
  claimed.

What the models leave out
-------------------------

* Fragments of two words instead of 16 and one bundle, and an arbiter with a fixed priority.
* The writer's late check, reset, the protection revision, the SRAM's read timing and round robin
  between bundles.
* In the protocol model, the cycles. The sweep, the pick's copy and the take wait are reduced to
  their order, so the offer bound of the interface note and the stall and schedule are checked
  only in the pick model. A flush lasts as long as the model chooses once its member has drained,
  and a member's flush after a restart may end before the other's, which the block's bundle flush
  does not allow. The start-up delay is a free choice, and the activation of a member, which
  flushes an empty ring, does not flush in the model.
* The protocol model's network holds back one fragment at a time and reaches the writer only while
  the writer is idle. The pick model's network also holds back at most one fragment at a time.
* The pick model has no restart, flush or writer reservation, and a full ring drops the fragment
  as if the network had lost it. It has no late check, so fragments already behind the expected
  number can commit, as they can through the writer's lagging view of the expected number.
* The sweep's own steps. A sweep is a free delay that ends with the earliest eligible slot, so a
  commit during a sweep is seen when it ends.
* The tracker's record of its offers over the last three cycles is modelled as the slot carried
  with ``taken``, which is the copy's slot at the take.
* The start-up scan is a free choice of the cycle in which the bundle starts, with the earliest
  head.
* Live sequence numbers stay within three fragments of each other, so the 16-bit wrap is assumed
  away.
* Rumur's liveness shows that progress can be reached from every state, not that it must happen
  under fair scheduling.

Each counterexample of the flush and loss decisions is a case of the directed testbench's
``model_cases`` run: a member deactivated in mid-packet with ``prx`` idle through the flush, every
member of a playing bundle deactivated, a lost fragment while another member is empty and the
framer's ready toggles, and every member flushed during start-up after losses. The offer-order
counterexamples are cases in the reference model's unit tests
(``test_sr6_fragment_behind_later_one_plays``, ``test_sr6_head_replaced_while_bundle_plays``,
``test_sr6_earliest_fragment_offered_behind_later_commit`` and
``test_sr6_stale_commit_leaves_unstarted_fragment_stored``). The second depends on the bundle being
picked in every cycle between the commit and the expected number reaching the fragment, which the
reference model does not time, so it also needs a testbench case with that timing.

Protection model
----------------

``pwb_protection.m`` checks the protection revision's removal and restoration rules between a near
end A and a far end B, with one bundle and two members. It follows the words that A sends to B in
full: A's striper with its rotation, far_rx gating, periodic copies every K originals and
notification copies, the paths that may fail in either direction, and B's writer, loss-of-packets
timers, service state, restoration run, standby and realigner with its return to start-up. The
direction from B to A carries only what A's rotation needs, which is bit 15 of B's headers and A's
own service state for each member.

Sizes and abstractions
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - quantity
     - model
     - stands for
   * - members
     - 2
     - ``MEMBERS``
   * - live sequence numbers
     - 4
     - the 16-bit space, held as ages counted in A's originals, so the wrap is assumed away
   * - ring slots
     - 4
     - enough for every live number, so a ring never fills
   * - K (``COPY_INTERVAL``)
     - 2
     - originals per periodic copy
   * - T (``LOP_TIME``)
     - 2
     - B's timer, counted in A's originals since the member's last header reached B
   * - ``RESTORE`` count
     - 2
     - fitting headers in a row
   * - network delay
     - 2
     - longest time on a path, in A's originals
   * - path failures
     - 1
     - each direction of each member fails and recovers at most once

A fragment is one word, and a header is the whole packet. A path that works delivers in order, and
a packet sent while its path has failed is dropped. Packets already on a path when it fails are
still delivered. Every path that delivers has a delay that the playout delay and the least lead
cover, so the realigner never passes a number whose original is on a working path, and start-up
does not begin while an earlier original is on its way. B's realigner runs ahead of every other
event, which stands for a playout delay of zero.

B's timer on a member expires exactly when A has sent T originals since the member's last header
arrived and nothing is on its path. A's timer is not counted. It may expire at any time while its
path from B has failed and holds nothing, and every header that reaches A returns its member to
service at once. B's striper is reduced to a header on a member whenever its bit 15 would change
something at A. This is enough because every member receives a header at least every K originals,
as a member of the rotation or as a copy member, and a header that changes nothing at A has no
effect there.

Properties
~~~~~~~~~~

A word counts as lost when B declares it lost or when start-up passes over it. The checks are:

* No word is played twice.
* Words play in sequence order, also across returns to start-up.
* A word is lost only if A sent it on a member while that member's path from A to B had failed.
* Such a word is lost only while A still had far_rx set for that member, or while A's rotation
  was in fallback. A word that A sends on a member after B has reported the member as not received
  is never lost.
* No stored fragment is discarded as stale.
* Once the paths stop changing, A sends at most 5 originals before every member whose paths work
  in both directions is in service at both ends and in A's rotation, and the sixth finds them so.
  While a member is healthy in both directions, A's rotation is thus left empty (in fallback) for
  at most those 5 originals.
* No state deadlocks.

The last bound counts A's originals only, so for it B reports a change of bit 15 before A's next
original. The 5 originals come from bring-up, where a member whose first header reaches B after B
has started playing needs a full restoration run while A still stripes in fallback.

Results
~~~~~~~

``make model`` explores 14,338,562 states with 43,078,045 rules fired in 92 s on four threads. The
model has 28 rules. Every property holds, and we found no counterexample to the protection rules as the
interface note gives them.

Removal and restoration themselves lose nothing in the model. A removal takes a member out of the
loss rule only once its ring is empty, restoration flushes nothing, and the return to start-up comes
only when no member holds a fragment. The stale rule never fires. Every lost word is one that A
sent on a failed path, within the window that the interface note (section *What a failure may
lose*) gives, or in fallback.

Rejected rules
~~~~~~~~~~~~~~

``make model-rejected`` also runs two copies of this model, each edited by ``sed`` with one rule or
bound set back, and fails unless each copy fails with its own message. The committed model keeps the
interface note's rules.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - rule tried
     - counterexample
     - message
   * - A's rotation takes a member that is in service at A without far_rx
       (``ROTATION_NEEDS_FAR_RX`` false)
     - At bring-up the path from A to B on member 1 fails. B's header on member 1 reports bit 15
       low, because B has received nothing there, and A puts member 1 into service. A stripes the
       next original onto member 1 and it is lost, although B had reported the member as not
       received. B then returns to start-up and passes over the word.
     - word sent after the far end's removal was known is lost
   * - every healthy member restored by the fifth original after the paths settle
       (``RESTORE_BOUND`` 5)
     - The path from B to A on member 1 stays down and member 0 works. B starts playing on member
       1's first fragment, so member 0 needs a run of two fitting headers. A is still in fallback
       when it sends its fifth original, because B has not yet restored member 0.
     - rotation stays empty while a member is healthy

An edit that lets the realigner pass a number whose original is still on a working path fails
too. B declares the word lost while its original is on its way to a member in standby, which is the
case given under *Limits* in the interface note's protection section. Both traces above are to
become cases of the protection revision's testbench.

Decisions
~~~~~~~~~

* A copy always fits. It leaves after its original, and with the model's playout delay of zero the
  original may already be played when the copy arrives, so its measured lead would be below zero.
  In the block the least lead allows for this (interface note, section *Limits* under *Protection
  revision*).
* The count of originals since the last periodic copy restarts whenever an original meets the
  count outside fallback, also when there is no copy member. The interface note does not say
  whether a count met with no copy member restarts. It should.
* A's notification copies reach B only as headers. B's rotation is not modelled, so what a
  notification tells B is not checked, and a run with notifications removed also passes.
* The copy bit of a member out of service is cleared, and far_rx at A is cleared with A's timer.
  Neither is read before the next header sets it again, so this only merges equal states.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Payload from B to A, A's realigner, A's restoration run and A's timer count. A's standby and its
  late removals are not modelled.
* B's striper, rotation and copies, beyond bit 15 of its headers.
* Paths whose delay does not fit. Every header that arrives fits, so the restoration test's
  bounds (``RESTORE`` least lead and ``MAX_LEAD``) and a restoration before the delay is measured
  are not checked.
