Setup cost of the tile's spare cells
====================================

Release 1.1 added the ``spares`` stage after global placement. In the tile it
drops 49 clusters of 12 spare cells on a 7 x 7 grid, each of their 28 inputs
on an ``sg13g2_tielo`` of its own (588 spares and 1,372 ties, 18,670 um2),
and detailed placement then legalizes them among the logic. The tile's setup
slack at sign-off fell from +0.197 ns in release 1.0 to +0.102 ns in 1.1. To
see how much of that the spares cause, we rebuilt the tile to global route
without the spare stage and compared it with the release 1.1 build at the
same stages, on the same four threads.

Runs
----

The trial is ``make BUILD=<trial folder> LEVEL=prach_tile THREADS=4 SPARES=0
groute`` on commit a1cfad9, from 11:41 to 11:46 UTC on 27 December 2026.
``SPARES=0`` makes ``5_spares.odb`` a copy of ``5_place.odb``, so the detail
stage starts from the global placement as it did before release 1.1. The
trial folder was seeded with a copy of the release 1.1 tile (commit f97003e).
Its stamps hold the build folder's path, so floorplan, scan, grid and place
ran again there, in 20 s, and gave databases byte-identical to the release's.
Only ``6_detail``, ``7_cts`` and ``8_groute`` differ. A first run of the same
content from 11:03 to 11:08 UTC gave the same three databases byte for byte.
The reference is the release 1.1 build of f97003e itself.

Both builds were read on commit d903a7c, from 11:46 to 11:57 UTC:

