# Kernite-SDF

Kernite-SDF is the singles decoder and coincidence feeder of a PET/MRI insert readout ASIC, in IHP SG13G2 at
117.5 MHz. Eight detector blocks deliver raw events (four corner amplitudes and a 32-bit timestamp). A pipeline
per block subtracts baselines, sums the energy, divides the two Anger ratios down to 64 position bins each,
looks the bin up in a flood map to find the crystal, and corrects energy and time per crystal. The eight
streams are merged, oldest first, into one 64-bit singles stream with epoch markers. A 25 MHz register ring
loads the baselines, flood maps and tables. The design is four identical hardened partitions (`sdf_part`,
two blocks and four SRAMs each) in a row, and a top (`sdf_top`) at the east end.

![Routed top of release 1.7, 7.52 x 0.84 mm, partitions u_part0 to u_part3 and the top region at the east end](doc/sdf_top.png)

## Targets and results

Every figure of release 1.7 comes from one uninterrupted `make signoff` from a clean checkout of commit
4e7f98f (run record "Whole make signoff, release 1.7"), which builds both levels from the committed RTL,
flows and constraints (partition DEF 136f3ba6548f, top DEF 4fc4333700a4). Every figure of release 1.6 comes
from one uninterrupted `make signoff` from a clean checkout of commit
7996a83 (run record "Whole make signoff, release 1.6"), which builds both levels from the committed RTL,
flows and constraints (partition DEF d4bc7bf9e043, top DEF 9feae8cb1577). Every figure of release 1.5 comes
from one uninterrupted `make signoff` from a clean checkout of commit 63d6784 (run record "Whole make
signoff, release 1.5"; partition DEF 807431f7b0ca, top DEF ee38ad325a7c). The earlier columns stand as
those releases were signed off, each at its own commit, which still builds it. Every figure of release 1.4.1 comes from one uninterrupted `make signoff` from a clean checkout of
commit 06778ab (run record "Whole make signoff, release 1.4.1"), which builds releases 1.2 and 1.3 again,
DEF for DEF, and the release 1.4.1 partition (DEF 1e66cbf2a2c9) under the unchanged release 1.3 top; the
working build of that commit built the same layouts, and the records read their figures there. Every figure of the withdrawn release 1.4 comes from one
uninterrupted `make signoff` from a clean checkout of commit a509e47 (run record "Whole make signoff, release 1.4"), which builds releases 1.2 and 1.3 again, DEF for DEF,
and then the release 1.4 partition (DEF 1d68ea125e99) under the unchanged release 1.3 top. Every figure of releases 1.2 and 1.3
comes from one uninterrupted `make signoff` from a clean checkout of commit 6113712 (run record "Whole make
signoff, release 1.3"), which builds release 1.2's two levels and then
the release 1.3 ECO of the top, and gives SIGNOFF PASS for `sdf_part`, `sdf_top` and `sdf_top_eco`; every
own step passes but the class table's listed partition power miss. Release 1.2 was first signed off at
commit 5a1f376 with the same layouts (run record "Whole make signoff, commit 5a1f376"). The release 1.1
column is that of commit ebfe69a. Setup is read at the slow corner
(1.08 V, 125 C, maximum RC) and hold at the fast corner (minimum RC), both with 5% OCV and the
specification's uncertainties. Power is read over the workload's steady window, the specified load;
release 1.1's power at that window is its re-measurement (run record "Release 1.1 at the steady window"),
and its whole-run figures stay as they were measured.

| Target | Specification, or release target | Release 1.7 (`sdf_part`; `sdf_top`) | Release 1.6 (`sdf_part`; `sdf_top`) | Release 1.5 (`sdf_part`; `sdf_top`) | `sdf_part` 1.2 | `sdf_top` 1.2 | `sdf_top` 1.3 (ECO) | Release 1.4.1 (`sdf_part_141`; `sdf_top_141`) | Release 1.4, withdrawn (`sdf_part_14`; `sdf_top_14`) | Release 1.1 | Run |
|---|---| --- | --- | --- |---|---|---| --- | --- |---|---|
| Core clock, setup | 8.51 ns | +0.262 ns; +1.285 ns | +0.280 ns; +1.547 ns | +0.160 ns; +1.039 ns | +0.150 ns | +0.856 ns | +0.376 ns | +0.237 ns; +0.376 ns | +0.243 ns; +0.376 ns | +0.132 ns, +0.888 ns | sign-off slack |
| Hold, fast corner | 50 ps uncertainty, repaired with 0.1 ns margin | +0.054 ns; +0.089 ns | +0.015 ns; +0.098 ns | +0.053 ns; +0.100 ns | +0.048 ns | +0.102 ns | +0.102 ns | +0.071 ns; +0.102 ns | +0.070 ns; +0.093 ns | +0.062 ns, +0.097 ns | sign-off slack |
| Flat timing, both levels | 8.51 ns, +0.20 ns setup (release target) | setup +1.064 ns, hold +0.054 ns | setup +1.042 ns, hold +0.015 ns | setup +1.033 ns, hold +0.053 ns | setup +0.228 ns, hold +0.048 ns |  | setup +0.228 ns, hold +0.048 ns | setup +0.376 ns, hold +0.071 ns | setup +0.376 ns, hold +0.070 ns | setup +0.302 ns, hold +0.062 ns | `make flat-timing`, corner extractions; `make eco-flat-timing` |
| Scan capture, both levels | setup slow, hold fast, met or listed | setup +1.064 ns, hold +0.054 ns | setup +1.042 ns, hold +0.073 ns | setup +1.033 ns, hold +0.077 ns | setup +0.228 ns, hold +0.048 ns |  | setup +0.228 ns, hold +0.048 ns | setup +0.376 ns, hold +0.071 ns | setup +0.376 ns, hold +0.070 ns | not timed | `make capture-timing`; `make eco-capture-timing` |
| Ring clock | 25 MHz, asynchronous | met; met | met; met | met; met | met | met | met | met; met | met; met | met | sign-off slack, crossings |
| Modes | func and shift; capture | both signed off; both signed off | both signed off; both signed off | both signed off; both signed off | both signed off | both signed off | both signed off | both signed off; both signed off | both signed off; both, but for the frozen check (tool item) | func and shift | sign-off slack; `make capture-timing` |
| Lane latency, each lane | 8 cycles at most | 7, 6, 5, 4 (RTL and final netlists) | 7, 6, 5, 4 (RTL and final netlists) | 7, 6, 5, 4 (RTL and final netlists) |  | 7, 6, 5, 4 (lanes 0 to 3, RTL and final netlists) | 7, 6, 5, 4 (final netlists) | 7, 6, 5, 4 (final netlists) | 7, 6, 5, 4 (final netlists) | 7, 6, 5, 4 | `make lane-latency`, `lane-latency-netlist`; `make eco-lane-latency-netlist` |
| Sustained throughput | 995 singles per 1,000 cycles | 1,000 | 1,000 | 1,000 |  | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | bench `test=workload` |
| Both blocks of a partition at the block ports' peak | one lane word a cycle, no event lost | one word a cycle, none lost (RTL) | one word a cycle, none lost (RTL) | one word a cycle, none lost (RTL) |  |  |  | 0.875 words a cycle, 1 event in 8 lost once the FIFOs fill (RTL, run by hand) |  |  | `make lane-rate` |
| Static IR drop, at the window | 3% per rail, 2% + 1% | 0.080%; 0.144% | 0.073%; 0.142% | 0.061%; 0.148% | 0.053% at its 483 feed points | 0.174%, partitions loaded at their own power | 0.174% | 0.044%; 0.173% | 0.043%; 0.173% | 0.050%, 0.146% at the window (0.049%, 0.096% whole run) | sign-off ir |
| Grid current density, at the window | technology LEF average limits | worst 10.3%; 11.1% of the limit | worst 9.3%; 13.1% of the limit | worst 7.5%; 8.4% of the limit | worst 8.7% of its limit | worst 12.1% of its limit (a Metal1 rail) | worst 12.1% of its limit | worst 7.7%; 12.1% of the limit | worst 7.5%; 12.1% of the limit | not judged | `make current-density`; `make eco-current-density` |
| Outline | die area goals (upper bounds), 217 rows | the same | the same | the same | 1,406,234 um2 (goal 1,464,100) | 6,289,914 um2 (goal 6,541,300) | the same | the same | the same | the same | sign-off goals |
| Partition utilization | 56% | 59.9% placed, 62.09% routed | 56.27% at the floorplan, 62.08% routed | 56.25% at the floorplan, 62.35% routed | 56.25% at the floorplan, 61.9% routed, decap as fill |  |  | 56.25% at the floorplan, 62.5% routed | 56.25% at the floorplan, 62.5% routed | 56.25%, 60.4% | sign-off placement, `make utilization-part` |
| Spare cells | sets and coverage of the specification | 22 sets in the partition, every row site within 287.2 um of a whole set (284.1 um at placement); 9 sets at the top, within 285.0 um | 22 sets in the partition, every row site within 285.6 um of a whole set (285.1 um at placement); 9 sets at the top | 22 sets in the partition, every row site within 287.2 um of a whole set; 9 sets at the top | 18 sets, every band site within 281.9 um of a whole set (300 um) | 9 sets, every top-region site within 279.6 um at placement (floorplan check); 284.7 um on the routed top (spare report) | 7 sets whole, within 415.6 um on the routed top (spare report); sets 4 and 5 in use | as release 1.4: 22 sets, every row site within 284.0 um of a whole set | 22 sets (3 in the SRAM gaps, 1 on `ring_clk`), every row site within 284.0 um of a whole set | none | `make check-floorplan-part check-spare-sets check-floorplan-top`; `make eco-spares` |
| Decap | before detailed routing, fixed | 32,461 cells, 1,103 pF; 14,166 cells, 466 pF | 32,270 cells, 1,094 pF; 14,339 cells, 473 pF | 32,596 cells, 1,108 pF; 14,009 cells, 462 pF | 32,612 cells, 1,108 pF | 14,183 cells, 467 pF | unchanged | 32,567 cells, 1,105 pF | 32,567 cells, 1,105 pF | none | decap report, `make test-decap` |
| Standard cells as placed, without fill, decap and spares | release target 95,000 at most | 19,189; 91,219 for the design | 19,323; 91,602 for the design | 19,245; 91,304 for the design | 19,753 and 4 SRAMs | 14,244; 93,256 for the design | unchanged | 20,001; 94,248 for the design | 19,998; 94,236 for the design | 19,668, 14,603; 93,275 | `make class-table` |
| Power at the window, typical | release 1.1 at the window plus own spares and decap | 11.555 mW (limits 11.721 and 11.684 mW); top 5.668 mW (limit 6.528 mW); design 51.889 mW (limit 54.547 mW) | 11.355 mW (limits 11.721 and 11.684 mW); top 5.698 mW (limit 6.528 mW); design 51.118 mW (limit 54.547 mW) | 11.733 mW, missed (limits 11.721 and 11.684 mW); top 5.926 mW (limit 6.528 mW); design 52.858 mW (limit 54.55 mW) | 11.860 mW, missed (limit 11.721 mW) | 5.726 mW (limits 7.812 and 6.529 mW); design 53.17 mW (limit 54.70 mW) | 5.728 mW (release 1.2 5.726 mW, bound 0.05 mW); design 53.17 mW | 11.680 mW (limits 11.721 and 11.684 mW); top 5.721 mW (bound 5.728 ± 0.05 mW); design 52.442 mW | 11.677 mW (limits 11.721 and 11.684 mW); top 5.721 mW (bound 5.728 ± 0.05 mW); design 52.43 mW | 11.658, 7.783 mW; design 54.415 mW | `make class-table`; `make eco-class-table` |
| Power at the window, slow and fast corners | reported | 9.76, 14.19 mW; design 43.84, 63.65 mW | 9.59, 13.96 mW; design 43.16, 62.78 mW | 9.89, 14.44 mW; design 44.53, 64.95 mW | 9.99, 14.58 mW | 4.83, 6.96 mW; design 44.80, 65.26 mW | top 4.83, 6.96 mW; design 44.81, 65.26 mW | 9.85, 14.36 mW; design 44.24, 64.38 mW | 9.85, 14.35 mW; design 44.23, 64.36 mW | design 45.85, 66.52 mW | `make power-corners` |
| SRAM read data registered at once | clock no later than read registers | 0.14 to 0.26 ns earlier (slow) | 0.17 to 0.22 ns earlier (slow) | 0.15 to 0.21 ns earlier (slow) | 0.15 to 0.22 ns earlier (slow) |  |  | 0.14 to 0.20 ns earlier (slow) | 0.14 to 0.20 ns earlier (slow) | 0.14 to 0.31 ns | `make clock-report` |
| Clock balance across levels | 0.05 ns between neighbours | within 0.036 ns (slow) and 0.031 ns (fast); top less u_part0 +0.017 ns (slow) and -0.085 ns (fast) | within 0.044 ns, both corners; top less u_part0 +0.054 and -0.030 ns | within 0.042 ns, both corners; top less u_part0 +0.015 and +0.000 ns | within 0.036 ns, both corners |  | within 0.036 ns, both corners | within 0.045 ns, both corners; top less u_part0 +0.010 and -0.108 ns (0.15 ns) | missed: top less u_part3 -0.070 ns (slow); within 0.048 ns (fast) | within 0.032 ns | `make clock-report`; `make eco-clock-report` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 100%, 28 of 30, 18 of 20; 100%, 28 of 30, 17 of 20 | 100%, 28 of 30, 18 of 20; 100%, 28 of 30, 17 of 20 | 100%, 27 of 30, 19 of 20; 100%, 28 of 30, 17 of 20 | 100% lines and branches, 27 of 30, 19 of 20 | 100% lines and branches, 27 of 30, 17 of 20 | 100% lines and branches, 27 of 30, 17 of 20 | 100%, 27 of 30, 19 of 20; 100%, 27 of 30, 17 of 20 | 100%, 27 of 30, 19 of 20; 100%, 27 of 30, 17 of 20 | 27 of 30, 19 of 20; 27 of 30, 17 of 20 | sign-off coverage, mutants |

The placed counts hold every standard cell but fill, decap and spare cells. In release 1.6 a partition holds 19,323 of them (8,287 logic cells, 4,606 flip-flops, 75 clock gates, 22 lockup latches, 1,088 clock tree cells, 3,213 repair, 655 port and 51 feedthrough buffers, 698 hold buffers, 234 tie cells and 394 antenna diodes) and the top 14,310, by class in the class table of `make class-table`. In release 1.5 a partition held 19,245 of them (8,165 logic cells, 4,610 flip-flops, 75 clock gates, 22 lockup latches, 1,012 clock tree buffers, 3,199 repair, 651 port and 51 feedthrough buffers, 786 hold buffers, 222 tie cells, 394 antenna diodes and 58 repair gates) and the top 14,324, by class in the class table of `make class-table`. In release 1.2, by class in the run record "Power at the steady window, release 1.2", a partition held 19,753 standard cells (8,160 logic cells, 4,607 flip-flops, 74 clock gates, 1,417 clock tree buffers, 2,993 repair, 654 port and 51 feedthrough buffers, 1,177 hold buffers, 185 tie cells, 395 antenna diodes and 40 repair gates), 1,080 spare cells and 32,612 decap cells; the top 14,244 standard cells, 540 spare cells and 14,183 decap cells.

## Status

Release 1.7 is the current release, commit 4e7f98f (section Release 1.7). One uninterrupted `make signoff`
from a clean checkout of that commit (4,807 s, 29 of 30 steps passed, 26 of the 27 own steps) built the working build's layouts DEF for DEF and
gave SIGNOFF PASS for `sdf_part` (29 checks) and `sdf_top` (30 checks), each with its record (the lock check,
with no locked copy beside the clean clone, reads not applicable there and passes on the working build).
Every power target of the class table is met. One own step failed: the chain report, on which 21 of the
22 spare sets' clocks arrive after their chain predecessor's, by up to 0.715 ns (slow), since the
partition's tree of inverter pairs reaches the design registers earlier than the spare branch;
`signoff/pending` lists it with its figures, and sign-off's hold check in mode shift passes. Every other own
step passed, the floorplan step with the planted case mended after release 1.6 among them, and the
reset-skew step with its seven cases on this RTL and on the RTL before each repair. Report excerpts are in the run record "Whole make
signoff, release 1.7". `make signoff` needs HOME set: without it the extraction tool of sign-off's LVS
crashes. CI (`.ci/run`, a clean clone of 4e7f98f, HOME unset) passed 21 of 21 steps. Commits after 4e7f98f change only
pages, pictures and records.

Release 1.6 was signed off at commit 7996a83 (section Release 1.6). One uninterrupted `make signoff`
from a clean checkout of that commit (3,908 s, 28 of 30 steps passed, 25 of the 27 own steps) built the
working build's layouts DEF for DEF and gave SIGNOFF PASS for `sdf_part` (29 checks) and `sdf_top` (30
checks), each with its record (the lock check, with no locked copy beside the clean clone, read not
applicable there and passes on the working build). Every power target of the class table is met. Two own
steps failed. The chain report fails on every spare set, whose clock now arrives after its chain
predecessor's by up to 0.794 ns (slow), since the partition's tree of inverter pairs reaches the design
registers about 0.9 ns earlier than the spare branch; `signoff/pending` lists it with its figures, and
sign-off's hold check in mode shift passes (+0.073 ns). The floorplan step failed on one planted case whose
edit still named a buffer root's output; commit b755a6b mends the edit, and the whole floorplan step then
passes on the same layouts in the working build, not yet in a clean checkout. Every other own step passed:
the class table, the repair, reset-skew and cut-write tests with their plants, the placed and final
floorplan checks, flat timing, capture timing, the flat clock report, clock slew, power at three corners,
current density, scan shift and reset-X at both levels, lane latency, the directed rebase and reset tests,
utilization, feed points, decap and the hand-off. Report excerpts are in the run record "Whole make signoff,
release 1.6". `make signoff` needs HOME set: without it the extraction tool of sign-off's LVS crashes. CI
(`.ci/run`, a clean clone of 7996a83, HOME unset) passed 21 of 21 steps. Commits after 7996a83 change only
that planted case, pages and records. Commit 2a6b5c0 built the same RTL with clock trees of buffer families,
whose partition drew 11.891 mW (run record "Whole make signoff, commit 2a6b5c0").

Release 1.5 was signed off at commit 63d6784 (section Release 1.5). One uninterrupted `make
signoff` from a clean checkout of that commit (2,840 s, 27 of 28 steps passed, 24 of the 25 own steps)
built the working build's layouts DEF for DEF and gave SIGNOFF PASS for `sdf_part` (29 checks) and
`sdf_top` (30 checks), each with its record, and nothing in `signoff/pending` (the lock check, with no
locked copy beside the clean clone, read not applicable there and passes on the working build). Every own step passed but
the class table, which fails on the partition's listed power miss (11.733 mW against 11.721 and
11.684 mW): the repair tests with their plants, the spare set and chain checks with their planted cases,
flat timing, capture timing, the flat clock report, clock slew, power at three corners, current density,
scan shift and reset-X at both levels, lane latency, the directed rebase and reset tests, utilization,
feed points, decap and the hand-off. Report excerpts are in the run record "Whole make signoff, release
1.5". `make signoff` needs HOME set: without it the extraction tool of sign-off's LVS crashes. CI (`.ci/run`, a clean clone of
63d6784, HOME unset) passed 18 of 18 steps.

