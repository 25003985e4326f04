Rankweil-PWB
============

Rankweil-PWB is the pseudowire bonding and load-balancing engine of a utility access router. On
transmit it cuts up to four TDM circuits (bundles) into 16-word fragments, stripes them across
member pseudowires with sequence numbers, and hashes other packet flows onto the members. On
receive it stores each fragment in its member's buffer (twelve 512x32 SRAMs) and plays the circuit
back to the framer in sequence order, replacing lost words with a pattern. It is one flat block,
`pwb`, on sky130hd at 107.5 MHz (9.30 ns), with an APB control port on its own 25 MHz clock. It
comes in two revisions in one outline with the same pins: the base revision, and the protection
revision, which adds hitless member protection (a loss-of-packets timer per member, removal of a
failed member from the pick and the striper's rotation, and restoration once its delay is measured
again).

![Routed layout of pwb in the frozen outline: twelve turned SRAM banks in six columns of two, the logic band above them and the north-east keep-out (release 1.2, run r113); the protection revision's metal revision 0, with its spare groups marked, is [doc/pwb_prot_layout.png](doc/pwb_prot_layout.png) (run r140)](doc/pwb_layout.png)

Releases
--------

Release 1.3 (tag `v1.3`) lays the protection revision out again
as the tapeout database of its base layers, metal revision 0, with 56 groups of spare cells and a
metal revision field (`CAPS` bits 15:12, each bit from a kept tie cell), and makes metal revision 1
on it in metal only: a write that flushes a member ends its old bundle's stall within 8 cycles.
Metal revision 0's layout comes from c436732 and metal revision 1's from b1d6f94 ([runs/r117_spares_metal_revision.rst](runs/r117_spares_metal_revision.rst),
[runs/r130_drop_setup_closure.rst](runs/r130_drop_setup_closure.rst)). The base revision is release
1.2's: its final DEF comes out `a2ca2bde...` again. The release runs of metal revisions 0 and 1
are r142 and r144 (see *Status*). Release 1.2 stays buildable from its tag: check out `v1.2` into a
clean folder, point `build/` at an empty folder and run `make signoff`.

Release 1.2 is commit 8dd4428, tagged `v1.2`. It re-lays out the base revision in its frozen
outline with what the protection revision's layout taught (synthesis at high effort, channel
guides of 50% and 40%, sink clusters of at most 12 within 60 um, the test-mode reset bypass fixed
at the top of channel 3, the routed input-port buffer step) and three fixes found on the way: the
cell row under the keep-out's obstructions is trimmed, the base's functional ECO pass aims 0.5 ns
past zero and runs twice, and a contact repair reroutes any via whose cut overlaps a cell contact
that the cell's LEF leaves out. The base's pins, pin order, outline, bank places, keep-out, scan
structure, layers, RTL, constraints and testbench are release 1.1's, and the floorplan check holds
the new layout to release 1.1's pins, banks and keep-out. The protection revision is unchanged:
its final DEF is release 1.1's byte for byte (sha256 `d59b2151...`).

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 96b6d4b rebuilt both layouts and
passed every own check, but the base's whole run (r110) failed sign-off's drc check on one via
over such a contact, and the drop's (r111) was stopped out of memory by a second whole run started
in another checkout by mistake. The contact repair came next (bbaebef). From a clean checkout of
bbaebef, `make -j2 final prot-final` rebuilt both layouts (base final DEF sha256 `a2ca2bde...`, the
drop's `d59b2151...` again), every own check and the base's route checks passed, and the base's
whole run with the record ended in `SIGNOFF PASS pwb: 29 passed` (r113). The release runs end in
`SIGNOFF PASS pwb: 30 passed` (r114, on r113's build at 8dd4428) and `SIGNOFF PASS pwb_prot: 31 passed` (r112,
on r110's build of the drop at 96b6d4b; the drop's final DEF rebuilt at bbaebef is the same file).
Last, `make signoff` from a clean checkout of e31e8ff (the release commit with records and
documents after it) rebuilt both final DEFs byte for byte in 4,143 s, every own check passed,
and both whole runs ended in SIGNOFF PASS: `SIGNOFF PASS pwb: 30 passed` (r115) and `SIGNOFF PASS pwb_prot: 31 passed`
(r116). The record of the trials and these runs, with release 1.1's base figures beside 1.2's,
is [runs/r105_base_relayout.rst](runs/r105_base_relayout.rst).

Release 1.1 is commit 1080b5d, tagged `v1.1`: the base revision's layout of run r86 and the
protection revision's of run r100, signed off at the release bars by r103 and r104 (record:
[runs/r101_release_1_1.rst](runs/r101_release_1_1.rst)). It stays buildable from its commit:
check out `v1.1` into a clean folder, point `build/` at an empty folder and run `make signoff`,
which rebuilds both layouts and runs both whole sign-offs. Its layout inputs gave the same final
DEFs (base sha256 `ae7465e9...`, protection `d59b2151...`) from a clean checkout of 16d80ab
(r101) and again at ae3377a, where this release started. Newer commits build release 1.2's base
instead.

