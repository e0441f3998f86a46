Kernite-SDF timing constraints
==============================

The design is timed at two levels, the top (``sdf_top``) and the hardened partition (``sdf_part``), in the
modes ``func`` and ``shift``, which sign-off times, and ``capture``, which the project's flat timing times. Each level has one constraint file, ``constraints/sdf_top.sdc`` and
``constraints/sdf_part.sdc``. The file takes its mode from the environment variable ``SIGNOFF_MODE``, which
sign-off sets, and falls back to ``func`` when it is unset, as it is in synthesis and layout. This page
explains the clocks, how we split the top's port budgets into the partition's, and why each exception is
there.

Clocks and modes
----------------

==========================  =========  =========  ======================================================
Clock                       func       shift      Defined on
==========================  =========  =========  ======================================================
``core_clk``                8.51 ns    40 ns      port ``core_clk``, at both levels
``ring_clk``                40 ns      40 ns      port ``ring_clk``, at both levels
``ring_clk_fwd``            40 ns      40 ns      partition port ``ring_clk_fwd``, from ``ring_clk``
==========================  =========  =========  ======================================================

The two clocks are asynchronous in both modes. Every clock has 250 ps of setup and 50 ps of hold
uncertainty, and every cell and net delay is derated by 5% early and late. Each mode is timed at the slow
corner with maximum RC and at the fast corner with minimum RC.

Inside a partition the clock slots (``core_clk_slot`` to ``core_clk_slot_fwd`` and ``core_clk_fwd``) are
not clocks. They drive no register there, so the partition treats them as feedthroughs with a bounded delay.
At the top they are ``core_clk``, which propagates through each partition's timing view to the next
partition's ``core_clk`` pin. The ring clock does clock the partition, and it also leaves on the west edge
for the neighbour. We declare it there as a generated clock, because a clock net that simply ends at an
output port would count as an unconstrained endpoint. No data is timed against ``ring_clk_fwd``.

The top declares no clock of its own on the partitions. The partition's timing views are written without
the generated clock on ``ring_clk_fwd``, so a view gives ``ring_clk`` to ``ring_clk_fwd`` as a plain
combinational arc (positive unate, 0.51 ns at the slow corner and 0.23 ns at the fast corner for a light
load). ``ring_clk`` propagates through that arc as it would through a buffer, and each partition is clocked
one feedthrough later than its east neighbour. Once clocks are propagated, the top's timing therefore sees
the real lag ``D`` on every ring path between partitions. For example, on the placed top at the fast corner
``ring_clk`` reaches ``u_part2`` about 0.3 ns after ``u_part3``, and the forward path from ``u_part3``'s
``ring_fwd_data`` to ``u_part2``'s ``ring_in_data`` holds by 3.5 ns with that lag counted.

An earlier form of the top's constraints put a generated clock on each partition's ``ring_clk_fwd`` pin.
OpenROAD's timer never finished a report with a generated clock on a view pin (sign-off's timing sessions
ran for 30 minutes without a result), and the combinational arc makes such clocks unnecessary.

The mode pins are held by case analysis:

==========================  ======  =======  ======================================================
Port                        func    shift    Reason
==========================  ======  =======  ======================================================
``test_mode``               0       1        mode pin
``scan_en``                 0       1        mode pin
``core_rst_n``              free    1        the tester keeps the resets released while shifting
``ring_rst_n``              free    1        as ``core_rst_n``
``scan_in`` (top only)      0       free     the tester holds the scan inputs low in operation
==========================  ======  =======  ======================================================

Holding the resets in shift matters because ``test_mode`` bypasses every reset synchronizer, so a moving
raw reset would reach the reset pin of every register with no synchronizer in between. The views carry no
logic function, so the constant on the top's reset ports stops at ``u_part3``'s reset feedthroughs. In
shift the top therefore also holds the ``core_rst_n`` and ``ring_rst_n`` pins of ``u_part2``, ``u_part1``
and ``u_part0`` at 1. Without this the timer reports those six pins as unconstrained endpoints.

