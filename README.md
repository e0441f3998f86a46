# Kernite-SDF

Kernite-SDF is the singles decoder and coincidence feeder of a PET/MRI insert readout ASIC, in IHP SG13G2 at
117.5 MHz. Eight detector blocks deliver raw events (four corner amplitudes and a 32-bit timestamp). A pipeline
per block subtracts baselines, sums the energy, divides the two Anger ratios down to 64 position bins each,
looks the bin up in a flood map to find the crystal, and corrects energy and time per crystal. The eight
streams are merged, oldest first, into one 64-bit singles stream with epoch markers. A 25 MHz register ring
loads the baselines, flood maps and tables. The design is four identical hardened partitions (`sdf_part`,
two blocks and four SRAMs each) in a row, and a top (`sdf_top`) at the east end.

![Routed top, 7.52 x 0.87 mm, partitions u_part0 to u_part3 and the top region at the east end](doc/sdf_top.png)

## Targets and results

Every figure comes from one uninterrupted `make signoff` from a clean checkout of commit 8e314db (run record
"Whole make signoff, commit 8e314db"), in which both levels give SIGNOFF PASS and every own script passes.
Setup is read at the slow corner (1.08 V, 125 C, maximum RC) and hold at the fast corner (minimum RC), both
with 5% OCV and the specification's uncertainties.

| Target | Specification | `sdf_part` | `sdf_top` | Run |
|---|---|---|---|---|
| Core clock, setup | 8.51 ns | +0.146 ns | +1.462 ns | sign-off slack |
| Hold, fast corner | 50 ps uncertainty | +0.053 ns | +0.103 ns | sign-off slack |
| Flat timing, both levels | 8.51 ns, both modes | setup +0.375 ns, hold +0.054 ns | | `make flat-timing`, corner extractions |
| Ring clock | 25 MHz, asynchronous | met | met | sign-off slack, crossings |
| Modes | func and shift | both timed | both timed | sign-off slack |
| Block port input delay | 3.0 ns | 3.3 ns budget | 3.0 ns | sign-off sdc |
| Singles output delay | 3.4 ns | | 3.4 ns | sign-off sdc |
| Ring port delays | 20 ns | | 20 ns | sign-off sdc |
| Lane latency, each lane | 8 cycles at most | | 7, 6, 5, 4 (lanes 0 to 3, RTL and final netlists) | `make lane-latency`, `lane-latency-netlist` |
| Sustained throughput | 995 singles per 1,000 cycles | | 1,000 | bench `test=workload` |
| Static IR drop | 3% per rail, 2% + 1% | 0.083% at its 483 feed points | 0.247%, 0.33% for both | sign-off ir |
| Outline | fixed at RTL freeze | 1,464,025 um2 (goal 1,464,100) | 6,541,286 um2 (goal 6,541,300) | sign-off goals |
| Partition utilization | 56% | 56% at the floorplan, 60.3% routed | | sign-off placement |
| Channels between partitions | 20 um at most | | 19.92 um | `make check-floorplan-top` |
| Cells, synthesised logic | about 17,000 a partition, 10,000 top | 16,101 | 10,151; 74,555 for the design | sign-off size |
| Cells as placed | about 78,000 and 16 SRAMs | 23,467 and 4 SRAMs | 15,556; 109,424 and 16 SRAMs for the design | sign-off placement |
| SRAM read data registered at once | clock no later than read registers | 0.14 to 0.20 ns earlier (slow) | | `make clock-report` |
| Clock balance across levels | one insertion delay | neighbours within 0.032 ns, both corners | | `make clock-report` |
| Power, workload | | 19.9 mW | 86.9 mW with partitions | sign-off power |
| Coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 29 of 30, 19 of 20 | 100% lines and branches, 30 of 30, 18 of 20 | sign-off coverage, mutants |

The placed counts hold every standard cell but fill. Sorted by instance name, a partition holds 15,992 synthesised cells, 1,093 clock
tree cells, 4,191 repair and port buffers, 906 hold buffers, 889 tie cells and 396 antenna diodes. The
design places 109,424 such cells, 40% over the specification's estimate of about 78,000. The synthesised
logic alone (74,555) lies within 5% of it, and the rest is buffering that timing, hold and the ports need.

## Status

