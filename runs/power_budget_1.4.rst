Power budget and outcome, release 1.4
=====================================

The release 1.4 partition must draw at most 11.721 mW at the workload's steady window, typical corner, and
at most the class table's limit, release 1.1's 11.6579 mW plus the build's own spare and decap power
(Kernite-SDF partition floorplan, section Release 1.4). Release 1.2 drew 11.860 mW, and the whole excess
was its clock tree (run record "Power at the steady window, release 1.2").

Budget
------

The budget was set from release 1.2's class table and its third attempt (spare gates on leaf nets, tree
2.481 mW, partition 11.801 mW), before the release 1.4 layout:

================================================  ============  ===============================================
Item                                              Budget (mW)   Reason
================================================  ============  ===============================================
clock tree without the spare sets                 2.374         release 1.1's tree, the same sinks
set gates' clock pins                             0             behind one branch gate, closed in mode func
branch gate's clock pin, root delay pair          0.012         one ``slgcp_1`` and two small cells at 117.5 MHz
set buffers, branch buffers, lockup latches       0             their clock stops in mode func
spare cells                                       0.002         leakage and the ring set's gate
other classes                                     as release    no change of logic, repair or SRAMs
                                                  1.2
partition                                         about 11.70   under 11.721 mW by 0.02 mW
================================================  ============  ===============================================

The attempt of release 1.2 that left the set gates' clock pins on the tree's leaves drew 0.107 mW more
tree power than release 1.1, so the budget keeps them off every running net. The budget was judged on the
routed layout's sign-off power, not at the clock tree stage: the flow has no power report at that stage
that reads the workload's activity, and none was built.

Outcome
-------

From sign-off's power report of the release 1.4 partition (``signoff run signoff/sdf_part_14.toml``, the
layout of the run record "Whole make signoff, release 1.4"), by class with ``scripts/class_table.py``:

===================  ================  ================  ================  =========
Class, ``sdf_part``  Release 1.1 (mW)  Release 1.2 (mW)  Release 1.4 (mW)  Change
===================  ================  ================  ================  =========
gated flip-flops     3.264             3.259             3.224             -0.035
ungated flip-flops   1.039             1.037             1.038             +0.001
clock gates          0.183             0.183             0.185             +0.002
clock tree buffers   2.374             2.532             2.341             -0.191
lockup latches                                           0.000             0.000
logic                0.462             0.458             0.446             -0.012
repair buffers       0.200             0.195             0.284             +0.089
repair gates                           0.003             0.003             0.000
port buffers                           0.387             0.386             -0.001
feedthrough buffers  0.238             0.233             0.227             -0.006
hold buffers         0.199             0.199             0.204             +0.005
spare cells                            0.038             0.002             -0.036
decap cells                            0.025             0.025             0.000
SRAMs                3.313             3.313             3.313             0.000
total                11.658            11.860            11.677            -0.183
===================  ================  ================  ================  =========

The release 1.2 record listed neither the repair gates nor the port buffers, which its total holds; they
are added here from the class table of its layout, and release 1.1's were not looked up again.

The partition draws 11.677 mW, 0.044 mW under 11.721 mW and 0.008 mW under the class table's limit of
11.685 mW (11.6579 + 0.002 + 0.025). The tree is 0.191 mW under release 1.2's and 0.033 mW under release
1.1's. The repair buffers cost 0.089 mW more than release 1.2's: the flow keeps data slews under 1.2 ns from
global route on, which a first layout without the bound needed, where a register-read path read +0.017 ns
at sign-off's maximum RC against +0.61 ns in the flow's own extraction. The margin to the class table's
limit is small, and a later change of the repair would use it up first.
