r29, r36: less logic in channel C, and lower layer adjustments
===============================================================

r28 left channel C with 25% of its area in cells, most of them from units
that belong at the two ends of the die. r29 lowered the density limit that
global placement keeps in the write channels A, C and E from 40% to 20%, on
the netlist of r28.

::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 231% near (496.8, 1476.6) um.
    [INFO GRT-9038] Overflow: 42106 tracks on 28252 gcell edges, 12448 edges short of tracks.

Channel C is now mostly clear, and channel D over its whole length and the
west part of channel B carry the overflow. In channel D, 140 nets from the
``tdm_in_data`` pins and 137 to ``tdm_out_data`` run along the channel, since
the placer put the striper (x median 384 um) and the playout in the west strip,
2.4 mm from the TDM pins on the east edge. Setup slack after the tree fell from
0.462 to 0.205 ns for the same reason.

r36 took r29's clock-tree database and routed it again with layer adjustments
of 0.1 on met1 and 0.05 on met2 to met4 in place of 0.2. The overflow fell to
19,354 tracks, but the router's own estimate of what detailed routing can fill
got worse (17.7% of the die above it, against 14.4%). Lower adjustments only
hide the shortage from global routing, so we kept 0.2.

=====================  ===========  ===========  ===========
figure                 r28          r29          r36
=====================  ===========  ===========  ===========
write channel limit    40%          20%          20%
layer adjustment       0.2          0.2          0.1, 0.05
setup WNS, tree        0.462 ns     0.205 ns     0.205 ns
overflow (tracks)      76,235       42,106       19,354
die above 100%         18.1%        14.4%        17.7%
=====================  ===========  ===========  ===========

The 20% limit is kept for the runs that follow. r33, a repeat of r29 from the
commit, was stopped once its netlist proved equal to r29's.

Not checked: detailed routing.
