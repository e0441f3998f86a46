Repair margins from the estimate gap
====================================

The partition repairs slew and capacitance twice before routing, at placement and at global route, with
``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 %, and once more on the router's own extraction with
``PART_ROUTED_SLEW_MARGIN`` of 40 % and ``PART_ROUTED_CAP_MARGIN`` of 20 %. We measured how far each of
these readings sits from the sign-off extraction of release 1.0, at the slow corner with maximum RC and at
the fast corner with minimum RC, to see what margins the gap really asks for.

Method
------

``scripts/estimate_gap.tcl`` reads one stage database at one corner with the project's constraint file,
sets the layer values through the flow's parasitics hook, and then estimates the wires (placement or global
route), extracts them with the platform's rules as ``post_detail_route.tcl`` does, or reads a SPEF. For
every signal and clock net it writes the pin whose slew is closest to its limit and the load on the driver
against the driver's limit, as the timer's own limit checks report them. Given the table of a later reading,
it divides the later reading by this one net by net. A ratio of 1.5 means that sign-off sees 1.5 times the
slew (as a share of the limit) or the load that the estimate saw.

A net is compared only if it exists in both databases with the same pins on the same cells, so nets that
were buffered, resized or moved to another driver in between drop out. Nets held constant by case analysis
(the scan-enable tree among them) are kept apart for slew, since a driver of zero slew
leaves only the wire's own ramp of a picosecond or less. A net counts as near its limit when either reading
puts it within 30 % of the limit (``near30``). The stages and readings were:

=====================  ======================================  ===============================================
Reading                Database                                Wires
=====================  ======================================  ===============================================
placement              ``place`` (tree not built), ``cts``      placement estimate
global route           ``grt``                                 global route estimate
routed                 ``route``                               the router's extraction, as the flow runs it
routed, cuts restored  ``route``                               the same with the kit's cut resistances
sign-off               ``final``                               the sign-off SPEF at its RC corner
=====================  ======================================  ===============================================

The script runs in the place-and-route shell (``PNR`` in the tools make include) and takes its inputs from
the environment (``GAP_ODB``, ``GAP_LIBS``, ``GAP_SDC``, ``GAP_PARASITICS``, ``GAP_OUT``, and
``GAP_REFERENCE`` for the ratios). ``GAP_CUT_RESISTANCE`` sets cut resistances before extraction, and
``GAP_BUFFERS`` names the repair buffers to assess. The partition read the slow standard cells with the
slow SRAM copies, and the fast cells (1.32 V, -40 C) with the fast SRAM copies (1.32 V, -55 C). The top read
the standard cells with the partition's timing views of the same corner. Each run took one to three
seconds on four threads.

The router's extraction loses the via resistance
------------------------------------------------

The first comparison of the routed reading with sign-off showed slew ratios of 4 to 9 on a few percent of
the partition's nets, with the capacitance in agreement. Summed per net over both SPEF files, the
resistance at sign-off is 5.9 times the router's on the median net and up to 9.4 times. The technology LEF
gives 20 ohm per cut on Via1 to Via4, but the stage databases hold 2 ohm, and 0.002 ohm once the layer RC
file has run again in the same session, because the platform's ``set_layer_rc -via`` values are written
into the cut layers. Sign-off sets the kit's values back before it extracts. With those values put back
(Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), the router's resistance matches
sign-off on the median net within 0.4 % and within 1.8 % at the 99th percentile. The remaining load ratio
is the corner scaling of the sign-off SPEF files, whose capacitance unit is 1.12 pF at maximum RC and
0.88 pF at minimum RC.

Most nets don't notice, since their delay is in the driver. The one that does is ``net5605``, the write data
bit 19 from ``load_slew5608`` (``sg13g2_buf_16``) to three SRAMs. The router reads 0.34 of the slew limit
at ``A_DIN[19]`` and sign-off 0.79 (slow) and 0.87 (fast), so it is the worst near-limit net of every
stage. Its extracted resistance is 969 ohm against 2,681 ohm at sign-off.

Partition ratios
----------------

Signal nets, sign-off over each reading. ``all`` covers every compared net, ``near30`` those within 30 %
of a limit. The margin column is the smallest margin that covers the 99th percentile, 1 - 1/ratio.

