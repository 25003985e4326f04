r30, r31, r34, r35, r37, r38: holding units in place
=====================================================

r28 and r29 showed the placer putting the pick and the striper in the west
strip and the trackers in the east spine, the reverse of the floorplan. These
runs held units with placement regions, on the netlist of 77f4a48 with the
write channels at 20%. The place and route tool treats every region as
closed to all other cells, whatever its type::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type:
          cells of no region, buffers of ports and clock trees among them, need rows outside.

so a region must hold everything that is to stand in its box, and the repair
and clock buffers of its nets are placed outside it.

Runs
----

=====  ===============================================  ========  =========  ===========
run    regions                                           setup     overflow   die > 100%
=====  ===============================================  ========  =========  ===========
r29    none (reference)                                  0.205 ns  42,106     14.4%
r30    spine below row 3's top: pick, striper, playout   0.359 ns  70,071     19.5%
r31    r30, removed after global placement               0.351 ns  55,735     18.9%
r34    r31 and a west region for trackers, writer,       0.356 ns  985,546    73.8%
       hasher, FIFO, registers, APB, flush
r35    r34 without the write channels' limit             0.230 ns  1,315,930  80.9%
r37    r31 with the spine region up to the keep-out      0.241 ns  40,860     13.6%
r38    r37 and the register file and APB bridge in a     0.310 ns  138,917    32.0%
       region at the south-west corner
=====  ===============================================  ========  =========  ===========

Setup is after the tree, flow SDC, slow corner. Placement repair of r35
passed through -14 ns before it closed.

What each showed
----------------

* r30: the pick's repair buffers cannot enter the spine region, so 338 nets
  of the pick itself went out of the spine and back through the mouths of
  channels B and C. Removing the region after global placement (r31) lets
  repair and the tree put their buffers beside the pick.
* r31: with the pick in the spine, the register file, the writer and the
  flush controller moved to the free rows under the keep-out, beside the
  region, and the spine's north end and channel D's mouth overflowed.
* r34, r35: a west region for the writer's side held 590,000 um2 of cells in
  the 0.76 mm2 of the west strip at 80%, since the channel limits keep most of
  channels A and C closed. Without those limits (r35) the cells of no region
  were pressed into channels B, D and E, far from their loads, and both
  runs overflowed over three quarters of the die.
* r37: the spine region up to the keep-out's edge leaves no free rows beside
  it, and gives the lowest overflow so far, with the pick, striper and
  playout in the spine as the floorplan has them.
* r38: the register file in the south-west corner sends its configuration
  along channels A and B to every unit, and channel A overflowed over its
  whole length. Of the register file's 1,198 register outputs, 326 go only to
  the spine's units, 589 only to the west, 111 to both, and 172 stay inside
  it, so wherever it stands, several hundred configuration wires cross the
  bank field.

Kept
----

The 20% limit in the write channels. The spine region of r37 was kept until
r45 showed the design better without it (see r42 to r45), and
the west and register regions were dropped at once.

Not checked: detailed routing, since no run reached a global route without
overflow.
