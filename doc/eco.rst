Kernite-SDF ECO
===============

Release 1.3 changes the coincidence feeder of ``sdf_top`` in the metal layers alone, on the routed top of
release 1.2. The partition is not touched, and no cell of the top is added, removed, moved or resized. The
new logic takes spare cells of the top region (Kernite-SDF specification, section Spare cells), and only the
nets whose pins change are routed again, on Metal2 to Metal4. The RTL and the flow scripts of release 1.2
stay as they are, so ``make`` still rebuilds the release 1.2 database that the ECO starts from.

The change
----------

The feeder keeps the marked epoch field and the wrap count as numbers across a change of the epoch shift S.
In release 1.2 the next single is compared with the kept field as if S had not changed. With S = 8, marked
field 0x1234 and a write of S = 24, the single at t = 0x0012_3500 has field 0, which counts as older than
0x34 (the kept field modulo 2^8). No marker is due until ``t >> 24`` reaches 0x35, and every single until then
is rebuilt against the marker of S = 8. From release 1.3 a change of S arms a rebase, and the first single
compared at the new S sets the marked epoch whatever the kept field. Its marker leaves ahead of it while
markers are enabled, and is owed while they are disabled. A timestamp wrap between the last marked single
and the rebase single is read from bit 31 of both timestamps. The interface page gives the rules
(Kernite-SDF interface, section Changes of S), and the specification the feeder's registers (section
Merge and lanes).

The RTL change is ``eco/coinc_feeder.patch``, against ``coinc_feeder.v`` only, and the bench change is
``eco/bench.patch``. ``make eco`` applies both to a copy of ``rtl/`` and ``tb/`` under ``build/eco/copy``, and
``make synth-top-eco`` synthesizes the patched top with the release 1.2 synthesis script. That netlist is the
one that equivalence holds the ECO's layout to.

The patch on spare cells
------------------------

No tool computes a functional patch, so we derived the netlist change by hand from the RTL patch, in terms
of signals that the release 1.2 netlist already has. The ECO stage (``flow/sdf_top_eco/eco.tcl``) finds
those signals by query, checks the structure around each, and stops with an error when the start netlist
is not what it expects.

====================  ======================================================================================
Signal                Found as
====================  ======================================================================================
``check_valid``       Q of register ``u_feeder.check_valid``
``realign``           Q of register ``u_feeder.realign``
``skid_valid``        Q of register ``u_feeder.skid_valid``
``check_data[31]``    Q of register ``u_feeder.check_data[31]``
marker enable, low    Q of ``u_ring.marker_q``, which holds the complement since it resets to 1
``shift_load``        GATE of the clock gate ``u_feeder.u_shift_gate``
``update``            GATE of ``u_feeder.u_marker_gate``, traced back through repair buffers to an
                      ``a21oi``
``accept``, low       output of the ``nand2b`` that takes ``skid_valid`` inverted
ready gate            the ``o21ai`` that takes ``skid_valid`` and ``realign`` and gives ``in_ready``
borrow, inverted      the ``o21ai`` on ``marked_aligned[27]`` that feeds the wrap select (with
                      ``wrap_fresh``) and the wrap count's enable (with ``update``)
====================  ======================================================================================

Three registers take spare flip-flops, each in a set of its own, since the set's clock gate takes the
register's enable on GATE. A flop keeps its scan connections and its chain place, takes D and the feeder's
reset, and the set's other seven flops stay cleared by ``scan_en``.

