Release 1.1
===========

Release 1.1 of Grazer-PRACH is commit f97003e on ``main``. On that commit,
from a clean clone with ``build/`` linked to an empty folder, ``make signoff``
built both levels from the RTL, both of its sign-off runs ended in SIGNOFF
PASS with their records compared, every project check and the hand-off load
test passed, and it ended with ``pass signoff``; ``make signoff-release`` then
passed at both levels. All runs were made on 27 December 2026 on this machine
(15 cores), with the thread counts pinned in the Makefile (tile 4, block 8).

Release 1.1 keeps the RTL, bench, model, constraints, outlines, ports, clocks,
budgets and targets of release 1.0 (commit bcc8691, ``runs/release_1.0.rst``)
and mends what a chip's hand-off needs: spare cells at both levels, both
layouts within their outlines, and supply pins, leakage and the outline's
area in every Liberty view.

Commands and durations
----------------------

::

    git clone <main> main && cd main        # commit f97003e, no local change
    ln -s <empty cache folder> build
    make signoff                            # 07:43:51 to 09:59:07 UTC
    make signoff-release                    # 09:12:26 to 09:56:22 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - Tile flow, synthesis to the final stage and the three Liberty views (4 threads)
     - 07:43:51
     - 33.9
     - final: setup WNS +0.387 ns, hold WNS +0.041 ns, 447,389 um2, 67% utilization
   * - Block flow, synthesis to the final stage (8 threads)
     - 08:17:42
     - 39.1
     - final: setup WNS +0.720 ns, hold WNS +0.056 ns; post-route: rounds from -0.308 / -0.056 ns to +0.302 / +0.049 ns
   * - ``signoff run signoff/prach_tile.toml``
     - 08:56:50
     - 15.2
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/grazer_prach.toml``
     - 09:11:59
     - 32.5
     - SIGNOFF PASS, 31 checks (beside the release runs)
   * - ``make checks`` (flat timing, scan, four-state simulation, GDS, IR, floorplan, spares)
     - 09:44:32
     - 9.0
     - pass: every check of both levels
   * - ``make handoff handoff-check``
     - 09:53:32
     - 5.6
     - pass: 16 files a level, every load step of both folders
   * - ``make signoff-release`` (both levels, ``--release``)
     - 09:12:26
     - 43.9 (tile 20.8, block 23.2)
     - SIGNOFF PASS at both levels (tile 29 checks, block 31), records compared; pass signoff-release

``make signoff`` took 135.3 minutes (2:15:16) in all. ``make
signoff-release`` was started once the tile's sign-off run had passed and
ran beside the block's sign-off run, the checks and the hand-off; it judges
the same layouts and writes its reports under ``build/signoff_release``.
The extra-rules run of the section below and the development checks ran on
other cores at the same time, so the sign-off runs took longer than in
release 1.0.

Selected lines of ``make signoff``::

    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    pass flat slow: setup WNS 0.102 ns, hold WNS 0.149 ns, lanes setup 3.002 ns, hold 0.649 ns (margins 0 and 0 ns)
    pass flat fast: setup WNS 2.579 ns, hold WNS 0.041 ns, lanes setup 6.328 ns, hold 0.141 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass xprop: every control output and SRAM control pin is 0 or 1 from the third edge after reset
    pass gds: both layouts within their dies, no TopMetal2 at either level, no TopMetal1 in the tile, keep-out empty
    pass ir: combined drop 0.149% is within 3.0%
    pass spares prach_tile: 588 spares in 49 clusters, 1372 ties, 1.70% of the placed cells, nearest spare of each type within 96.8 um
    pass spares grazer_prach: 528 spares in 44 clusters, 1232 ties, 1.78% of the placed cells, nearest spare of each type within 136.4 um
    pass checks
    pass prach_tile liberty: three corners, 102 signal pins as in the LEF, supply pins, leakage and outline area
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF, supply pins, leakage and outline area
    pass grazer_prach func slow: every loaded net annotated, every endpoint constrained, no register unclocked but the 44 spare flops
    pass grazer_prach func fast: every loaded net annotated, every endpoint constrained, no register unclocked but the 44 spare flops
    pass signoff