* ``scripts/stage_timing.tcl`` opens a checkpoint as the flow does (slow and
  fast corners, the flow's SDC and wire RC), with placement parasitics at
  ``6_detail`` and ``7_cts`` and global-route parasitics at ``8_groute``. It
  writes the WNS and TNS, the endpoints near the limit, cells and area by
  kind, the nets' HPWL, how far cells moved since global placement, their
  Manhattan distance to the nearest site of the spare grid, the worst paths
  cell by cell and ``report_checks -path_delay max -group_path_count 5
  -format full_clock_expanded -fields {slew capacitance fanout}``.
* ``scripts/stage_trace.tcl`` runs the detail, CTS and global-route stage
  scripts again on copies of both builds and prints the WNS each time the
  stage estimates parasitics, and once more when global routing ends. All six
  checkpoints it wrote are byte-identical to the builds', so the readings
  changed nothing.

The commands, with the six endpoints of the second table below as ``TO``::

    LEVEL=prach_tile THREADS=4 BUILD_DIR=$BUILD/prach_tile DB=8_groute PREVIOUS=7_cts \
      PARASITICS=global_routing OUT=groute.txt TO="$ENDPOINTS" \
      openroad -no_init -no_splash -exit -threads 4 scripts/stage_timing.tcl
    LEVEL=prach_tile THREADS=4 BUILD_DIR=$COPY/prach_tile STAGE=groute TO="$ENDPOINTS" \
      openroad -no_init -no_splash -exit -threads 4 scripts/stage_trace.tcl

The WNS that ``stage_timing.tcl`` reads matches each stage's own report in
both builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Without spares
   * - Setup WNS at detail / CTS / global route (ns)
     - +0.117 / +0.025 / +0.051
     - +0.119 / +0.029 / +0.075
   * - Hold WNS at detail / CTS / global route (ns)
     - +0.091 / +0.068 / +0.061
     - +0.091 / +0.068 / +0.060
   * - Global route, setup WNS after routing, before repair (ns)
     - -0.835
     - -0.817
   * - Global route, after setup repair (ns)
     - +0.104
     - +0.100
   * - Global route, after hold repair, legalization and incremental routing (ns)
     - +0.051
     - +0.075
   * - Setup endpoints at global route below 0.10 / 0.15 / 0.20 / 0.30 ns
     - 6 / 40 / 58 / 124
     - 7 / 37 / 56 / 117
   * - Mean slack of the 100 worst endpoints at global route (ns)
     - +0.176
     - +0.182
   * - Cells, cell area, utilization of the rows at global route
     - 34,628, 447,302 um2, 66.67%
     - 32,664, 428,536 um2, 63.87%
   * - Spares and their ties
     - 588 and 1,372, 8,713 and 9,957 um2
     - none
   * - Repair buffers, clock tree cells, hold buffers at global route
     - 2,453, 722, 4
     - 2,443, 722, 4
   * - Setup repair at global route (removed, resized, inserted buffers)
     - 13, 363, 104
     - 11, 352, 96
   * - First legalization at detail: total and largest move, HPWL growth
     - 122,535 um, 26.8 um, 13%
     - 87,563 um, 13.3 um, 9%
   * - Legalization after repair at global route: total and largest move
     - 1,901 um, 14.3 um
     - 1,403 um, 14.3 um
   * - Moves since global placement at global route, cells within 20 um of a spare site: mean, 95%
     - 3.89 um, 10.19 um
     - 2.94 um, 6.48 um
   * - The same for all other cells
     - 3.32 um, 6.97 um
     - 3.17 um, 6.41 um
   * - Nets' HPWL at global route, spare nets left out
     - 990,606 um
     - 981,229 um

The clock tree and the repairs came out alike. Both trees have 722 cells,
and hold WNS differs by 1 ps at most. Setup repair reached its 0.1 ns margin
in both at the detail and global-route stages, with about the same number of
moves. The crowding shows in the legalizer instead. Most legalizations moved
cells about a third further with the spares (122,535 against 87,563 um at the
first one), and the cells near a cluster moved a third further on average
than without them. In the detail and CTS stages this costs only 2 to 4 ps,
because setup repair comes after the legalization there and makes it up.

At global route the order is the other way round. The repair's new buffers
and upsized cells are legalized after the setup repair, and the tile flow
repairs setup no more after that. That one step cost 0.053 ns of WNS with the
spares and 0.025 ns without, which is the whole 0.024 ns difference at global
route. Antenna repair after it left the WNS as it was in both builds. The
step's cost per endpoint, from ``stage_trace.tcl``:

.. list-table::
   :header-rows: 1

   * - Endpoint (setup slack, ns)
     - Release 1.1, after repair, after the step
     - Without spares, after repair, after the step
   * - ``gen_lane[1].u_lane.rotation_xv_low[15]``
     - +0.124, +0.051
     - +0.119, +0.084
   * - ``gen_lane[1].u_lane.rotation_xv_low[20]``
     - +0.123, +0.054
     - +0.117, +0.081
   * - ``gen_lane[0].u_lane.partial_b_low[17]``
     - +0.105, +0.068
     - +0.108, +0.092
   * - ``gen_lane[0].u_lane.rotation_xu_low[16]``
     - +0.143, +0.099
     - +0.101, +0.075
   * - ``gen_lane[1].u_lane.partial_g_low[19]``
     - +0.109, +0.109
     - +0.100, +0.076 (after antenna repair)
   * - ``gen_lane[0].u_lane.rotation_xv_low[20]``
     - +0.107, +0.108
     - +0.134, +0.134

The worst paths
---------------

In release 1.1 the worst path at global route runs from
``gen_lane[1].u_lane.active_imag[3]`` to ``gen_lane[1].u_lane.rotation_xv_low[15]``
(+0.051 ns). Its cone passes through the spare cluster ``6_2``, whose site is
at (775.7, 291.3) um. Six of its 36 cells lie within 20 um of that site, the
nearest being the repair's ``rebuffer6135`` at 5.5 um, and nine cells moved in
the global-route stage, 14.6 um in all. ``_57349_`` had already moved 19.4 um
from its global placement, the largest move on the path. From the report::

                   0.101    0.009    1.833 ^ gen_lane[1].u_lane.active_imag[3]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     1    0.007    0.099    0.151    5.781 v _57349_/Y (sg13g2_inv_1)
     3    0.016    0.143    0.149    5.931 ^ _57350_/Y (sg13g2_nand3_1)
     1    0.007    0.059    0.166    6.097 ^ rebuffer6135/X (sg13g2_buf_1)
                                     9.214   data arrival time
                   0.057    0.001    9.914 ^ gen_lane[1].u_lane.rotation_xv_low[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                           -0.443    9.265   library setup time
                                     0.051   slack (MET)

Without the spares the worst path runs from
``gen_lane[0].u_lane.active_real[1]`` to ``gen_lane[0].u_lane.rotation_xu_low[16]``
(+0.075 ns, +0.099 ns in release 1.1). It lies 27 um or more from every spare
site. The path to ``gen_lane[1].u_lane.rotation_xv_low[15]`` starts at
``active_imag[0]`` there and ends at +0.084 ns, with its required time at
9.257 ns against 9.265 ns with the spares. So the capture clock is not the
cause. The spares cost the path 0.041 ns of data arrival (9.214 against
9.173 ns), the launch clock 4 ps of it (1.833 against 1.829 ns).

The endpoints swing both ways by up to 0.03 ns between the builds. Over the
100 worst, the spares cost 6 ps on average. The WNS falls by more because the
step after repair cost most on lane 1's rotation cone, which runs through
cluster ``6_2``. Passing a cluster does not cost slack by itself, though. The
path to ``gen_lane[0].u_lane.rotation_xv_low[20]``, sign-off's worst endpoint
in both releases, runs over the site of another cluster and lost nothing in
that step. It was already 0.027 ns below the trial's after repair.

What the trial does not show
----------------------------

The trial explains 0.024 ns of the 0.095 ns lost at sign-off. In the flow's
own final figures (the run table) the tile went from +0.478 ns in release 1.0
to +0.387 ns in release 1.1, so most of the loss appears after global route,
in detailed routing, antenna repair and extraction, which the trial did not
run. Neither the no-spare tile's detailed route nor its sign-off timing was
run, and we did not compare the trial's databases with release 1.0's. At global route the
trial has 32,664 cells and 428,536 um2, which is release 1.0's final count
(32,668 cells, 428,558 um2) less about four antenna diodes. The block was not
rebuilt.
