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

![Routed layout of pwb in the frozen outline: twelve turned SRAM banks in six columns of two, the logic band above them and the north-east keep-out (base revision built at be08822, signed off in r191); the protection revision's metal revision 0, with its spare groups marked, is [doc/pwb_prot_layout.png](doc/pwb_prot_layout.png) (built at be08822, run r192)](doc/pwb_layout.png)

Releases
--------

Since release 1.3 the RTL that both revisions share has four repairs: a stalled bundle ends its
stall at every offer, a re-synchronization keeps its expected number so that no word is played
twice, the wait by `WAIT_LIMIT` declares no word lost that an active member holds, and the APB
side takes the core reset at one `pclk` edge. The start-up after a re-synchronization keeps a head
with the expected number, so that a far end restarting its numbers half the fragment space away
loses no more than the wait's words. Each has a test in the project's testbench that fails on
release 1.3's RTL. All three layouts were made again with them, in the frozen outline with the same
pins, pin order, bank places and keep-out: the base and metal revision 0 built at be08822, and
metal revision 1 on that metal revision 0 (see *Status*). Their routed ECO gained a pass that
feeds the far leaves of the reset tree from new buffer chains, the drop's ECO runs it after its
functional passes, an input port whose net breaks an antenna rule gets a buffer beside its loads,
hold repair sizes no cell down, and a load at the end of a long wire gets a repeater. Every ECO
script and patch of release 1.3 is still used by these layouts. The records are
[runs/r145_realigner_repairs.rst](runs/r145_realigner_repairs.rst),
[runs/r158_drop_area.rst](runs/r158_drop_area.rst) and
[runs/r177_half_space_relayout.rst](runs/r177_half_space_relayout.rst).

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

| target | specification | base revision (r191; layout at be08822) | protection revision, metal revision 0 (r192; layout at be08822) | metal revision 1 (r194; on that metal revision 0) |
|---|---|---|---|---|
| core clock, setup | 9.30 ns at ss 1.60 V 100 C, 0.30 ns uncertainty, 5% OCV; the drop's own target +0.30 ns | +0.474 ns functional, +0.171 ns shift and capture | +0.112 ns functional (the drop's +0.30 ns target is missed), +0.163 ns shift and capture | not measured (r194 stopped) |
| hold | 50 ps uncertainty, every mode and corner | +0.112 ns (fast corner, test modes), +0.130 ns functional | +0.108 ns (fast corner, test modes), +0.126 ns functional | not measured (r194 stopped) |
| APB clock | 40 ns, asynchronous, bounded crossing | crossings check passes | crossings check passes | crossings check passes |
| scan | 8 chains, shift at 40 ns, clock gates | shift simulation through every chain passes (CI) | 8 chains; shift simulation passes (CI) | shift simulation on the final netlist passes (CI) |
| port budgets and port-register skew | west 4.2/4.6 ns, east 3.3 ns, APB 18 ns | met; skew 0.236 ns on `clk` | met (slack check); skew not reached (r192 stopped) | not measured (r194 stopped) |
| throughput | one word a cycle each way | 1.0 and 1.0 words a cycle (bench `workload`) | 1.0 and 1.0 (bench `workload`) | not measured (r194 stopped) |
| size | about 82,000 placed cells, about 8% more logic in the drop; spares apart | 65,978 synthesized cells, 86,544 placed | sign-off's size check passes; counts not recorded (r192 stopped) | sign-off's size check passes |
| utilization | 53% at RTL freeze, at most 60% for the drop, spares counted | 55.8% of the free area (867,573 um2) | goals check not reached (r192 stopped) | no cell added to metal revision 0 |
| spare cells | about 60 groups, about 0.5% of cell area, pitch near 160 um | (none) | 56 groups, kept as placed (`check-spares`) | 10 spares used, 8.5 to 112.7 um from their logic |
| outline, pins and keep-out | frozen with the RTL; the drop keeps them | the same as release 1.3 (floorplan check) | the same outline, pins, pin order, bank places and keep-out (floorplan check, sign-off's frozen check) | frozen check not reached (r194 stopped); 22 nets routed again with no router violation |
| routing | no overflow before detailed routing, zero DRC | 2 gcell edges short after the global-route stage (listed); 0 router violations; DRC 0, LVS match | 1 gcell edge short after the global-route stage (listed); 0 router violations and no antenna violation by the flow's checks; routing, drc and lvs checks not reached (r192 stopped) | 0 router violations by the flow's checks; sign-off's routing, drc and lvs not reached (r194 stopped) |
| electrical | slew 1 ns, clock slew 150 ps | pass; clock pins up to 115.2 ps | electrical check passes; clocks check not reached (r192 stopped) | not measured (r194 stopped) |
| static IR drop | 3% per rail, 6 mA per SRAM | 2.49% (estimate) | not reached (r192 stopped) | not measured (r194 stopped) |
| power | (no limit) | 296.0 mW on the workload (estimate) | not reached (r192 stopped) | not measured (r194 stopped) |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants, by the design's own runs at a release | own runs: lines 99.6%, branches 99.3%; mutants 28 of 30 and 19 of 20 | bench 16 of 16; coverage passes (lines 99.6%, branches 98.5%, own runs); mutants not reached (r192 stopped); 27 of 30 and 19 of 20 in r178 on the same RTL | not measured (r194 stopped); CI runs its function checks |
| equivalence | last netlist equal to the RTL | proved (equiv and rtl checks, CI's `equiv-final`) | proved (equiv check; rtl not reached (r192 stopped); CI's `equiv-final`) | CI's `equiv-final` |

The base's figures are from the whole run r191 with `--record` on the layout built at be08822.
The drop's are from its whole run r192, which the machine stopped out of memory after its first
17 checks had passed (three whole runs had been started side by side), and metal revision 1's from
r194, stopped after 8 checks to leave the machine to CI; the rows say where a figure was not
reached. Paths that touch the
SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates. Run ids refer to
[runs/runs.csv](runs/runs.csv), and each sign-off run's figures are in
[runs/signoff.csv](runs/signoff.csv). Release 1.3's figures of both revisions are in its tag.

Status
------

The figures above come from the layouts built at be08822 (the base and metal revision 0, and
metal revision 1 on it).

Closed:

* The base revision with the four repairs and the half-space repair is signed off:
  `SIGNOFF PASS pwb: 29 passed` (r191, `--record`).
* The four repairs and their tests: `offer_wake`, `resync_floor` (and `prot_resync_floor`),
  `wait_after_take` and `apb_core_reset_edge` fail on release 1.3's RTL and pass on the repaired
  RTL in all three revisions. The start-up after a re-synchronization keeps a head with E, so the
  extra bench run `prot_far_reset` passes in both protection configurations (3 words lost where at
  most 16 are allowed), and the base bench's `resync_floor` plays the same case; it fails on the
  RTL of 4c8741b.
* The routed ECO feeds the reset tree's far leaves from new buffer chains (r181 to r189), gives an
  input port that breaks an antenna rule a buffer beside its loads, and, in the drop, takes the
  drivers over their slew limits up again after the hold passes.
* The interface, integration and specification notes state the repaired behaviour, metal revision
  1's scheduler turns during writes, and the rules that were left to guess.

Open and listed in `signoff/pending`:

* The base leaves two gcell edges short after its global-route stage and the drop one, which
  metal revision 1 keeps; the project's route checks count them (`route_checks.short_edges`,
  `route_checks_prot.short_edges`, `route_checks_m1.short_edges`). The router finished each with no
  violation. Sign-off's routing and drc checks pass on the base (r191) and were not reached on the
  drop.

