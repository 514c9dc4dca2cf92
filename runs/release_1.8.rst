Release 1.8
===========

Release 1.8 of Grazer-PRACH mends the block's power grid, whose Metal5
straps came too close to the via stacks of the rails beside them. The RTL
is release 1.7's (``REVISION`` 0x0000_0107), and the tile is release 1.3's
with release 1.4's fill. The block keeps its outline, pins, ports, budgets,
floorplan and clock plan. Two settings of the block changed: the Metal5
straps' offset, and the post-route rounds no longer buffer. The resets run
of the testbench gains a step, and a project check measures the spaces
beside wide metal lines.

Metal5 beside the rails' via stacks
-----------------------------------

The block's Metal5 straps (1.6 um, every 37.8 um) were centred 10 um above
the die's corner, so 2.44 um above a rail and 1.34 um below the next one,
which is of the other net. Where a TopMetal1 strap of that other net
crosses, pdngen drops a via stack from the rail to TopMetal1, with a Metal5
pad 0.62 um tall on the rail. The pad's edge came 0.23 um from the strap's:

.. list-table::
   :header-rows: 1

   * - Shape (grid stage, x 85 to 100 um, y 875 to 886 um)
     - Net
     - Box (um)
   * - Metal5 strap
     - VDD
     - (51.70, 878.60) to (3,455.90, 880.20)
   * - Metal1 rail
     - VSS
     - (1.92, 880.52) to (3,465.60, 880.96)
   * - Metal5 pad of the rail's via stack
     - VSS
     - (89.635, 880.43) to (91.565, 881.05)
   * - TopMetal1 strap
     - VSS
     - (89.50, 3.56) to (91.70, 2,597.08)

M5.e asks 0.24 um beside a line wider than 0.39 um where the two run side
by side over more than 1 um, and both shapes are wider than that. The
kit's deck measures Mn.e as a separation between the metal and its own wide
part, and KLayout's separation check skips every shape that both layers
hold, so two wide shapes are never measured against each other. Sign-off's
``drc`` ran the deck and passed. On a test layout with a 1.6 um strap, a
pad 0.23 um from it and a narrow line 0.20 um from it, the deck
(``run_drc.py --table=metaln``) reported ``M5.b`` for the narrow line alone.

``scripts/wide_space.py`` (project checks document, section Spaces beside
wide lines) measured the block's grid stage with the settings of release
1.7, streamed with the cells' and macros' LEF shapes::

    FAIL grazer_prach M5.e: 1064 spaces under 0.24 um beside a line wider than 0.39 um over a run of more than 1.0 um at (2661.00, 10.92), (2736.60, 10.92), (2812.20, 10.92), (2887.80, 10.92), (2963.40, 10.92) and 1059 more

(90.60, 880.32), (166.20, 880.32) and (241.80, 880.32) um are among them.
Every other rule of Metal1 to Metal5 passed there. The straps are now
centred midway between two rails (9.45 um, then every 37.8 um), 0.78 um
from the pads of both rails, and the same stage gives no marker on any
layer.

Post-route rounds
-----------------

The first build with the new grid (from commit b3cb203) stopped in the
second post-route round::

    postroute_1_before: setup WNS 0.381 ns, TNS 0.000 ns, hold WNS 0.024 ns
    [INFO RSZ-0035] Found 24 fanout violations.
    [INFO RSZ-0038] Inserted 42 buffers in 27 nets.
    postroute_2_before: setup WNS -1.532 ns, TNS -9.098 ns, hold WNS 0.053 ns
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout19970/X' and net 'net19957' at grid (493200, 1659600): found route to 1 pins, expected 5

