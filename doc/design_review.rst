Design review
=============

The plan was reviewed twice before design work, each time against the requirements alone, by working concrete
cases through it. Every finding below changed the plan or the specification, and each has a test or run that
covers it. The runs are those of the top-level testbench (Kernite-SDF verification, section on runs) and the
layout records in runs/.

The budgets that the first round recomputed and found sound were the macro sizes and areas, the partition
outline of about 1,690 x 720 um at 56%, the flood map read slack of about 1.1 ns, the credit round trip of
10 cycles, the lane latency of 6 to 7 cycles, the pin counts per edge, the fast-corner clock slot mismatch of
about 50 ps per feedthrough, and the 2% + 1% IR split.

======  ========  ==========================================================  ==========================================================  ==================================================
ID      Severity  Failing case                                                Fix                                                         Test or run
======  ========  ==========================================================  ==========================================================  ==================================================
DR-1    high      At the full load every output cycle holds a single, so an   Each single carries a six-bit epoch tag from its corrected  bench ``test=epoch`` (short epoch, 200 epochs, a
                  epoch marker takes a cycle that never comes back, and the   time. Markers go out only in cycles with no single          wrap, offsets near +-32,767) and
                  backlog grows until the FIFOs overflow. A marker placed     waiting.                                                    ``test=workload`` (995 words per 1,000 cycles)
                  by stream position also misfiles events whose offsets
                  cross the epoch boundary.
DR-2    medium    A ring read-back of a table while the pipeline is stalled   Fixed SRAM port schedule, pipeline and ring on alternate    bench ``test=ring`` (read-backs of all SRAMs with
                  overwrites the stalled event's table word, and a pipeline   cycles. A pipeline data register loads only on its own      ``singles_ready`` low, stall released with full
                  draining a full FIFO gives the ring no bounded wait.        read's return, and ring read-backs have registers of their  FIFOs while a read is in flight)
                                                                              own.
DR-3    high      The east inputs of ``u_part0`` to ``u_part2`` that face     Every east input has a west partner output. The fourth      partition flow's placement checks (no unconnected
                  nothing (fourth clock slot, fourth credit, ``part_id``)     clock and credit slots are driven low inside,               supply, nothing unconstrained) and bench
                  float, so two nodes answer one address and a station is an  ``part_id_fwd`` = ``part_id`` - 1, and the top ties only    ``test=ids`` (four-state start, ID of every node,
                  unconstrained endpoint.                                     ``u_part3``'s ``part_id``. The west strip has rows.         block number in every single)
DR-4    high      A core reset alone after an odd number of ring transfers    Each reset is synchronized into both domains, both sides    bench ``test=resets`` (each reset in every cycle of
                  clears the acknowledge, and the core replays the held       of every crossing clear while either is asserted, and a     a ring write and read, after odd and even transfer
                  write after the reset.                                      node refuses core accesses during a core reset.             counts, then an access right after the reset)
DR-5    medium    A core reset just before a clock edge moves the SRAM        The registers at SRAM control pins and at the singles       assertions in ``sram_flood`` and ``sram_table``, and
                  controls inside the macro's setup window and writes a       port take their reset synchronously. The maps survive a     bench ``test=resets`` (core resets at random phases,
                  random word. The singles port can drop valid mid-word.      core reset.                                                 maps read back afterwards)
DR-6    medium    Sign-off asks for a buffer at each switching port, and the  The early sign-off has no electrical item, and the router    sign-off electrical check of the routed top (19 of
                  648 block ports go straight into partition pins with no     found no access to 162 block pins under the partitions, so  19 items pass), early runs recorded in runs/
                  top-level row near them.                                    one row of block-port buffers runs along the south core
                                                                              edge, the only top row outside the strip and top region.
DR-7    high      Lane heads 0x00000000, 0x60000000 and 0xC0000000 with the   The 4:1 merge is a fixed tournament (0 against 1, 2         bench ``test=merge`` (the cyclic case and equal
                  fourth lane empty have no head older than all others, so a  against 3, then the winners), in which the higher lane      timestamps in both merges)
                  one-hot select grants nothing and the output hangs.         wins only when strictly older. A lone head always wins.
DR-8    medium    With no defined epoch length or source, a single whose      The epoch is the field ``t >> S`` of the corrected time,    bench ``test=epoch`` (every single's full time
                  corrected time wraps (0xFFFFFFF0 + 0x20) gets a tag that    with S in the top's ``EPOCH`` register. Markers carry an    rebuilt from its tag and the markers across a wrap)
                  the feeder and the receiver read differently.               extended epoch with a wrap count, and become due when a
                                                                              single with a newer field leaves.
DR-9    medium    A node sends a write's status bits before its data, so a    Each node keeps a sticky ``LOST`` bit in its ring-domain    bench ``test=resets`` (core reset during a write
                  core reset during the 16 data bits clears the write after   ``STATUS`` register, set whenever a core reset refuses or   frame, ``LOST`` read and cleared afterwards)
                  the frame has reported it accepted.                         clears an access. The host reads and clears it after a
                                                                              load.
======  ========  ==========================================================  ==========================================================  ==================================================

Release 1.1
-----------

The power and area recovery of release 1.1 changes the architecture (clock gating of the pipeline, the
outline, tie cells and repair margins), so the changed specification was reviewed once more against the
requirements alone, before any RTL or flow change. R1.1-1 to R1.1-5 were found on the plan of the work,
R1.1-6 to R1.1-15 on the changed specification.

=========  ========  ==========================================================  ==========================================================  ==================================================
ID         Severity  Failing case                                                Fix                                                         Test or run
=========  ========  ==========================================================  ==========================================================  ==================================================
R1.1-1     medium    Targets loose enough that gating part of the pipeline       Targets per partition (11.0 mW), for the top's own logic    ``make class-table`` (fails on a missed target,
                     meets them, and a design total that would hide growth at    (7.2 mW), for the design (52 mW) and for the placed cells   seen failing on release 1.0) in ``make signoff``
                     the top.                                                    of the design (95,000).
R1.1-2     medium    Removing the enable multiplexers and most tie cells at      The outline is derived again at 56 %: 217 core rows, band   floorplan check at placement (55 to 60 %),
                     226 rows leaves the partition near 53.8 % at the            A 92 rows, and the top region and die follow.               ``make check-floorplan check-floorplan-top``
                     floorplan, under the floorplan check's 55 %.
R1.1-3     high      Gated stages lose the multiplexer's delay and put launch    Hold margin stays at 0.1 ns, hold buffers are no source of  sign-off timing at the fast corner of both levels,
                     and capture on separate gated subtrees. The worst hold      recovery, and those that gating adds count in the cell      flat timing on the corner extractions, and the
                     path signed off at +0.053 ns in release 1.0.                target.                                                     class table's hold buffer row
R1.1-4     medium    A gate whose test pin is held by ``test_mode`` passes       Every clock gate takes ``scan_en`` on its test pin, which   scan shift simulation of both levels (shift with
                     every clock in capture, so a stuck enable cannot be seen    shift holds high and capture leaves low.                    every gate open), sign-off equivalence
                     by any pattern.
R1.1-5     low       The specification, the FIFO remedy and the form of the      Specification, then review, then RTL and flow, in that      commit order of the release
                     top's wires must come before the RTL and the flow.          order.
R1.1-6     medium    A slew margin of 15 % covers a ratio of 1.176, and the      Routed slew margin 18 %, capacitance margin before routing  sign-off electrical check of both levels
                     worst routed net reads 1.18 at sign-off. A capacitance      26 %.
                     ratio of 1.34 needs 25.4 %, not 25 %.
