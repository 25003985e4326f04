Rankweil-PWB
============

Rankweil-PWB is the pseudowire bonding and load-balancing engine of a utility access router. On
transmit it cuts up to four TDM circuits (bundles) into 16-word fragments, stripes them across
member pseudowires with sequence numbers, and hashes other packet flows onto the members. On
receive it stores each fragment in its member's buffer (twelve 512x32 SRAMs) and plays the circuit
back to the framer in sequence order, replacing lost words with a pattern. It is one flat block,
`pwb`, on sky130hd at 107.5 MHz (9.30 ns), with an APB control port on its own 25 MHz clock.

![Routed layout of pwb in the frozen outline: twelve turned SRAM banks in six columns of two, the logic band above them and the north-east keep-out (run r86)](doc/pwb_layout.png)

Targets against measured results
--------------------------------

Figures come from run r86, built at commit 6ed2afd and signed off whole on that build (17 members,
frozen outline), unless another run is named. Run ids refer to [runs/runs.csv](runs/runs.csv);
the sign-off run's own figures are in [runs/signoff.csv](runs/signoff.csv). Paths that touch the
SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 9.30 ns at ss 1.60 V 100 C, 0.30 ns uncertainty, 5% OCV | +0.169 ns functional, +0.158 ns shift and capture, at the slow corner; every mode and corner passes | r86 sign-off |
| hold | 50 ps uncertainty, every mode and corner | +0.137 ns worst (fast corner, every mode); every mode and corner passes | r86 sign-off |
| APB clock | 40 ns, asynchronous, bounded crossing | timed; crossings check passes (handshake synchronizers, held data qualified by them) | r86 sign-off |
| scan | 8 chains, shift at 40 ns, clock gates | 8 chains of 1,720 to 1,721 flops; shift simulation through every chain on the final netlist passes; shift and capture timing pass | r86 |
| port budgets and port-register skew | west 4.2/4.6 ns, east 3.3 ns, APB 18 ns | timed from the mean clock arrival; port-register skew 0.138 ns on `clk` (at most 0.5 ns) and 0.017 ns on `pclk` | r86 sign-off |
| throughput | one word a cycle each way | `rx_words_per_cycle` 1.0, `tx_words_per_cycle` 1.0 | bench `workload`, r86 sign-off |
| size | about 82,000 placed cells | 67,565 synthesized logic cells, 84,762 placed (3.4% above 82,000) | r86 sign-off |
| utilization | 53% of the free area at RTL freeze | 53.5% after placement (831,832 of 1,553,928 um2), within the floorplan check's 3 points | r86 floorplan check |
| outline and keep-out | about 4:3, north-east quarter by fifth clear below met5 | 2780 x 1983 um (1.40:1, 5,512,740 um2, why not 4:3 is in the specification); keep-out x >= 2085, y >= 1586.4 clear of cells and of met1 to met4 | r86 floorplan check |
| layers | signals met1 to met4, met5 power | routing limited to met4; met4 straps stop at the keep-out | r86 sign-off routing |
| routing | no overflow, zero DRC | first global route with no gcell edge short; 219 edges over their free tracks after the repair's incremental routes (open, see below); 0 router violations, 0 unrouted nets, 0 antenna violations; DRC 0 violations in 236 rules, density not checked; LVS matches with the SRAMs as black boxes | r86 |
| static IR drop | 3% per rail, 6 mA per SRAM | 2.50% on vccd1 (45 mV at bank 6), 2.44% on vssd1 (44 mV at bank 9) (estimate) | r86 sign-off |
| power | (no limit) | 292 mW on the workload, 201 mW of it in the SRAMs (estimate) | r86 sign-off |
| bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | bench passes; lines 99.9%, branches 99.2%; mutants 90.0% of all and 95.0% in control logic | r86 sign-off |
| equivalence | last netlist of the flow equal to the RTL | proved, scan held off (CI's `equiv-final` and sign-off's equiv and rtl checks) | r86 |

Status
------

The base revision is **signed off**: the whole `signoff run` of r86, in every mode (func, shift,
capture) at the slow, typical and fast corners, ends in `SIGNOFF PASS pwb: 29 passed`, and the
project's own checks pass on the same layout. A rebuild by `.ci/run` from a clean checkout at
6ed2afd gave r86's final DEF byte for byte, with the same route-check figures, and `make signoff`
from a clean checkout at 3253bd2 passed again (see *Building and testing*). The pass holds for
the layout of r86; the record of the run, with its worst paths, is
[runs/r86_signoff_pass.rst](runs/r86_signoff_pass.rst).

