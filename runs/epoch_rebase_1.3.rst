Directed rebase test, releases 1.2 and 1.3
==========================================

The rebase run of the patched bench (``+test=rebase``, phases in ``tests/cases/epoch_rebase.txt``) drives
the eight block ports at full load through eleven phases after one core reset, writes ``EPOCH`` between
them, and rebuilds every single's extended epoch by the receiver rule from the last marker on the port. It
compares that with the true extended epoch from the bench's own 64-bit time, and fails on each mismatch
(eight lines, then a count). ``make test-epoch-rebase`` runs it on the RTL and the final netlists of both
releases, and expects release 1.2 to fail with the mismatch count and release 1.3 to pass. Its own
expectations were seen failing on five wrong outcomes (``make test-epoch-rebase-check``).

Release 1.2 fails
-----------------

The first phase writes S = 8 before the load, as the interface page advises a host after a reset, and the
load starts at t = 0xF0F0_0000. Release 1.2 takes that field as older than the reset value 0, sends no
marker and never catches up, so every single of the run is rebuilt wrong. The first lines and the count on
the RTL (the final netlists give the same count)::

    BENCH FAIL: block 7: rebase single 74c0195bf0f00007 left without the marker 8000000000f0f000 ahead of it
    BENCH FAIL: epoch mismatch: block 7 single 74c0195bf0f00007 at S = 8 rebuilds to 00000000, true extended
                epoch 00f0f000 (last marker 00000000, core cycle 8947)
    BENCH FAIL: epoch mismatch: block 7 single 70801b87f0f00023 at S = 8 rebuilds to 00000000, true extended
                epoch 00f0f000 (last marker 00000000, core cycle 8949)
    ...
    BENCH FAIL: marker for epoch 00f0f000 still due after 4 free cycles (core cycle 8957)
    ...
    BENCH FAIL: epoch mismatch: 11742 of 11742 singles rebuilt to a wrong extended epoch

The phase with markers disabled shows no mismatch of its own on release 1.2, and fails there only because
a single leaves ahead of the owed marker.

Release 1.3 passes
------------------

On the patched RTL and on the ECO's final netlist the run passes with no mismatch: 12,308 singles rebuilt,
and one single from before a wrap passed by as the interface page says (Kernite-SDF interface, section
Changes of S). The rebase marker that each phase showed ahead of its rebase single:

==================================================================  =========================================
Phase                                                               Rebase marker
==================================================================  =========================================
S 8 to 24 under load                                                ``80300000000000f0``
S 4 to 3, no change and no rebase                                   the pre-write's ``8000000010100000`` only
S 4 to 20                                                           ``8010000000001010``
S 24 to 8                                                           ``8027000001700027``
S 8 to 24, port stalled                                             ``8030000000000170``
S 24 to 12 to 8 back to back, port stalled                          one rebase, ``803c0000017000bc``
S 8 to 20, markers off, enabled again under load                    owed marker ahead of the next single
S 12 to 4, markers off, port stalled                                owed marker ahead of the next single
S 8 to 24 across the wrap (marked about 0xFFFF_FF80, rebase 0x4F)   ``8000000000000200``, wrap counted
S 8 to 12, late single 0x7FFF_FF00 behind marked 0x8000_15xx        ``803f00000027ffff``, no wrap counted
S 4 to 24, late single 0xFFFF_FF00 after marked 0x0000_0AD8         the single passes, then the marker
==================================================================  =========================================

Both cases of a marker already due at the change were seen: sent ahead, and replaced by the rebase marker.
The tenth phase is the review's late single across bit 31, for which the first patch's bit-31 rule would
have counted a wrap. The last is the late single from before the wrap, which the first patch would have
rebased on with a wrap too many.

What the run does not check
---------------------------

The run checks the order of words at the port, not the cycles of the interface page's table. With markers
enabled, a change of S taking effect one edge late would go unnoticed, while a late enable is caught. In the
stalled phases the bench takes the output buffer as full once the port has been stalled for three cycles,
which it cannot see at the port. The single passed by is rebuilt against a marker of the old S, as the page
says, and the bench reports it apart from the mismatches.