R1.1-7     medium    Shared tie nets of up to 130 um into asynchronous reset     ``RESET_B`` pins, and the SRAMs' BIST enable, BIST clock    tie count in the class table, and the grouping's
                     pins beside switching buses: a coupled glitch clears up to  and delay pins, keep a tie cell of their own.               own check (eight loads, capacitance budget)
                     eight registers. No sign-off check sees crosstalk.
R1.1-8     medium    The interface page and the top floorplan still put the      Both pages state that the gates open with ``scan_en``.      scan shift simulation; the interface page's Scan
                     gates on ``test_mode``, which predicts a capture of a                                                                   section changes in this one sentence
                     gated group whose enable is low.
R1.1-9     medium    The plan's own figures give about 99,250 placed cells, not  The cells are counted by class for each level from the      ``make class-table`` at every recovery layout
                     95,000, and the partition page's counts disagree (16,989    final DEF, release 1.0 included, and the page quotes the
                     against 4,607 + 16,101).                                    synthesis of the gated RTL (13,391 cells).
R1.1-10    medium    At a 40 um pitch the TopMetal2 pairs end 2 um from the      Pitch 39 um and 7.5 um between straps, the least pitch      sign-off DRC of the top, ``make feed-points``
                     north and south die edges, where a chip's wide TopMetal2    that the grid builder takes: the pairs span 811.5 um and
                     line would break TM2.bR.                                    end 12.2 um inside.
R1.1-11    medium    A gated register with a synchronous reset would keep its    Every gated group has an asynchronous reset or none, and    sign-off bench at both levels, four-state reset
                     old value through a reset while its gate is closed.         the specification says so.                                  simulation
R1.1-12    low       Band rows are counted before the halo cuts, and the split   Rows net of halos given, the split of the 966 flip-flops    floorplan check at placement
                     of the 966 gated flip-flops did not follow from the gate    explained by group.
                     table.
R1.1-13    low       Eight mask pins lie 48.8 um from a centred tie cell, not    Distance stated, budget taken from the capacitance margin   the grouping's own check
                     45 um, and a 0.24 pF budget exceeds the new margin.         (0.222 pF).
R1.1-14    low       Top region 336,820 um2 asks for 1,311 sites, and two        Region 1,311 sites, figures corrected.                      ``make check-floorplan-top``
                     partition figures were rounded wrongly.
R1.1-15    low       The longest lane net is about 2.7 mm (the neighbour's       Stated as such, covered by flat timing and the top's        ``make flat-timing``, sign-off electrical check of
                     wire included), not 1.5 mm.                                 electrical check.                                           the top
=========  ========  ==========================================================  ==========================================================  ==================================================

Release 1.2
-----------

Release 1.2 adds spare cells and decap, measures power at the specified load, judges the supply grid's
current density, blocks the top's abstract and times scan capture. R1.2-1 to R1.2-5 were found on the plan
of the work. The changed pages (the specification's sections Clock gating, Decoupling capacitance,
Capture and Spare cells, the floorplan pages' sections Spare cells, Decap and Current density, the timing
page's section Mode capture and the integration notes) were then given with the requirements to one
review, which found R1.2-6 to R1.2-17. The review read the pages, the run records and the scripts named
in them and ran no tool.

=========  ========  ==========================================================  ==========================================================  ==================================================
ID         Severity  Failing case                                                Fix                                                         Test or run
=========  ========  ==========================================================  ==========================================================  ==================================================
R1.2-1     high      Power at the window: scaled to the specified load a         Release 1.1's targets stay with the whole-run figures they  run record Release 1.1 at the steady window;
                     partition comes to 10 to 13 mW, the top's own cells to      were met on. Release 1.2 measures the release 1.1 layouts   ``make class-table`` (baseline targets, seen
                     about 9.8 mW and the design to 51 to 62 mW, so release      at the window first (11.658, 7.783 and 54.415 mW) and each  failing in ``make test-class-table``)
                     1.1's targets (11.0, 7.2 and 52 mW, met at the whole run's  level may exceed that only by its own spare and decap
                     activity) would fail with no recovery step in the plan.     cells.
R1.2-2     medium    A 40-gate, 8-flip-flop change within 100 um of every site   Set size and distance derived together: 40 gates and 8      ``make check-floorplan check-floorplan-top`` (set
                     needs at least 3.3 % of the partition's rows, past the      flip-flops within 300 um of every site of the bands and     count and coverage), planted faults in ``make
                     floorplan check's 60 % on the fixed outline, and the top's  the top region, 18 and 9 sets, 1.33 % of the partition's    test-check-floorplan``
                     south row and west strip admit no spares.                   placed area.
R1.2-3     medium    Spare flip-flops with tied inputs fail the floorplan and    Scan flip-flops on chains 0 to 7, D tied, behind a spare    sign-off constrained and clocks checks of both
                     scan checks (no scan, an enable not from ``scan_en``, a     clock gate whose SCE takes ``scan_en``. GATE takes          levels; ``make scan-shift-part scan-shift-top``
                     scan flop on no chain), and on the free clock each draws    ``scan_en`` too, not a tie: with GATE tied low sign-off's   (chain lengths with spares)
                     about 3.65 uW.                                              timer saw the flops unclocked in ``shift`` and failed the
                                                                                 constrained check on 82 ends.
R1.2-4     high      One tester edge on both clocks puts ``ring_clk`` at         The specification states the capture protocol: each pulse   ``make capture-timing`` (setup slow, hold fast,
                     ``u_part3``'s ring registers about 1.3 ns before            clocks one domain, a tester cycle from the other's. The     crossings report), ``make test-capture-timing``
                     ``core_clk`` at the core side, and a capture check built    crossings' exceptions in capture carry that reason, and a
                     on the false hold paths of ``func`` would pass.             report shows them lifted (hold -1.19 ns fast, -2.92 ns
                                                                                 slow).
R1.2-5     medium    Decap cells are CORE SPACER, so the detailed placement of   Decap FIXED at insertion, a reserve of free sites near      post-route decap checks of both levels, ``make
                     the partition's post-route repair and the top's clock trim  what the release 1.1 repair and trim touched, and the       test-decap``; sign-off DRC of both levels
                     can move one against routed Metal1 (M1.b).                  post-route stages fail if a decap moved, went or changed
                                                                                 master.
R1.2-6     medium    Spare flip-flops reset from ``test_mode`` are released in   Their resets take ``scan_en``: cleared in ``func`` and      ``make check-floorplan check-floorplan-top``
                     capture, where their gate passes no clock, so the scan      capture, released in shift.                                 (reset source), ``make capture-timing`` on the
                     paths out of them go untimed in capture.                                                                                release 1.2 layouts
R1.2-7     medium    No spare flip-flop can clock a ``ring_clk`` register (89    Stated as a limit of the spares in the specification: a     none; a limit stated in Kernite-SDF specification,
                     per partition on chain 8, 75 at the top).                   ring-domain change uses spare gates alone or new base       section Spare cells
                                                                                 layers.
R1.2-8     medium    The spare clock gates load the clock tree, whose power is   The class table books spare and decap cells as classes and  ``make class-table`` on the release 1.2 layouts,
                     booked to tree buffers, about 30 to 75 uW a partition       states their power. The tree's own cost came out larger,    ``make power-corners``; run record Power at the
                     outside the allowance; decap gate leakage is about 26 uW a  0.16 mW a partition, since the tree balances the spare      steady window, release 1.2
                     partition at typical and 0.43 mW for the design at the      flops with every register. Taking the spare gates off the
                     fast corner, unstated.                                      tree while it is built did not bring the partition under
                                                                                 its limit and broke the scan shift at the top or the clock
                                                                                 slew, so the partition's power target stands missed
                                                                                 (README, open items).
R1.2-9     medium    The top's target (7.7832 mW plus its own spares and decap)  A second top target at the gating's expected figure, 6.5    ``make class-table`` on the release 1.2 layouts
                     passes even if the new top gating saves nothing.            mW plus the top's own spare and decap cells.
R1.2-10    medium    The enables of the top's new gates (``update`` into         Measured on the routed top: sign-off setup of the top and   sign-off slack of the top, ``make flat-timing``
                     ``u_wraps_gate``) had +0.21 ns with ideal clocks, and a     flat timing.
                     gate's clock arrives ahead of its own registers.
