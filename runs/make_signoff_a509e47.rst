Whole make signoff, release 1.4
===============================

The release 1.4 layouts are those of commit a509e47: release 1.2's two levels and the release 1.3 ECO
built again from the committed files, and the release 1.4 partition (``flow/sdf_part_14``) under the
unchanged release 1.3 top. The figures of the release 1.4 records come from the working build of that
commit, built with the default of four threads:

=============================  =============  ==========================================================
Layout                         DEF (SHA-256)  Source
=============================  =============  ==========================================================
``sdf_part`` (release 1.2)     da6853a91632   released, checked by hash
``sdf_top`` (release 1.2)      f397ce629e6d   released, checked by hash
``sdf_top`` (release 1.3)      eb3ecf46458d   released, checked by hash; also ``sdf_top_14``'s DEF
``sdf_part`` (release 1.4)     1d68ea125e99   working build of a509e47
=============================  =============  ==========================================================

Sign-off on the working build::

  SIGNOFF PASS sdf_part_14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL sdf_top_14 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt,
  faults, record
    error run: frozen.start is the final layout itself

The frozen check and its goals are listed as tool items in ``signoff/pending``, so the run gives SIGNOFF
OPEN with those two rows. Own steps on the working build: the floorplan and chain checks, the slot chain
wires, the abstract, landing and GDS compares with their planted cases, scan shift at both levels,
reset-X, lane latency (7, 6, 5 and 4 cycles), the directed rebase test, the class table, power at three
corners for releases 1.3 and 1.4, current density, flat timing, capture timing, clock slew, utilization,
feed points, decap and the planted cases of the release 1.4 checks passed; the clock insertion compare
and the flat clock report failed on the listed insertion miss.

The uninterrupted ``make signoff`` from a clean clone of a509e47 with an empty build folder was started
at 00:01. Its steps so far::

  --- layouts passed
  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- eco_layout passed
  --- signoff_top_eco passed: SIGNOFF PASS sdf_top_eco: 32 passed; not applicable: rebuilt, faults
  --- class_table FAILED
  --- eco_class_table FAILED
  --- released_layouts passed
  --- layouts_14 passed
  --- signoff_part_14 passed: SIGNOFF PASS sdf_part_14: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- gds_top_14 passed
  --- signoff_top_14 FAILED: SIGNOFF OPEN sdf_top_14 (not signed off): 30 passed; open: frozen, goals;
      not applicable: rebuilt, faults
  --- lef_compare_14 passed
  --- gds_compare_14 passed
  --- landing_14 passed
  --- clock_insertion_14 FAILED
  --- slot_wires_14 passed

The two class tables fail on release 1.2's listed partition power miss, as in release 1.3's run, and every
other step of releases 1.2 and 1.3 passed. ``signoff_top_14`` counts as failed because only SIGNOFF PASS
counts: the run is OPEN on the two tool items of ``signoff/pending`` and passes the other 30 checks, its
record included. ``clock_insertion_14`` fails on the listed insertion and slot chain misses. ``released_layouts`` found the three released DEFs by their hashes,
and the release 1.4 partition that the run built has DEF 1d68ea125e99, the working build's. Its remaining
steps and its wall time are not recorded here yet.
