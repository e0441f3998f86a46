Whole make signoff, commit 9b95e62
==================================

The second uninterrupted ``make signoff`` ran from a clean clone of commit 9b95e62 with an empty build
folder, in 2,000 s. Its layouts are the same, DEF for DEF, as those of the working build of that
commit, so the runs on the working build below name the same layouts. Against the first whole run it
carries the partition's IR feed at the top's strap crossings, views and flat timing on the corner
extractions, the top's clock ladder and tree delay trim (run record "Clock balance with the views at their RC corners"), the hand-off
set and the top's floorplan check.

Results
-------

``sdf_part`` passed every check (SIGNOFF PASS, 30 passed). ``sdf_top`` passed every check but one::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
        fail setup_slack_ns: 1.4622, recorded as 1.185 (within 0.17)
  SIGNOFF FAIL sdf_top (not signed off): 30 passed; failed: record

All eleven steps after the sign-off command passed, the hand-off set, the feed point check and the floorplan checks of both
levels among them.

========================  ==============  ==============
Figure                    ``sdf_part``    ``sdf_top``
========================  ==============  ==============
Setup slack               +0.146 ns       +1.462 ns
Hold slack                +0.053 ns       +0.103 ns
Static IR drop            0.083%          0.247%
Workload power            19.9 mW         86.9 mW
Placed cells              23,467          15,556
Flat timing, worst        setup +0.375 ns (slow), hold +0.054 ns (fast)
Flat clock offsets        within 0.032 ns between neighbours, both corners
========================  ==============  ==============

Cause and fix
-------------

The record check holds the main figures within 2% of runs/signoff.csv, and for a slack that is 2% of
the period (0.17 ns). The top was rebuilt on the views at their RC corners and with the trimmed clock
delay, so its setup slack moved from +1.185 to +1.462 ns. This is the change that the record is meant
to catch, and the figures were recorded again from the same layout (``signoff run signoff/sdf_top.toml
--record`` with ``--only`` for the checks whose figures moved). The fault in the mutants check of the
first whole run did not return.