Both sign-off runs compared their records (``PASS  record  15 of 15`` at
the tile, ``16 of 16`` at the block). The GDS check reads both layouts
within their dies::

    prach_tile: layout (0,0;837.12,812.7), die (0,0;837.12,812.7), 0 layers reach past the die
    grazer_prach: layout (0,0;3467.52,2600.64), die (0,0;3467.52,2600.64), 0 layers reach past the die

The release build reproduced the development build: ``12_final.odb`` and
``12_final.v`` of both levels and the tile's views have the same SHA-256,
the GDS streams differ only in their time stamps, and every figure of the
two sign-off reports and every row of the flat timing table is the same
(the RTL simulation's wall time aside). The layout pictures under
``doc/images/`` were made by ``make pictures`` from the development build's
GDS, which equals the release's.

Selected lines of ``make signoff-release``::

    signoff 1.6d: prach_tile (block, ihp-sg13g2); logs in .../signoff_release/prach_tile
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff 1.6d: grazer_prach (block, ihp-sg13g2); logs in .../signoff_release/grazer_prach
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    pass signoff-release

Both release reports say ``"verdict": "PASS"`` and ``"release": true``.

The logs are ``build/LEVEL/logs/signoff.log`` and ``signoff_release.log``
of that build, and the reports ``build/signoff/LEVEL/report.json`` and
``build/signoff_release/LEVEL/report.json``.

Identity of the released layouts
--------------------------------

Release 1.2 changes only the block's metal on the layers of this release, so
its flow first rebuilds both levels from commit f97003e (``make base``) and
compares them with the table below (``make base-check``), which is the
check's only source for them. The figures are the SHA-256 of each level's
final database and GDS in the build of the release run above, computed by
``scripts/check_base.py --print``. The GDS is hashed with the modification
and access times of its ``BGNLIB`` and ``BGNSTR`` records set to zero,
because the stream carries the time of the run.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``prach_tile/12_final.odb``
     - ``14454c68118b1f69a1c85fc484e6c8799c436efa2b840c2e096159e911c5aa45``
   * - ``prach_tile/12_final.gds`` (time stamps zeroed)
     - ``c17cc10e91b87501b78eb3c44a98e1e0006dfcf6a7fbaa1f2fc2bfe09bb784ab``
   * - ``grazer_prach/12_final.odb``
     - ``21c39dc3b70ab3ae071872c9f09134f23c1212e32f75056c1ea1eb13847f9926``
   * - ``grazer_prach/12_final.gds`` (time stamps zeroed)
     - ``8be44e5575521cd2f7b6fa6d07c49accd8f8e0aa54e1e37b5545e8f22fadad7a``

Against release 1.0
-------------------

Before: release 1.0, the ``make signoff`` run on commit bcc8691. After: the
run above. Sign-off figures unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.0
     - Tile 1.1
     - Block 1.0
     - Block 1.1
   * - Verdict
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - Setup slack, ``func``, slow (max RC)
     - +0.197 ns
     - +0.102 ns
     - +0.685 ns
     - +0.318 ns
   * - Hold slack, fast (min RC)
     - +0.037 ns
     - +0.030 ns
     - +0.047 ns
     - +0.054 ns
   * - Setup slack, ``func``, typical / fast
     - +2.106 / +2.495 ns
     - +2.101 / +2.492 ns
     - +2.238 / +2.832 ns
     - +1.888 / +2.601 ns
   * - Mean ``clk_core`` latency at slow, skew
     - 1.660 ns, 0.209 ns
     - 1.684 ns, 0.202 ns
     - 3.711 ns, 0.419 ns
     - 3.446 ns, 0.415 ns
   * - Port registers, furthest from the mean
     - 0.160 ns
     - 0.150 ns
     - 0.169 ns
     - 0.177 ns
   * - Clock-pin slew at typical
     - 65.8 ps
     - 65.1 ps
     - 96.9 ps
     - 107.6 ps
   * - Power on the workload at typical (clock)
     - 25.41 mW (6.54)
     - 25.48 mW (6.55)
     - 178.19 mW (10.12)
     - 178.23 mW (9.60)
   * - Static drop, worse rail
     - 0.074%
     - 0.074%
     - 0.075%
     - 0.076%
   * - Placed cells, cell area
     - 32,668, 428,558 um2
     - 34,644, 447,389 um2
     - 28,671, 609,822 um2
     - 29,685, 614,165 um2
   * - Utilization of the rows
     - 63.9%
     - 66.7%
     - 60.3%
     - 60.6%
   * - Core
     - 833.28 x 805.14 um
     - the same
     - 3,467.52 x 2,600.64 um (no inset)
     - 3,463.68 x 2,593.08 um
   * - Spare cells, ties (``make check-spares``)
     - none
     - 588 in 49 clusters, 1,372 ties, 1.70%, within 96.8 um
     - none
     - 528 in 44 clusters, 1,232 ties, 1.78%, within 136.4 um
   * - GDS extent against the die (``make check-gds``)
     - (0, 0) to (837.12, 812.70) um, within
     - the same
     - (-0.24, -0.63) to (3,467.76, 2,600.86) um, 18 layers past the die
     - (0, 0) to (3,467.52, 2,600.64) um, within
   * - Liberty leakage at slow / typical / fast (hand-off views)
     - none in the views
     - 25.66 / 5.86 / 13.13 uW
     - none in the views
     - 206.52 / 46.04 / 103.23 uW
   * - Segment of both antennas (bench)
     - 4,550 cycles
     - 4,550 cycles
     - 4,550 cycles
     - 4,550 cycles


The tile's setup slack fell by 0.095 ns. Its worst path is still in lane 0's
rotation (``active_imag[5]`` to ``rotation_xv_low[20]``), and the rows now
hold 2.8 points more cells: 18,831 um2 more cell area, of which the 1,372
tie cells are 9,957 um2 and the 588 spares most of the rest. The loss has
not been split between the added cells and the new placement's spread.
The block's worst setup path now starts in ``u_tile2`` (``res_*`` into the
collector's bank-row clock gates, +0.318 ns): ``u_tile2`` is the tile clocked
latest against the block's mean (+0.153 ns in flat timing), and a later
launch leaves its results less of the cycle. The block's clock latency fell by
0.27 ns with the new placement, and its clock power by 0.52 mW.

What changed since release 1.0
------------------------------

The RTL, bench, model, constraints, budgets, targets, ports and clocks are
those of release 1.0. The layouts changed in three ways, and the views in one.

* Spare cells at both levels (physical design document, section Spare cells):
  a ``spares`` stage after global placement puts clusters of twelve kit cells
  (an inverter, a buffer, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, MUX2, A21OI,
  O21AI and a scan flop with reset) on a 7 x 7 grid over the tile's core, and
  over the block's own registers within 130 um of each, every input on a tie
  cell of its own, gates dont_touch. The block fixes its clusters on their
  rows. ``make check-spares`` counts them and measures every register's
  distance to a spare of each kind.
* The block's core is inset by four sites and a row, as the tile's is, and its
  grid stops at the core, so that no shape reaches past the die. The tiles
  keep their places at the die's edges. The GDS check now fails any shape of
  either level past its die.
* The Liberty views of both levels carry voltage maps, ``pg_pin`` groups for
  ``VDD`` and ``VSS``, related supply pins on every signal pin, the level's
  leakage at the corner and the outline's area (``scripts/liberty_supply.py``
  after ``write_timing_model``); the hand-off load test fails a view without
  them.
