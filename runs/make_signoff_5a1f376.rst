Whole make signoff, commit 5a1f376
==================================

The uninterrupted ``make signoff`` of release 1.2 ran from a clean clone of commit 5a1f376 with an empty
build folder and the default of four threads, in 2,357 s. Its layouts are the same, DEF for DEF, as those
of the working build on which the records of both levels were written (partition da6853a91632, top
f397ce629e6d).

::

  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- class_table FAILED, last lines of build/signoff_logs/class_table.log:
  22 passed, 1 failed, wall time 2357 s, commit 5a1f376

Both levels pass the sign-off command under the locked limits with their outline goals, the record check
included. Of the own steps, every one passed but the class table, which reports the partition's power
target as missed::

  sdf_part power (mW), baseline 11.6579 + spare and decap 11.8601 11.7209  missed
  sdf_top power (mW), baseline 7.7832 + spare and decap    5.7255  7.8117     met
  sdf_top power (mW), baseline 6.5000 + spare and decap    5.7255  6.5285     met
  design power (mW), baseline 54.4147 + spare and decap   53.1658 54.6953     met
  design standard cells                                    93,256  95,000     met

The cause and the attempts are in the run record "Power at the steady window, release 1.2".

::

  CURRENT DENSITY PASS sdf_part: worst 8.74% of the limit, VDD Metal1 at (853.95, 650.16) to (854.21, 650.16)
  CURRENT DENSITY PASS sdf_top: worst 12.13% of the limit, VDD Metal1 at (6954.53, 657.72) to (6954.79, 657.72)

============================  ============  ===========  ========================================
Figure                        ``sdf_part``  ``sdf_top``  Release 1.1 (part, top or design)
============================  ============  ===========  ========================================
Setup slack, slow corner      +0.150 ns     +0.856 ns    +0.132 ns, +0.888 ns
Hold slack, fast corner       +0.048 ns     +0.102 ns    +0.062 ns, +0.097 ns
Static IR drop, window        0.053 %       0.174 %      0.050 %, 0.146 % (re-measured at the window)
Power, typical, window        11.860 mW     53.166 mW    11.658 mW, 54.415 mW (re-measured)
Top's own cells, window                     5.726 mW     7.783 mW
Die area (um2)                1,406,234     6,289,914    the same
Placed standard cells         19,753        14,244       19,668, 14,603
Mutants caught, all, control  27, 19        27, 17       27, 19 and 27, 17 (of 30 and 20)
============================  ============  ===========  ========================================

The top's power is sign-off's figure for the whole macro, each partition counted with its own run, and
its IR check loads each partition with that power. Flat timing on the corner extractions met setup by
+0.228 ns (func, slow) and hold by +0.048 ns (func, fast), and capture the same. The clock report read
every neighbour offset within 0.036 ns at both corners. Scan shift passed through all nine chains at both
levels, with the spare flip-flops on chains 0 to 7 (583 flip-flops a partition chain but chain 7's 581).

CI (``.ci/run``, a clean clone of the same commit, HOME unset) passed 17 of 17 steps in about 25 minutes,
and again at commit ca131c2, which adds documents only.

The release bars were run on the working build, whose DEFs are those of this run, with
``signoff run signoff/NAME.toml --release --out build/release/NAME`` for each level::

  SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
