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
and the rebase single is read from the top quarter of both timestamps. The interface page gives the rules
and the cycles (Kernite-SDF interface, section Changes of S), and the specification the feeder's registers
(section Merge and lanes).

The RTL change is ``eco/coinc_feeder.patch``, against ``coinc_feeder.v`` only, and the bench change is
``eco/bench.patch``. ``make eco`` applies both to a copy of ``rtl/`` and ``tb/`` under ``build/eco/copy``, and
``make synth-top-eco`` synthesizes the patched top with the release 1.2 synthesis script. That netlist is the
one that equivalence holds the ECO's layout to.

The RTL patch is written with the netlist in view in two places. The rebase single's quarter is taken from
the aligned field (``check_aligned[27:26]``), which holds the timestamp's bits 31 and 30 for every S up to 30,
and the rebase compare waits for ``realign | wrap_fresh`` to fall, where ``wrap_fresh`` is always low while a
rebase is armed outside the realign cycle. Both signals exist in the release 1.2 netlist on nets that lie
on Metal4 and below, while ``check_data[31]`` and ``realign`` have wire on Metal5, which a new load could move.

The patch on spare cells
------------------------

No tool computes a functional patch, so we derived the netlist change by hand from the RTL patch, in terms
of signals that the release 1.2 netlist already has. The ECO stage (``flow/sdf_top_eco/eco.tcl``) finds
those signals by query, checks the structure around each, and stops with an error when the start netlist
is not what it expects.

=========================  =================================================================================
Signal                     Found as
=========================  =================================================================================
``check_valid``            Q of register ``u_feeder.check_valid``
``skid_valid``             Q of register ``u_feeder.skid_valid``
marker enable, low         Q of ``u_ring.marker_q``, which holds the complement since it resets to 1
``shift_load``             GATE of the clock gate ``u_feeder.u_shift_gate``
``update``                 GATE of ``u_feeder.u_marker_gate``, traced back through repair buffers to an
                           ``a21oi``
``accept``, low            output of the ``nand2b`` that takes ``skid_valid`` inverted
ready gate                 the ``o21ai`` that takes ``skid_valid`` and ``realign`` and gives ``in_ready``
``realign | wrap_fresh``   the ``or2`` on both registers that enables ``u_feeder.u_wrap_base_gate``
``check_aligned[27:26]``   the ``nor2b`` gates of ``check_data[31:30]`` with ``field_mask[27:26]``
borrow, inverted           the ``o21ai`` on ``marked_aligned[27]`` that feeds the wrap select (with
                           ``wrap_fresh``) and the wrap count's enable (with ``update``)
=========================  =================================================================================

Four registers take spare flip-flops in two sets, a group to a set. A group's flops share the set's clock
gate, whose GATE takes the OR of their load conditions, and each flop holds its value through its own D
logic. A flop keeps its scan connections and its chain place and takes D and the feeder's reset. The set's
other flops stay cleared by ``scan_en``.

======================  ===  ==============================================  =======================================
Register                Set  D                                               Set's clock gate enable
======================  ===  ==============================================  =======================================
``rebase_armed``        4    ``shift_load | (rebase_armed & ~rebase_take)``  ``shift_load | rebase_take | marker_sent``
``marker_owed``         4    ``rebase_take | (marker_owed & ~marker_sent)``  the same
``marked_top[1]``       5    ``check_aligned[27]``                           ``update`` (new)
``marked_top[0]``, low  5    ``~check_aligned[26]``                          the same
======================  ===  ==============================================  =======================================

Bit 0 of the marked quarter is kept inverted, so that the quarter reads 01 after a reset. The gates compute,
with ``enable`` the marker enable and ``ready`` the armed rebase that is not refused:

- ``ready = rebase_armed & ~(marked quarter 00 & rebase quarter 11)``.
- ``hold = enable & (ready | marker_owed)`` and ``check_ready = check_valid & ~hold``. Every load of
  ``check_valid`` but the ready gate and the scan chain moves to ``check_ready``, so the rest of the feeder
  sees an empty check register while a single is held. It then sends a due marker from its registers and
  clears ``marker_due`` when the marker is accepted, as it does for any marker.
- The ready gate takes ``skid_valid | hold`` in place of ``skid_valid`` and the true ``check_valid``, so no
  single is taken into a held check register.
- ``rebase_take = ready & check_valid & ~(realign | wrap_fresh) & (enable | ~skid_valid)``, and ``update``
  (new) ``= (update & ~rebase_armed) | rebase_take``, which moves all loads of the old update net.