* Smaller: the floorplan and scan-shift checks count spare flops apart from
  the scan flops that must be in chains, and the hand-off load test allows
  no unclocked register but the spare flops. The records in
  ``runs/signoff.csv`` were renewed with ``--record`` on the development
  builds (the tile of commit 6acd9dd's content, the block of ff7ef92's),
  whose layouts the release run rebuilt byte for byte.

Trial runs
----------

The spare stage took four tries, each stopped or superseded before the
release run.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Change
   * - Tile 6 x 6 grid, 13 cells a cluster, four shared ties (check on ``6_detail.odb``)
     - Four registers 100.3 to 101.4 um from their nearest NOR2 or AND2: a square's middle lies 96.6 um from its corners, and legalizing moved spares up to 17 um
     - 7 x 7 grid (82 um), 12 cells a cluster
   * - Block, squares of 250 um with a cluster at the register nearest the middle of the square's registers
     - Registers of the collector 156 um from every cluster before legalizing, 164.2 um after
     - Three rounds towards the middle of each cluster's registers, and further clusters until every register is within 130 um of one
   * - Tile sign-off on the first full tile with spares
     - ``rtl``, ``structure``, ``equiv``, ``crossings``, ``gatesim``, ``power`` and ``ir`` stopped: each tie net carried its tie cell's name, which the netlist cannot hold twice. ``parasitics``: 196 tie nets unannotated for the same reason
     - Tie nets named ``spare_low_*``
   * - The same checks on a copy of that tile with the nets renamed
     - All passed but ``parasitics``: one shared tie net (``spare_low_3_1_2``, eight pins on four cells) read as open in sign-off's extraction, where the router had joined a via to a wire at a T-junction; LVS had found it connected
     - One tie cell for each spare input (28 a cluster)
   * - Block flow with shared and then single ties, legalized clusters
     - The spare check failed the block: one register 150.04 um from its nearest NOR2 (aim 150 um)
     - The block fixes each cluster's cells in two lines on the rows at its site (trial: largest reach 136.4 um after detailed placement)