The scripts and patches of releases 1.3 and 1.4.1 that the new layouts no longer need (the ECO stage of
the top in `flow/sdf_top_eco`, the release 1.4.1 partition flow in `flow/sdf_part_141` with its
root designs, slot wires and landing shapes, the changed masks, the abstract, GDS and DEF compares, and
their tests in tests/) stay in the tree, outside the build and CI. Commit 06778ab builds and signs off
releases 1.2, 1.3 and 1.4.1 with them, and commit a509e47 release 1.4. The release 1.3 ECO's RTL patch,
`eco/coinc_feeder.patch`, no longer applies in reverse to the release 1.7 feeder, so since release 1.7 the
rebase test takes release 1.2's feeder from `tests/cases/epoch_rebase/feeder_1p2.patch`; up to commit
51cb4c2 it took it from the ECO patch.

Release 1.4.1 was signed off. One uninterrupted `make signoff` from a clean checkout of commit 06778ab
(8,902 s, 67 of 69 steps passed, 58 of the 60 own steps) gave SIGNOFF PASS for `sdf_part_141` (30 checks, its record included)
and `sdf_top_141` (32 checks, its frozen check and goals included), and for `sdf_part`, `sdf_top` and
`sdf_top_eco` again, with nothing in `signoff/pending`. Every own step of release 1.4.1 passed: the
abstract, landing, landing marker and GDS compares, the top's DEF compare with its planted cases, the
clock insertion compare with the derived window, the slot chain wires, the floorplan and spare checks,
the chain report, the class table, power at three corners, current density, flat timing, capture timing,
the flat clock report, clock slew, scan shift at both levels, reset-X, lane latency, the directed rebase
test, utilization, feed points, decap, the planted cases of the release 1.4.1 checks and the hand-off.
The only failed steps are the class tables of releases 1.2 and 1.3, on release 1.2's listed partition
power miss. CI (`.ci/run`, a clean clone of 06778ab, HOME unset) passed 19 of 19 steps. `make signoff`
needs HOME set: a first attempt without it stopped in LVS, whose extraction tool crashes when HOME is
unset. Report excerpts are in the run record "Whole make signoff, release 1.4.1".