The top also states the constants that the partitions pass west, since their views carry no logic function.
The ``part_id`` pins of ``u_part2``, ``u_part1`` and ``u_part0`` are held at 2, 1 and 0, and the
``credit_fwd[3]`` pins of ``u_part3`` to ``u_part1``, which each partition drives low, are held at 0.
Without them the timer would see the ``part_id`` and ``credit_in[3]`` pins of the western partitions as
unconstrained endpoints.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers, which the sign-off command's SDC procedure
(``at_mean_arrival``) finds once the clock tree is built. Every input is driven by ``sg13g2_buf_2`` and every
output carries 20 fF, at both levels. The top's budgets are the specification's targets, apart from the
scan outputs in ``func``, for which the specification gives none:

============================================  ========  =========  ==========  =========
Top port                                      Clock     Input      Output      Minimum
============================================  ========  =========  ==========  =========
``blkN_valid``, ``blkN_amp``, ``blkN_time``   core_clk  3.0 ns                 0.0 ns
``singles_ready``                             core_clk  3.4 ns                 0.0 ns
``singles_valid``, ``singles_data``           core_clk             3.4 ns      0.0 ns
``ring_in_data``, ``ring_in_frame``           ring_clk  20 ns                  0.0 ns
``ring_out_data``, ``ring_out_frame``         ring_clk             20 ns       0.0 ns
``scan_in``, ``scan_out`` (shift)             by chain  20 ns      20 ns       0.0 ns
``scan_out[7:0]`` (func)                      core_clk             1.0 ns      0.0 ns
``scan_out[8]`` (func)                        ring_clk             20 ns       0.0 ns
============================================  ========  =========  ==========  =========

Scan chains 0 to 7 are timed on ``core_clk`` and chain 8 on ``ring_clk``. The functional ports keep their
budgets in shift, because a scan flip-flop checks its data pin whatever its scan enable is.

In ``func`` the tester does not read ``scan_out``, but the pins still follow the last register of each chain,
and sign-off wants every output that switches to have a positive output delay and a hold check. Chain 8
keeps its 20 ns, since ``ring_clk`` runs at 40 ns in both modes. Chains 0 to 7 get 1.0 ns. Their path starts
at ``u_part0``'s last scan register and runs through the turnaround and four return feedthroughs to the port,
about 5.9 ns at the slow corner on the placed top, so 1.0 ns leaves about 1.4 ns for clock offset and routing.
Note that the partition budgets alone would not close it (4.06 ns out of ``u_part0``, four feedthroughs of
1.0 ns and 0.5 ns of top wiring make 8.56 ns), so this path rests on the top's own timing.

What the partition sees
~~~~~~~~~~~~~~~~~~~~~~~

The partition budgets come from the floorplan (Kernite-SDF partition floorplan, section Outline) and from the
way the clocks reach each partition:

==================================================  =============  ==================================================
Item                                                Value          Source
==================================================  =============  ==================================================
partition width, east pin to west pin               1698.72 um     partition floorplan
channel between partitions                          under 20 um    partition pitch on the 0.42 um track grid
wire across a channel (Metal3 or Metal5)            10 ps          estimate
one partition feedthrough, slow corner              0.5 ns         estimate, bounded at 1.0 ns
top wiring from an east port to ``u_part3``         0.5 ns         estimate for the top region, about 0.7 mm
``core_clk`` offset between neighbours              0.05 ns        slot mismatch of one feedthrough, fast corner
``core_clk`` offset, top against ``u_part0``        0.15 ns        three such mismatches
``ring_clk`` delay ``D`` between neighbours         0 to 2.0 ns    series feedthrough, 0.5 ns expected
==================================================  =============  ==================================================

The block ports are placed on the die edge exactly over the partition pins that they drive, so the top adds
no wire to them. The ring clock reaches each partition one ring feedthrough after its east neighbour, so the
west partner of a ring path is clocked ``D`` later and the east partner ``D`` earlier.

