r66: the CI target from a clean checkout
========================================

r66 is ``make ci`` run by ``.ci/run`` in a fresh clone of commit 7f906e5 with an empty home
folder. Every target passed, with the route-check items that signoff/pending lists reported as
pending. The run repeats r65, which ran the same RTL from the working tree, line for line::

    [INFO GRT-9038] Overflow: 24460 tracks on 17233 gcell edges, 997 edges short of tracks.
    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 169% near (496.8, 924.6) um.
      With 6815 tracks over 115% and 151 gcell edges short of free tracks ...

=========================  ===========  ===========
figure                     r65          r66
=========================  ===========  ===========
first route, edges short   151          151
overflow after the rounds  24,460       24,460
setup, func, slow          0.016 ns     0.016 ns
hold, fast                 0.098 ns     0.098 ns
=========================  ===========  ===========

So the flow rebuilds its results from the committed files alone. The global-route stage fails as
in r65: the repair after the first route reroutes with about 2,100 edges short, and the stage
stops there.

Not checked: detailed routing at 17 members.
