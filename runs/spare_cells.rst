Spare cells
===========

Release 1.2 puts spare sets at both levels for metal-only ECOs (Kernite-SDF specification, section Spare
cells). This record covers the build of the working tree on top of commit 5680826, with ``NUM_CORES=4``
for every run. The partition went through a whole layout and a part of sign-off, and the top through
placement on the views of that partition. Release 1.1 figures come from the build of its clean ``make
signoff`` (run record "Whole make signoff, commit ebfe69a").

=====================================================================  =======================================
Run                                                                    Result
=====================================================================  =======================================
``make place-part check-floorplan``                                    passed, 18 sets, coverage 282.5 um
``make final-part views-part`` (tree, global and detailed route)       passed, sign-off parasitics 3 of 3
``make test-check-floorplan``                                          placed passes, 11 of 11 faults fail
``make scan-shift-part``                                               SCAN SHIFT PASS, 9 chains
``make equivalence-part``                                              EQUIVALENT
``signoff run`` structure, equiv, crossings, constrained, clocks,      6 of 6 pass
placement
``signoff run`` slack, electrical                                      2 of 2 pass
``make place-top check-floorplan-top``                                 passed, 9 sets, coverage 279.3 um
``make test-check-floorplan-top``                                      placed passes, 21 of 21 faults fail
``make test-spare-hold``                                               fails at both levels as it should
=====================================================================  =======================================

The sign-off runs went to ``build/signoff_spare_part`` and ``build/signoff_spare_part_slack`` and read the
final DEF with SHA-256 45c826e0d26a.

What the first builds found
---------------------------

The spare clock gate first had GATE tied low and SCE on ``scan_en``, and the flip-flops' resets were tied
high. The flow's timer opened the gate with ``scan_en`` high, but sign-off's constrained check failed in
both modes with 82 unconstrained endpoints, every one a scan input behind a spare flip-flop. Sign-off's
timer holds the gate's output at 0 whenever GATE is 0, whatever SCE does, so it saw the spare flip-flops
unclocked in mode ``shift`` too, and in mode ``func`` their outputs were neither clocked nor constant. GATE
now takes ``scan_en`` as SCE does, which leaves the gate's behaviour as it was, and the resets take
``test_mode``, which clears the flip-flops in mode ``func``. The constrained check then passed 19 of 19
items, and the 8 tie-hi cells of a set went away. The review of the specification then found that
``test_mode`` releases the flip-flops in mode ``capture``, where they have no clock (design review,
R1.2-6), so the resets now take ``scan_en``, which clears them in ``func`` and ``capture`` alike. The runs
of this record used ``test_mode``.

The parasitics step of sign-off first failed on 248 nets with "no or partial parasitics". Each tie net
carried the name of its tie cell, and those nets lost their parasitics. The nets are now named apart
(``spare_3_low_net_0`` for the cell ``spare_3_low_0``), and the step passes.

The first placed top failed its placement checks on unconstrained scan pins of ``u_part0`` to ``u_part2``.
Four partition chains started or ended on a spare flip-flop, so the partition's timing views carried no
setup arcs on ``scan_in[4]`` and ``scan_in[5]`` and no output arcs on ``scan_fwd_out[0]``, ``[1]``,
``[4]`` and ``[5]``. The stitch of both levels now keeps spare flip-flops off both ends of a chain.

With 50 um allowed for a set's spread the partition has 18 sets. At 40 um it had 16, and the coverage read
294.2 um after detailed placement, too close to the 300 um.

Report lines
------------

From ``build/sdf_part/place/spares.rpt`` and the floorplan checks::

    coverage 282.5 um over 507596 sites of the bands, worst at (847.44, 614.25) um
    utilization 59.4 %, of which spare cells 1.33 % (18452 um2)
    spare sets: 18, 18 complete
    spare coverage 282.5 um over 507596 sites of the bands
    check_floorplan: all targets met

    top region: 12157 cells, 320075 um2 in 520931 um2 of rows (520931 planned), utilization 61.4 %, of which spare cells 1.77 % (9226 um2)
    spare sets: 9, 9 complete
    spare coverage 279.3 um over 285798 sites of the top region
    check_floorplan_top: all targets met

