Kernite-SDF specification
=========================

Kernite-SDF is the singles decoder and coincidence feeder of the PET/MRI insert readout ASIC, built in IHP
SG13G2 for a 117.5 MHz core clock. Eight detector blocks deliver raw events, each four corner amplitudes and a
timestamp. A pipeline per block turns an event into a crystal number, a corrected energy and a corrected time,
and the design merges the eight streams into one 64-bit singles stream on the east edge. The ports, registers
and the exact arithmetic are in the interface page (Kernite-SDF interface). This page describes how the design
does it: levels, units, cycle counts, clocks and the ring. The floorplans, bus plan, power grid and clock
trees are derived in the partition and top floorplan pages, and the constraints and port budgets in the
timing page.

The RTL is frozen at the commit that fixed the ring frame tails and the marker wait. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit. Release 1.3 changes the
feeder after the release 1.2 layouts were signed off, so rtl/ stays at release 1.2 and the change is a
patch that the build applies to a copy of the RTL and a metal-only ECO of the routed top (Kernite-SDF ECO).

Levels
------

==================  =========================================================================================
Level               Content
==================  =========================================================================================
``sdf_top``         four ``sdf_part`` instances ``u_part0`` (west) to ``u_part3``, four ``lane_buffer``,
                    ``lane_merge``, ``coinc_feeder``, ``ring_master``, reset synchronizers
``sdf_part``        two ``blk_decoder``, ``pair_merge``, ``lane_source``, ``lane_station``, ``ring_node``,
                    four SRAMs, reset synchronizers. Hardened once and placed four times, unmirrored.
``blk_decoder``     ``blk_fifo``, ``blk_front``, two ``anger_div``, ``flood_lookup``, ``crystal_corr``
==================  =========================================================================================

Wrappers stand between the logic and every kit cell that the RTL names: ``sram_flood``
(RM_IHPSG13_1P_512x64_c2_bm_bist), ``sram_table`` (RM_IHPSG13_1P_64x64_c2_bm_bist), ``clock_gate``
(sg13g2_slgcp_1), ``sync_2ff`` and ``reset_sync``. The ring frame logic that the partitions and the top share is
the module ``ring_port``.

Clocks and modes
----------------

=============  ===============================================================================================
Clock          Use
=============  ===============================================================================================
``core_clk``   8.51 ns in modes ``func`` and ``capture``, 40 ns in mode ``shift``. All event logic, lanes and the
               singles port.
``ring_clk``   40 ns, asynchronous to ``core_clk``. Ring frame logic and ring-domain registers.
=============  ===============================================================================================

Mode ``shift`` holds ``test_mode`` = 1 and ``scan_en`` = 1 and runs both clocks at 25 MHz. Mode ``func`` holds
both at 0. Mode ``capture`` holds ``test_mode`` = 1 and ``scan_en`` = 0 between two shifts (section Capture).

Clock slots
~~~~~~~~~~~

The only way west for the top's clock is through the partitions, since nothing runs above or below the row.
A series feedthrough would put ``u_part0``'s registers about 1.5 ns after ``u_part3``'s, which breaks the block
ports' hold and the spread of port registers. So ``core_clk`` travels in slots. A partition clocks itself from
its east ``core_clk`` pin and passes three more slots west through matched buffer chains:
``core_clk_fwd`` = ``core_clk_slot[0]``, ``core_clk_slot_fwd[0]`` = ``core_clk_slot[1]``,
``core_clk_slot_fwd[1]`` = ``core_clk_slot[2]``, and ``core_clk_slot_fwd[2]`` is driven low. The top drives
``u_part3``'s ``core_clk`` through three feedthrough delays, ``core_clk_slot[0]`` through two,
``core_clk_slot[1]`` through one and ``core_clk_slot[2]`` through none, so all four partitions and the top see
one insertion delay. ``ring_clk`` runs as a plain series feedthrough (``ring_clk`` to ``ring_clk_fwd``), since a
ring hop has 40 ns.

The top's ladder is sized on the routed top to the chains and insertion of the partition under it, so a
partition laid out again takes a top laid out again, as in release 1.5. Releases 1.4 and 1.4.1 laid the
partition out under the unchanged release 1.3 top instead, and held its slot chains within 0.014 ns of
release 1.2's and its insertion within a window (Kernite-SDF partition floorplan, sections Release 1.4 and
Release 1.4.1).

Clock gating
~~~~~~~~~~~~

Every register group of the block pipeline that loads on a valid bit or an enable is clocked through its
own ``clock_gate``, so that a stage without an event sees no clock edge. At the workload a block carries
about one event in eight cycles, and a scan flip-flop on a free-running clock draws about 4.5 uW at the
typical corner whether it loads or not (run record Release 1.0 by class). The gate's enable is
the load condition that the group had as a multiplexer select, so every register takes the same value at
the same edge as before, and behaviour at the ports does not change. Every gated group has an
asynchronous reset or none, so a reset never waits for its gate to open.

