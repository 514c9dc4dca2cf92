Hand-off views of the signed-off layouts
========================================

``make handoff`` writes one folder a level under ``build/handoff/`` from the
final databases, and ``make handoff-check`` loads both folders as the chip's
top-level owner would. Each folder holds the GDS with its fill cells (a copy
of the ``files.gds`` that the level's sign-off configuration reads), the LEF,
Liberty at slow, typical and fast, the netlist plain and with power pins, SPEF
at nominal, max RC and min RC, an SDC for ``func`` and ``shift`` at each
corner, and a ``MANIFEST`` with each file's maker, view and sha256. The SDC
stands alone: the clock reference of every port budget is written as the
arrival, late for ``-max`` and early for ``-min``, at the register that
sign-off's helper picks as nearest the mean, measured on the final layout at
that corner.

Release 1.0: clock tree path arcs corrected
-------------------------------------------

The block's Liberty of the run below had its ``clk_core`` arcs the wrong way
round (max below min at every corner). The cause is in
``write_timing_model`` (OpenSTA 3.1.0): it chooses the earliest and latest
sinks on their latency with a macro's own tree counted, but writes the
arrival at the chosen sink's pin alone. The latest ``clk_core`` sink of the
block is a tile, so the max arc lost the tile's own tree (1.635 ns rising at
slow, the tile's ``max_clock_tree_path``). Run in the hand-off session, the
derates taken off as ``write_timing_model`` takes them off,
``report_clock_latency -include_internal_latency`` at slow gave a rising
max of 3.993 ns: the pin arrival of 2.358 ns plus the tile's 1.635 ns.

From commit 72cb4c1, ``scripts/handoff_liberty.tcl`` replaces both clock
tree path arcs of every clock with ``report_clock_latency``'s min and max
(with the macros' trees, without derates) and prints what it replaced; it
stops if a figure can't be read or the min lies above the max. The load
test's Liberty step fails a clock pin whose min arc lies above its max, or
which lacks either arc. Seen to fail on the views of the run below, at
every corner::

    FAIL liberty slow: clock clk_core tree path min above max (rise 3.21230 > 2.35801 or fall 3.30848 > 2.42018)
    FAIL liberty typ: clock clk_core tree path min above max (rise 2.02518 > 1.50631 or fall 2.12255 > 1.57127)
    FAIL liberty fast: clock clk_core tree path min above max (rise 1.38156 > 1.04258 or fall 1.43275 > 1.07782)

The release's ``make handoff handoff-check`` (``runs/release_1.0.rst``: the
clean builds of commits e0d02b7 and bcc8691, whose layouts are those of the
run below, wrote byte-identical block Liberty files) passed, with::

    liberty slow: clock clk_core tree path rise 3.21230..3.99337, fall 3.30848..4.19023
    liberty slow: clock clk_ring tree path rise 1.18374..1.41803, fall 1.20663..1.38187
    liberty typ: clock clk_core tree path rise 2.02518..2.55870, fall 2.12255..2.72907
    liberty typ: clock clk_ring tree path rise 0.80066..0.97407, fall 0.82624..0.95359
    liberty fast: clock clk_core tree path rise 1.38156..1.78820, fall 1.43275..1.87519
    liberty fast: clock clk_ring tree path rise 0.57604..0.70453, fall 0.59036..0.69255
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF

The min arcs are unchanged; ``clk_ring``, whose sinks are all the block's
own registers, is unchanged too. The tile's arcs (``clk_core`` rising 1.402
to 1.635 ns at slow) were right as written, since the tile holds no macro.
On the kit's Liberty, which sign-off now reads as well, the load test's
worst slacks equal sign-off's: block setup +0.685 ns at slow and hold
+0.047 ns at fast, tile +0.197 and +0.037 ns.

Clock tree path arcs against the latency at the sinks
-----------------------------------------------------

Up to release 1.4 the load test checked only that each clock pin has both
arcs and that the min lies below the max. ``make handoff-check`` now also
runs a step ``arcs`` of ``scripts/handoff_check.tcl`` for each level at slow,
typical and fast, each corner in a session of its own. It reads the folder's
netlist, the corner's SPEF and the ``func`` SDC of that corner, as the view
was written (no driving cell, no derates), takes each clock's sinks from
``all_registers -clock_pins``, reads the arrival of each edge at each sink
from the timing graph less the clock's own edge time, adds a hardened
macro's tree from the min and max arcs of that macro's Liberty file in its
own folder, and fails when the view's min or max arc, rising or falling, is
more than 1 ps from the earliest or latest sink. The hand-off step writes the
arcs from ``report_clock_latency``; this step does not call it.

