Whole make signoff, commit ebfe69a
==================================

The first uninterrupted ``make signoff`` of release 1.1 ran from a clean clone of commit ebfe69a with an
empty build folder and the default of four threads, in 2,341 s. Its layouts are the same, DEF for DEF, as
those of the working build at eight threads on which the records of both levels were written.

::

  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  15 passed, 0 failed, wall time 2341 s, commit ebfe69a

Both levels pass the sign-off command under the locked limits with their outline goals, and every own step
passed on the same layouts: the class table with the power and cell targets, the hand-off set, the feed
point check, flat timing on the corner extractions, clock balance and SRAM clocks, clock-tree slew,
partition utilization, scan shift through all nine chains at both levels, the four-state reset
simulation, lane latency on the RTL and the final netlists (7, 6, 5 and 4 cycles), and the floorplan checks
of both levels.

============================  ============  ===========  ========================================
Figure                        ``sdf_part``  ``sdf_top``  Release 1.0 (part, top or design)
============================  ============  ===========  ========================================
Setup slack, slow corner      +0.132 ns     +0.888 ns    +0.146 ns, +1.462 ns
Hold slack, fast corner       +0.062 ns     +0.097 ns    +0.053 ns, +0.103 ns
Static IR drop                0.049 %       0.096 %      0.083 %, 0.247 %
Power, typical                4.596 mW      23.543 mW    19.92 mW, 86.90 mW
Die area (um2)                1,406,234     6,289,914    1,464,025, 6,541,286
Placed standard cells         19,668        14,603       23,467, 15,556
Mutants caught, all, control  27, 19        27, 17       29, 19 and 30, 18 (of 30 and 20)
============================  ============  ===========  ========================================

The top's power is sign-off's figure for the whole macro, each partition counted with its own run; the
top's own cells draw 5.160 mW.

Flat timing on the corner extractions met setup by +0.302 ns (func, slow) and hold by +0.062 ns (func,
fast). The clock report read every neighbour offset within 0.032 ns at both corners, and the SRAM clocks
0.139 to 0.314 ns ahead of their first read register at the slow corner. ``make class-table`` met all four
targets: 4.60 mW a partition, 5.16 mW for the top, 23.54 mW and 93,275 placed standard cells for the
design.

The release bars were run on the same build in the same checkout, ``signoff run signoff/NAME.toml
--release --out build/release/NAME`` for each level, and both gave SIGNOFF PASS with nothing open (30 and
31 checks passed).

==========================  ==========
Step                        ebfe69a
==========================  ==========
Layouts of both levels      5.6 min
``sdf_part`` sign-off       15.9 min
``sdf_top`` sign-off        15.3 min
Own steps                   2.2 min
==========================  ==========

Second run, commit ea85681
--------------------------

Commit ea85681 adds two own steps to ``make signoff``, the clock gate activity table and the directed
reset of an event in flight, and changes no design, constraint or flow file. Its uninterrupted ``make
signoff`` from a clean clone gave the same layouts, DEF for DEF, and passed every step::

  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  16 passed, 0 failed, wall time 2486 s, commit ea85681

Third run, commit 8a93459
-------------------------

Commit 8a93459 adds the directed test of a ring access around the end of a core reset as a further own
step, again with no design, constraint or flow file changed. Its clean ``make signoff`` gave the same
layouts and passed every step::

  17 passed, 0 failed, wall time 2539 s, commit 8a93459
