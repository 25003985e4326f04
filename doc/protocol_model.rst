Protocol model check
====================

The realigner's ordering and loss rules are the block's main job, so we model-checked them in
Murphi before the pick RTL was written. Two models stand in ``model/``, and ``make model`` runs
both with Rumur (compiled with ``-O2 -mcx16``, four threads, at most five minutes each). They are
not run in CI.

Models
------

``pwb_protocol.m`` follows the messages. One bundle with two members, two slots a ring, and
fragment numbers modulo 8 (serial half range 4) stand for the full sizes. The sender stripes
fragments over both members, the network delays, reorders between members, shortens and loses
them, the writer reserves, commits and rewinds slots, the trackers lend slots to the pick, and the
pick holds a head and a next descriptor per member, discards stale fragments, declares losses by
later heads or by the wait limit, re-synchronizes on lead, and restarts on a full ring. A member
can be deactivated and flushed in mid-traffic. A message that a unit does not expect in its state
is an assertion failure.

``pwb_pick.m`` follows the pick pipeline cycle by cycle: the tracker tables, the arbiter register
and two return stages to the pick, the two-stage consumed return, head and next with a word index,
the stalled bit, the wait counter and the schedule one cycle ahead. It has only the stalls and
bypasses that the specification states.

Both check that words play in sequence order, that a played word carries exactly the payload
stored for its number, that no word plays twice, that no state deadlocks, and that slot and credit
counts stay consistent. Liveness is checked as reachability of progress from every state.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``pwb_protocol``
     - 20,983,616
     - 222 s
     - no error
   * - ``pwb_pick``
     - 611,992
     - 36 s
     - no error

Rejected rules
--------------

Each rejected rule is kept in the models as a constant, and setting it back reproduces its
counterexample. This also shows that the checks can fail.

.. list-table::
   :header-rows: 1

   * - rule tried
     - counterexample
     - rule kept
   * - a flush ends after a fixed time, whatever the writer holds
     - member 0 is deactivated while the writer holds its packet, the flush ends, and the packet's
       rewind lands on a slot that the flush has cleared
     - the writer aborts the member's open packet in every cycle of the flush, without commit or
       rewind, and the window outlasts every message path
   * - a loss needs only that every active member holds a later head
     - with both members deactivated the condition holds trivially, and losses run the expected
       number past the far end
     - a loss by later heads needs at least one active member
   * - the wait counter counts only in the bundle's pick cycles
     - fragment 1 is lost, member 0 holds fragment 2, member 1 is empty, and the stalled bundle is
       never picked again, so the counter never expires
     - the wait counter runs in every cycle while the bundle waits
   * - a stall set wins over a stall clear in the same cycle
     - none (the wait counter clears the stall anyway)
     - the clear wins

Decisions taken while modelling
-------------------------------

* A prefetch that arrives in the cycle of a pick is installed after the pick's own update, with no
  bypass.
* The wait limit must be longer than the far end's word interval. The models assume it.
* Words play in order between restarts. A restart may take the expected number back to earlier
  arrivals (this is how a bundle recovers from late paths), so order across a restart is not
  claimed.

What the models leave out
-------------------------

* Fragments of two words instead of 16, a network depth of one fragment per member, one bundle (a
  replay across bundles stands as a flush-count tag on stored fragments) and a fixed-priority
  arbiter.
* The writer's late check, reset, the protection revision, the SRAM's read timing and round robin
  between bundles.
* The pick model has no restart, flush or writer reservation.
* Live sequence numbers stay within three fragments of each other, so the 16-bit wrap is assumed
  away.
* At two slots the tracker's limit of two lent slots is never reached, so the check that a
  prefetch never meets a full head and next cannot fire.
* Rumur's liveness shows that progress can be reached from every state, not that it must happen
  under fair scheduling.

Each counterexample is a case of the directed testbench's ``model_cases`` run: a member deactivated in mid-packet with ``prx``
idle through the flush, every member of a playing bundle deactivated, a lost fragment while another
member is empty and the framer's ready toggles, and every member flushed during start-up after
losses.
