Tile setup recovery for release 1.3
===================================

Release 1.1 left the tile at +0.102 ns of setup slack at sign-off (slow
corner, max RC), against +0.197 ns in release 1.0, while the flow's own final
report read +0.387 ns. Release 1.3 builds the tile again at the same RTL,
outline, pins, grid and clock plan, and aims at sign-off's figures of release
1.0 for setup without giving up release 1.2's hold, cell area or power:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Aim
   * - Setup WNS at slow
     - +0.102 ns
     - at least +0.197 ns
   * - Hold WNS at fast
     - +0.030 ns
     - at least +0.030 ns
   * - Cell area
     - 447,389 um2
     - at most 447,389 um2
   * - Power at typical on the workload
     - 25.48 mW
     - at most 25.48 mW

Cause
-----

The flow was repairing against the wrong figures. ``runs/flow_signoff_timing.rst``
splits the difference between the flow's final report and sign-off endpoint
by endpoint: on the tile all of it is the RC corner, since the final stage
read the nominal SPEF at both corners. The earlier stages estimated their
parasitics at nominal capacitance too, with 2 ohm cuts against the LEF's 20.
Release 1.2's tile reached +0.051 ns at global route on those estimates, which
came to +0.102 ns at sign-off, and nothing after global route looked at setup
again: the tile had no post-route repair, and its global-route stage repaired
setup before the antenna diodes' legalization and not after it.

Fixes, in the order they were tried
-----------------------------------

* The final stage times each corner with its own SPEF, in a session of its
  own that reads the SDC after the parasitics (``flow/final_timing.tcl``).
  On the release 1.2 tile this reads +0.102 ns, sign-off's figure, in place
  of +0.387 ns.
* The estimates scale capacitance per corner (1.12 slow, 0.88 fast) and set
  every cut to its LEF resistance (``flow/common.tcl``).
* At global route, setup is repaired again by sizing after the diodes'
  legalization (``late_setup_margin``).
* The tile gets the block's post-route round on extracted parasitics,
  without its ``repair_design`` step, with setup repaired by sizing alone.
* The margins before routing take the estimates' pessimism into account.

Trials
------

