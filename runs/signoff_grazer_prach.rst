Sign-off of the block
=====================

Sign-off with the designed clock tree: SIGNOFF PASS
----------------------------------------------------

``signoff run signoff/grazer_prach.toml -j 10 --record``, started at 15:26
UTC on 26 December 2026 on commit 82998f1 (layouts of commit 487c3af: the
block built from synthesis at 09777e8 and from the tree stage onward at
487c3af), against the tile's SIGNOFF PASS of the run on commit 930790c with
the same tile layout and views (``runs/signoff_prach_tile.rst``). Verdict:
**SIGNOFF PASS, 30 checks**. The layout carries the block's own clock tree
(``runs/block_clock_tree.rst``), the feeder's per-tile stall and broadcast
registers and the six tile reset flops kept apart by synthesis, and the
tile's views with antenna diodes on its inputs and antenna areas on its pins.

The run before it, at 14:41 on commit 1d5970f with the block built from
synthesis at 09777e8, failed one check, ``electrical``, on 21 clock pins over
the kit's fanout limit of 8::

    FAIL  electrical   13 of 19 items passed, 188 s
            fail fanout/func/slow_1p08V_125C: 21 pins over; worst clkbuf_0_clk_core_channel_registers_2/X 32 (at most 8), clkbuf_0_clk_ring_regs/X 16 (at most 8)
    SIGNOFF FAIL grazer_prach (not signed off): 29 passed; failed: electrical

Commit 487c3af copies such drivers in the tree stage, and the block was built
again from that stage. The tile's pin antennas take effect here: the
``antenna`` check no longer notes the tiles' inputs as unchecked, and on the
block's database with the earlier tile views it had found six nets into the
tiles over the ratio (``runs/tile_pin_antennas.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 17548c7 (stock tree)
     - 487c3af
   * - Setup slack (``func``, slow, max RC)
     - +0.176 ns
     - +0.743 ns
   * - Hold slack (fast, min RC)
     - +0.066 ns
     - +0.073 ns
   * - Clock latency (mean, slow) and skew
     - 4.027 ns, 1.012 ns
     - 3.713 ns, 0.419 ns
   * - Port registers, furthest from the mean
     - 0.328 ns
     - 0.171 ns
   * - Clock-pin slew at typical
     - 101.1 ps
     - 96.5 ps
   * - Power on the workload (clock)
     - 176.19 mW (9.98 mW)
     - 173.81 mW (10.00 mW)
   * - Static drop, worse rail
     - 0.105%
     - 0.074%
   * - Placed cells, cell area
     - 29,309, 623,123 um2
     - 28,671, 609,822 um2
   * - Timed endpoints
     - 24,566
     - 24,705

Lines of its output::

    PASS  antenna      1 of 1 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 204 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        39 of 39 items passed, 207 s
            note: timed by the project's Liberty views as given, not flat: prach_tile
    PASS  clocks       16 of 16 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 756 s
            note: survivor 1 (all): rtl/collector_bank.sv:373: 'out_hit || write_pending' stuck at 1, in the logic of u_result_collector.gen_bank[0].u_bank_control.sram_enable
            note: survivor 101 (control): rtl/bin_output.sv:115: u_bin_output.request_load stuck at 1 as the condition of 'end else if (request_load) begin', in the logic of u_bin_output.request_last
    PASS  lvs          13 of 13 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1034 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record

A release run followed on the same layouts, ``signoff run
signoff/grazer_prach.toml --release -j 6 --out build/signoff_release/grazer_prach``,
started at 15:44 UTC on commit d1d80fb (the figures above committed). It
passed 31 checks, the record compared with the figures above::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults

Earlier sign-off on the stock tree: SIGNOFF PASS
------------------------------------------------

``signoff run signoff/grazer_prach.toml -j 10 --record``, started at 08:07
UTC on 26 December 2026 on commit 17548c7, right after the tile's own
SIGNOFF PASS on the same commit (``runs/signoff_prach_tile.rst``). The layout
is the one of run block-clock-sinks (``runs/layout.rst``), unchanged since the
run of 01:29 below. Against that run the bench has six runs in place of nine
and the tile has its own testbench (``doc/verification.rst``), and the
configuration leaves out the kit's extra DRC rules, as a release of a design
of this size does. The run took 15 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.176 ns (``func``, slow, max RC), hold +0.066 ns (fast, min RC); ``shift`` setup +7.285 ns, hold +0.066 ns
   * - clocks
     - clock-pin slew 101.1 ps (at most 150); ``clk_core`` latency 4.03 ns at slow, skew 1.01 ns; port registers within 0.33 ns of the mean
   * - ir, power
     - static drop 0.105% on VDD (at most 1.5%), fed over the 46 TopMetal1 strap pins of each rail; 176.2 mW on the workload at typical, each tile counted with the 25.12 mW of its own run
   * - drc, lvs, routing, antenna
     - no marker in the kit's main, back-end and well decks; no open or short; the tile and the SRAMs are black boxes, the tile with its own PASS
   * - bench, coverage, mutants, gatesim
     - six runs in 21.1 s of simulation; lines 99.65%, branches 98.46%; mutants 29 of 30 and 19 of 20, two survivors (``doc/verification.rst``); 12 gate-level runs
   * - levels, equiv, rtl, crossings, electrical, sdc, the rest
     - pass

Lines of its output::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed
            note: survivor 1 (all): rtl/collector_bank.sv:373: 'out_hit || write_pending' stuck at 1, ...
            note: survivor 101 (control): rtl/bin_output.sv:115: u_bin_output.request_load stuck at 1 ...
    PASS  levels       1 of 1 items passed
    figures: bench_segment_cycles=4550 synth_cells=15706 cell_area_um2=6.2312e+05
      wire_length_um=2.5713e+06 power_mw=176.19 period_ns=8.333
      setup_slack_ns=0.17648 hold_slack_ns=0.066158
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record

A release run of each level followed at 08:29 on the same commit
(``--release``, into folders of their own, so that the reports above stay
where ``levels`` looks for them). Both passed: the block with 31 checks, its
``record`` now compared with the figures above (16 of 16), and the tile with
28. A release leaves out the extra DRC rules at both levels, and judges the
tile's mutants by the block bench alone (28 of 30 and 17 of 20, with 13, 23,
92 and 97 as survivors)::

    SIGNOFF PASS grazer_prach: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``make check-ir`` on the two reports of 17548c7 passes: 0.206% on VDD and