====================  ======  =======  ======  =====  =====  =====  ======  ===========
Reading               Corner  Check    Nets    Med.   p95    p99    Max     p99 margin
====================  ======  =======  ======  =====  =====  =====  ======  ===========
placement, place      slow    slew     16,712  1.039  1.286  1.822  10.360  45 %
placement, place      fast    slew     16,712  0.988  1.142  1.515  7.696   34 %
placement, place      slow    load     16,712  1.041  1.328  1.929  15.810  48 %
placement, place      fast    load     16,712  0.974  1.149  1.549  11.473  35 %
placement, cts        slow    slew     19,518  1.031  1.261  1.705  4.497   41 %
placement, cts        fast    slew     19,518  0.982  1.103  1.423  5.901   30 %
placement, cts        slow    load     19,518  1.032  1.283  1.755  2.481   43 %
placement, cts        fast    load     19,518  0.967  1.098  1.391  1.950   28 %
global route          slow    slew     20,729  1.025  1.178  1.334  2.186   25 %
global route          fast    slew     20,729  0.975  1.048  1.138  2.857   12 %
global route          slow    load     20,727  1.027  1.229  1.409  1.988   29 %
global route          fast    load     20,727  0.960  1.069  1.165  1.577   14 %
routed                slow    slew     20,872  1.014  1.098  1.142  2.341   12 %
routed                fast    slew     20,872  0.958  0.983  1.029  2.548   3 %
routed                slow    load     20,870  1.012  1.101  1.118  1.161   11 %
routed                fast    load     20,870  0.936  0.972  0.981  0.996   0
routed, cuts          slow    slew     20,872  1.014  1.094  1.117  1.180   10 %
routed, cuts          fast    slew     20,872  0.954  0.980  0.988  1.491   0
====================  ======  =======  ======  =====  =====  =====  ======  ===========

The loads of the routed reading don't depend on the cut resistances and are the same with them restored.
The fast maximum of 1.491 is ``part_id_fwd[0]``, at 2 % of its limit.

Near the limits, both corners. Slew has a single near net at most stages, ``net5605``, so its p99 is that
net's ratio. Load has up to 52 near nets, and only a few at the fast corner before routing.

====================  ======  ===============  ================  ===============  ================
Reading               Corner  Slew nets, p99   Slew margin       Load nets, p99   Cap margin
====================  ======  ===============  ================  ===============  ================
placement, place      slow    1, 2.591         61 %              34, 2.118        53 %
placement, place      fast    1, 3.328         70 %              3, 0.269         0
placement, cts        slow    1, 2.463         59 %              45, 2.015        50 %
placement, cts        fast    1, 3.177         69 %              none
global route          slow    3, 1.911         48 %              52, 1.499        33 %
global route          fast    2, 2.110         53 %              24, 0.934        0
routed                slow    1, 2.341         57 %              51, 1.138        12 %
routed                fast    1, 2.548         61 %              12, 0.892        0
routed, cuts          slow    1, 1.103         9 %               51, 1.138        12 %
routed, cuts          fast    1, 0.884         0                 12, 0.892        0
====================  ======  ===============  ================  ===============  ================

Against the routed reading with the cuts restored, which is what the last repair would see after the fix,
global route reads 1.34 on the near-limit loads at both corners (27 and 28 nets) and 1.73 (slow) and 2.39
(fast) on the two or three near-limit slews, again ``net5605``. Over all signal nets it reads 1.23 (slow)
and 1.25 (fast) for slew and 1.30 and 1.29 for load at the 99th percentile.

Clock nets, read apart, have no net near a limit. Their p99 ratio against sign-off is 1.26 to 1.30 for
slew and 1.12 to 1.30 for load after the tree, 1.15 to 1.21 and 1.02 to 1.17 at global route, and below
1.16 and 1.09 on the routed reading.

Top ratios
----------

The top has no net within 30 % of a limit. Its 81 slew and up to 10 load nets within 50 % are the partition
outputs, whose limits and drive come from the views, and read 1.00 to 1.01 at every stage. Over all
signal nets:

====================  ======  ======  =====  ======  =====  ======
Reading               Corner  Nets    Slew   p99     Load   p99
                                      med.           med.
====================  ======  ======  =====  ======  =====  ======
placement, place      slow    11,187  1.026  1.589   1.032  1.951
placement, cts        slow    12,709  1.025  1.281   1.029  1.360
global route          slow    14,073  1.023  1.268   1.030  1.341
global route          fast    14,073  0.985  1.115   0.970  1.130
routed                slow    14,073  1.011  1.125   1.011  1.126
routed                fast    14,073  0.964  1.032   0.941  0.999
routed, cuts          slow    14,073  1.011  1.112   1.011  1.126
====================  ======  ======  =====  ======  =====  ======

The lost cut resistance costs the top only 1 % at the 99th percentile, and its worst routed slew ratio is
1.23 (fast).

Derived margins
---------------

A margin ``M`` covers a ratio ``r`` when ``(1 - M) r`` stays at or below 1. A 20 % margin thus covers a
ratio of 1.25 and a 40 % margin a ratio of 1.67.

