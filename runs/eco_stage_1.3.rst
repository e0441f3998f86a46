ECO stage of release 1.3
========================

The ECO stage (``make eco-top``, ``flow/sdf_top_eco/eco.tcl``) takes the release 1.2 routed top, binds the
feeder's rebase logic to spare cells of the top region, and routes only the nets whose pins change. Six runs
on the working build's release 1.2 database (top DEF f397ce629e6d) decided its form: three on the first
patch (three registers, 21 gates) and three on the final one (four registers, 32 gates) after the review.

First run: the borrow
---------------------

The stage looked for the compare's inverted borrow at three gates, two wrap selects and the wrap count's
enable, and stopped::

    [ERROR FLW-1308] The borrow reaches 2 gates, not 3.

Synthesis had built one select tree for the 32 wrap count bits, an ``inv_2`` behind a ``nand2b_2`` on the
borrow and ``wrap_fresh``, and the same ``o21ai`` feeds that select and the wrap count's enable. The stage
now takes one multiplexer for each distinct net of the borrow, which is one here.

Second run: wires on Metal5
---------------------------

The stage first removed the wires of every net whose pins changed. The route closed, but two of those
nets had wire on Metal5 before and none after, so Via4 and Metal5 would have changed:

=============================  ============================  ============================
Net                            Release 1.2 layers            After the second run
=============================  ============================  ============================
``u_feeder.realign``           Metal1 to Metal5, Via4        Metal1 to Metal4
``u_feeder.check_data[31]``    Metal1 to Metal5, Via4        Metal1 to Metal4
=============================  ============================  ============================

Both only gain loads in the patch, except that the ready gate's ``realign`` pin moved to ``realign | hold``.
The stage now removes the wires of the nets that lose a pin and keeps those of the nets that only gain
pins, and the ready gate takes the hold on its ``skid_valid`` input, whose net lies on Metal2 and Metal3.
The router then adds the new branches and leaves the old wire. The Metal5 and Via4 shapes of both nets
are the same three lines of the DEF before and after.

Third run: the first patch
--------------------------

With that rule the first patch (three registers in three sets, 21 gates) routed 56 nets (26 with their
wires removed, 30 with their wires kept) on Metal2 to Metal4 in about two seconds of detailed routing, and
every other net of the DEF kept its wiring line for line. Sign-off's equivalence, frozen, structure and
slack checks passed on it (setup +0.828 ns, hold +0.102 ns). The review of the pages then found a rebase
single that is older than the last marked one counting a wrap it should not (across bit 31) or the same
wrap twice (across the wrap itself), and the top's spare coverage left at 514.0 um by three sets in use
(Kernite-SDF design review, section Release 1.3).

Fourth to sixth runs: the final patch
-------------------------------------

The final patch keeps the marked quarter (two registers) and refuses a single from before the wrap, and
its four registers share two sets' clock gates, so that 32 gates and four flip-flops take two sets. Its
first run bound the registers to sets 4 and 5 and tapped ``check_data[31]`` for the quarter. That net has
wire on Metal5, and the router moved it although the net only gained loads:

=============================  ==========================  =======================================
Net                            Metal5 and Via4 lines       Layer bound in the run
=============================  ==========================  =======================================
``u_feeder.check_data[31]``    3 before, 0 after           Metal2 to Metal4
``u_feeder.check_data[31]``    3 before, 19 after          none (its own top layer, Metal5)
``u_feeder.realign``           3 before, 6 after           none
=============================  ==========================  =======================================

A net that keeps its wires keeps them only as far as the global router's new guides cover them, so no bound
holds a net's upper wires for sure. The patch therefore taps no net with wire above Metal4. The quarter comes
from the field mask's gates on ``check_data[31:30]`` (``check_aligned[27:26]``, equal to the timestamp bits
for every S up to 30), and the rebase compare's realign from the wrap base gate's enable,
``realign | wrap_fresh``, since ``wrap_fresh`` is low whenever a rebase is armed outside the realign cycle.
The RTL patch says the same, so equivalence holds both. The stage now names any routed net whose wires
reach above Metal4 and gives it no bound, and none is left.

The last run also ranks the sets: the inner set 4 first, then the edge set nearest to the feeder's
registers, set 5, where the mean of the tapped nets had taken sets 2 and 5 in the run before. It routes 72
nets (29 with their wires removed, 43 with their wires kept) on Metal2 to Metal4. Compared net by net with
the release 1.2 DEF, one more net changed its wiring, ``_02235_``, which the ECO does not touch: the router
shifted its Via3 by 0.48 um and added a short Metal4 stub to make way, so sign-off's frozen check counts 73
nets routed again. Two trials on the same patch tried to hold it and did not:

==========================================================  =====================================
Trial                                                       Nets moved that the ECO does not touch
==========================================================  =====================================
plain route (the release)                                   1 (``_02235_``)
every other net ``dont_touch`` during the detailed route    1 (``_02235_``)
the ECO's nets routed first (``-first_nets``)               2 (``_02235_``, ``_02267_``)
==========================================================  =====================================

The plan's rule that every other wire is held is therefore missed by that one via, within the allowed
masks. The router's markers are the two of the release 1.2 route at the partition abstracts' edges::

    violation type: Metal Spacing
        srcs: net:_00875_ inst:u_part1
        bbox = (3437.1400, 817.8200) - (3437.1800, 818.0200) on Layer Metal3
    violation type: Metal Spacing
        srcs: net:partition_receiver_net6494 inst:u_part3
        bbox = (6874.4200, 817.8200) - (6874.4600, 818.0200) on Layer Metal3

The stage compares them with the release 1.2 route's report and fails on any other. ``make changed-masks``
finds only the drawn Metal2 to Metal4 and Via1 to Via3 changed, all within x = 7,188 to 7,456 um and y = 203
to 441 um.

Timing and checks
-----------------

================================================  ===========  ===========  ===========
Figure                                            Release 1.2  First patch  Final patch
================================================  ===========  ===========  ===========
Sign-off setup slack, func, slow corner (ns)      +0.856       +0.828       +0.376
Sign-off hold slack, fast corner (ns)             +0.102       +0.102       +0.102
Worst new path, setup, slow corner (ns)           .            +0.827       +0.376
Worst new path, hold, fast corner (ns)            .            +0.159       +0.173
Cells added, removed, resized, moved              .            0, 0, 0, 0   0, 0, 0, 0
Nets routed again                                 .            56           72
Spare sets in use, coverage of the whole sets     .            3, 514.0 um  2, 415.6 um
================================================  ===========  ===========  ===========

The final patch's worst new setup path runs from ``check_data[30]`` through the quarter compare, the rebase
take and the new update net into the select of ``marked_aligned``, about ten gates with three crossings of
the 200 um between sets 4 and 5. The new paths keep more than the flow's 0.1 ns of hold margin, so the stage
inserted no spare buffer or delay cell. Sign-off's equivalence check proved the ECO's final netlist equal to
the patched RTL's synthesized netlist, its rtl check matched it to the patched RTL, and its frozen check
found the base layers, placement, ports, pins, pin order, outline and the masks from Via4 up unchanged,
in ``signoff run signoff/sdf_top_eco.toml --only frozen,equiv,structure,slack,electrical,rtl`` on the
working build. The figures of the release come from the clean ``make signoff`` (run record "Whole make
signoff, release 1.3").
