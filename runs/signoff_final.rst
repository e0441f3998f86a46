Sign-off of the final layouts
=============================

These are the whole runs of ``signoff run signoff/NAME.toml --record`` on the layouts built from commit
03b6866, whose layout inputs are unchanged at be7390d, where the runs were made. Their figures stand in
runs/signoff.csv.

Partition
---------

``sdf_part`` passes every check::

  PASS  drc          3 of 3 items passed, 1267 s
  PASS  lvs          11 of 11 items passed, 368 s
  PASS  slack        36 of 36 items passed, 246 s
  PASS  electrical   19 of 19 items passed, 246 s
  PASS  ir           2 of 2 items passed, 899 s
  PASS  gatesim      14 of 14 items passed, 1145 s
  PASS  mutants      2 of 2 items passed, 1225 s
  SIGNOFF PASS sdf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=========================  ==================================================================
Figure                     Value
=========================  ==================================================================
Setup slack                +0.146 ns (func and shift, slow corner, maximum RC)
Hold slack                 +0.053 ns (fast corner, minimum RC)
Clock skew, port skew      0.279 ns, 0.090 ns
Static IR drop             0.083% (limit 2%)
Power, workload            19.9 mW at the typical corner
Utilization                60.3%
Logic cells                16,101
Coverage                   lines 466 of 466, branches 242 of 242
Mutants                    29 of 30 over all modules, 17 of 20 in control logic
=========================  ==================================================================

The surviving mutants are listed in the verification page. They are a reset-bypass select held by
``test_mode`` (functional mode holds it at 0), an SRAM enable under its synchronous reset, the block
select of a read-back register, and a crossing register without reset.

The partition's IR drop is computed with the partition fed over the whole of its TopMetal1 supply pins, the
sign-off command's default. At the top, the partition is fed only where the top's TopMetal2 straps cross
those pins, which this run does not model. The top's own run counts the drop of its grid.

Top
---

``sdf_top`` passes every check, with the partition's passing run as its ``levels`` item::

  PASS  electrical   19 of 19 items passed, 70 s
  PASS  slack        42 of 42 items passed, 70 s
  PASS  lvs          10 of 10 items passed, 352 s
  PASS  ir           2 of 2 items passed, 399 s
  PASS  gatesim      14 of 14 items passed, 422 s
  PASS  drc          3 of 3 items passed, 710 s
  PASS  mutants      2 of 2 items passed, 759 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS sdf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================  ==================================================================
Figure                     Value
=========================  ==================================================================
Setup slack                +1.185 ns (slow corner, the top's own paths, partitions by their views)
Hold slack                 +0.115 ns (fast corner)
Clock skew, port skew      0.070 ns, 0.030 ns
Static IR drop             0.247% of the top's grid (limit 1%)
Power, workload            86.8 mW at the typical corner, partitions included
Logic cells                10,140 of the top, 74,544 over all levels
Coverage                   lines 617 of 617, branches 318 of 318
Mutants                    30 of 30 over all modules, 17 of 20 in control logic
=========================  ==================================================================

The top's timing reads the partitions by their timing views, so paths inside a partition are not in it.
Flat timing across both levels (runs/flat_timing.rst) covers them.
