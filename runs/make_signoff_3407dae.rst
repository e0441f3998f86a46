First whole make signoff, commit 3407dae
========================================

The first uninterrupted ``make signoff`` ran from a clean clone of commit 3407dae (the layouts of the
frozen RTL, the locked limits with their outline goals) with an empty build folder. It took 2,024 s:
the layouts of both levels about 4 minutes, the partition's sign-off 15 minutes, the top's 13.5 minutes
and the own scripts the rest.

What failed
-----------

Two steps failed, and one caused the other. In the partition's run the mutants check could not start
its bench::

  ERROR mutants      0 of 1 items passed, 86 s
        error run: the bench did not start: prlimit: failed to execute
        .../signoff/sdf_part/mutants/bench0/test=drops.sh: Text file busy

The sign-off command writes each bench script and starts it at once. "Text file busy" means the kernel
found the script still open for writing when it was started, which happens when another thread of the
same process forks in that moment. Nothing of the design is involved: the same check passed on the same
RTL and bench in the previous sign-off run (29 of 30 and 17 of 20 mutants), and the top's mutants check
of this run passed. The top then failed only its levels check, since that needs the partition's run to
say PASS::

  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL sdf_top (not signed off): 30 passed; failed: levels

Every other check of both levels passed, the goals on die area included (1,464,025 um2 against
1,464,100 and 6,541,286 um2 against 6,541,300), and so did the record check at the top. All nine own
scripts passed.

================  =============  =============
Figure            ``sdf_part``   ``sdf_top``
================  =============  =============
Setup slack       +0.146 ns      +1.185 ns
Hold slack        +0.053 ns      +0.115 ns
Static IR drop    0.083%         0.247%
Workload power    19.9 mW        86.8 mW
================  =============  =============

Since the fault lies in the command, the run is not repeated for it alone. The next whole run carries
the changes of this session, and if the same fault returns it will be listed as a tool fault.

Not covered
-----------

The run read the partition's IR drop with the command's default feed over all TopMetal1 pins, and flat
timing with nominal parasitics at both corners. Both are replaced in the next run.
