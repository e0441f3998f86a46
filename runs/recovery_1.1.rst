Power and area recovery, release 1.1
====================================

Release 1.0 drew 19.9 mW per partition and 86.9 mW for the design at the typical corner on the testbench
workload, and placed 109,424 standard cells against the specification's estimate of about 78,000. Its
power report by class (run record "Release 1.0 by class") put the cause in plain view: 2,196 flip-flops of a
partition sat on the free-running clock behind an enable multiplexer and drew 4.5 uW each, 9.8 mW in all,
and the clock tree that fed them drew another 5.0 mW. A block carries one event in about eight cycles at the
workload, so those registers took a clock edge seven times in eight for nothing.

Changes
-------

- Every pipeline register group that loaded on a valid or an enable is clocked through its own clock gate
  with that enable (Kernite-SDF specification, section Clock gating): 24 more gates per partition, 6 at the
  top. The FIFO's port data passes an AND with ``blkN_valid``, and every gate's test pin takes ``scan_en``.
- The partition's outline is derived again at 56 % without the multiplexers: 217 core rows instead of 226,
  band A 92 rows instead of 100. The top follows, with its region at 1,311 sites and its TopMetal2 pitch at
  39 um (Kernite-SDF partition floorplan, section Outline, and top-level floorplan, section Outline).
- Tie cells of the SRAMs' mask and BIST pins are shared, up to eight loads within 50 um, after the placement
  repair (section Tie cells of the partition floorplan).
- The repair margins are derived from the measured gap between the flow's estimates and the sign-off
  extraction (run record "Repair margins from the estimate gap"). That measurement found the platform's via
  resistance a tenth of the technology's, which the flow now restores.
- The clock ladder and tree delay of the top are sized again on the routed wires (run record "Clock balance
  of the gated partition").

Results
-------

The figures are those of the layouts of commit fd276d5 (``make class-table`` on the sign-off power reports,
typical corner, workload). Cells exclude fill.

====================  ==============  ==============  ==============  ==============
Class, ``sdf_part``   1.0 cells       1.1 cells       1.0 mW          1.1 mW
====================  ==============  ==============  ==============  ==============
Gated flip-flops      2,411           4,343           3.141           0.471
Ungated flip-flops    2,196           264             9.841           0.963
Clock gates           50              74              0.091           0.138
Clock tree buffers    1,093           1,437           4.989           1.769
Logic                 11,335          8,194           0.088           0.083
Repair buffers        3,494           2,927           0.415           0.066
Port buffers          646             645             0.316           0.137
Feedthrough buffers   51              51              0.225           0.234
Hold buffers          906             1,134           0.224           0.148
Tie cells             889             185             0               0
Antenna diodes        396             396             0               0
Other (repair gates)  0               18              0               0
SRAMs                 4               4               0.586           0.586
Total                 23,467 + 4      19,668 + 4      19.917          4.596
====================  ==============  ==============  ==============  ==============

====================  ==============  ==============  ==============  ==============
Class, ``sdf_top``    1.0 cells       1.1 cells       1.0 mW          1.1 mW
====================  ==============  ==============  ==============  ==============
Gated flip-flops      2,784           3,138           0.150           0.277
Ungated flip-flops    968             614             4.429           2.751
Clock gates           48              54              0.086           0.098
Clock tree, ladder    829             775             2.007           1.480
Logic                 6,233           5,530           0.066           0.052
Repair gates          21              12              0               0
Repair buffers        2,107           1,933           0.035           0.025
Port and receiving    987             987             0.462           0.478
Hold buffers          27              3               0               0
Tie cells             632             638             0               0
Antenna diodes        920             919             0               0
Total                 15,556          14,603          7.236           5.160
====================  ==============  ==============  ==============  ==============

The design places 4 x 19,668 + 14,603 = 93,275 standard cells (109,424 in release 1.0) and draws
4 x 4.596 + 5.160 = 23.5 mW (86.9 mW).

Gated clocks
~~~~~~~~~~~~

4,343 of a partition's 4,607 flip-flops (94 %) and 3,138 of the top's 3,752 (84 %) now sit behind a clock
gate. The activity of each gated clock at the workload is tabled in the run record "Clock gate
activity" (``make gate-activity``, generated from the sign-off run's activity annotation). Every pipeline
stage gate of a block passes 1.74 % of the core clock edges, one event in 57 cycles, the FIFO entry
gates 0.22 % each, the merge, source and station gates 3.48 %, and the feeder's check register 13.9 %.
That is the load of the sign-off power run, which release 1.0 was judged at as well. The sustained
throughput run carries about seven times as many events per block (one in eight cycles), where the
gated registers and their subtrees would draw correspondingly more. Power at that load was not measured.

What stays, and why
~~~~~~~~~~~~~~~~~~~

- The clock tree grew by 344 buffers per partition, because every gate drives a subtree of its own under
  the fanout limit of 8. It still draws 3.2 mW less, since those subtrees switch only with their enable.
- Hold buffers grew by 228 per partition. The gated registers lost the multiplexer's delay on their data
  path, and launch and capture now sit on different subtrees. The hold margin stayed at 0.1 ns.
- 264 flip-flops per partition stay on the free clock: valid bits, FIFO occupancy and indices, drop
  pulses, synchronizers and the ring port's registers, which carry the clock-domain crossing. They draw
  0.96 mW. At the top the ``RATE`` counters and the ring port stay as they were (614 flip-flops, 2.75 mW).
- The repair buffers fell by 567 per partition with the derived margins and the gates' shorter enable
  nets. We then tried to take out more on the partition's clock-tree database, with
  ``scripts/buffer_trial.tcl`` (both corners, estimated wires, hold margin 0.1 ns):

  ==================================================  ======  ==============  ==========  ======  ======
  Trial                                               Cells   Repair buffers  Area (um2)  Setup   Hold
  ==================================================  ======  ==============  ==========  ======  ======
  The database as built                               18,709  2,773           428,892     +0.220  +0.061
  Power recovery on paths with slack                  18,716  2,773           428,779     +0.219  +0.061
  Every repair buffer out, repaired again             18,705  2,660           428,986     +0.237  +0.100
  The same, with every net's buffers planned anew     18,751  2,611           429,136     +0.238  +0.100
  ==================================================  ======  ==============  ==========  ======  ======

  Power recovery resized 96 cells and removed no buffer. Taking every repair buffer out and repairing
  again brought back all but 4 cells, because the fanout limit of 8 and the slew and capacitance limits
  hold them, and hold repair then put back the rest. Sizing before buffering (every net planned anew)
  placed 42 cells more. None of the three went into the flow.
- The top's tie cells stay one per pin (section Tie cells of the partition floorplan).
