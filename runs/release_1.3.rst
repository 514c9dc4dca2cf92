Release 1.3
===========

Release 1.3 of Grazer-PRACH is commit 0785f0c on ``main``. It is release
1.2's function (the same RTL, ``REVISION`` 0x0000_0102) on new base layers:
both levels are built again from the RTL with release 1.2's outlines, pins,
ports, grid, clock plan and budgets, so the function is in the logic and
every spare cell is free. The flow times what sign-off times
(``runs/flow_signoff_timing.rst``); the tile gets a post-route repair, one
tie for each spare cell instead of each spare input, and a step at global
route that sizes down the combinational cells with setup slack to spare, for
power (``runs/tile_recovery_1.3.rst``, trials T9 to T13a). A first build of
this release, commit 517f4eb on 27 December, met the tile's setup and hold
aims and missed its area and power aims; its record is
``runs/release_1.3_first_build.rst``, and its layouts are not the release's.

On commit 0785f0c, from a clean clone with ``build/`` linked to an empty
folder, ``make signoff SIGNOFF_ARGS=--record`` built the tile and then the
block from the RTL to GDS, passed both sign-off runs with their records
renewed, every project check and the hand-off load test, and ended with
``pass signoff``; ``make signoff-release`` then passed at both levels. All
runs were made on 28 December 2026 on this machine (15 cores), with the
thread counts pinned (tile 4, block 8). The sign-off checks of two tile
trials (T13b and T13c, four threads each) ran beside the first seven minutes
of ``make signoff``, up to 02:45; after that nothing else ran beside the
release runs but the editing of documents.

Commands and durations
----------------------

