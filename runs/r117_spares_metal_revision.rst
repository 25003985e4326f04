r117 to r129: release 1.3, the drop with spare cells and metal revision 1
=======================================================================

Release 1.3 builds the drop's tapeout database again, as metal revision 0,
with 56 spare groups (``flow/spares.tcl``), the ``CAPS`` metal revision cells
(``pwb_metal_revision`` in ``eco/pwb_prot_rtl.patch``) and the base's
two-pass functional ECO, and then makes metal revision 1 on its final
database with spares and wiring alone (``flow/metal_eco.tcl``). The base is
untouched: rebuilt in this session, its final DEF came out ``a2ca2bde...``
again.

Neither layout of the drop is signed off. The drop misses setup in the
functional mode by 0.76 ns and the test modes' reset bound by 0.04 ns at one
endpoint, and three pins exceed the 1 ns slew limit (all listed in
``signoff/pending``). Metal revision 1 holds those figures within 0.001 ns,
and its frozen check passed with no cell added, removed, moved or resized.

The row under the keep-out (ER-2)
---------------------------------

With the spares in place, three trials ended the row under the keep-out's
obstructions as the base does:

* r117, the trimmed row alone: the first global route left no edge short, the
  stage's repair 55. A placement density of 0.60 in place of 0.62 gave the
  same placement and is not counted as a trial.
* r118, with a 50% density guide over the band under the keep-out, where the
  edges of r117 lay: the band there fell from 47.7% to 31.9% full, and 13
  edges were left, further west.
* r119, with the guide at 65%: the stage's repair then took the gap row at
  (496.8, 759.0) um to 175%, and 1,313 edges were short.

Release 1.1's rows stay. With them no edge is short (r120 to r122).

Utilization and the global-route repair
---------------------------------------

In r120 the global-route stage's repair added 3,180 buffers and resized
14,366 cells, 40,000 um2 in all, which took the drop to 956,214 um2, 61.5%
of the free area, over its 60% goal. Release 1.2's drop, rebuilt in r124 to
its own final DEF (``d59b2151...``), had spent 1,113 buffers there. The drop
now skips that repair (``SKIP_INCREMENTAL_REPAIR``) and is repaired after
detailed routing alone: 919,880 um2 with the spares (59.2%), 915,308 um2
without.

::

    r120  [INFO RSZ-0040] Inserted 3180 buffers.
          [INFO RSZ-0051] Resized 14366 instances: 10517 up, 0 up match, 3849 down, 0 VT

Without that repair the test modes' reset tree reached the far trackers at
-1.222 ns, through a chain of nine buffers behind the bypass mux, and the
capture setup pass lengthened it to -1.505 ns with new buffers and their
detours (r121). A capture sizing pass ahead of it (``ECO_PASSES`` of the
drop) took it to -0.129 ns and the setup pass after it to +0.011 ns (r122)::

    [INFO FLW-0954] capture size pass kept: worst slack -1.222 ns before it, -0.129 ns after
    [INFO FLW-0954] capture setup pass kept: worst slack -0.129 ns before it, 0.011 ns after
    [WARNING FLW-0953] func setup pass dropped: worst slack -0.755 ns before it, -0.867 ns after

The functional miss
-------------------

The functional mode ends at -0.76 ns. The worst paths are the read chain
from the banks into the playout and the trackers' offer logic, which ran 5 to
30 times the distance between its ends (721 um of wire for registers 47 um
apart in r123's tracker 5), and the functional ECO passes lost slack or were
dropped. The cause was not found. Both changes of the drop moved it: its new
netlist without spares ended at -0.071 and -0.246 ns (r125 without and r126
with the global-route repair), release 1.2's netlist at +0.258 ns (r124), and
the layouts with the spares between -0.42 and -0.76 ns (r120 to r123).

Metal revision 1
----------------

The ECO on r122's final database (r129) joined the write wake with seven
spares and turned over the revision tie of ``CAPS`` bit 12. The joins lie on
inputs with 2.7 to 3.7 ns of setup slack, and no join touches a path of the
pick loop. Its first trial (r127, on r120's database) was refused by the
script's own check, because the router's antenna cure had put in a diode;
the router now cures antennas with metal bridges alone
(``tools/metal_route.tcl``).

::

    [INFO FLW-1002] spare_g46_and2 for the write wake, 87.0 um from its logic
    [INFO FLW-1002] spare_g46_buf4 for the write wake's driver, 18.6 um from its logic
    [INFO FLW-1005] bundle 0: wake joined (and) at remap23469/C, 2.979 ns of setup slack
    [INFO FLW-1005] bundle 1: wake joined (and) at u_pick._08394_/C1, 2.684 ns of setup slack
    [INFO FLW-1005] bundle 2: wake joined (or) at u_pick._08398_/A, 3.698 ns of setup slack
    [INFO FLW-1005] bundle 3: wake joined (and) at u_pick._08724_/B1, 2.849 ns of setup slack
    [INFO FLW-1007] 14 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Spares used (``build/prot_m1/pwb/eco/spares_used.tsv``): spare_g46_and2 (write
wake, 87.0 um), spare_g46_buf4 (its driver, 18.6 um), spare_g37_and2 (bundle
0, 26.3 um), spare_g37_inv (the wake's complement, 28.1 um), spare_g24_and2
(bundle 1, 95.2 um), spare_g37_or2 (bundle 2, 51.8 um) and spare_g37_mux2
(bundle 3, 35.5 um). Left within 150 um of each join: 1 to 4 spares of every
kind but and2, and 4 to 8 diodes.

Figures
-------

==========================================  ==============  ==============
figure (sign-off, r128 and r129)            metal rev. 0    metal rev. 1
==========================================  ==============  ==============
setup, functional (slow)                    -0.759 ns       -0.759 ns
setup, shift and capture (slow)             -0.041 ns       -0.041 ns
hold, every mode (fast)                     +0.116 ns       +0.116 ns
cell area with spares / without             919,880 /       919,880 um2
                                            915,308 um2
free-area utilization (goal at most 60%)    59.20%          59.20%
placed cells with spares / without          92,425 / 91,627 92,425 / 91,627
short gcell edges, router violations, DRC   0, 0, 0         0, 0, 0
IR drop (estimate)                          2.51%           2.51%
power on the workload (estimate)            300.97 mW       300.97 mW
cells added, removed, moved, resized        --              0, 0, 0, 0
nets rerouted                               --              50
final DEF sha256                            8efb1f90...     73675239...
==========================================  ==============  ==============

The base's final DEF is a2ca2bde... again. The GDS files differ in 9 of 52
layers (li1, mcon, met1, via, met2, via2, met3, via3 and met4), by
``make m1-layer-diff``; every base layer is the same.

Verdicts
--------

::

    r128  SIGNOFF FAIL pwb_prot (not signed off): 27 passed; failed: frozen, slack, electrical, record
          frozen apart: PASS frozen 3 of 3 items passed
    r129  SIGNOFF FAIL pwb_prot_m1 (not signed off): 28 passed; failed: slack, electrical

Not done
--------

* ``make signoff`` from a clean checkout was not run in this release: the
  whole runs above are on the working build at db4e405 (the drop) and
  715fa3a (metal revision 1). The drop's rebuild at db4e405 reproduced
  r122's final DEF byte for byte.
* No ``--release`` run: the release bars allow nothing open.
* The spare cover: 95.9% of the drop's logic cells lie within 115 um of a
  group; the gap rows between the banks and the south channel lie up to
  1,490 um from one.

The misses above were closed afterwards, in run record r130 (r130 to r144).