R1.2-11    medium    The release 1.2 figures of spares and decap came from       Every figure of the release is taken from one merged        the clean ``make signoff`` of the release
                     separate layouts, none with both.                           build.
R1.2-12    medium    The decap record lacked the top's sign-off lines.           Report lines of both levels in the record.                  run record Decoupling capacitance
R1.2-13    medium    The decap reserve rested on figures with no run behind      Not fixed in this release. The distances of the release     none; listed open in the README
                     them.                                                       1.1 repair and trim cells in the floorplan pages were read
                                                                                 from the release 1.1 databases without a committed script,
                                                                                 and stand as such; the post-route stages of release 1.2
                                                                                 completed with every decap in place, which is the only
                                                                                 check of the reserve.
R1.2-14    low       Q / C was called an upper bound of the droop, but no decap  Called an estimate, with the reserve band stated.           none (wording)
                     stands within 40 um of an SRAM, where the SRAMs and their
                     pin registers draw.
R1.2-15    low       The coverage check leaves out the rows in the gaps beside   The exclusion and the estimated distance are stated.        none (a limit stated in the partition floorplan,
                     and between the SRAM stacks, where a site lies about 410                                                                section Spare cells)
                     um from its nearest set.
R1.2-16    low       In capture the SRAMs' read data is unknown after power-up,  The integration notes tell the test engineer to mask those  none (integration notes, section Scan)
                     and the read registers capture it.                          registers.
R1.2-17    low       Wording: the set count check, the ladder's cell count, one  Corrected.                                                  none (wording)
                     strap current, a rounded power, the spare flop power from
                     the whole run.
=========  ========  ==========================================================  ==========================================================  ==================================================

Release 1.3
-----------

