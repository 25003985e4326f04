Rankweil-PWB
============

Rankweil-PWB is the pseudowire bonding and load-balancing engine of a utility access router. On
transmit it cuts up to four TDM circuits (bundles) into 16-word fragments, stripes them across
member pseudowires with sequence numbers, and hashes other packet flows onto the members. On
receive it stores each fragment in its member's buffer (twelve 512x32 SRAMs) and plays the circuit
back to the framer in sequence order, replacing lost words with a pattern. It is one flat block,
`pwb`, on sky130hd at 107.5 MHz (9.30 ns), with an APB control port on its own 25 MHz clock.

![Routed layout of pwb in the frozen outline: twelve turned SRAM banks in six columns of two, the logic band above them and the north-east keep-out (run r72)](doc/pwb_layout.png)

Targets against measured results
--------------------------------

Figures come from run r72, built at commit e88c063 and signed off whole at 6b6ccc0 (17
members, frozen outline), unless another run is named. Run ids refer to
[runs/runs.csv](runs/runs.csv); the sign-off run's own figures are in
[runs/signoff.csv](runs/signoff.csv). Paths that touch the SRAMs, power and IR drop rest on the
SRAM's typical-only view and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 9.30 ns at ss 1.60 V 100 C, 0.30 ns uncertainty, 5% OCV | +0.213 ns functional, +0.241 ns shift and capture, at the slow corner; every mode and corner passes | r72 sign-off |
| hold | 50 ps uncertainty, every mode and corner | +0.095 ns worst (shift and capture at the fast corner); every mode and corner passes | r72 sign-off |
| APB clock | 40 ns, asynchronous, bounded crossing | timed; crossings check passes (handshake synchronizers, held data qualified by them) | r72 sign-off |
| scan | 8 chains, shift at 40 ns, clock gates | 8 chains of 1,618 to 1,619 flops; shift simulation through every chain on the final netlist passes; shift and capture timing pass | r72 |
| port budgets and port-register skew | west 4.2/4.6 ns, east 3.3 ns, APB 18 ns | timed from the mean clock arrival; port-register skew 0.140 ns on `clk` (at most 0.5 ns) and 0.019 ns on `pclk` | r72 sign-off |
| throughput | one word a cycle each way | `rx_words_per_cycle` 1.0, `tx_words_per_cycle` 1.0 | bench `workload`, r72 sign-off |
| size | about 82,000 placed cells | 65,546 synthesized logic cells, 81,870 placed | r72 sign-off |
| utilization | 53% of the free area at RTL freeze | 52.0% after placement (807,840 of 1,553,928 um2), within the floorplan check's 3 points | r72 floorplan check |
| outline and keep-out | about 4:3, north-east quarter by fifth clear below met5 | 2780 x 1983 um (1.40:1, 5,512,740 um2); keep-out x >= 2085, y >= 1586.4 clear of cells and of met1 to met4 | r72 floorplan check |
| layers | signals met1 to met4, met5 power | routing limited to met4; met4 straps stop at the keep-out | r72 sign-off routing |
| routing | no overflow, zero DRC | first global route with no gcell edge short; 138 edges over their free tracks after the repair's incremental routes; 0 router violations, 0 unrouted nets, 0 antenna violations; DRC 0 violations in 236 rules, density not checked; LVS matches with the SRAMs as black boxes | r72 |
| static IR drop | 3% per rail, 6 mA per SRAM | 2.51% on vccd1 (45.1 mV at bank 6), 2.45% on vssd1 (44.1 mV at bank 9) (estimate) | r72 sign-off |
| power | (no limit) | 284 mW on the workload, 201 mW of it in the SRAMs (estimate) | r72 sign-off |
| bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | bench passes; lines 99.9%, branches 99.2%; mutants 93.3% of all and 100% in control logic, the main testbench alone 93.3% and 90% | r72 sign-off |
| equivalence | last netlist of the flow equal to the RTL | proved, scan held off (CI's `equiv-final` and sign-off's equiv and rtl checks) | r72 |

Status
------

The design is **signed off**: the whole `signoff run` of r72, in every mode (func, shift, capture)
at the slow, typical and fast corners, ends in `SIGNOFF PASS pwb: 29 passed`, and the project's own
checks pass on the same layout. A rebuild by `.ci/run` from a clean checkout at 61c8a30 gave
r72's final DEF byte for byte, with the same route-check figures, and `make signoff` from a clean
checkout at 65cce51 passed again (see *Building and testing*). The pass holds for the layout of
r72. The protection revision still has to be built and signed off.

