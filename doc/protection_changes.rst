What the protection revision changed
====================================

The protection revision adds hitless member protection to the base revision. It is laid out in the
base's frozen outline with the base's pins, pin order, bank places and keep-out, and it is held to
every target of the base. These notes give what the drop forced us to change and compare the
figures of the two revisions' sign-off runs.

RTL and testbench
-----------------

The drop is one patch to the frozen RTL, ``eco/pwb_prot_rtl.patch``, which make applies to a copy in
``build/prot/rtl``. It changes the top, the package, the register file, the striper, the member
writer, the trackers and the pick, and adds no module and no port. The largest additions are the
striper's copy buffer and rotation logic (2,062 cells at the default synthesis effort), the
trackers' timers and service state (1,952 cells over 17 trackers) and the writer's fit test (757
cells). The removal mask joins the active mask inside the pick loop as one more input of an AND.

The testbench changes are a second patch, ``eco/pwb_prot_tb.patch``, so that the base's testbench
stays as it was signed off. A check of our own runs the drop's register test on the base RTL and
shows that every protection address reads zero there.

Synthesis
---------

At the default effort the pick loop missed the clock in the synthesis estimate by 0.009 ns and by
0.4 to 0.8 ns after layout, and no ECO pass recovered it. The drop was synthesized at high effort
(r99), which meets the estimate with 0.13 ns to spare and has 72,032 cells against 74,309. Since
release 1.2 both revisions run ``tools/synth.tcl`` at high effort, and the drop's netlist is the
same as before.

Constraints
-----------

None changed. Both revisions use the same SDC files for every mode, with the same exceptions.

Floorplan and flow settings
---------------------------

* The floorplan is read from the base's databases (``flow/base_layout.tcl``) and compared with the
  base's placed DEF by the floorplan check, so nothing of it is typed in twice.
* The channel guides allow 50% of cells in the read channels and 40% in the others, against 30% and
  20%. With the base's guides the first global route left 2,479 gcell edges short (r87).
* Sink clusters of at most 12 within 60 um, since the tree builder otherwise built a tree 0.8 ns
  later than the base's (r94).
* A routed step puts a buffer back on every input port that setup repair left meeting logic
  directly (``flow/port_buffers.tcl``), two ports in r99, which sign-off's electrical check refused.
* The test-mode reset bypass mux is fixed at the top of channel 3 (``flow/reset_bypass.tcl``). The
  placer had put it at the band's west end, and the reset bound missed by 0.4 ns (r96).

The scan, clock gating, power grid, routing, ECO passes and fill were the base's. Release 1.2 gave
the base these five settings and the synthesis effort as well (run record r105 to r116), so that
the two revisions now run the same flow with two differences, both kept in the drop so that its
layout stays release 1.1's: the drop's rows end only where they enter the keep-out, where the
base's also end under the south edge of the keep-out's routing obstructions (r105, r108), and the
drop's routed ECO keeps one functional setup pass at 0.35 ns, where the base's runs two at 0.5 ns
(r107, r109). The run record of the protection revision's layout gives its runs.

Release 1.3 lays the drop out again as the tapeout database of its base layers (metal revision 0),
with 56 spare groups placed and fixed before the logic and the metal revision cells of ``CAPS``
(run records r117 and r130). Its rows stay release 1.1's: three trials with the row under the
obstructions trimmed left 13 to 1,313 gcell edges short (r117 to r119). Against release 1.1's drop
it changes these settings:

* The global-route stage's repair is skipped. With the spares in place it added 40,000 um2 and took
  the drop over its 60% utilization goal (r120).
* The clock-tree repair aims 1.0 ns past zero, because the drop lost 1.06 ns between the estimate
  after the tree and the routed extraction (r122, r130).
* The routed ECO first moves the cells whose pins under the keep-out's obstructions the router could
  not reach, then sizes the test modes' reset tree, and runs the base's two functional passes at
  0.5 ns. Each ECO route is followed by antenna diodes where needed, and nets over their slew or
  load limit get a buffer behind a gate, an input port or an SRAM output (r133 to r138).

With the realigner repairs the drop's cells grew past its goal (about 60.6% of the free area,
r151), and most of the growth came from the clock-tree repair's 1.0 ns margin. The repair now aims
0.6 ns past zero. It spends 6,700 um2 where 1.0 ns took 17,800, and the routed repair and ECO still
end above zero (run record r158).