=====================  ================================================  =====  ===================================
Gate (per block)       Registers                                         Flops  Enable
=====================  ================================================  =====  ===================================
``u_fifo`` entry k     one FIFO entry                                    80     ``push`` at write index k
``u_front`` corner     ``corner_a`` to ``corner_d``, ``corner_time``     80     ``in_valid & ~corner_valid``
``u_front`` out        ``out_energy``, ``out_num_x/y``, ``out_time``     72     ``advance & ~zero``
stage k (0 to 4)       ``divider_energy[k]``, ``divider_time[k]`` and    76 to  ``divider_load[k]``
                       step k + 1 of ``u_div_x`` and ``u_div_y``         84
``u_lookup`` read      ``read_byte``, ``read_energy``, ``read_time``     49     ``issue``
``u_lookup`` data      ``data_word``, ``data_byte/energy/time``          113    ``capture``
``u_lookup`` out       ``out_crystal``, ``out_energy``, ``out_time``     52     ``advance``
``u_lookup`` capture   ``ring_rdata``                                    64     ``ring_capture``
``u_corr`` read        ``read_crystal``, ``read_energy``, ``read_time``  52     ``issue``
``u_corr`` data        ``data_word``, ``data_crystal/energy/time``       116    ``capture``
``u_corr`` product     ``product_*``, ``window_low/high``                106    ``product_load``
``u_corr`` out         ``out_crystal``, ``out_energy``, ``out_time``     54     ``advance``
``u_corr`` capture     ``ring_rdata``                                    64     ``ring_capture``
=====================  ================================================  =====  ===================================

A block has 8 FIFO entry gates and 16 more, so a partition holds 48 gates in its two blocks, 26 in the ring
node, merge, lane source and station, 74 in all, against 50 before the pipeline was gated. The top has 48
gates in its lane buffers, one per entry, and six more on the singles path: one for each of the merge's
four head registers (``head_free[i] & lane_valid[i]``, 58 flip-flops each after synthesis), one for the
feeder's check register (``check_load``) and one for its skid register (``accept & ~port_free``). Only
single control bits stay on the free clock with a load enable, such as the valid bits, the FIFO's occupancy
and indices and the drop pulses, together with the ring port's request, command and read data registers
(about 90 flip-flops per partition).

In release 1.2 the top gates its slowly changing registers as well. The reason is sign-off's power report
of the release 1.1 top over the workload's steady window, the specified load of one event per eight cycles
per block. It gave the top's own cells 7.783 mW at the typical corner, and 2.83 mW of that (36%) went to
the 614 flip-flops on the free-running clocks, most of which hold their value for thousands of cycles. The
epoch registers change only when the epoch field wraps or S changes, and a ``RATE`` counter counts the
singles of one block. By the report's register groups, the registers gated below drew about 1.7 mW of
the 2.83 mW. Fourteen gates were added, and the top now holds 68.

===========================  ===================================================  =====  ===========================
Gate                         Registers                                            Flops  Enable
===========================  ===================================================  =====  ===========================
``u_ring`` rate k (0 to 7)   ``RATE`` k counter                                   16     ``clear | (single_sent[k]
                                                                                         & ~&value)``
``u_ring`` epoch             ``shift_q``, ``marker_q`` (``EPOCH``)                6      write of ``EPOCH``
``u_feeder`` shift           ``shift``, ``field_width``, ``field_mask``           38     ``next_shift != shift``
``u_feeder`` marker          ``marked_field``, ``marker_tag``, ``marker_epoch``   70     ``update``
``u_feeder`` aligned         ``marked_aligned``                                   28     ``update | realign``
``u_feeder`` wraps           ``wraps``                                            31     ``update & wrapped``
``u_feeder`` wrap base       ``wrap_base``, ``wrap_next``                         64     ``wrap_fresh | realign``
===========================  ===================================================  =====  ===========================

The counters, ``EPOCH`` and the marker registers take the load condition that they had as a multiplexer
select. The shift and wrap base groups loaded a new value at every edge in release 1.1, so their enables
are derived. ``field_width`` (32 - S) and ``field_mask`` follow from S alone, and the group changes exactly
when ``next_shift`` differs from ``shift``. ``wrap_base`` and ``wrap_next`` are ``wraps`` and ``wraps + 1``
shifted by ``field_width``, and both of these change only at an edge that also sets ``wrap_fresh`` or
``realign``. The shifted counts can therefore differ from the value they hold only in the cycle after such
an edge, when the gate is open. Every register takes the same value at the same edge as in release 1.1.

3,503 of the top's 3,752 flip-flops now sit behind a gate, against 3,138 in release 1.1, and 249 stay on
the free clocks (174 on ``core_clk``, 75 on ``ring_clk``):

=================================================================================================  =====
Free-running registers of the top                                                                  Flops
=================================================================================================  =====
ring port ``u_ring.u_port`` (34 in the core domain, 66 in the ring domain)                         100
feeder output register, ``singles_data`` and ``singles_valid``                                     65
lane buffer occupancy, pointers and credit                                                         52
reset synchronizers                                                                                10
delivery pulses ``single_sent``                                                                    8
ring input and output registers                                                                    5
control bits: check, skid and four head valids, ``marker_due``, ``realign`` and ``wrap_fresh``     9
=================================================================================================  =====

The ring port registers carry the clock-domain crossing of the register access, which is written around
their load enables, and they change only on a ring access. The feeder's output register keeps its
synchronous reset and enable.

