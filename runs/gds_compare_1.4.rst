Top GDS with the release 1.4 partition
======================================

The release 1.3 top's GDS holds release 1.2's partition, and sign-off's frozen check reads only the DEF.
``make gds-top-14`` therefore streams the release 1.3 top again in the stock flow's last steps with the
release 1.4 partition's GDS merged in, as the ECO's final views were written, and checks that the DEF it
writes equals release 1.3's (byte for byte). ``make gds-compare-14`` then compares, with KLayout's region
operations per layer in deep mode on four threads:

- the top's own shapes, the top cell with every ``sdf_part`` subtree left out, against release 1.3's top GDS;
- the ``sdf_part`` cell of the new top, flattened, against the release 1.4 partition's own GDS;
- the four ``sdf_part`` placements against release 1.3's.

On the layouts of the run record "Whole make signoff, release 1.4"::

  sdf_part placements: 4 in the new top, 4 in the release top
    r0 *1 1738800,8160
    r0 *1 20160,8160
    r0 *1 3457440,8160
    r0 *1 5176080,8160
  ...
  Metal3.drawing          30/0    equal     equal
  Via3.drawing            49/0    equal     equal
  Metal4.drawing          50/0    equal     equal
  ...
  TopMetal2.drawing      134/0    equal     -
  40 layers compared, shapes in 145 s, labels in 6 s
  PASS: top's own shapes, sdf_part shapes and placements equal on 40 layers

Labels are compared as sets per layer. ``make test-gds-compare-14`` plants a shape in the top's own cell, a
shape in the partition cell, a moved partition instance, a renamed partition label and a missing file in
copies of the new GDS, and each fails with its own message; ``make test-gds-top-14`` shows the DEF compare
failing on a moved partition and a missing file.

Sign-off of ``sdf_top_14`` reads this DEF and this GDS with the release 1.4 partition's abstract and
timing views, and its DRC and LVS run on the merged GDS. Its frozen check holds the DEF to release 1.3's
on all thirteen masks, and its goals hold cells added, removed, resized and moved to 0.
