Release 1.0
===========

Release 1.0 of Grazer-PRACH is commit bcc8691 on ``main``. On that commit,
from a clean clone with ``build/`` linked to an empty folder, ``make signoff``
built both levels from the RTL, both of its sign-off runs ended in SIGNOFF
PASS, every project check and the hand-off load test passed, and it ended
with ``pass signoff``; ``make signoff-release`` then passed at both levels.
All runs were made on 26 December 2026 on this machine (15 cores), with the
thread counts pinned in the Makefile (tile 4, block 8).

The first clean run, on commit e0d02b7, passed every step too, but its
summary lines read FAIL, through a misread verdict test in the Makefile
(section The first clean run, on commit e0d02b7). Commit bcc8691 fixes that
test and changes nothing else. Both runs built the same layouts, byte for
byte those signed off before (section The rebuilt layouts).

Commands and durations
----------------------

::

    git clone <main> main && cd main        # commit bcc8691, no local change
    ln -s <empty cache folder> build
    make signoff                            # 20:12:37 to 22:04:47 UTC
    make signoff-release                    # 22:04:47 to 22:35:27 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - Tile flow, synthesis to the final stage and the three Liberty views (4 threads)
     - 20:12:37
     - 24.9
     - final: setup WNS +0.478 ns, hold WNS +0.049 ns, 428,558 um2, 64% utilization
   * - Block flow, synthesis to the final stage (8 threads)
     - 20:37:28
     - 41.5
     - final: setup WNS +1.011 ns, hold WNS +0.045 ns; post-route: +0.685 / +0.047 ns
   * - ``signoff run signoff/prach_tile.toml``
     - 21:18:57
     - 15.0
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/grazer_prach.toml``
     - 21:33:55
     - 18.3
     - SIGNOFF PASS, 31 checks
   * - ``make checks`` (flat timing, scan, four-state simulation, GDS, IR, floorplan)
     - 21:52:12
     - 9.1
     - pass: flat timing, scan, four-state simulation, GDS, IR (0.145% VDD, 0.147% VSS together), floorplan of both levels
   * - ``make handoff handoff-check``
     - 22:01:18
     - 3.5
     - pass: 16 files a level, every load step of both folders (clock tree path arcs in order)
   * - ``make signoff-release`` (both levels, ``--release``)
     - 22:04:47
     - 30.7 (tile 12.4, block 18.3)
     - SIGNOFF PASS at both levels (tile 29 checks, block 31), records compared; pass signoff-release

``make signoff`` took 112.2 minutes (1:52:10) in all, part of it beside the
first run's release runs and the project's CI run on other cores.

Selected lines of ``make signoff``::

    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    pass flat slow: setup WNS 0.197 ns, hold WNS 0.153 ns, lanes setup 2.948 ns, hold 0.678 ns (margins 0 and 0 ns)
    pass flat fast: setup WNS 2.793 ns, hold WNS 0.043 ns, lanes setup 6.303 ns, hold 0.152 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass xprop: every control output and SRAM control pin is 0 or 1 from the third edge after reset
    pass gds: no TopMetal2 at either level, no TopMetal1 in the tile, keep-out empty
    pass ir: combined drop 0.147% is within 3.0%
    pass checks
    pass prach_tile liberty: three corners, 102 signal pins as in the LEF
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF
    pass grazer_prach func slow: every loaded net annotated, every endpoint constrained
    pass grazer_prach func fast: every loaded net annotated, every endpoint constrained
    pass signoff

Selected lines of ``make signoff-release``::

    signoff 1.6d: prach_tile (block, ihp-sg13g2); logs in .../signoff_release/prach_tile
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
``build/signoff_release/LEVEL/report.json``. Every figure of the two
sign-off reports equals the first run's (below), the bench's wall time
aside.

The first clean run, on commit e0d02b7
--------------------------------------

Commands and durations of the run::

    git clone <main> main && cd main        # commit e0d02b7, no local change
    ln -s <empty cache folder> build
    make signoff                            # 18:03:42 to 20:06:22 UTC
    make signoff-release                    # 19:50:16 to 20:23:10 UTC