The FIFO entries were gated from the start, yet each drew about 2.4 uW, ten times a gated lane register,
because data that changes on an idle block port reached the D pin of every entry in every cycle. The port
data now passes an AND with ``blkN_valid`` on its way to the entries (80 two-input gates per block), so an
idle port leaves the entries' inputs at zero. An entry loads only on ``push``, which implies
``blkN_valid``, so the stored values are the same.

Every ``clock_gate`` takes ``scan_en`` on its test pin (SCE of sg13g2_slgcp_1). Shift holds ``scan_en`` high,
so every gated register shifts. Capture leaves it low, so a gate follows its enable and a stuck enable shows
in the captured data. With ``test_mode`` on the test pin, as in release 1.0, every gate would pass every
capture clock and hide its enable from the patterns.

Data flow and cycle counts
--------------------------

Block pipeline
~~~~~~~~~~~~~~

Each ``blk_decoder`` is a valid/ready pipeline that takes one event every two core cycles. The limit comes from
the SRAM port schedule below, and it matches the block port's peak rate.

==================  ======  ===========================================================================================
Unit                Cycles  Work
==================  ======  ===========================================================================================
``blk_fifo``        1       ``FIFO_DEPTH`` entries of 81 bits (amplitudes, timestamp and a valid bit). Write at the
                            port, drop and count when full (occupancy before the edge). Entries are clock gated, and
                            the port data reaches them only while ``blkN_valid`` is high.
``blk_front``       2       baseline subtraction with clamp, then the sum E and the two Anger numerators b + d and c + d
``anger_div`` x2    6       restoring division, one quotient bit per stage. Five bits are registered and the sixth goes
                            straight into the flood address register. The clamp at 63 falls out of the algorithm.
``flood_lookup``    4       word address and byte select registered at the SRAM pins, read, read data registered at the
                            pins, byte select and gap check. A further register carries the crystal from band A to band B.
``crystal_corr``    5       table address at the pins, read, read data registered at the pins, partial products with the
                            offset add, then the sum, saturation and window compare into the output register
==================  ======  ===========================================================================================

An event takes 16 cycles from the edge that samples ``blkN_valid`` to the block's output, or 17 when the FIFO
waits for its phase. Up to the flood map's output register a stage hands its event on only to an empty stage,
so those ready signals come from registered valid bits. In ``crystal_corr`` a stage also loads at the edge at
which its successor takes its word, and the output register at the edge at which ``pair_merge`` takes it. Both
blocks of a partition share one SRAM phase, so their output registers fill at the same edge and the merge takes
one of them a cycle late; loading as it is emptied, that block keeps its next table read, and the pair gives
one lane word a cycle at the ports' peak rate. Drop pulses are registered and come one cycle after their event.

The FIFO gives out one event every two cycles at most, aligned to the flood map's pipeline slot. Each stage
holds while its successor is full and not being emptied. The flood map and table reads are issued only when the register that takes
their data will be empty when the word returns, and that register loads only in the cycle after its own read.
The pipeline's reads sit at the SRAM pins in the cycles with phase 0, for the table as well as the flood map,
since the two reads are four cycles apart. The ring's accesses take the cycles with phase 1. Each SRAM has a
ring capture register of its own at its pins, and ``SRAM_RDATA`` shows the one that was read last.

Merge and lanes
~~~~~~~~~~~~~~~

``pair_merge`` registers the older of the two blocks' heads each cycle, block 0 on a tie, and can pass one word
every cycle. ``lane_source`` sends a word on lane slot 0 of the east edge when it holds a credit. It starts
with ``LANE_CREDITS`` = 12 credits after the core reset, spends one per word and gains one per pulse on
``credit_in[0]``. ``lane_station`` holds one register for each forwarded lane and credit: east slot ``k+1``
is the west slot ``k`` input a cycle later, and west credit ``k`` is the east credit ``k+1`` input a cycle later.
The fourth credit slot and the fourth clock slot leave the west edge driven low, and ``part_id_fwd`` =
``part_id`` - 1.

At the top, lane ``i`` (partition ``i``) arrives on ``u_part3``'s east slot ``3 - i``. Each ``lane_buffer`` holds
12 words and returns a credit pulse for each word that it releases, so a lone lane can run at a word per cycle
over the credit round trip of about 10 cycles. ``lane_merge`` holds one registered head per lane and picks by
the tournament of the interface page, which needs two 32-bit compares in series and a 64-bit select in one
cycle. ``coinc_feeder`` holds each single for one cycle in a check register, where its tag is filled in and its
epoch is compared with the marked one from registers alone. A newer epoch updates the waiting marker word at
the edge where the single enters a two-word output buffer, so a due marker leaves in the first free cycle
with the newest epoch, and the buffer only ever takes a word from a register. The buffer also registers
``singles_ready`` before it reaches the merge. The feeder counts singles per block for the ``RATE`` registers.

From release 1.3 a change of S arms a rebase (``rebase_armed``). The first single compared at the new S then
counts as newer whatever the kept field, and the wrap at the rebase is read from the top quarter of its
timestamp against that of the last marked single, which two registers keep (``marked_top``). A single from
before the timestamp wrap, against a marked one after it, is not rebased on. While markers are enabled the
rebase single is held in the check register by ``hold``, which the rest of the feeder sees as an empty check
register. In the single's first compare the marker registers take its epoch and ``marker_owed`` is set, so in
the next cycle with room the feeder sends the marker from its registers as it sends any due marker, and the
single follows. While markers are disabled the single leaves as usual and the marker stays owed, and once
markers are enabled again the next single waits in the check register until the owed marker has left. The
rules and the cycles are in the interface page (section Changes of S). Four registers and 32 gates
implement this on the spare cells of the top region (Kernite-SDF ECO).