Run on the hand-off folders of the release 1.4 build (the clean clone of
commit 7665b66 in the release record of release 1.4, section Release build),
with ``make handoff-check HANDOFF_DIR=`` that build's folder on 29 December
2026 (2 min 33 s for the whole load test),
every step passed, the arcs at every corner within 0.00001 ns (one unit of
the last digit) of the sinks::

    arcs slow: clk_core min rise: Liberty 1.38082, sinks 1.38082 at gen_lane[0].u_lane.result_words[87]$_DFF_P_/CLK (1921 sinks, 0 with their own tree)
    arcs slow: clk_core max rise: Liberty 1.70848, sinks 1.70848 at gen_lane[1].u_lane.result_load$_DFF_PN0_/CLK (1921 sinks, 0 with their own tree)
    pass prach_tile arcs slow: 1 clocks' tree path arcs within 0.001 ns of the latency at their sinks
    arcs slow: clk_core min rise: Liberty 3.20235, sinks 3.20235 at u_result_collector.u_bank2.u_ram/A_CLK (5056 sinks, 6 with their own tree)
    arcs slow: clk_core max rise: Liberty 4.03255, sinks 4.03255 at u_tile0/clk_core (5056 sinks, 6 with their own tree)
    arcs slow: clk_ring min rise: Liberty 1.15920, sinks 1.15921 at ring_out_data[0]$_DFFE_PN0P_/CLK (261 sinks, 0 with their own tree)
    arcs fast: clk_core max rise: Liberty 1.79945, sinks 1.79945 at u_tile2/clk_core (5056 sinks, 6 with their own tree)
    pass grazer_prach arcs fast: 2 clocks' tree path arcs within 0.001 ns of the latency at their sinks

