Release 1.3, first build (commit 517f4eb)
=========================================

This is the record of the first build of release 1.3, commit 517f4eb, made
on 27 December 2026. It met the tile's setup and hold aims and missed its
area and power aims, so release 1.3 was built again from commit 0785f0c on
28 December with shared spare ties and sizing down for power at the tile
(``runs/release_1.3.rst``). The layouts below are not the release's; the
text is kept as it was written for them, apart from this paragraph and the
title.

The first build of release 1.3 is commit 517f4eb on ``main``. It is release
1.2's function (the same RTL, ``REVISION`` 0x0000_0102) on new base layers:
both levels are built again from the RTL with release 1.2's outlines, pins,
ports, grid, clock plan and budgets, so the function is in the logic and
every spare cell is free. The flow now times what sign-off times
(``runs/flow_signoff_timing.rst``), and the tile gets a post-route repair
with its margins set from the trials in ``runs/tile_recovery_1.3.rst``.

On that commit, from a clean clone with ``build/`` linked to an empty folder,
``make signoff SIGNOFF_ARGS=--record`` built the tile and then the block from
the RTL to GDS, passed both sign-off runs with their records renewed, every
project check and the hand-off load test, and ended with ``pass signoff``;
``make signoff-release`` then passed at both levels. All runs were made on
27 December 2026 on this machine (15 cores), with the thread counts pinned
(tile 4, block 8). Tile trials of four threads each and, from 21:15 to 21:48,
a second release run of a later commit (R3 in the trial record) shared the
machine, so the durations below are longer than on an idle machine.

Commands and durations
----------------------