Every trial ran the stage scripts on four threads on copies of the
checkpoints named, read at the end by the final stage's timing (slow corner
with the 1.12 SPEF, fast with the 0.88 SPEF, as sign-off reads them). Trials
T1 to T3 started from release 1.2's ``6_detail.odb`` (the detail stage of
release 1.1's flow); D1, D2 and R3 are full builds from the RTL, D1 and R3
from clean clones as release runs. Power is sign-off's ``power`` check alone
(``signoff run signoff/prach_tile.toml --only power``) on each trial's
layout, at typical on the workload; D2's figures are those of its full
sign-off run. T1 to R3 ran on 27 December 2026 between 18:50 and 21:48 UTC,
T9 to T12 after the first 1.3 build (commit 517f4eb), up to 01:37 UTC on 28
December, and T13a to T13c on 28 December between 01:57 and 02:45 UTC, T13's
power from ``--only parasitics,power,lvs,slack,electrical``. The table's
final setup and hold of T9 to T13 are sign-off's, which lay within 1 ps of
the flow's final report on every one of them (T13b: flow +0.217, sign-off
+0.2179 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route: setup WNS (estimate), area
     - Extracted before post-route
     - Final: setup / hold WNS, cell area
   * - Release 1.2
     - as released
     - +0.051 ns (nominal estimate), 447,302 um2
     - (no post-route round)
     - +0.102 / +0.030 ns, 447,389 um2 (sign-off)
   * - T1
     - scaled estimates, margins 0.1 at global route and after the diodes, post-route round with ``repair_design``, margin 0.2
     - +0.103 ns, 448,480 um2
     - +0.456 / +0.049 ns
     - -0.568 / +0.046 ns, 448,848 um2
   * - T2
     - as T1, margins 0.0, no ``repair_design`` after routing, margin 0.25
     - +0.003 ns, 447,921 um2
     - +0.353 / +0.054 ns
     - +0.373 / +0.054 ns, 448,226 um2
   * - T3
     - as T2, with ``repair_timing -recover_power 100 -setup_margin 0.3`` after the post-route repair
     - as T2
     - as T2
     - +0.097 / +0.044 ns, 446,972 um2
   * - D1
     - full build, margins 0.1 at the detail stage, -0.15 at the tree, at global route and after the diodes
     - stopped in global route (GRT-0229)
     -
     -
   * - D2 (first 1.3 build)
     - as D1 with -0.1 at the detail stage
     - -0.142 ns, 447,596 um2
     - +0.197 / +0.054 ns
     - +0.269 / +0.046 ns, 447,906 um2, 25.552 mW
   * - T5
     - from D2's ``7_cts``: -0.2 at global route and after the diodes, post-route margin 0.22, no data-slew sizing after routing
     - -0.223 ns, 447,433 um2
     - +0.196 / +0.050 ns
     - +0.265 / +0.053 ns, 447,500 um2, 25.536 mW
   * - T6
     - as T5 with -0.3 and post-route margin 0.21
     - -0.326 ns, 447,110 um2
     - +0.076 / +0.051 ns
     - +0.150 / +0.043 ns, 447,166 um2, 25.518 mW
   * - T7a
     - as T5 from D2's ``5_spares``, with ``sg13g2_sdfrbpq_2`` not used
     - -0.198 ns, 447,573 um2
     - +0.242 / +0.053 ns
     - +0.242 / +0.050 ns, 447,627 um2, 25.553 mW
   * - R3
     - full build of commit 4537304: as T5 with -0.25
     - -0.249 ns, 447,231 um2
     - +0.048 / +0.052 ns
     - +0.140 / +0.043 ns, 447,284 um2 (stopped after the tile)
   * - T9 (after the first build)
     - release 1.3's settings from its ``5_place.odb``, with one tie for each spare cell instead of each input (588 ties, not 1,372)
     - -0.154 ns, 441,632 um2
     - +0.235 / +0.065 ns
     - +0.286 / +0.050 ns, 441,935 um2, 25.504 mW
   * - T10 (after the first build)
     - T9 from its ``10_antenna.odb``, with the flops that repair sized up sized down again at the post-route round where the worst slack stays at 0.25 ns
     - as T9
     - as T9
     - +0.194 / +0.047 ns, 441,808 um2, 25.498 mW
   * - T11 (after the first build)
     - T9 from its ``5_spares.odb``, with every setup repair told to keep buffers (``-skip_buffer_removal``)
     - -0.150 ns, 442,888 um2
     - +0.208 / +0.055 ns
     - +0.256 / +0.049 ns, 443,173 um2, 25.551 mW
   * - T12 (after the first build)
     - T9 from its ``7_cts.odb``, with -0.2 at global route and after the diodes and a post-route margin of 0.22 ns
     - -0.200 ns, 441,485 um2
     - +0.161 / +0.056 ns
     - +0.237 / +0.043 ns, 441,761 um2, 25.494 mW
   * - T13a (release 1.3)
     - T12 from its ``7_cts.odb``, with combinational cells sized down at global route where their estimated slack is at least 0.25 ns (``flow/downsize.tcl``)
     - -0.200 ns, 440,075 um2 (498 cells sized down)
     - +0.174 / +0.058 ns
     - +0.257 / +0.043 ns, 440,075 um2, 25.419 mW
   * - T13b
     - as T13a at 0.1 ns
     - -0.200 ns, 438,410 um2 (948 cells)
     - +0.165 / +0.058 ns
     - +0.218 / +0.044 ns, 438,410 um2, 25.339 mW
   * - T13c
     - as T13a at 0.0 ns
     - -0.474 ns, 436,895 um2 (1,363 cells)
     - +0.173 / +0.057 ns
     - +0.247 / +0.042 ns, 436,895 um2, 25.261 mW