Release 1.0 is commit 20ca4ba, tagged `v1.0`: the same two layouts as release 1.1, signed off by r86
and r100 without the release bars.

Targets against measured results
--------------------------------

| target | specification | base revision, release 1.2 (r113 at bbaebef; r114 at 8dd4428) | protection revision, metal revision 0 (r140, r142; layout at c436732) | metal revision 1 (r143, r144; layout at b1d6f94) |
|---|---|---|---|---|
| core clock, setup | 9.30 ns at ss 1.60 V 100 C, 0.30 ns uncertainty, 5% OCV; the drop's own target +0.30 ns | +0.317 ns functional, +0.189 ns shift and capture (release 1.1: +0.169 and +0.158) | +0.166 ns functional (the drop's +0.30 ns target is missed), +0.567 ns shift and capture | +0.167 ns functional, +0.566 ns shift and capture (within 0.001 ns of metal revision 0) |
| hold | 50 ps uncertainty, every mode and corner | +0.129 ns (fast corner; release 1.1: +0.137) | +0.089 ns (fast corner) | +0.089 ns |
| removal mask in the one-cycle pick loop | 9.30 ns | (no mask) pick loop within the functional +0.317 ns | pick loop met, within the functional +0.166 ns | met, no join on the loop |
| APB clock | 40 ns, asynchronous, bounded crossing | crossings check passes | crossings check passes | crossings check passes |
| scan | 8 chains, shift at 40 ns, clock gates | 8 chains of 1,720 to 1,721 flops; shift simulation through every chain passes | 8 chains of 1,899 to 1,900 flops and 14 spare flops outside them; shift simulation through every chain passes | the same chains |
| port budgets and port-register skew | west 4.2/4.6 ns, east 3.3 ns, APB 18 ns | met; skew 0.199 ns on `clk` | met; skew 0.203 ns on `clk` | met |
| throughput | one word a cycle each way | 1.0 and 1.0 words a cycle (bench `workload`) | 1.0 and 1.0 words a cycle (bench `workload`) | 1.0 and 1.0 words a cycle |
| size | about 82,000 placed cells, about 8% more logic in the drop; spares apart | 65,757 synthesized cells, 83,094 placed (release 1.1: 67,838 and 84,762) | 71,755 synthesized cells; 92,167 placed without the 798 spares, 92,965 with them | the same cells |
| utilization | 53% at RTL freeze, at most 60% for the drop, spares counted | 53.2% of the free area after placement (floorplan check); 53.6% on the final layout (833,059 um2) | 59.44% on the final layout (923,658 um2 with spares, sign-off's `free_utilisation_pct`); 59.15% without (919,086 um2) | the same |
| spare cells | about 60 groups, about 0.5% of cell area, pitch near 160 um | (none) | 56 groups, 798 cells, 4,572 um2 (0.49%), 162.9 x 136.8 um grid; spares kept as placed (`check-spares`) | 10 spares used, 21 to 84 um from their logic |
| outline, pins and keep-out | frozen with the RTL; the drop keeps them | 2780 x 1983 um; keep-out x >= 2085, y >= 1586.4 clear; pins, banks and keep-out equal to release 1.1's (floorplan check) | the same outline, pins, pin order, bank places and keep-out (floorplan check and sign-off's frozen check against the base) | base layers, pins, pin order and outline kept: 0 cells added, removed, moved or resized (sign-off's frozen check against metal revision 0) |
| layers | signals met1 to met4, met5 power | met1 to met4 | met1 to met4 | met1 to met4; its GDS differs from metal revision 0 in li1, mcon, met1 to met4 and their vias only |
| routing | no overflow before detailed routing, zero DRC | none short after the global-route stage (release 1.1: 219); 0 router violations; DRC 0, LVS match | none short after the global-route stage; 0 router violations; DRC 0, LVS match | 0 router violations; DRC 0, LVS match |
| static IR drop | 3% per rail, 6 mA per SRAM | 2.49% (estimate; release 1.1: 2.50%) | 2.51% (estimate) | 2.51% (estimate) |
| power | (no limit) | 292.7 mW on the workload (estimate; release 1.1: 292.1) | 299.7 mW on the workload (estimate) | 299.7 mW on the workload (estimate) |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants, by the design's own runs at a release | own runs: lines 99.6%, branches 99.2%; mutants 28 of 30 and 19 of 20 (r114) | own runs: lines 99.9%, branches 98.6%; mutants 27 of 30 and 19 of 20 (r142) | own runs: lines 99.9%, branches 98.6%; mutants 27 of 30 and 19 of 20; the four directed wake runs pass in the bench and at gate level |
| equivalence | last netlist equal to the RTL | proved (equiv and rtl checks, CI's `equiv-final`) | proved (equiv and rtl checks, CI's `equiv-final`) | proved against the revision-1 RTL (equiv and rtl checks, CI's `equiv-final`) |

The base's figures are from the whole sign-off run r113 (layout built at bbaebef) and the release
run r114; release 1.1's base figures in brackets are r86's. Metal revision 0's figures are from the
whole run r140 with `--record` and the release run r142, both on the layout built at c436732;
metal revision 1's from r143 with `--record` and the release run r144 on the layout built at
b1d6f94. Release 1.1's protection revision figures (r100) are in
[doc/protection_changes.rst](doc/protection_changes.rst), with the reasons behind each change of
the protection revision. Utilization after placement and scan chain lengths come from the
project's floorplan check. Paths that touch the SRAMs, power and IR drop rest on the SRAM's
typical-only view and are estimates. Run ids refer to [runs/runs.csv](runs/runs.csv), and each
sign-off run's figures are in [runs/signoff.csv](runs/signoff.csv).

Status
------

Release 1.3 is tagged `v1.3`. Its layouts were built at c436732 (metal revision 0, final DEF
sha256 `d65713c6...`) and b1d6f94 (metal revision 1, `e9c649dc...`); the base's final DEF is
`a2ca2bde...` as in release 1.2. The figures above come from those builds.

Closed in release 1.3:

* Metal revision 0 is signed off at the release bars: `SIGNOFF PASS pwb_prot: 31 passed` (r142),
  after the record run `SIGNOFF PASS pwb_prot: 30 passed` (r140), and so is metal revision 1:
  `SIGNOFF PASS pwb_prot_m1: 31 passed` (r144), after `SIGNOFF PASS pwb_prot_m1: 30 passed` (r143).
* The drop's functional setup miss of r128 (-0.759 ns) is closed: the clock-tree repair aims 1.0
  ns past zero, and the routed ECO moves the one cell whose pin under the keep-out's obstructions
  the router could not reach, cures its reroutes' antennas and buffers the nets over their slew
  or load limit ([runs/r130_drop_setup_closure.rst](runs/r130_drop_setup_closure.rst)).
  `signoff/pending` is empty.
* Spare cells: 56 groups of 14 or 15 cells, placed and fixed before the logic, outside the scan
  chains, kept by every later step (`check-spares` in CI). Metal revision 1 joins 10 of them,
  spares used and left in [runs/r130_drop_setup_closure.rst](runs/r130_drop_setup_closure.rst).
* Metal revision 1's change is made in metal only (`flow/metal_eco.tcl`, `make m1-final`, in CI):
  its RTL and testbench are patches in `eco/`, its four directed wake tests fail on metal revision
  0's RTL (`check-m1-tests-fail`) and pass on its own, and its GDS differs from metal revision 0's
  in li1, mcon, met1, via, met2, via2, met3, via3 and met4 alone (`make m1-layer-diff`).
* `make handoff` writes the views of the base, metal revision 0 and metal revision 1
  (`build/handoff/pwb`, `pwb_prot` and `pwb_prot_m1`).

Open in release 1.3:

* The drop's functional setup slack is +0.166 ns against its target of +0.30 ns (release 1.1's
  drop: +0.405 ns). Every functional ECO pass that raised it took the test modes' reset paths
  below zero and was dropped (r130 to r139).
* `make signoff` was not run from a clean checkout in this release. The whole runs above are on
  the working build. CI on a clean clone of b1d6f94 (`.ci/run`, empty `HOME`, 29 minutes beside
  r143) passed and rebuilt the three final DEFs named above byte for byte.
* The reference models still follow release 1.2's stall rule, so metal revision 1's wake is
  checked by its directed tests and by sign-off's bench, not by the models. The directed wake tests
  run as an extra bench, which the release bars do not count.

Release 1.2 stays buildable from its tag: `git checkout v1.2 && make signoff`.

Closed in release 1.2:

* Both revisions are signed off at the release bars: `SIGNOFF PASS pwb: 30 passed` (r114) and
  `SIGNOFF PASS pwb_prot: 31 passed` (r112), in every mode (func, shift, capture) at the slow,
  typical and fast corners, on layouts rebuilt from clean checkouts, and `make signoff` from a
  clean checkout of e31e8ff passes as a whole (r115, r116). The project's own checks pass on both
  layouts.
* The base revision starts detailed routing with no gcell edge over its free tracks (r113), so the
  pending list is empty. Against release 1.1 its cell area is 1.8% lower, it has 1,668 fewer placed
  cells, its setup slack is higher in every mode (+0.317 and +0.189 ns against +0.169 and
  +0.158), its hold slack stays positive (+0.129 ns) and its IR drop is 2.49% against 2.50%.
* Both revisions' own runs meet the mutant bars at a release. Every mutant that survived release
  1.0 has a test that kills it or, for four never-reset registers that no port can show, an
  argument in [doc/testbench.rst](doc/testbench.rst) backed by a mid-traffic reset test that
  passes with each.
* The message model `pwb_protocol` follows the SR-6 offers by sequence number and finishes in 13 to
  19 s beside the other two models (`make -j3 model`); see
  [doc/protocol_model.rst](doc/protocol_model.rst) for what its cut leaves out.
* The protection revision's plan, review (PR-1 to PR-14), reference model and Murphi model; its RTL
  and testbench as patches in `eco/`, applied to copies under `build/prot`; its layout in the frozen
  outline with the base's pins, pin order, bank places and keep-out read from the base layout; its
  sign-off configuration `signoff/pwb_prot.toml` with the locked limits, a `[frozen]` table and its
  utilization target. What the drop forced us to change is in
  [doc/protection_changes.rst](doc/protection_changes.rst).
* CI (`.ci/run` on a clean clone, empty `HOME`) passes with both revisions: 939 s at 90f6a7d with
  no sign-off run beside it, 1,075 s at 567926e while the base's release run (r114) shared the
  machine, and 1,200 s at 96b6d4b beside r110, against 2,237 s at 1080b5d.
* Specification, interface, integration notes for both revisions, the review table, the full flow
  of both revisions, the routed ECO stage, the hand-off views of both revisions (`make handoff`),
  and the project's own checks, each shown failing on a bad input.

Open and listed:

* Power on the base's workload is 292.7 mW against release 1.1's 292.1 (estimates), against the
  target of not higher; its wiring is 4.7% longer (4,943 against 4,719 mm). No attempt was made on
  power alone. The base's port-register skew rose from 0.138 to 0.199 ns, within every check.
* Four surviving mutants stay in the draw as survivors, since sign-off does not prove them
  equivalent: write channel 3's pipe register, the commit pipeline's member field and tracker 16's
  sweep bit without reset (both revisions), and the striper's copy of `PROT_CTRL.enable` without
  reset (the drop). Their arguments are reasoning checked by simulation, not proofs.
* The protection revision keeps two settings of release 1.1 that the base left in release 1.2:
  its rows under the keep-out's obstructions are not trimmed, where its router met no violation
  (r100) but a change to them moved its placement and left 36 gcell edges short (r108), and its
  routed ECO runs one functional setup pass. Both are kept so that its signed-off layout stays the
  same; a later change to the drop's layout should take both.
* In r107 the global-route stage's setup repair was taken back whole by the repair itself, and in
  r110 and r113 again, on the same placement, so no buffer went in at that stage and the routed ECO did the
  setup repair. The short-edge figure of the base rests on that stage as run; r105, whose
  repair stood with 1,103 buffers, also left none short.
* The protection revision's twelve runs take 67 to 80 s together on this machine while other runs
  share it, against sign-off's 40 s guideline, which slows gate-level simulation and mutants but
  fails nothing. The base's take about 21 s.
* `make model` as a whole can still fail on a loaded machine: the pick model `pwb_pick` took 221 to
  257 s beside the others and passed its five minutes once, at a load average near 40, in its
  single-thread liveness pass.
* The crossing entry for the test modes' reset bypass rests on its reason; sign-off's DRC does not
  check density; LVS and DRC treat the SRAMs as black boxes; part of the RTL check's compare
  points (the hasher's partial sums) rest on random simulation.

The locked limits' `cells = 164000` is the ceiling of sign-off's size check. The planned size stays
the requirements' 82,000 placed cells, which the size row measures.

Documents
---------

| document | what it holds |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers and every behaviour seen at them (the specification to verify from) |
| [doc/specification.rst](doc/specification.rst) | units, pipelines, floorplan, clocks and the derivation of sizes and budgets |
| [doc/integration.rst](doc/integration.rst) | pins, clocks and modes, resets, bring-up, power and hand-off views |
| [doc/protection_changes.rst](doc/protection_changes.rst) | what the protection revision changed, with both revisions' sign-off figures |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests or runs that cover them |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi model checks of the bonding protocol, the pick pipeline and protection |
| [doc/testbench.rst](doc/testbench.rst) | the self-checking testbench and its runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools and which step each runs |

Building and testing
--------------------

The test command is `make ci` (CI calls it through `.ci/run`). It runs the reference model's unit
tests, the sign-off command's lock, design, bench, coverage and mutant checks, the layout flow at
full size through the routed ECO, fill and GDS, the project's own checks (floorplan rules,
four-state reset, scan shift, the contact search, each with a bad input that must fail), the sign-off command's early
check on the placed design, the route checks (every mode at both corners on extracted parasitics,
failing on an unconstrained endpoint, a constraint that matches nothing, a gcell edge over its free
tracks when detailed routing starts, an unrouted net, a router or antenna violation or negative
slack that signoff/pending does not list), the equivalence proof of the final netlist against the
RTL and the scan shift on the final netlist.

CI runs the base revision's list and the protection revision's side by side (`ci-base`,
`ci-base-function`, `ci-prot`, `ci-prot-function` and `ci-m1-function`), each revision's function
checks beside its flow: the drop's function checks, its flow through detailed routing, fill and
GDS, its floorplan check against the base layout (with a spare flop off its tie, which must fail),
its route checks, early check, equivalence of its final netlist with the patched RTL, its scan
shift and its spare check; then metal revision 1's ECO on the drop's final database with its route
checks, equivalence, scan shift and spare check, its function checks, and a check that its
directed tests fail on metal revision 0's RTL; and on the base's side a check that the base
revision reads zero at every protection address.

`make signoff` rebuilds the base, metal revision 0 and metal revision 1 from an empty build folder
to GDS, runs the project's own checks on each and then the whole `signoff run` of
`signoff/pwb.toml`, `signoff/pwb_prot.toml` and `signoff/pwb_prot_m1.toml`, one after the other.
It runs outside CI. `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and
`SIGNOFF_FLAGS=--record` renews the recorded figures (sign-off refuses the two together). The
flows take 6 to 20 minutes on this machine, and a whole run 31 to 62 minutes. Never start
`make -n signoff`: make runs every recipe line that calls make even in a dry run, and that line of
the `signoff` target also starts the whole runs. `make handoff` writes each revision's integration
views (GDS, abstract LEF, Liberty models and SPEF at three corners, netlist, and each mode's
constraints) into `build/handoff/pwb`, `build/handoff/pwb_prot` and `build/handoff/pwb_prot_m1`.
Metal revision 1's GDS shares every base layer with metal revision 0's and differs in the li1
and metal layers alone (`make m1-layer-diff`, about 20 minutes).

Other targets: `make synth`, `floorplan`, `place`, `congestion`, `cts`, `groute`, `route`, `eco`,
`final` (through the routed input-port buffers and the contact repair), `check-mcon-fails`, `route-checks`, `layout-image`, `model` (the Murphi models, outside CI), `bench`,
`check-floorplan`, `check-reset-x`, `check-scan`, `check-scan-final`, `equiv-final`, `early`, and
`prot-rtl` and `prot-tb` (the protection revision's patched copies under `build/prot`). Any stage
target with the prefix `prot-` runs it for the protection revision (`make prot-final`,
`make prot-route-checks`), and with `m1-` for metal revision 1 (`make m1-final`).
`build/` holds every result and is rebuilt from the committed files.

Needed on the machine: the sign-off command `signoff` (it alone signs the design off), the four
tools listed in [tools/README.rst](tools/README.rst), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Verilator, Yosys, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
Python 3.11 and Rumur (installed by `make model` from Debian's packages).