::

    git clone <main> main && cd main        # commit 517f4eb, no local change
    ln -s <empty cache folder> build
    make signoff SIGNOFF_ARGS=--record      # 20:11:31 to 22:03:57 UTC
    make signoff-release                    # 22:04:44 to 22:36:07 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - The tile: synthesis to the final stage and its three Liberty views (4 threads)
     - 20:11:31
     - 32.1
     - global route -0.142 ns (estimate), extracted +0.197 ns before the post-route round; final: setup WNS +0.269 ns, hold WNS +0.046 ns, 447,906 um2
   * - The block: synthesis of the 1.2 RTL to the final stage (8 threads)
     - 20:43:37
     - 33.9
     - post-route rounds to +0.540 ns; final: setup WNS +0.540 ns, hold WNS +0.059 ns
   * - ``signoff run signoff/prach_tile.toml --record``
     - 21:17:33
     - 14.9
     - SIGNOFF PASS, 28 checks, record written
   * - ``signoff run signoff/grazer_prach.toml --record``
     - 21:32:25
     - 18.0
     - SIGNOFF PASS, 30 checks, record written
   * - ``make checks`` (flat timing with the tiles' clock offsets, scan, four-state simulation, GDS, IR, floorplan, spares)
     - 21:50:25
     - 8.5
     - pass: every check
   * - ``make handoff handoff-check``
     - 21:58:56
     - 5.0
     - pass: 16 files a level, every load step of both folders
   * - ``make signoff-release`` (both levels, ``--release``)
     - 22:04:44
     - 31.4
     - SIGNOFF PASS at both levels (tile 29 checks, block 31), records compared; pass signoff-release

``make signoff`` took 112.4 minutes (1:52:26). The tile's final database is
byte-identical to that of the development build D2 of the trial record
(SHA-256 a9b36d9e...).

Selected lines of ``make signoff``::

    final: setup WNS 0.269 ns, TNS 0.000 ns, hold WNS 0.046 ns
    final: setup WNS 0.540 ns, TNS 0.000 ns, hold WNS 0.059 ns
    figures: ... cell_area_um2=4.4791e+05 wire_length_um=1.1362e+06 power_mw=25.552 period_ns=8.333 setup_slack_ns=0.26921 hold_slack_ns=0.04567 ...
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6.3238e+05 wire_length_um=2.4798e+06 power_mw=179.33 period_ns=8.333 setup_slack_ns=0.5399 hold_slack_ns=0.059249 ...
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass flat slow: setup WNS 0.269 ns, hold WNS 0.144 ns, lanes setup 3.715 ns, hold 0.476 ns (margins 0 and 0 ns), tile clock offsets within 0.15 ns
    pass flat fast: setup WNS 2.903 ns, hold WNS 0.059 ns, lanes setup 6.501 ns, hold 0.097 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass ir: combined drop 0.164% is within 3.0%
    pass spares grazer_prach: 540 spares in 45 clusters, 1260 ties, 1.75% of the placed cells, nearest spare of each type within 134.5 um
    pass spares prach_tile: 588 spares in 49 clusters, 1372 ties, 1.70% of the placed cells, nearest spare of each type within 96.8 um
    pass checks
    pass signoff

and of ``make signoff-release``::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    pass signoff-release

The flow's final report against sign-off
----------------------------------------

The final stage now reads the layout as sign-off does, and the two agree to
within a picosecond at both levels (the aim is 30 ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Flow, setup at slow / hold at fast (ns)
     - Sign-off (ns)
     - Release 1.2: flow against sign-off (ns)
   * - Tile
     - +0.269 / +0.046
     - +0.2692 / +0.0457
     - +0.387 / +0.041 against +0.102 / +0.030
   * - Block
     - +0.540 / +0.059
     - +0.5399 / +0.0592
     - +0.720 / +0.056 against +0.318 / +0.054

The stages before routing still time estimates, which read the tile about
0.35 ns worse at slow than its extraction. That difference is not modelled,
and its size goes into the tile's margins (``runs/tile_recovery_1.3.rst``).

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Tile: setup at slow, hold at fast (sign-off, ns)
     - +0.102, +0.030
     - +0.269, +0.046 (aims: at least +0.197 and +0.030)
   * - Tile: cell area (um2)
     - 447,389
     - 447,906 (aim: at most 447,389; missed by 517)
   * - Tile: power at typical on the workload (mW)
     - 25.484 (clock 6.553, registers 8.026, logic 10.905)
     - 25.552 (6.573, 8.076, 10.904; aim: at most 25.484, missed by 0.068)
   * - Tile: cells by kind
     - 34,644 placed; 12 ``sg13g2_sdfrbpq_2``, 83 ``sg13g2_buf_16``, 386 ``sg13g2_buf_8``
     - 34,642 placed; 77 ``sg13g2_sdfrbpq_2``, 91 ``sg13g2_buf_16``, 390 ``sg13g2_buf_8``
   * - Tile: cells by kind in the final netlist (flops, clock gates, buffers, inverters, delay cells, ties, antenna diodes, other logic)
     - 1,970, 247, 2,974, 2,893, 4, 3,220, 125, 23,211
     - 1,970, 247, 2,964, 2,893, 6, 3,220, 131, 23,211 (10 buffers fewer, 2 delay cells and 6 diodes more; the area is in the drive strengths)
   * - Tile: ties of the spares (of the 3,220 ties)
     - 1,372 (one per input)
     - 1,372
   * - Tile: clock latency, skew; port registers (sign-off)
     - 1.684 ns, 0.202 ns; 0.150 ns
     - 1.664 ns, 0.308 ns; 0.253 ns
   * - Block: setup at slow, hold at fast (sign-off, ns)
     - +0.318, +0.054
     - +0.540, +0.059; shift: +7.025, +0.059
   * - Block: power with its six tiles (mW)
     - 178.235
     - 179.326 (the tiles 0.41 more, the block's own logic 0.68 more)
   * - Block: cell area without macros (um2)
     - 614,165
     - 632,382
   * - Block: wire length (um)
     - 2,427,360
     - 2,479,766
   * - Flat timing: setup at slow, hold at fast (ns)
     - +0.102, +0.041
     - +0.269, +0.059
   * - Tiles' registers against the block's mean at slow, ``u_tile0`` to ``u_tile5`` (ns)
     - +0.055, +0.094, +0.153, +0.051, -0.031, -0.037 (``u_tile2`` 3 ps over the aim)
     - +0.124, +0.068, +0.100, +0.117, +0.051, +0.015 (aim: within 0.150)
   * - The same at fast (ns)
     - +0.025, +0.045, +0.089, +0.027, -0.003, +0.001
     - +0.051, +0.031, +0.065, +0.052, +0.028, +0.019
   * - Scan chains of the block (flops)
     - 0 and 1: 1,381 and 1,382 with spare flops; 12: 261
     - 0 to 11: 1,380 to 1,382; 12: 261 (the overrun flag's flops are in the logic)
   * - Spares of the block, used and free
     - 16 and 512; free ones within 246.0 um
     - 0 and 540 in 45 clusters; within 134.5 um of every register (aim: 150)
   * - Spares of the tile
     - 588 free, within 96.8 um
     - 588 free, within 96.8 um
   * - Combined IR drop
     - 0.149%
     - 0.164%
   * - Block mutants, coverage
     - 29 of 30, 20 of 20; 99.66% lines, 98.49% branches
     - 29 of 30, 20 of 20; 99.66% lines, 98.49% branches (the same RTL and bench)

The tile's extra setup slack costs 517 um2 and 0.068 mW against release 1.2.
The logic's power is level with release 1.2; the difference is in the clock
tree and in the switching of the outputs of the flops that setup repair sized
up, whose loads grew (``runs/tile_recovery_1.3.rst``, section Result). No trial met all four of the tile's aims; the area and power
aims are listed as missed in the README.

Identity of the released layouts
--------------------------------

A later metal-only change on this release rebuilds it from commit 517f4eb
(``make base BASE_COMMIT=517f4eb BASE_RECORD=runs/release_1.3_first_build.rst``) and
compares it with the table below (``make base-check``). The figures are the
SHA-256 of each level's final database and GDS in the build of the release
run above, computed by ``scripts/check_base.py --print``, the GDS with the
time stamps of its ``BGNLIB`` and ``BGNSTR`` records set to zero.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``prach_tile/12_final.odb``
     - ``a9b36d9efad8cfb7afefefc17d0a683e94d7354cf153f14c381093ccca668f15``
   * - ``prach_tile/12_final.gds`` (time stamps zeroed)
     - ``d049fd31dd0c20da8474245a0b47d314f566758ffafa8f58eaf8cef1d1dce63e``
   * - ``grazer_prach/12_final.odb``
     - ``4e0f48827facf6a93d6c461e600543709bfbc4ba344b21d0056b2ea376fe04c0``
   * - ``grazer_prach/12_final.gds`` (time stamps zeroed)
     - ``81c27032765e92acd21baa267cd040b92c419196c0d6e01294e0d6955eac9a34``

Latch-up on the new front end
-----------------------------

The extra DRC decks, latch-up among them, run on this release's block GDS with
``signoff run signoff/grazer_prach_extra.toml --only drc -j 3`` and an
``--out`` of their own, once ``make signoff-release`` had ended, so that no
other block sign-off run shares the machine with them, with at least 12 GB of
memory free. It started at 22:48 UTC. By 01:37 every deck had finished
clean except the front-end deck ``extra0`` and the latch-up deck ``extra4``,
which took 5.6 and 6.8 hours on release 1.2's layout and end unfinished with
the session, so latch-up on this front end has no verdict yet. What the run
reached is in the block's sign-off record
(``runs/signoff_grazer_prach.rst``, section Extra DRC rules on the first 1.3
build's layout). It does not gate the release.