Release 1.3 changes the feeder at a change of the epoch shift, as a metal-only ECO of the release 1.2
top. R1.3-1 to R1.3-5 were found on the plan of the work. The changed pages (the interface page's sections
Epochs and Changes of S, the specification's feeder text and section Spare cells, and the ECO page) were
then given with the requirements to one review, which found R1.3-6 to R1.3-15. The review worked its cases
in a simulation of the patched feeder of its own and read the RTL patch and the ECO script.

=========  ========  ==========================================================  ==========================================================  ==================================================
ID         Severity  Failing case                                                Fix                                                         Test or run
=========  ========  ==========================================================  ==========================================================  ==================================================
R1.3-1     high      A single that waits in the check register through a change  The rebase single is the first single compared at the new   ``make test-epoch-rebase`` (phases with the port
                     of S (port stalled) leaves tagged at the new S, compares    S, a waiting one included, and every change arms the        stalled and two changes back to back)
                     older than the kept field and is rebuilt against the old    rebase again.
                     marker.
R1.3-2     medium    Markers disabled, S changed under load, markers enabled:    The rebase marker stays owed while markers are disabled,    ``make test-epoch-rebase`` (two phases with
                     at one word per cycle no free cycle comes, and every        and after the enable the next single waits in the check     markers off and on again under load)
                     single until one does is rebuilt against the old marker.    register until it has left.
R1.3-3     medium    Last marked single at 0xFFFF_FF80 with S = 8, then S = 24   A timestamp wrap between the two is counted at the rebase,  ``make test-epoch-rebase`` (phase across the wrap)
                     and a rebase single at 0x0000_0040 after a pause: a rebase  exact for a rebase single up to 2^31 ticks after the last
                     that counts no wrap sends epoch w << 8 for (w + 1) << 8,    marked one (see R1.3-7 for the rule).
                     and every later marker is a wrap short.
R1.3-4     low       With the planned keeps, a spare taken into use changes      No ``except`` in ``[frozen]``.                              sign-off frozen check of sdf_top_eco (12 of 12
                     only wires that are not held, so no kept item reports it,                                                               items)
                     and sign-off's frozen check fails an ``except`` that
                     matches no change.
R1.3-5     medium    With the partition unchanged the class table keeps failing  Every own step passes but that listed miss. Hold must be    ``make signoff`` steps class_table and
                     on release 1.2's listed partition power miss, and flat      at least 0 at sign-off with the 50 ps uncertainty and flat  eco_class_table (the listed miss), ``make
                     hold (+0.048 ns, inside the partition) lies under a 0.1 ns  hold no worse than +0.048 ns, and the ECO's new paths keep  eco-flat-timing``, ``make eco-paths``
                     bar read as a slack.                                        the flow's 0.1 ns margin.
R1.3-6     high      The ECO page named a bench patch that was not in the tree.  ``eco/bench.patch`` with the model's rebase rules, the      sign-off bench of sdf_top_eco; ``make
                     The rebase run did not exist, the bench's epoch model       shift run's rebase single and the rebase run. ``make eco``  test-epoch-rebase``
                     followed release 1.2, and the patched RTL failed the        now fails when a patch is missing.
                     release 1.2 shift and epoch runs (12 and 10 failures).
R1.3-7     medium    Singles arrive out of time order by up to the crystal       The marked quarter (timestamp bits 31 and 30, reading 01    ``make test-epoch-rebase`` (phases with late
                     offsets. A rebase single at 0x7FFF_FFF0 behind a marked     after a reset) gives the wrap when it lies two or more      singles across bit 31 and across the wrap);
                     0x8000_0010 counted a wrap by the bit-31 rule, and one at   above the rebase single's, exact up to 2^31 ticks after     sign-off equiv of sdf_top_eco
                     0xFFFF_FFC0 behind a marked 0x0000_0040 (wrap already       and 2^30 before. A single in the last quarter against a
                     counted) was rebased with a wrap too many, so the next      marked one in the first is refused: it leaves unheld and
                     single counted the same wrap again. Both put every later    is rebuilt against the old marker, and the rebase waits
                     epoch off for good.                                         for the next single.
R1.3-8     medium    The first patch took three sets, one of them a corner set,  Registers share a set's clock gate in two groups, with the  ``make eco-spares``
                     and left the top region's coverage at 514.0 um against the  OR of their load conditions on GATE and their own hold
                     300 um of the released base. The premise that each          logic. The inner set goes first, then the edge set nearest
                     register needs a set of its own was wrong.                  to the feeder: sets 4 and 5, coverage 415.6 um. The patch
                                                                                 needs more inverters and NAND gates than one set holds.
R1.3-9     medium    The cycle statements for a change were one cycle early:     A per-cycle table in the interface page (realign, compare,  none (wording); the rebase run checks the order of
                     the rebase single's first cycle after the change is the     marker, single) and the cost stated as three cycles         words, not the cycles
                     realign cycle, so the change costs three output cycles      against a fixed S and two more than release 1.2.
                     against a fixed S, not two.
R1.3-10    medium    No word carries S, and without a due marker the stream      None in this ECO. Carrying S in the marker's zero bits      none
                     around a change has the shape of an ordinary single,        needs a multiplexer on five more output bits. The pages
                     marker, single, so a receiver cannot tell where S changed.  say that a receiver takes S from its own register writes.
R1.3-11    medium    After a core reset no marker comes until a field is newer   None in hardware: the reset clears a rebase as specified.   none
                     than 0, up to 2^31 + 2^24 ticks at S = 24, and a wrap in    The interface page gives the host a procedure, a write of
                     between is never counted.                                   another S before the S it wants, which arms a rebase.
R1.3-12    low       The ordering table and the EPOCH register row still         Both updated and pointed to section Changes of S.           none (wording)
                     described release 1.2.
R1.3-13    low       A due old-S marker is dropped when the port stalls across   The page states that the rebase marker replaces a marker    ``make test-epoch-rebase`` (both cases of a due
                     a change, which a bench written from 'may leave' would      still waiting at the rebase single's compare.               marker seen)
                     wait for.
R1.3-14    low       From S = 27 the low six bits of the extended epoch hold     The valid range of S, 4 to 26, is stated. The feeder takes  none (a limit stated in the interface page)
                     wrap bits, so the receiver rule fails (S = 28, wraps 1,     27 to 31 as given, as in release 1.2.
                     field 3 rebuilds to 3 for 19).
R1.3-15    low       ``make changed-masks`` had no rule, and sign-off's frozen   ``scripts/changed_masks.py`` and its targets, with 13       ``make changed-masks``, ``make
                     check compares the DEF, not the GDS.                        planted cases.                                              test-changed-masks``
=========  ========  ==========================================================  ==========================================================  ==================================================

Release 1.4
-----------

Release 1.4 lays the partition out again as a drop-in replacement under the unchanged release 1.3 top,
with its spare flip-flops out of the clock tree's balance and four more spare sets. R1.4-1 to R1.4-5 were
found on the plan of the work. The changed pages (the specification's sections Clock slots and Resets and
scan and section Spare cells, subsection Release 1.4, the partition floorplan's section Release 1.4 and the
integration notes' section Release 1.4) were then given with the requirements to one review, which found
R1.4-6 to R1.4-15. The review read the pages and the flow and timed its cases on the first complete
layout of the release 1.4 partition.

=========  ========  ==========================================================  ==========================================================  ==================================================
ID         Severity  Failing case                                                Fix                                                         Test or run
=========  ========  ==========================================================  ==========================================================  ==================================================
R1.4-1     high      Each neighbour offset at the top is one ladder step less    Slot chain buffers and their port diodes FIRM at release    ``make clock-insertion-14
                     one partition's slot chain. Release 1.2 leaves 0.014 ns of  1.2's places, the chain nets on release 1.2's wires         test-clock-insertion-14``, ``make slot-wires-14
                     the 0.05 ns bound, and the frozen top cannot be trimmed     (R1.4-7), slot delays and insertion bounded to 0.014 ns at  test-slot-wires-14``, ``make r14-clock-report``
                     again.                                                      both corners, root pair chosen again after routing. The
                                                                                 insertion misses the bound (open).
R1.4-2     high      The plan's clock change is release 1.2's third attempt,     The sets leave the tree's balance behind one branch gate    ``make r14-class-table`` (11.677 mW against the
                     which gave 11.801 mW, plus set buffers, root delay and      on ``scan_en``. Only the specification's set cells carry    class table's limit of 11.684 mW and the fixed
                     latches, and the class table's limit moves with the         the prefix ``spare_``, and both 11.721 mW and the class     11.721 mW, both met)
                     build's own spare and decap power.                          table's own limit are judged (R1.4-9).
R1.4-3     medium    A set two stages late and stitched between other flops      Each set is one run whose clock is no later than its        ``make chain-report-14 test-chain-report-14``,
                     needs up to 144 lockups on free-running leaves at the       predecessor's, with one lockup latch at its exit on the     ``make check-floorplan-14
                     fanout limit, about 2 uW each in ``func``.                  set's gated clock, 22 latches in all.                       test-check-floorplan-14``, ``make
                                                                                                                                             r14-scan-shift-part r14-scan-shift-top``
R1.4-4     high      The release 1.3 top GDS holds release 1.2's partition and   The top's GDS is streamed again with the release 1.4        ``make gds-compare-14 test-gds-compare-14``,
                     the frozen check reads only the DEF, so a configuration     partition merged and compared by XOR. The top's shapes      ``make test-landing-shapes-14``, ``make
                     naming it passes with the old partition. The top's wires    inside the outlines are obstructions for the release 1.4    lef-compare-14 test-lef-compare-14``
                     land on 691 pin shapes inside the partition outline.        detailed router.
R1.4-5     medium    The top flow sources partition scripts, so edits in place   A flow of its own, with the released DEFs checked by hash.  ``make signoff`` steps released_layouts,
                     change the release 1.2 top and the ECO. The class tables    Releases 1.2 and 1.3 keep their listed miss, and release    class_table, eco_class_table and class_table_14
                     of releases 1.2 and 1.3 read 11.860 mW by construction.     1.4's class table must pass.
R1.4-6     high      The final layout had no decap. The route DEF held 32,557    The ECO stage removes only ``sg13g2_fill_*`` cells, keeps   the ECO stage's own check ("decap: all 32,567
                     decap cells (1,104.7 pF), the final DEF none. The ECO       every decap cell FIXED and stops with an error if a decap   cells stand as placed"); the decap class of
                     stage's ``remove_fillers`` took them, since decap is CORE   cell is missing or has moved once the fill is back.         sign-off power in ``make r14-class-table``
                     SPACER, and ``filler_placement`` put plain fill back
                     (13,280 to 42,791 fill cells). The class table's limit
                     fell by the same 0.0246 mW, so it still passed, and ``make
                     r14-decap`` read the route stage.
R1.4-7     high      Against release 1.2, chain_slot0 moved by -0.050 ns at      Chain buffers and port diodes FIRM, and the 12 chain nets   ``make slot-wires-14 test-slot-wires-14`` (a moved
                     slow and -0.036 ns at fast, chain_slot2 by -0.042 and       held on release 1.2's exact wires as special nets while     point fails), ``make clock-insertion-14`` (slot
                     -0.030 ns, chain_slot1 by -0.002 and -0.006 ns, and the     routing, with release 1.2's wiring put back after. Packed   chains at slow -0.021, +0.002 and -0.021 ns, at
                     insertion by +0.050 to +0.052 and +0.047 ns. On release     neighbours made the chains 0.08 to 0.11 ns slower at slow   fast -0.009, +0.001 and -0.010 ns),
                     1.3's flat figures the slow offsets would become +0.069     (0.07 to 0.1 pF coupling against 0.005 to 0.03 pF), a       ``make r14-clock-report`` (at slow the offsets
                     (``u_part1`` - ``u_part0``), -0.032, +0.054 and -0.060 ns   track cleared on each side 0.03 to 0.07 ns faster, so a     are +0.046, -0.040, +0.025 and -0.070 ns, the
                     (top - ``u_part3``) against 0.05 ns, the fast ones within.  strip one spacing wide stays clear beside each long chain   last over the bound, at fast all within it)
                     The smallest root pair is already +0.052 ns late.           wire. Insertion +0.05 to +0.06 ns at both corners (open).
R1.4-8     high      A core set's gate moved onto a leaf net breaks entry hold   Open. The specification states the step, which puts CLK on  none (a procedure stated in Kernite-SDF
                     in shift. Set 13 on ``clknet_leaf_54_core_clk`` clocks its  a non-inverted ``core_clk`` tree net arriving near the      specification, section Spare cells, subsection
                     flops at 1.009 to 1.335 ns (fast) against 1.194 ns at the   register mean, times entry hold in shift again with a       Release 1.4)
                     predecessor, and entry hold goes from +0.258 to -0.004 ns.  set's sg13g2_dlygate4sd3_1 ahead of the first flop's SCD
                     Set 0 on ``clknet_leaf_68`` gives +0.447 to -0.013 ns. Set  where needed, and runs the chain report on the ECO. Not
                     17's nearest net with room lies at depth 4, flops at 0.411  tried in this release.
                     ns fast (1.009 ns slow) against a register median of 1.203
                     ns (2.939 ns slow). 41 of 232 tree nets carry the inverted
                     clock.
R1.4-9     medium    The power page said the spare allowance grows with the new  The page says so and why. Release 1.2's set gates had       ``make r14-class-table`` (``--max-power-mw
                     sets. It shrinks, from 0.038 mW in release 1.2 to 0.0015    their clock pins on the running clock. The class table      sdf_part 11.721``), case part_fixed_limit of
                     mW (0.0004 mW of it the ring set's gate), so the limit is   judges 11.721 mW and the baseline plus the build's own      ``make r14-test-checks``
                     11.6579 + 0.0015 + 0.0246 = 11.684 mW. The root pair draws  spare and decap power.
                     0.0089 mW and the branch gate 0.0018 mW.
R1.4-10    medium    Replacing the macro's GDS is not enough. Chain lengths and  The integration notes list the chip team's actions:         none (Kernite-SDF integration notes, section
                     order change (chain 1 now ends at                           partition GDS, Liberty views and netlist swapped, top GDS   Release 1.4); ``make handoff``
                     ``u_blk0.u_div_x.remainder4[10]``), the partition's         merged again, ``sdf_top_14_*.lib`` of ``make handoff``
                     Liberty clock tree paths move (max rise +0.083 ns, min      taken, scan chain description and patterns made again,
                     fall -0.116 ns at slow), and the partition netlist is new.  chip STA, DRC and LVS run again. The chain lengths are
                                                                                 given.
R1.4-11    low       The ring set's ECO pointed at the core reset. Some ring     Open. The pages say that the ring set's flops take the      none (a limit stated in Kernite-SDF partition
                     registers lie about 380 um from the set, and the coverage   synchronized ring reset in an ECO and that coverage is      floorplan, section Release 1.4)
                     counted the ring set for ``core_clk`` sites.                judged over all sets, not by clock.
R1.4-12    low       The ``[frozen]`` start of ``sdf_top_14`` and its            In part. ``files.def`` is now the DEF written again with    sign-off of ``sdf_top_14`` (frozen check and cell
                     ``files.def`` were the same file, so the frozen check and   the merged GDS, which ``[frozen]`` compares with release    goals), ``make test-gds-top-14``, ``make
                     the zero-cell goals could not fail. At the top the          1.3's, and ``make gds-compare-14`` checks the merged GDS.   gds-compare-14``
                     partition is simulated as RTL, and flat timing is not       The integration notes say what each run proves and that
                     judged by sign-off. 673 of 693 pins changed antenna data    the LEF compare leaves antenna data out.
                     (``core_clk`` gate area 0.967 to 0.579 um2, maximum area
                     ratio 4.67 to 26.72).
R1.4-13    low       With two sets next to each other the chain report compares  The stitch anchors a run only after a design flop, so no    ``make test-chain-report-141`` (release 1.4.1,
                     a latch's GATE_N with the next set's flop clock and would   set splits another's run. Two sets may still follow each    planted adjacent sets)
                     fail a correct layout.                                      other. Release 1.4's report judged the predecessor's clock
                                                                                 pin, and release 1.4.1's judges a latch by its GATE_N fall
                                                                                 (section Release 1.4.1).
R1.4-14    low       The hold step's reason said that sign-off times hold at     The page gives the reason, that with both corners loaded    sign-off hold of ``sdf_part_14`` at three corners
                     the fast corner. It times all three, and the SRAM inputs    the gated clocks' fast latencies took slow parts. Sign-off  (+0.135 ns at slow)
                     need up to 1.04 ns of hold at slow (+0.184 ns in that       then times hold at all three corners.
                     layout).
R1.4-15    low       Shift through the lockups relies on the falling edge and    The duty cycle is stated in the floorplan and integration   ``make landing-markers-141
                     was signed off at 50 % duty cycle only. The 310 router      pages. The markers were not checked in release 1.4, and     test-landing-markers-141`` (release 1.4.1)
                     markers at the landing shapes (2 nm slivers at the          release 1.4.1 checks them (section Release 1.4.1).
                     outline, of 410 in the report) are not checked to pair a
                     pin with its own net's landing box.
=========  ========  ==========================================================  ==========================================================  ==================================================

Release 1.4.1
-------------

Release 1.4.1 closes release 1.4 with the partition's clock root chosen for the top's clock balance, the
slot chains brought back to release 1.2's delays and the top signed off. R1.4.1-1 to R1.4.1-5 were found on
the plan of the work. The changed pages (the partition floorplan's section Release 1.4.1 and the
integration notes' section Release 1.4.1) and the flow and checks behind them were then given with the
requirements to one review, which found R1.4.1-6 to R1.4.1-14. The review read the pages and the scripts
and timed its cases on the first layouts of the release 1.4.1 partition.

=========  ========  ==========================================================  ==========================================================  ==================================================
ID         Severity  Failing case                                                Fix                                                         Test or run
=========  ========  ==========================================================  ==========================================================  ==================================================
R1.4.1-1   high      Release 1.2's extra latency (0.36 ns slow, 0.11 ns fast)    No root is claimed to match release 1.2 at both corners. A  root step of ``make eco-part-141`` (23 designs,
                     came from 144 spare flip-flops and 18 gates in its tree's   root design counts only inside the insertion window, under  run record "Clock root and slot chains, release
                     balance. Without that load, padding uses buffers and wire,  the root slew limit and within the power budget. No other   1.4.1")
                     which scale by 2.8 or less from fast to slow, and sign-     tree was built.
                     off's RC corners scale wire capacitance by only 1.12 and
                     0.88. With that load the tree is release 1.2's again, at
                     2.532 mW. A root chosen on the offset alone could also
                     fail clock slew or power.
R1.4.1-2   high      The margin to the class table's limit is 0.007 mW. A re-    A budget before layout (root cells at most release 1.4's    ``make r141-class-table``; class tables of three
                     layout rebuilds repair and hold buffers (0.488 mW           pair, strips at most 0.01 pF), and the class table judges   attempts in the run record
                     together), and wider coupling on the slot chains returns    the layout before release. The released strips spend 0.028
                     at clock rate (0.023 pF is about 0.004 mW).                 pF. The class table passes at 11.680 mW against 11.684 mW,
                                                                                 and the floorplan page says why the table decides
                                                                                 (R1.4.1-7).
R1.4.1-3   medium    A start at release 1.2's top DEF with the ECO's held        ``sdf_top_141``'s frozen check starts from release 1.2's    sign-off of ``sdf_top_141`` (frozen, goals),
                     layers passes any further wiring change on Metal1 to        top with the ECO's keep and layers, goals of no cell        ``make gds-top-141 test-gds-top-141``
                     Metal4, as the ECO's own moved via of ``_02235_`` shows.    added, removed, resized or moved and at most 73 nets
                                                                                 rerouted. The byte compare of the top's DEF with release
                                                                                 1.3's is named as the proof of the rest (R1.4.1-8).
R1.4.1-4   medium    Reusing release 1.4's flow, configurations and hand-off     Names of its own (``flow/sdf_part_141``,                    ``make handoff``; ``make signoff`` (run record
                     names puts another partition under release 1.4's names,     ``build/sdf_part_141``, ``sdf_part_141``, ``sdf_top_141``,  "Whole make signoff, release 1.4.1")
                     and ``make signoff`` never checks release 1.4's DEF.        hand-off files ``sdf_part_141.*`` and ``sdf_top_141*``).
                                                                                 Release 1.4 is withdrawn, and the integration notes and
                                                                                 README say so and that commit a509e47 builds it.
R1.4.1-5   medium    The insertion moves the top against ``u_part0`` (0.15 ns),  The window is derived from all of them at both corners,     ``make clock-insertion-141 test-clock-
                     the hold of paths across the partition edge (flat hold at   less a margin of 0.005 ns: -0.053 to +0.037 ns (slow),      insertion-141``, ``make r141-clock-report``,
                     the block ports +0.092 ns, top sign-off hold +0.102 to      -0.041 to +0.016 ns (fast). The chosen root's figures for   ``make r141-flat-timing``, ``make chain-
                     +0.093 ns) and each set's lead over its predecessor (0.167  each are given with the release.                            report-141``
                     ns at least, fast), not only the top against ``u_part3``.
R1.4.1-6   high      The pages described release 1.4.1 as release 1.4's layout   The floorplan page and the integration notes say the        ``make chain-report-141``, ``make r141-clock-
                     up to routing, with release 1.4's abstract. With the        partition is routed again and list what a chip team gets    report`` on the release layout; DEF hash of the
                     opened strips the partition is routed again: the routed     new. The root table is the release layout's, the chain      release checked against the attempt's
                     DEF differs, the class table counts 3,252 repair buffers    report and flat clock report run on the release layout,     (1e66cbf2a2c9)
                     (3,250), and the abstract's lower-layer obstructions and    and the run record names commit f9f9231.
                     antenna data, the extractions and the views' clock tree
                     arcs change. The root table was attempt 0's, and the run
                     record named a commit that is not on main.
R1.4.1-7   medium    The power budget section said the strips add at most 0.01   The page states that the budget was exceeded 2.8 times,     ``make r141-class-table`` (11.680 mW against
                     pF, while the release adds 0.028 pF. The budget's           that the class table of the release DEF decides, that any   11.684 and 11.721 mW); run record "Clock root and
                     arithmetic does not predict the class table (0.020 pF,      further routing change must pass the table again, and       slot chains, release 1.4.1"
                     about 0.0034 mW, against +0.016 mW from the attempt         names the attempt before as the fallback. It gives the
                     before), and the release stands 0.0037 mW under its limit.  per-net coupling against release 1.2 and derives 1.6 from
                     ``feedthrough_core_clk_fwd_1`` carries 0.018 pF of          the first three attempts.
                     coupling (3.3 times release 1.2's), and no crosstalk
                     analysis runs. The factor 1.6 was not derived.
R1.4.1-8   medium    ``make signoff`` ran ``make gds-top-141`` but not its       The sign-off step runs ``test-gds-top-141``, with a new     ``make gds-top-141 test-gds-top-141`` (case
                     planted cases, and none moved a wire below Via4, which the  case that moves one Metal3 point of a top net. The page     moved_wire fails)
                     frozen check leaves free for 73 nets.                       says that the compare accepts a DEF that differs only in
                                                                                 comment lines. The release top is equal byte for byte.
R1.4.1-9   medium    The root step judged slew by the timer's limit at the root  The root step judges the worst slew at the root cells'      root step of ``make eco-part-141`` (root slew and
                     pins, Liberty's 2.5 ns, which no design can fail, and its   pins and the tree root's input against 0.15 ns at both      budget in ``eco_root.txt``)
                     power budget was whatever pair the tree stage had put in.   corners (the loads, and so the slews, are the same in both
                                                                                 modes), and the budget is release 1.4's pair, sg13g2_buf_1
                                                                                 with sg13g2_dlygate4sd1_1, timed in the same session.
R1.4.1-10  low       The root step times the port net to the root cells on       The floorplan page states the estimate and its bias. The    ``make clock-insertion-141``
                     estimated wires, since the routed extraction has no node    compare on sign-off's extraction of the final layout
                     for a rewired root cell, and the hold step reads the        judges the result.
                     extraction from before the root step. The root step read
                     the fast insertion 0.0012 to 0.0016 ns earlier than the
                     compare in each of five layouts.
R1.4.1-11  low       The window table gave release 1.3's fast hold figures for   Slow figures +1.042 and +1.082 ns with their ranges, the    none (wording); ``make r141-flat-timing``
                     the lanes and credits in the slow column, and the counts    counts corrected. The page notes that the hold rows assume
                     of designs were wrong (23, not 24).                         each register moves with the partition's mean and that
                                                                                 flat timing judges every path again.
R1.4.1-12  low       The margin was justified by build-to-build change alone.    The margin is derived from that error. The compare judges   ``make clock-insertion-141``, ``make r141-clock-
                     The window's own arithmetic missed release 1.4's measured   against the window less the margin, which is stricter than  report``
                     offsets by up to 0.004 ns, partly because the top's mean    the bounds.
                     moved with the partitions' pin loads.
R1.4.1-13  low       The landing marker check passed every marker that touched   The check judges the markers away from the landing shapes   ``make landing-markers-141 test-landing-
                     no landing box (96 in the release layout, all on the chain  against the strips that the flow writes out, each on its    markers-141``
                     nets against the strips beside them) and a paired marker    own chain net, and fails a paired marker that touches
                     that also touched another net's piece. The release 1.4      another net. The pages give 406 markers, 310 at the
                     pages counted 310 markers where the report holds 410.       landing shapes.
R1.4.1-14  low       An open length given for a name that is no chain net was    ``slot_wires.tcl`` stops on an unknown name and takes a     none (the released lengths name four chain nets;
                     ignored, and a net ending on a port took the die corner as  port's pin as the receiver.                                 the layout is unchanged, DEF 1e66cbf2a2c9)
                     its receiver.
=========  ========  ==========================================================  ==========================================================  ==================================================

Two items left open in release 1.4 are closed here. R1.4-13: the chain report judges a run that follows
another set's lockup latch by the latch's GATE_N fall, and ``make test-chain-report-141`` plants two sets
next to each other, once correct and once with the latch's clock inverted. R1.4-15: ``make
landing-markers-141`` pairs each router marker at the landing shapes with a pin and a landing piece of its
own net (310 of 406 in the release layout), and ``make test-landing-markers-141`` shows it failing on a
marker renamed to another net. The duty cycle part of R1.4-15 stands as stated in release 1.4.

Release 1.5
-----------

Release 1.5 mends three faults that simulation of the release 1.4.1 RTL showed (R1.5-1 to R1.5-3) and lays
both levels out again. R1.5-4 to R1.5-7 were found by reasoning on the RTL while the faults were mended,
and R1.5-8 and R1.5-9 in the layout runs. No separate review of the changed pages was held.

======  ========  ==========================================================  ==========================================================  ==================================================
ID      Severity  Failing case                                                Fix                                                         Test or run
======  ========  ==========================================================  ==========================================================  ==================================================
R1.5-1  high      Both blocks of a partition at the ports' peak rate fill     Each stage of crystal_corr loads at the edge at which it    make lane-rate (seven bursts at both levels and
                  their crystal_corr output registers at the same edge,       is emptied, the output register at the edge at which the    depths 2, 4 and 8, one word a cycle, nothing
                  since they share one SRAM phase, and pair_merge takes one   merge takes its word, and the issue rule predicts the       lost), failing on the plant empty_stage of make
                  of them a cycle late. That block's stages loaded only when  stages after the edge with that take counted. The merge     test-rtl-repairs; make lane-latency (7, 6, 5, 4)
                  empty, so the late word cost it a table read and two        order and the latency of an isolated event are unchanged.
                  cycles. The lane carried 7 words in 8 cycles, and once the
                  FIFOs filled one event in eight was dropped (372 of 3,000
                  at FIFO_DEPTH 2, the first at 16, 32 and 64 events a block
                  at depths 2, 4 and 8).
R1.5-2  high      A ring reset alone cleared the core side of the crossing    The core side of every node takes the ring reset at core    make ring-reset-command (146 falls of ring_rst_n
                  between core edges. The SRAM write flag came straight from  edges only, through two stages after the node's copy of     from 26 to 44 ns at both request toggle values,
                  the held request data, so an SRAM_CMD write already taken   it, and clears only its request, busy and acknowledge       every command whole); the release 1.5 plant
                  ran as a read: SRAM_ADDR stepped on, word 5 kept its old    bits. The request fields keep their values, and the SRAM    async_clear no longer applies
                  data and SRAM_RDATA took it. In the cycle of any register   write flag is held from the SRAM_CMD write to the end of
                  write the same clear reached the clock gate enables and     the command. Since release 1.6 the ring reset reaches no
                  data inputs of the baselines, SRAM_WDATA, SRAM_ADDR, the    part of the crossing and the core side takes only the core
                  counter clears and EPOCH.                                   reset (R1.6-1).
R1.5-3  high      A core reset that fell after an SRAM write was registered   SRAM_WDATA takes the core reset synchronously from the      make core-reset-wdata (65 falls of core_rst_n from
                  at the macro's pins and before the macro's clock edge       same two-stage copy as the SRAM controls, at the same       37 to 53 ns, word 5 old or new), failing on the
                  wrote zeros, because SRAM_WDATA was cleared asynchronously  edge, so a write at the pins keeps its data.                plant async_wdata (34 of 65 trials wrote zeros)
                  while the SRAM controls take the core reset synchronously
                  two to three edges later (DR-5).
R1.5-4  medium    The ring reset reaches the core side through the node's     Replaced in release 1.6: the ring reset no longer clears    make ring-reset-command at both toggle values,
                  copy and two more stages, and the reset request toggle      the request toggle (R1.6-4).                                failing on the plant toggle_ring_reset
                  through the two stages of the request synchronizer. When
                  the two resolve a cycle apart, the core side can start one
                  read of address 0 before its clear.
R1.5-5  medium    With the request fields kept through a ring reset, the      The flag stays held, since a change of the request fields   make ring-reset-command with the flag taken from
                  held SRAM write flag is not needed by any failing case      during a command would turn it; the verification page       the request data (73 of 73 pass), run once by hand
                  that a test can drive: ring-reset-command passes with the   lists the gap. Since release 1.6 the fields also keep
                  flag read from the request data again.                      their values through a ring reset, and the core side's
                                                                              copies of them clear only at the core reset's edge.
R1.5-6  medium    ram_req, SRAM_ADDR and the block's ring slot registers are  Mended in release 1.6 (R1.6-2).                             make core-reset-skew
                  cleared asynchronously by the core reset and feed the D
                  inputs of the SRAM control registers, so a core reset just
                  before an edge can still register a partial SRAM address
                  or enable at the pins, one to two edges before the
                  controls clear.
R1.5-7  low       The repairs' reset tests run at one partition node in zero  Release 1.6 runs the skewed resets at partition node 0 and  make ring-reset-skew, core-reset-skew and
                  delay, so the top's node 4 and the change of an enable      at node 4 (R1.6-1, R1.6-2). The core side's clear is the    top-reset-skew; sign-off's crossing check at both
                  between edges are not simulated.                            same ring_port at every node of both levels.                levels
R1.5-8  medium    With the partition laid out again from the new RTL, the     A ring set whose centre falls beside the SRAM stack stands  global route of the release 1.5 partition (3
                  ring node's spare set fell into the SRAM centre gap beside  in the nearer band, 20 um from the stack.                   tracks); make check-spare-sets (coverage of every
                  gap set 19, and global routing ended with 22 tracks of                                                                  row site)
                  overflow at y = 468 to 490 um in all three gaps, where
                  every wire between the bands passes.
R1.5-9  medium    At a buffer distance of 160 um the tree builder kept that   The repeaters stand up to 320 um apart, the hop length of   sign-off power and make class-table of the release
                  spacing on every hop of the partition's tree and built      release 1.4.1's tree.                                       1.5 partition (run record "Partition layout,
                  1,308 buffers in 28 levels. Its free-running part drew                                                                  release 1.5")
                  0.19 mW more than release 1.4.1's tree, and the partition
                  11.873 mW against the release target of 11.721 mW.
======  ========  ==========================================================  ==========================================================  ==================================================

Release 1.6
-----------

Release 1.6 mends two faults of one cause, which simulation with a reset brought to part of the registers
one core edge late showed in the release 1.5 RTL (R1.6-1 and R1.6-2): a register that a reset clears at once
fed a register that takes that reset at an edge, or not at all. R1.6-3 came from the locked bench on the
mended RTL, R1.6-4 and R1.6-5 from plants and sign-off's mutation run, R1.6-6 and R1.6-11 from the layout
runs, and R1.6-7 concerns the checks of release 1.5. R1.6-8 to R1.6-10 were found by reasoning on the RTL
and are mended in release 1.7, and R1.6-12 came from the release's make signoff and stays open. No separate review of the
changed pages was held.

=======  ========  ==========================================================  ==========================================================  ==================================================
ID       Severity  Failing case                                                Fix                                                         Test or run
=======  ========  ==========================================================  ==========================================================  ==================================================
R1.6-1   high      A ring reset cleared the ring side's request fields at      The request fields have no reset. The ring reset reaches    make ring-reset-skew (291 trials) and make
                   once, while the node's core side could still load them at   neither the request toggle, the acknowledge nor the core    top-reset-skew (147), which fail on the release
                   the edge that takes the request. With the reset at          side, so a request already sent runs whole and its answer   1.5 RTL in 54 and 27 trials (SRAM_ADDR 0; EPOCH
                   cmd_addr[0] and cmd_wdata[0] before that edge and at the    is dropped.                                                 0x0012 for 0x0013)
                   other field bits after it, an SRAM_CMD became a write of 0
                   to SRAM_ADDR, and at the top an EPOCH write took part of
                   its value.
R1.6-2   high      A core reset cleared ram_req, the write flag, SRAM_ADDR     ram_req, the write flag, the read-back block, SRAM_ADDR,    make core-reset-skew (486 trials over both SRAM
                   and the slot's return flag at once, while the blocks' SRAM  each slot's handshake and the core side of the crossing     phases), which fails on the release 1.5 RTL in 108
                   slot registers take it at an edge. With SRAM_ADDR cleared   take the core reset synchronously from core_srst_n, at the  trials (word 0 takes the command's data); make
                   first, a slot took the command with the address partly or   edge of the SRAM pins and SRAM_WDATA. In reset the core     core-reset-wdata
                   wholly cleared and wrote its data into word 0 (R1.5-6).     side follows the request toggle and answers it.
R1.6-3   medium    With the acknowledge no longer cleared by the core reset,   The abort wins over an answer in the same cycle.            locked bench test=resets at both levels (sign-off
                   a read's answer can reach the ring side in the ring cycle                                                               bench, 14 of 14 runs)
                   in which a core reset aborts the read, and the answer
                   replaced the zero data of the REFUSED read (refused read
                   of EPOCH returned 0x0107).
R1.6-4   medium    R1.5-4 again. A ring reset returned the request toggle to   The ring reset no longer clears the toggle (R1.6-1).        make ring-reset-command (146 trials), failing on
                   0, so after an odd number of requests the core side saw     ring-reset-command runs every fall at both toggle values.   the plant toggle_ring_reset of make
                   one more request, which with the fields kept repeats the                                                                test-rtl-repairs (28 trials, the command ran
                   last command. ring-reset-command missed it, because every                                                               twice, SRAM_ADDR 7)
                   trial sent the command with the toggle at the same value.
R1.6-5   medium    With the access bit kept through a ring reset (sign-off     None needed in the RTL, where the ring reset clears         make test-ring-reset-frame (368 trials, 246 fail
                   mutant, ring_port.v line 137), a write that the reset cut   access. A directed test holds it.                           on the mutant)
                   is issued at the last bit of any later frame with that
                   frame's data, since the request fields keep their values.
                   No bench caught it.
R1.6-6   medium    With the partition laid out again from the new RTL, global  A placement blockage keeps the three gaps free of cells     global route of the release 1.6 partition (5
                   routing stopped with 82 gcell edges over, 520 nets to       during global placement, and the gap spare sets are placed  tracks over in the east gap, detailed routing with
                   cross the stack's height through 515 tracks, and 60 of the  after it is removed.                                        no violation); run record "Partition layout,
                   ring port's cells in the centre gap.                                                                                    release 1.6"
R1.6-7   medium    The partition's floorplan and scan targets (pin sides,      The spare and scan check runs on the placed partition in    make check-floorplan-part
                   layers, macro orientation, keep-outs, chains, utilization)  CI with 56 to 62 % utilization and 12 planted cases. Every  test-check-floorplan-part (CI and make signoff)
                   were checked only on the final layout, outside CI, and      own step of make signoff that fails has a row in
                   make signoff's failed own steps were not listed in          signoff/pending.
                   signoff/pending.
R1.6-8   medium    Found by reasoning. The singles port registers take the     Mended in release 1.7 (R1.7-3): the top's pipeline behind   make feeder-reset-skew
                   core reset at an edge but load their words from the         the port takes the core reset at one edge.
                   feeder's check stage and skid buffer, which the core reset
                   clears at once. A skewed reset can therefore let a partly
                   cleared word leave in the three cycles before
                   singles_valid falls.
R1.6-9   low       Found by reasoning. The ring side decides REFUSED, the      Mended in release 1.7 (R1.7-2): the frame logic reads a     make refuse-reset-skew
                   abort and LOST from the node's copy of the core reset,      two-stage copy of the core reset.
                   which falls asynchronously, and several registers read it.
                   A core reset that falls at the node's edge for bit 23 can
                   be seen by some of them and not by others.
R1.6-10  low       Found by reasoning. The request toggle still clears at      Mended in release 1.7 (R1.7-4): the toggle clears after     make refuse-reset-skew
                   once with the core reset and reaches the core side through  the core side has entered reset.
                   its synchronizer. When the synchronizer resolves an edge
                   before the core side's reset edge, the core side raises a
                   request for one cycle.
R1.6-11  medium    The first release 1.6 partition drew 11.891 mW at the       The partition's configuration names the tree's cells,       sign-off power and make class-table of the release
                   window, 0.158 mW over release 1.5 and over both targets.    inverters first, and the builder builds inverter pairs:     1.6 partition; make clock-report (run record
                   Its clock tree drew 0.135 mW more: the builder kept to      1.50 to 1.63 ns of latency against 2.33 to 2.52 ns, 11.355  "Partition layout, release 1.6")
                   buffer families (CTS-0934), 33 buf_16 where release 1.5     mW for the partition. The top's tree takes the same cells,
                   had 20, and reported 30 % more latency for it.              and two cells stand ahead of its root where six stood.
R1.6-12  medium    With the partition's tree of inverter pairs the design      None in release 1.6. Sign-off's hold check in mode shift    make chain-report, which fails (listed in
                   registers see the clock about 0.9 ns earlier, while each    passes on every path (+0.073 ns at the fast corner). The    signoff/pending); open
                   spare set takes its clock from the spare branch, which      spare branch has to follow the new tree.
                   stands outside the tree's balance and was built for the
                   buffer tree. Every set's clock now arrives after its chain
                   predecessor's, by up to 0.794 ns at the slow corner, where
                   the chain report wants a lead.
=======  ========  ==========================================================  ==========================================================  ==================================================

Release 1.7
-----------

Release 1.7 mends the same cause in three more places, each shown by a reset-skew case that brings a reset,
or a node's copy of the core reset, to one group of registers on each side of an edge (R1.7-1 to R1.7-3).
R1.7-4 came from the new refuse case on the first form of the mended RTL. No separate review of the changed
pages was held.

=======  ========  ==========================================================  ==========================================================  ==================================================
ID       Severity  Failing case                                                Fix                                                         Test or run
=======  ========  ==========================================================  ==========================================================  ==================================================
R1.7-1   high      A ring reset that reached a node's history (and the         Every node's frame logic, the top's input register and the  make ring-bit0-reset-skew (368 trials) and
                   register that drives its in_data) before the node's edge    partitions' return registers take the ring reset at one     top-bit0-reset-skew (184), which fail on the
                   for bit 0 of a write, and in_position, frame_line,          ring edge from a two-stage copy (ring_srst_n). The request  release 1.6 RTL in 200 and 100 trials; make
                   in_frame_q and access after it, issued the write with bits  toggle alone reads the node's asynchronous copy, at the     test-ring-reset-frame (368 trials), where a frame
                   15 to 1 cleared: SRAM_WDATA2 read 0x0001 for 0x67F2 or      edge for bit 0, so a write whose frame the reset cut        logic reset only synchronously let cut writes
                   0xBAAF. An SRAM_CMD of 1 cut there ran as a read, and at    before that edge never starts, and its fields come from     through
                   the top an EPOCH write took a partly cleared value. LOST,   the frame logic alone.
                   cleared by the same reset, showed nothing.
R1.7-2   medium    R1.6-9 shown. With the node's copy of the core reset at     refuse, abort, accept, issue_write and STATUS bit 1 read a  make refuse-reset-skew (368 trials), which fails
                   accept's registers before the edge for bit 23 and at        two-stage copy of the core reset (core_srst_ring_n), so     on the release 1.6 RTL in 208; make test-ack-reset
                   refuse's and abort's after it, a read of EPOCH came back    the node decides once at each edge. A frame accepted        over edges 4 before to 8 after the release (first
                   as 0x8202_0000 (ACK, REFUSED clear, the data of the STATUS  before the copy asserts is an access under way, which the   accepted the 5th)
                   read before it) with LOST clear, and a write at that edge   copy cuts with REFUSED, zero data and LOST. The copy is
                   was dropped with LOST clear.                                asserted from the third ring edge after the fall through
                                                                               the fourth after the rise.
R1.7-3   medium    R1.6-8 shown. With EPOCH, the feeder's shift and its        The lane buffers' pointers and credit, the merge's head     make feeder-reset-skew (156 trials), which fails
                   marker word cleared before a core edge and marker_due,      flags, every feeder register and EPOCH take the core reset  on the release 1.6 RTL in 79
                   check_valid, skid_valid and the feeder's other state after  at one core edge from core_srst_n, with each gate open
                   it, the port sent marker 0x8000_0000_0000_0000 two core     while it is low. Whole words in the top's pipeline can
                   edges after the fall, with markers disabled and no word     still move before singles_valid falls, as the Resets table
                   waiting.                                                    says, and RATE counts none of them.
R1.7-4   medium    The request toggle still cleared at once with the core      The toggle clears at the edge at which core_srst_ring_n     make refuse-reset-skew (368 trials, passing); make
                   reset. With that copy brought one ring edge ahead, the      asserts, two ring edges after the core side has entered     test-rtl-repairs with the plant toggle_ring_reset
                   core side, not yet in reset, took the clear for a request   reset and follows the toggle, so the clear never reaches
                   and ran the previous write again, and its acknowledge       it as a request.
                   ended the host's write before the new copy could cut it
                   (refuse-reset-skew, 4 of 368 trials on the first form of
                   the release 1.7 RTL). R1.6-10 is the same clear seen from
                   the core side.
=======  ========  ==========================================================  ==========================================================  ==================================================