The round's ``repair_design`` holds the kit's default fanout limit of 8
(``set_max_fanout 1000`` on the design does not lift a library's limit),
and it counts the antenna diodes, which sign-off's fanout limit does not.
Nearly all of its 24 fanout repairs came from diodes. One of them put a
``sg13g2_buf_1`` (``fanout19970``) beside its driver in the seed
generator with five loads up to 800 um away on 0.37 pF of new wire (slew
2.33 ns), and the extraction after round 1 read ``seed_data[63]`` at
-1.532 ns. Round 2 then stopped while sizing that buffer. The block's
rounds now size drivers only (``postroute_repair_design 0``), as the
tile's have since release 1.3. The stages before it were not run again,
since nothing they read changed but this setting (their stamps were
written anew by hand).

Build
-----

The block was built with ``make LEVEL=grazer_prach THREADS=8 gdsfill`` in
the development tree at commit 271351b (then its ECO stage at a0599ca,
below), after ``make LEVEL=prach_tile
THREADS=4 gdsfill abstract`` from a clean ``build/`` at a4a8430 (the tile's
RTL and scripts are unchanged since). Global routing ended with no overflow
and the detailed router with no violation. The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.7
     - Release 1.8
   * - After the clock tree
     - +0.004 ns (hold +0.032 ns)
     - -0.047 ns (hold +0.032 ns)
   * - Global route
     - -0.083 ns (hold -0.059 ns)
     - +0.004 ns (hold -0.015 ns), no overflow
   * - Before the post-route rounds
     - +0.495 ns
     - +0.381 ns (hold +0.024 ns)
   * - Before round 2
     - -0.652 ns
     - +0.611 ns (hold +0.053 ns)
   * - After the post-route rounds
     - +0.063 ns (hold +0.052 ns)
     - +0.611 ns (hold +0.055 ns)
   * - Final, after the ECO stage
     - +0.063 ns (hold +0.052 ns)
     - +0.610 ns (hold +0.056 ns)

Without the buffering, two loads of one tile output broke the slew limit
at slow. The first sign-off run of this build (at 271351b) passed 27 checks, from
``lock`` to ``lvs``, and read::

    FAIL  electrical   17 of 19 items passed, 440 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _12781_/B_N 2.803 ns (at most 2.507), _13930_/B 2.792 ns (at most 2.507)

Both are loads of ``res_data[73]``, driven by ``u_tile2/res_data[9]`` with
0.43 pF of wire over about 1.3 mm. A tile output can't be sized, so the
capacitance ECO stage (``flow/cap_eco.tcl``) now also buffers a tile output
whose net has a load past its slew limit, with the same ``sg13g2_buf_4``
beside the pin. Its first trial left one net and two pins over the antenna
ratio, since the buffer has less diffusion than the tile output it
replaces as the driver, so the stage now repairs antennas as the
post-route rounds do, and fails if any is left. The stage ran by hand on a
copy of the build, with the commands and settings of the make stage, and
its results were copied back, since the sign-off run above was still
reading the build. That run's ``drc`` was then stopped before it ended.
The ECO stage buffered ``u_tile2/res_data[9]``, inserted 8 diodes, and
left no antenna violation; the final stage read setup +0.610 ns and hold
+0.056 ns.

Tests
-----

A core reset in the middle of a job, followed by a preamble whose first job
is antenna 0's, had no test. Every core reset of the resets run came
between jobs, or before a preamble with antenna 1 first and ahead, whose
first job is a switch that makes the seeds again. So the feeder's
``next_pass`` could lose its reset value unseen: the seeds made after the
reset were then those of the pass that was next before it. The run now
ends with a ``CTRL`` write, 76 pairs of a preamble (antenna 0's segment 0
and 12 pairs more, which puts the reset near pass 18 of antenna 0's first
job), ``rst_core_n`` for 8 cycles and a whole preamble in the default
order. On a copy of the feeder without that reset value (in a scratch
build)::

    BENCH FAIL 3320971000 bin 0 of preamble: got antenna 0 index 0 data 0107f824004f637a, expected antenna 0 index 0 data 00d6ebc0001efd00
    BENCH FAIL 3320980000 bin 1 of preamble: got antenna 0 index 1 data 000e95bf005aa789, expected antenna 0 index 1 data ffceedd80032791c
    ...
    BENCH FAIL 23 errors

with seed 4, and 23 errors with seeds 11 and 23 too (bins 0 to 22 of
antenna 0, the first pass's). On the release 1.7 RTL all three pass. The
run now takes 402,490 cycles (292,734 before) and has the long watchdog.
With the new step, ``signoff run signoff/grazer_prach.toml --only
lock,design,bench,coverage -j 6`` passed (coverage 99.38% of lines and
98.16% of branches, as before), and ``--only mutants -j 3`` passed with 28
of 30 and 19 of 20 in control, release 1.7's survivors.

Sign-off
--------

The block's sign-off (``signoff run signoff/grazer_prach.toml --record -j
12``) on the ECO'd build ended in::

    SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

and the tile's (``-j 6``, on the tile rebuilt from a clean ``build/``) in::

    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

with release 1.3's tile figures (setup +0.257 ns, hold +0.043 ns, 25.419
mW). The block's ``drc`` is open on the eight density rows of
``signoff/pending`` only, as in releases 1.4 to 1.7, and ``electrical``
passes with the slew ECO. The block's figures, recorded in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Setup, slow, max RC
     - +0.063 ns
     - +0.610 ns
   * - Hold, fast, min RC
     - +0.052 ns
     - +0.056 ns
   * - Power at typical, workload
     - 179.50 mW
     - 179.45 mW
   * - Cell area
     - 725,978 um2
     - 724,428 um2
   * - Wire
     - 2.796 m
     - 2.780 m
   * - Static drop, VDD and VSS
     - 0.066%
     - 0.066% and 0.066%
   * - Port registers against the mean, slow
     - 0.109 ns
     - 0.140 ns
   * - Coverage, lines and branches
     - 99.38% and 98.16%
     - 99.38% and 98.16%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The project's checks, each run on its own on the release 1.8 layouts:
``make check-wide-space`` (no marker on either level), ``check-flat``
(setup +0.257 ns at slow, where the tile's own paths lead, hold +0.056 ns
at fast, tile clock offsets -0.053 to +0.131 ns), scan, gds, fill, both
floorplan checks, spares (696 in 58 clusters, 1.91% of the placed cells,
within 135.2 um) and ``check-ir`` (0.140% together) passed, and ``make
handoff handoff-check`` passed. The four-state simulation reads only the
RTL and passed on this build before the ECO. The register clock spread was
not read for this build. A clean ``make signoff`` of commit a0599ca has not
been run.
