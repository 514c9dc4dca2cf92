Release 1.2
===========

Release 1.2 of Grazer-PRACH is commit efbbcb3 on ``main``. It adds
the read-only ``REVISION`` register (0x07, 0x0000_0102) and the overrun flag
``SEG_MAX[16]`` to the block, as a metal-only change on the base layers of
release 1.1 (commit f97003e). The tile, the outlines, ports, clocks, budgets
and targets are those of release 1.1. ``runs/eco_1.2.rst`` gives the patch.

On that commit, from a clean clone with ``build/`` linked to an empty folder,
``make signoff`` rebuilt both levels of release 1.1 from commit f97003e,
found them identical to the released ones, took the tile from that base,
applied the patch to the block, and passed both sign-off runs (the block's
with ``[frozen]``), every project check and the hand-off load test, ending
with ``pass signoff``; ``make signoff-release`` then passed at both levels. All runs were made on 27 December 2026 on this machine
(15 cores), with the thread counts pinned (tile 4, block 8). The extra DRC
run of section Latch-up shared the machine throughout.

Commands and durations
----------------------

::

    git clone <main> main && cd main        # commit efbbcb3, no local change
    ln -s <empty cache folder> build
    make signoff                            # 12:37:20 to 14:48:39 UTC
    make signoff-release                    # 14:48:39 to 15:14:09 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - ``make base``: release 1.1's tile, synthesis to the final stage and its three Liberty views (4 threads)
     - 12:37:20
     - 32.9
     - final: setup WNS +0.387 ns, hold WNS +0.041 ns, as in release 1.1
   * - ``make base``: release 1.1's block, synthesis to the final stage (8 threads)
     - 13:10:13
     - 38.4
     - final: setup WNS +0.720 ns, hold WNS +0.056 ns, as in release 1.1
   * - ``make base-check``, ``make tile-from-base``
     - 13:48:37
     - 0.5
     - pass: the final database and GDS of both levels as released (SHA-256 figures of ``runs/release_1.1.rst``)
   * - The block of release 1.2: synthesis of the 1.2 RTL, ``eco``, ``eco_route``, ``final``
     - 13:49:00
     - 5.1
     - 37 nets routed again, detailed route at 0 violations after four iterations, no antenna violation; final: setup WNS +0.720 ns, hold WNS +0.056 ns
   * - ``signoff run signoff/prach_tile.toml``
     - 13:54:07
     - 14.7
     - SIGNOFF PASS, 29 checks, records compared
   * - ``signoff run signoff/grazer_prach.toml``
     - 14:08:47
     - 23.4
     - SIGNOFF PASS, 32 checks with ``frozen``, records compared
   * - ``make checks`` (flat timing, scan, four-state simulation, GDS, IR, floorplan, spares, patched paths, layers against the base)
     - 14:32:10
     - 12.4
     - pass: every check
   * - ``make handoff handoff-check``
     - 14:44:34
     - 4.1
     - pass: 16 files a level, every load step of both folders
   * - ``make signoff-release`` (both levels, ``--release``)
     - 14:48:39
     - 25.5 (tile 8.7, block 16.8)
     - SIGNOFF PASS at both levels (tile 29 checks, block 32 with ``frozen``), records compared; pass signoff-release

``make signoff`` took 131.3 minutes (2:11:19), and ``make signoff-release``
ran after it, so that no two block sign-off runs shared the machine with the
extra DRC run. Its block databases are
byte-identical to the development build's (``12_final.odb`` SHA-256
c361c132..., the netlist too) and its GDS differs only in time stamps.

Selected lines of ``make signoff``::

    pass base build/base: final database and GDS of both levels as in release 1.1
    eco: 4 functions, 37 nets to route, 16 new, 39 spare inputs cut from their ties
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  rtl          6 of 6 items passed, 755 s
    PASS  gatesim      12 of 12 items passed, 468 s
    SIGNOFF PASS grazer_prach: 32 passed; not applicable: rebuilt, faults
    pass flat slow: setup WNS 0.102 ns, hold WNS 0.149 ns, lanes setup 3.002 ns, hold 0.649 ns (margins 0 and 0 ns)
    pass flat fast: setup WNS 2.579 ns, hold WNS 0.041 ns, lanes setup 6.328 ns, hold 0.141 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass ir: combined drop 0.149% is within 3.0%
    pass spares grazer_prach: 528 spares in 44 clusters, 1232 ties, 1.78% of the placed cells, nearest spare of each type within 136.4 um, 16 used and 512 free, nearest free spare of each type within 246.0 um, gaps in 9 types
    worst setup 3.282 ns, worst hold 0.173 ns over 22 cells
    pass gds_layer_diff: changed Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
    pass checks
    pass signoff

and of ``make signoff-release``::

    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed, 194 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grazer_prach: 32 passed; not applicable: rebuilt, faults
    pass signoff-release

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Tile: setup, hold (sign-off, ns)
     - +0.102, +0.030
     - +0.102, +0.030 (the same layout)
   * - Tile: power (mW)
     - 25.48
     - 25.48
   * - Block: setup, hold (sign-off, ns)
     - +0.318, +0.054
     - +0.318, +0.054
   * - Block: power with its tiles (mW)
     - 178.228
     - 178.235
   * - Block: cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (``frozen``)
   * - Block: nets routed again
     -
     - 37 by the patch, 83 with the neighbours the router moved (``frozen``)
   * - Block: wire length (um)
     - 2,425,899
     - 2,427,360
   * - Flat timing: setup at slow, hold at fast (ns)
     - +0.102, +0.041
     - +0.102, +0.041
   * - Synthesized cells of the block's RTL
     - 15,751
     - 15,828 (the layout keeps release 1.1's cells)
   * - Scan chains of the block (flops)
     - 0 to 11: 1,380 to 1,382; 12: 260
     - chains 0 and 1 one longer (1,381 and 1,382); 12: 261
   * - Spares of the block, used and free
     - 0 and 528
     - 16 and 512; free ones within 246.0 um of every register (gaps listed)
   * - Spares of the tile
     - 588 free
     - 588 free
   * - Combined IR drop
     - 0.149%
     - 0.149%
   * - Block mutants, coverage
     - 29 of 30, 19 of 20; 99.65% lines, 98.46% branches
     - 29 of 30, 20 of 20; 99.66% lines, 98.49% branches
   * - Extra DRC decks at the block
     - ``extra0`` killed for memory, latch-up ``extra4`` unfinished
     - all clean, latch-up ``extra4`` after 6.8 hours (below)

Latch-up and the extra rules
----------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out ...`` was
started at 11:20 UTC on the 1.2 layout of the development build, whose GDS
is this release's (SHA-256 da6f5bcd... with the time stamps zeroed, for both). Its state is in the block's sign-off record
(``runs/signoff_grazer_prach.rst``, section Extra DRC rules on the release
1.2 layout). It does not gate the release.