Long wires
~~~~~~~~~~

The longest wires of the design carry the lanes. Inside a partition a lane bit runs from its west pin to
its station register and on to its east pin, 1.7 mm in all, and at the top the lanes of ``u_part3`` fan out
to the lane buffers over up to 980 um. Each wire is driven by a port buffer, and at the top a receiving
buffer stands beside each partition output pin that drives a long net. The partition's abstract carries
no antenna values, so the top puts an antenna diode beside each partition input and beside each gate that
a partition drives. No repeaters are planned. At the slow corner the wire length at which a
repeater gives the least delay per micron is 1,050 um for ``sg13g2_buf_8`` and 1,250 um for ``sg13g2_buf_4``,
longer than every net of the top, and repeaters at 400 um cost 110 cells and 0.24 ns of slack on the top's
lane nets in a trial at placement (run record "Long wires of the top"). Port buffers placed before the
first repair gained 0.35 ns on those nets for 156 cells, which the top's +2.7 ns on them does not need.

The longest single net starts inside a partition: a lane output buffer (``sg13g2_buf_4``) drives up to
1.5 mm to its east pin and on through the channel into the neighbour's input, about 2.7 mm in all, with a
slew of 1.54 ns at the far end against the limit of 2.41 ns at the slow corner in release 1.0. The net has a
whole cycle from the station register to the next partition's, with 4.1 ns of flat setup slack in release
1.0, so it keeps its port buffer alone. Flat timing and the top's electrical check cover it.

Lane latency
~~~~~~~~~~~~

From a word on ``u_part0``'s lane output to ``singles_data``, without contention:

==========================  ======
Step                        Cycle
==========================  ======
``u_part0`` lane output     0
``u_part1`` station         1
``u_part2`` station         2
``u_part3`` station         3
lane buffer                 4
merge head register         5
feeder check register       6
feeder output register      7
==========================  ======

The bound is 8 cycles. Lanes 1 to 3 pass fewer stations.

SRAM port schedule
------------------

Each partition has one core-domain phase bit, cleared by the core reset and toggled every cycle. A flood map
serves the pipeline when the phase is 0 and the ring when it is 1. The table serves the pipeline in the same phase, since the two reads are four cycles apart. A ring access waits
at most one cycle. Ring read-backs are captured in ``SRAM_RDATA``, never in the pipeline's data registers.
The registers that drive SRAM control pins and the singles port take their reset synchronously, from a
two-stage synchronizer of the core reset, so that a core reset never moves an SRAM control inside the macro's
setup and hold window. SRAM contents survive a core reset.

Register ring
-------------

Path
~~~~

A frame enters at ``ring_in_*`` on the east edge and passes, in order, the top's input register, the top's node
(node 4), ``u_part3`` to ``u_part0``, the turnaround in the west strip, the return registers of ``u_part0`` to
``u_part3``, and the top's output register to ``ring_out_*``.

==================================  ============
Stage                               Ring cycles
==================================  ============
top input register                  1
top node                            8
four partition nodes                4 x 8
four return registers               4
top output register                 1
total                               46
==================================  ============

Node
~~~~

A node (``ring_port``) passes the frame through an 8-cycle delay line. It decodes the address after 8 bits and
the write bit after 9. If the address is its own, it sets ACK. A read of a ring-domain register is answered at
once. A read of a core-domain register raises a request to the core domain, and the answer must be back before
bit 15 of the data leaves the delay line, 15 cycles after the write bit arrived. A write is requested after the
frame's last bit. The node passes only frames whose start it has seen while out of reset, so a frame cut by a
ring reset never leaves it. The frame logic takes the ring reset at one ring edge, from the node's two-stage
copy ``ring_srst_n``. Only the request toggle reads the node's asynchronous copy of the ring reset: a write
is sent at the node's edge for bit 0 only while that copy is still high, so a reset that falls before that
edge cuts it, one that falls after it lets it run whole, and one that falls at the edge does either.

Crossing
~~~~~~~~

The ring side holds address, write data and the write bit stable and toggles a request bit. The core side
synchronizes it with ``sync_2ff``, carries out the access, captures read data, and toggles an acknowledge bit,
which the ring side synchronizes in turn. The round trip is about 3 ring cycles and 4 core cycles, well inside
the 15 cycles that a read has. An SRAM access adds at most one core cycle of slot wait and two cycles of read.

Each reset is synchronized into both domains, and no register that loads from the crossing can take a
value while one of its sources is clearing. The ring frame logic, which loads the request toggle and the
request fields, clears at one ring edge from ``ring_srst_n``, and it reads the core reset only through a
two-stage copy of its own, ``core_srst_ring_n``. Every register of the node therefore sees one value of
either reset at an edge, where the asynchronous copies could reach part of them before the edge and the
rest after it. The ring reset stops at the frame logic. The request fields have no reset, and the request
toggle, the acknowledge and the core side keep their values through a ring reset, so a request that the
node has already sent runs whole and its answer is dropped. A ring reset alone therefore loses no core
state and starts no request.

