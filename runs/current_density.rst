Current density of the supply grid, release 1.1
===============================================

The supply grids of both release 1.1 layouts were checked against the technology LEF's average DC
current limits with scripts/current_density.py, which reads the segment and via currents of sign-off's
static IR analysis (top-level floorplan, section Current density). Every segment and via is within its
limit at every load that was run. The worst is a Metal1 rail in the top region at 11 % of its limit, and
no via reaches 3 %.

Runs
----

All runs read the final DEFs of the clean ``make signoff`` of commit ebfe69a (partition DEF c09f0302c040,
top DEF 6650ade03114), the kit's standard-cell and SRAM LEFs and the partition's abstract. The IR outputs
were these:

==========================  ==========  ==============================================  ==============
Run                         Level       IR output                                       Power
==========================  ==========  ==============================================  ==============
Whole run                   sdf_part    sign-off of the clean ``make signoff``          4.596 mW
Whole run                   sdf_top     the same                                        23.54 mW
Steady window               sdf_part    ``--only power,ir`` over the steady window      11.658 mW
Steady window               sdf_top     the same, the partitions at 0 W                 7.783 mW
Steady window, loaded       sdf_top     again, each partition at 11.658 mW              54.415 mW
==========================  ==========  ==============================================  ==============

The top's window run counted each partition at 0 W. Its power report gives ``macro_power_mw`` 0.0, and
the IR script sets ``u_part0`` to ``u_part3`` to 0.0 W, so its straps carried only the top's own cells. A
whole sign-off run of the top takes each partition's power from the partition's own sign-off report under
build/signoff, which this ``--only`` run did not have beside it. We
ran the top's power and IR steps again on the same layout, from a copy of its window configuration with
``macro_mw.sdf_part = 11.658`` under ``[power]``::

    signoff run build/h_density/window_top/sdf_top_window.toml --only power,ir --out build/h_density/window_top/out
    PASS  power        4 of 4 items passed, 141 s
    PASS  ir           2 of 2 items passed, 175 s
    figures: power_mw=54.415

That run also gives the top's drop with its partitions loaded, 0.146 % (1.75 mV) on VDD and 0.144 % on
VSS, both at mid-height in ``u_part2``, against 0.091 % in the window run without them. The integration
notes take the top's current figures from the loaded run.

``make current-density`` ran on each set with its paths given on the command line, as
``make -f Makefile -f tests/current_density.mk``, since the include is not yet in the Makefile. Each level
takes about 8 s. The verdict lines were the same for the window and the loaded window::

    CURRENT DENSITY PASS sdf_part: worst 9.12% of the limit, VDD Metal1 at (780.60, 650.16) to (785.28, 650.16)
    CURRENT DENSITY PASS sdf_top: worst 10.96% of the limit, VDD Metal1 at (7454.92, 491.40) to (7455.18, 491.40)

and the whole run gave 8.98 % for ``sdf_part`` and 10.96 % for ``sdf_top``. The report also counts how the
solver modelled the grid, for example at the top::

    - VDD Metal1: 77,362 segments on a wire, 9,124 crossing a wire from a cell pin, 78 inside cell pins alone
    - VDD TopVia2: arrays of 1 edge (24), 2 edges (2,152), 3 edges (96)

Figures
-------

The share of its limit that the worst segment or via of each layer reaches, for the worse of the two
nets:

============  ==========  ==========  ==========  ==============  ==============
Layer         Part,       Part,       Top,        Top, window,    Top, window,
              whole run   window      whole run   partitions 0 W  loaded
============  ==========  ==========  ==========  ==============  ==============
Metal1        8.98 %      9.12 %      10.96 %     10.96 %         10.96 %
Via1 to Via4  1.61 %      1.63 %      1.71 %      1.68 %          1.91 %
Metal4        0.06 %      0.32 %
Metal5        0.07 %      0.40 %
TopVia1       1.15 %      1.17 %      1.22 %      1.20 %          1.36 %
TopMetal1     0.11 %      0.11 %      2.40 %      0.17 %          6.00 %
TopVia2                               0.90 %      0.19 %          2.26 %
TopMetal2                             0.77 %      0.21 %          1.93 %
============  ==========  ==========  ==========  ==============  ==============