From the placement and the tie grouping of the partition::

    [INFO FLW-0983] Spare cells: 18 sets, 1080 cells with 198 tie cells, 18452 um2, 2.00 % of the areas' rows.
    [INFO FLW-0984] Spare sets: cells up to 39.9 um from their set centre, ties up to 57.1 um from their loads.
    [INFO FLW-0972] Shared tie cells: worst distance 70.5 um, star wire 337.6 um, 0.099 pF estimated.
    228 of 243 ends behind the closed spare clock gates in mode func are timed with scan_en high

The last line comes from a planted fault, a spare gate with its CLK taken off ``core_clk``, whose 15 ends
stayed untimed and failed the check. The unplanted layout times all 243.

From sign-off::

    PASS  constrained  19 of 19 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 10 s
    figures: period_ns=8.51 setup_slack_ns=0.11935 hold_slack_ns=0.053672

Before and after
----------------

The partition keeps all 1,080 spare cells with their masters from placement to the final layout, so
repair and buffer removal left them alone. Setup is read at the slow corner and hold at the fast corner.

==========================================  ===================  ===================
Partition                                   Release 1.1          With spares
==========================================  ===================  ===================
Standard cells placed                       16,540               17,698
Utilization placed (spares)                 58.1 %               59.4 % (1.33 %)
Worst slack placed, slow                    -0.119 ns            -0.113 ns
``core_clk`` tree sinks, buffers            4,522, 1,415         4,666, 1,419
Tree latency, skew                          2.16 to 2.31 ns,     2.39 to 2.58 ns,
                                            151 ps               190 ps
Clock tree stage setup, hold                +0.220, +0.054 ns    +0.236, +0.077 ns
Global route setup, hold                    +0.220, +0.050 ns    +0.224, +0.092 ns
Global route overflow                       2 tracks             0
Global route slew, capacitance misses       0, 1                 8, 1
Detailed route setup, hold                  +0.174, +0.029 ns    +0.161, +0.052 ns
Standard cells, final                       19,672               20,870
Cell area, final                            436,182 um2          456,704 um2
Utilization routed                          60.4 %               61.9 %
Sign-off setup, hold                        +0.132, +0.062 ns    +0.119, +0.054 ns
Chains 0 to 7, chain 8                      565 (563), 89        583 (581), 89
==========================================  ===================  ===================

=====================================  ===================  ===================
Top, placed                            Release 1.1          With spares
=====================================  ===================  ===================
Standard cells placed                  12,625               13,000
Top region cells, area                 11,782, 311,968 um2  12,157, 320,075 um2
Top region utilization (spares)        59.9 %               61.4 % (1.77 %)
Top flip-flops on chains 0 to 7        459 or 460           468 or 469
Setup WNS, slow, mode func             +0.92 ns             +1.445 ns
=====================================  ===================  ===================

The eight slew misses and the one capacitance miss at global route are on functional nets, the SRAM
write data of both blocks (up to 1.87 ns against 0.60 ns at ``A_DIN[63]`` of block 1's flood map) and the
register ``u_blk1.u_lookup.data_energy[1]``, on the estimate from the global routes. The repair after detailed routing cleared them, and sign-off's electrical check passed. An
earlier build with 17 sets and other ties gave a tree of 2.10 to 2.24 ns and 138 ps, so the latency
moves with the placement by more than the spares add. The builder counts the 190 ps as skew on
purpose within its bound, and sign-off's clock check passed.

Open and unchecked
------------------

- The design now places about 98,400 standard cells, against the release target of 95,000 that ``make
  class-table`` checks (1,198 more per partition and 375 more at the top). The class table was not run,
  since the top has no final layout.
- The partition's cell area at sign-off is 4.7 % over the figure in runs/signoff.csv, so sign-off's record
  check fails until the record follows the new layout.
- The top was built only through placement. Its clock tree, the ladder trim against the new partition
  insertion, routing, ``make scan-shift-top``, flat timing, the clock report and power were not run.
- The whole partition sign-off was not run, only the eight checks above and the parasitics step.
- ``dont_touch`` of the spare gates and ties is checked on the database by the placement checks (``make
  test-spare-hold``), since the DEF carries none. That test is not part of ``make ci``.
- In mode ``func`` the flow's own timer leaves the 243 scan ends behind the spare flip-flops untimed. The
  placement checks time them with ``scan_en`` high, and sign-off sees the cleared flip-flops as constant.
- The partition's spare ties reach loads up to 57 um away, past the 50 um of the SRAM pin groups and
  within the 70 um per load that the tie budget allows.