.. list-table::
   :header-rows: 1

   * - Step
     - From, UTC
     - Minutes
     - Result
   * - Tile flow, synthesis to the final stage and the three Liberty views (4 threads)
     - 18:03:42
     - 25.7
     - final: setup WNS +0.478 ns, hold WNS +0.049 ns, 428,558 um2, 64% utilization
   * - Block flow, synthesis to the final stage (8 threads)
     - 18:29:21
     - 41.4
     - final: setup WNS +1.011 ns, hold WNS +0.045 ns; post-route: +0.685 / +0.047 ns
   * - ``signoff run signoff/prach_tile.toml``
     - 19:10:43
     - 15.6
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/grazer_prach.toml``
     - 19:26:16
     - 22.0
     - SIGNOFF PASS, 31 checks
   * - ``make checks`` (flat timing, scan, four-state simulation, GDS, IR, floorplan)
     - 19:48:18
     - 12.5
     - pass: flat timing, scan, four-state simulation, GDS, IR (0.145% VDD, 0.147% VSS together), floorplan of both levels
   * - ``make handoff handoff-check``
     - 20:00:49
     - 5.6
     - pass: 16 files a level, every load step of both folders (clock tree path arcs in order)
   * - ``make signoff-release`` (both levels, ``--release``)
     - 19:50:16
     - 32.9 (tile 13.8, block 19.1)
     - SIGNOFF PASS at both levels (tile 29 checks, block 31), records compared; the target's summary line read FAIL (section The FAIL line of make signoff)

``make signoff-release`` was started once both sign-off runs had passed, and
ran beside the checks and the hand-off of ``make signoff``; it judges the
same layouts and writes its reports under ``build/signoff_release``, apart
from the sign-off runs' ``build/signoff``. ``make signoff`` took
122.7 minutes (2:02:39) in all.

Selected lines of ``make signoff``::

    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    pass flat slow: setup WNS 0.197 ns, hold WNS 0.153 ns, lanes setup 2.948 ns, hold 0.678 ns (margins 0 and 0 ns)
    pass flat fast: setup WNS 2.793 ns, hold WNS 0.043 ns, lanes setup 6.303 ns, hold 0.152 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass xprop: every control output and SRAM control pin is 0 or 1 from the third edge after reset
    pass gds: no TopMetal2 at either level, no TopMetal1 in the tile, keep-out empty
    pass ir: combined drop 0.147% is within 3.0%
    pass checks
    pass prach_tile liberty: three corners, 102 signal pins as in the LEF
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF
    pass grazer_prach func slow: every loaded net annotated, every endpoint constrained
    pass grazer_prach func fast: every loaded net annotated, every endpoint constrained
    FAIL signoff: prach_tile-signoff grazer_prach-signoff

Selected lines of ``make signoff-release``::

    signoff 1.6d: prach_tile (block, ihp-sg13g2); logs in .../signoff_release/prach_tile
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff 1.6d: grazer_prach (block, ihp-sg13g2); logs in .../signoff_release/grazer_prach
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    FAIL signoff-release: prach_tile grazer_prach

Both ``report.json`` files of the release runs say ``"verdict": "PASS"`` and
``"release": true``; the FAIL line is the Makefile's misread test again.

The logs are ``build/LEVEL/logs/signoff.log`` and ``signoff_release.log``
of that build, and the reports ``build/signoff/LEVEL/report.json`` and
``build/signoff_release/LEVEL/report.json``.

The FAIL line of make signoff
.............................

``make signoff`` ran every step and ended with::

    FAIL signoff: prach_tile-signoff grazer_prach-signoff

although the last line of each sign-off log was a SIGNOFF PASS verdict. The
Makefile judged a run by ``grep -qx "SIGNOFF PASS"`` on the log's last line,
which matches only a line that is exactly ``SIGNOFF PASS``; the verdict line
goes on with the level and the counts (``SIGNOFF PASS prach_tile: 29
passed; ...``), so the test failed on every passing run. The test came in
with commit ee9dc17, and no run of ``make signoff`` is recorded before this
one: the sign-off runs in the records were started directly. Commit
bcc8691 tests for a last line that begins with ``SIGNOFF PASS `` and nothing
else; on that run's logs it passes for both levels, and it fails on a
``SIGNOFF FAIL`` verdict line, on a ``SIGNOFF PARTIAL`` line and on a bare
``SIGNOFF PASS``. The same test stands in ``make signoff-release``, so that
target printed the same kind of line (above).

The rebuilt layouts
-------------------