Splitting a path across the abutment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes, credits, the ring and the scan chains run from a register in one partition to a register in its
neighbour. The sender closes its half against an output budget ``O`` and the receiver its half against an
input budget ``I``, and each subtracts the setup uncertainty ``U`` on its own. Let ``w`` be the channel wire,
and let the receiver's clock lead the sender's by up to ``lead`` and lag it by up to ``lag``. The two halves
then add up to a path that meets the period ``T``, and to a path that holds, when::

    O + I   >=  T - U + w + lead
    O_min   <=  -(I_min + lag)

For a lane, ``T`` = 8.51 ns, ``U`` = 0.25 ns, ``w`` = 0.01 ns and ``lead`` = ``lag`` = 0.05 ns, so ``O + I``
must reach 8.32 ns. We split it evenly as 4.2 + 4.2 = 8.4 ns. Each partition then has 8.51 - 4.2 - 0.25 =
4.06 ns for its half, which covers a clock-to-output and a repeated wire across the whole partition (about
1 ns), at whichever end the station sits. With ``I_min`` = 0 the sender holds its outputs for 0.1 ns, twice
the lag.

For a forward ring path (``ring_fwd`` to ``ring_in``, west bound) the receiver lags by ``D``, so 20 + 20 ns
meets 40 - 0.25 + 0.01 = 39.76 ns, and hold needs ``O_min`` of -2.0 ns. A return path (``ring_ret_out`` to
``ring_ret_in``, east bound) leads by ``D`` instead. It needs ``O + I`` of 41.76 ns, so the return output
gets 22 ns, while its hold is free.

The block ports start from the top's 3.0 ns. We add 0.15 ns for one buffer per port, in case the top's
electrical check asks for a row of them along the south edge, and 0.15 ns for the clock offset between the
top's registers and ``u_part0``. That gives 3.3 ns. The minimum is the top's 0.0 ns less the same clock
offset, -0.15 ns.

In shift the scan inputs keep the top's 20 ns. ``u_part0``'s scan outputs feed the return path rather than a
neighbour. That path runs through the turnaround, four return feedthroughs of up to 1.0 ns each and about
0.5 ns of top wiring to ``scan_out``, whose own budget is 20 ns. So the scan outputs get 25 ns, and
25 + 20 ns also covers the 40 ns abutment path between partitions. In func the abutment scan paths are real paths, since the scan
flip-flop checks its scan data pin in every mode, and they take the lane budgets.

Partition budgets
~~~~~~~~~~~~~~~~~

The table lists every port group of ``sdf_part`` that carries a budget. Each budget counts from the mean
arrival of its clock at the partition's own registers, every input is driven by ``sg13g2_buf_2`` and every
output carries 20 fF. "Both" means that the budget holds in ``func`` and in ``shift``.

============================================  ========  =====  ========  =========  ====================
Partition port                                Clock     Mode   Minimum   Maximum    Derived from
============================================  ========  =====  ========  =========  ====================
``blk0_*``, ``blk1_*`` (in)                   core_clk  both   -0.15 ns  3.3 ns     top block ports
``lane_in_*``, ``credit_in`` (in)             core_clk  both   0.0 ns    4.2 ns     abutment
``lane_out_*``, ``credit_fwd`` (out)          core_clk  both   -0.1 ns   4.2 ns     abutment
``scan_in[7:0]`` (in)                         core_clk  func   0.0 ns    4.2 ns     abutment
``scan_fwd_out[7:0]`` (out)                   core_clk  func   -0.1 ns   4.2 ns     abutment
``scan_in[7:0]`` (in)                         core_clk  shift  0.0 ns    20 ns      top scan ports
``scan_fwd_out[7:0]`` (out)                   core_clk  shift  -0.1 ns   25 ns      return path
``ring_in_*``, ``ring_ret_in_*`` (in)         ring_clk  both   0.0 ns    20 ns      top ring ports
``scan_in[8]`` (in)                           ring_clk  both   0.0 ns    20 ns      top scan ports
``ring_fwd_*`` (out)                          ring_clk  both   -2.0 ns   20 ns      forward ring path
``ring_ret_out_*`` (out)                      ring_clk  both   0.0 ns    22 ns      return ring path
``scan_fwd_out[8]`` (out)                     ring_clk  both   -2.0 ns   25 ns      forward and return
============================================  ========  =====  ========  =========  ====================