The step was seen to fail on scratch copies of those folders with one
Liberty file changed each (every other file a link to the build's):

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - block, fast
     - ``clk_core`` max arcs 1.79945 / 1.88565 lowered to 1.70000 / 1.78000, still above the min
     - ``FAIL arcs grazer_prach fast: clk_core max rise: Liberty 1.70000, sinks 1.79945 at u_tile2/clk_core``, and the fall arc
   * - tile, typical
     - ``clk_core`` max arcs raised by 10 ps
     - the tile's step fails on both max arcs (Liberty 1.10349, sinks 1.09349), and the block's step, which reads the tile's view for the tiles' own tree, fails on its max arcs (Liberty 2.57337, sinks 2.58337 at ``u_tile0/clk_core``)
   * - block, slow
     - ``clk_core`` max arcs as ``write_timing_model`` wrote them (2.32407 / 2.38932), the fault of release 1.0
     - ``FAIL arcs grazer_prach slow: clk_core max rise: Liberty 2.32407, sinks 4.03255 at u_tile0/clk_core``, and the fall arc

Run on the final layouts
------------------------

``make handoff handoff-check`` was run on 26 December 2026 on the final
layouts: the tile built at commit a1eabe5 and signed off on commit 930790c,
and the block built at commit 487c3af and signed off on commit 82998f1.
Neither stand-in of the first run (below) was needed, since the flow's tile
LEF now carries the antenna areas and the final stage writes the max-RC and
min-RC SPEFs.

The first attempt, at 15:52 UTC on commit 4deec15, failed at the tile's
manifest step, and make stopped before the block's folder and the load test::

    python3 scripts/handoff_manifest.py write prach_tile --build build --folder build/handoff/prach_tile
    FAIL prach_tile: build/handoff/prach_tile/prach_tile.lef: 1 pins without antenna areas, first scan_mode (INPUT) has no ANTENNAGATEAREA
    make: *** [Makefile:179: handoff-prach_tile] Error 1
    exit 2

The tile's LEF gives ``scan_mode`` its port diode and no gate, since the tile
reads that input nowhere (physical design document, section Tile, Antennas at
the pins)::

    PIN scan_mode
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNADIFFAREA 2.0154 LAYER Metal4 ;

The manifest's LEF check wanted a gate area on every input. It had been
written against the first run's stand-in LEF, which gave ``scan_mode`` a gate
area of 0. Commit 8885b59 lets an input with its diode's diffusion and no
gate area pass, while a pin with neither still fails. The second attempt, at
15:55 UTC on that commit, passed every step: ``make handoff`` in about
3 min 20 s and ``make handoff-check`` in about 1 min 30 s, on 2 threads, and
the log ends in ``exit 0``. Both manifests say that the sign-off report of
the level read this GDS.

Lines of the block's part of the load test::

    pass grazer_prach: 16 files as in the manifest, every SDC standing alone
    pass grazer_prach: GDS and LEF agree
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF
    pass grazer_prach power netlist: 28683 instances, 156 ports
    worst slack max 0.685
    worst slack min 0.153
    tns max 0.000
    pass grazer_prach func slow: every loaded net annotated, every endpoint constrained

.. list-table::
   :header-rows: 1

   * - Load step
     - ``prach_tile``
     - ``grazer_prach``
   * - GDS in KLayout
     - 57 cells, one top cell, 23 layers, box 0,0 to 837.12,812.70 um
     - 564 cells, one top cell, 36 layers, box -0.24,-0.63 to 3,467.76,2,600.86 um
   * - LEF pins against GDS labels
     - 102 on Metal4, 2 on Metal5, all matched
     - 106 on Metal3, 48 on Metal4, supplies on Metal1, Metal5 and TopMetal1, all matched
   * - GDS shapes where the LEF has neither obstruction nor pin
     - none
     - none
   * - Liberty, three corners
     - 102 signal pins as in the LEF; ``VDD`` and ``VSS`` written as signal pins
     - 154 signal pins as in the LEF
   * - Netlist with power pins
     - links, 32,668 instances
     - links, 28,683 instances
   * - Unannotated nets with a load, ``check_setup``
     - none, clean in both modes at slow and fast
     - none, clean in both modes at slow and fast

Worst slack in plain OpenSTA on the kit's cell Liberty, in ns, against the
sign-off's figures of 930790c and 82998f1:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Sign-off setup slow / hold fast
   * - ``prach_tile``, ``func``
     - +0.197
     - +0.261
     - +2.495
     - +0.037
     - +0.483 / +0.061
   * - ``prach_tile``, ``shift``
     - +21.938
     - +0.261
     - +23.086
     - +0.037
     - +21.953 / +0.061
   * - ``grazer_prach``, ``func``
     - +0.685
     - +0.153
     - +2.833
     - +0.047
     - +0.743 / +0.073
   * - ``grazer_prach``, ``shift``
     - +6.804
     - +0.153
     - +7.778
     - +0.047
     - +6.814 / +0.073

As on the earlier layouts, the difference is the revision of the cells'
Liberty (section Results below), which was not measured again here. The
tile's setup margin is the one that moves most, by 0.29 ns.

The mean arrivals that the SDC generator measured agree with sign-off's
``clock_arrival`` figures within 4 ps at every corner, at both levels:

.. list-table::
   :header-rows: 1

   * - Clock, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` at the block, mean (sign-off)
     - 3.709 (3.713)
     - 2.355 (2.358)
     - 1.606 (1.608)
   * - ``clk_core`` at the block, early / late reference
     - 3.487 / 3.931
     - 2.206 / 2.503
     - 1.500 / 1.711
   * - ``clk_ring`` at the block, mean (sign-off)
     - 1.624 (1.624)
     - 1.054 (1.055)
     - 0.726 (0.727)
   * - ``clk_ring`` at the block, early / late reference
     - 1.504 / 1.699
     - 0.976 / 1.110
     - 0.672 / 0.768
   * - ``clk_core`` in the tile, mean (sign-off)
     - 1.660 (1.661)
     - 1.039 (1.039)
     - 0.694 (0.696)
   * - ``clk_core`` in the tile, early / late reference
     - 1.555 / 1.766
     - 0.970 / 1.107
     - 0.648 / 0.740

The latencies in the load test, from ``report_clock_latency
-include_internal_latency`` with the 5% derates, rising edge:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, ns
     - Fast, ns
   * - ``clk_core`` at the block
     - 3.099 (the sample buffer's SRAM) to 4.186
     - 1.329 to 1.862 (``u_tile1``, 0.746 of it inside the tile)
   * - ``clk_ring`` at the block
     - 1.411 to 1.807
     - 0.622 to 0.823
   * - ``clk_core`` in the tile
     - 1.509 to 1.928
     - 0.632 to 0.845

The block's Liberty has its ``clk_core`` clock-tree arcs the wrong way round
at every corner: ``min_clock_tree_path`` 3.212, 2.025 and 1.382 ns (rising,
slow, typical, fast) against ``max_clock_tree_path`` 2.358, 1.506 and
1.043 ns. The max arc is below the mean arrival and near the arrival at the
tiles' clock pins without the tiles' own latency. The ``clk_ring`` arcs are
in order (1.184 to 1.418 ns at slow). The load test does not look at these
arcs, so it passed. The cause was not traced here, and the views were not
changed.

Run on the layouts of commit 17548c7
------------------------------------

The runs below were made on 26 December 2026 on the layouts of commit
17548c7, the ones that both levels' first sign-off passed on, with the
scripts of commits d5fb595 (``make handoff``) and bc349de (``make
handoff-check``). The stand-alone test of the SDC files, added in dfedcb1,
passed on both folders afterwards. The manifests confirm that both GDS files
are the ones that the sign-off reports of 17548c7 list as read.

Stand-ins
^^^^^^^^^

Two inputs that later changes brought were not there yet, and the run was
made with stand-ins in the build folder alone:

* The tile's abstract from ``make LEVEL=prach_tile abstract`` has no antenna
  areas on its pins, so ``make handoff`` failed on it first, as it should::

      FAIL prach_tile: build/handoff/prach_tile/prach_tile.lef: 102 pins without antenna areas,
        first bc_first (INPUT) has no ANTENNAGATEAREA; ...

  For the rest of the run, the tile's LEF was replaced by one that
  ``scripts/handoff_layout.tcl`` writes from the tile's final database. It is
  the flow's abstract line for line with 102 antenna lines added (0.1092 to
  0.1807 um2 of gate on each input, 2.9016 on ``clk_core``, 0 on the unread
  ``scan_mode``, and 0.7086 um2 of diffusion on each output). The flow's LEF
  was put back afterwards.
* The final stage does not yet write ``$top.slow.spef`` and ``$top.fast.spef``.
  Copies of the sign-off's own max-RC and min-RC extractions
  (``build/signoff/LEVEL/parasitics/``, capacitance scaled by 1.12 and 0.88)
  stood in under those names. The nominal SPEF is the flow's.

Results
^^^^^^^

``make handoff`` took 3 min 20 s on 2 threads and ``make handoff-check``
1 min 17 s. Every step passed.
Lines of the block's part of the load test::

    pass grazer_prach: 16 files as in the manifest
    pass grazer_prach: GDS and LEF agree
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF
    pass grazer_prach power netlist: 29321 instances, 156 ports
    worst slack max 0.062
    worst slack min 0.088
    pass grazer_prach func slow: every loaded net annotated, every endpoint constrained

.. list-table::
   :header-rows: 1

   * - Load step
     - ``prach_tile``
     - ``grazer_prach``
   * - GDS in KLayout
     - 57 cells, one top cell, 23 layers, box 0,0 to 837.12,812.70 um
     - 564 cells, one top cell, 36 layers, box -0.24,-0.63 to 3,467.76,2,600.86 um
   * - LEF pins against GDS labels
     - 102 on Metal4, 2 on Metal5, all matched
     - 106 on Metal3, 48 on Metal4, supplies on Metal1, Metal5 and TopMetal1, all matched
   * - GDS shapes where the LEF has neither obstruction nor pin
     - none; a strip of 2,499 um2 along the south edge is free on Metal1 to Metal5, and TopMetal1 and TopMetal2 are free
     - none (the keep-out on Metal1 to TopMetal1, TopMetal2 over the whole die)
   * - Liberty, three corners
     - 102 signal pins as in the LEF; ``VDD`` and ``VSS`` written as signal pins
     - 154 signal pins as in the LEF
   * - Netlist with power pins
     - links, 32,646 instances
     - links, 29,321 instances
   * - Unannotated nets with a load, ``check_setup``
     - none, clean in both modes at slow and fast
     - none, clean in both modes at slow and fast

Worst slack in plain OpenSTA, in ns, against the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Sign-off setup slow / hold fast
   * - ``prach_tile``, ``func``
     - +0.219
     - +0.233
     - +2.447
     - +0.038
     - +0.547 / +0.066
   * - ``prach_tile``, ``shift``
     - +22.025
     - +0.233
     - +23.123
     - +0.038
     - +22.439 / +0.066
   * - ``grazer_prach``, ``func``
     - +0.062
     - +0.088
     - +2.781
     - +0.021
     - +0.176 / +0.066
   * - ``grazer_prach``, ``shift``
     - +7.272
     - +0.088
     - +7.919
     - +0.021
     - +7.285 / +0.066

The difference is the cells' Liberty, not the views. The load test reads the
kit's cell Liberty in ``$PDK_ROOT`` (revision 0.1.4, 4 November 2025), which
the flow also reads. Sign-off reads the copy in OpenROAD-flow-scripts'
platform folder (revision 0.1.3, 13 June 2025). With that copy in place of
the kit's, the same hand-off files gave the sign-off's figures within 1 ps
at slow (block setup +0.176, hold +0.154; tile +0.547 and +0.273) and on
hold at fast (+0.066 at both levels). On the kit's Liberty the block's worst
paths are those of the flow's own last run (block-clock-sinks in
``runs/runs.csv``): setup +0.062 ns from ``u_tile2`` to bank 3's
``entry_full[0]`` at slow, and hold +0.021 ns from the collector's
``head_pass[0]`` to bank 2's ``entry_address[37]`` at fast. Which revision
sign-off should read was then taken for a question for the sign-off command;
it was the configuration's, and from commit a130013 both sign-off
configurations name the kit's files (``[[corner]] lib``).

The mean ``clk_core`` arrival that the SDC generator measured is within 6 ps
of the sign-off's ``clock_arrival`` figures: 4.021 ns at slow at the block
(sign-off 4.027), 1.862 ns in the tile (1.863). The latencies in the load
test, from ``report_clock_latency -include_internal_latency`` with the 5%
derates, macros' clock pins and the tiles' own latency included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, ns
     - Fast, ns
   * - ``clk_core`` at the block
     - 3.030 to 4.905
     - 1.320 to 2.287
   * - ``clk_ring`` at the block
     - 1.670 to 2.058
     - 0.732 to 0.929
   * - ``clk_core`` in the tile
     - 1.533 to 2.122
     - 0.642 to 0.905

Failures seen on bad input
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each was made on a scratch copy of a folder, outside ``build/``:

* the tile's LEF without antenna areas: ``make handoff`` stopped (above);
* the max-RC and min-RC SPEFs absent from the build folder: ``make handoff``
  stopped on ``build/prach_tile/prach_tile.slow.spef is missing``;
* both budgets of ``res_*`` taken out of ``prach_tile_func_slow.sdc``:
  ``check_setup`` listed 33 unconstrained endpoints and the check failed. With
  only the ``-max`` line taken out it passed, since OpenSTA counts an endpoint
  with a ``-min`` budget as constrained;
* ``bc_last`` renamed in the LEF: the KLayout step failed on a LEF pin without
  a label and a label without a LEF pin;
* a file missing, or changed after the manifest was written: the manifest step
  failed;
* ``source /opt/signoff/sdc.tcl`` put back into an SDC: the manifest step
  failed on an SDC that does not stand alone;
* the parasitics of one loaded net (``net1878``, behind ``rst_n``) taken out of
  the slow SPEF: the check failed on ``input1878/X``.

Not checked
-----------

* The Liberty files have no ``pg_pin`` groups. The tile's, written by OpenROAD
  from its database, carry ``VDD`` and ``VSS`` as plain input pins; the
  block's, written by OpenSTA from the netlist, carry none.
* The block's GDS reaches 0.24 um beyond the west and east edges on NWell and
  pSD, and TopMetal1 reaches 0.63 um below and 0.22 um above the outline. The
  LEF's obstructions cover the vertical overhang, not the NWell one.
* The block's GDS has no metal fill, and neither level's sign-off checked
  density.
* The hand-off does not time the tiles' paths inside the block flat. That is
  ``make check-flat``, which passes on the final layouts (README, section Flat
  timing of the stall and the broadcast).
* At this run no step checked the Liberty's clock-tree arcs, so the
  reversed ``clk_core`` arcs of the block's Liberty passed the load test.
  From commit 72cb4c1 the load test checks their order (section Release 1.0
  above), and since release 1.4 their figures against the latency at the
  sinks (section Clock tree path arcs against the latency at the sinks).