Release 1.4 is withdrawn (section Release 1.4.1). When it was released, one uninterrupted `make signoff`
from a clean checkout of commit a509e47 (8,904 s, 63 of 68 steps passed, 55 of the 59 own steps) gave
SIGNOFF PASS for `sdf_part_14`, and SIGNOFF OPEN for `sdf_top_14` on two tool items that did not hold
(its frozen check's start was the final layout itself, the configuration's mistake); its clock
insertion compare and flat clock report failed on its insertion miss. CI (`.ci/run`, a clean clone of
a509e47, HOME unset) passed 19 of 19 steps.

Releases 1.2 and 1.3 are signed off. One uninterrupted `make signoff` from a clean checkout of commit
6113712 gave SIGNOFF PASS for `sdf_part`, for `sdf_top` (release 1.2) and for `sdf_top_eco` (release 1.3)
under the locked limits with their goals, and every one of its own steps passed but the two that carry
the partition's listed power miss (the class table of release 1.2 and its run on the ECO's top, whose own
bound on the top's power is met). The steps that passed are gate activity, the supply grid's current
density, the hand-off set of both releases and the abstracts' obstructions, the feed point check, flat
timing and capture timing on each level's corner extractions, clock balance and SRAM clocks, clock-tree
slew, partition utilization, scan shift through all nine chains at both levels, the four-state reset
simulation, the directed reset tests, the feeder hold test, lane latency on the RTL and the final
netlists, the floorplan checks of both levels with the spare sets, the decap checks on planted faults,
and for release 1.3 the changed masks with their planted cases, the directed rebase test on both
releases' RTL and netlists, the new paths' timing, the spare report, the ECO checks' bad inputs, and
flat timing, capture timing, clock balance and slew, scan shift, the reset simulation and lane latency
on the ECO's top. On the same layouts, `signoff run signoff/sdf_top_eco.toml --release` gave SIGNOFF PASS
with nothing open, as the release bars of both release 1.2 levels did. Report excerpts are in the run
record "Whole make signoff, release 1.3". The tools that
the build names are listed, with their versions and steps, in tools/ (tools/README.rst).

## Release 1.7

Release 1.7 takes every reset at one edge wherever a register loads from it, at every node of both levels
and in the top's pipeline behind the singles port, and lays both levels out again. The faults, their tests
and what stays open are in the design review (Kernite-SDF design review, section Release 1.7) and the
verification page (section Resets brought to part of the registers); the run record "Layouts, release 1.7"
has the layouts.

