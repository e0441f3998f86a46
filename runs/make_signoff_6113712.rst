Whole make signoff, release 1.3
===============================

The uninterrupted ``make signoff`` of release 1.3 ran from a clean clone of commit 6113712 with an empty
build folder and the default of four threads, in 3,980 s. It built release 1.2's two levels, then the
release 1.3 ECO of the top, and ran the sign-off command on all three. Its layouts are the same, DEF for
DEF, as those of the working build on which the records were written (partition da6853a91632, top
f397ce629e6d, ECO top eb3ecf46458d), and release 1.2's are those of its own release run at commit 5a1f376.

::

  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- eco_layout passed
  --- signoff_top_eco passed: SIGNOFF PASS sdf_top_eco: 32 passed; not applicable: rebuilt, faults
  --- class_table FAILED
  ...
  --- eco_class_table FAILED
  37 passed, 2 failed, wall time 3980 s, commit 6113712

All three pass the sign-off command under the locked limits with their goals and the record check;
``sdf_top_eco`` adds the frozen check and its own goals of no cell added, removed, resized or moved. Both
failed steps are the class table, once on release 1.2's layouts and once with the ECO's top, and both
report the partition's power miss of release 1.2 alone. With the ECO's top the table reads::

  sdf_part power (mW), baseline 11.6579 + spare and decap 11.8601 11.7209  missed
  sdf_top power (mW), baseline 7.7832 + spare and decap    5.7278  7.8117     met
  sdf_top power (mW), baseline 6.5000 + spare and decap    5.7278  6.5285     met
  design power (mW), baseline 54.4147 + spare and decap   53.1681 54.6954     met
  design standard cells                                    93,256  95,000     met
  sdf_top power at the window 5.728 mW, release 1.2 5.726 mW, tolerance 0.050 mW: met

The changed masks of the ECO against release 1.2 (``make changed-masks``)::

  Metal2.drawing  10/0  297 polygons, 167.1205 um2 within (7187.895,202.715;7455.945,440.68)
  Via1.drawing    19/0  111 polygons, 2.9308 um2 within (7191.745,221.245;7443.455,437.315)
  Via2.drawing    29/0  347 polygons, 12.4355 um2 within (7187.905,202.765;7455.935,437.315)
  Metal3.drawing  30/0  236 polygons, 1009.5936 um2 within (7187.855,202.755;7455.985,440.265)
  Via3.drawing    49/0  184 polygons, 6.6424 um2 within (7198.465,202.765;7444.415,440.255)
  Metal4.drawing  50/0  91 polygons, 383.9530 um2 within (7198.46,203.005;7444.42,440.305)
  PASS: changed layers Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing

The directed rebase test (``make test-epoch-rebase``)::

  rtl_1p2: expected FAIL, seen FAIL, epoch mismatch: 11742 of 11742 singles rebuilt to a wrong extended epoch
  rtl_eco: expected PASS, seen PASS
  netlist_1p2: expected FAIL, seen FAIL, epoch mismatch: 11742 of 11742 singles rebuilt to a wrong extended epoch
  netlist_eco: expected PASS, seen PASS

========================================  ============  ===========  ===============
Figure                                    ``sdf_part``  ``sdf_top``  ``sdf_top_eco``
========================================  ============  ===========  ===============
Setup slack, slow corner (ns)             +0.150        +0.856       +0.376
Hold slack, fast corner (ns)              +0.048        +0.102       +0.102
Static IR drop, window                    0.053 %       0.174 %      0.174 %
Power, typical, window (mW)               11.860        53.166       53.168
Top's own cells, window (mW)                            5.726        5.728
Coverage, lines and branches              100 %         100 %        100 %
Mutants caught, all and control           27, 19        27, 17       27, 17
Cells added, removed, resized, moved                                 0, 0, 0, 0
Nets routed again                                                    73
========================================  ============  ===========  ===============

The top's power is sign-off's figure for the whole macro, each partition counted with its own run. With the
ECO's top, flat timing on the corner extractions met setup by +0.228 ns (func, slow) and hold by +0.048 ns
(func, fast), as on release 1.2, and capture the same. The clock report read every neighbour offset within
0.036 ns at both corners, the clock slew kept its least margin to the forwarded clocks' limit, 0.057 ns at
the slow corner and 0.027 ns at the fast in both modes, as on release 1.2, the scan shift passed through all nine chains with no bit wrong, the four-state reset
simulation passed, and lane latency on the final netlists was 7, 6, 5 and 4 cycles. The new paths through the
spare cells met setup by +0.376 ns and hold by +0.173 ns (``make eco-paths``), and the sets left whole cover
the top region within 415.6 um (``make eco-spares``). Current density stayed at 8.74 % and 12.13 % of the
limit.

CI (``.ci/run``, a clean clone of commit aa89581, which adds tool notes to this run's commit, HOME unset)
passed 19 of 19 steps in 33 minutes, the ECO's bench on the patched RTL and the directed rebase run among
them.

The release bars were run on the working build, whose DEFs are those of this run, with
``signoff run signoff/sdf_top_eco.toml --release --out build/release/sdf_top_eco``::

  SIGNOFF PASS sdf_top_eco: 32 passed; not applicable: rebuilt, faults

The power of the ECO's top at the slow and fast corners (``make power-corners``) was not run, and the
release bars of ``sdf_part`` and ``sdf_top`` were not run again, since their layouts and configurations are
those of release 1.2, whose bars passed.
