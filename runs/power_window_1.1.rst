Release 1.1 at the steady window
================================

Sign-off's power check of release 1.1 averaged the workload run over its whole 297 us, most of which
is the register load over the 25 MHz ring with the pipeline idle, so a block's pipeline gates passed
1.74 % of the core clock edges. The testbench prints the steady window of sustained throughput
(``FIGURE steady_start_ns`` and ``steady_end_ns``, 203,074 to 237,931 ns), in which every block carries one
event every eight cycles, the load of the specification. Both levels' sign-off configurations now take
that window (``[power]`` ``from_ns`` and ``to_ns``, commit 924bbc5), and this record measures the release 1.1
layouts with it. It is the baseline at the window of release 1.2. The whole-run figures of release 1.1
stay as they were measured (run record "Release 1.1 by class").

Runs
----

The layouts are those of the clean ``make signoff`` of commit ebfe69a (partition DEF c09f0302c040, top DEF
6650ade03114). Each level ran ``signoff run --only power,ir -j 4`` with its own ``--out``, from the
configuration of commit 924bbc5 and the release 1.1 build folder (``-D build=`` and ``-D part=``). Then
``make class-table gate-activity`` and ``make power-corners`` read those reports. The class table ran
without its power targets, since release 1.1's targets (11.0, 7.2 and 52 mW) were set on the whole run.

Sign-off's notes::

    PASS  power        4 of 4 items passed, 238 s
            note: activity is counted from 203074 to 237931 ns of the run's 297281
    PASS  ir           2 of 2 items passed, 313 s
            note: static, with ideal supplies: VDD at the 483 points of power.sources; VSS at the 483 points of power.sources
    figures: power_mw=11.658

======================  ==================  ==================
Figure                  Whole run (1.1)     Steady window
======================  ==================  ==================
``sdf_part`` power      4.596 mW            11.658 mW
``sdf_part`` IR drop    0.049 %             0.050 %
``sdf_top`` own power   5.160 mW            7.783 mW
``sdf_top`` IR drop     0.096 %             0.146 % (0.091 % with the partitions at 0 W)
Design, typical         23.54 mW            54.42 mW
Design, slow            19.65 mW            45.85 mW
Design, fast            28.81 mW            66.52 mW
Pipeline gate activity  1.74 %              12.50 %
======================  ==================  ==================