The same figures stand as port limits in the partition's sign-off configuration, and the constraint file
sets exactly these values. Chain 8 keeps its ring budgets in both modes, since ``ring_clk`` runs at 40 ns
in both. ``credit_fwd[3]`` keeps the abutment budget, although a tie cell drives it. The top's side of
every ``u_part3`` port (the lane buffers, the credit return and the ring master) must meet the complement
of these budgets, which the top's own timing checks through the partition's views.

The other ports carry no budget. They are clocks, constants or feedthroughs:

==============================================  ============================================================
Partition port                                  Constraint
==============================================  ============================================================
``core_clk``, ``ring_clk`` (in)                 clock definitions
``core_clk_slot[2:0]`` (in)                     feedthroughs, no clock inside the partition (see below)
``ring_clk_fwd`` (out)                          generated clock from ``ring_clk``, at most 0.2 ns transition
``core_rst_n``, ``ring_rst_n`` (in)             4.0 ns without clock latency and no hold check, held at 1 by
                                                case analysis in ``shift``
``part_id`` (in)                                4.0 ns without clock latency and no hold check
``test_mode``, ``scan_en`` (in)                 case analysis, 0 in ``func`` and 1 in ``shift``
``test_mode_fwd``, ``scan_en_fwd`` (out)        none, since the inputs behind them are constant in each mode
``core_clk_slot_fwd[2]`` (out)                  tied low, a constant output in the sign-off settings
==============================================  ============================================================

Feedthroughs
~~~~~~~~~~~~

These paths run from port to port with no register, so each has a bounded delay in place of a budget. The
bound holds at every corner.

==================================================================  =======  ==========================
Path                                                                Bound    Reason
==================================================================  =======  ==========================
``core_clk_slot[0]`` to ``core_clk_fwd``                            1.0 ns   clock slot
``core_clk_slot[k]`` to ``core_clk_slot_fwd[k-1]``                  1.0 ns   clock slot
``core_rst_n`` to ``core_rst_n_fwd``, ``ring_rst_n`` likewise       1.0 ns   reset chain
``part_id`` to ``part_id_fwd``                                      1.0 ns   decrement and line
``scan_ret_in`` to ``scan_ret_out``                                 1.0 ns   scan return path
``ring_clk`` to ``ring_clk_fwd``                                    none     generated clock, ``D``
==================================================================  =======  ==========================

``test_mode`` and ``scan_en`` are constant in both modes and need no bound. The ring clock's chain is not
bounded inside the partition, since ``ring_clk_fwd`` is a clock there. Its delay is the ``D`` of the ring
budgets, which the flat clock report holds to 2.0 ns. The match of the clock slots, not their delay, is
what balances the partitions, and it is checked by the top's timing and by flat timing. The forwarded
clock ports are also limited to a 0.2 ns transition, because the neighbour's own sign-off assumes the
sharp edge of a small buffer at its clock pins.

The raw resets pass three partitions before they reach ``u_part0``'s synchronizers, and the top bounds the
whole chain to one core period. The top wiring of 0.5 ns, three feedthroughs of 1.0 ns and
4.0 ns inside ``u_part0`` add up to 7.5 ns, which fits. So inside a partition the raw resets and
``part_id`` are bounded to 4.0 ns.

Checked on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets rest on the clock offsets and the ring delay in section What the partition sees. The flat
clock report (``make clock-report``) on the release 1.1 layouts (commit ebfe69a), each level with its
sign-off extraction at the corner, finds them inside their bounds. The typical corner was not read flat
on these layouts.