Clock aims
----------

The block's register clock spread at global route (``flow/clock_report.tcl``
on ``8_groute`` with global-route parasitics, one corner a session) is
0.253 ns at slow and 0.238 ns at fast, inside the 0.3 ns aim (release 1.0:
0.304 ns at both). The SRAM clock pins lead the registers by 0.31 to 0.45 ns
at slow and 0.17 to 0.23 ns at fast, inside the 0.5 ns bound.

In flat timing after routing (``make check-flat``) the tiles' registers lie
from 0.037 ns before to 0.153 ns after the block's mean at slow, and within
0.089 ns at fast. ``u_tile2`` misses the 150 ps aim by 3 ps (release 1.0:
``u_tile1`` by 19 ps). At global route the tiles lay within -0.075 to
+0.026 ns of the mean at slow; after routing and extraction every tile's chain
reads 0.05 to 0.13 ns later against the block's registers, and the balancing,
which works on global-route estimates, moves a tile only by whole pads of
0.12 ns. The miss stays open.

The extra DRC rules
-------------------

A release of this size leaves the kit's extra DRC rules out at both levels.
On the block's 1.1 layout (the development build's GDS, which equals the
release's), ``signoff run signoff/grazer_prach_extra.toml --only drc -j 3``
was started at 07:14 UTC, beside the other work, and left running. Each
deck's own log, as read at 10:25 UTC:

.. list-table::
   :header-rows: 1

   * - Deck
     - State
     - Markers
   * - ``extra1`` (``LU.a``), flat, one thread
     - finished 08:12, 52 minutes
     - 0 ("Number of DRC errors for maximum rule set: 0")
   * - ``extra2`` (``LU.d``), flat, one thread
     - finished 09:10, 57 minutes
     - 0
   * - ``extra3`` (``LU.d1``)
     - finished 10:15, 66 minutes
     - 0
   * - ``extra5`` (metal and metal-fill rules such as ``M1.c`` to ``M5.d``)
     - finished 10:05, 29 minutes
     - 0
   * - ``wells`` (main rules, tiled)
     - finished 10:24, 19 minutes
     - none in the report
   * - ``front``, ``back`` (main rules, tiled)
     - running, and not started
     - no report yet
   * - ``extra4`` (latch-up ``LU.c`` and ``LU.c1``), flat, one thread
     - running since 07:20, 3.1 hours at 10:25
     - no report yet
   * - ``extra0`` (front-end rules), flat, one thread
     - killed by the kernel's out-of-memory killer at about 09:38 (8.3 GB resident), while both of the block's sign-off runs of this release ran on the same machine
     - no report; it passed on the 1.0 layout

So latch-up at the block still has no verdict, and the front-end extra rules
have none on this layout. The run does not gate the release. It dies with
the session; the block's sign-off record
(``runs/signoff_grazer_prach.rst``) keeps what it reached.
