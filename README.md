# Kernite-SDF

Kernite-SDF is the singles decoder and coincidence feeder of a PET/MRI insert readout ASIC, in IHP SG13G2 at
117.5 MHz. Eight detector blocks deliver raw events (four corner amplitudes and a 32-bit timestamp). A pipeline
per block subtracts baselines, sums the energy, divides the two Anger ratios down to 64 position bins each,
looks the bin up in a flood map to find the crystal, and corrects energy and time per crystal. The eight
streams are merged, oldest first, into one 64-bit singles stream with epoch markers. A 25 MHz register ring
loads the baselines, flood maps and tables. The design is four identical hardened partitions (`sdf_part`,
two blocks and four SRAMs each) in a row, and a top (`sdf_top`) at the east end.

![Routed top, 7.52 x 0.84 mm, partitions u_part0 to u_part3 and the top region at the east end](doc/sdf_top.png)

## Targets and results

Every figure of release 1.1 comes from one uninterrupted `make signoff` from a clean checkout of commit
ebfe69a (run record "Whole make signoff, commit ebfe69a"), in which both levels give SIGNOFF PASS and every
own step passes. The release 1.0 column is that of commit 8e314db. Setup is read at the slow corner
(1.08 V, 125 C, maximum RC) and hold at the fast corner (minimum RC), both with 5% OCV and the
specification's uncertainties.

| Target | Specification, or release target | `sdf_part` 1.1 | `sdf_top` 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|
| Core clock, setup | 8.51 ns | +0.132 ns | +0.888 ns | +0.146 ns, +1.462 ns | sign-off slack |
| Hold, fast corner | 50 ps uncertainty | +0.062 ns | +0.097 ns | +0.053 ns, +0.103 ns | sign-off slack |
| Flat timing, both levels | 8.51 ns, both modes | setup +0.302 ns, hold +0.062 ns | | setup +0.375 ns, hold +0.054 ns | `make flat-timing`, corner extractions |
| Ring clock | 25 MHz, asynchronous | met | met | met | sign-off slack, crossings |
| Modes | func and shift | both timed | both timed | both timed | sign-off slack |
| Block port input delay | 3.0 ns | 3.3 ns budget | 3.0 ns | the same | sign-off sdc |
| Singles output delay | 3.4 ns | | 3.4 ns | the same | sign-off sdc |
| Ring port delays | 20 ns | | 20 ns | the same | sign-off sdc |
| Lane latency, each lane | 8 cycles at most | | 7, 6, 5, 4 (lanes 0 to 3, RTL and final netlists) | 7, 6, 5, 4 | `make lane-latency`, `lane-latency-netlist` |
| Sustained throughput | 995 singles per 1,000 cycles | | 1,000 | 1,000 | bench `test=workload` |
| Static IR drop | 3% per rail, 2% + 1% | 0.049% at its 483 feed points | 0.096%, 0.145% for both | 0.083%, 0.247%, 0.33% | sign-off ir |
| Outline | die area goals (upper bounds) | 1,406,234 um2 (goal 1,464,100) | 6,289,914 um2 (goal 6,541,300) | 1,464,025 um2, 6,541,286 um2 | sign-off goals |
| Partition utilization | 56% | 56.25% at the floorplan, 60.4% routed | | 56.2%, 60.3% | sign-off placement |
| Channels between partitions | 20 um at most | | 19.92 um | 19.92 um | `make check-floorplan-top` |
| Cells, synthesised logic | about 17,000 a partition, 10,000 top | 12,989 | 9,419 | 16,101, 10,151 | sign-off size |
| Standard cells as placed | about 78,000 estimated; release target 95,000 at most | 19,668 and 4 SRAMs | 14,603; 93,275 and 16 SRAMs for the design | 23,467, 15,556; 109,424 | `make class-table` |
| Power, workload, typical corner | release target 11.0 mW a partition, 7.2 mW top, 52 mW design | 4.60 mW | 5.16 mW; 23.54 mW for the design | 19.92 mW, 7.24 mW, 86.90 mW | `make class-table` |
| Power, slow and fast corners | release target: reported | 3.87, 5.63 mW | 4.18, 6.28 mW; design 19.65, 28.81 mW | not measured | `make power-corners` |
| SRAM read data registered at once | clock no later than read registers | 0.14 to 0.31 ns earlier (slow) | | 0.14 to 0.20 ns | `make clock-report` |
| Clock balance across levels | 0.05 ns between neighbours | within 0.032 ns, both corners | | within 0.032 ns | `make clock-report` |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 27 of 30, 19 of 20 | 100% lines and branches, 27 of 30, 17 of 20 | 29 of 30, 19 of 20; 30 of 30, 18 of 20 | sign-off coverage, mutants |

The placed counts hold every standard cell but fill, by class in the run record "Power and area recovery,
release 1.1". A partition holds 8,194 logic cells, 4,607 flip-flops (4,343 of them behind a clock gate), 74
clock gates, 1,437 clock tree buffers, 2,927 repair, 645 port and 51 feedthrough buffers, 1,134 hold
buffers, 185 tie cells and 396 antenna diodes.

## Status

Both levels are signed off for release 1.1. One uninterrupted `make signoff` from a clean checkout of commit
ebfe69a gave SIGNOFF PASS for `sdf_part` and for `sdf_top` under the locked limits with their outline goals,
and every own step passed on the same layouts: the class table with the power and cell targets, the
hand-off set, the feed point check, flat timing on each level's corner extractions, clock balance and SRAM
clocks, clock-tree slew, partition utilization, scan shift through all nine chains at both levels, the
four-state reset simulation, lane latency on the RTL and the final netlists, and the floorplan checks of
both levels. Report excerpts are in the run record "Whole make signoff, commit ebfe69a", and the layout
pictures of both levels in doc/ are of the same layouts.

## Release 1.1

Release 1.1 is commit ebfe69a, whose clean `make signoff` gave the figures above. On the same build,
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
  power at that load was not measured.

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

The test command, which CI runs on every landing (about 20 minutes):

    make ci

It runs the model, the testbench with coverage and mutants, the lane latency and reset tests (the
two directed reset tests among them), the partition's
flow through placement with its floorplan check and equivalence proof, the top's placement with its floorplan
and scan check, the feed point check and the early sign-off of both levels. `make signoff` rebuilds both levels
from a clean checkout to GDS, runs the sign-off command on each and then the project's own checks, and prints
its wall time (about 35 minutes on four threads). `make handoff` writes the hand-off set into build/handoff, and `make bench-rates` runs the long `RATE` saturation test outside CI.

The project needs the `signoff` command, which is its sign-off, and the tools that the tools page (tools/) lists with
their versions and the steps they run, besides OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator. Build
results go to build/, which is best made a link to a folder outside the checkout.

## Documents

| Page | Content |
|---|---|
| doc/specification.rst | the plan: levels, units, cycle counts, clocks, lanes and ring |
| doc/interface.rst | ports, registers, arithmetic, latency, ordering rules and resets, to verify from |
| doc/timing.rst | constraints by mode, port budgets and exceptions |
| doc/floorplan.rst, doc/floorplan_top.rst | floorplans, bus plan, power grid, IR budget and clock tree |
| doc/verification.rst | testbench runs, results, mutant survivors and known weaknesses |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/integration.rst | notes for the chip team: outline, clocks, supplies, budgets, views |
| runs/ | the table of layout and whole sign-off runs, and a record of each run that decided something |
| tools/ | the tools that the build names, their versions and the step that each one runs |