0.201% on VSS, tile and block drops added, against 3%.

What the sign-off leaves out
----------------------------

The kit's extra DRC rules run in nine more decks. On this 3.5 x 2.6 mm die
two of them (``extra0``, the front-end rules from ``NW.a`` to ``EXTB.a``, and
``extra4``, the latch-up rules ``LU.c`` and ``LU.c1``) run flat on one thread.
In the run of 01:29 they had not finished after three and a half hours when
that run ended. A full run with the extra rules on the same GDS (``signoff run
signoff/grazer_prach.toml -j 8 --record`` on commit 1d62698, started at 05:18)
again finished its other seven decks with no marker. Its ``extra0`` deck
finished at 09:00, after three and a half hours, with no marker either
(``drc/extra0.lyrdb`` of that run holds no item), while ``extra4`` was still
running at 09:25, nearly four hours in. A release leaves the extra rules out
for a design of over 10,000 cells, so the block's configuration now does the
same, and the latch-up deck stays an open item until a run lets it finish.

The sign-off's ``antenna`` check notes that it cannot check the tile's inputs
at the block, since the tile's abstract LEF gives no gate area, and the flow
places no antenna cell beside them. A probe ran the kit's antenna deck on the
GDS that the sign-off checked, made stricter so that a protection diode
counts only on the wire's own layer, in the way ``signoff help closing``
gives (``klayout -b -r strict.drc`` on 6 threads, 22 minutes). It found no
marker on any layer. The probe is not part of the repository and was not
seen to fail on a bad input, so it stands as a measurement and not as a
check.

A release run (``--release``) on commit 1d62698, at 05:21, passed 29 checks
and failed two that were not about the layout: ``levels``, since the tile's
PASS predated the RTL change of commit e4fdbb1 in ``rtl/grazer_prach.sv``,
which the tile's sign-off reads, and ``record``, since the block had no
recorded figures yet. Both are mended by the runs above.

Full run of 26 December, 01:29 UTC
----------------------------------