T1 lost 1.0 ns in its post-route round. Its ``repair_design`` step found four
fanout violations, which the antenna diodes cause (sign-off does not count
them), and put a buffer on each net; once those nets were routed and
extracted, one buffer (``fanout6241``, ``sg13g2_buf_1``) drove 8 loads and
0.183 pF with a 1.15 ns slew and cost 0.93 ns::

     8    0.183    1.154    0.930    3.525 ^ fanout6241/X (sg13g2_buf_1)

The tile's round now leaves ``repair_design`` out (``postroute_repair_design``).

T3 tried OpenROAD's power recovery after the post-route repair. It ignored
its margin: ``-setup_margin 0.3``, ``-setup_margin 0.5`` and
``-slack_margin 0.3`` all took the worst slack from +0.353 to +0.176 ns
before any rerouting (540 cells resized, -0.3% area), +0.097 ns once routed.
At 50% of paths it saved 150 um2 and left +0.202 ns, at 20% nothing. A setup
repair straight after it stopped in RSZ-0074 (no tree from the global routes
of a resized driver). Power recovery is not used.

Estimates against extraction
----------------------------

On T1's ``8_groute.odb``, three versions of the estimate against the
extraction of the same routes after detailed routing (slack in ns, slow
corner):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS
     - ``gen_lane[0].u_lane.rotation_xv_low[20]``
     - ``gen_lane[1].u_lane.partial_d_low[19]``
   * - Estimate, nominal capacitance, 2 ohm cuts (release 1.2)
     - +0.390
     - +0.390
     - +0.438
   * - Estimate, capacitance times 1.12, 2 ohm cuts
     - +0.120
     - +0.129
     - +0.132
   * - Estimate, capacitance times 1.12, LEF cuts (20 ohm)
     - +0.103
     - +0.119
     - +0.108
   * - Extraction after detailed routing, times 1.12
     - +0.456
     - +0.658
     - +0.675

The corner scaling costs 0.27 ns of estimated slack and the cut resistance
0.02 ns; the scaled estimate then reads the tile 0.35 ns worse than its
extraction (T2: +0.003 against +0.353 ns; D2: -0.142 against +0.197 ns). We
do not model that difference in the estimates, which come from global-route
guides and the kit's per-layer correlation values. It goes into the margins
instead: -0.15 ns before routing stands for about +0.2 ns extracted, and the
post-route round, which times extracted parasitics as sign-off does, repairs
to 0.25 ns.

The first 1.3 build (D2)
------------------------

D2 is the tile of the first build of release 1.3 (commit 517f4eb; its
clean-clone release run repeated D2 byte for byte), since superseded. It meets the setup and hold aims, +0.269 and
+0.046 ns at sign-off, where the flow's final report reads +0.269 and +0.046
ns. It misses the area aim by 517 um2 (0.12%) and the power aim by 0.07 mW
(0.27%). The power is not in the logic, whose share is level with release
1.2 (10.904 against 10.905 mW), but in the registers (8.076 against 8.026 mW)
and the clock tree (6.573 against 6.553 mW). Repair sized 65 more flops up to
``sg13g2_sdfrbpq_2`` (77 against 12), and the tree, built on a slightly
different placement, has eight more ``sg13g2_buf_16``. The flops' own drive
is not the cost: T7a kept them at drive 1, and the buffers that took their
loads cost as much in the logic (10.963 mW), and T10 (below) sized 70 of them
down again for 0.005 mW. Nor is it the flops' input slews: at typical, with
sign-off's parasitics, their clock pins see 36.8 ps on average in release
1.2 and 36.9 ps in 1.3, their data pins 138 and 134 ps (an OpenROAD session
on each sign-off run's database and SPEF).

Sign-off's own power report per instance (``power/instances.tsv`` of both
sign-off runs) places it. Over the 1,970 flops, internal power rose by
0.005 mW and switching power by 0.045 mW, and the flops that went from drive
1 to drive 2 account for 0.050 mW of the 0.050 (for example
``gen_lane[0].u_lane.operand_twiddle[15]``, +4.6 uW). A flop's switching
power is that of its output net, so the extra power is in heavier loads on
those outputs, at the start of the paths that setup repair worked on. In the
final netlists, ``gen_lane[0].u_lane.operand_twiddle[15]`` drives one
``sg13g2_buf_2`` in release 1.2 and an ``sg13g2_inv_8``, three
``sg13g2_buf_1`` and an antenna diode in 1.3: repair took the buffer out and
hung the fanout on the flop, which it then sized up. The other flops were
not read one by one.
Sizing the flops back down (T10) leaves the loads, hence its 0.005 mW.