RTL freeze is declared at commit 8ab6c4d, the last change to `rtl/`. The frozen outline is
2780 x 1983 um (5,512,740 um2), set in [flow/config.mk](flow/config.mk) from 53% of r68's placed
cell area. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:

* Specification, interface, integration notes and the review table, each finding with a test or run.
* Protocol model check in Murphi (both models pass; three rejected rules each reproduce their
  counterexample).
* Full RTL at 17 members with a Python reference model, a self-checking testbench of twelve runs and
  a directed testbench of six runs.
* Constraints for the func, shift and capture modes; synthesis; the floorplan of six columns of
  turned banks below one logic band; scan in eight chains; placement, clock tree, global and
  detailed routing; a scripted ECO stage on the routed database; fill, GDS and the hand-off views.
* A whole `signoff run` in every mode and at every corner on the routed layout (r70, r71, r72).
* The project's own checks, each shown failing on a bad input: floorplan rules and utilization,
  the four-state reset check on the RTL and on the synthesized, placed and final netlists, and the
  scan shift through every chain on the placed and final netlists.

Open and listed (see [signoff/pending](signoff/pending)):

* The crossing entry for the test modes' reset bypass is of the kind that sign-off takes on its
  reason alone, without a structural check; the testbench's test-mode runs exercise the bypass.
* Two mutants survive the main testbench, each a register left without reset (the fourth write
  channel's pipe and the writer's commit member). Reasoning about the RTL finds no output that
  either can change, since the stale write lands in a slot that is written again before it plays and
  the commit member is read only with its reset commit event. The bars are met.
* Sign-off's DRC does not check density, and its LVS and DRC treat the SRAMs as black boxes. One
  of 39,677 compare points of the RTL check (`u_hasher.rank[0]`) rests on random simulation.
* After the global route's repair, 138 gcell edges carry more wires than free tracks, so detailed
  routing starts from guides with overflow (it resolves them with no violation). A whole global
  route of the repaired design still left 130 (r73, not kept). The demand is read data buffered up
  the read channels to read-chain gates that the placer put in the logic band, so a cure changes
  the signed-off placement. The route checks count these edges and fail on them unless pending
  lists them (`route_checks.short_edges`).
* Fragments that arrive out of order within one member are played as lost (a stated limit of the
  base revision).
* The protection revision (hitless member protection) is not built.

The locked limits' `cells = 164000` is the ceiling of sign-off's size check, which allows up to 1.5
times that many synthesized cells. The planned size stays the requirements' 82,000 placed cells,
which the project's own figures measure (the size row above).

Skew at the port registers is measured by the sign-off command's clocks check, so the project has
no script of its own for it. The design is one flat level, so no flat timing across a hierarchy is
needed.

Documents
---------

| document | what it holds |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers and every behaviour seen at them (the specification to verify from) |
| [doc/specification.rst](doc/specification.rst) | units, pipelines, floorplan, clocks and the derivation of sizes and budgets |
| [doc/integration.rst](doc/integration.rst) | pins, clocks and modes, resets, bring-up, power and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the tests or runs that cover them |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi model check of the bonding protocol and the pick pipeline |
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

`make signoff` rebuilds everything from an empty build folder to GDS, runs the project's own checks
on the result and then the whole `signoff run` in every mode. It runs outside CI. From a clean
checkout at 65cce51 it took 58 minutes on 8 threads, rebuilt r72's final DEF byte for byte, passed
every own check and ended in `SIGNOFF PASS pwb: 30 passed`, the record check included.
`make handoff` writes the integration views (GDS, abstract LEF, Liberty models and SPEF at three
corners, netlist, and each mode's constraints) into `build/pwb/handoff`.

Other targets: `make synth`, `floorplan`, `place`, `congestion`, `cts`, `groute`, `route`, `eco`,
`final`, `route-checks`, `layout-image`, `model` (the Murphi models, outside CI), `bench`,
`check-floorplan`, `check-reset-x`, `check-scan`, `check-scan-final`, `equiv-final`, `early`.
`build/` holds every result and is rebuilt from the committed files.

Needed on the machine: the sign-off command `signoff` (it alone signs the design off), the four
tools listed in [tools/README.rst](tools/README.rst), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Verilator, Yosys, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
Python 3.11 and Rumur (installed by `make model` from Debian's packages).
