Sign-off of the final layouts
=============================

These are the sign-off runs of the whole ``make signoff`` from a clean checkout of commit 8e314db, which
rebuilt both levels from the committed files with an empty build folder and took 1,784 s. Its layouts are
the same, DEF for DEF, as those of commit 9b95e62, and its figures stand in runs/signoff.csv. The release
runs (``--release``) of the same layouts follow at the end.

Partition
---------

``sdf_part`` passes every check::

  PASS  slack        36 of 36 items passed, 44 s
  PASS  electrical   19 of 19 items passed, 42 s
  PASS  clocks       16 of 16 items passed, 115 s
  PASS  routing      6 of 6 items passed, 161 s
  PASS  lvs          11 of 11 items passed, 235 s
  PASS  ir           2 of 2 items passed, 418 s
        note: static, with ideal supplies: VDD at the 483 points of power.sources; VSS at the 483 points of power.sources
  PASS  mutants      2 of 2 items passed, 451 s
  PASS  gatesim      18 of 18 items passed, 550 s
  PASS  drc          3 of 3 items passed, 770 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================  ==================================================================
Figure                     Value
=========================  ==================================================================
Setup slack                +0.146 ns (func and shift, slow corner, maximum RC)
Hold slack                 +0.053 ns (fast corner, minimum RC)
Clock skew, port skew      0.279 ns, 0.090 ns
Static IR drop             0.083% (0.99 mV) at the 483 feed points per net (limit 2%)
Power, workload            19.9 mW at the typical corner
Die area                   1,464,025 um2 (goal at most 1,464,100)
Utilization                60.3%
Placed cells               23,467 and 4 SRAMs
Coverage                   100% of lines and branches
Mutants                    29 of 30 over all modules, 19 of 20 in control logic
DRC, router markers        0, 0
=========================  ==================================================================

Top
---

``sdf_top`` passes every check, and its levels item takes the partition's passing run::

  PASS  slack        42 of 42 items passed, 64 s
  PASS  electrical   19 of 19 items passed, 64 s
  PASS  clocks       16 of 16 items passed, 206 s
  PASS  routing      6 of 6 items passed, 288 s
  PASS  ir           2 of 2 items passed, 348 s
        note: static, with ideal supplies: VDD over its 42 pin shapes on TopMetal2; VSS over its 42 pin shapes on TopMetal2
  PASS  lvs          10 of 10 items passed, 361 s
  PASS  gatesim      18 of 18 items passed, 364 s
  PASS  mutants      2 of 2 items passed, 555 s
  PASS  drc          3 of 3 items passed, 680 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults

=========================  ==================================================================
Figure                     Value
=========================  ==================================================================
Setup slack                +1.462 ns (slow corner, maximum RC)
Hold slack                 +0.103 ns (fast corner, minimum RC)
Clock skew, port skew      0.116 ns, 0.036 ns
Static IR drop             0.247% (2.96 mV), fed at the strap ends (limit 1%)
Power, workload            86.9 mW at the typical corner, the partitions included
Die area                   6,541,286 um2 (goal at most 6,541,300)
Placed cells               15,556, and 109,424 and 16 SRAMs for the design
Logic cells, all levels    74,555
Coverage                   100% of lines and branches
Mutants                    30 of 30 over all modules, 18 of 20 in control logic
DRC, router markers        0, 0
=========================  ==================================================================

The partition's paths are timed by its views at the top, so the top's slack leaves out paths inside a
partition. Flat timing across both levels covers them: in the same run it met setup by +0.375 ns and hold
by +0.054 ns, with each level's extraction at its RC corner (run record "Flat timing across both levels").

Release runs
------------

Right after the whole run, ``signoff run signoff/NAME.toml --release`` ran on the same build for both
levels, each with its own output folder, at the same time. Both passed with nothing open::

  SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults

Their reports carry ``release: true`` and no check left out, and their slacks equal those above
(+0.146 and +0.053 ns, +1.462 and +0.103 ns).
