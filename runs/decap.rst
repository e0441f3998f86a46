Decoupling capacitance, release 1.2
===================================

Release 1.1 fills its rows with plain fill cells only, because decap placed as fill after routing broke
the kit's Metal1 spacing rule (M1.b). This change places the kit's decap cells before detailed routing
instead, FIXED and clear of the cells that the steps after routing change, and fails those steps if a
decap cell moves (Kernite-SDF specification, section Decoupling capacitance). The layouts were built in a
build folder that held the synthesized netlists and the partition views of release 1.1, on the working
tree of this change over commit 5680826, so both levels start from the same netlists as release 1.1, and
the top reads the release 1.1 views of the partition.

Cause and fix
-------------

The kit's decap cells are CORE SPACER, so the legalizer takes them for fill and may shift them when the
partition's repair after routing or the top's clock trim legalizes a new or resized cell. A decap that
moves lands on Metal1 that the router has already laid. The hook before detailed routing therefore places
each decap FIXED, writes a record of its name, master and place, and writes the report that the route
stage copies as ``route/decap.rpt``. The post-route scripts compare the layout with the record once after
detailed routing and once after their own legalization, and the route stage compares the filled layout
again. A site near the cells that those steps touch takes no decap: within 40 um of an SRAM in the
partition and within 30 um of the clock ladder at the top (Kernite-SDF partition floorplan and Top-level
floorplan, sections Decap).

The capacitance of the two cells comes from this deck, run with the kit's ``.spiceinit`` beside it and
``PDK=ihp-sg13g2`` (ngspice 45):

.. code-block:: spice

   * Supply capacitance of sg13g2_decap_4 and sg13g2_decap_8 at 1.2 V, typical models
   .lib cornerMOSlv.lib mos_tt
   .include sg13g2_stdcell.spice
   vdd4 vdd4 0 dc 1.2 ac 1
   vdd8 vdd8 0 dc 1.2 ac 1
   x4 vdd4 0 sg13g2_decap_4
   x8 vdd8 0 sg13g2_decap_8
   .temp 25
   .control
   ac lin 1 10meg 10meg
   let c4 = -imag(i(vdd4)) / (2 * pi * 10e6)
   let c8 = -imag(i(vdd8)) / (2 * pi * 10e6)
   print c4 c8
   op
   print i(vdd4) i(vdd8)
   .endc
   .end

==============================  ============  ============  =================  =================
Corner                          decap_4 (fF)  decap_8 (fF)  decap_4 leak (nA)  decap_8 leak (nA)
==============================  ============  ============  =================  =================
typical, 1.2 V, 25 C            17.92         35.47         0.33               0.67
slow, 1.08 V, 125 C             17.07         33.77         0.09               0.19
fast, 1.32 V, -40 C             18.62         36.87         1.11               2.26
==============================  ============  ============  =================  =================

Runs
----

======================================================================================  ===========
Command                                                                                 Wall time
======================================================================================  ===========
``make final-part NUM_CORES=4``                                                         2 min 39 s
``make final-top NUM_CORES=4 -o build/sdf_part/views/sdf_part.lef``                     1 min 14 s
``signoff run signoff/sdf_part.toml --only routing,placement,drc -j 4 --out ...``       15 min 11 s
``signoff run signoff/sdf_top.toml --only routing,placement,drc -j 4 --out ...``        131 min 10 s
``make place-top check-floorplan check-floorplan-top``, on the new placements           under 1 min
``make -f Makefile -f tests/decap.mk test-decap``                                       51 s
======================================================================================  ===========

The top was run with ``-o`` on the partition's abstract, so that make kept the release 1.1 views and
did not rebuild them from the new partition, and with the clock table of the release 1.1 partition
(``partition_clock.txt``) copied into the build, since the new partition has no sign-off extraction of
its own yet. The top's final GDS merges the new partition GDS, with its decap.

Report lines
------------

The partition's ``route/decap.rpt``::

   Cell                  Count    Sites    fF a cell  Capacitance, pF
   sg13g2_decap_8        31291   219037         35.5           1110.8
   sg13g2_decap_4         2973    11892         17.9             53.2
   total                 34264   230929                        1164.0

   Capacitance per rail (VDD to VSS): 1164.0 pF

   Free sites in the rows *
     before the decap                                       282169
     taken by decap                                         230929
     kept free in the reserve                                40975
     left free outside the reserve (runs too short)          10265
     free after the decap, for the repair and fill           51240

The partition's routing log::

   [INFO FLW-0989] Placed 34264 decap cells, 1164.0 pF, in 230929 of 282169 free sites; 40975 sites kept free in the reserve.
   [INFO FLW-0983] All 34264 decap cells stand as placed after detailed routing.
   [INFO RSZ-0039] Resized 19 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 22 nets.
   max displacement            0.0 u
   [INFO FLW-0960] Routing 58 nets again after the electrical repair.
   [INFO FLW-0983] All 34264 decap cells stand as placed after the electrical repair.

The top's ``route/decap.rpt`` and routing log::

   sg13g2_decap_8        12554    87878         35.5            445.7
   sg13g2_decap_4         2134     8536         17.9             38.2
   total                 14688    96414                         483.9
     kept free in the reserve                                  200
   [INFO FLW-0983] All 14688 decap cells stand as placed after detailed routing.
   [INFO FLW-0921] Level offsets after routing again, each against its west neighbour (ns): slow u_part1 -0.001,
     u_part2 +0.014, u_part3 +0.031, top -0.018; fast u_part1 -0.019, u_part2 -0.010, u_part3 -0.026, top +0.031.
   [INFO FLW-0983] All 14688 decap cells stand as placed after the clock trim.