Setup against area is not smooth in the margin at global route: -0.2 gave
+0.265 ns, -0.25 gave +0.140 ns and -0.3 +0.150 ns, since the repair at
global route stops on different paths and the post-route round, by sizing
alone, lifts the worst by only 0.07 to 0.09 ns. No trial met all four aims.
T5 came nearest (setup and hold met, 111 um2 and 0.056 mW over), but it was a
trial from D2's clock tree and was not built as a release. The first build
kept D2 and listed the area and power as missed.

After the first build: shared ties
----------------------------------

T9 to T12 ran after the first build, on the same machine, while the extra DRC
decks of the block ran beside them. T9 gives each spare cell one tie, which
all of the cell's inputs share (2 to 6 pins a net), with the nets still named
apart from the cells. Sign-off's extraction read every one of the 588 tie
nets whole (``signoff run signoff/prach_tile.toml --only
parasitics,power,lvs,slack,electrical``: all five passed; setup +0.2865 ns,
hold +0.0504 ns, power 25.504 mW), and LVS passed. The 784 ties fewer took
5,971 um2 off the tile, so its cell area came to 441,935 um2, 5,454 um2 under
the aim, while setup rose to +0.286 ns. Power came down by 0.048 mW but stayed
0.020 mW over the aim, all of it still in the registers (8.067 against
8.026 mW) and the clock (6.564 against 6.553 mW). The spare check fails on
T9, as it must: it matches the ties to the inputs one to one, and would have
to match them by cell. A metal-only change can still cut any one input from
its cell's shared tie by taking that pin off the net.

T10 took T9's routed tile through the post-route round again with one step
added: each ``sg13g2_sdfrbpq_2`` was set back to drive 1 and kept so where the
worst slack at both corners stayed at the margins (0.25 and 0.05 ns). 70 of
the 78 went back. Once their nets were routed again the tile read +0.194 ns,
below the setup aim, and power fell by 0.005 mW only (registers 8.061 against
8.067 mW): the drive of the flops was not the cost, the loads on their
outputs are (section The first 1.3 build).

T11 kept the buffers that repair had taken off the flops' outputs. The
registers' power came back to release 1.2's (8.024 against 8.026 mW), but
the logic's rose by as much (10.960 against 10.873 mW in T9), so the total
(25.551 mW) was no better. On this tile the setup slack above release 1.2's
costs power wherever repair puts it: about 0.05 to 0.07 mW for +0.15 to
+0.18 ns. T12 took T9 with the margins of T5, for less setup repair: +0.237
ns, 441,761 um2 and 25.494 mW, the nearest of all to the four aims, with
power 0.010 mW (0.04%) over.

None of T9 to T12 went into a release as it stood; the shared ties and T12's
margins went into release 1.3 with T13a's step below.

Sizing down for power (T13)
---------------------------

