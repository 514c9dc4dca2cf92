Release 1.4
===========

Release 1.4 of Grazer-PRACH adds fill to both layouts, in the GDS alone, on
the databases of release 1.3 (commit 0785f0c). The function, RTL, netlists,
databases, outlines, pins, ports, budgets and the LEF and Liberty views are
release 1.3's, and ``REVISION`` still reads 0x0000_0102. The fill stage
(``make gdsfill``, ``flow/gds_fill.py``) runs after the final stage and
writes ``13_fill.gds`` at each level, the block's with the tile's filled
cell. Sign-off, the project's checks and the hand-off read the filled files,
and the block's sign-off runs the kit's density rules. The fill plan is in
the physical design document, section Fill.

Release 1.4 is built but not declared. From a clean clone of commit
7665b66 with an empty ``build/``, ``make signoff SIGNOFF_ARGS='--record -j
8'`` built both levels from the RTL to the filled GDS, byte for byte the
files of the runs below; the tile's sign-off ended in SIGNOFF PASS, the
block's in SIGNOFF OPEN on the eight density rows of ``signoff/pending``,
and every project check and the hand-off load test passed (section Release
build). Two bars of the release are not met: the block is not signed off
on its density, since its Activ misses the kit's rules (``AFil.g``, six
``AFil.g2`` windows, the block's own miss; the other rows are the chip's
layer or windows over the keep-out), so ``make signoff-release`` fails at
the block; and the latch-up verdict (design review R5-2) comes from the
block's extra-rules run on the filled block GDS, started at 20:57 UTC on 28
December 2026 (section Latch-up on the filled block).

Release build
-------------