================  =====================  ===============================  ==============================
Register          D                      Enable (set's clock gate)        Meaning
================  =====================  ===============================  ==============================
``rebase_armed``  ``shift_load``         ``shift_load | rebase_take``     a change of S waits for its
                                                                          rebase single
``marker_owed``   ``rebase_take``        ``rebase_take | marker_sent``    the rebase marker has not left
``marked_top``    ``check_data[31]``     ``update`` (new)                 bit 31 of the last marked
                                                                          timestamp
================  =====================  ===============================  ==============================

The gates compute, with ``enable`` the marker enable:

- ``hold = enable & (rebase_armed | marker_owed)`` and ``check_ready = check_valid & ~hold``. Every load of
  ``check_valid`` but the ready gate and the scan chain moves to ``check_ready``, so the rest of the feeder
  sees an empty check register while a single is held. It then sends a due marker from its registers and
  clears ``marker_due`` when the marker is accepted, as it does for any marker.
- The ready gate takes ``skid_valid | hold`` in place of ``skid_valid`` and the true ``check_valid``, so no
  single is taken into a held check register.
- ``rebase_take = rebase_armed & check_valid & ~realign & (enable | ~skid_valid)``, the rebase single's first
  compare, and ``update`` (new) ``= update | rebase_take``, which moves all loads of the old update net.
- ``marker_sent = accept & ~check_ready``.
- The inverted borrow passes a multiplexer that gives ``~(marked_top & ~check_data[31])`` while
  ``rebase_armed`` is set, so the wrap select and the wrap count see the rebase rule.

That is 21 gates: 7 ``inv_1``, one ``inv_4`` (the new update net drives five loads), 6 ``nand2_1``, 5
``nor2_1``, one ``o21ai_1`` and one ``mux2_1``, all of the set's own types. The stage binds each register to
the nearest set with a free clock gate, and each gate to the nearest free spare of its type from the mean
place of the start cells that it connects, those with the most start neighbours first. The ECO report
(``build/sdf_top_eco/eco/eco_report.txt``) lists every cell taken with its place.

Cells taken and the sets left
-----------------------------

The ECO takes cells from three of the nine sets of the top region, near the feeder at the region's centre.

=======  ================================================================  ===============
Set      Cells taken                                                       Clock gate
=======  ================================================================  ===============
2        ``marked_top``, one ``inv_1``                                     ``marked_top``
4        ``rebase_armed``, 2 ``inv_1``, 3 ``nand2_1``, one ``nor2_1``      ``rebase_armed``
5        ``marker_owed``, 14 gates                                         ``marker_owed``
=======  ================================================================  ===============

Six sets stay whole. Measured as the floorplan check measures the placed top (``make eco-spares``), the
farthest site of the top region lies 514.0 um from the nearest whole set, against 284.7 um with all nine
sets on the release 1.2 layout. The sets in use still hold 99 free gates and 21 flops, but their flops
now have a clock gate with a fixed enable, so a later ECO that needs flops should take them from the whole
sets, or share an enable.

Routing and masks
-----------------

The stage removes the wires of the 26 nets that lose a pin, since those wires still reach the pin, and keeps
the wires of the 30 nets that only gain pins, to which the router adds branches. Two of those nets
(``u_feeder.realign`` and ``u_feeder.check_data[31]``) have wire on Metal5, which stays exactly as it was.
The ready gate's ``skid_valid`` input takes the hold rather than its ``realign`` input for that reason. All
56 nets route on Metal2 to Metal4 with pin access on Metal1, in about two seconds of detailed routing, and
every other net keeps its wires. The router's markers after the ECO are the two of the release 1.2 route,
both at the edges of the partition abstracts, which sign-off's routing and DRC checks pass.

==========================  ==============================================================================
Masks                       Release 1.3 against release 1.2
==========================  ==============================================================================
May change                  Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
Held                        every base layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
==========================  ==============================================================================

``make changed-masks`` compares the two GDS files layer by layer and fails on a held layer that differs.
Sign-off's frozen check holds the same six upper masks and the base layers, placement, ports, pins, pin
order and outline to the release 1.2 DEF.

Timing
------

The new paths meet setup and keep more than the flow's 0.1 ns of hold margin, so no spare buffer or delay
cell was needed (``make eco-paths``, with sign-off's extraction of the ECO).

================================  ===========  ===========
Sign-off of the top, func         Release 1.2  Release 1.3
================================  ===========  ===========
Setup slack, slow corner (ns)     +0.856       +0.828
Hold slack, fast corner (ns)      +0.102       +0.102
New paths, setup, slow (ns)       .            +0.827
New paths, hold, fast (ns)        .            +0.159
================================  ===========  ===========

The worst new setup path runs from ``check_data`` through the compare and the borrow's multiplexer
into ``marker_epoch``, and the worst new hold path is the scan connection out of ``marker_owed``'s flop.

Rebuilding
----------

==============================  ===========================================================================
Target                          Result
==============================  ===========================================================================
``make eco``                    patched copy of the RTL and the bench, and its design description
``make synth-top-eco``          the patched top, synthesized
``make eco-top``                the ECO stage on ``build/sdf_top/final/sdf_top.odb``
``make final-top-eco``          database, DEF, netlist, parasitics, GDS and picture in
                                ``build/sdf_top_eco/final``
``make eco-paths``              timing of the new paths
``make eco-spares``             spare cells taken and the coverage of the whole sets
``make changed-masks``          the layers that differ from release 1.2
==============================  ===========================================================================

``signoff/sdf_top_eco.toml`` signs the ECO off with the locked limits of the top, the release 1.2
partition views, the patched bench and the patched RTL. Its own goals hold the cells added, removed,
resized and moved at 0.

Limits of the change
--------------------

A change of S costs two output cycles while markers are enabled, the rebase single's first cycle and the
marker, where the plan asked for one. A marker in the rebase single's own first cycle would have to be built
from the check register, which needs a multiplexer on 38 bits of the output word (the tag and the extended
epoch) and about 45 more spare cells. The sustained throughput is judged at a fixed S and does not change.