``signoff run signoff/grazer_prach.toml -j 12 --record`` was started at 01:29
UTC on 26 December 2026 on commit ``6cad4ec``, with the tile's SIGNOFF PASS
of commit aabfae7 in ``build/signoff/prach_tile``. The layout is the block of
run block-clock-sinks (``runs/layout.rst``): the same outline and floorplan,
the SRAM clock pins on the register tree, the leaf-buffer moves of the CTS
stage and the two post-route sizing rounds. The pending list was empty.

Every check but ``drc`` passed, and the run had written no verdict when it
was stopped: two of the kit's DRC decks (``extra0`` and ``extra4``,
single-threaded on the flat 3.5 x 2.6 mm layout) were still running at
05:07 UTC, three and a half hours after they started; the seven decks that
had finished (front end, back end, wells and four more) found no marker.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, crossings, bench, coverage, mutants, gatesim
     - pass
     - bench 13 of 13 items, its nine runs 41 s in all; ``bench_segment_cycles`` 4,550 (at most 4,600); three mutant survivors, as listed in the verification plan
   * - equiv, rtl
     - pass
     - 6 of 6 items each; the tiles' ``scan_in`` pins now match the RTL (the two ``tool:`` rows of the earlier run are gone)
   * - placement, grid, routing, antenna, macros, lvs
     - pass
     - no router violation, no open or short, no antenna violation; the tile and the SRAMs are black boxes in LVS (the tile passed in its own run)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +0.176 ns (``func``, slow, max RC), hold +0.066 ns (fast, min RC); clock-pin slew 101.1 ps at typical; clock skew 1.01 ns; port registers within 0.33 ns of the mean
   * - power, ir
     - pass
     - static drop 0.105% against 1.5%, fed over the 46 TopMetal1 strap pins of each rail; each tile counts with the 24.49 mW of its own run
   * - drc
     - running
     - seven decks finished with no marker, two still running

Lines of the run's output::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      18 of 18 items passed
    figures: setup_slack_ns=0.17648 hold_slack_ns=0.066158 clock_slew_ps=101.051

Earlier run of 25 December 2026
-------------------------------


``signoff run signoff/grazer_prach.toml -j 8 --record`` was started on 25
December 2026 at 20:43, on commit ``d018bba`` with the flow, constraints and
sign-off configuration of this closure in the working tree (they were
committed as ``7301693`` during the run). The layout is the block routed at
3,467.52 x 2,600.64 um against the tile's routed views, with the central
channel at 240 um, the Metal5 wire model fitted to extraction and the late
hold pass. The run was stopped while the kit's DRC deck was still running, about an hour
in, and wrote no final report or verdict, so the list below is the run's
state at 21:10 as printed by the checks that had finished.

Passed: lock, design, size, structure, crossings, bench, coverage, mutants,
placement, macros, grid, parasitics, corners, constrained, exceptions and
power. The failing checks, with their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
   * - ``slack``
     - setup -0.304 ns at the slow corner (bank 0, ``stage2_select[1]`` to ``operand_data[21]``, 1 of 11,403 endpoints); hold -0.043 ns slow, -0.023 ns typical, -0.053 ns fast (``scan_in[4]`` to ``seed_data[67]/SCD``, 6 endpoints)
   * - ``clocks``
     - clock-pin slew 394 ps at the typical corner (at most 150), 265 of 5,275 pins, bank 0's ``entry_data`` registers
   * - ``electrical``
     - slew 2.716 ns at ``_19211_/S`` (at most 2.507), 30 pins; 316.1 fF at bank 0's ``operand_data[29]/Q`` (at most 300)
   * - ``ir``
     - 6.79% on VDD at ``u_tile1``, 5.88% on VSS at ``u_tile5`` (at most 1.5), fed over 32 and 34 Metal5 pin shapes at the die's edge
   * - ``routing``, ``lvs``
     - one short, VSS to ``scan_en`` on Metal4 at (2736.54, 0.05)
   * - ``antenna``
     - one net, bank 0's ``picked_data[25]`` on Metal3, ratio 201.07 (at most 200)
   * - ``equiv``, ``rtl``
     - 12 of 2,012 macro inputs differ, the tiles' ``scan_in`` pins
   * - ``gatesim``
     - all 18 runs: ``a_twiddle_holds_in_stall`` in tile 0, lane 0, from random register values (seed2, seed3)
   * - ``sdc``
     - ``scan_in*`` and ``scan_out*`` had no functional-mode budget in the configuration