Both clean builds reproduced the layouts signed off before (the tile built at
commit a1eabe5, the block at 09777e8 and, from the tree stage, at 487c3af):
``12_final.odb`` and ``12_final.v`` of both levels have the same SHA-256 as
those of the earlier build, and the GDS streams differ only in the time
stamps of their library and structure records (a record-by-record compare
with those stamps left out gives equal digests: 58 structures in the tile,
565 in the block). The tile's three Liberty views are byte for byte the same.
The figures below that changed therefore changed with the sign-off's
Liberty, not with the layout.

Against the previous sign-off
-----------------------------

Before: the tile's run on commit 930790c and the block's on commit 82998f1
(``runs/signoff_prach_tile.rst``, ``runs/signoff_grazer_prach.rst``), which
read the platform's copy of the cell Liberty (revision 0.1.3). After: the
runs of ``make signoff`` above, which read the kit's own (revision 0.1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile release
     - Block before
     - Block release
   * - Verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - Setup slack, ``func``, slow (max RC)
     - +0.483 ns
     - +0.197 ns
     - +0.743 ns
     - +0.685 ns
   * - Hold slack, fast (min RC)
     - +0.061 ns
     - +0.037 ns
     - +0.073 ns
     - +0.047 ns
   * - Setup slack, ``func``, typical / fast
     - +2.111 / +2.499 ns
     - +2.106 / +2.495 ns
     - +2.302 / +2.887 ns
     - +2.238 / +2.832 ns
   * - Mean ``clk_core`` latency at slow, skew
     - 1.661 ns, 0.209 ns
     - 1.660 ns, 0.209 ns
     - 3.713 ns, 0.419 ns
     - 3.711 ns, 0.419 ns
   * - Port registers, furthest from the mean
     - 0.160 ns
     - 0.160 ns
     - 0.171 ns
     - 0.169 ns
   * - Clock-pin slew at typical
     - 64.9 ps
     - 65.8 ps
     - 96.5 ps
     - 96.9 ps
   * - Power on the workload at typical (clock)
     - 24.70 mW (6.43)
     - 25.41 mW (6.54)
     - 173.81 mW (10.00)
     - 178.19 mW (10.12)
   * - Static drop, worse rail
     - 0.072%
     - 0.074%
     - 0.074%
     - 0.075%
   * - Placed cells, cell area
     - 32,668, 428,558 um2
     - the same
     - 28,671, 609,822 um2
     - the same
   * - Segment of both antennas (bench)
     - 4,550 cycles
     - 4,550 cycles
     - 4,550 cycles
     - 4,550 cycles

The tile's setup slack fell by 0.29 ns with the newer Liberty; its worst path
is now in lane 0's rotation (``active_real[5]`` to ``rotation_yu_low[19]``),
as on the kit's Liberty in the flat check since the final layouts were
made (its slow setup WNS was +0.197 ns on those layouts). The block's power
includes each tile at the power of the tile's own run, so the tile's 0.71 mW
more counts six times. Both levels' ``record`` checks now compare their
figures (15 and 16) with ``runs/signoff.csv``; the earlier runs wrote them
and compared none.

What changed since the previous sign-off
----------------------------------------

* a130013: both sign-off configurations name the kit's cell Liberty
  (``[[corner]] lib``), so that sign-off reads the files that the flow, the
  flat timing check and the hand-off views read. This closes the difference
  that the README listed as a ``tool:`` item: it was the configuration's, and
  the sign-off command takes the kit's files when named.
* 72cb4c1: the block's hand-off Liberty gets its clock tree path arcs from
  ``report_clock_latency`` with the tiles' own trees included, and the load
  test fails a clock pin whose min arc lies above its max
  (``runs/handoff.rst``); release runs report under ``build/signoff_release``.
* e0d02b7: ``runs/signoff.csv`` renewed for the new Liberty; without it the
  ``record`` check failed the tile's full run at 16:44 (setup and power
  outside 2% of the old figures).
* bcc8691: the Makefile's test of a sign-off verdict reads a last line that
  begins with ``SIGNOFF PASS `` as passed (section The FAIL line of make
  signoff).

Runs stopped by hand
--------------------

``make signoff`` was started three times before the first clean run and each
start was stopped within 40 minutes, before any sign-off step: at 16:37 on
commit 875f794 (the sign-off configurations were then changed to the kit's
Liberty), at 16:43 on a130013 (the hand-off arc fix followed), and at 16:51
on 72cb4c1 (the tile's full run on the new Liberty failed ``record``, which
needed renewed figures in the repository). None of them reached a verdict.
