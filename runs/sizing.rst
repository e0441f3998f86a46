First synthesis and the FIFO depth
==================================

We counted cells at the first synthesis of the whole RTL, at the slow corner with every register kept
(``make synth-depths`` for the partition, ``make synth-top`` for the top's own logic). Logic cells are all
cells less SRAMs, buffers and ties. The specification estimates about 17,000 cells per partition and 10,000
for the top's own logic, and lets ``FIFO_DEPTH`` range from 2 to 8.

============  ======  =========  =======  ============  ======================
Level         Depth   All cells  Flops    Logic cells   Area without SRAMs
============  ======  =========  =======  ============  ======================
``sdf_part``  2       15,176     3,627    14,437        284,447 um2
``sdf_part``  4       15,887     3,955    15,057        304,902 um2
``sdf_part``  8       16,989     4,607    16,101        342,359 um2
``sdf_top``   .       10,897     3,752    10,189        top logic only
============  ======  =========  =======  ============  ======================

Depth 8 comes nearest the estimate, so ``FIFO_DEPTH`` is 8. The partition then stays 900 logic cells
(5%) under the 17,000 estimate. Each FIFO entry costs about 80 flip-flops and the two blocks hold all of
them, so no depth in the allowed range gets closer. Nothing was added or cut to reach the figure. With the
depth chosen, the whole design has 4 x 16,101 + 10,189 = 74,593 logic cells, or 78,853 with buffers and
ties, against the plan's 78,000.

The larger FIFO made the partition taller than the plan's first guess of 720 um. At 56% the core is 226 rows
(861.84 um) high, with 100 rows in band A. The area column shows why: the flip-flops are about two thirds
of the logic area.

The locked limits plan 34,000 cells for a partition and 20,000 for the top, twice the specification's
estimates, so their 1.5 times ceiling on synthesized cells is loose against the specification. The figures
above are held to the specification's estimates by this record rather than by the sign-off size check.

The top's count is from the synthesis after the feeder's check register was added. The first top
synthesis gave 10,370 cells.