Each was listed in the pending list then; all were mended by the flow and RTL changes of 26 December (``runs/layout.rst``, ``runs/rtl_freeze.rst``), and the list is now empty. Two were mended in
the configuration or the flow after the run started and need a new run to
show: the functional scan budgets (an ``--only sdc`` run then passed), and the
block's supply pins, now the TopMetal1 straps. The setup and hold misses,
clock slew, the short and the antenna ratio need the block routed again.

Runs of 26 December, evening: the kit's cell Liberty
----------------------------------------------------

From commit a130013 the block's sign-off, like the tile's, reads the kit's
cell Liberty (revision 0.1.4) in place of the platform copy (0.1.3); the
reasons and the tile's runs are in ``runs/signoff_prach_tile.rst``. On the
layouts of commit 487c3af:

* ``signoff run signoff/grazer_prach.toml --only timing -j 6`` at 16:41 UTC:
  every timing check passes; setup +0.685 ns (was +0.743 ns), hold
  +0.047 ns (was +0.073 ns).
* ``--only timing,power --record -j 6`` at 17:22 renewed setup, hold and
  power in ``runs/signoff.csv``, with the tiles at the 24.7 mW of the earlier
  tile run; once the tile's full run on the new Liberty had passed (25.41 mW),
  ``--only power --record -j 12`` at 18:00 renewed the block's power::

    PASS  power        4 of 4 items passed, 253 s
            note: each prach_tile counts with the 25.41 mW of its own run

  178.19 mW, against 173.81 mW before: six tiles at 0.71 mW more each.

The full and release runs of the rebuilt layouts are in
``runs/release_1.0.rst``.