The design is the top's own cells plus four partitions. At the window the design draws 54.42 mW, over
the 52 mW that release 1.1 met on the whole run. The release 1.1 targets stay with the whole-run figures
they were met on, and release 1.2 is held to this baseline plus the stated own power of its spare and
decap cells. The partition's SRAMs go from 0.586 to 3.313 mW, one flood map and one table read per
event. With 483 feed points on its TopMetal1 pins, the partition's drop stays near 0.05 %. A whole sign-off run
of the top counts each partition with the power of the partition's own sign-off run, found under
build/signoff, as release 1.1's did (18.38 mW for the four). This ``--only`` run had no such report beside
it, so it counted the partitions at 0 W, and its 0.091 % holds the top's own cells alone. Run again at the
window with each partition stated at 11.658 mW (``power.macro_mw``, run record "Current density of the
supply grid, release 1.1"), the top drops 0.146 %.

By class at the window
----------------------

::

    sdf_part (DEF c09f0302c040, power d5ac37c88460)
    -----------------------------------------------
    
    =================== ====== ========== ========== ======
    Class                Cells Area (um2) Power (mW)  Share
    =================== ====== ========== ========== ======
    gated flip-flops     4,343    275,805      3.264  28.0%
    ungated flip-flops     264     16,765      1.039   8.9%
    clock gates             74      2,283      0.183   1.6%
    clock tree buffers   1,437     16,235      2.374  20.4%
    logic                8,194     79,142      0.462   4.0%
    repair gates            18        156      0.002   0.0%
    repair buffers       2,927     21,911      0.200   1.7%
    port buffers           645      6,659      0.385   3.3%
    feedthrough buffers     51      1,203      0.238   2.0%
    hold buffers         1,134     12,525      0.199   1.7%
    tie cells              185      1,343      0.000   0.0%
    antenna diodes         396      2,156      0.000   0.0%
    SRAMs                    4    401,183      3.313  28.4%
    standard cells      19,668    436,182      8.345  71.6%
    total               19,672    837,365     11.658 100.0%
    =================== ====== ========== ========== ======
    
    Fill cells are not counted above: 45,011 cells, 511,717 um2, 0.000 mW.
    
    ================== ===== ========== =========
    Flip-flops         Count Power (mW) Mean (uW)
    ================== ===== ========== =========
    gated flip-flops   4,343      3.264     0.752
    ungated flip-flops   264      1.039     3.935
    all flip-flops     4,607      4.303     0.934
    ================== ===== ========== =========

    sdf_top (DEF 6650ade03114, power 9c25387459b1, partition LEF 475b19f57e1f)
    --------------------------------------------------------------------------
    
    ================== ====== ========== ========== ======
    Class               Cells Area (um2) Power (mW)  Share
    ================== ====== ========== ========== ======
    gated flip-flops    3,138    199,475      1.899  24.4%
    ungated flip-flops    614     39,006      2.832  36.4%
    clock gates            54      1,666      0.115   1.5%
    clock tree buffers    758     12,793      1.665  21.4%
    clock ladder           17        225      0.119   1.5%
    logic               5,530     54,251      0.348   4.5%
    repair gates           12        109      0.000   0.0%
    repair buffers      1,933     12,904      0.172   2.2%
    port buffers          740      5,371      0.493   6.3%
    receiving buffers     247      3,585      0.140   1.8%
    hold buffers            3         33      0.000   0.0%
    tie cells             638      4,630      0.000   0.0%
    antenna diodes        919      5,002      0.000   0.0%
    partitions              4  5,624,938
    standard cells     14,603    339,050      7.783 100.0%
    total              14,607  5,963,987      7.783 100.0%
    ================== ====== ========== ========== ======
    
    The partition instances are macros here, and their power is tabled at their own level. Fill cells are not counted above: 22,574 cells, 224,556 um2, 0.000 mW.
    
    ================== ===== ========== =========
    Flip-flops         Count Power (mW) Mean (uW)
    ================== ===== ========== =========
    gated flip-flops   3,138      1.899     0.605
    ungated flip-flops   614      2.832     4.612
    all flip-flops     3,752      4.731     1.261
    ================== ===== ========== =========

At the window the top's 614 flip-flops on the free clock draw 2.83 mW, 36 % of the top's own power, and
the partition's 264 draw 1.04 mW. Among the top's, the eight ``RATE`` counters (128 flip-flops) draw 0.59
mW and the feeder's epoch and mask registers, which change only when S changes or the epoch field wraps,
about 1.1 mW.

Gate activity at the window
---------------------------

::

    sdf_part (activity 8843c5828fbd)
    --------------------------------
    
    ===============================  =====  =======  =======  =======
    Gate                             Gates  Least    Mean     Most
    ===============================  =====  =======  =======  =======
    u_blkN.g_stage[k].u_gate         10     12.50 %  12.50 %  12.50 %
    u_blkN.u_corr.u_capture_gate     2      0.00 %   0.00 %   0.00 %
    u_blkN.u_corr.u_data_gate        2      12.50 %  12.50 %  12.50 %
    u_blkN.u_corr.u_out_gate         2      12.50 %  12.50 %  12.50 %
    u_blkN.u_corr.u_product_gate     2      12.50 %  12.50 %  12.50 %
    u_blkN.u_corr.u_read_gate        2      12.50 %  12.50 %  12.50 %
    u_blkN.u_fifo.g_entry[k].u_gate  16     1.56 %   1.56 %   1.56 %
    u_blkN.u_front.u_corner_gate     2      12.50 %  12.50 %  12.50 %
    u_blkN.u_front.u_out_gate        2      12.50 %  12.50 %  12.50 %
    u_blkN.u_lookup.u_capture_gate   2      0.00 %   0.00 %   0.00 %
    u_blkN.u_lookup.u_data_gate      2      12.50 %  12.50 %  12.50 %
    u_blkN.u_lookup.u_out_gate       2      12.50 %  12.50 %  12.50 %
    u_blkN.u_lookup.u_read_gate      2      12.50 %  12.50 %  12.50 %
    u_merge.u_gate                   1      25.00 %  25.00 %  25.00 %
    u_node.g_base[k].u_gate          8      0.00 %   0.00 %   0.00 %
    u_node.g_count[k].u_gate         8      0.00 %   0.00 %   0.00 %
    u_node.g_wdata[k].u_gate         4      0.00 %   0.00 %   0.00 %
    u_node.u_sram_addr_gate          1      0.00 %   0.00 %   0.00 %
    u_source.u_gate                  1      25.00 %  25.00 %  25.00 %
    u_station.g_slot[k].u_gate       3      25.00 %  25.00 %  25.00 %
    all gates                        74     0.00 %   6.76 %   25.00 %
    ===============================  =====  =======  =======  =======
    
    sdf_top (activity 7aa73e7bc91c)
    -------------------------------
    
    =========================  =====  ========  ========  ========
    Gate                       Gates  Least     Mean      Most
    =========================  =====  ========  ========  ========
    u_feeder.u_check_gate      1      100.00 %  100.00 %  100.00 %
    u_feeder.u_skid_gate       1      0.00 %    0.00 %    0.00 %
    u_lane0.g_entry[k].u_gate  12     2.08 %    2.08 %    2.10 %
    u_lane1.g_entry[k].u_gate  12     2.08 %    2.08 %    2.10 %
    u_lane2.g_entry[k].u_gate  12     2.08 %    2.08 %    2.10 %
    u_lane3.g_entry[k].u_gate  12     2.08 %    2.08 %    2.10 %
    u_merge.g_head[k].u_gate   4      25.00 %   25.00 %   25.00 %
    all gates                  54     0.00 %    5.56 %    100.00 %
    =========================  =====  ========  ========  ========

The pipeline gates pass 12.50 % of the edges, the specified load. The FIFO entry gates pass 1.56 %
(one write in eight cycles spread over eight entries), and the ring node's gates none, since the window
has no ring access.

Power at three corners
----------------------

::

    ========  ======  ========  =========  =======  =======
    Level     Corner  Internal  Switching  Leakage    Total
    ========  ======  ========  =========  =======  =======
    sdf_part  slow       7.577      2.238  0.03066    9.845
    sdf_top   slow       4.944      1.508  0.01831    6.470
    design    slow      35.252     10.458  0.14096   45.851
    sdf_part  typ        8.990      2.661  0.00636   11.658
    sdf_top   typ        5.969      1.810  0.00411    7.783
    design    typ       41.929     12.456  0.02957   54.415
    sdf_part  fast      11.140      3.112  0.01386   14.266
    sdf_top   fast       7.300      2.141  0.00895    9.450
    design    fast      51.860     14.591  0.06437   66.515
    ========  ======  ========  =========  =======  =======
    
    At the typical corner the instance report of sign-off gives 11.658 mW for sdf_part and 7.783 mW
    for sdf_top. The typ rows differ from it by +0.000% and +0.000%.

What was not measured
---------------------

Activity comes from a simulation without cell delays, so glitch power is left out, as sign-off notes.
The top's views give the partitions no power, so the design rows add four partitions by hand. The IR
check is static.
