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

![Routed layout of pwb in the frozen outline: twelve turned SRAM banks in six columns of two, the logic band above them and the north-east keep-out (base revision laid out at cca3be9, signed off in r242); the protection revision's metal revision 0, with its spare groups marked, is [doc/pwb_prot_layout.png](doc/pwb_prot_layout.png) (laid out at cca3be9, run r247, not signed off)](doc/pwb_layout.png)

Releases
--------

Since release 1.3 the RTL that both revisions share has four repairs: a stalled bundle ends its
stall at every offer, a re-synchronization keeps its expected number so that no word is played
twice, the wait by `WAIT_LIMIT` declares no word lost that an active member holds, and the APB
side takes the core reset at one `pclk` edge. The start-up after a re-synchronization keeps a head
with the expected number, so that a far end restarting its numbers half the fragment space away
loses no more than the wait's words. Two more mend what two of those repairs broke: a member that
cannot supply the awaited word no longer holds the wait's loss back after a stale discard, also
with four bundles playing and beside a later stored fragment, and the APB side raises no request
to the core once `rst_n` has fallen, so a write that it refuses for a short core reset has no
effect. A last mend keeps that pace where a stale copy's first offer meets its bundle's turn: a
member whose offer copy shows the only slot that it stores, and not the awaited fragment, holds no
loss back. Each has a test in the project's testbench that fails on the RTL before it. All three
layouts were made again with them at cca3be9, in the frozen outline with the same pins, pin
order, bank places and keep-out: the base, metal revision 0, and metal revision 1 on that metal
revision 0 (see *Status*). Before the clock tree the flow mode charges 3.5 ns of the
tree's latency to `rst_n`, the contact repair routes again the nets of a revision's list of metal
holes, and the drop's read channels take at most 40% of cells, as its other channels. Their routed ECO feeds the far leaves of the
reset tree from new buffer chains, sizes up a logic gate over its slew limit instead of buffering
it, gives any net that breaks an antenna rule a buffer beside its loads, sizes no cell down in
hold repair, ends with a pass that takes drivers over their limits up again, and, in the base,
puts a repeater at the end of a long wire. A cell that it sizes up where no site is free within 12
rows goes back one size at a time, and its driver's loads get repeaters instead; in the drop, a
skew pass clocks registers with time to spare on their outputs later, and register clock pins are
held to 0.23 ns at the slow corner ([runs/r225_drop_eco_moves.rst](runs/r225_drop_eco_moves.rst)).
The drop's keep-out pass sizes no drivers, a paths pass takes the long-wire stages of its worst
functional paths one size up, and a clock net over its antenna rule gets its gate one size up
([runs/r236_stale_turn_relayout.rst](runs/r236_stale_turn_relayout.rst)). Every ECO script and
patch of release 1.3 is still used by these layouts. The records are
[runs/r145_realigner_repairs.rst](runs/r145_realigner_repairs.rst),
[runs/r158_drop_area.rst](runs/r158_drop_area.rst),
[runs/r177_half_space_relayout.rst](runs/r177_half_space_relayout.rst),
[runs/r196_wait_pace_bridge_relayout.rst](runs/r196_wait_pace_bridge_relayout.rst),
[runs/r211_stale_pace_relayout.rst](runs/r211_stale_pace_relayout.rst),
[runs/r225_drop_eco_moves.rst](runs/r225_drop_eco_moves.rst) and
[runs/r236_stale_turn_relayout.rst](runs/r236_stale_turn_relayout.rst).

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

| target | specification | base revision (laid out at cca3be9; r242) | protection revision, metal revision 0 (laid out at cca3be9; r247) | metal revision 1 (on that metal revision 0; r248) |
|---|---|---|---|---|
| core clock, setup | 9.30 ns at ss 1.60 V 100 C, 0.30 ns uncertainty, 5% OCV; the drop's own target +0.30 ns | +0.073 ns over every mode (sign-off): +0.156 ns functional, +0.073 ns shift and capture; +0.116 ns functional and +0.139 ns shift and capture by the flow's timer | +0.215 ns functional (sign-off), above the +0.166 ns of release 1.3's listed miss and under the drop's own +0.30 ns: missed; +0.164 ns shift and capture | +0.216 ns functional (sign-off), as the drop; +0.164 ns shift and capture |
| hold | 50 ps uncertainty, every mode and corner | +0.123 ns (fast corner) | +0.120 ns (fast corner) | +0.120 ns (fast corner) |
| APB clock | 40 ns, asynchronous, bounded crossing | crossings check passes | crossings check passes | crossings check passes |
| scan | 8 chains, shift at 40 ns, clock gates | shift simulation through every chain passes (CI) | 8 chains of 1,940 and 1,941 flops; shift simulation passes (CI) | shift simulation on the final netlist passes (CI) |
| port budgets and port-register skew | west 4.2/4.6 ns, east 3.3 ns, APB 18 ns | met; skew 0.398 ns on `clk` at the slow corner, against 0.5 ns | met; skew 0.168 ns | as the drop; skew 0.168 ns |
| throughput | one word a cycle each way | 1.0 and 1.0 words a cycle (bench `workload`) | 1.0 and 1.0 words a cycle (bench `workload`) | 1.0 and 1.0 words a cycle (bench `workload`) |
| size | about 82,000 placed cells, about 8% more logic in the drop; spares apart | 68,910 synthesized cells, 90,747 placed (count of the final DEF) | 75,511 synthesized cells, 96,363 placed | the drop's, with 10 spares used |
| utilization | 53% at RTL freeze, at most 60% for the drop, spares counted | 58.23% of the free area (904,807 um2) | 61.37% of the free area (953,630 um2): the goal is missed | 61.37%: no cell added to metal revision 0 |
| spare cells | about 60 groups, about 0.5% of cell area, pitch near 160 um | (none) | 56 groups, kept as placed (`check-spares`) | 10 spares used, 15.7 to 81.1 um from their logic |
| outline, pins and keep-out | frozen with the RTL; the drop keeps them | the same as release 1.3 (floorplan check) | the same outline, pins, pin order, bank places and keep-out (floorplan check, sign-off's frozen check) | sign-off's frozen check: no change to the drop's base layers, pins, pin order or outline; 18 nets routed again |
| routing | no overflow before detailed routing, zero DRC | two gcell edges short after the global-route stage: missed (listed); 0 router violations; DRC 0, LVS match | one gcell edge short after the global-route stage: missed (listed); 0 router violations; DRC 0, LVS match | the drop's global route; 0 router violations; DRC 0, LVS match |
| electrical | slew 1 ns, clock slew 150 ps | pass; clock pins up to 123.5 ps | pass; clock pins up to 114.0 ps | pass; clock pins up to 114.0 ps |
| static IR drop | 3% per rail, 6 mA per SRAM | 2.49% (estimate) | 2.52% (estimate) | 2.52% (estimate) |
| power | (no limit) | 298.4 mW on the workload (estimate) | 301.5 mW on the workload (estimate) | 301.5 mW on the workload (estimate) |
| bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants, by the design's own runs at a release | own runs: lines 99.9%, branches 99.5%; mutants 27 of 30 and 19 of 20; the twelve runs took 14.4 s | lines 99.9%, branches 98.7%; mutants 26 of 30 and 19 of 20; the twelve runs took 51 s | lines 99.9%, branches 98.7%; mutants 26 of 30 and 19 of 20; the twelve runs took 48 s |
| equivalence | last netlist equal to the RTL | proved (equiv and rtl checks, CI's `equiv-final`) | proved (equiv and rtl checks, CI's `equiv-final`) | proved (equiv and rtl checks, CI's `equiv-final`) |

The base's figures are from its whole run r242 with `--record` on the layout laid out at cca3be9
(final DEF sha256 `f356e1ef...`), the drop's from its whole run r247 on its layout laid out at
cca3be9 (final DEF `014c81af...`), and metal revision 1's from its whole run r248 on its ECO of
that drop (final DEF `e69cf891...`); the flow's timer figures are from their route checks. Paths
that touch the SRAMs, power and IR drop rest on the SRAM's typical-only view and are estimates.
Run ids refer to [runs/runs.csv](runs/runs.csv), and each recorded sign-off run's figures are in
[runs/signoff.csv](runs/signoff.csv). Release 1.3's figures of both revisions are in its tag.

Status
------

The figures above come from the three layouts laid out at cca3be9, with the testbench of 9d580b1.
CI's test command from a clean clone of 252ae9e with an empty `HOME` passed in about 28 minutes
(r249) and built the three final DEFs of the figures (base sha256 `f356e1ef...`, drop
`014c81af...`, metal revision 1 `e69cf891...`). The commits after it change documents alone.

Closed:

* The base revision with every repair is signed off: `SIGNOFF PASS pwb: 29 passed` (r242,
  `--record`).
* The wait's pace after a stale copy holds the interface note's `WAIT_LIMIT` + 10 cycles without
  condition, also where the copy's first offer meets its bundle's turn after the wait has run
  out. `wait_after_stale_busy`, `wait_after_stale_later` and `wait_after_stale_turn` fail on the
  RTL before their repairs and pass at 17 and 24 members, with spacings of `WAIT_LIMIT` + 7 and
  + 3, as release 1.3's RTL gives ([runs/r236_stale_turn_relayout.rst](runs/r236_stale_turn_relayout.rst)).
* The drop's functional setup slack is +0.215 ns at sign-off (r247), and metal revision 1's
  +0.216 ns (r248), above the +0.166 ns of release 1.3's listed miss. Their clock slew, slew and
  load limits, router violations and antennas pass.
* The repairs and their tests: `offer_wake`, `resync_floor` (and `prot_resync_floor`),
  `wait_after_take`, `apb_core_reset_edge`, `wait_after_stale` and `apb_pulse_write` fail on the
  RTL before their repair, and `wait_after_take_slots` holds the stale-discard wait rule with the
  held fragment in every ring slot of two members.
* The interface, integration and specification notes state the repaired behaviour.

Open and listed in `signoff/pending`:

* The drop's placed design fills 60.6% of the free area against the floorplan check's target of
  57% within 3 points (`check_floorplan_prot.utilization`), and its final layout 61.37% against
  sign-off's goal of at most 60%, as metal revision 1
  (`pwb_prot:goals:free_utilisation_pct/max`, `pwb_prot_m1:goals:free_utilisation_pct/max`). The
  RTL's repairs since release 1.3 add about 2,900 synthesized cells, and trials of synthesis
  effort, placement density, channel guides, sink clusters, joined registers, estimates from the
  extraction rules, repairs of failing paths alone and a routed power recovery found no setting of
  the flow that brings it under 60% (r211, r237 to r240). Their record checks fail on the figures
  that moved (`pwb_prot:record`, `pwb_prot_m1:record`).
* The global route leaves gcell edges over their free tracks, which the project's route checks
  count against its target of no overflow before detailed routing: two in the base near
  (1407.6, 745.2) um (`route_checks.short_edges`) and one in the drop near (1407.6, 1366.2) um,
  which metal revision 1 keeps (`route_checks_prot.short_edges`, `route_checks_m1.short_edges`).
  Detailed routing closes them with no violation, and sign-off's routing and drc checks pass.

Open, not listed:

* The drop and metal revision 1 are not signed off: their whole runs leave the goals and record
  checks above open (r247: `SIGNOFF OPEN pwb_prot: 29 passed`, and r248: `SIGNOFF OPEN pwb_prot_m1: 29 passed`).
* The drop's own functional setup target of +0.30 ns is missed at +0.215 ns.
* Sign-off's mutant checks (base r242, 27 of 30 and 19 of 20; drop r247, 26 of 30 and 19 of 20)
  leave one survivor in the new logic: member 15's `kept_near` updated as on a take in every cycle,
  which keeps a given-back head counted as later through the crossing that reaches it.
  `wait_after_take_members` catches member 9's `copy_alone` stuck at 1 and a hand-made mutant of
  both kept-head flags of member 15 (14 cycles against 13), but no test yet reaches a given-back
  head that is the fragment right after E. The other survivors are registers never reset.
* At 24 members `ring_slots` fails with this testbench and the one before it: bundle 3 starts 167
  cycles after its first fragment against `PLAYOUT_DELAY` 100. The bench runs at the RTL's 17.
* No release run (`--release`) was made, and `make signoff` from a clean checkout was not run on
  this commit.
* A copy behind the old E that arrives during the start-up of the drop's empty return is played
  again, since that start-up takes E from the new arrivals as the recovery from a far end's reset
  needs.
* The protection revision's twelve bench runs took 51 s in r247 and 48 s in r248, above sign-off's 40 s guideline
  ([doc/testbench.rst](doc/testbench.rst)).
* The flow's timer reads the test modes' paths from `rst_n` faster than sign-off, by 0.125 ns on
  the base built at f49ab04 before the flow mode charged the tree's latency to `rst_n`.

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
flows take 6 to 20 minutes on this machine, and a whole run 23 to 62 minutes. Never start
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