Every trial up to T12 put the setup slack above release 1.2's where repair
wanted it and paid for it in power, and none took any back. The logic that
synthesis mapped at drive 2 (1,369 ``sg13g2_nand2_2``, 267 ``sg13g2_nor2_2``,
160 ``sg13g2_a21oi_2`` and others) stays at drive 2 whatever its slack: on
T12's final tile, with the slow SPEF, 1,642 combinational cells above drive 1
had at least 0.5 ns of setup slack (an OpenSTA session on T12's netlist and
SPEF). Smaller cells draw less internal power and load their drivers less.

OpenROAD's own power recovery ignored its margin in T3, so the flow sizes
down by a script of its own, ``flow/downsize.tcl``, at the end of the
global-route stage, where every net is routed afterwards by the detailed
router and no wire has to be taken up. It takes the combinational cells above
the smallest drive of their function, leaving out clock network cells,
registers, clock gates, dont_touch cells and spares, whose estimated setup
slack is at least ``groute_downsize_slack``, most slack first. Each cell's
slack is read again just before it is changed, and the parasitics of the
changed nets are estimated again after every 20 cells: a first version that
estimated only at the end read a worst slack of -5.5 ns in between, against
-0.20 ns, the figure before, once estimated (on T12's ``8_groute.odb``). A
cell whose output then slews past 0.4 ns goes back to its drive, as does
one whose smaller drive breaks a slew or capacitance limit (none did).

T13a to T13c ran from T12's clock tree with thresholds of 0.25, 0.1 and 0.0
ns on the estimate (which reads the tile about 0.35 ns worse than its
extraction) and T12's settings otherwise; each was judged by sign-off's
parasitics, electrical, LVS, slack and power checks (all passed). Power fell
with the threshold, by 0.075, 0.155 and 0.233 mW from T12, almost all in the
logic (at 0.25 ns: ``nand2`` cells 0.022 mW, inverters 0.012, ``xnor2`` 0.011,
whose drivers carry less load), while the registers and the clock tree stayed
where T12 had them. Setup came out at +0.257, +0.218 and +0.247 ns: the
post-route round starts from about the same extracted slack in all three
(+0.165 to +0.174 ns), although T13c's estimate at global route fell to
-0.474 ns. T13a keeps the most setup slack, leaves the global-route estimate
at its repair margin, and meets all four aims, so release 1.3 takes it
(``groute_downsize_slack`` 0.25). T13c would save 0.16 mW more and 3,180 um2
but was not built as a release; at -0.474 ns after global route it started
detailed routing further from met than the flow's practice allows.

Result
------

Release 1.3 (commit 0785f0c) takes the shared ties of T9, the margins of T12
and the sizing down of T13a. Its clean-clone release run repeated T13a's
final tile byte for byte, and sign-off read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Aim
     - Release 1.3
   * - Setup WNS at slow
     - +0.102 ns
     - at least +0.197 ns
     - +0.257 ns (flow +0.257), met
   * - Hold WNS at fast
     - +0.030 ns
     - at least +0.030 ns
     - +0.043 ns (flow +0.043), met
   * - Cell area
     - 447,389 um2
     - at most 447,389 um2
     - 440,075 um2, met
   * - Power at typical on the workload
     - 25.484 mW (clock 6.553, registers 8.026, logic 10.905)
     - at most 25.484 mW
     - 25.419 mW (6.562, 8.072, 10.786), met

All four aims are met, none by losing another. The registers still draw
0.046 mW more than in release 1.2 (79 flops at drive 2 against 12), and the
logic 0.119 mW less. The outline, pins and pin order, ports, grid and clock
plan are as in release 1.2, and the block was built on this tile's views
(``runs/release_1.3.rst``).

Not changed
-----------

* The block's ties. Each of the block's 1,260 spare inputs keeps a tie of
  its own; the block has no area or power aim of its own in this release.
* The spare grid. Lane 1's rotation cone runs through cluster 6_2; the
  cluster stays where the grid puts it, since every register must stay within
  100 um of a spare of each kind.
* The RTL. No change of structure was needed for setup.