The kit's extra DRC rules on the final layout
---------------------------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out ...``,
started at 16:56 UTC on 26 December 2026 on the layouts of commit 487c3af
(the release's, byte for byte), with ``signoff/grazer_prach_extra.toml``, the
block's configuration with ``extra_rules = true`` and a patience of 12. Each
deck's own log:

.. list-table::
   :header-rows: 1

   * - Deck
     - Minutes
     - Markers
   * - ``front``, ``back``, ``wells`` (main rules, tiled)
     - 7.2, 5.1, 10.2
     - none in the report
   * - ``extra1``, ``extra2``, ``extra3``, ``extra5``
     - 21.5, 12.9, 12.4, 6.6
     - 0 each ("Number of DRC errors for maximum rule set: 0")
   * - ``extra0`` (front-end rules, flat, one thread)
     - 253.6
     - 0
   * - ``extra4`` (latch-up rules, flat, one thread)
     - not finished after 5.4 hours (at 22:20 UTC)
     - no report

So the run has no verdict, and latch-up stays unchecked at the block. The
tile's sign-off runs every extra deck and passes.

Runs of 27 December: inset core and spare cells
-----------------------------------------------

The block was built again from synthesis with its core inset by four sites
and a row and with the spare-cell stage, against the tile's views of the
same day. The first full build (spares legalized beside their sites) was
not signed off: the spare check found one register 150.04 um from its
nearest NOR2 against the 150 um aim, and the block's stage script now fixes
each cluster on its rows. The build of that script (commit ff7ef92's
content) was signed off at 07:14 UTC with ``signoff run
signoff/grazer_prach.toml --record -j 10``::

    PASS  power        4 of 4 items passed, 398 s
    PASS  slack        39 of 39 items passed, 514 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  lvs          13 of 13 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1302 s
    figures: ... core_area_um2=8.9816e+06 cell_area_um2=6.1417e+05 wire_length_um=2.4259e+06 power_mw=178.23 period_ns=8.333 setup_slack_ns=0.31771 hold_slack_ns=0.053614 ...
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack fell from +0.685 to +0.318 ns. The worst path now runs from
``u_tile2`` (a ``res_*`` output) into a clock gate of the collector's bank
rows; ``u_tile2`` is the tile clocked latest against the block's mean in
flat timing (+0.153 ns at slow). Hold rose from +0.047 to +0.054 ns. The
release run of this layout is in ``runs/release_1.1.rst``.

The kit's extra DRC rules on the release 1.1 layout
----------------------------------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out ...``,
started at 07:14 UTC on 27 December 2026 on the block's 1.1 layout (the
development build of commit ff7ef92's content, whose GDS equals the release
build's apart from time stamps). State of each deck's own log at 10:25 UTC:

.. list-table::
   :header-rows: 1

   * - Deck
     - State
     - Markers
   * - ``extra1`` (``LU.a``), ``extra2`` (``LU.d``), ``extra3`` (``LU.d1``)
     - finished at 08:12, 09:10 and 10:15 after 52, 57 and 66 minutes
     - 0 each
   * - ``extra5`` (metal and metal-fill rules)
     - finished at 10:05 after 29 minutes
     - 0
   * - ``wells`` (main rules, tiled)
     - finished at 10:24 after 19 minutes
     - none in the report
   * - ``front``, ``back``
     - running, and not started
     - no report
   * - ``extra4`` (latch-up ``LU.c``, ``LU.c1``, flat, one thread)
     - running since 07:20 (3.1 hours)
     - no report
   * - ``extra0`` (front-end rules, flat, one thread)
     - killed by the kernel's out-of-memory killer at about 09:38 (8.3 GB resident), when the block's sign-off and release runs ran at the same time
     - no report

The run has no verdict: latch-up (``extra4``) is unchecked at the block on
both releases, and the front-end extra rules, clean on the 1.0 layout, are
unchecked on 1.1. The decks ran about 2.5 times slower than on 1.0 beside the
release runs. The run dies with the session.

Release 1.2: the metal-only change
----------------------------------

The block of release 1.2 is the release 1.1 block with ``eco/grazer_prach.patch``
applied (``runs/eco_1.2.rst``). Its sign-off configuration now has a
``[frozen]`` section whose start is the base's final database
(``build/base/grazer_prach/12_final.odb``), keeping ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
``clock_tree``, with the three spare flops that the patch clocks under
``except``, and ``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2`` as
the layers that may not change. ``files.synth`` is the synthesized 1.2 RTL,
so ``equiv`` proves the patched netlist against it and ``rtl`` against the
1.2 RTL.

On the development build (the patched layout of commit fca16fb's flow, the
same databases as the release build), after the tile's ``--record`` run of
11:36 UTC had passed, ``signoff run signoff/grazer_prach.toml --record -j 8``
ran from 12:14 to 12:37 UTC on 27 December 2026::

    PASS  equiv        6 of 6 items passed, 186 s
    PASS  frozen       12 of 12 items passed, 319 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  gatesim      12 of 12 items passed, 605 s
    PASS  rtl          8 of 8 items passed, 1114 s
    PASS  lvs          13 of 13 items passed, 1154 s
    PASS  mutants      3 of 3 items passed, 1247 s
    PASS  drc          3 of 3 items passed, 1388 s
    figures: bench_segment_cycles=4550 synth_cells=15828 ... cell_area_um2=6.1417e+05 wire_length_um=2.4274e+06 power_mw=178.23 period_ns=8.333 setup_slack_ns=0.31771 hold_slack_ns=0.053614 timed_endpoints=24735 ...
    SIGNOFF PASS grazer_prach: 31 passed; not applicable: rebuilt, faults, record

The frozen check's figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 83. Every item
passed with 0 changes, the four top layers included. Slack, clock skew and
slew, IR drop and power are those of release 1.1 to the shown digits (power
178.235 against 178.228 mW). The patched paths have at least +3.282 ns of
setup and +0.173 ns of hold (``make check-eco``), so none of them is among
the worst. ``synth_cells`` rose from 15,751 to 15,828 with the new RTL, and
the records were renewed for it.

A first partial run on an earlier patched database failed ``frozen``. Its
``layers`` then listed Metal1 to Metal5 and their vias, which the key holds
unchanged rather than lets change, and it counted 39 ties as removed cells
because the ECO stage had destroyed their nets. The configuration now
freezes the four top layers, and the ECO stage keeps the ties' nets.

Extra DRC rules on the release 1.2 layout
-----------------------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out ...``,
started at 11:20 UTC on 27 December 2026 on the 1.2 layout of the
development build, whose GDS equals the release build's with the time stamps
zeroed (SHA-256 da6f5bcd...). A run on the base's layout had been started at
11:02 and was stopped by hand at 11:23, before any deck had finished, to
leave the machine's memory to this one. Block sign-off runs shared the
machine with it one at a time, never two at once: the development build's
``--record`` run (12:14 to 12:37), the release build's run (14:08 to 14:32)
and the block's release run in ``make signoff-release`` (14:57 to 15:14).

The 12 GB of memory that should stay free beside these decks was not kept
throughout. Read every 30 s from ``free`` from 14:23, the available memory
fell to 7.9 GB beside the release build's sign-off run (14:25) and to
5.9 GB beside the block's release run (15:08), with this run's ``extra0`` at
8.1 GB and ``extra4`` at 5.5 GB resident. No process was killed.

The run ended at 18:15 UTC with its ``drc`` check passed::

    PASS  drc          3 of 3 items passed, 24854 s
            note: density was not checked
    SIGNOFF PARTIAL grazer_prach_extra (not signed off): 1 passed; not run: ...

Each deck's own log:

.. list-table::
   :header-rows: 1

   * - Deck
     - State
     - Markers
   * - ``extra1`` (``LU.a``), ``extra2`` (``LU.d``), ``extra3`` (``LU.d1``)
     - finished at 12:17, 13:13 and 14:12 after 50, 56 and 59 minutes
     - 0 each
   * - ``extra5`` (metal and metal-fill rules)
     - finished at 14:39 after 27 minutes
     - 0
   * - ``wells``, ``front``, ``back`` (main rules, tiled)
     - finished at 14:55, 15:14 and 15:31 after 16, 19 and 17 minutes
     - none in the reports
   * - ``extra0`` (front-end rules, flat, one thread)
     - finished at 17:01 after 333.7 minutes (12.1 GB at its peak, by its log)
     - 0 ("Number of DRC errors for maximum rule set: 0")
   * - ``extra4`` (latch-up ``LU.c``, ``LU.c1``, flat, one thread)
     - finished at 18:14 after 407.1 minutes (24,424 s, 6.4 GB at its end)
     - 0 ("Rule LU.c: 0 error(s)", "Rule LU.c1: 0 error(s)")

So every deck of the kit, the extra rules included, is clean on the release
1.2 layout, and latch-up at the block has a verdict for the first time. The
run does not gate the release, and density was not checked. ``extra4`` reads
only front-end layers (Activ, GatPoly, Cont, nSD, pSD, NWell, PWell_block),
which the metal-only change left as in release 1.1 (``make check-layers``),
so the latch-up verdict holds for the release 1.1 layout as well.

Release 1.3, first build: the block built anew on the new tile
--------------------------------------------------------------

The first build of release 1.3 (commit 517f4eb, superseded; see the section
Release 1.3 below) built the block again from the 1.2 RTL on that build's
tile views, with the block's own flow (no patch). The ``[frozen]`` table of the
metal-only change has left ``signoff/grazer_prach.toml``, so the ``frozen``
check has nothing to judge. In the release run (commit 517f4eb, clean clone),
``signoff run signoff/grazer_prach.toml --record`` ran from 21:32 to 21:50
UTC on 27 December 2026::

    PASS  equiv        6 of 6 items passed, 34 s
    PASS  slack        39 of 39 items passed, 158 s
    PASS  gatesim      12 of 12 items passed, 316 s
    PASS  clocks       16 of 16 items passed, 331 s
    PASS  power        4 of 4 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 511 s
    PASS  lvs          13 of 13 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1077 s
    figures: bench_segment_cycles=4550 synth_cells=15828 ... cell_area_um2=6.3238e+05 wire_length_um=2.4798e+06 power_mw=179.33 period_ns=8.333 setup_slack_ns=0.5399 hold_slack_ns=0.059249 timed_endpoints=24723 ...
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup at slow is +0.540 ns in ``func`` and +7.025 ns in ``shift``, hold at
fast +0.059 ns in both modes; the flow's final report read +0.540 and +0.059
ns. The clock-pin slew is 109.4 ps at typical, the clock skew 0.450 ns, the
port registers 0.129 ns from the mean, the static drop 0.089%. Power with the
six tiles is 179.33 mW against release 1.2's 178.24 mW: 0.41 mW of it in the
tiles, 0.68 mW in the block's own logic, whose cell area rose from 614,165
to 632,382 um2. More than half of that rise comes with the estimates before
routing now scaled to each corner: a trial of the block's stages from the
tree on, on the release 1.2 tile's views (``block-1.3-b1`` in the run table),
came out 10,359 um2 above release 1.2 in the flow's own area. The records
were renewed (``runs/signoff.csv``).

Extra DRC rules on the first 1.3 build's layout
-----------------------------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out ...`` on
the first 1.3 build's layout (the release build of commit 517f4eb), started at
22:48:30 UTC on 27 December 2026, after ``make signoff-release`` had ended
(22:36) and after the landing checks of the documents' commit, so that no
other block sign-off run shares the machine with it. Available memory is
read every minute beside it (46.6 GB at the start, 34.9 GB at the lowest,
at 23:34). The decks started at 22:53 UTC. State at 01:37 UTC on 28 December,
the last reading before the session that runs it ends:

.. list-table::
   :header-rows: 1

   * - Deck
     - State
     - Markers
   * - ``extra1`` (``LU.a``), ``extra2`` (``LU.d``), ``extra3`` (``LU.d1``)
     - finished after 21.7, 13.4 and 13.4 minutes
     - 0 each ("Rule LU.a: 0 error(s)" and so on)
   * - ``extra5`` (metal and metal-fill rules)
     - finished after 5.6 minutes
     - 0
   * - ``wells``, ``front``, ``back`` (main rules, tiled)
     - finished after 10.1, 5.8 and 4.8 minutes
     - none in the reports
   * - ``extra0`` (front-end rules, flat, one thread)
     - running for 2.7 hours (3.2 GB resident)
     - none written yet
   * - ``extra4`` (latch-up ``LU.c``, ``LU.c1``, flat, one thread)
     - running for 2.7 hours (2.0 GB resident)
     - none written yet

On release 1.2's layout ``extra0`` took 5.6 hours and ``extra4`` 6.8 hours,
so both will still be running when the session that started them ends, and
the run ends with it, unfinished. Latch-up on that front end therefore has
no verdict: ``LU.a``, ``LU.d`` and ``LU.d1`` are clean, and ``LU.c`` and
``LU.c1`` were not run to the end. That layout is not the release's.

Release 1.3
-----------

Release 1.3 (commit 0785f0c) builds the block again from the 1.2 RTL on the
release 1.3 tile's views (one tie for each spare cell and cells sized down
at global route in the tile), with the block's own flow and settings as in
the first build; the block's spares keep one tie for each input. In the
release run (clean clone), ``signoff run signoff/grazer_prach.toml --record``
ran from 04:00 to 04:23 UTC on 28 December 2026::

    PASS  equiv        6 of 6 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  slack        39 of 39 items passed, 123 s
    PASS  clocks       16 of 16 items passed, 222 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  gatesim      12 of 12 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  rtl          6 of 6 items passed, 593 s
    PASS  ir           2 of 2 items passed, 598 s
    PASS  lvs          13 of 13 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1344 s
    figures: bench_segment_cycles=4550 synth_cells=15828 die_area_um2=9.0178e+06 core_area_um2=8.9816e+06 cell_area_um2=6.3163e+05 wire_length_um=2.4814e+06 power_mw=178.55 period_ns=8.333 setup_slack_ns=0.43137 hold_slack_ns=0.054964 timed_endpoints=24714 exceptions=16 excepted_endpoints=2178 max_delays_ns=42.333
    SIGNOFF PASS grazer_prach: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup at slow is +0.431 ns in ``func`` and +7.091 ns in ``shift``, hold at