==========================================  ========  ============  ========  ===========
Figure                                      Slow      Typical       Fast      Assumed
==========================================  ========  ============  ========  ===========
``core_clk``, largest offset of neighbours  0.031 ns  not measured  0.032 ns  0.05 ns
``core_clk``, top against ``u_part0``       0.044 ns  not measured  0.091 ns  0.15 ns
``ring_clk`` delay ``D`` per partition      0.622 ns  not measured  0.262 ns  0 to 2.0 ns
==========================================  ========  ============  ========  ===========

The top counts as ``u_part3``'s east neighbour here. Flat timing on the same layouts meets every path
across a partition edge in both modes (run record Flat timing across both levels). The tightest are the
block ports, with 0.891 ns of setup slack at the slow corner and 0.137 ns of hold slack at the fast
corner. The partition's own sign-off of the same layouts meets the budgets in both modes at all three
corners, with a worst setup slack of +0.132 ns at the slow corner and a worst hold slack of +0.062 ns at
the fast corner over all its paths.

Exceptions
----------

========================================  ========  ==========================================================
Exception                                 Level     Reason
========================================  ========  ==========================================================
case analysis, mode pins                  both      ``test_mode`` and ``scan_en``, one value in each mode
case analysis, raw resets at 1            both      shift only, the resets stay released while shifting
case analysis, ``scan_in`` at 0           top       func only, held low by the tester in operation
case analysis, partition straps           top       ``part_id`` and ``credit_fwd[3]`` pins, constants that
                                                    the views can't derive
case analysis, partition resets at 1      top       shift only, reset pins of ``u_part2`` to ``u_part0``,
                                                    which the views' feedthroughs don't pass a constant to
generated clock ``ring_clk_fwd``          sdf_part  forwarded ring clock that ends at a port
8.51 ns between the clocks                both      maximum delay without clock latency and no hold check,
                                                    since every crossing ends in a two-stage synchronizer or
                                                    in a register that loads after the synchronized handshake
8.51 ns from the raw resets               top       maximum delay and no hold check on asynchronous inputs
                                                    into reset synchronizers
4.0 ns from raw resets and ``part_id``    sdf_part  maximum delay and no hold check on asynchronous inputs
                                                    and a static strap
1.0 ns on each feedthrough                sdf_part  maximum delay on port-to-port paths with no register
========================================  ========  ==========================================================

The one-core-period bound on a crossing keeps the held request fields settled before the synchronized
request reaches the core side, which samples them two edges later at the earliest. The same bound on the
top's raw core reset lets an assertion reach the SRAM control synchronizer of every partition within a
cycle, so that the SRAM controls and ``singles_valid`` fall within the three cycles that the interface page
(Kernite-SDF interface, section Resets) allows.

Mode capture
------------

Mode ``capture`` times the pulses of a scan pattern, with ``test_mode`` high and ``scan_en`` low, under the
tester's order of pulses (Kernite-SDF specification, section Capture). Both constraint files take it with
``SIGNOFF_MODE`` = ``capture``. It is not a sign-off mode. ``make capture-timing`` times it flat across both
levels at the slow corner with maximum RC and the fast corner with minimum RC, and ``make handoff`` writes
its constraints for both levels.

==========================  =========  ======================================================================
Clock                       capture    Reason
==========================  =========  ======================================================================
``core_clk``                8.51 ns    a launch and capture pair of pulses at the functional period
``ring_clk``                40 ns      one pulse, at the functional period and the tester cycle
``ring_clk_fwd``            40 ns      forwarded from ``ring_clk`` in the partition, as in the other modes
==========================  =========  ======================================================================

==========================  =======  ========================================================================
Port                        capture  Reason
==========================  =======  ========================================================================
``test_mode``               1        mode pin
``scan_en``                 0        mode pin, switched only while both clocks are held low
``core_rst_n``              1        the tester keeps the resets released, since ``test_mode`` bypasses
                                     every reset synchronizer
``ring_rst_n``              1        as ``core_rst_n``
``scan_in`` (top only)      0        held low by the tester, as in func
==========================  =======  ========================================================================