Commit 7665b66 on 28 and 29 December 2026, on the machine of the runs below
(15 cores at 2.0 GHz, 48 GB), beside the block's extra-rules run (section
Latch-up on the filled block), which ran up to three decks at once. The
sign-off runs were given eight cores (``-j 8``) for that reason, and the
memory available, read every minute, stayed at 20.6 GB or more (lowest at
00:26, during the block's sign-off run); the flow's thread counts are the Makefile's (tile 4, block 8), on
which its results repeat::

    git clone <main> main && cd main        # commit 7665b66, no local change
    ln -s <empty cache folder> build
    make signoff SIGNOFF_ARGS='--record -j 8'   # 20:58:52 to 01:22:22 UTC
    make signoff-release                        # 01:29:29 to 02:51:45 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - The tile: synthesis to the final stage, its LEF and three Liberty views (4 threads)
     - 20:58:52
     - 84.7
     - final database as release 1.3's (``583f8b46...``)
   * - The block: synthesis of the 1.2 RTL to the final stage (8 threads)
     - 22:23:35
     - 57.3
     - final database as release 1.3's (``d8a8dac0...``)
   * - ``make gdsfill``: the tile's fill, then the block's
     - 23:20:53
     - 11.0
     - tile 114 s, 115,857 shapes; block 469 s, 1,608,431 shapes (``reports/gds_fill.txt``)
   * - ``signoff run signoff/prach_tile.toml --record -j 8``
     - 23:31:50
     - 30.5
     - SIGNOFF PASS, 28 checks, record written
   * - ``signoff run signoff/grazer_prach.toml --record -j 8``
     - 00:02:23
     - 59.1
     - SIGNOFF OPEN, 29 checks passed, ``drc`` open on the eight pending density rows, record written
   * - ``make checks`` (flat timing with the tiles' clock offsets, scan, four-state simulation, GDS, fill XOR, IR, floorplan, spares)
     - 01:01:28
     - 12.9
     - pass: every check
   * - ``make handoff handoff-check``
     - 01:14:25
     - 7.9
     - pass: 16 files a level, every load step of both folders
   * - ``make signoff-release`` (both levels, ``--release``)
     - 01:29:29
     - 82.3
     - tile SIGNOFF PASS (29 checks, record compared); block SIGNOFF FAIL, 30 checks passed, ``drc`` failed on the density rows, which a release run does not allow open; ``FAIL signoff-release: grazer_prach``

``make signoff`` took 263.5 minutes and ended ``FAIL signoff:
grazer_prach-signoff``: its verdict test passes a sign-off run only on
SIGNOFF PASS, and the block's ended OPEN. Every other step passed. The
records written by ``--record`` equal the committed ``runs/signoff.csv``
(``git status`` clean after the run), so both levels' sign-off figures are
release 1.3's. Selected lines::

    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    OPEN  drc          3 of 11 items passed, 3538 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: ...]
            fail rule/AFil.g2: 9 of ... M1Fil.h: 3, M2Fil.h: 4, M3Fil.h: 4, M4Fil.h: 3, M5Fil.h: 3 ... [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
    SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
    pass flat fast: setup WNS 2.910 ns, hold WNS 0.053 ns, lanes setup 6.522 ns, hold 0.108 ns (margins 0 and 0 ns)
    pass gds: both layouts within their dies, no TopMetal2 at either level, no TopMetal1 in the tile, keep-out empty
    pass gds_xor: every cell and placement the same
    pass ir: combined drop 0.164% is within 3.0%
    pass checks
    pass prach_tile: GDS and LEF agree
    pass grazer_prach: GDS and LEF agree
    FAIL signoff: grazer_prach-signoff

and of ``make signoff-release`` (the tile 01:29:29 to 01:50:21, the block
01:50:21 to 02:51:36)::

    PASS  lvs          9 of 9 items passed, 994 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  lvs          13 of 13 items passed, 1972 s
    FAIL  drc          3 of 11 items passed, 3665 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: ...]
            fail rule/AFil.g2: 9, M1Fil.h: 3, M2Fil.h: 4, M3Fil.h: 4, M4Fil.h: 3, M5Fil.h: 3, TM2.c: 1 ... [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL grazer_prach (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
    FAIL signoff-release: grazer_prach

The release bars turn every open item into a failure, so the block fails on
the same eight rules that leave its sign-off run OPEN; every other check of
both levels passes, and the ``record`` check finds the figures of both
levels equal to the committed ones.


The block's run with ``--record`` counts 29 passed where the development
run counted 30: ``record`` is not applicable when a run writes the record.
Deck times of the release build's sign-off runs, from each deck's log: the
tile's DRC (with the kit's extra rules) 1,167 s, its decks 245 s
(``back``) to 962 s (``extra4``), its LVS 674 s; the block's DRC 3,538 s,
its density deck 2,537 s, ``wells`` 1,105 s, ``front`` 769 s, ``back``
729 s, its LVS 1,779 s, each beside the extra-rules run.

After the run, ``scripts/check_base.py --base build --record
runs/release_1.3.rst`` passed on the release build, and the filled files
are those of the runs below:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 of the release build
   * - ``prach_tile/12_final.odb``, ``12_final.gds``
     - ``583f8b46...``, ``517b376d...`` (time stamps zeroed), as release 1.3
   * - ``grazer_prach/12_final.odb``, ``12_final.gds``
     - ``d8a8dac0...``, ``7560dc3c...`` (time stamps zeroed), as release 1.3
   * - ``prach_tile/13_fill.gds``
     - ``4ba82311c1a9472b9a02f59a43b8aff57e9f9120261f2787a8d7dafbcd12f81e``
   * - ``grazer_prach/13_fill.gds``
     - ``6b4c1a9e80bb9c0cdfc5377e385cee6208f53e690ff9d8461112b05315681c9d``

Build of the fill runs
----------------------

The runs below used the verification build of release 1.3 (``make
signoff`` on a clean clone of commit e3e7414 on 28 December 2026, whose
build files are those of 0785f0c), with the fill stage added from the
working tree of commit cf5ee55 and the sign-off configurations of this
commit; the release build above gave the same files byte for byte.
``scripts/check_base.py --base build --record runs/release_1.3.rst``
passed on it after the fill: both levels' final databases and unfilled GDS
are release 1.3's byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``prach_tile/12_final.odb``
     - ``583f8b469a2a0725abbd7d0bbf8dee495b05a3c60ed4a8656067000d8ea34ae9`` (release 1.3)
   * - ``prach_tile/12_final.gds`` (time stamps zeroed)
     - ``517b376dcc0ba2ef84f8d7c4ac28afb6905b8413ae7d8d709093264d77a554c8`` (release 1.3)
   * - ``grazer_prach/12_final.odb``
     - ``d8a8dac0f22a7912fa1af4a9c8fc4dbc813ef26a5b28eacb6830ba27af968315`` (release 1.3)
   * - ``grazer_prach/12_final.gds`` (time stamps zeroed)
     - ``7560dc3cb442bba84084cea087f919427d281c9e2a7e92194169d1156b9627f8`` (release 1.3)
   * - ``prach_tile/13_fill.gds`` (written without time stamps)
     - ``4ba82311c1a9472b9a02f59a43b8aff57e9f9120261f2787a8d7dafbcd12f81e``
   * - ``grazer_prach/13_fill.gds`` (written without time stamps)
     - ``6b4c1a9e80bb9c0cdfc5377e385cee6208f53e690ff9d8461112b05315681c9d``

``make check-fill`` (``scripts/gds_xor.py``) then compared each filled file
with its unfilled one cell by cell on every layer but the fill datatype and
the boundary: the tile over 58 cells and 23 layers, the block over 567 cells
and 36 layers, with no difference. Since the unfilled files are release
1.3's, release 1.4 differs from release 1.3 only by fill and the block's
boundary shape, and its front end (Activ, GatPoly, the wells, implants and
contacts) is release 1.3's.

Fill
----

``make top-gdsfill`` (the tile's fill first, then the block's) wrote both
filled files from ``flow/gds_fill.py`` of commit cf5ee55, the tile in 78 s
and the block in 515 s (``build/LEVEL/reports/gds_fill.txt``, with other
runs on the machine). Shapes and area of fill, by layer, with the pieces
dropped for a diagonal neck or a close neighbour:

.. list-table::
   :header-rows: 1

   * - Layer (datatype 22)
     - Tile shapes
     - Tile um2
     - Block shapes
     - Block um2
   * - Activ
     - 333 (2 dropped)
     - 1,976
     - 13,360 (1,023 dropped)
     - 203,205
   * - GatPoly
     - 0
     - 0
     - 1,815 (74 dropped)
     - 5,306
   * - Metal1
     - 15,518
     - 52,795
     - 215,191
     - 887,750
   * - Metal2
     - 34,639 (49 dropped)
     - 135,427
     - 326,822 (141 dropped)
     - 1,731,345
   * - Metal3
     - 28,131 (17 dropped)
     - 113,938
     - 298,402 (32 dropped)
     - 1,548,869
   * - Metal4
     - 36,957
     - 177,972
     - 336,694 (11 dropped)
     - 1,841,309
   * - Metal5
     - 279
     - 735
     - 348,467
     - 1,849,565
   * - TopMetal1
     - none (the block's)
     -
     - 67,680
     - 2,436,480
   * - All
     - 115,857
     -
     - 1,608,431
     -

The block's figures are its own fill; its file holds the tile's fill six
times more inside the ``prach_tile`` cell. The block's boundary shape
(189/0) covers 8,266,151.578 um2, the die without the keep-out. The filled
GDS is 41.8 MB at the tile (34.0 MB unfilled) and 228.6 MB at the block
(116.9 MB).

Two faults of the first fill were found by the runs and mended before the
files above were written. The tile's sign-off, whose DRC runs the kit's
extra rules, found 50 ``M2Fil.a1``, 12 ``M2Fil.b``, 22 ``M3Fil.a1`` and 3
``M3Fil.b`` markers: pieces that the cut left with a diagonal neck, or two
pieces closer than 0.42 um where one had split. Such pieces are now dropped.
The hand-off load test found 279 fill squares a layer on Metal1 to Metal5 in
the strip along the tile's south edge that its LEF leaves unobstructed; the
tile now fills its metals only inside its LEF's obstructions.

Density
-------

From the kit's density deck in sign-off's DRC, ``drc/density.log`` and
``drc/density.lyrdb`` of each run. Before fill: ``signoff run
signoff/grazer_prach.toml --only drc -D fill=12_final --out
build/signoff_before/grazer_prach`` on the unfilled block GDS of release 1.3,
which has no boundary shape, so the deck took the bounding box (9,017,771
um2). After fill: the block's sign-off run on ``13_fill.gds``, whose
boundary shape gives 8,266,152 um2. Global density in percent, with the
kit's limits:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits
     - Before
     - After
   * - Activ
     - 35 to 55
     - 27.96
     - 33.10 (AFil.g, pending)
   * - GatPoly
     - at least 15
     - 17.29
     - 18.93
   * - Metal1
     - 35 to 60
     - 22.83
     - 39.47
   * - Metal2
     - 35 to 60
     - 9.37
     - 40.99
   * - Metal3
     - 35 to 60
     - 12.89
     - 41.06
   * - Metal4
     - 35 to 60
     - 9.56
     - 45.62
   * - Metal5
     - 35 to 60
     - 23.68
     - 48.27
   * - TopMetal1
     - 25 to 70
     - 5.34
     - 35.30
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00 (TM2.c, pending: the chip's)

Before fill the deck failed ``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``
and ``TM2.c`` globally, and 11 ``AFil.g2`` and 20 to 48 ``MnFil.h`` windows
on each metal (the worst at 0%, windows wholly in the keep-out, which the
bounding box counted). After fill it fails ``AFil.g``, 9 ``AFil.g2``
windows, 3 or 4 ``MnFil.h`` windows on each of Metal1 to Metal5, and
``TM2.c``. The deck reports only the windows it fails. Each marker gives
the window, the density inside the boundary and the area short:

::

    rule     window (um)                          inside  short (um2)  over keep-out
    AFil.g2  (2400.00,0.00)-(3200.00,800.00)       24.899%       648       0.0%
    AFil.g2  (2667.52,0.00)-(3467.52,800.00)       21.603%    21,741       0.0%
    AFil.g2  (2667.52,400.00)-(3467.52,1200.00)    22.041%    18,939       0.0%
    AFil.g2  (2667.52,800.00)-(3467.52,1600.00)    23.316%    10,780       0.0%
    AFil.g2  (2667.52,1200.00)-(3467.52,2000.00)   23.263%     7,415      33.3%
    AFil.g2  (2667.52,1600.00)-(3467.52,2400.00)   20.909%     4,378      83.3%
    AFil.g2  (2400.00,1200.00)-(3200.00,2000.00)   27.805%         0      24.9%
    AFil.g2  (2400.00,1600.00)-(3200.00,2400.00)   29.688%         0      62.4%
    AFil.g2  (2400.00,1800.64)-(3200.00,2600.64)   37.367%         0      74.9%
    M1Fil.h  3 windows over the north-east corner  39.5% to 40.1%      0    62.4% to 83.3%
    M2Fil.h  4 windows                             31.2% to 61.3%      0    24.9% to 83.3%
    M3Fil.h  4 windows                             32.6% to 53.7%      0    24.9% to 83.3%
    M4Fil.h  3 windows                             41.0% to 61.4%      0    62.4% to 83.3%
    M5Fil.h  3 windows                             43.4% to 61.4%      0    62.4% to 83.3%

"Inside" and "short" are the marker's own text; the share of each window
over the keep-out is worked out from its corners.

The deck measures a layout whose area is not its bounding box by its
boundary layer (``prBoundary``, 189/0): the global figures divide by the
boundary's area, and a window's marker text gives the density inside the
boundary, but the windows are judged against their whole area. So a window
that lies partly over the keep-out fails with a density inside the block
well above the minimum. Every ``MnFil.h`` window after fill is of that kind
(25% to 83% over the keep-out, 31.2% to 61.4% inside the boundary), as are
three of the ``AFil.g2`` windows. The other six ``AFil.g2`` windows and the
global ``AFil.g`` are the block's own: its east pocket's rows hold mostly
filler cells, which carry their own Activ and leave no room, and no Activ
fill goes over a cell. Each failing rule is a row of ``signoff/pending``
with these figures.

The deck lists only the windows it fails. ``scripts/density_windows.py``
(a measurement of ours, run on the block's filled GDS) reads every window of
the deck's grid and gives the worst of each layer, over the whole window as
the deck divides and over its part inside the boundary::

    layer      whole window               inside the boundary
    Activ       3.50% at (2667.52,1600.00)  20.91% at (2667.52,1600.00)
    GatPoly     3.87% at (2667.52,1600.00)  16.61% at (2400.00,1800.64)
    Metal1      6.67% at (2667.52,1600.00)  37.70% at (0.00,0.00)
    Metal2      9.19% at (2400.00,1800.64)  30.17% at (0.00,0.00)
    Metal3      8.98% at (2667.52,1600.00)  32.00% at (0.00,0.00)
    Metal4     10.26% at (2400.00,1800.64)  36.16% at (0.00,0.00)
    Metal5     10.26% at (2667.52,1600.00)  41.76% at (1200.00,1600.00)
    TopMetal1   5.78% at (2667.52,1600.00)  33.12% at (2400.00,1800.64)

Inside the boundary every metal window holds at least 30.17% (Metal2, over
the south-west tile), above the kit's 25%. The kit has no window rule for
GatPoly or TopMetal1. These figures come from a first copy of the script
run from outside the repository; the committed script, which reads the
boundary shape in place of a fixed keep-out, was run again on the same file
(19:33 to 19:55 UTC, the same figures), and it stops on a GDS without a boundary shape (seen on the
unfilled block GDS).

Deck times: the block's DRC took 3,464 s with fill and density (the density
deck alone 2,344 s), against 2,048 s without density on release 1.3 (the
before run, with the density deck on the unfilled file: 3,552 s and 2,939 s,
beside the block's full sign-off run). The tile's DRC, with the extra rules,
took 1,199 s with fill against 1,018 s on release 1.3; its LVS 422 s
against 636 s. The block's LVS took 1,728 s against 1,838 s.

Fill and timing
---------------

``make fill-timing`` extracted each level's final database with its fill
added as grounded metal, an upper bound on the capacitance that floating
fill adds, and timed it against the same extraction without fill (run record
"Timing with metal fill on the release 1.3 layouts", section On the final
fill). With the fill the tile keeps +0.156 ns of setup at slow (sign-off
+0.257) and +0.045 ns of hold at fast (+0.043), and the block +0.122 ns
(+0.431) and +0.059 ns (+0.055). The method leaves out coupling to the
other level's fill (the block's TopMetal1 fill over one tile cost the tile a
further 6 ps), any crosstalk analysis, and the Activ and GatPoly fill, which
the extraction rules do not describe.

Sign-off on the build of the fill runs
--------------------------------------

Both runs on the release 1.3 build with the final fill (the block's sign-off
record and the tile's, sections Density at sign-off and Fill of release
1.4)::

    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN grazer_prach (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

The tile's run (17:31 to 17:51 UTC) passed its DRC with the kit's extra
rules on the filled GDS. The block's (18:57 to 19:49) passed its main DRC,
LVS and every other check, and its density failures are the eight pending
rows. The sign-off figures of both levels equal release 1.3's, so the
records were not renewed. The hand-off (``make handoff handoff-check``,
18:43 to 18:49) copied both filled GDS files and passed its load test,
which holds the tile's GDS to its LEF and so found the first fill's squares
outside the LEF's obstructions. ``make checks`` on the same build:
every check passed, 19:56 to 20:07 UTC (flat timing +0.257 ns setup at slow and +0.053 ns hold at fast, scan, four-state, the GDS check on both filled files, ``check-fill`` on both levels, combined drop 0.164%, both floorplans, both spare checks). ``make signoff-release`` was not run on that build; on the
release build it failed at the block (section Release build).

Latch-up on the filled block
----------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out
build/signoff_extra14/grazer_prach`` on the filled block GDS of the build
of the fill runs (``grazer_prach/13_fill.gds``, SHA-256 ``6b4c1a9e...``,
the same bytes as the release build's; the configuration reads the filled
files from commit 7665b66), started at 20:57:53 UTC on 28 December 2026, in
the first minute of the session, with 47.6 GB available. Its decks started
at 21:09; three run at a time. State at 04:00 UTC:

.. list-table::
   :header-rows: 1

   * - Deck
     - State
     - Markers
   * - ``extra1`` (``LU.a``)
     - finished at 21:45, after 2,198.8 s
     - 0 ("Rule LU.a: 0 error(s)")
   * - ``extra2`` (``LU.d``)
     - finished at 22:14, after 1,748.8 s
     - 0
   * - ``extra3`` (``LU.d1``)
     - finished at 22:36, after 1,262.6 s
     - 0
   * - ``extra5`` (metal and metal-fill rules, 93 rules)
     - finished at 22:48, after 767.7 s
     - 0
   * - ``wells``, ``front``, ``back`` (main rules, tiled)
     - finished at 23:06, 23:20 and 23:31, after 1,046.7, 808.3 and 694.6 s
     - 0 each
   * - ``extra0`` (front-end rules, flat, one thread)
     - finished at 03:58:18, after 24,554 s (6.82 hours; 5.2 GB at its peak, by its log)
     - 0 (194 rules, each "0 error(s)")
   * - ``extra4`` (latch-up ``LU.c``, ``LU.c1``, flat, one thread)
     - running since 21:09 (6.85 hours), not finished
     - none written

The decks' peak memory by their logs was 1.2 to 2.8 GB for the finished
ones; the two flat decks held 3.3 and 2.1 GB at 01:34. Available memory,
read every minute beside the run, was 20.6 GB at the lowest (00:26, during
the release build's block sign-off run). The run has no verdict yet: the front-end rules and every latch-up rule but ``LU.c`` and ``LU.c1`` are clean on the filled block, and the latch-up deck, which took 6.8 hours on release 1.2's layout with less beside it, had not ended at 04:00, less than an hour before the session that runs it stops.

The XOR that ties the verdict to release 1.3 is ``make check-fill``
(``scripts/gds_xor.py``), run on both levels by ``make checks`` of the
release build: each filled file equals its unfilled one, cell by cell and
placement by placement, on every layer but the fill datatype (22) and the
block's boundary (189/0), and the unfilled files are release 1.3's by
SHA-256 (section Release build). So the front end that the latch-up decks
judged is release 1.3's.

Pending rows
------------

``signoff/pending`` holds eight rows, all the block's density rules, each
with its figures (section Density): ``AFil.g`` and ``AFil.g2`` (the block's
own Activ miss; three of the nine ``AFil.g2`` windows fail only over the
keep-out), ``M1Fil.h`` to ``M5Fil.h`` (windows partly over the keep-out,
31.2% to 61.4% inside the outline), and ``TM2.c`` (the chip's layer).

Open
----

* Release 1.4 is not declared: the block is not signed off on its density,
  so ``make signoff-release`` fails at the block. The Activ density of the
  block (``AFil.g``, ``AFil.g2``) needs a base-layer change, for example
  leaving the east pocket's empty rows out and filling their area; it stays
  pending in release 1.4. The chip fills TopMetal2 and the keep-out
  (integration notes).
* Latch-up (R5-2): the extra-rules run on the filled block had not ended at 04:00 UTC; the front-end rules (``extra0``), ``LU.a``, ``LU.d``, ``LU.d1``, the metal rules and the main rules are clean, and the latch-up deck for ``LU.c`` and ``LU.c1`` (``extra4``) was still running after 6.85 hours. It has to run again, alone, from the first minute of a session.