fast +0.055 ns in both modes; the flow's final report read +0.431 and +0.055
ns. The clock-pin slew is 113.5 ps at typical, the clock skew 0.347 ns, the
port registers 0.134 ns from the mean, the static drop 0.090%. Power with the
six tiles is 178.55 mW against release 1.2's 178.24 mW: the tiles and SRAMs
draw 0.40 mW less, the block's own cells 0.72 mW more (cell area 631,631
against 614,165 um2; the first build's was 632,382). The records were
renewed (``runs/signoff.csv``).

Extra DRC rules on the release 1.3 layout
-----------------------------------------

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

Stricter antenna probe on the release 1.3 layout
------------------------------------------------

Sign-off's ``antenna`` check and the kit's antenna deck count a protection
diode that only a higher metal joins. As on release 1.0 (above), the kit's
``antenna.drc`` was run on the release 1.3 block GDS (the rebuild of 28
December, byte-identical to the release's), made stricter in the way
``signoff help closing`` gives, so that a diode counts only on the wire's
own layer: a copy written at run time outside the repository by ``sed`` from
the kit's deck, then ``klayout -b -r strict.drc -rd input=.../12_final.gds
-rd topcell=grazer_prach -rd threads=4``, from 09:33 to 10:19 UTC (45.9
minutes, 3.9 GB resident at most). Its report has 31 rule categories
(Ant.a, Ant.c, Ant.b and Ant.e on Metal1 to TopMetal2, Ant.d and Ant.f on
Via1 to TopVia2, Ant.g, Ant.h, Ant.i) and no item. As before, the probe is not part of the repository and was not
seen to fail on a bad input, so it stands as a measurement, not as a check.

Density at sign-off
-------------------

From release 1.4 the block's configuration runs the kit's density rules
(``[decks] density = true``) on the filled GDS (``13_fill.gds``), whose
boundary shape (189/0) is the block's outline without the keep-out. The
first run on the final fill, on the release 1.3 build, 17:56 to 18:53 UTC on
28 December 2026, passed every check but ``drc``::

    PASS  lvs          13 of 13 items passed, 1728 s
    FAIL  drc          3 of 11 items passed, 3464 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/AFil.g2: 9 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
            fail rule/M1Fil.h: 3 of ... M2Fil.h: 4, M3Fil.h: 4, M4Fil.h: 3, M5Fil.h: 3
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF FAIL grazer_prach (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The main rules (``front``, ``back``, ``wells``), the fill rules among them,
found nothing, and LVS found no short or open from the fill. The density
deck took 2,344 s of the DRC's 3,464 s. Its global figures, the windows it
failed and what each failure is are in the release record of release 1.4
(section Density). In short, the Activ misses (33.10% globally, six windows
of the east pocket at 20.9% to 24.9%) are the block's own, since its rows
there hold mostly filler cells; TopMetal2 is the chip's; and the metal
windows fail only because the deck divides a window by its whole area,
25% to 83% of which is the keep-out, while inside the outline they hold
31.2% to 61.4%. The eight failing rules became rows of ``signoff/pending``
with these figures, and the run was repeated with them:

``signoff run signoff/grazer_prach.toml``, 18:57 to 19:49 UTC, the same
files::

    PASS  lvs          13 of 13 items passed, 1650 s
    OPEN  drc          3 of 11 items passed, 3092 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN grazer_prach (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

Every failure is on the pending list, so the verdict is OPEN: the block is
not signed off on its density. Its figures (setup +0.431 ns, hold +0.055
ns, 178.55 mW) and the ``record`` check are release 1.3's.

Release 1.4 build
-----------------

``make signoff SIGNOFF_ARGS='--record -j 8'`` on a clean clone of commit
7665b66 with an empty ``build/`` (release record of release 1.4, section
Release build) ran ``signoff run signoff/grazer_prach.toml --record -j 8``
from 00:02:23 to 01:01:28 UTC on 29 December 2026, beside the extra-rules
run below, on files byte for byte those of the runs above::

    PASS  lvs          13 of 13 items passed, 1779 s
    OPEN  drc          3 of 11 items passed, 3538 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1733.76, 1300.32) in grazer_prach [open: ...]
            fail rule/AFil.g2: 9 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: ...]
            fail rule/M1Fil.h: 3, M2Fil.h: 4, M3Fil.h: 4, M4Fil.h: 3, M5Fil.h: 3 windows ... [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The figures written by ``--record`` equal the committed ones (release 1.3's).
The density deck took 2,537 s, ``wells`` 1,105 s, ``front`` 769 s and
``back`` 729 s.

Extra DRC rules on the release 1.4 layout
-----------------------------------------

``signoff run signoff/grazer_prach_extra.toml --only drc -j 3 --out
build/signoff_extra14/grazer_prach`` on the filled block GDS
(``13_fill.gds``, SHA-256 ``6b4c1a9e...``, the release build's bytes), from
20:57:53 UTC on 28 December 2026, the first minute of its session. Its
decks, their times and markers are in the release record of release 1.4,
section Latch-up on the filled block. Every deck but ``extra4`` (``LU.c``, ``LU.c1``) ended with no marker, ``extra0`` after 24,554 s; ``extra4`` had not ended at 04:00 UTC on 29 December, after 6.85 hours.
