Clock insertion and slot chains, release 1.4
============================================

The release 1.3 top is frozen, and its clock ladder was trimmed to the release 1.2 partition. A release
1.4 partition may replace that one only if the mean clock arrival at its registers (the insertion at the
``core_clk`` pin) and the delays of its three clock slot chains stay within 0.014 ns of release 1.2's at
the slow and at the fast corner (Kernite-SDF partition floorplan, section Release 1.4). ``make
clock-insertion-14`` reads both partitions with sign-off's extractions, one session a corner, at the slews
that the top's ladder gives each partition's pins, and leaves the spare flip-flops out of the mean.

The figures below are from the working build of the layout that ``make signoff`` builds at the release
commit (partition DEF of the run record "Whole make signoff, release 1.4"), u_part3's pin slews::

  figure (ns)                      corner release 1.2 release 1.4 difference  verdict
  u_part3.insertion                slow        2.7437      2.8057    +0.0620  missed
  u_part3.chain_slot2_rise         slow        0.6491      0.6286    -0.0205  missed
  u_part3.chain_slot1_rise         slow        0.6426      0.6443    +0.0017  met
  u_part3.chain_slot0_rise         slow        0.6910      0.6699    -0.0211  missed
  u_part3.insertion                fast        1.0881      1.1398    +0.0517  missed
  u_part3.chain_slot2_rise         fast        0.2848      0.2744    -0.0104  met
  u_part3.chain_slot1_rise         fast        0.2681      0.2688    +0.0007  met
  u_part3.chain_slot0_rise         fast        0.2991      0.2901    -0.0090  met

The falling edges and the other partitions' slews give the same verdicts within 1 ps.

Slot chains
-----------

The nine chain buffers stand FIRM where release 1.2 placed them, and so do the chain ports' input diodes.
The wires were held in four steps:

==============================================  ==================================================  =========
Layout                                          Slot chain delays against release 1.2, slow corner  Verdict
==============================================  ==================================================  =========
Chain nets routed again                         -0.050, -0.002 and -0.042 ns (slot0, 1, 2)          missed
Release 1.2's wires, neighbours packed          +0.111, +0.100 and +0.085 ns                        missed
The same, one track kept clear on each side     -0.067, -0.030 and -0.069 ns                        missed
The same, a strip of one spacing on each side   -0.021, +0.002 and -0.021 ns                        missed
==============================================  ==================================================  =========

With release 1.2's exact wires (``make slot-wires-14`` compares pins, encoding and shapes) the delay
follows the neighbours. Packed at minimum spacing the chain nets carried 0.07 to 0.1 pF of coupling
against release 1.2's 0.005 to 0.03 pF, and with a track cleared on each side their total fell to 0.088
pF against release 1.2's 0.111 pF. The flow keeps the last setting. At the fast corner every chain is
within the bound, and at the slow corner slot 1 is, while slots 0 and 2 are 0.021 ns early, 0.007 ns
over the bound. A per-net strip matched to release 1.2's coupling of each net was not built.

Insertion
---------

The tree without the spare sets is about 0.36 ns faster than release 1.2's at the slow corner and 0.11 ns
at the fast one. The root pair after the tree brought the mean back at placement (+0.002 and +0.008 ns
with ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1``, the smallest pair). After routing the same pair reads
+0.062 ns slow and +0.052 ns fast, and the ECO stage's choice over five buffers and three delay cells on
sign-off's extractions keeps it::

  root: sg13g2_buf_1 sg13g2_dlygate4sd1_1, 0.0615 ns from release 1.2 at the worst corner

The root cells' share must be 0.37 ns at the slow corner and 0.11 ns at the fast one, a ratio of 3.3,
while every buffer and delay cell of the kit, and any wire, gives 2.8 or less (the trial table of the
tree stage: from ``dlygate4sd1_1`` to ``dlygate4sd3_1`` +0.383 and +0.161 ns, from ``buf_1`` to ``buf_4``
+0.040 and +0.017 ns). No pair meets both corners, and the best is the smallest one. Both choices, at the tree stage and after
routing on sign-off's extractions with ``sg13g2_buf_16`` added, end at this pair. Meeting the bound needs
a tree whose slow-to-fast ratio is release 1.2's, which was not tried. What this does to the top is judged by the flat clock report on the release 1.4 design (run
record "Whole make signoff, release 1.4").

A delay cell alone
------------------

A scratch build of the release commit, with the ECO stage's root step changed to take the buffer out and
drive the delay cell from the port, was laid out, extracted by sign-off and compared the same way. It is
not the release, whose plan asks for a buffer and a delay cell::

  u_part3.insertion                slow        2.7437      2.7125    -0.0312  missed
  u_part3.insertion                fast        1.0881      1.1013    +0.0132  met

With that partition under the release 1.3 top, the flat clock report (``make clock-report`` on the scratch
partition's extractions and the release 1.4 top's) passed, every neighbour offset within 0.05 ns::

  slow:  u_part1 less u_part0 +0.046, u_part2 less u_part1 -0.040, u_part3 less u_part2 +0.024,
         top less u_part3 +0.024 ns
  fast:  u_part1 less u_part0 -0.010, u_part2 less u_part1 -0.038, u_part3 less u_part2 -0.028,
         top less u_part3 -0.009 ns

The slot chains are the same as the release's. The scratch layout was not signed off.