Both ``route/decap_check.log`` files end with ``All ... decap cells stand as placed after fill``.

Before and after
----------------

The release 1.1 figures are those of its ``make signoff`` build (commit ebfe69a). Router markers are the
detailed router's counts, pass by pass, and Metal1 markers those of every pass.

============================================  ==================  ==================  ==================  ==================
Figure                                        ``sdf_part`` 1.1    ``sdf_part`` 1.2    ``sdf_top`` 1.1     ``sdf_top`` 1.2
============================================  ==================  ==================  ==================  ==================
Decap cells                                   none                34,264              none                14,688
Decap between VDD and VSS                     none                1,164.0 pF          none                483.9 pF
Fill sites after routing                      282,031             51,102              123,763             27,349
Router markers, first pass to last            2,309 to 0          the same            848 to 1            the same
Metal1 markers of the router                  0                   0                   0                   0
Repair after routing                          19 resized, 36      the same, same      trim of 14 cells,   the same, same
                                              buffers, 58 nets    places              43.9 um moved       moves
Setup WNS after routing, slow                 +0.174 ns           +0.174 ns           +0.855 ns           +0.854 ns
Hold WNS after routing, fast                  +0.029 ns           +0.029 ns           +0.073 ns           +0.072 ns
Utilization after routing                     60.4 %              60.4 %              63.5 % of region    63.5 % of region
Sign-off placement, routing, DRC              pass                pass                pass                pass, pass, error
============================================  ==================  ==================  ==================  ==================

Every standard cell other than fill and decap has the same name, master and place in both releases at
both levels. The DRC deck found no marker on the partition, its rule M1.b included. Its GDS holds 68,528
more Activ shapes than in release 1.1, two for each decap cell, so the deck saw the cells. The utilization
checks on the new placements read as before: 58.1 % in the partition's floorplan check, and 11,782 cells
with 311,968 um2 (59.9 %) in the top region in the top's floorplan check and placement checks.

DRC of the top
--------------

The top's sign-off passed placement (3 of 3) and routing (6 of 6, no violation), and ended its DRC in an
error::

   ERROR drc          2 of 3 items passed, 7869 s
           error run: klayout exited with -9: no output; see .../signoff_decap_top/drc/extra0.log
   SIGNOFF FAIL sdf_top (not signed off): 2 passed; failed: drc

In release 1.1 the top's DRC left the partitions as black boxes, because a passing sign-off of the
partition lay in ``build/signoff/sdf_part``. This build holds only the partial run above, so the deck
read all four partitions inside the top, and its six extra rule sets ran flat, one core each. They took
53 to 86 minutes where release 1.1 took 3 to 7, and needed up to 20 GB each. With four at once and other
work on the machine, the kernel's out-of-memory killer ended extra sets 0, 3 and 5. Sets 1, 2 and 4 ran
to the end with no marker. The main deck ran to the end over the whole chip in 37 minutes. Its front and
well parts found nothing, and its back part found 16,384 markers, all ``metal1_pin_Offgrid``, at 4,096
places in each partition. They all lie in the kit's SRAM layouts, which hold 1,024 Metal1 pin corners off
the 5 nm grid in each macro, and the partition's own sign-off leaves these macros as black boxes. No
marker lies in a decap cell or in the top region, and M1.b found nothing. In the top's ``make signoff``
the partition's sign-off comes first, so its DRC will again take the partitions as black boxes.

Tests
-----

``tests/decap.mk`` plants faults in copies of each level's routed database. The decap check passes the
copy as it is and fails the copies with a decap moved by one site, unfixed, swapped for ``sg13g2_fill_4``,
removed, or joined by a decap under another name, each with its own message. The utilization checks read
each level with fill and decap, without them, and with decap made a logic cell (CORE in the LEF, or in the
database for the top's placement checks):

=======================================  ====================  ==================
Check                                    Fill and decap, none  Decap as logic
=======================================  ====================  ==================
sign-off utilization of the partition    60.44 %               90.68 %
partition floorplan check                60.4 %                90.7 %
top floorplan check                      63.2 %                96.8 %
top placement checks                     63.2 %                96.8 %
=======================================  ====================  ==================

The partition gives 8 passed, 0 failed, and the top 8 passed, 0 failed.

Not checked
-----------

- The top's extra DRC sets 0, 3 and 5 did not finish, so the top has no complete DRC with decap.
- LVS, timing, the electrical limits, power and IR drop of sign-off were not run on these layouts. The
  flow's netlist leaves out every cell without signal pins, and the decap cells' transistors are in the
  GDS, so LVS must be seen to take them before release.
- ``make class-table`` counts every cell that is not ``sg13g2_fill_*``, so it would count the 151,744
  decap cells of the design against the target of 95,000 placed cells. It was not run.
- The partition's views and clock table were not written again from the new partition. Its clock tree
  and wires match release 1.1 within 1 ps at the stage reports, so the top was built on those of
  release 1.1.
- Dynamic IR drop, and the droop that the decap holds back, were not analysed.
