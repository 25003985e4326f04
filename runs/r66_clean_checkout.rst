r66: the CI target from a clean checkout
========================================

r66 is ``make ci`` run by ``.ci/run`` in a fresh clone of commit 7f906e5 with an empty home
folder. Every target passed, with the route-check items that signoff/pending lists reported as
pending. Its global route is much worse than r65's, which ran the same RTL from the working tree::

    [INFO GRT-9038] Overflow of the first routes: 127310 tracks on 53210 gcell edges, 34610 edges short of tracks.
    [INFO GRT-9038] Overflow: 51146 tracks on 33886 gcell edges, 11903 edges short of tracks.

=========================  ===========  ===========
figure                     r65          r66
=========================  ===========  ===========
first route, edges short   151          34,610
final overflow (tracks)    24,460       29,990
setup, func, slow          0.016 ns     0.016 ns
hold, fast                 0.098 ns     0.098 ns
=========================  ===========  ===========

The timing figures agree to the picosecond, so the netlist and the clock tree are the same, and
the difference lies in global routing alone. We have not found its cause. Candidates are the
route's dependence on the order of nets, which follows the database written by each stage, and
the congestion rounds after repair. Either way 17 members sit at the edge of what the trial
outline can route, and a result that swings this far with no change of input is not a basis for
detailed routing.

Not checked: the cause of the difference, detailed routing at 17 members.