- ``marker_sent = accept & ~check_ready``.
- The inverted borrow passes a multiplexer that gives the rebase wrap, inverted, while ``rebase_armed`` is
  set: the marked quarter lies two or more above the rebase single's.

That is 32 gates: 8 ``inv_1``, 4 ``inv_4``, 10 ``nand2_1``, one ``nand2_2`` (the new update net drives the
old net's loads and a clock gate), 3 ``nor2_1``, 2 ``o21ai_1``, 3 ``a21oi_1`` and one ``mux2_1``, all of the
set's own types. The ECO report (``build/sdf_top_eco/eco/eco_report.txt``) lists every cell taken with its
place.

Cells taken and the sets left
-----------------------------

The stage takes the registers' sets first and the gates from those sets while they have a free cell of the
type, each gate nearest to the mean place of the start cells that it connects. A region's sets on its edge
are the only cover of its edges and corners, so the inner set goes first and then the edge set nearest to
the feeder's registers. The patch needs more inverters and NAND gates than one set holds, so it takes two.

===  =================================  ==========================================================================================================
Set  Registers                          Gates taken
===  =================================  ==========================================================================================================
4    ``rebase_armed``, ``marker_owed``  4 ``inv_1``, 2 ``inv_4``, 4 ``nand2_1``, 2 ``a21oi_1``
5    ``marked_top[1:0]``                4 ``inv_1``, 2 ``inv_4``, 6 ``nand2_1``, ``nand2_2``, 3 ``nor2_1``, 2 ``o21ai_1``, ``a21oi_1``, ``mux2_1``
===  =================================  ==========================================================================================================

Seven sets stay whole. Measured as the floorplan check measures the placed top (``make eco-spares``), the
farthest site of the top region lies 415.6 um from the nearest whole set, against 284.7 um with all nine
sets on the release 1.2 layout and the specification's 300 um for the released base. The two sets in use
still hold 48 free gates and 12 flops, but their flops now have a clock gate with a fixed enable, so a later
ECO that needs flops should take them from the whole sets, or share an enable.

Routing and masks
-----------------

The stage removes the wires of the 29 nets that lose a pin, since those wires still reach the pin, and keeps
the wires of the 43 nets that only gain pins, to which the router adds branches. All 72 nets route on Metal2
to Metal4 with pin access on Metal1, in about two seconds of detailed routing. The router also moved one
net that the ECO does not change, ``_02235_`` beside set 5, whose Via3 it shifted by 0.48 um with a short
Metal4 stub to make way. Sign-off's frozen check counts 73 nets routed again for that reason, and every
other net keeps its wires, as the DEFs compared net by net show. Marking the other nets ``dont_touch``
moved the same net, and routing the ECO's nets first moved two, so the release keeps the plain route (see
Limits of the change). A net with wire above Metal4 would keep that wire only by chance, so the patch
taps no such net and the stage names any that it would route. The router's markers after the ECO are the two of the release
1.2 route, both at the edges of the partition abstracts, which sign-off's routing and DRC checks pass.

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
Setup slack, slow corner (ns)     +0.856       +0.376
Hold slack, fast corner (ns)      +0.102       +0.102
New paths, setup, slow (ns)       .            +0.376
New paths, hold, fast (ns)        .            +0.173
================================  ===========  ===========

The worst new setup path runs from ``check_data[30]`` through the quarter compare, the rebase take and the
new update net into the select of ``marked_aligned``, about ten gates with three crossings between sets 4
and 5, 200 um apart. The worst new hold path is the scan connection out of a spare flop of set 5.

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

A change of S costs three output cycles at the port against a fixed S, two more than release 1.2, while
markers are enabled. The plan asked for one more than release 1.2. A marker in the rebase single's own
compare cycle would have to be built from the check register, which needs a multiplexer on 38 bits of the
output word (the tag and the extended epoch), about 45 more spare cells. The sustained throughput is judged
at a fixed S and does not change.

The ECO moves one wire that it does not change, against the plan's rule that every other wire is held:
a via of the net ``_02235_`` on Metal3 and Metal4, 0.48 um. Holding all other nets as special wires in a
routing session of their own, which the router cannot move, was not built.

A single from before the timestamp wrap that is refused as a rebase single leaves tagged at the new S and is
rebuilt against the marker of the old S. That needs a change of S within the crystals' time offsets of the
wrap, once in 2^32 ticks. No word carries S (Kernite-SDF interface, section Changes of S).
