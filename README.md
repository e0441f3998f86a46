# Kernite-SDF

Kernite-SDF is the singles decoder and coincidence feeder of a PET/MRI insert readout ASIC, in IHP SG13G2 at
117.5 MHz. Eight detector blocks deliver raw events (four corner amplitudes and a 32-bit timestamp). A pipeline
per block subtracts baselines, sums the energy, divides the two Anger ratios down to 64 position bins each,
looks the bin up in a flood map to find the crystal, and corrects energy and time per crystal. The eight
streams are merged, oldest first, into one 64-bit singles stream with epoch markers. A 25 MHz register ring
loads the baselines, flood maps and tables. The design is four identical hardened partitions (`sdf_part`,
two blocks and four SRAMs each) in a row, and a top (`sdf_top`) at the east end.

![Routed partition](doc/sdf_part.png)

## Targets and results

Figures come from the sign-off runs (runs/signoff_final.rst) and the project's own scripts on the
layouts built from commit 03b6866. Setup is read at the slow corner (1.08 V, 125 C, maximum RC) and hold at the
fast corner, both with 5% OCV and the specification's uncertainties.

| Target | Specification | `sdf_part` | `sdf_top` | Run |
|---|---|---|---|---|
| Core clock, setup | 8.51 ns | +0.146 ns | +1.185 ns | sign-off slack |
| Hold, fast corner | 50 ps uncertainty | +0.053 ns | +0.115 ns | sign-off slack |
| Flat timing, both levels | 8.51 ns, both modes | setup +0.357 ns, hold +0.084 ns | | `make flat-timing` |
| Ring clock | 25 MHz, asynchronous | met | met | sign-off slack, crossings |
| Modes | func and shift | both timed | both timed | sign-off slack |
| Block port input delay | 3.0 ns | 3.3 ns budget | 3.0 ns | sign-off sdc |
| Singles output delay | 3.4 ns | | 3.4 ns | sign-off sdc |
| Ring port delays | 20 ns | | 20 ns | sign-off sdc |
| Lane latency, each lane | 8 cycles at most | | 7, 6, 5, 4 (lanes 0 to 3, RTL and final netlists) | `make lane-latency`, `lane-latency-netlist` |
| Sustained throughput | 995 singles per 1,000 cycles | | 1,000 | bench `test=workload` |
| Static IR drop | 3% per rail, 2% + 1% | 0.083% | 0.247% | sign-off ir |
| Partition utilization | 56% | 56% at the floorplan, 60.3% routed | | sign-off placement |
| Channels between partitions | 20 um at most | | 19.92 um | floorplan |
| Cells | about 17,000 a partition, 10,000 top | 16,101 logic cells | 10,140, 74,544 over all levels | sign-off size |
| SRAM read data registered at once | clock no later than read registers | 50 to 200 ps earlier | | `make clock-report` |
| Clock slots | one insertion delay | level means within 0.024 ns (slow), 0.110 ns (fast) | | `make clock-report` |
| Power, workload | | 19.9 mW | 86.8 mW with partitions | sign-off power |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 29 of 30, 17 of 20 | 100% lines and branches, 30 of 30, 17 of 20 | sign-off coverage, mutants |

## Status

Both levels pass the sign-off command: `signoff run` gives SIGNOFF PASS for `sdf_part` and for
`sdf_top` (whose `levels` item takes the partition's passing run) on the layouts built from commit
03b6866. The runs and their report excerpts are in runs/signoff_final.rst. Flat timing across both
levels meets setup and hold in both modes at both corners, and all four lanes measure within 8 cycles on
the RTL and on the final netlists. The RTL is frozen.

The project's own checks pass on the final layouts and netlists: flat timing, clock balance and SRAM
clocks, clock-tree slew, partition utilization, scan shift through all nine chains at both levels, the
four-state reset simulation, the lane latency test and the floorplan check.

Open:

- These figures come from the sign-off runs on one layout, not yet from one uninterrupted `make signoff`
  run from a clean checkout, which is the project's definition of signed off. The partition's and the
  top's stage rules were each exercised from clean in CI's flow through placement and in the rebuilds
  recorded in runs/.
- The partition's IR drop (0.083%) is fed over all its TopMetal1 pins, the command's default, not at the
  points where the top's TopMetal2 straps cross them. Its margin to the 2% share is large, but the feed
  points are not modelled.
- The top's placed utilization is not held to a target by the floorplan check, only the partition's.
- Mutant survivors in control logic (3 of 20 at each level) are listed in doc/verification.rst.
- The partition reads 60.3% utilization when routed against the 56% that set its outline, because the
  clock tree, repair and port buffers come after the floorplan.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model, the testbench, the partition's flow through placement with its floorplan check and
equivalence proof, the early sign-off of both levels, and the lane latency test. `make signoff` rebuilds every
level from a clean checkout to GDS and runs the sign-off command on each.

The project needs the `signoff` command, which is its sign-off, and the tools that tools/README.rst lists with
their versions and the steps they run, besides OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator. Build
results go to build/, which is best made a link to a folder outside the checkout.

## Documents

| Page | Content |
|---|---|
| doc/specification.rst | the plan: levels, units, cycle counts, clocks, lanes and ring |
| doc/interface.rst | ports, registers, arithmetic, ordering rules and resets, to verify from |
| doc/timing.rst | constraints by mode, port budgets and exceptions |
| doc/floorplan.rst, doc/floorplan_top.rst | floorplans, bus plan, power grid and clock tree |
| doc/verification.rst | testbench runs and what they cover |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/integration.rst | notes for the chip integrator |
| runs/ | the table of layout runs and a record of each run that decided something |
