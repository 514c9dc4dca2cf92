First full sign-off of the tile
===============================

``signoff run signoff/prach_tile.toml -j 8`` on the routed tile of the
re-derived outline (837.12 x 812.70 um), started at 19:49 UTC on 25 December
2026 on commit e34c6a9, with the RTL of commit 0a07f15 for the rest of the
block. Verdict: **SIGNOFF OPEN**, with two checks failing and listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or reason
   * - lock, design, bench, coverage, mutants, size, equiv, structure, crossings
     - pass
     -
   * - placement, grid, routing, antenna, drc, lvs
     - pass
     - 32,646 placed cells, 431,865 um2 of cells; DRC ran 862 KLayout rules with no marker; LVS no open or short
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +0.547 ns (``func``, slow), hold +0.066 ns (fast); clock-pin slew 104.9 ps at typical; port register skew 0.189 ns at slow
   * - power, ir
     - pass
     - 24.49 mW on the workload at typical; static drop 0.100% VDD and 0.098% VSS against 1.5%
   * - gatesim
     - fail (pending)
     - every run failed from the random and all-ones starts: ``a_pass_without_gaps`` in ``u_tile4`` at 12 ns, and the scoreboard saw a bin at 4 ns
   * - rtl
     - fail (pending)
     - ``sync/rst_n``: the design file gave the tile's reset as synchronous, while the registers use it asynchronously

Both failures were in the bench and the design file, not in the layout.
Netlist runs start every register at random or at ones, and the tile checker
and the bin scoreboard judged the block before the reset had reached them. The
scoreboard now starts at the first release of ``rst_core_n``, the ring
monitor at the first release of ``rst_ring_n``, and the tile checker once
``rst_n`` has been low at three edges in a row. The design file now gives
``rst_n`` as asynchronous. A later ``--only gatesim,rtl`` run on the same
layout, at 21:00 UTC, passed every item of both checks (gatesim 18 of 19 and
rtl 6 of 7, the last item of each being its pending row, which no longer
failed and was removed). The rtl proof leaves 584 of 5,796 compare points in
the lanes' twiddle registers to 20,000 random cycles. The whole run has to be repeated for the block's
``levels`` check, which needs a PASS of the tile on the same GDS and RTL.

From the report (``build/signoff/prach_tile/report.json``)::

    slack   setup/func/slow_1p08V_125C   0.54735 ns (at least 0)
    ir      drop/VDD                     0.10025 % (at most 1.5)
    drc     deck                         ran 862 KLayout rules
    lvs     opens                        0 opens
    power   total                        24.49 mW on the run test=workload,seed=1
    gatesim synth/test=workload,seed=1   fails from seed3, ones: a_pass_without_gaps

Second full run: SIGNOFF PASS
-----------------------------

``signoff run signoff/prach_tile.toml -j 6``, started at 21:20 UTC on commit
aabfae7 (the same routed tile, the bench with the reset fixes, the design file
with the asynchronous reset), into ``build/signoff/prach_tile``, where the
block's ``levels`` check looks for it::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          9 of 9 items passed
    PASS  record       15 of 15 items passed
    figures: bench_segment_cycles=4550 synth_cells=35624 die_area_um2=6.8033e+05
      cell_area_um2=4.3187e+05 power_mw=24.488 period_ns=8.333
      setup_slack_ns=0.54735 hold_slack_ns=0.065797
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt,
      levels, goals, faults

The tile is signed off. The block is not: its own run is recorded in the
block's sign-off record.

Runs of 26 December: the RTL change and the new benches
-------------------------------------------------------

