Whole make signoff, commit 8e314db
==================================

The third uninterrupted ``make signoff`` ran from a clean clone of commit 8e314db with an empty build
folder, in 1,784 s. Against commit 9b95e62 it carries the refreshed record of the top, the testbench with
the interface's exact rules (runs timing and shift added), the documents and the pictures. No layout
input changed, and the layouts came out the same, DEF for DEF.

::

  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  14 passed, 0 failed, wall time 1784 s, commit 8e314db

Both levels pass the sign-off command under the locked limits with their outline goals, and every own
step passed on the same layouts: the hand-off set, the feed point check, flat timing on the corner
extractions, clock balance and SRAM clocks, clock-tree slew, partition utilization, scan shift through
all nine chains at both levels, the four-state reset simulation, lane latency on the RTL and the final
netlists (7, 6, 5 and 4 cycles), and the floorplan checks of both levels. The figures are in the run
record "Sign-off of the final layouts".

==========================  ==========  ==========  ==========
Step                        3407dae     9b95e62     8e314db
==========================  ==========  ==========  ==========
Layouts of both levels      3.7 min     4.3 min     4.2 min
``sdf_part`` sign-off       15.3 min    14.5 min    12.9 min
``sdf_top`` sign-off        13.5 min    12.8 min    11.4 min
Own steps                   1.3 min     1.7 min     1.3 min
==========================  ==========  ==========  ==========

The times are those of the step logs. The sign-off runs share the machine with other work, so they vary
by a few minutes from run to run.
