r28, r32: the narrow status read-back and the chained read select
==================================================================

r28 ran the RTL of 77f4a48 (narrow status read-back, chained read select,
registered pick outcome) at 17 members through the clock tree and global
route, with the floorplan of r27. The run was started from a copy of the
working tree a few minutes before the commit; r32 repeated it from the commit
and gave the same netlist and the same figures to the last track, so the flow
is repeatable and r28 stands for 77f4a48.

Result
------

::

    [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 288% near (1200.6, 1090.2) um.
    [INFO GRT-9038] Overflow: 76235 tracks on 49851 gcell edges, 29382 edges short of tracks.

=====================  ===========  ===========
figure                 r27          r28
=====================  ===========  ===========
RTL                    c058bf6      77f4a48
registers              12,078       11,981
setup WNS, tree        0.650 ns     0.462 ns
hold WNS, tree         0.150 ns     0.150 ns
overflow (tracks)      129,936      76,235
die above 100%         29.2%        18.1%
routed wire            9.53 m       8.82 m
=====================  ===========  ===========

The RTL change took 41% off the overflow. What is left sits in channel C,
along its whole length (29,000 of the 62,800 tracks that the congestion report
lists), and in the 20 um gaps between the banks.

Diagnosis
---------

We traced each net of the global route back and forward through buffers and
gates to the registers that it joins, and counted the cells by unit and place.

* The placer swaps the units of the two ends. Half of the pick's registers
  lie in the west strip, with the striper's, and the trackers fill the east
  spine (6,205 tracker registers, x median 2,653 um).
* The register file, the writer, the pick and the striper are drawn out along
  channel C, which holds 56,500 um2 of cells at 25% density. Their own nets
  along the channel (``u_regs`` to ``u_regs`` 0.12 m, ``u_writer`` 0.07 m,
  ``u_pick`` 0.06 m) are most of its horizontal wire.
* Only 830 to 1,210 nets cross any vertical cut through the bank field, so
  the east-west demand fits the 1,741 channel tracks. The overflow comes from
  the logic that sits in the channels and from where the units are, not from
  the number of buses.

Next
----

r29 keeps more logic out of channel C, and r30 onwards hold the units where
the floorplan puts them.

Not checked: detailed routing.