Apart from the mode pins and the resets, capture is ``func``. Every port keeps its ``func`` budget at both
levels, among them the 1.0 ns of ``scan_out[7:0]`` and the abutment budgets of the partition's scan ports,
because the registers check their inputs at the functional period, and a tester at 25 MHz drives and
strobes the ports well inside those budgets. The held resets take away the recovery and removal checks and
the paths from the raw resets. The SRAMs' pin checks go too, since their memory enable is held low and the
kit's Liberty checks the other pins only while it is high. Their read data is still timed into the
registers that take it.

Every exception of ``func`` stays in capture:

========================================  ========  ==========================================================
Exception                                 Level     Reason in capture
========================================  ========  ==========================================================
case analysis, mode pins                  both      ``test_mode`` at 1 and ``scan_en`` at 0
case analysis, raw resets at 1            both      the resets stay released through capture
case analysis, partition resets at 1      top       reset pins of ``u_part2`` to ``u_part0``, as in shift
case analysis, ``scan_in`` at 0           top       held low by the tester
case analysis, partition straps           top       as in every mode
generated clock ``ring_clk_fwd``          sdf_part  as in every mode
8.51 ns between the clocks                both      maximum delay without clock latency and no hold check,
                                                    since each pulse clocks one domain and a pulse of the
                                                    other clock comes at least one tester cycle later
8.51 ns from the raw resets               top       matches no path, the resets being held
4.0 ns from raw resets and ``part_id``    sdf_part  ``part_id`` is a static strap, and the resets are held
1.0 ns on each feedthrough                sdf_part  as in every mode
========================================  ========  ==========================================================

Only the crossings change their reason. Let ``T`` = 40 ns be the tester cycle, ``L_launch`` and
``L_capture`` the clock arrivals at the two registers and ``d`` the path with the capturing register's
setup time. A crossing meets setup when::

    L_launch + d + U  <=  T + L_capture

The bound holds ``d`` to 8.51 ns. The flat clock report of the release 1.1 layouts puts the latest
register clock at 5.154 ns (``core_clk`` at the slow corner, 5.41 ns with the late derate) and the earliest
at 0.581 ns (``ring_clk`` in ``u_part3`` at the fast corner, 0.55 ns with the early derate). So
``L_launch - L_capture + d + U`` comes to 5.41 - 0.55 + 8.51 + 0.25 = 13.6 ns at most, and more than 26 ns
of ``T`` are left. For hold, the nearest edge of the other clock lies 40 ns away on either side, while the
two trees differ by less than 5 ns, so a check would pass by more than 35 ns. The bound is the one that
``func`` already needs, and capture gets no exception of its own.

The flat run also lists the crossings with their exceptions lifted, which is how they would be timed if one
tester edge pulsed both clocks. Hold from ``ring_clk`` into ``core_clk`` then fails by up to 1.19 ns at the
fast corner and 2.92 ns at the slow corner, in the ring ports of the top and ``u_part3`` (run record
"Capture timing"). The protocol is therefore a requirement on the tester, not a convenience.

Limits of these checks
----------------------

Neither level's sign-off sees the figures that the budgets assume about the other level, which are the
0.05 ns and 0.15 ns clock offsets, the ring feedthrough ``D`` of at most 2.0 ns and the 0.15 ns block port
buffer. The top's timing with the partition's views and the flat timing across both levels check them.

The partition's timing views are written from the ``func`` mode with ``SDC_VIEWS`` set in the environment.
The variable leaves out the driving cells, which would be counted into every arc of the view and then again
at the top, and the generated clock on ``ring_clk_fwd``, which gives the view an arc from that port to itself
so that the top loses the ring clock. Without it the feedthrough stays the combinational arc that carries
``ring_clk`` west at the top. Because every view comes from ``func``, the top's ``shift`` mode times the
partitions through ``func`` views, and only the partition's own sign-off covers its inside in ``shift``.
Synthesis reads the constraint files with the sign-off command's folder (``/opt/signoff``) open, since both
files source ``sdc.tcl`` from it.

The early sign-off run keeps clocks ideal, so it sees neither the lag ``D`` between partitions nor the
clock offsets. Only a whole run or the flat timing shows them.