The core side of the crossing, the SRAM command registers of the node (``ram_req``, the write flag,
``SRAM_ADDR``), ``SRAM_WDATA``, the blocks' slot handshake and their SRAM pins all take the core reset at
one core edge, from the two-stage copy ``core_srst_n``. While it is in reset the core side follows the
request toggle and answers it, so the two toggles agree when it leaves reset. The request toggle clears
with ``core_srst_ring_n``, two ring edges after the core side has entered reset, so the clear never
reaches the core side as a request. A frame that the node accepts between the reset's fall and the copy
is an access under way, and the copy cuts it. The acknowledge and the read data have no reset, because
they move only at core edges and settle while ``core_srst_ring_n`` refuses every access. A read cut by a
core reset returns REFUSED with zero data even when its answer arrives in the same ring cycle, so a core
reset leaves no half-done transfer to replay.

For example, an ``SRAM_CMD`` write is under way when the core reset falls. The command either completes
before the reset's edge or is dropped there with its slot. In neither case can a slot take the request with
``SRAM_ADDR`` partly cleared, because ``SRAM_ADDR`` and ``ram_req`` clear at the slot's own edge.

Decoupling capacitance
----------------------

Both levels fill their free row sites with the kit's decap cells before detailed routing, and plain fill
cells take what is left after routing. A decap cell is a thin-oxide NMOS and PMOS pair wired as a capacitor
between VDD and VSS, so it gives charge to the cells around it at each clock edge and the same capacitance
stands on each rail. The cells are placed FIXED under the instance prefix ``decap_``. The kit makes them
CORE SPACER like its fill cells, and the legalizer treats them as fill, so the partition's
repair after routing or the top's clock trim could push one against Metal1 that is already routed, which
breaks the kit's rule M1.b. The flow therefore stops when a decap cell has moved, gone, changed master or
lost its FIXED status after detailed routing, after the repair or trim, and after fill.

==================  =====  ================  ====================  ===========
Cell                Sites  Capacitance (fF)  Slow to fast (fF)     fF per um2
==================  =====  ================  ====================  ===========
``sg13g2_decap_8``  7      35.5              33.8 to 36.9          2.80
``sg13g2_decap_4``  4      17.9              17.1 to 18.6          2.47
==================  =====  ================  ====================  ===========

The capacitance is that of an AC analysis at 10 MHz in ngspice, of the cell's netlist from the kit's SPICE
library with the kit's typical MOS models, at 1.2 V and 25 C. The slow figure is taken at 1.08 V and
125 C with the slow models, and the fast one at 1.32 V and -40 C with the fast models. As a check, the
gate area of ``sg13g2_decap_8`` is 2.84 um2, and at the models' oxide of 2.24 nm (15.4 fF/um2) it would
give 43.8 fF. The simulated 35.5 fF is 81 % of that, as expected of a gate in inversion. The gate
leakage is 0.67 nA for ``sg13g2_decap_8`` at the typical corner and 2.26 nA at the fast corner.

The flow fills each free run of sites with ``sg13g2_decap_8`` from its west end and adds one
``sg13g2_decap_4`` where four sites or more remain, so a run keeps at most three sites for fill. The sites
near the cells that the steps after routing resize, buffer or legalize take no decap, so those steps
still find room beside the cells they change. In the partition these are all sites within 40 um of an SRAM
outline, and at the top all sites within 30 um of a cell of the clock ladder or the tree delay, both
measured along x and along y. The floorplan pages derive the two distances from what these steps did in
the release 1.1 layouts (Kernite-SDF partition floorplan, section Decap, and Top-level floorplan, section
Decap). The top takes decap only in the rows of the top region.

At the specified load of one event in eight cycles per block, sign-off's power run of the release 1.1
layouts over the workload's steady window (203.1 to 237.9 us of the bench run) gives the dynamic power
below at the typical corner. A level
draws the charge Q = P / (V f) from its rails in a cycle, at 1.2 V and 117.5 MHz, which is the charge of
a switched capacitance Q / V. If the decap alone had to supply a whole cycle's charge, the rails would
lose Q / C between them.

==========================  =============  ==============  ===========  ============  =========
Level                       Dynamic power  Charge a cycle  Switched C   Decap C       Q / C
==========================  =============  ==============  ===========  ============  =========
``sdf_part``                11.66 mW       82.6 pC         68.9 pF      1,108 pF      75 mV
``sdf_top``, own cells      7.78 mW        55.2 pC         46.0 pF      467 pF        118 mV
==========================  =============  ==============  ===========  ============  =========