The routed repair is the last one, so its margins must cover the gap to sign-off. As the flow extracts
today, the 40 % slew margin covers a ratio of 1.67 but ``net5605`` reads 2.55 at the fast corner. It passed
sign-off only because the router put it at 0.34 of its limit, and a similar net at 0.6 would have failed.
With the kit's cut resistances set before ``extract_parasitics``, the worst signal net at either corner
that uses a tenth of its limit or more reads 1.18 for slew (``net2981``, slow), and the worst load reads
1.16. A slew margin of 16 % and a capacitance margin of 14 % then cover
every signal net, and 10 % and 12 % cover the near-limit nets at the 99th percentile. We propose 15 % for
both, with the cut resistances restored.

The repairs before routing only decide how much the routed repair has left to do. At global route the
near-limit loads read 1.34 against the corrected routed reading, which asks for 26 %, and the 99th
percentile of all signal nets asks for 20 % on slew and 24 % on capacitance. The present 20 % is
therefore about right for slew and a little short for capacitance. Against sign-off directly, the near-limit
loads ask for 33 % at global route. At placement the gap is far wider (p99 of 1.8 to 1.9 on all signal
nets, 2.1 on the near-limit loads, so 45 % to 53 %), but the same two variables drive both repairs, and a
margin set for placement would buffer nets that global route reads well. ``net5605`` can't be covered by
any margin short of 60 % to 70 % at the earlier stages, and it is the routed repair, reading the right
resistance, that must catch nets like it.

======================================  ======  ===========  =========================================
Repair                                  Slew    Capacitance  Covers
======================================  ======  ===========  =========================================
placement and global route, now         20 %    20 %         ratio 1.25
placement and global route, proposed    20 %    25 %         p99 at global route, near-limit loads
routed, now                             40 %    20 %         ratio 1.67 and 1.25
routed, proposed with cuts restored     15 %    15 %         every signal net, ratio 1.18 and 1.16
======================================  ======  ===========  =========================================

Repair buffers that sign-off would not need
-------------------------------------------

The final partition holds 3,494 cells named ``rebuffer`` (2,530), ``load_slew`` (739), ``fanout`` (197)
and ``max_cap`` (28). No ``split``, ``wire`` or ``max_length`` cells are left. After the floorplan's setup
repair there are 224 ``rebuffer`` cells. Placement, with its timing-driven repair and the placement repair
(1,030 buffers in 231 nets), ends with 2,243 ``rebuffer``, 849 ``load_slew``, 173 ``fanout`` and 8
``max_cap`` cells. The tree stage's setup repair brings ``rebuffer`` to 2,530, global route's repair adds
123 buffers and the routed repair 32.

For every non-inverting buffer the script merges its two nets on the sign-off reading and asks whether the
driver would still meet the load, slew and fanout limits, with the driver's slew scaled by the load and
the wire ramp behind the buffer added on top. Setup slack at the driver must absorb half the slew
increase and hold slack at the buffer's loads the buffer delay. Each buffer is judged alone.

=============  =========  ========  ======================  ==================================
Name           Assessed   Spare     Needed                  Not assessed
=============  =========  ========  ======================  ==================================
rebuffer       1,614      318       1,296                   911 inverters, 5 on scan enable
fanout         194        158       36                      3 on scan enable
load_slew      185        88        97                      554 on scan enable
max_cap        28         5         23
=============  =========  ========  ======================  ==================================

About 570 buffers, one in six, would meet their limits at both corners without help. About 1,180 of the
needed ``rebuffer`` cells are held by IHP's fanout limit of 8 alone, and only 80 to 110 by slew,
capacitance or timing. The cells on the scan-enable tree sit on nets that case
analysis holds constant in both modes, so the timer checks no limit on them.

Failed and unchecked
--------------------

The script stopped with exit code 1 on a SPEF path that does not exist
(``FLW-0990 estimate_gap: missing input .../max_1p08V_125C.spef``), on the top's SPEF read into the
partition (``FLW-0994 ... leaves 19101 routed drivers without parasitics``), and on a SPEF cut off after
2 MB, in the reader. At the top, 234 partition output pins meet their neighbours by abutment and have no
wire, which the check allows.

The margins rest on one layout per level, and the near-limit slew figures on one net. The buffer count
is an estimate from scaled slews and slack, with no trial removal and rerouting, and removing neighbouring
buffers together would need more than the sum. The proposed settings were not run through the flow, and
the effect of the cut resistances on the global-route estimate, which uses the platform's via values, was
not measured. Sign-off was not run for this record.