The RTL was frozen at 8ab6c4d. It has changed since for one review finding: members now offer
their fragments by sequence number, so that a fragment which arrives behind a later one of its
member plays instead of being lost (second review's case 6, row SR-6 of the design review). The
layout needed two timing changes to the new pick that follow from r78 to r86: the pick keeps its
own registered copy of each tracker's offer, and its far-bound registers have no reset. The
frozen outline is 2780 x 1983 um (5,512,740 um2), set in [flow/config.mk](flow/config.mk) from 53%
of r68's placed cell area; the locked limits hold it as a goal.

Closed:

* Specification, interface, integration notes and the review table, each finding with a test or run.
* Protocol model checks in Murphi: the message model, the pick pipeline with the trackers' offers
  and the pick's copy of them, and the protection revision's message model; each rejected rule
  reproduces its counterexample.
* Full RTL at 17 members with a Python reference model, a self-checking testbench of twelve runs
  (the `reorder` run covers SR-6) and a directed testbench of six runs.
* Constraints for the func, shift and capture modes; synthesis; the floorplan of six columns of
  turned banks below one logic band; scan in eight chains; placement, clock tree, global and
  detailed routing; a scripted ECO stage on the routed database whose passes are kept only when
  both modes gain; fill, GDS and the hand-off views.
* A whole `signoff run` in every mode and at every corner on the routed layout (r70, r71, r72,
  r86).
* The project's own checks, each shown failing on a bad input: floorplan rules and utilization,
  the four-state reset check on the RTL and on the synthesized, placed and final netlists, and the
  scan shift through every chain on the placed and final netlists.
* The protection revision's plan (interface and specification), its review against the
  requirements (PR-1 to PR-14, each with its fix), the reference model's protection behaviour
  behind a setting with a test for each review row, and its Murphi model.

Open and listed (see [signoff/pending](signoff/pending)):

* After the global route's repair, 219 gcell edges carry more wires than free tracks, so detailed
  routing starts from guides with overflow (it resolves them with no violation). Four attempts at
  the cause (r74 to r77) and the runs of the SR-6 change (r78 to r86) found that the edges follow
  the number of buffers that the setup repair after global route adds for the reset tree's
  recovery paths and the read chains; the best attempt (a slew and load repair at the clock tree
  stage) is kept. The route checks count the edges and fail on them unless pending lists them
  (`route_checks.short_edges`).
* Three mutants survive the main testbench and one in the control group. Two are the registers
  left without reset that earlier runs listed (the fourth write channel's pipe and the writer's
  commit member), where reasoning finds no output that either can change. Two are new with the
  SR-6 change and have no test yet: tracker 7's free bitmap with the reserve condition inverted,
  and tracker 16's sweep flag without reset. The bars are met.
* The crossing entry for the test modes' reset bypass is of the kind that sign-off takes on its
  reason alone, without a structural check; the testbench's test-mode runs exercise the bypass.
* Sign-off's DRC does not check density, and its LVS and DRC treat the SRAMs as black boxes. 28 of
  42,137 compare points of the RTL check (the hasher's partial sums) rest on random simulation.
* The message model `pwb_protocol` still has the prefetch buses and arrival order of the revision
  before the SR-6 change (the pick model checks the offers), and it ran past `make model`'s
  five-minute limit on a loaded machine (507 s), so `make model` fails there; the pick and
  protection models pass.
* The protection revision is not yet built. Its RTL is the patch `eco/pwb_prot_rtl.patch`, which
  `make prot-rtl` applies to a copy under `build/prot`; the base testbench passes on it with
  protection off except the `registers` run, which reads the new registers. Its own testbench,
  sign-off configuration, layout and sign-off are still to come.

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

`make signoff` rebuilds everything from an empty build folder to GDS, runs the project's own checks
on the result and then the whole `signoff run` in every mode. It runs outside CI. From a clean
checkout at 3253bd2 it took 73 minutes on 8 threads, rebuilt r86's final DEF byte for byte, passed
every own check and ended in `SIGNOFF PASS pwb: 30 passed`, the record check included.
`make handoff` writes the integration views (GDS, abstract LEF, Liberty models and SPEF at three
corners, netlist, and each mode's constraints) into `build/pwb/handoff`.

Other targets: `make synth`, `floorplan`, `place`, `congestion`, `cts`, `groute`, `route`, `eco`,
`final`, `route-checks`, `layout-image`, `model` (the Murphi models, outside CI), `bench`,
`check-floorplan`, `check-reset-x`, `check-scan`, `check-scan-final`, `equiv-final`, `early`, and
`prot-rtl` (the protection revision's RTL, patched onto a copy under `build/prot`).
`build/` holds every result and is rebuilt from the committed files.

Needed on the machine: the sign-off command `signoff` (it alone signs the design off), the four
tools listed in [tools/README.rst](tools/README.rst), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Verilator, Yosys, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
Python 3.11 and Rumur (installed by `make model` from Debian's packages).