The decap column is that of the release 1.2 layouts, with the spare cells. It is about 16 times the
switched capacitance in a partition and 10 times at the top. Q / C (6.2 % and 9.8 % of the supply) is an
estimate of the droop in one cycle, not a bound. The grid brings in charge within the cycle and the cells
that do not switch add capacitance of their own, which lowers it, but no decap stands within 40 um of an
SRAM, where the SRAMs (3.3 mW of a partition's 11.7 mW) and their pin registers draw, so the droop near
them can be larger. No target is set on it, and dynamic drop was not analysed.

Resets and scan
---------------

``core_rst_n`` and ``ring_rst_n`` enter the top on the east edge and pass west through every partition
(suffix ``_fwd``). Every partition and the top synchronize their own copies with ``reset_sync`` (asynchronous
assert, two-stage deassert, bypassed by ``test_mode``). The minimum reset length of 4 ring cycles covers the
two-stage synchronizers in both domains and the synchronous-assert registers.

Registers that feed a register which takes the reset later, or not at all, take the reset synchronously
from a two-stage copy of the pin (``sync_2ff``), all at one edge of their clock. In the core domain these
are the SRAM controls, the ``SRAM_WDATA`` words and the SRAM phase, the core side of each crossing, and at
the top the lane buffers, the 4:1 merge, the feeder and ``EPOCH`` (``core_srst_n``). In the ring domain
they are every node's frame logic, the top's input register and the partitions' return registers
(``ring_srst_n``). Only the top's output register keeps the asynchronous ring reset, so that
``ring_out_frame`` falls at once. The lanes enter the top through clock-gated buffer entries, which load
whole words. A word that a partition's lane station presents while its asynchronous reset clears is
therefore whole, and it is at least three registers from the port when ``core_srst_n`` clears them.

Each of the nine scan chains runs from ``scan_in`` at the top, through the top's own registers, into
``u_part3``'s ``scan_in`` and through each partition to ``u_part0``, turns in the west strip from
``scan_fwd_out`` into ``scan_ret_in``, and returns east through each partition's ``scan_ret_in`` to
``scan_ret_out`` feedthrough to the top's ``scan_out``. Chains 0 to 7 hold ``core_clk`` registers and chain 8
``ring_clk`` registers. Scan flip-flops are swapped in after the floorplan and stitched by location after the
first placement. Clock gates take ``scan_en`` on their test pin (section Clock gating).

In release 1.4 the spare sets of a partition sit in the chains of their clock, each as one run that follows
a design flip-flop and ends on a lockup latch (section Spare cells, subsection Release 1.4).

Capture
~~~~~~~

Between two shifts the tester captures the design's response in mode ``capture``, with ``test_mode`` high
and ``scan_en`` low. Every register then loads its functional input, every clock gate follows its enable,
and the raw resets still bypass the reset synchronizers. ``test_mode`` also holds the memory enable of every
SRAM low (``sram_flood``, ``sram_table``), so a pattern neither reads nor writes the macros and their read
data keeps its last word.

Each capture pulse clocks one domain only. Pulsing both clocks on one tester edge would not work, because
the two trees are far apart in insertion. At the fast corner ``ring_clk`` reaches the ring registers of the
top and ``u_part3`` about 0.6 ns after the edge and ``core_clk`` reaches the core registers about 1.9 ns
after it. The ring port's address, write data and request toggle would then change about 1.2 ns before the
core side samples them, and the core side would capture the new values. So the tester works in this
order:

1. After the last shift edge it holds both clocks low and lowers ``scan_en``.
2. At least one tester cycle (40 ns) later it pulses ``core_clk`` once, or twice 8.51 ns apart for a launch
   and capture pair, while ``ring_clk`` stays low.
3. At least one tester cycle after the last ``core_clk`` pulse it pulses ``ring_clk`` once, while
   ``core_clk`` stays low.
4. At least one tester cycle later it raises ``scan_en`` and shifts the response out.

A pattern may leave out the pulses of either domain. A path between the two clocks therefore launches on
one clock and is captured by the other at least 40 ns later, and no register sees an edge of the other
clock near its own.

=================================  =============  ==========================================================
Pin                                In capture     Reason
=================================  =============  ==========================================================
``test_mode``                      1              bypasses the reset synchronizers and holds the SRAMs off,
                                                  as in shift
``scan_en``                        0              registers take their functional inputs and clock gates
                                                  their enables. It changes only while both clocks are low.
``core_rst_n``, ``ring_rst_n``     1              with the synchronizers bypassed, a raw reset reaches every
                                                  register's reset pin in no relation to the pulses
``scan_in``                        0              no register takes its scan input, and held inputs leave
                                                  the scan ports untimed, as in func
clock without a pulse              0              the clock gates' latches stay transparent and no register
                                                  sees an edge
=================================  =============  ==========================================================

``core_clk`` runs at its functional period of 8.51 ns in capture. A single pulse a tester cycle would give
every core path 40 ns, but a launch and capture pair must meet the period that operation meets, and the
shorter period covers both kinds of pattern. The tester may space the pulses further apart, never closer.
``ring_clk`` keeps its 40 ns, which is its functional period and the tester cycle.

In capture the paths between the clocks keep the bound of one core period and the dropped hold check of
``func``. In ``func`` both rest on the synchronizers. In capture they rest on the order above, which puts
launch and capture a tester cycle apart (Kernite-SDF timing constraints, section Mode capture). Capture
does not exercise the resets, the SRAMs or the switch of ``scan_en``.

Spare cells
-----------

Both levels carry spare cells, so that a logic change found after the release can be made in the metal
layers alone. They come in sets, and every set holds the same cells, sized for a change of 40 gates and 8
flip-flops. The mix follows the synthesized netlist, in which two-input NAND and NOR, inverters,
``a22oi``, ``o21ai`` and the XOR gates are the commonest cells. Most cells have drive 1, and a few of
drive 2 and 4 can drive a long wire or a larger fanout.

========================  =====  ==============================================
Cell                      Count  Use in an ECO
========================  =====  ==============================================
``sg13g2_inv_1``          4      inversion, or a constant 1 from its tied input
``sg13g2_inv_4``          2      inversion with drive
``sg13g2_buf_2``          2      buffering
``sg13g2_buf_4``          2      long wires and fanout
``sg13g2_dlygate4sd3_1``  2      hold repair
``sg13g2_nand2_1``        6      logic
``sg13g2_nand2_2``        2      logic with drive
``sg13g2_nor2_1``         6      logic
``sg13g2_nor2_2``         2      logic with drive
``sg13g2_a22oi_1``        2      AND-OR-invert
``sg13g2_a21oi_1``        2      AND-OR-invert
``sg13g2_o21ai_1``        2      OR-AND-invert
``sg13g2_xnor2_1``        2      compares and counters
``sg13g2_xor2_1``         2      compares and counters
``sg13g2_mux2_1``         2      selects
``sg13g2_sdfrbpq_1``      8      new registers, already on a scan chain
``sg13g2_slgcp_1``        1      clock of the set's flip-flops
========================  =====  ==============================================

Every gate input and every flip-flop's D is tied low, through tie cells that serve up to eight pins of
the set each. The gates, their tie cells and the tie nets carry ``dont_touch``, so that repair and buffer
removal leave them alone.

The flip-flops are the scan flip-flop of the design and take their clock from a clock gate of the set,
whose CLK hangs on ``core_clk`` before the clock tree is built. GATE and SCE of that gate both take
``scan_en``, so the flip-flops see clock edges only while ``scan_en`` is high. On the free clock each would draw
3.9 to 4.6 uW at the workload's steady window, like the ungated flip-flops of release 1.1 (run record
"Release 1.1 at the steady window"). GATE is
not tied low, because the sign-off timer passes the clock of this gate only where GATE can be high. With GATE tied
low it saw the flip-flops unclocked in mode ``shift`` as well, and the scan paths that leave them
unconstrained. The reset pins take ``scan_en`` too, so the flip-flops stay cleared while ``scan_en`` is
low. In modes ``func`` and ``capture`` their outputs are then constant, and the scan paths that leave them
need no clock. A reset pin on ``test_mode`` would release them in ``capture`` with no clock, which leaves
those paths untimed there.
The flip-flops and the gate carry no ``dont_touch``, because the tree builder must connect their clock
pins. They are stitched by location into chains 0 to 7 with the other ``core_clk`` flip-flops, but never
at either end of a chain, so every scan port keeps a clocked flip-flop in both modes.