::

    git clone <main> main && cd main        # commit 0785f0c, no local change
    ln -s <empty cache folder> build
    make signoff SIGNOFF_ARGS=--record      # 02:38:44 to 04:37:58 UTC
    make signoff-release                    # 04:39:19 to 05:10:44 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - The tile: synthesis to the final stage and its three Liberty views (4 threads)
     - 02:38:44
     - 36.6
     - global route -0.200 ns (estimate) after 498 cells were sized down, extracted +0.174 ns before the post-route round; final: setup WNS +0.257 ns, hold WNS +0.043 ns, 440,075 um2
   * - The block: synthesis of the 1.2 RTL to the final stage (8 threads)
     - 03:15:19
     - 31.6
     - global route +0.095 ns, post-route rounds to +0.431 ns; final: setup WNS +0.431 ns, hold WNS +0.055 ns
   * - ``signoff run signoff/prach_tile.toml --record``
     - 03:46:53
     - 13.5
     - SIGNOFF PASS, 28 checks, record written
   * - ``signoff run signoff/grazer_prach.toml --record``
     - 04:00:25
     - 22.4
     - SIGNOFF PASS, 30 checks, record written
   * - ``make checks`` (flat timing with the tiles' clock offsets, scan, four-state simulation, GDS, IR, floorplan, spares)
     - 04:22:50
     - 9.7
     - pass: every check
   * - ``make handoff handoff-check``
     - 04:32:31
     - 5.5
     - pass: 16 files a level, every load step of both folders
   * - ``make signoff-release`` (both levels, ``--release``)
     - 04:39:19
     - 31.4
     - SIGNOFF PASS at both levels (tile 29 checks, block 31), records compared; pass signoff-release

``make signoff`` took 119.2 minutes (1:59:14). The tile's final database is
byte-identical to that of trial T13a of the trial record (SHA-256
583f8b46...), which ran from the same stage scripts on copies of earlier
trials' checkpoints.

Selected lines of ``make signoff`` and of the stage logs::

    downsize: 531 candidates at 0.25 ns or more, 498 sized down, 29 kept for slew over 0.4 ns, 0 restored for limits
    final: setup WNS 0.257 ns, TNS 0.000 ns, hold WNS 0.043 ns
    final: setup WNS 0.431 ns, TNS 0.000 ns, hold WNS 0.055 ns
    figures: ... cell_area_um2=4.4008e+05 wire_length_um=1.1141e+06 power_mw=25.419 period_ns=8.333 setup_slack_ns=0.25694 hold_slack_ns=0.042714 ...
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6.3163e+05 wire_length_um=2.4814e+06 power_mw=178.55 period_ns=8.333 setup_slack_ns=0.43137 hold_slack_ns=0.054964 ...
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record
    pass flat slow: setup WNS 0.257 ns, hold WNS 0.142 ns, lanes setup 3.804 ns, hold 0.492 ns (margins 0 and 0 ns), tile clock offsets within 0.15 ns
    pass flat fast: setup WNS 2.910 ns, hold WNS 0.053 ns, lanes setup 6.522 ns, hold 0.108 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass ir: combined drop 0.164% is within 3.0%
    pass spares prach_tile: 588 spares in 49 clusters, 588 ties, 1.74% of the placed cells, nearest spare of each type within 92.2 um
    pass spares grazer_prach: 540 spares in 45 clusters, 1260 ties, 1.75% of the placed cells, nearest spare of each type within 134.5 um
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

The final stage reads the layout as sign-off does, and the two agree to
within a picosecond at both levels (the aim is 30 ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Flow, setup at slow / hold at fast (ns)
     - Sign-off (ns)
     - Release 1.2: flow against sign-off (ns)
   * - Tile
     - +0.257 / +0.043
     - +0.2569 / +0.0427
     - +0.387 / +0.041 against +0.102 / +0.030
   * - Block
     - +0.431 / +0.055
     - +0.4314 / +0.0550
     - +0.720 / +0.056 against +0.318 / +0.054

The stages before routing still time estimates, which read the tile about
0.35 ns worse at slow than its extraction. That difference is not modelled,
and its size goes into the tile's margins (``runs/tile_recovery_1.3.rst``).

Figures against release 1.2
---------------------------

Sign-off's figures of both runs; cells by kind from the final netlists. The
first 1.3 build's figures are in its own record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Tile: setup at slow, hold at fast (sign-off, ns)
     - +0.102, +0.030
     - +0.257, +0.043 (aims: at least +0.197 and +0.030; met)
   * - Tile: cell area (um2)
     - 447,389
     - 440,075 (aim: at most 447,389; met, 7,314 under)
   * - Tile: power at typical on the workload (mW)
     - 25.484 (clock 6.553, registers 8.026, logic 10.905)
     - 25.419 (6.562, 8.072, 10.786; aim: at most 25.484; met, 0.065 under)
   * - Tile: cells by kind in the final netlist (flops, clock gates, buffers, inverters, delay cells, ties, antenna diodes, other logic)
     - 1,970, 247, 2,974, 2,893, 4, 3,220, 125, 23,211 (34,644 placed)
     - 1,970, 247, 2,936, 2,893, 6, 2,436, 118, 23,211 (33,817 placed; 784 ties fewer; 498 cells sized down a drive at global route)
   * - Tile: ties of the spares
     - 1,372 (one per input)
     - 588 (one per cell, shared by its 1 to 5 inputs)
   * - Tile: ``sg13g2_sdfrbpq_2``, ``sg13g2_buf_16``, ``sg13g2_buf_8``
     - 12, 83, 386
     - 79, 91, 387
   * - Tile: clock latency, skew; port registers (sign-off)
     - 1.684 ns, 0.202 ns; 0.150 ns
     - 1.659 ns, 0.304 ns; 0.260 ns
   * - Block: setup at slow, hold at fast (sign-off, ns)
     - +0.318, +0.054
     - +0.431, +0.055; shift: +7.091, +0.055
   * - Block: power with its six tiles (mW)
     - 178.235 (tiles and SRAMs 159.985, the block's own cells 18.250; clock 9.600)
     - 178.554 (159.581, 18.972; clock 10.161)
   * - Block: cell area without macros (um2)
     - 614,165
     - 631,631
   * - Block: wire length (um)
     - 2,427,363
     - 2,481,450
   * - Block: clock skew, clock-pin slew at typical, port registers (sign-off)
     - 0.415 ns, 107.6 ps, 0.177 ns
     - 0.347 ns, 113.5 ps, 0.134 ns
   * - Flat timing: setup at slow, hold at fast (ns)
     - +0.102, +0.041
     - +0.257, +0.053
   * - Tiles' registers against the block's mean at slow, ``u_tile0`` to ``u_tile5`` (ns)
     - +0.055, +0.094, +0.153, +0.051, -0.031, -0.037 (``u_tile2`` 3 ps over the aim)
     - +0.123, +0.047, +0.083, +0.112, +0.049, +0.012 (aim: within 0.150)
   * - The same at fast (ns)
     - +0.025, +0.045, +0.089, +0.027, -0.003, +0.001
     - +0.050, +0.024, +0.055, +0.049, +0.026, +0.018
   * - Spares of the block, used and free
     - 16 and 512; free ones within 246.0 um
     - 0 and 540 in 45 clusters; within 134.5 um of every register (aim: 150)
   * - Spares of the tile
     - 588 free, within 96.8 um
     - 588 free, within 92.2 um
   * - Combined IR drop
     - 0.149%
     - 0.164%
   * - Block mutants, coverage
     - 29 of 30, 20 of 20; 99.66% lines, 98.49% branches
     - 29 of 30, 20 of 20; 99.66% lines, 98.49% branches (the same RTL and bench)

The tile's power is 0.065 mW under release 1.2's: the logic draws 0.119 mW
less, the registers 0.046 mW and the clock tree 0.009 mW more. The block's
power is 0.319 mW over release 1.2's: the tiles and SRAMs draw 0.404 mW
less, the block's own cells 0.722 mW more. The block's own cell area is
17,466 um2 over release 1.2's; in a trial of the first build (``block-1.3-b1``
in the run table) the estimates before routing, now scaled to each corner,
accounted for 10,359 um2 of such a rise on their own
(``runs/signoff_grazer_prach.rst``). The power was not split further.

Identity of the released layouts
--------------------------------

A later metal-only change on this release rebuilds it from commit 0785f0c
(``make base BASE_COMMIT=0785f0c BASE_RECORD=runs/release_1.3.rst``) and
compares it with the table below (``make base-check``). The figures are the
SHA-256 of each level's final database and GDS in the build of the release
run above, computed by ``scripts/check_base.py --print``, the GDS with the
time stamps of its ``BGNLIB`` and ``BGNSTR`` records set to zero.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``prach_tile/12_final.odb``
     - ``583f8b469a2a0725abbd7d0bbf8dee495b05a3c60ed4a8656067000d8ea34ae9``
   * - ``prach_tile/12_final.gds`` (time stamps zeroed)
     - ``517b376dcc0ba2ef84f8d7c4ac28afb6905b8413ae7d8d709093264d77a554c8``
   * - ``grazer_prach/12_final.odb``
     - ``d8a8dac0f22a7912fa1af4a9c8fc4dbc813ef26a5b28eacb6830ba27af968315``
   * - ``grazer_prach/12_final.gds`` (time stamps zeroed)
     - ``7560dc3cb442bba84084cea087f919427d281c9e2a7e92194169d1156b9627f8``

Latch-up on the new front end
-----------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out ...``
runs the extra DRC decks, latch-up among them, on this release's block GDS
(the release build of commit 0785f0c). It started at 05:20:36 UTC on 28
December 2026, after ``make signoff-release`` had ended (05:10) and after the
landing checks of the documents' commit (``.ci/run`` on a clean clone, 05:12
to 05:20), so that no other block sign-off run shares the machine with it,
with 45 GB of memory available at the start; available memory is read every
minute beside it. On release 1.2's layout the latch-up deck ``extra4`` took
6.8 hours and the front-end deck ``extra0`` 5.6 hours, longer than the
session that started this run has left, so the run will end with the
session, unfinished, and latch-up on this front end will have no verdict
from it. The decks started at 05:25:45, three at a time. State at 06:29
UTC, the last reading before the machine that ran it was shut down, which
ended the run:

.. list-table::
   :header-rows: 1

   * - Deck
     - State
     - Markers
   * - ``extra1`` (``LU.a``)
     - finished after 17.8 minutes
     - 0 ("Rule LU.a: 0 error(s)")
   * - ``extra2`` (``LU.d``), ``extra3`` (``LU.d1``)
     - finished at 05:56:42 and 06:08:17, after 787.6 and 691.6 seconds
     - 0 each
   * - ``extra5`` (metal and metal-fill rules)
     - finished at 06:14:04, after 343.1 seconds
     - 0
   * - ``wells`` (main rules, tiled)
     - finished at 06:24:14
     - not read before the run ended
   * - ``front``, ``back`` (main rules, tiled)
     - ``front`` running at 06:29, ``back`` not started
     - none written
   * - ``extra0`` (front-end rules, flat, one thread)
     - running for 1.1 hours, not finished
     - none written
   * - ``extra4`` (latch-up ``LU.c``, ``LU.c1``, flat, one thread)
     - running for 1.1 hours, not finished
     - none written

Available memory was at least 37.5 GB throughout. ``LU.a``, ``LU.d`` and
``LU.d1`` are clean on the release layout; ``LU.c`` and ``LU.c1`` (and the
front-end deck) were not run to the end, so latch-up on this front end has
no verdict from this run.

Rebuilt on a new machine
------------------------

The session after the release ran on a new machine (Debian 13, 15 cores at
2.0 GHz, 48 GB) with an empty ``/var/cache``. On a clean clone of commit
e3e7414 (whose build files are those of 0785f0c), with ``build/`` linked to
an empty folder, ``make signoff`` (without ``--record``) ran from 06:49:17 to
10:26:51 UTC on 28 December 2026 and ended ``pass signoff``. It shared the
machine with ``.ci/run`` on a clean clone (to 07:06), tile trials on four
threads and a probe, so its durations are longer than the release run's:

.. list-table::
   :header-rows: 1

   * - Step
     - From, to (UTC)
     - Minutes
   * - Tile flow (four threads) and views
     - 06:49:17, 08:10:53
     - 81.6
   * - Block flow (eight threads)
     - 08:10:53, 09:12:32
     - 61.7
   * - Tile sign-off: SIGNOFF PASS, 29 passed, record compared
     - 09:12:32, 09:38:00
     - 25.5
   * - Block sign-off: SIGNOFF PASS, 31 passed, record compared
     - 09:38:00, 10:07:22
     - 29.4
   * - ``make checks`` (flat, scan, xprop, gds, ir, floorplan): all pass
     - 10:07:22, 10:18:13
     - 10.9
   * - ``make handoff handoff-check``: pass
     - 10:18:13, 10:26:51
     - 8.6

``scripts/check_base.py --base <build> --print`` on that build printed the
four SHA-256 figures of the table above, each equal to the release run's:
both levels' final databases and GDS (time stamps zeroed) are release 1.3's
byte for byte. Sign-off's figures are the release's (tile +0.257/+0.043 ns,
440,075 um2, 25.419 mW; block +0.431/+0.055 ns, 178.55 mW), and the
``record`` check compared them with ``runs/signoff.csv`` and passed at both
levels. Flat timing: setup +0.257 ns at slow, hold +0.053 ns at fast, tile
clock offsets within 0.15 ns.

``make signoff-release`` on the same build, 10:47:02 to 11:40:47 UTC (53.8
minutes): ``SIGNOFF PASS prach_tile: 29 passed`` and ``SIGNOFF PASS
grazer_prach: 31 passed``, records compared, then ``pass signoff-release``.
