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

![Routed layout of pwb in the frozen outline: twelve turned SRAM banks in six columns of two, the logic band above them and the north-east keep-out (run r86); the protection revision's layout is [doc/pwb_prot_layout.png](doc/pwb_prot_layout.png)](doc/pwb_layout.png)

Release 1.0
-----------

Release 1.0 is the tag `v1.0`. It holds both revisions, built from this repository: the base
revision's layout from the flow at 6ed2afd (run r86) and the protection revision's from the flow at
c3a9964 (run r100). No input of a layout stage has changed since. `make signoff` from a clean
checkout at a2e9fe1 rebuilt r86's final DEF and r99's (r100 without its routed port-buffer step)
byte for byte. Both revisions end their whole `signoff run` in SIGNOFF PASS (r86 and r100). The release runs (`signoff run --release`) were not made for this release; see *Open*.

Targets against measured results
--------------------------------

| target | specification | base revision (r86) | protection revision (r100) |
|---|---|---|---|
| core clock, setup | 9.30 ns at ss 1.60 V 100 C, 0.30 ns uncertainty, 5% OCV | +0.169 ns functional, +0.158 ns shift and capture | +0.405 ns functional, +0.354 ns shift and capture |
| hold | 50 ps uncertainty, every mode and corner | +0.137 ns (fast corner) | +0.108 ns (fast corner) |
| removal mask in the one-cycle pick loop | 9.30 ns | (no mask) pick loop +0.198 ns | pick loop met, within the functional +0.405 ns |
| APB clock | 40 ns, asynchronous, bounded crossing | crossings check passes | crossings check passes |
| scan | 8 chains, shift at 40 ns, clock gates | 8 chains of 1,720 to 1,721 flops; shift simulation through every chain passes | 8 chains of 1,899 to 1,900 flops; shift simulation through every chain passes |
| port budgets and port-register skew | west 4.2/4.6 ns, east 3.3 ns, APB 18 ns | met; skew 0.138 ns on `clk` | met; skew 0.155 ns on `clk` |
| throughput | one word a cycle each way | 1.0 and 1.0 words a cycle (bench `workload`) | 1.0 and 1.0 words a cycle (bench `workload`) |
| size | about 82,000 placed cells, about 8% more logic in the drop | 67,838 synthesized cells, 84,762 placed | 72,020 synthesized cells, 91,532 placed |
| utilization | 53% at RTL freeze, about 57% for the drop | 53.5% of the free area after placement | 58.2% of the free area after placement (903,638 of 1,553,928 um2) |
| outline, pins and keep-out | frozen with the RTL; the drop keeps them | 2780 x 1983 um; keep-out x >= 2085, y >= 1586.4 clear | the same outline, pins, pin order, bank places and keep-out (floorplan check and sign-off's frozen check) |
| layers | signals met1 to met4, met5 power | met1 to met4 | met1 to met4 |
| routing | no overflow before detailed routing, zero DRC | none short at the first global route, 219 gcell edges short after the stage's repair (open); 0 router violations; DRC 0, LVS match | none short after the global-route stage; 0 router violations; DRC 0, LVS match |
| static IR drop | 3% per rail, 6 mA per SRAM | 2.50% (estimate) | 2.52% (estimate) |
| power | (no limit) | 292 mW on the workload (estimate) | 300 mW on the workload (estimate) |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.9%, branches 99.2%; mutants 90.0% and 95.0% | lines 99.9%, branches 98.4%; mutants 86.7% and 95.0% |
| equivalence | last netlist equal to the RTL | proved (equiv and rtl checks, CI's `equiv-final`) | proved (equiv and rtl checks) |

Figures are from the whole sign-off run of each revision: r86's (base, layout built at 6ed2afd)
and r100's (protection, layout built at c3a9964, recorded at the commit tagged `v1.0`). Utilization
and scan chain lengths come from the project's floorplan check, and the reasons behind each change
of the protection revision are in [doc/protection_changes.rst](doc/protection_changes.rst). Paths
that touch the SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates.
Run ids refer to [runs/runs.csv](runs/runs.csv), and each sign-off run's figures are in
[runs/signoff.csv](runs/signoff.csv).

Status
------

Closed:

* Both revisions are signed off: the base revision by r86's whole `signoff run` (`SIGNOFF PASS pwb:
  29 passed`, again with 30 checks in `make signoff` from a clean checkout at 3253bd2), and the
  protection revision by r100's (`SIGNOFF PASS pwb_prot: 30 passed`, recorded in runs/signoff.csv), in every mode (func, shift, capture) at the slow,
  typical and fast corners. The project's own checks pass on both layouts.
* The protection revision's plan, review (PR-1 to PR-14), reference model and Murphi model; its RTL
  and testbench as patches in `eco/`, applied to copies under `build/prot`; its layout in the frozen
  outline with the base's pins, pin order, bank places and keep-out read from the base layout; its
  sign-off configuration `signoff/pwb_prot.toml` with the locked limits, a `[frozen]` table and its
  utilization target. What the drop forced us to change is in
  [doc/protection_changes.rst](doc/protection_changes.rst).
* Specification, interface, integration notes for both revisions, the review table, the base
  revision's full flow, the routed ECO stage, the hand-off views of both revisions
  (`make handoff`), and the project's own checks, each shown failing on a bad input.

Open and listed:

* The release runs, `signoff run --release` on `signoff/pwb.toml` and `signoff/pwb_prot.toml`, were
  not made: the session's time went to closing the protection revision. One release miss is known
  already: at a release only the design's own twelve runs count, and they catch 76.7% of the drawn
  mutants of the protection revision (23 of 30, the bar being 26), from its function check at
  a2e9fe1. With the further benches counted the bars are met, and five mutants survive them all:
  `u_striper.bundle_protected` without reset, `u_pick.prot_enable[3]` stuck at 1 in the member
  protection select, and three of the base's logic (the fourth write channel's pipe stage and the
  writer's commit member without reset, tracker 16's sweep flag without reset). They need better
  tests, as do the base's survivors listed in r86's record.
* The base revision's 219 gcell edges short after the global-route stage's repair
  (`route_checks.short_edges` in [signoff/pending](signoff/pending)); the protection revision has
  none.
* The protection revision's twelve runs take 57 s together on a loaded machine against sign-off's
  40 s guideline, which slows gate-level simulation and mutants but fails nothing.
* CI runs both revisions side by side; its time for both together was not measured in this session.
* The crossing entry for the test modes' reset bypass rests on its reason; sign-off's DRC does not
  check density; LVS and DRC treat the SRAMs as black boxes; part of the RTL check's compare
  points (the hasher's partial sums) rest on random simulation.
* The message model `pwb_protocol` predates the SR-6 change and runs past `make model`'s limit on
  a loaded machine.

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
four-state reset, scan shift, each with a bad input that must fail), the sign-off command's early
check on the placed design, the route checks (every mode at both corners on extracted parasitics,
failing on an unconstrained endpoint, a constraint that matches nothing, a gcell edge over its free
tracks when detailed routing starts, an unrouted net, a router or antenna violation or negative
slack that signoff/pending does not list), the equivalence proof of the final netlist against the
RTL and the scan shift on the final netlist.

CI runs the base revision's list and the protection revision's side by side (`ci-base`, `ci-prot`
and `ci-prot-function`): the drop's function checks, its flow through detailed routing, fill and
GDS, its floorplan check against the base layout, its route checks, early check, equivalence of
its final netlist with the patched RTL and its scan shift, and on the base's side a check that the
base revision reads zero at every protection address.

`make signoff` rebuilds both revisions from an empty build folder to GDS, runs the project's own
checks on each and then the whole `signoff run` of `signoff/pwb.toml` and of
`signoff/pwb_prot.toml`, one after the other. It runs outside CI. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. From a clean checkout at a2e9fe1 its rebuild
gave r86's and r99's final DEFs byte for byte and every own check passed; its sign-off runs stopped
at once, because the release bars were asked for together with `--record`, which sign-off refuses.
From a clean checkout at 3253bd2 the base alone took 73 minutes and ended in `SIGNOFF PASS pwb: 30
passed`. `make handoff` writes each revision's integration views (GDS, abstract LEF, Liberty
models and SPEF at three corners, netlist, and each mode's constraints) into `build/handoff/pwb`
and `build/handoff/pwb_prot`.

Other targets: `make synth`, `floorplan`, `place`, `congestion`, `cts`, `groute`, `route`, `eco`,
`final`, `route-checks`, `layout-image`, `model` (the Murphi models, outside CI), `bench`,
`check-floorplan`, `check-reset-x`, `check-scan`, `check-scan-final`, `equiv-final`, `early`, and
`prot-rtl` and `prot-tb` (the protection revision's patched copies under `build/prot`). Any stage
target with the prefix `prot-` runs it for the protection revision (`make prot-final`,
`make prot-route-checks`).
`build/` holds every result and is rebuilt from the committed files.

Needed on the machine: the sign-off command `signoff` (it alone signs the design off), the four
tools listed in [tools/README.rst](tools/README.rst), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Verilator, Yosys, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
Python 3.11 and Rumur (installed by `make model` from Debian's packages).
