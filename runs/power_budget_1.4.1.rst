Power budget and outcome, release 1.4.1
=======================================

The plan held release 1.4.1 to the 0.007 mW between release 1.4's partition (11.677 mW) and the class
table's limit (11.684 mW): root cells no larger than release 1.4's pair, and at most 0.01 pF more on the
slot chain nets (Kernite-SDF partition floorplan, section Release 1.4.1, Power budget). The release
spends 0.028 pF on the chain nets, and the class table of its layout decides.

The class table below (``make r141-class-table``) is that of the working build of the release commit, the
partition DEF 1e66cbf2a2c9 with sign-off's power at the window and the typical corner. The release 1.4
column is the table of run record "Power budget and outcome, release 1.4".

=====================  ===========  =============  ===========  ======================================
Class, ``sdf_part``    Release 1.4  Release 1.4.1  Difference   Cause
=====================  ===========  =============  ===========  ======================================
clock tree buffers     2.341        2.340          -0.001       the buffer of the root pair left out
                                                                (1,376 cells for 1,377)
feedthrough buffers    0.227        0.233          +0.006       the chain nets' added coupling
repair buffers         0.284        0.283          -0.001       the routing moved, 3,252 cells for 3,250
port buffers           0.386        0.385          -0.001
hold buffers           0.204        0.204          0            1,175 cells for 1,174
other classes          8.235        8.235          0
total                  11.677       11.680         +0.003
limit, class table     11.684       11.684
limit, fixed           11.721       11.721
=====================  ===========  =============  ===========  ======================================

The design draws 52.442 mW (release 1.4 52.430 mW) against 54.548 mW, the top's own cells 5.721 mW
against 5.728 ± 0.05 mW, and the design holds 94,248 standard cells against 95,000. Every row of the table
is met. The partition's margin to the class table's limit is 0.0037 mW.

The delay cell alone draws 0.0089 mW at the worse of the slow and fast corners in the root step, against
0.0111 mW for release 1.4's pair there, so the root gave 0.002 mW back. The chain nets gained 0.028 pF
against release 1.4, and the chain buffers that drive them 0.006 mW. In the three layouts of the attempts
whose class tables were read (run record "Clock root and slot chains, release 1.4.1") the partition read
11.6755, 11.6639 and 11.6803 mW, so the routing alone moves it by up to 0.016 mW.