Open, not listed:

* The drop and metal revision 1 are not signed off on these layouts. The drop's whole run r192
  passed lock, design, size, grid, structure, macros, antenna, placement, crossings, equiv, bench,
  parasitics, electrical, slack, corners, frozen and coverage before it was stopped; its mutants,
  routing, drc, lvs, gatesim, clocks, sdc, power, ir and goals checks were not reached. Metal
  revision 1's whole run r194 passed lock, design, size, structure, grid, placement, crossings and
  antenna before it was stopped. Its first whole run, r193, failed gatesim on a synthesis netlist
  left from the RTL before the half-space repair, and was stopped; the netlist was then built
  again from the current RTL. Both need a whole run with `--record`.
* No release run (`--release`) was made of these three layouts, and `make signoff` from a clean
  checkout was not run. CI's test command from a clean clone of ab10817 with an empty `HOME`
  passed in about 35 minutes, with the function checks of all three revisions (the drop and metal
  revision 1 at 27 of 30 and 19 of 20 mutants), and rebuilt the three final DEFs above byte for
  byte (base sha256 `3ed88e21...`, drop `9bd262c7...`, metal revision 1 `3ff6ec36...`, r195);
  only documents and run records changed after it.
* The drop's functional setup slack is +0.112 ns (r192) against its own +0.30 ns target from the
  design review.
* A copy behind the old E that arrives during the start-up of the drop's empty return is played
  again, since that start-up takes E from the new arrivals as the recovery from a far end's reset
  needs.
* The protection revision's and metal revision 1's twelve bench runs grew with the half-space part
  of `resync_floor` (1,713 cycles in metal revision 0); their times were last measured at 39.6 and 41.4 s
  before it, around sign-off's 40 s guideline, and were not measured again.
* The flow's timer reads the test modes' paths from `rst_n` up to 0.39 ns above sign-off, most of
  it in the late clock arrival at the input delay's reference pin, which the flow's constraints do
  not derate; the drop's ECO aims 0.6 ns past zero there to make up for it.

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
