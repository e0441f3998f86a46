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
