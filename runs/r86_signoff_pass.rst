r86: sign-off of the base revision with the SR-6 change
=======================================================

r86 is the layout of commit 6ed2afd: the SR-6 RTL with the pick's own offer
registers and its far bound without reset, the global route kept for detailed
routing, and the ECO passes of r84 to r86 (setup in the capture and
functional modes, a sizing pass, hold at the fast corner, each setup pass kept
only if both modes together come nearer to the 0.35 ns target). The whole
``signoff run`` on it, in the func, shift and capture modes at the slow,
typical and fast corners, ended in ``SIGNOFF PASS pwb: 29 passed`` in 53
minutes, and ``--record`` wrote runs/signoff.csv. The project's own checks
passed on the same layout (floorplan rules at 53.5% utilization, scan shift
through 8 chains of 1,720 and 1,721 flops on the final netlist, and the
four-state reset check on the RTL and the synthesized, placed and final
netlists). ``.ci/run`` from a clean clone at 6ed2afd passed and rebuilt the
final DEF byte for byte (sha256 ae7465e9...). ``make signoff`` from a clean
checkout at 3253bd2, with runs/signoff.csv recorded, rebuilt the same DEF,
passed every own check and ended in ``SIGNOFF PASS pwb: 30 passed``, the record
check included, in 73 minutes.

::

    PASS  slack        66 of 66 items passed, 775 s
    PASS  electrical   28 of 28 items passed, 761 s
    PASS  clocks       18 of 18 items passed, 1456 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  lvs          10 of 10 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 3166 s
    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 r72                 r86
=====================================  ==================  ==================
setup, functional, slow                +0.213 ns           +0.169 ns
setup, shift and capture, slow         +0.241 ns           +0.158 ns
hold, worst mode, fast                 +0.095 ns           +0.137 ns
synthesized logic cells                65,546              67,565
placed cells                           81,870              84,762
utilization (floorplan check)          52.0%               53.5%
IR drop vccd1 / vssd1 (estimate)       2.51% / 2.45%       2.50% / 2.44%
power on the workload (estimate)       284 mW              292 mW
port-register skew, clk                0.140 ns            0.138 ns
edges short after the global route     138                 219
DRC / LVS                              0 / match           0 / match
lines, branches                        99.9%, 99.2%        99.9%, 99.2%
mutants, all and control               93.3%, 100%         90.0%, 95.0%
=====================================  ==================  ==================

The placed count is 3.4% above the requirements' 82,000, inside the 5% that
keeps ``MEMBERS`` at 17.

Worst paths
-----------

The five worst setup paths of each mode at the slow corner, and the five worst
hold paths at the fast corner, from sign-off's reports:

======  =======  ========  ==============================================================
mode    check    slack     start unit to end unit
======  =======  ========  ==============================================================
func    setup    +0.169    bank 9 read flag to the playout's output register
func    setup    +0.178    writer's reserve member to tracker 11's occupancy
func    setup    +0.198    pick's scheduled bundle to its far bound (the pick loop)
func    setup    +0.202    pick loop, as above
func    setup    +0.215    pick loop, as above
shift   setup    +0.158    ``rst_n`` to tracker 12's free bitmap (recovery)
shift   setup    +0.158    as above, four more bits of the same bitmap (to +0.162)
capture setup    +0.158    the same five paths as in shift mode
func    hold     +0.138    channel C transmit pipe, stage to stage
func    hold     +0.138    as above, four more pairs of the same pipe (to +0.142)
shift   hold     +0.138    the same five paths as in func mode
capture hold     +0.138    the same five paths as in func mode
======  =======  ========  ==============================================================

Left open
---------

* 219 gcell edges are short of free tracks when detailed routing starts
  (route_checks.short_edges in signoff/pending), against 138 in r72.
* Three mutants survive the main testbench. Two are the registers left
  without reset that r72 already listed. The third is new: in tracker 7 the
  reserve condition of the free bitmap inverted. The control group has one
  survivor, tracker 16's sweep flag without reset. Both new ones need a
  test; neither was looked at further.
* 28 of 42,137 compare points of the RTL check (the hasher's partial sums)
  rest on 20,000 random cycles, against one in r72.
* DRC does not check density, and DRC and LVS treat the SRAMs as black boxes.