Both levels are signed off. One uninterrupted `make signoff` from a clean checkout of commit 8e314db gave
SIGNOFF PASS for `sdf_part` and for `sdf_top` (whose `levels` item takes the partition's passing run) under
the locked limits with their outline goals, and every own script passed on the same layouts: the hand-off
set, the feed point check, flat timing on each level's corner extractions, clock balance and SRAM clocks,
clock-tree slew, partition utilization, scan shift through all nine chains at both levels, the four-state
reset simulation, lane latency on the RTL and the final netlists, and the floorplan checks of both levels.
The run took 1,784 s. Report excerpts are in the run record "Sign-off of the final layouts", and the layout
pictures of both levels are in doc/. The RTL is frozen.

Closed in this round of work:

- The partition's IR drop is computed at its real feed points, the 483 crossings per net of the top's
  TopMetal2 straps with its TopMetal1 pins, written by a script from the top's straps and checked by `make feed-points`.
- Views, flat timing, clock reports and the hand-off SPEF read the sign-off extractions at each RC corner.
  The top's clock ladder and tree delay were set again for them.
- The top's floorplan and scan check runs in CI, and was seen failing on 13 broken copies of the placed top.
- The interface page gives the overflow point, the block latency per lane, the core access edge of ring
  reads and writes, and the rule for a table write that meets a pipeline read. The testbench checks each
  one exactly, and the saturation of the `RATE` counters and a change of the epoch shift outside a reset
  have runs of their own.

Open:

- Two control mutants survive at each level. The verification page gives for each the argument why it
  cannot be seen at the ports under the interface's rules.
- The design places 109,424 standard cells and 16 SRAMs, 40% over the specification's estimate of about
  78,000. The synthesised logic (74,555) matches the estimate; the rest is clock tree, repair, hold and port
  buffering, ties and antenna diodes.
- The partition reads 60.3% utilization when routed against the 56% that set its outline, because the
  clock tree, repair and port buffers come after the floorplan.
- The tree delay trim at the top aims at offsets measured on two builds. A placement that moves the top's
  tree differently could leave the clock offsets outside 0.05 ns, which `make clock-report` would show.
- The locked limits plan 34,000 cells per partition and 20,000 for the top, twice the specification's
  estimates, so sign-off's size ceiling is looser than the specification. The project holds its counts to the
  estimates (run record "First synthesis and the FIFO depth").

## Release 1.0

Release 1.0 is the commit whose `make signoff` gave the figures above, 8e314db, with `signoff run
signoff/NAME.toml --release` passing at both levels with nothing open (SIGNOFF PASS for `sdf_part` with 30 checks and for `sdf_top` with 31, run record "Sign-off of the final layouts", section Release runs). It contains the
frozen RTL, the testbench and model, the constraints of both modes, the flow of both levels, the sign-off
configuration, the documents and the run records. `make handoff` builds the hand-off set from it: GDS, LEF,
Liberty at the slow, typical and fast corners, netlists, SPEF at maximum, nominal and minimum RC, and the
constraints of each mode, for `sdf_part` and `sdf_top` (Kernite-SDF integration notes, section Views).

Known weaknesses and unchecked items:

- Not measured: power at the slow and fast corners, flat timing at the typical corner, crosstalk, dynamic IR
  drop, current density, timing of scan capture, and fault coverage.
- The lane wires have port buffers and hold cells but no repeaters; the longest runs 1.5 mm on one
  `sg13g2_buf_4`, and the top's worst slew is 1.536 ns against its 2.412 ns limit.
- The one-edge-late window of a ring access in the chip rests on the structure and the feedthrough budget;
  no simulation with delays ran it.
- The `RATE` saturation run stays outside the sign-off set, so no mutant meets it. A change of the epoch
  shift is tested only with no single in flight, `GAP`, `WIN` and `ZERO` clears are checked by bounds, and
  a ring write that meets a pipeline read of a flood map word is not tested.
- The top's abstract gives the block port inputs gate area but no diode area, and its obstructions leave
  tracks over the macro open; the integration notes ask for a routing blockage over the whole outline.
- The GDS and SPEF of two builds of one commit differ only in their header dates.
- In the first whole run the sign-off command's mutants check could not start its bench (text file busy),
  a fault of the command that did not return in the later runs.

## Building and testing

The test command, which CI runs on every landing (about 20 minutes):

    make ci

It runs the model, the testbench with coverage and mutants, the lane latency and reset tests, the partition's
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