The sets are spread so that a whole set lies within 300 um of every standard-cell site of a partition's
bands and of the top region. The distance is counted along the routing directions, from the site to the
farthest cell of the nearest set. The south row and the west strip of the top take no spares. The
partition floorplan derives the set count and the distance together, and both floorplan pages give the
number of sets and their places (Kernite-SDF partition floorplan, section Spare cells, and Top-level
floorplan, section Spare cells).

An ECO takes its cells from the nearest set. An input of a spare gate moves from its tie net to the new
signal, and the output is wired to the load. A flip-flop taken into use gets its D from the new logic, its
reset from the level's synchronized core reset (or a constant 1 from a spare inverter), and its Q to the
loads. It keeps its scan connections, so it is on a chain already. The clock gate of the set then takes the
register's enable on GATE in place of ``scan_en``, or a constant 1 for a register that loads on every edge,
and the other flip-flops of the set stay cleared. The buffers and delay cells serve slew and hold repair of
the changed nets. The spares are not meant for changes to the clock tree, the SRAM pins or the ports. Every spare
flip-flop and clock gate is on ``core_clk``. A change to a ``ring_clk`` register (the ring node's 89
flip-flops per partition and the top's ring master) has no spare flip-flop, since moving a spare gate's
clock pin to ``ring_clk`` changes the clock tree. Such a change must be made from spare gates alone or
needs new base layers.

Registers of an ECO that share a set share its clock gate, so the gate takes the OR of their load
conditions and each register holds its value through its own D logic. The inner sets of a region cover no
edge or corner of it alone, so an ECO takes them before the sets on the region's edge. Release 1.3 takes sets
4 and 5 of the top region (Kernite-SDF ECO), whose clock gates then take the ECO's enables. The seven sets
left whole cover every site of the top region within 415.6 um, where the 300 um above holds for the
released base before any ECO.

Release 1.4
~~~~~~~~~~~

Release 1.4 lays the partition out again with the set mix above, and clocks its sets outside the balance
of the clock tree. In release 1.2 the tree builder balanced the spare flip-flops with the design's
registers, although they see clock edges in mode ``shift`` alone, and that extra tree made the partition
miss its power target at the workload's steady window (run record "Power at the steady window, release
1.2"). The top keeps the sets of release 1.3.

The partition's sets are clocked and placed as follows:

- The gate of a ``core_clk`` set takes its CLK from a spare branch. The branch starts at a clock gate of
  its own, ``clock_gate_spare_branch``, on the partition's ``core_clk`` port ahead of the tree, with GATE
  and SCE on ``scan_en``, and a small buffer tree behind it reaches the set gates. In modes ``func`` and
  ``capture`` the branch gate is closed, so the branch, the set gates and the sets see no clock edge.
- A set gate drives the set buffer ``clkbuf_spare_N`` (sg13g2_buf_4), which drives the set's eight
  flip-flops, and the set's lockup latch.
- One more set stands at the ring node and is clocked by ``ring_clk``. Its gate hangs on a net of the
  ``ring_clk`` tree. A change to a ring node register can take spare flip-flops from this set, which the
  partitions of earlier releases did not offer.
- Three sets stand in the rows beside and between the SRAM stacks. The 300 um above then hold for all
  row sites of a partition, these rows included, and not for the bands alone. They are counted over the
  sets of both clocks together, so a ring register can lie farther from the ring set.

Each set is one run of its scan chain, its eight flip-flops followed by the lockup latch ``scan_lockup_N``
(sg13g2_dllrq_1), whose GATE_N takes the set's gated clock. The spare flip-flops are clocked ahead of the
design's registers, so the run needs no latch at its entry. At the exit the latch is closed while the set
clock is high and holds the last flip-flop's previous value, and the next register of the chain, which is
clocked later, still takes that value. While the set clock rests low, in ``func`` and ``capture``, the latch
is transparent and passes the cleared flip-flop's 0. A latch adds no shift cycle.

The set buffer, the latch with its tie-hi cell ``scan_lockup_tie_N`` and the branch cells are not spare
cells, and their names do not start with ``spare_``. The power that the spares are allowed does not cover
them. Since the ``core_clk`` set gates no longer see a running clock, that allowance is smaller than in release 1.2
(Kernite-SDF partition floorplan, section Release 1.4, Power budget by class).

An ECO takes a release 1.4 set as described above, with more steps for a ``core_clk`` set, because the
branch gate does not open in ``func``:

1. The set gate's CLK moves from the branch onto a net of the ``core_clk`` tree that has room under the
   fanout limit, carries the clock uninverted and arrives near the mean of the registers. The nearest net
   with room may not do. Some nets of the tree carry the inverted clock, a leaf net can be later than the
   set's chain predecessor, and a net with room higher in the tree can be far earlier than the registers.
   The new registers are then clocked by the tree, though not in its balance.
2. The move also changes the set's clock in mode ``shift``, so the entry into the set is timed again for
   hold in ``shift``. Where the first flip-flop is now clocked later than its predecessor, one of the set's
   sg13g2_dlygate4sd3_1 goes ahead of the first flip-flop's SCD.
3. The chain report (Kernite-SDF partition floorplan, section Release 1.4, Scan chains and lockup
   latches) runs on the ECO's layout.

These steps have not been tried in this release. For the ring set a change of GATE suffices, as in
release 1.2. Its flip-flops stay outside the balance of the ``ring_clk`` tree and take the partition's
synchronized ring reset in place of the core reset. The partition floorplan gives the places
of the sets, the branch and the chains (Kernite-SDF partition floorplan, section Release 1.4).

Partition ports
---------------

Every east-edge input has a west-edge partner output at exactly its height, so abutment wires run straight and
every input of ``u_part0`` to ``u_part2`` is driven by its neighbour.

===============================  ====  =====  =================================  ===================================
East edge                        Dir   Width   West edge partner                 Relation
===============================  ====  =====  =================================  ===================================
``core_clk``                     in    1      ``core_clk_fwd``                   buffered ``core_clk_slot[0]``
``core_clk_slot``                in    3      ``core_clk_slot_fwd``              ``{0, slot[2], slot[1]}`` buffered
``ring_clk``                     in    1      ``ring_clk_fwd``                   buffered feedthrough
``core_rst_n``                   in    1      ``core_rst_n_fwd``                 feedthrough
``ring_rst_n``                   in    1      ``ring_rst_n_fwd``                 feedthrough
``test_mode``                    in    1      ``test_mode_fwd``                  feedthrough
``scan_en``                      in    1      ``scan_en_fwd``                    feedthrough
``part_id``                      in    2      ``part_id_fwd``                    ``part_id - 1``
``lane_out_valid``               out   4      ``lane_in_valid`` [2:0]            slot ``k+1`` out = slot ``k`` in, one cycle later
``lane_out_data``                out   256    ``lane_in_data`` [191:0]           slot ``k`` in bits ``[64k+63:64k]``
``credit_in``                    in    4      ``credit_fwd``                     ``credit_fwd[k]`` = ``credit_in[k+1]`` a cycle later
``ring_in_data``, ``_frame``     in    1, 1   ``ring_fwd_data``, ``_frame``      through the node, 8 cycles
``ring_ret_out_data``, ``_fr``   out   1, 1   ``ring_ret_in_data``, ``_frame``   one register, ring clock
``scan_in``                      in    9      ``scan_fwd_out``                   through the partition's chains
``scan_ret_out``                 out   9      ``scan_ret_in``                    feedthrough
===============================  ====  =====  =================================  ===================================

The return frame port names are ``ring_ret_out_data`` and ``ring_ret_out_frame``. The south edge carries
``blk0_valid``, ``blk0_amp``, ``blk0_time``, ``blk1_valid``, ``blk1_amp`` and ``blk1_time``, each block's pins
under its own column.

``u_part0``'s west inputs are tied low in the 20 um strip at the die's west end, which also holds the ring and
scan turnarounds.