- Ring reset: every node's frame logic, the top's input register and the partitions' return registers take
  the ring reset at one ring edge from a two-stage copy. The request toggle alone reads the node's
  asynchronous copy, at the node's edge for bit 0, so a write whose frame the reset cut before that edge
  never starts, and one sent at that edge runs whole. Before, a ring reset that reached part of the frame
  logic ahead of that edge sent the write with bits 15 to 1 cleared (`SRAM_WDATA2` read 0x0001), and an
  `SRAM_CMD` cut there ran as a read. Only the top's output register still clears at once.
- Core reset in the ring domain: the frame logic and the request toggle read the core reset through a
  two-stage copy of their own, so REFUSED, the read data, `LOST` and the request agree. A read at the edge
  for bit 23 of a core reset now returns REFUSED with zero data and sets `LOST`, where it returned the data
  of the read before it. The toggle clears after the core side has entered reset, so the clear never
  starts a request there (R1.6-10). The copy is asserted from the third ring edge after the reset's fall
  through the fourth after its rise (Kernite-SDF interface, section Frames).
- Core reset at the top: the lane buffers, the 4:1 merge, the feeder and `EPOCH` take the core reset at one
  core edge with `singles_valid`. Before, a marker could leave with markers disabled. Whole words in the
  pipeline can still leave before `singles_valid` falls, and `RATE` counts none of them (Kernite-SDF
  interface, section Resets).
- Tests: `make test-reset-skew` has four new cases at one edge (ring-bit0, top-bit0, refuse, feeder; 368,
  184, 368 and 156 trials), which fail on release 1.6's RTL in 200, 100, 208 and 79 trials, while the three
  earlier cases still fail on release 1.5's. The ack-reset test follows the new copy's window, and the
  rebase test's release 1.2 feeder comes from a patch of its own.
- Layouts: the release 1.6 flow and settings, unchanged. Partition setup +0.262 ns and hold +0.054 ns, top
  +1.285 ns and +0.089 ns. The partition draws 11.555 mW (release 1.6 11.355 mW), 0.188 mW of it more in the
  clock tree, which the builder built from larger cells for the new placement. Both power targets are met.
- The lane latency (7, 6, 5, 4), the latency table, one lane word a cycle at both blocks' peak, the register
  access at the 4th core edge after the node's edge and every other stated figure are unchanged.

The picture shows the routed partition, and the routed top stands at the head of this page, both from the
working build of the release commit (the same DEFs as the run's).

![Routed release 1.7 partition, 1.70 x 0.83 mm](doc/sdf_part.png)

Open in release 1.7:

- `make chain-report` fails: in 21 of the 22 spare sets the clock arrives after its chain predecessor's, by
  0.205 to 0.715 ns at the slow corner and 0.020 to 0.273 ns at the fast corner (design review R1.6-12,
  listed in `signoff/pending`). The spare branch stands outside the main tree's balance and was built for
  the buffer tree. Sign-off's hold check in mode shift passes on every path.
- The partition's hold slack at the fast corner is +0.054 ns, met but below the flow's repair margin of
  0.1 ns. The flow's own fast-corner report reads -0.000 ns on `lane_out_valid[1]`, where sign-off reads
  +0.054 ns as the worst.
- Global routing of the partition ends with 3 tracks over and the top's with 6, which the detailed router
  clears with no violation.
- Argued, not simulated: a stale lane word that a top lane buffer takes while a partition's station clears
  at once is three registers from the port and cleared by the top's copy before it gets there. The
  reset-skew runs split two groups at one edge in zero delay on an elaborated copy of the RTL (verification
  page, section Known weaknesses).
- The top's routed trim applies the gap to the flat report that was measured on the release 1.5 layout.
- No crosstalk analysis was run, and earlier open items that concern the design stand.

## Release 1.6

Release 1.6 mends the ring ports, ring nodes and SRAM slots of both levels so that no register that a reset
clears at once feeds a register that takes that reset at a core edge, or not at all, and lays both levels
out again. The faults, their tests and what stays open are in the design review (Kernite-SDF design
review, section Release 1.6) and the verification page (section Resets brought to part of the registers).

- Ring reset: the request fields of every node's crossing have no reset, and the ring reset no longer
  reaches the request toggle, the acknowledge or the core side. A request that a node has already sent,
  an `SRAM_CMD` among them, runs whole and only its answer is dropped. Before, a ring reset that reached
  part of the request fields ahead of the edge that takes the request turned an `SRAM_CMD` into a write of
  0 to `SRAM_ADDR`, and an `EPOCH` write at the top into part of its value.
- Core reset: `ram_req`, the write flag, `SRAM_ADDR`, each block's slot handshake and the core side of the
  crossing take the core reset at one core edge with the SRAM controls and `SRAM_WDATA`, and the core side
  follows the request toggle while in reset. Before, a core reset that reached `SRAM_ADDR` first let a slot
  write the command's data into word 0.
- Tests: `make test-reset-skew` builds a copy of each level whose named registers take their reset ahead of
  a core edge and the rest after it, and passes on this RTL (291, 486 and 147 trials at partition node 0
  and node 4) while it fails on release 1.5's (54, 108 and 27 trials). `make ring-reset-command` now runs at
  both request toggle values, and `make test-ring-reset-frame` holds a write cut by a ring reset, which
  sign-off's mutation run found unguarded. Every test fails on its plant.
- Partition layout: the three gaps beside the SRAM stack stay free of cells during global placement, since
  the ring port had moved into the centre gap and global routing stopped with 82 gcell edges over. The
  clock trees of both levels are built from named cells, inverters first: left to itself the builder kept
  to buffer families here, and the partition drew 11.891 mW. With inverter pairs it draws 11.355 mW and
  meets both power targets, and its clock arrives about 0.9 ns earlier, so three cells stand ahead of the
  top's tree where six stood (run record "Partition layout, release 1.6"; integration notes, section
  Release 1.6, for the new insertion delay).
- CI holds the placed partition and its flow settings to the floorplan and scan targets again (`make
  check-floorplan-part test-check-floorplan-part`, 12 planted cases), and `signoff/pending` lists every own
  step of `make signoff` that fails, with its figure.
- The rules at the ports changed only for resets (Kernite-SDF interface, section Resets; integration notes,
  section Release 1.6). The lane latency (7, 6, 5, 4), the latency table, one lane word a cycle at both
  blocks' peak and every other rule are unchanged.

