Layouts against release 1.2
===========================

Release 1.3 adds a third revision and must leave the base, eco1 and eco2 exactly as release 1.2 (commit 6aecc9d) has them.
``make release-compare`` holds them to that release.
It XORs each of the three GDS files with the release's on every layer and datatype that either file holds, compares the texts of each layer by string and position, and compares each revision's spares used, nets rerouted and mask changes with the release's.
A layer passes when the XOR of its flat shapes is empty, so the date stamps of the GDS header and the order of the shapes count for nothing.
Spares and rerouted nets must be equal as sets of rows, and the mask-change report must have the same text, without the comment line that names the folders it was written from.
The release's layouts are built from its commit in ``build/release-1.2``, with the same thread count, unless ``COMPARE_REFERENCE`` names a finished build of it.

Runs
----

Both runs were made at commit f2d0179 on top of 923841f, whose flow, scripts, sources and tool settings are those of 6aecc9d (only documents and records changed in between).
The work tree's base, eco1 and eco2 were first built from an empty build folder with ``THREADS=4``.
The base's hand-off views must be built before a revision, because the revision's gate-level patch reads the base's final netlist, so ``make release-compare`` builds them as well.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - command
     - time
     - reference
   * - ``make THREADS=4 release-compare COMPARE_REFERENCE=RELEASE_BUILD``
     - 9 min 15 s
     - the build of a clean checkout of 6aecc9d made for the release 1.2 record (RELEASE_BUILD, that checkout's build folder)
   * - ``make THREADS=4 release-compare``
     - 19 min 14 s
     - 6aecc9d, whose three layouts the target built in 9 min 30 s of that time

Both ended with ``release-compare: PASS``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - against the prebuilt release
     - against the rebuilt release
   * - base GDS, 34 layers
     - XOR empty, texts equal
     - XOR empty, texts equal
   * - eco1 GDS, 34 layers
     - XOR empty, texts equal
     - XOR empty, texts equal
   * - eco1 spares used
     - 23 and 23, the same set
     - 23 and 23, the same set
   * - eco1 nets rerouted
     - 69 and 69, the same set
     - 69 and 69, the same set
   * - eco1 mask changes
     - 15 lines, the same text
     - 15 lines, the same text
   * - eco2 GDS, 34 layers
     - XOR empty, texts equal
     - XOR empty, texts equal
   * - eco2 spares used
     - 97 and 97, the same set
     - 97 and 97, the same set
   * - eco2 nets rerouted
     - 332 and 332, the same set
     - 332 and 332, the same set
   * - eco2 mask changes
     - 15 lines, the same text
     - 15 lines, the same text

The base's table from the second run follows.
Shapes and texts are flat counts, and the XOR is in um2.

::

  chiloe_fmx GDS: build/release-1.2/build/chiloe_fmx/finish/chiloe_fmx.gds against build/chiloe_fmx/finish/chiloe_fmx.gds
     layer  ref shapes cand shapes    xor um2 ref texts cand texts xor texts
       1/0     7063798     7063798      0.000         0          0         0
       5/0     4724185     4724185      0.000         0          0         0
       6/0    13803574    13803574      0.000         0          0         0
       8/0     9566748     9566748      0.000         0          0         0
       8/2     1046235     1046235      0.000    340832     340832         0
      8/25           0           0      0.000    698120     698120         0
      8/29         640         640      0.000         0          0         0
      10/0     5445874     5445874      0.000         0          0         0
      10/2     5187928     5187928      0.000      2468       2468         0
     10/25           0           0      0.000   2311220    2311220         0
     10/29     1442496     1442496      0.000         0          0         0
      14/0     1291209     1291209      0.000         0          0         0
      16/0      389254      389254      0.000         0          0         0
      19/0     3501993     3501993      0.000         0          0         0
      25/0      285120      285120      0.000         0          0         0
      29/0     1766226     1766226      0.000         0          0         0
      30/0     2183588     2183588      0.000         0          0         0
      30/2     2727435     2727435      0.000     18432      18432         0
     30/25           0           0      0.000   1258251    1258251         0
     30/29      725120      725120      0.000         0          0         0
      31/0      891635      891635      0.000         0          0         0
      49/0      910077      910077      0.000         0          0         0
      50/0      274635      274635      0.000         0          0         0
      50/2        1830        1830      0.000         0          0         0
     50/25           0           0      0.000      1830       1830         0
      63/0           0           0      0.000   5833856    5833856         0
      66/0      304072      304072      0.000         0          0         0
      67/0      105846      105846      0.000         0          0         0
     125/0       79284       79284      0.000         0          0         0
     126/0       10058       10058      0.000         0          0         0
     126/2          57          57      0.000         0          0         0
    126/25           0           0      0.000         2          2         0
     189/4      248623      248623      0.000         0          0         0
     235/4         410         410      0.000         0          0         0
  chiloe_fmx GDS: PASS, 34 layers, XOR empty and texts equal on every one

The revisions' tables have the same layers.
eco1 has 20 more shapes than the base on Metal1 (8/0) and 115 more on Metal2 (10/0), and eco2 has 72 and 588 more.

Seen to fail
------------

The tests of both scripts (the GDS test folder and the revision-figure test of the eco tests, run by ``make model-tests``) make small layouts and files.
They pass on equal inputs, on a flattened copy of the same layout with other header dates, and on rows in another order, and they fail on a moved shape, an added layer, a moved text, a missing or cut-off GDS, another spare, an added net, a changed mask line and a missing file.
With the XOR test, the text comparison or the set comparison taken out of a script, the tests that need it failed.

At full size, ``make release-compare COMPARE_REFERENCE=DIR`` ran once on a folder whose base was release 1.2's eco1 and whose eco1 and eco2 were its eco2 and eco1.
It exited 2, with every GDS and every figure failing, for example:

::

  FAULT: layer 10/0: XOR of 190.507 um2 within (854.755,1033.475;1190.505,1396.645)
  FAULT: layer 67/0: XOR of 311.882 um2 within (863.535,1079.72;1157.23,1202.98)
  chiloe_fmx GDS: FAIL, 8 differences on 34 layers
  eco1 spares used: 97 in the reference, 23 here, 97 lost and 23 new, FAIL
  eco1 nets rerouted: 332 in the reference, 69 here, 332 lost and 69 new, FAIL
  eco1 mask changes: the text differs, FAIL
  release-compare: FAIL against build/bad-reference, release 1.2 at commit 6aecc9d

Note that this run found the base and both revisions equal on Metal1 (8/0), although the mask-change reports count 63 nets in eco1 and 309 in eco2 whose Metal1 wiring changed.
Their old and new Metal1 wires lie within Metal1 that other shapes draw, so the Metal1 mask does not change, while Via1 (19/0) does.

Not checked
-----------

The DEF files are not compared, and neither are the text orientation, size and font.
The revisions' detailed routing runs at the 8 threads that the eco stage sets for it in both commits, so the builds of this record went above 4 threads for about 10 seconds in each of the four revision builds.
The third revision is not part of release 1.2, so nothing holds it here.
The runs were made before the changes to the Makefile, the eco stage and the patch script for that revision, so ``make release-compare`` must be run again once they are merged.
