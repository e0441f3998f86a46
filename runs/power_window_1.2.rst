Power at the steady window, release 1.2
=======================================

Release 1.2 is held to the power of the release 1.1 layouts at the workload's steady window (run record
"Release 1.1 at the steady window"), plus the own power of its spare and decap cells: 11.6579 mW for a
partition, 7.7832 mW for the top's own cells and 54.4147 mW for the design, each with its own spare and
decap cells on top. The top is also held to 6.5 mW plus its own, the figure that its new clock gates
were expected to leave (run record "Clock gating of the top's slow registers, release 1.2"). ``make
class-table`` judges all of them on sign-off's power reports.

Result
------

The figures are those of the release 1.2 layouts (partition DEF da6853a91632), read by ``make
class-table`` from sign-off's power reports at the window::

    sdf_part power (mW), baseline 11.6579 + spare and decap 11.8601 11.7209  missed
    sdf_top power (mW), baseline 7.7832 + spare and decap    5.7255  7.8117     met
    sdf_top power (mW), baseline 6.5000 + spare and decap    5.7255  6.5285     met
    design power (mW), baseline 54.4147 + spare and decap   53.1658 54.6953     met
    design standard cells                                    93,256  95,000     met

The top's own cells draw 2.06 mW less than at the baseline, from the gated slow registers, and the design
stays 1.53 mW under its limit. The partition misses its limit by 0.139 mW (1.2 %).

===================  ================  ================  =========
Class, ``sdf_part``  Release 1.1 (mW)  Release 1.2 (mW)  Change
===================  ================  ================  =========
gated flip-flops     3.264             3.259             -0.005
ungated flip-flops   1.039             1.037             -0.002
clock gates          0.183             0.183             0.000
clock tree buffers   2.374             2.532             +0.158
logic                0.462             0.458             -0.004
repair buffers       0.200             0.195             -0.005
feedthrough buffers  0.238             0.233             -0.005
hold buffers         0.199             0.199             0.000
spare cells                            0.038             +0.038
decap cells                            0.025             +0.025
SRAMs                3.313             3.313             0.000
total                11.658            11.860            +0.202
===================  ================  ================  =========

Cause
-----

The whole excess is the clock tree's. The tree builder balances the 144 spare flip-flops behind their
18 gates with every other register, although they see clock edges only in mode ``shift``. At the clock
tree stage the partition's tree then had 4,666 sinks in place of 4,522, and its SRAM clocks arrived
about 0.35 ns later at the slow corner (block 0's two SRAMs at 2.481 and 2.505 ns, against 2.140 and
2.124 ns with the spare gates off the tree). At the window its cells
draw 2.532 mW, 0.158 mW more than release 1.1's, with more ``sg13g2_buf_8`` and ``sg13g2_buf_16`` cells
(55 against 38) in place of smaller ones.

Attempts
--------

======================================================  =============================================================
Attempt                                                 Result
======================================================  =============================================================
Spare gates off the clock net while the tree is built,  tree back to 4,522 sinks and about 2.14 ns at the clock tree
then each on the leaf net with room nearest to it, at   stage; the top's zero-delay scan shift lost 7 bits on chains 3
both levels (commit e8e4218)                            and 4, since the gate adds a stage after the leaf and the
                                                        register before a spare flop on the chain took its edge one
                                                        stage earlier. Not adopted.
The same one level up, on a net that drives leaf        the tree stage stopped (FLW-0962): every such net already
buffers, where the design's own gates stand             drives 8 loads, the fanout limit. Not adopted.
The leaf nets in the partition alone, the top's spare   partition 11.801 mW against a limit of 11.697 mW, tree 2.481
gates balanced (commit 45c680b)                         mW; sign-off's clock slew check failed in mode ``shift``
                                                        (184 ps against 150 ps on 88 spare flop clock pins, the gate
                                                        driving its 8 flops with no tree below). Not adopted.
======================================================  =============================================================

Release 1.2 keeps the spare gates on the tree at both levels, where every check passes, and the
partition's power target stands missed with 11.860 mW. A tree that leaves the spare flops out of the
balance and still buffers them (a buffer of the set behind each spare gate) is the next step, and was not
built in this release.

Power at three corners
----------------------

Each level at the window, read from its final DEF with its own extraction at the corner (``make
power-corners``). The table below is that target's generated report on the release 1.2 layouts (partition DEF
da6853a91632, top DEF f397ce629e6d), the run whose figures the README gives. It is copied here as
``make power-corners`` wrote it, with its generator's note of the inputs. Each design row is sdf_top plus
four times sdf_part, since the partition instances have no power in the top's views.

========  ======  ========  =========  =======  =======
Level     Corner  Internal  Switching  Leakage    Total
========  ======  ========  =========  =======  =======
sdf_part  slow       7.671      2.284  0.03788    9.993
sdf_top   slow       3.510      1.301  0.02136    4.832
design    slow      34.193     10.437  0.17286   44.803
sdf_part  typ        9.115      2.714  0.03131   11.860
sdf_top   typ        4.161      1.550  0.01461    5.726
design    typ       40.620     12.406  0.13984   53.166
sdf_part  fast      11.299      3.171  0.10606   14.576
sdf_top   fast       5.092      1.816  0.04772    6.955
design    fast      50.289     14.499  0.47197   65.259
========  ======  ========  =========  =======  =======

At the typical corner the instance report of sign-off gives 11.860 mW for sdf_part and 5.726 mW
for sdf_top. The typ rows differ from it by +0.000% and +0.000%.

.. Table generated by scripts/power_corners.tcl from these inputs (SHA-256, first 12 digits): sdf_part DEF da6853a91632, activity e4f8fea96939, SPEF slow 3e612bf03f2d, typ a805701c9732, fast cb53e7d218e6, sdf_top DEF f397ce629e6d, activity 5e243f293e4a, SPEF slow c1aa0e0b4dd3, typ 5e11e7b661b9, fast 435703f0fc68

Not measured
------------

Activity comes from a simulation without cell delays, so glitch power is left out. The partitions carry no
power in the top's views, so the design rows add four partitions. The spare flip-flops and their gates
draw nothing in mode ``func`` beyond leakage and the gates' clock pins, and their power in ``shift`` was not
measured.