The picture shows the routed partition, from the working build of the release commit (the same DEFs as
the run's). Its routed top is doc/sdf_top_16.png.

![Routed release 1.6 partition, 1.70 x 0.83 mm](doc/sdf_part_16.png)

Open in release 1.6:

- Every spare set's clock arrives after its chain predecessor's, by 0.002 to 0.794 ns at the slow corner
  and 0.128 to 0.324 ns at the fast corner, where the chain report wants a lead, so `make chain-report`
  fails (listed in `signoff/pending`). The spare branch stands outside the main tree's balance and was
  built for the buffer tree. Sign-off's hold check in mode shift passes on every path (+0.073 ns).
- The floorplan step's planted case that moves the branch gate behind the tree's root was mended after
  the clean run (commit b755a6b). The whole step passes on the working build, not yet in a clean checkout.
- The partition's hold slack at the fast corner is +0.015 ns, at sign-off and flat, on `SRAM_WDATA` into a
  flood map's data pins. It is met, but below the flow's repair margin of 0.1 ns there.
- Global routing of the release partition ends with 5 tracks over at the east gap, which the detailed
  router clears with no violation. The gaps beside the SRAM stack stay the partition's tightest place.
- Found by reasoning, not mended (design review R1.6-8 to R1.6-10): the singles port can take a partly
  cleared word from the feeder when a skewed core reset meets it; several ring-side registers read the
  node's asynchronous copy of the core reset at the edge for bit 23; and a request toggle cleared by the
  core reset can raise a one-cycle request that meets only registers held in reset.
- The reset-skew tests run each case at one clock phase with two groups of registers, in zero delay on an
  elaborated copy of the RTL (verification page, section Known weaknesses).
- The top's routed trim applies the gap to the flat report that was measured on the release 1.5 layout.
- The release 1.1 gating equivalence no longer applies and runs neither in CI nor in `make signoff`. No
  crosstalk analysis was run, and earlier open items that concern the design stand.

## Release 1.5

This section and the ones below describe the earlier releases as they were released. Their make targets,
flows and file names are those of their own commits: 63d6784 builds release 1.5, 06778ab releases 1.2, 1.3
and 1.4.1, a509e47 release 1.4.

Release 1.5 mends three faults of the RTL and lays both levels out again from it. The RTL holds release
1.3's feeder, so rtl/ alone builds the design, and both levels' sign-off reads the bench with its release
1.3 patch (`make eco`). The faults and their tests are in the design review (Kernite-SDF design review,
section Release 1.5) and the verification page (section Lane rate and SRAM commands against a reset).

- Lane rate: both blocks of a partition share one SRAM phase, so at the ports' peak their correction
  output registers filled at the same edge, the merge took one a cycle late, and that block lost a table
  read. The lane carried 7 words in 8 cycles, and one event in eight was dropped once the FIFOs filled.
  Each stage of `crystal_corr` now loads at the edge at which it is emptied, and the pair gives one lane
  word a cycle with nothing lost (`make lane-rate`: seven bursts at the partition and the top, depths 2 to
  8). The latency of an isolated event and the merge order are unchanged (lane latency 7, 6, 5, 4).
- Ring reset: the core side of every node's crossing takes the ring reset at core edges only and keeps
  its request fields, and the SRAM write flag is held for the whole command, so an `SRAM_CMD` already
  taken runs whole and no register sees its enable or data change between edges (`make
  ring-reset-command`, 73 falls of the reset).
- Core reset: `SRAM_WDATA` takes the core reset at the same edge as the SRAM controls, so a write at the
  macro's pins keeps its data (`make core-reset-wdata`, 65 falls of the reset).
- Partition layout: the partition's own flow now carries release 1.4.1's spare scheme (22 sets, the spare
  branch, lockup latches) without its anchors to the release 1.2 layout. The ring set stands in the band
  above the SRAMs, since at the ring node it overflowed the centre gap, and the tree's repeaters stand up
  to 320 um apart, which took 0.15 mW off the tree (Kernite-SDF partition floorplan, section Release 1.5;
  run record "Partition layout, release 1.5").
- Top layout: the top is laid out again over the new partition from its own flow. Its routed clock trim
  sizes the ladder to the new slot chains and judges every pair against the flat report, and the flat
  neighbour offsets lie within 0.042 ns at both corners.
- Abstracts: the outline, pins, port shapes and TopMetal1 and TopMetal2 obstructions of both abstracts
  equal the earlier releases', compared once with `scripts/lef_compare.py` against the abstracts of a
  build of commit 06778ab. Everything inside is new, and a chip team takes the whole hand-off set
  (Kernite-SDF integration notes, section Release 1.5).

The picture shows the routed release 1.5 partition, from the working build of the release commit (the
same DEFs as the run's). Its routed top is doc/sdf_top_15.png.

![Routed release 1.5 partition, 1.70 x 0.83 mm](doc/sdf_part_15.png)

Open in release 1.5:

- The partition draws 11.733 mW at the window, over the release target of 11.721 mW by 0.012 mW and over
  the class table's 11.684 mW by 0.049 mW; `make class-table` fails on it. Against release 1.4.1 the tree
  draws 0.037 mW more and the repair and hold buffers 0.062 mW more. No further setting was tried.
- The top's own cells draw 5.926 mW, 0.205 mW more than release 1.4.1's 5.721 mW and within their limit of
  6.528 mW. The cause was not analysed.
- The top's routed trim applies the gap to the flat report measured on this layout. A later layout whose
  offsets move more than a few ps needs that gap measured again.
- A core reset can still register a partial SRAM address or enable at the pins one or two edges before
  the controls clear, since `ram_req`, `SRAM_ADDR` and the ring slot registers clear asynchronously
  (design review R1.5-6).
- The reset tests run at one partition node in zero delay. The top's node 4, and an enable that changes
  between edges, are not simulated (R1.5-7). The held SRAM write flag is covered by no failing case
  (R1.5-5), and a spurious read of address 0 at a ring reset is argued harmless, not simulated (R1.5-4).
- The release 1.1 gating equivalence (`make equivalence-gating`) no longer applies, since the feeder and
  the ring port changed behaviour against release 1.1, and runs neither in CI nor in `make signoff`.
- No crosstalk analysis was run at any level, and earlier open items that concern the design rather than
  a release's own flow stand (sections below).

## Release 1.4.1

Release 1.4.1 is commit 06778ab. It closes release 1.4, which it replaces: release 1.4 is withdrawn,
because its partition's clock arrived late enough to put the top's registers 0.070 ns ahead of
`u_part3`'s at the slow corner, beyond the 0.05 ns that the clock balance allows. Commit a509e47 still
builds release 1.4 and its records stand, but `make signoff` no longer builds it (Kernite-SDF integration
notes, section Release 1.4.1). Release 1.4.1 keeps the RTL, the netlist, the ports, the outline, the pins,
the landing shapes, the spare sets and the scan chains of release 1.4, and the release 1.3 top byte for
byte. Its partition is routed again with the slot chains' strips opened, so its abstract's lower layers,
extractions and timing views are new (Kernite-SDF partition floorplan, section Release 1.4.1). Its flow,
configurations and hand-off files have names of their own (`flow/sdf_part_141`, `build/sdf_part_141`,
`sdf_part_141`, `sdf_top_141`). The changed pages were reviewed once (Kernite-SDF design review, section
Release 1.4.1, R1.4.1-1 to R1.4.1-14).

- Clock root: the ECO stage's root step times 23 designs on sign-off's extractions and keeps the delay
  cell `sg13g2_dlygate4sd1_1` alone, the only one inside the insertion window at both corners. The window
  (-0.053 to +0.037 ns slow, -0.041 to +0.016 ns fast, from release 1.2's mean) comes from every bound that
  the insertion moves: the top against `u_part3` and `u_part0`, the hold across the partition edge and the
  spare sets' lead, less 0.005 ns. The insertion reads -0.032 ns (slow) and +0.013 ns (fast) on sign-off's
  extraction (`make clock-insertion-141`). Run record "Clock root and slot chains, release 1.4.1".
- Slot chains: the strips beside the chain nets open over 118, 210, 40 and 222 um of the four long nets of
  slots 0 and 2, near their receiving pins. All chains are within 0.0066 ns of release 1.2's at the slow
  corner and 0.0033 ns at the fast one. Four attempts are recorded; the three within the plan's 0.01 pF
  budget left slots 0 and 2 at least 0.016 ns early, and the release spends 0.028 pF, which the class
  table of the layout allows (next item).
- Power: the partition draws 11.680 mW at the window against 11.721 mW and the class table's limit of
  11.684 mW; the design 52.442 mW (54.70), the top's own cells 5.721 mW (5.728 ± 0.05); 94,248
  standard cells in the design (95,000). At the slow and fast corners the partition draws 9.852 and
  14.356 mW and the design 44.237 and 64.375 mW (`make r141-power-corners`). Budget and outcome by class
  in run record "Power budget and outcome, release 1.4.1".
- Sign-off on the working build: `sdf_part_141` setup +0.237 ns, hold +0.071 ns, IR drop 0.044 %, clock
  slew 78 ps at typical, coverage 100 %, mutants 27 of 30 and 19 of 20; `sdf_top_141` setup +0.376 ns,
  hold +0.102 ns, IR drop 0.173 %, 73 nets rerouted against release 1.2's top and no cell changed. The
  worst current density is 7.7 % of the limit in the partition and 12.1 % in the top.
- The top: `sdf_top_141`'s frozen check starts from release 1.2's top with the release 1.3 ECO's held masks,
  no cell added, removed, resized or moved and 73 nets rerouted at most, and the top's DEF is release 1.3's
  byte for byte (`make gds-top-141`, with a planted moved wire). `signoff/pending` is empty.
- Clock balance at the top (flat, both netlists, `make r141-clock-report`): the neighbour offsets read
  +0.030, -0.045, +0.000 and +0.024 ns (slow) and -0.019, -0.040, -0.040 and -0.009 ns (fast) from
  `u_part1` less `u_part0` to the top less `u_part3`, all within 0.05 ns, and the top less `u_part0`
  +0.010 and -0.108 ns (bound 0.15 ns). Flat setup +0.376 ns, flat hold +0.071 ns, +0.108 ns at the block
  ports (`make r141-flat-timing`).
- Checks from the release 1.4 review: the chain report judges a run that follows another set's lockup latch
  by the latch's GATE_N fall, with planted adjacent sets (R1.4-13), and `make landing-markers-141` pairs
  each of the 310 router markers at the landing shapes with a pin and a landing piece of its own net and
  judges the other 96 against the chain nets' own strips (R1.4-15).

The picture shows the routed release 1.4.1 partition with the spare sets in green and the spare clock
branch, set buffers, lockup latches and the root delay cell in yellow, from the working build of the
release layout (DEF 1e66cbf2a2c9, the same as the run's).

![Routed release 1.4.1 partition, 1.70 x 0.83 mm, spare sets and the spare clock branch marked](doc/sdf_part_141.png)

Open in release 1.4.1:

- The partition stands 0.0037 mW under the class table's limit (11.680 against 11.684 mW). Layouts of the
  same netlist with other strips differed by up to 0.016 mW, so any further routing change must pass the
  class table again; the attempt within the plan's 0.01 pF budget (11.664 mW, slots 0 and 2 0.016 ns
  early) is the fallback.
- `feedthrough_core_clk_fwd_1` carries 0.018 pF of coupling, 3.3 times release 1.2's; no crosstalk
  analysis was run at any level.
- The root step times the port net to the root cells on estimated wires (0.0012 to 0.0016 ns early at the
  fast corner against sign-off's extraction in five layouts); the compare on the final extraction judges
  the result.
- The chain report's latch rule has about 20 ns of margin and catches a wrong phase, not a small skew;
  hold into each run's first flip-flop is the binding check. Its planted cases run at the slow corner only.
- Open from release 1.4: a core set taken by an ECO for mode `func` needs its gate's clock moved and its
  shift entry timed again (R1.4-8), the ring set's reset and reach and coverage by clock (R1.4-11), and
  shift through the lockups signed off at a 50 % duty cycle only (R1.4-15).
- Earlier open items of releases 1.2 and 1.3 stand.

## Release 1.4

Release 1.4 is withdrawn in favour of release 1.4.1 (section Release 1.4.1). It is commit a509e47, which
still builds it, and this section describes it as it was released. It rebuilds the partition alone, as a drop-in replacement of the hardened `sdf_part` under the
unchanged release 1.3 top, to meet the partition's power target at the workload's steady window (Kernite-SDF
partition floorplan, section Release 1.4; Kernite-SDF integration notes, section Release 1.4). The RTL,
the synthesized netlist, the ports, the outline, the pins and the floorplan are release 1.2's. The flow is
its own (`flow/sdf_part_14`, build folder `build/sdf_part_14`), so `make` still builds release 1.2's two
levels and the release 1.3 ECO bit for bit, and `make signoff` checks their three DEFs by hash. The
changed pages were reviewed once (Kernite-SDF design review, section Release 1.4, R1.4-1 to R1.4-15).

- Power: the partition draws 11.677 mW at the window against 11.721 mW, and against the class table's
  limit of 11.684 mW (release 1.1 at the window plus the build's own spare and decap power), release 1.2
  11.860 mW. The clock tree draws 2.341 mW (release 1.2 2.532, release 1.1 2.374), the spare cells
  0.002 mW (0.038), and the repair buffers 0.284 mW (0.195), which the slew bound of the flow added.
- Clock: the tree is built without the 22 spare sets' clock gates. The 21 `core_clk` set gates then hang on
  a branch of their own behind one clock gate on `scan_en` (`clock_gate_spare_branch`, 28 buffers), which
  is closed in mode `func`, so only its clock pin toggles there. The ring set's gate sits on the `ring_clk`
  tree. A clock buffer of each set drives its eight flops in mode `shift`.
- Spare sets: 18 in the bands as before, three in the SRAM gap rows and one on `ring_clk` at the ring node,
  each of the specification's mix. Every row site of the partition, the gap rows included, lies within
  284.0 um of a whole set (`make check-floorplan-14`).
- Scan: each set is one run of its chain behind a lockup latch (`sg13g2_dllrq_1`) at its exit; chains 0
  to 6 hold 589 flops and three latches each, chain 7 563 flops, chain 8 97 flops and one latch. The
  core sets' clocks lead their predecessors by 0.47 to 0.97 ns at the slow corner, and shift hold into each run
  and its latch is met with 0.18 ns or more at the fast corner (`make chain-report-14`).
- Clock insertion held: the slot chain buffers stand where release 1.2 placed them and the router holds
  their nets on release 1.2's exact wires (`make slot-wires-14`). At the fast corner the three chains are
  within 0.014 ns of release 1.2's, at the slow corner chain 1 is and chains 0 and 2 are 0.021 ns early.
  The mean register arrival is 0.062 ns (slow) and 0.052 ns (fast) later than release 1.2's with the
  smallest root pair (run record "Clock insertion and slot chains, release 1.4").
- Partition edge: the release 1.3 top's wires inside the partition outlines are routing obstructions for
  the partition (2,599 boxes), the abstract's pins, size and TopMetal1 and TopMetal2 shapes equal release
  1.2's (`make lef-compare-14`), and the top's GDS, streamed again with the new partition, equals release
  1.3's on every layer of the top's own cells, with each `sdf_part` cell equal to the new partition's GDS
  (`make gds-compare-14`).
- An ECO stage on the routed partition trims the clock root on sign-off's extractions, puts a delay cell
  ahead of six hold ends under the 0.07 ns margin, and wires two nets again that sign-off's extraction
  found open (`flow/sdf_part_14/eco.tcl`).

The picture shows the routed partition of release 1.4 with the spare sets in green and the spare clock
branch, set buffers, lockup latches and root delay cells in yellow, from the layout of that run.

![Routed release 1.4 partition, 1.70 x 0.83 mm, spare sets and the spare clock branch marked](doc/sdf_part_14.png)

Open in release 1.4 as it was released (release 1.4.1 closes the insertion, the clock balance, the tool
items and the landing markers):

- The insertion at the `core_clk` pin misses its bound of 0.014 ns at both corners (+0.062 ns slow, +0.052
  ns fast). The root cells would have to add 0.37 ns at the slow corner and 0.11 ns at the fast one, a
  ratio of 3.3, and every buffer, delay cell and wire of the kit gives 2.8 or less, so no pair of a buffer
  and a delay cell meets both corners. Two slot chains miss by 0.007 ns at the slow corner.
- At the top, the offset of the top's registers against u_part3 reads -0.070 ns at the slow corner
  (bound 0.05 ns, release 1.3 -0.008 ns), which fails `make r14-clock-report`; every other neighbour offset
  is within 0.05 ns at both corners, and flat timing passes (setup +0.376 ns, hold +0.070 ns). On a scratch
  layout of the same commit with the delay cell alone at the root, without the buffer, every neighbour
  offset was within 0.05 ns at both corners (top less u_part3 +0.024 ns slow) and the fast insertion within
  its bound (+0.013 ns), at -0.031 ns of slow insertion; that layout was not signed off, and the release
  keeps the plan's buffer and delay cell (run record "Clock insertion and slot chains, release 1.4").
- `sdf_top_14`'s frozen check and its goals are tool items (section Status); what they would prove is
  shown by the DEF and GDS compares.
- A core set taken by an ECO for mode `func` also needs its gate's clock moved from the spare branch to a
  running `core_clk` net, and its shift entry timed again (R1.4-8); not tried.
- The landing obstructions leave 310 router markers against the partition's own pins at its edge, which
  go with the obstructions; nothing checks that each pairs a pin with a box of its own net (R1.4-15).
- Earlier open items of releases 1.2 and 1.3 stand.

## Release 1.3

Release 1.3 is commit 6113712. It changes what the coincidence feeder does at a change of the epoch shift S,
as a metal-only ECO of the release 1.2 routed top (Kernite-SDF ECO). In release 1.2 the first singles after
a change of S were compared with the kept marked field as if S had not changed, so up to 2^24 ticks of
singles could be rebuilt against a marker of the old S (11,742 of 11,742 singles wrong in the directed test,
run record "Directed rebase test, releases 1.2 and 1.3"). From release 1.3 the first single compared at the
new S is a rebase single: it sets the marked epoch, its marker goes ahead of it while markers are enabled
and is owed while they are disabled, and a wrap between it and the last marked single is read from the top
quarter of both timestamps (Kernite-SDF interface, section Changes of S). The RTL of release 1.2 and its
flow stay as they are, so `make` still rebuilds the release 1.2 database; the RTL and bench changes are the
patches in eco/, which `make eco` applies to a copy. The interface page and the ECO page were written first
and reviewed once (Kernite-SDF design review, section Release 1.3, R1.3-1 to R1.3-15).

- The ECO stage (`flow/sdf_top_eco/eco.tcl`) finds its signals in the routed top by query, binds four
  registers and 32 gates to spare cells of two sets of the top region (sets 4 and 5: 4 flip-flops, 2 clock
  gates, 8 `inv_1`, 4 `inv_4`, 10 `nand2_1`, a `nand2_2`, 3 `nor2_1`, 2 `o21ai_1`, 3 `a21oi_1` and a
  `mux2_1`), and routes the nets whose pins change, on Metal2 to Metal4 (the router moved one via of one other net). No cell is added, removed,
  resized or moved (sign-off's figures 0, 0, 0 and 0, with 73 nets routed again), and no spare buffer or
  delay cell was needed for timing.
- Changed masks, by an XOR of the two top GDS files layer by layer (`make changed-masks`): Metal2, Via1,
  Via2, Metal3, Via3 and Metal4, all within x = 7,188 to 7,456 um and y = 203 to 441 um. Every base layer,
  Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and sign-off's frozen
  check finds the same on the DEF.
- The seven sets left whole cover the top region within 415.6 um (`make eco-spares`, the spare report on
  the routed top), where the nine sets of release 1.2 gave 284.7 um by that measure. The 279.6 um of the
  targets table is the floorplan check's on the placed release 1.2 top.
- `signoff/sdf_top_eco.toml` signs the ECO off with the locked limits of the top, the release 1.2
  partition views, the patched bench and RTL and the patched top's synthesized netlist, which sign-off's
  equivalence check proves the ECO's netlist equal to. The ECO's hand-off views stand beside release 1.2's,
  with one LEF for both (Kernite-SDF integration notes, section Release 1.3).

The picture shows the top region after the ECO, with the spare cells in use in green and the ECO's nets in
yellow, from the layout of that run.

![Top region of release 1.3, 0.66 x 0.84 mm, spare cells in use and the ECO's nets marked](doc/sdf_top_eco.png)

Open in release 1.3:

- A change of S costs three output cycles at the port against a fixed S, two more than release 1.2, while
  markers are enabled; the plan asked for one more. A marker in the rebase single's own compare cycle would
  need a multiplexer on 38 bits of the output word from spare cells (Kernite-SDF ECO, section Limits).
- A single from before the timestamp wrap that arrives after a later one has been marked is refused as a
  rebase single and is rebuilt against a marker of the old S, once in 2^32 ticks at most and only at a
  change of S. No word carries S (R1.3-10), and a core reset clears a rebase, so the first marker after a
  reset can be late unless the host writes another S first (R1.3-11).
- The directed test checks the order of words at the port, not the cycles of the interface page's table.
- The new paths cost the top 0.48 ns of setup slack (+0.376 ns against +0.856 ns), through about ten spare
  gates and three crossings of the 200 um between sets 4 and 5.
- The router moved one wire that the ECO does not change, a Via3 of the net `_02235_` by 0.48 um with a
  short Metal4 stub, so sign-off counts 73 nets routed again and the plan's rule that every other wire is
  held is missed by that via (within the allowed masks). Marking the other nets `dont_touch` and routing the
  ECO's nets first did not hold it (run record "ECO stage of release 1.3").
- The partition's power miss of release 1.2 stands unchanged (the ECO does not touch the partition).
- The ECO's power at the slow and fast corners was not run in release 1.3; it was run with release 1.4
  (`make eco-power-corners`, run record "Power at three corners, releases 1.3 and 1.4").

## Release 1.2

Release 1.2 makes the released base ready for a metal-only ECO, measures power at the load that the
specification states, and closes the hand-off gaps of release 1.1, with no change of behaviour at the
ports and the outline of release 1.1 (217 rows, the same dies). The specification and floorplan pages
were written first and reviewed once against the requirements (Kernite-SDF design review, section
Release 1.2, R1.2-1 to R1.2-17).

- Power is judged over the workload's steady window at both levels, the sustained throughput of one
  event in eight cycles per block (sign-off's `[power]` `from_ns` and `to_ns`). The release 1.1 layouts
  measured at the same window are the baseline (run record "Release 1.1 at the steady window"):
  11.658 mW a partition, 7.783 mW for the top's own cells, 54.415 mW for the design. The whole-run
  figures of release 1.1 stay as measured, and the IR drop and current density are judged at the window's
  power.
- Spare cells at both levels (Kernite-SDF specification, section Spare cells): sets of 40 gates, 8 scan
  flip-flops and a spare clock gate, 18 in a partition's bands and 9 in the top region, within 300 um of
  every site there. The gates' inputs are on shared tie cells and `dont_touch`. The flip-flops are on
  chains 0 to 7, held cleared by `scan_en` outside shift, and clocked through a gate whose GATE and SCE
  take `scan_en` (run record "Spare cells").
- Decap (`sg13g2_decap_8` and `_4`, 35.5 and 17.9 fF each) in the free sites before detailed routing,
  fixed, with a reserve near the SRAMs and the top's clock ladder; the post-route stages stop if a decap
  moved (run record "Decoupling capacitance, release 1.2", `make test-decap`).
- The supply grid's average current density is judged at both levels against the technology LEF
  (`make current-density`, seen failing on eight bad inputs).
- The top's hand-off abstract blocks its whole outline on every layer it uses; the partition's stays
  detailed (`make test-abstract-obstructions`).
- Scan capture has a constraint set and a protocol of its own, and is timed flat at the slow and fast
  corners (`make capture-timing`; Kernite-SDF specification, section Capture).
- The top's slowly changing registers (the `RATE` counters, `EPOCH` and the feeder's epoch and mask
  registers) are clock-gated, on the report of the window (run record "Clock gating of the top's slow
  registers, release 1.2"). The top's own power at the window falls from 7.783 to 5.726 mW.

The pictures are of the layouts of that run (commit 5a1f376), the routed top and the routed partition
(routing and the supply straps over the cells; the spare and decap cells are not drawn apart).

![Routed top, 7.52 x 0.84 mm, release 1.2](doc/sdf_top_12.png)

![Routed partition, 1.70 x 0.83 mm, release 1.2](doc/sdf_part_12.png)

Open in release 1.2:

- The partition's power target is missed: 11.860 mW against 11.721 mW (the baseline and its own spare and
  decap cells). The whole excess is the clock tree's (2.532 against 2.374 mW), which balances the 144
  spare flip-flops with every register. Taking the spare gates off the tree while it is built brought the
  tree to 2.481 mW but either broke the top's zero-delay scan shift or, at the partition alone, the clock
  slew at the spare flops' pins in shift, and one level up no tree net had room. The attempts are in the
  run record "Power at the steady window, release 1.2"; the design (53.17 mW) and the top meet their
  targets. `make class-table` fails on it in `make signoff`.
- A spare flip-flop has no `ring_clk` gate, so an ECO on a ring-domain register must use spare gates alone.
  The rows in the gaps beside and between the SRAM stacks lie outside the spare coverage, up to about
  410 um from a set.
- The droop per cycle that the decap allows is an estimate (6.2% and 9.8% of the supply if the decap
  alone gave a cycle's charge); dynamic IR drop was not analysed.
- Capture is timed at the slow and fast corners only; the protocol (one domain a pulse) is argued, not
  simulated pulse by pulse. Fault coverage was not measured.
- The decap reserve's distances (the release 1.1 repair cells within 30.24 um of an SRAM, the trim's
  moved cells within 15.8 um of the ladder) were read from the release 1.1 databases without a committed
  script (design review R1.2-13); the post-route stages of release 1.2 kept every decap in place.
- The spare clock gate's GATE takes `scan_en`, not a tie low as the plan had it, because sign-off's timer
  holds a gate closed whenever GATE is 0 and then saw the spare flops unclocked in shift (design review
  R1.2-3).
- The locked limits' cell counts (34,000 and 20,000) remain twice the specification's estimates.

## Release 1.1

Release 1.1 is commit ebfe69a, whose clean `make signoff` gave the release 1.1 column above, with power over the whole bench run (run record "Whole make signoff, commit ebfe69a"). On the same build,
`signoff run signoff/NAME.toml --release` (each with its own `--out`) gave SIGNOFF PASS at both levels with
nothing open. Later commits add three own checks (the clock gate activity table and two directed reset
tests) and change documents and run records, but no design, constraint or flow file; clean runs of `make
signoff` at commits ea85681 and 8a93459 gave the same layouts and passed all their steps (17 at 8a93459). The release recovers power and area with
no change of behaviour at the functional ports:

- Every block pipeline register group that loaded on a valid or an enable, and the top's merge heads and
  feeder registers, are clocked through their own clock gate (Kernite-SDF specification, section Clock
  gating). The FIFO entries get their port data only with `blkN_valid`. Every clock gate's test pin takes
  `scan_en`, so scan capture sees the enables.
- The partition's outline is derived again at 56% (217 core rows), and the top follows with a smaller die.
- Tie cells of the SRAMs' mask and BIST pins are shared, the repair margins are derived from the measured
  gap between the flow's estimates and sign-off's extraction, and the technology's via resistance is
  restored for both.
- The top's clock ladder and tree delay are sized again on the routed wires, since a ladder sized at the
  clock tree missed the 0.05 ns between neighbours on two builds out of two (run record "Clock balance of
  the gated partition").

The specification was changed first and reviewed once more against the requirements alone (Kernite-SDF
design review, section Release 1.1, findings R1.1-1 to R1.1-15). The testbench is locked as it stood in
release 1.0 and passes unchanged. The interface page changes in one sentence of its Scan section only: the
clock gates now open with `scan_en`, not with `test_mode` alone, as R1.1-4 and R1.1-8 ask. Every other rule
of the interface page, the lane latency and the sustained throughput are as in release 1.0.

Open in release 1.1:

- The top's long wires keep their port buffers and diodes, and no repeaters were built, because the trial
  at placement found the repeater length at the slow corner longer than every top net (run record "Long
  wires of the top"). The longest lane net, about 2.7 mm from a partition's output buffer into its
  neighbour, keeps one `sg13g2_buf_4`.
- Sizing before buffering, taking out repair buffers and power recovery on paths with slack were tried and
  gained nothing (run record "Power and area recovery, release 1.1"), so the repair buffers stand as the
  fanout limit of 8 and the slew and capacitance limits leave them.
- Mutants: the partition's all draw catches 27 of 30 (29 in release 1.0) and the top's 27 of 30 (30), within
  the bars of 26 and 14. One partition survivor, the acknowledge synchronizer's second stage without reset,
  is a real escape of the resets run, and so are the top's two survivors of a flood lookup's `data_valid`
  without reset. The bench is locked, so they stay listed weaknesses (Kernite-SDF verification, section
  Mutant survivors). Two directed tests of the project's own, in CI and `make signoff`, catch both:
  `make test-reset-flight` puts a core reset at every cycle of an event's way through a block, and `make
  test-ack-reset` moves a ring access over every edge around the end of a core reset.
- 264 flip-flops per partition and 614 at the top stay on the free clock, among them the ring port's
  crossing registers and the top's `RATE` counters.
- Power is judged, as in release 1.0, at the activity of sign-off's power run, in which a block's pipeline
  gates pass 1.74% of the core clock edges (run record "Clock gate activity"). At the sustained throughput
  of one event in eight cycles per block the gated registers would switch about seven times as often;
  power at that load was measured in release 1.2 (run record "Release 1.1 at the steady window").

## Release 1.0

Release 1.0 is the commit whose `make signoff` gave the figures above, 8e314db, with `signoff run
signoff/NAME.toml --release` passing at both levels with nothing open (SIGNOFF PASS for `sdf_part` with 30 checks and for `sdf_top` with 31, run record "Sign-off of the final layouts", section Release runs). It contains the
frozen RTL, the testbench and model, the constraints of both modes, the flow of both levels, the sign-off
configuration, the documents and the run records. `make handoff` builds the hand-off set from it: GDS, LEF,
Liberty at the slow, typical and fast corners, netlists, SPEF at maximum, nominal and minimum RC, and the
constraints of each mode, for `sdf_part` and `sdf_top` (Kernite-SDF integration notes, section Views).

Known weaknesses and unchecked items:

- Not measured: flat timing at the typical corner, crosstalk, dynamic IR drop, current density, timing of
  scan capture, and fault coverage.
- The one-edge-late window of a ring access in the chip rests on the structure and the feedthrough budget;
  no simulation with delays ran it.
- The `RATE` saturation run stays outside the sign-off set, so no mutant meets it. A change of the epoch
  shift is tested only with no single in flight, `GAP`, `WIN` and `ZERO` clears are checked by bounds, and
  a ring write that meets a pipeline read of a flood map word is not tested.
- The top's abstract gives the block port inputs gate area but no diode area, and its obstructions leave
  tracks over the macro open; the integration notes ask for a routing blockage over the whole outline.
- The GDS and SPEF of two builds of one commit differ only in their header dates.
- The locked limits plan 34,000 cells per partition and 20,000 for the top, twice the specification's
  estimates, so sign-off's size ceiling is looser than the specification. The project holds the design to
  95,000 placed standard cells with `make class-table`.

## Building and testing

The test command, which CI runs on every landing (about 47 minutes):

    make ci

It runs the model, the testbench with coverage and mutants on both levels' bench copy, the lane latency
and reset tests (the directed reset tests among them), the tests of the release 1.5 repairs with their
planted faults, the reset-skew tests on this RTL and on the RTL before each repair, the cut-write test with its
planted fault, the feeder hold test, the directed rebase test against release 1.2's feeder, the current
density check on its committed case, the partition's flow through placement with its placement checks
and equivalence proof, the partition's floorplan and scan check on the placed design with its planted
cases, the top's placement with its floorplan and scan check, the planted spare faults, the feed point
check and the early sign-off of both levels. `make signoff` rebuilds both levels from a
clean checkout to GDS, runs the sign-off command on `sdf_part` and `sdf_top` and then the project's own
checks, and prints its wall time. It needs HOME set: without it the extraction tool of sign-off's LVS
crashes. `make eco` writes the bench copy with its release 1.3 patch and the design descriptions that
name it, and `make handoff` writes the hand-off set into build/handoff. `make bench-rates` runs the long
`RATE` saturation test outside CI.

The project needs the `signoff` command, which is its sign-off, and the tools that the tools page (tools/) lists with
their versions and the steps they run, besides OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator. Build
results go to build/, which is best made a link to a folder outside the checkout.

## Documents

| Page | Content |
|---|---| --- |
| doc/specification.rst | the plan: levels, units, cycle counts, clocks, lanes and ring |
| doc/interface.rst | ports, registers, arithmetic, latency, ordering rules and resets, to verify from |
| doc/timing.rst | constraints by mode, port budgets and exceptions |
| doc/floorplan.rst, doc/floorplan_top.rst | floorplans, bus plan, power grid, IR budget and clock tree |
| doc/verification.rst | testbench runs, results, mutant survivors and known weaknesses |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/eco.rst | the release 1.3 ECO: the change, the patch on spare cells, masks, timing and how to rebuild it |
| doc/integration.rst | notes for the chip team: outline, clocks, supplies, budgets, views |
| runs/ | the table of layout and whole sign-off runs, and a record of each run that decided something |
| tools/ | the tools that the build names, their versions and the step that each one runs |