The drop's routed ECO keeps its changes beside their nets (run record r225). A cell sized up where
the legalizer finds no free site within 12 rows goes one size back, down to its old master, and a
driver left at its old master gets a repeater halfway to each load still over the listing limit.
A skew pass clocks the registers whose inputs miss setup and whose outputs have time to spare later,
through a clock delay buffer on their leaf, which is taken out again where it cannot stand within
12 rows of them; a shift-mode hold pass follows for their scan inputs. The functional setup passes
repair timing without the design repair before it, register clock pins are held to 0.23 ns at the
slow corner, and the drivers pass may cost up to 0.02 ns of a negative slack. The trackers' rows
are full, so most sizes and delay buffers find no room there, and the drop's functional setup
slack stays short of zero.

Figures
-------

Base: release 1.1's run r86 (layout built at 6ed2afd) and release 1.2's run r113 (layout built at
bbaebef), whole sign-off runs. Protection revision: run r100, layout built at c3a9964 (r99 with the
routed port-buffer step), whole sign-off; release 1.2's release run r112 gave the same figures.
Release 1.3's drop, metal revision 0 with its spares counted: run r140, layout built at c436732.
The drop with the realigner repairs and their mends: run r207, layout built at 7f58e9e.
Slacks are at the slow corner for setup and the fast corner for hold. IR drop and power rest on the
SRAM's typical-only view and are estimates.

=========================================  ============  ============  ============  ============  ============
figure                                     base 1.1      base 1.2      drop (r100)   drop 1.3      drop, repairs
                                           (r86)         (r113)                      (r140)        (r207)
=========================================  ============  ============  ============  ============  ============
setup, functional (ns)                     +0.169        +0.317        +0.405        +0.166        +0.202
setup, shift and capture (ns)              +0.158        +0.189        +0.354        +0.567        +0.360
hold, fast corner (ns)                     +0.137        +0.129        +0.108        +0.089        +0.099
synthesized cells                          67,838        65,757        72,020        71,755        74,016
registers                                  13,765        13,765        15,194        15,194        15,454
placed cells                               84,762        83,094        91,532        92,965        94,711
cell area (um2)                            847,922       833,059       921,530       923,658       948,171
utilization of the free area (placed)      53.5%         53.2%         58.2%         58.4%         60.7%
clock latency, slow corner (ns)            3.70          3.27          3.40          3.90          3.43
port-register skew (ns)                    0.138         0.199         0.155         0.203         0.202
wire length (mm)                           4,719         4,943         5,237         5,236         5,461
static IR drop (estimate)                  2.50%         2.49%         2.52%         2.51%         2.51%
power on the workload (mW, estimate)       292           293           300           300           300
DRC violations                             0             0             0             0             0
mutants, all and control (all benches)     90.0%, 95.0%  93.3%, 95.0%  86.7%, 95.0%  90.0%, 95.0%  90.0%, 95.0%
=========================================  ============  ============  ============  ============  ============

The functional slack includes the pick loop with the removal mask. Release 1.1's drop had more
setup slack than its base because it was synthesized at high effort and its clock tree was 0.3 ns
shorter. Release 1.2's base has both, and its tree is now the shorter. Its functional slack stays
below the drop's; its worst functional path is the read chain from bank 7 into the playout (r113).

Release 1.3's drop has less functional slack than release 1.1's (+0.166 against +0.405 ns): its
spares and metal revision cells moved the placement, its clock-tree repair aimed 1.0 ns past
zero to make up the 1.06 ns that routing took, and its functional ECO passes are dropped because
they took the test modes' reset paths below zero (run record r130).

The last column is the drop laid out with the realigner repairs, the half-space repair and the
mends of the wait's pace and the bridge's refused write (r207). Its whole run passed every check
but goals and record: sign-off measured 61.02% of the free area on the final layout, against the
goal of at most 60%, where the drop last recorded (924,942 um2) measured 59.52%; the figure in
the table is that of the placed design by the floorplan check, 60.7%. The record check compares
a run without ``--record`` with the recorded figures of the last signed-off drop, and cell area,
utilization and excepted endpoints moved beyond its tolerance.

The drop laid out again with the repaired stale copy at its bundle's turn and the routed ECO's
keep-out and paths passes (laid out at cca3be9) is not in the table either, since it is not signed
off: its whole run (r247) fails on the utilization goal and on the record alone. Its figures:
+0.215 ns functional setup and +0.164 ns in shift and capture, +0.120 ns hold, 75,511 synthesized
cells, 96,363 placed cells, 953,630 um2 of cells (61.37% of the free area; 60.6% placed),
port-register skew 0.168 ns, wire length 5,534 mm, static IR drop 2.52% and 301.5 mW on the
workload (estimates), no DRC violation, and mutants 86.7% and 95.0%.