The tile's layout has not changed since commit aabfae7, but its sign-off reads
the whole block's RTL and bench, because the tile is tested where it stands in
the block. The RTL change of commit e4fdbb1 (the tiles' ``scan_in`` pins from
the block's ports, ``rtl/grazer_prach.sv``) therefore made the PASS above
stale: a release run of the block failed its ``levels`` check with
``build/signoff/prach_tile/report.json says PASS, but changed since:
rtl/grazer_prach.sv``. Three full runs of the tile followed, all on the same
routed tile.

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - Bench
     - Verdict
   * - 05:49
     - 1d62698
     - nine block runs
     - SIGNOFF PASS, 27 checks, ``--record`` (figures as on 25 December)
   * - 07:24
     - 0c2517b
     - six block runs
     - SIGNOFF PASS, 27 checks, ``--record``: power 24.488 to 25.118 mW
   * - 07:48
     - 17548c7
     - six block runs and the tile testbench
     - SIGNOFF PASS, 28 checks, the record compared and met

A run at 06:53 on commit 0c2517b without ``--record`` failed only its
``record`` check (``power_mw: 25.118, recorded as 24.488``). The workload
run's table load is shorter with the ring access streams, so a larger share
of the run is preamble traffic and the mean power over the run rose by 2.6%.
The figure is the workload run's average from reset to the end, as before,
so the record was written again.

The last run is the tile's sign-off. Its mutants caught 30 of 30 over all
modules and 18 of 20 in control logic with the tile testbench, and 28 of 30
and 17 of 20 on the block bench alone, which is what a release judges.
Coverage is 100% of the tile's lines and branches. Gatesim ran the six block
runs on both netlists (12 items). Lines of its output::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 92 (control): rtl/prach_lane.sv:109: gen_lane[0].u_lane.term_valid stuck at 1
            note: survivor 97 (control): rtl/prach_lane.sv:109: gen_lane[1].u_lane.operand_valid is never reset
    PASS  record       15 of 15 items passed
    figures: bench_segment_cycles=4550 synth_cells=35624 power_mw=25.118
      period_ns=8.333 setup_slack_ns=0.54735 hold_slack_ns=0.065797
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt,
      levels, goals, faults

A release run (``--release``) on the same commit, at 08:29, also passed (28
checks). It runs neither the kit's extra DRC rules nor the tile testbench,
so its mutants are those of the block bench alone: 28 of 30 and 17 of 20,
with 13, 23, 92 and 97 surviving.

Runs of 26 December, afternoon: the designed clock tree and the port diodes
------------------------------------------------------------------------------

The tile was built again from synthesis on commit a1eabe5 (12:37 to 13:02
UTC, four threads) with two changes: the clock tree of the physical design
document (clock gates copied for every group of up to eight registers, one
buffer below each copy, early branches padded; ``runs/tile_clock_tree.rst``)
and an antenna diode on every input port, with the pins' antenna areas in the
abstract LEF (``runs/tile_pin_antennas.rst``). Each corner's Liberty view is
now written from that corner's extraction (max RC at slow, min RC at fast).

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - Run
     - Verdict
   * - 13:05
     - a1eabe5
     - full run
     - SIGNOFF FAIL, 28 passed, ``record`` failed: ``timed_endpoints: 8394, recorded as 7952 (within 159)``
   * - 13:36
     - 930790c
     - full run, ``--record``
     - SIGNOFF PASS, 28 checks

The copied clock gates add 442 timed endpoints (their enable pins), so the
record was written again. Figures of the passing run against the tile of
commit 17548c7:

.. list-table::
   :header-rows: 1

   * - Figure
     - 17548c7
     - 930790c
   * - Setup slack (``func``, slow)
     - +0.547 ns
     - +0.483 ns
   * - Hold slack (fast)
     - +0.066 ns
     - +0.061 ns
   * - Clock latency at slow (mean)
     - 1.863 ns
     - 1.661 ns
   * - Clock skew (sign-off)
     - 0.355 ns
     - 0.209 ns
   * - Clock-pin slew at typical
     - 104.9 ps
     - 64.9 ps
   * - Power on the workload (clock share)
     - 25.118 mW (6.85 mW)
     - 24.705 mW (6.43 mW)
   * - Static drop, worse rail
     - 0.101%
     - 0.072%
   * - Cell area
     - 431,865 um2
     - 428,558 um2
   * - Timed endpoints
     - 7,952
     - 8,394

Lines of its output::

    PASS  antenna      1 of 1 items passed, 318 s
    PASS  equiv        5 of 5 items passed, 607 s
    PASS  clocks       10 of 10 items passed, 719 s
    PASS  drc          3 of 3 items passed, 1031 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1776 s
            note: survivor 92 (control): rtl/prach_lane.sv:109: gen_lane[0].u_lane.term_valid stuck at 1
            note: survivor 97 (control): rtl/prach_lane.sv:109: gen_lane[1].u_lane.operand_valid is never reset
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

A release run on the same layout, ``signoff run signoff/prach_tile.toml
--release -j 4 --out build/signoff_release/prach_tile``, started at 15:44
UTC on commit d1d80fb, passed 29 checks with the record compared::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Runs of 26 December, evening: the kit's cell Liberty
----------------------------------------------------

Until commit a130013 sign-off timed and judged the tile with its own default
cell Liberty, the platform copy in OpenROAD-flow-scripts (revision 0.1.3),
while the flow, the flat timing check and the hand-off read the kit's own
(revision 0.1.4). From that commit both sign-off configurations name the
kit's files under ``[[corner]] lib``, so that sign-off reads what the flow
reads. On the layouts of commit 487c3af (the ones signed off above):

* ``signoff run signoff/prach_tile.toml --only timing -j 4`` at 16:40 UTC:
  every timing check passes; setup +0.197 ns (was +0.483 ns), hold
  +0.037 ns (was +0.061 ns). The worst setup path is now in lane 0's
  rotation, ``active_real[5]`` to ``rotation_yu_low[19]``.
* The full run at 16:44 (``-j 4``, commit a130013) passed every check but
  ``record``: setup +0.197 ns and 25.411 mW lay outside 2% of the figures
  recorded on the older Liberty (+0.483 ns, 24.705 mW).
* ``signoff run signoff/prach_tile.toml --only timing,power --record -j 6``
  at 17:22 renewed those figures in ``runs/signoff.csv``.
* The full run at 17:45 (``-j 12``), with the renewed record::

    PASS  slack        42 of 42 items passed, 84 s
    PASS  drc          3 of 3 items passed, 661 s
    PASS  power        3 of 3 items passed, 694 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=25.411 period_ns=8.333 setup_slack_ns=0.19654 hold_slack_ns=0.037157 timed_endpoints=8394 ...
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The release run of the rebuilt layouts is in ``runs/release_1.0.rst``.

Runs of 27 December: spare cells
--------------------------------

The tile was built again from synthesis with the spare-cell stage (49
clusters of 12 cells). Three sign-off runs of the development build, each
``-j 4``:

* 04:25 UTC (layout of commit b2d6c79's content, shared tie cells), ``--record``:
  SIGNOFF FAIL. ``rtl``, ``structure``, ``equiv``, ``crossings``,
  ``gatesim``, ``power`` and ``ir`` stopped on the netlist, where each shared
  tie net bore its tie cell's name (``Cannot add cell `\spare_tie_0_0_0'
  because a signal with the same name was already created``), and
  ``parasitics`` found 196 tie nets unannotated. Every other check passed.
* The failed checks again on a copy of that database with the tie nets
  renamed (``--only``, 04:55): all passed but ``parasitics``, which read one
  shared tie net, ``spare_low_3_1_2`` (eight pins on four cells), as open. In
  sign-off's SPEF the net's resistor network falls into two parts where the
  router had joined a via to a wire in mid-segment; LVS had found the net
  connected. The stage now gives every spare input a tie cell of its own, on
  a net named apart from the cell.
* 05:46, on the layout of that stage (commit 6acd9dd's content), ``--record``:
  SIGNOFF PASS, 28 checks (``record`` not applicable, since it wrote the
  figures)::

    PASS  parasitics   3 of 3 items passed, 689 s
    PASS  slack        42 of 42 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 2492 s
    figures: ... cell_area_um2=4.4739e+05 wire_length_um=1.1319e+06 power_mw=25.484 period_ns=8.333 setup_slack_ns=0.10207 hold_slack_ns=0.030096 ...
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup slack fell from +0.197 to +0.102 ns and hold from +0.037 to
+0.030 ns; the worst setup path is in lane 0's rotation (``active_imag[5]``
to ``rotation_xv_low[20]``). The release run of this layout is in
``runs/release_1.1.rst``.

Release 1.2: the base tile with the new bench
---------------------------------------------

The tile of release 1.2 is the release 1.1 tile, taken from the base that
``make base`` rebuilds from commit f97003e and ``make base-check`` holds to
the released SHA-256 figures. Its sign-off still reads the block's RTL and
bench, which release 1.2 changed (the ``REVISION`` register, the overrun
flag and their bench checks), so it was run again. ``signoff run
signoff/prach_tile.toml --record -j 4`` on the development build (the 1.1
tile's databases) ran from 11:36 to 12:13 UTC on 27 December 2026::

    PASS  bench        9 of 9 items passed, 807 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  rtl          6 of 6 items passed, 1690 s
    PASS  gatesim      12 of 12 items passed, 1908 s
    PASS  mutants      2 of 2 items passed, 2213 s
    figures: bench_segment_cycles=4550 synth_cells=35624 ... power_mw=25.484 period_ns=8.333 setup_slack_ns=0.10207 hold_slack_ns=0.030096 ...
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Every recorded figure equals the tile's row in ``runs/signoff.csv``, which the
run left unchanged.

Release 1.3, first build: the tile built anew
---------------------------------------------

The first build of release 1.3 (commit 517f4eb, superseded; see the next
section) built the tile again from its RTL with the flow that now times
what sign-off times and a post-route round (``runs/tile_recovery_1.3.rst``).
In its release run (commit 517f4eb, clean clone),
``signoff run signoff/prach_tile.toml --record`` ran from 21:17 to 21:32 UTC
on 27 December 2026::

    PASS  parasitics   3 of 3 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 56 s
    PASS  slack        42 of 42 items passed, 57 s
    PASS  clocks       10 of 10 items passed, 90 s
    PASS  lvs          9 of 9 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  power        3 of 3 items passed, 622 s
    PASS  drc          3 of 3 items passed, 890 s
    figures: bench_segment_cycles=4550 synth_cells=35624 ... cell_area_um2=4.4791e+05 wire_length_um=1.1362e+06 power_mw=25.552 period_ns=8.333 setup_slack_ns=0.26921 hold_slack_ns=0.04567 timed_endpoints=8394 ...
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup at slow is +0.269 ns (release 1.2: +0.102), hold at fast +0.046 ns
(+0.030), and the flow's final report read the same two figures. Cell area
is 447,906 um2 (447,389) and power on the workload 25.552 mW (25.484): clock
6.573, registers 8.076 and logic 10.904 mW, against 6.553, 8.026 and 10.905.
The clock-pin slew is 65.8 ps at typical, the skew 0.308 ns (0.202), the port
registers 0.253 ns from the mean (0.150), the static drop 0.075%. Mutants and
coverage are unchanged (30 of 30 and 18 of 20; 100% of lines and branches).
The records were renewed (``runs/signoff.csv``).

Release 1.3
-----------

Release 1.3 (commit 0785f0c) builds the tile as the first build did, with
one tie for each spare cell in place of one for each input and with the
combinational cells that have 0.25 ns of estimated setup slack or more
sized down one drive at global route (trial T13a of
``runs/tile_recovery_1.3.rst``, whose final database this build repeated
byte for byte). In the release run (clean clone),
``signoff run signoff/prach_tile.toml --record`` ran from 03:46 to 04:00 UTC on
28 December 2026::

    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 79 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 364 s
    PASS  gatesim      12 of 12 items passed, 620 s
    PASS  lvs          9 of 9 items passed, 631 s
    PASS  drc          3 of 3 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 668 s
    PASS  power        3 of 3 items passed, 765 s
    PASS  ir           2 of 2 items passed, 808 s
    figures: bench_segment_cycles=4550 synth_cells=35624 die_area_um2=6.8033e+05 core_area_um2=6.7091e+05 cell_area_um2=4.4008e+05 wire_length_um=1.1141e+06 power_mw=25.419 period_ns=8.333 setup_slack_ns=0.25694 hold_slack_ns=0.042714 timed_endpoints=8394 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup at slow is +0.257 ns (release 1.2: +0.102), hold at fast +0.043 ns
(+0.030); the flow's final report read the same. Cell area is 440,075 um2
(447,389) and power on the workload 25.419 mW (25.484): clock 6.562,
registers 8.072 and logic 10.786 mW, against 6.553, 8.026 and 10.905. All
four of the tile's aims are met. The extraction read every one of the 588
shared tie nets whole (``parasitics`` passed) and LVS passed. The clock-pin
slew is 66.8 ps at typical, the skew 0.304 ns (0.202), the port registers
0.260 ns from the mean (0.150), the static drop 0.075%; 33,817 cells are
placed (34,644) at 65.6% of the core. Mutants and coverage are unchanged (30
of 30 and 18 of 20; 100% of lines and branches). The records were renewed
(``runs/signoff.csv``).

Fill of release 1.4
-------------------

``signoff run signoff/prach_tile.toml`` on the tile's filled GDS
(``build/prach_tile/13_fill.gds``, SHA-256 ``4ba82311...``), written by the
fill stage of commit cf5ee55 on the release 1.3 build, from 17:31 to 17:51
UTC on 28 December 2026::

    PASS  lvs          9 of 9 items passed, 422 s
    PASS  drc          3 of 3 items passed, 1199 s
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its DRC runs the kit's extra rules, the fill rules among them (``M1Fil`` to
``M5Fil``, ``AFil``), and LVS found no short or open from the fill. The
figures and the ``record`` check are release 1.3's, since the database is.
The configuration leaves density off: the block's density run covers every
tile, and the tile alone cannot meet the TopMetal minimums, which are the
block's and the chip's. A first fill (commit a3d87fd) failed the same run on
50 ``M2Fil.a1``, 12 ``M2Fil.b``, 22 ``M3Fil.a1`` and 3 ``M3Fil.b`` markers,
pieces with a diagonal neck or a close neighbour, which the fill now drops.

Release 1.4 build
-----------------

``make signoff SIGNOFF_ARGS='--record -j 8'`` on a clean clone of commit
7665b66 with an empty ``build/`` (release record of release 1.4, section
Release build) ran ``signoff run signoff/prach_tile.toml --record -j 8``
from 23:31:50 UTC on 28 December to 00:02:23 on 29 December 2026, on the
tile's filled GDS, byte for byte that of the run above (``4ba82311...``)::

    PASS  lvs          9 of 9 items passed, 674 s
    PASS  drc          3 of 3 items passed, 1167 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The figures written by ``--record`` equal the committed ones (release
1.3's). Its DRC decks with the kit's extra rules took 245 s (``back``) to
962 s (``extra4``).