The rails hardly change with the load, because their worst segments sit beside a stack in regions whose
cells draw about the same at both loads. The SRAM pins and straps follow the SRAM reads, and the top's
thick layers follow the partitions' current.

==================================  ======================  ======================  ======================
Strap current                       Whole run               Window, partitions 0 W  Window, loaded
==================================  ======================  ======================  ======================
Top, each TopMetal2 strap end       0.22 to 1.47 mA         0.013 to 0.41 mA        0.54 to 3.67 mA
Top, mean strap end                 0.47 mA                 0.15 mA                 1.08 mA
Top, each rail                      19.62 mA                6.49 mA                 45.35 mA
Partition, each TopMetal1 strap     0.038 to 0.377 mA       0.082 to 0.533 mA
Partition, each rail                3.83 mA                 9.72 mA
==================================  ======================  ======================  ======================

The strap ends of each rail add up to the rail's current (19.62 mA for the whole run, as in the integration
notes), and the partition's TopMetal1 straps add up to its current, 9.715 mA at the window. The full
tables per strap are in the integration notes (section Supplies and power).

At the top the largest strap end and the TopMetal1 worst are both at mid-height. The analysis loads each
supply pin of a partition at the pin's centre. Along the VSS pin of ``u_part0`` at x = 38.56 um the current
rises from 0.3 uA at the south end to 1.98 mA at y = 421.87 um and falls again towards the north end. In
the chip a partition draws through its 483 crossings, so these figures are pessimistic.

Failures shown
--------------

``make test-current-density`` passed its clean case, cut from the whole run's partition output by ``make
current-density-case`` (which gave the committed files again, byte for byte), and then failed on each of
its eight bad inputs::

    FAIL: missing VSS current report (absent or empty): build/h_density/test_current_density/missing_file/VSS.current.csv
    FAIL: unparsed line 74 in build/h_density/test_current_density/unparsed_line/VDD.current.csv: Metal1,10.5600,15.1200,Metal1,14.4000
    FAIL: unknown layer Metal9 in line 3 of build/h_density/test_current_density/unknown_layer/VSS.current.csv
    FAIL: no DCCURRENTDENSITY AVERAGE for Metal1 in build/h_density/test_current_density/no_limit.lef
    FAIL: 1 of 48 on VDD Metal1 over 1 mA/um, worst 643.4091 at (10.56, 15.12) to (14.40, 15.12)
    FAIL: no wire under the segment, line 3 of build/h_density/test_current_density/no_wire/VSS.current.csv: VSS Metal1 (10.56, 311.34) to Metal1 (14.4, 311.34)
    FAIL: no via of the DEF within 5.0 um, line 20 of build/h_density/test_current_density/no_via/VDD.current.csv: VDD Metal1 (54.6, 15.12) to Metal2 (54.6, 15.12)
    test-current-density: every bad input failed

The eighth case, an empty VDD report, fails with the same message as a missing one. On a full-size input,
the loaded top's VSS report with the west end segment of the strap at y = 431.52 um scaled by 60 failed
with exit 1::

    FAIL: 1 of 15,899 on VSS TopMetal2 over 16 mA/um, worst 18.3750 at (5.00, 431.52) to (15.00, 431.52)
    CURRENT DENSITY FAIL sdf_top: 1 of 18 layers over the limit

The first version of the over-limit case scaled a current by 1e9, which left the segment at 64 % of its
limit, and the test reported ``FAIL: case over_limit passed``. It now scales by 1e12.

Not checked
-----------

- The check is of average DC current at the workload's power at the typical corner, with ideal supplies at
  the feed points. RMS and peak current, dynamic current and the fast corner, where the window's design
  power is 66.52 mW instead of 54.42 mW, were not judged. Shares scale with the current.
- Signal wires were not checked.
- The LEF gives one figure per layer, with no temperature or width dependence, and the cut layers' figures
  were read per cut. Read per square micron of cut, the worst Via1 to Via4 stack would reach 53 %.
- The cuts of an array are taken to share its current evenly, and the edges of an array are added as
  magnitudes.
- The default paths of ``make current-density`` (build/signoff/NAME/ir and build/NAME/final) were not
  exercised, since that build folder holds no final layouts now, and the step did not run inside ``make
  signoff``.
- The top's loaded run gives every partition the same power and places it at the pins' centres.
