Release 1.9
===========

Release 1.9 of Grazer-PRACH mends the feeder, which began the standby seed
read too early when the first read of a job's second-to-last pass was held.
``REVISION`` reads 0x0000_0109. The tile is release 1.3's with release
1.4's fill, and the block keeps release 1.8's outline, pins, ports,
budgets, floorplan, grid, clock plan and flow settings. The block is laid
out again from the new RTL.

Held first read of the second-to-last pass
------------------------------------------

With ``STALL_TEST`` at position 0, length 0 and no sweep (one stall cycle
at the first read of every pass), a core reset and one preamble of both
antennas in step and on their grid, ``SEG_MAX`` read 4,564 on the release
1.7 RTL, where the interface document gives 4,550 to 4,552. The excess was
segment 0's, the first after the reset. Lengths 1, 2 and 3 gave 12, 10 and
8 cycles over 4,480 + 70 × (``length`` + 1).

The feeder asked for a standby read for the whole of the last two passes of
a job, so also in the cycles in which the second-to-last pass's first read
was held. In those cycles the choice of the next job is not yet taken and
the seeds that are ready are that pass's own, so the seed generator began
a 29-cycle standby read of the old choice's other candidate (with the store
empty, the check against the segment it holds did not stop it). The last
pass's seeds, due from that pass's first read, started only after it, and
the last pass waited about 7 cycles for them. The standby read of the real
other candidate then ran at the last pass's own held first read, and the
next job's first pass waited about 7 cycles more. Any hold of that first
read opened the same window: a ``STALL_TEST`` hit at sample 0, a wait for
the output or a full queue.

In ``rtl/feeder.sv`` the window now opens in the second-to-last pass only
once its first read is made, and, as before, for the whole last pass and
whenever the next pass is a job's first. The specification's section Seeds
says so.

Tests
-----

The new bench run ``standby`` (seed 6) runs the input above for the
length field 0 to 3, each case after its own core reset, checks every bin
and holds ``SEG_MAX`` to 4,480 + 70 × (``length`` + 1) plus at most two
switch cycles, with the overrun flag at 0. On a scratch build with the
release 1.7 feeder (commit 4317cda) and the new ring station, all four
cases failed, and seeds 10, 11 and 13 gave the same values::

    BENCH FAIL ... length field 0: SEG_MAX 4564 with overrun 0, expected 4550 to 4552 with no overrun

.. list-table::
   :header-rows: 1

   * - Length field
     - Expected
     - Release 1.7 feeder
     - Release 1.9 feeder
   * - 0
     - 4,550 to 4,552
     - 4,564
     - 4,550
   * - 1
     - 4,620 to 4,622
     - 4,632
     - 4,620
   * - 2
     - 4,690 to 4,692
     - 4,700
     - 4,690
   * - 3
     - 4,760 to 4,762
     - 4,768
     - 4,760

A monitor in that scratch build put all of the excess in segment 0, the
first after the reset. The run takes 430,011 cycles, so it has the long
watchdog, and about 20 s inside sign-off at ``-j 8``. Every other run of
the bench is unchanged and passes on the new RTL.

The same fault shows with ``sweep`` set, where the position reaches 0 in a
second-to-last pass after a swap (antenna 0 ahead by 63 or 64, beats up to
35 cycles off their grid). The jitter run's stall case draws its position
and sweep from the seed, and seed 8 passed on the release 1.7 RTL. After
the release build, the jitter run was run with seeds 1 to 12 on scratch
builds of both feeders. Only seed 9 (position 1, sweep on) failed on the
release 1.7 feeder::

    BENCH FAIL 1554662000 jitter with stalls: SEG_MAX 000011ce with antenna 0 ahead by 63, expected 4550 to 4552 and no overrun
    BENCH FAIL 1933622000 jitter with stalls: SEG_MAX 000011ce with antenna 0 ahead by 63 and then 64, expected 4550 to 4552 and no overrun

and on the release 1.9 feeder it read 4,552 (0x11c8) and passed, as did
every other seed on both. The bench now runs ``+test=jitter +seed=9`` too
(commit after 5793c75). The sign-off runs above ran the bench without it.

Build
-----

The build ran in a clean clone of the repository in a cache folder, with
``build/`` a link to a folder that held only a copy of release 1.8's tile
build (its stages' stamps hash the content of their inputs, which have not
changed since). At commit b9c1fc3, whose RTL, scripts, settings and
constraints are those of 5793c75, ``make LEVEL=prach_tile THREADS=4 final
abstract`` found the tile up to date and ``make LEVEL=grazer_prach
THREADS=8 final gdsfill`` built the block from synthesis to the filled GDS
(21:53 to 23:48 UTC, 31 December). The clone was then checked out at
5793c75, clean, and ``make signoff SIGNOFF_ARGS='--record -j 14'`` found
both levels up to date and went on with the sign-off of both levels, the
project's checks and the hand-off. No stage stamp was written by hand and
no stage ran outside ``make``. Global routing ended with no overflow and
the detailed router with no violation. The capacitance ECO stage buffered
nothing in this build. The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.8
     - Release 1.9
   * - After the clock tree
     - -0.047 ns (hold +0.032 ns)
     - +0.025 ns (hold +0.042 ns)
   * - Global route
     - +0.004 ns (hold -0.015 ns)
     - -0.045 ns (hold +0.083 ns), no overflow
   * - Before the post-route rounds
     - +0.381 ns (hold +0.024 ns)
     - +0.402 ns (hold +0.051 ns)
   * - Before round 2
     - +0.611 ns (hold +0.053 ns)
     - +0.417 ns (hold +0.052 ns)
   * - Final, after the ECO stage
     - +0.610 ns (hold +0.056 ns)
     - +0.417 ns (hold +0.028 ns)

Sign-off
--------

In the clone, the tile's sign-off ended in::

    SIGNOFF PASS prach_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

with release 1.3's figures (setup +0.257 ns, hold +0.043 ns, 25.419 mW,
cell area 440,075 um2), and the block's in::

    OPEN  drc          3 of 11 items passed, 3938 s
    SIGNOFF OPEN grazer_prach (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, faults, record

The block's ``drc`` is open on the eight density rows of
``signoff/pending`` only (``AFil.g``, ``AFil.g2``, ``M1Fil.h`` to
``M5Fil.h`` and ``TM2.c``), as in releases 1.4 to 1.8. ``lock`` was not
applicable in the clone at either level, since the specification's lock
is not beside it. In the development tree with the same files,
``signoff run signoff/LEVEL.toml --only lock`` passed at both levels (3 of
3 items each). The block's worst hold path runs from the port
``smp_data[25]`` through its input buffer into
``u_sample_writer.start_flag`` at fast, +0.029 ns against the port's
budget. The block's figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Setup, slow, max RC
     - +0.610 ns
     - +0.417 ns
   * - Hold, fast, min RC
     - +0.056 ns
     - +0.029 ns
   * - Power at typical, workload
     - 179.45 mW
     - 179.49 mW
   * - Cell area
     - 724,428 um2
     - 719,923 um2
   * - Wire
     - 2.780 m
     - 2.767 m
   * - Static drop
     - 0.066%
     - 0.072%
   * - Port registers against the mean, slow
     - 0.140 ns
     - 0.149 ns
   * - Register clock spread, slow
     - not read
     - 0.307 ns
   * - Cells synthesized, placed
     - 19,091, not read
     - 19,039, 35,870
   * - Coverage, lines and branches
     - 99.38% and 98.16%
     - 99.38% and 98.16%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Bench time in sign-off
     - 135 s (ten runs)
     - 186 s (eleven runs)

The mutants' survivors are those of releases 1.6 to 1.8
(``collector_bank.sv:373``, ``sample_writer.sv:89`` and, in control,
``bin_output.sv:120``). The register clock spread (0.307 ns) misses the
clock plan's 0.3 ns by 7 ps and was not looked into (design review R6-1).

Checks and hand-off
-------------------

``make signoff`` then ran the project's checks and the hand-off, and ended
in ``FAIL signoff: grazer_prach-signoff``, since the block's verdict is
SIGNOFF OPEN; every other step passed. From its log::

    pass flat slow: setup WNS 0.257 ns, hold WNS 0.212 ns, lanes setup 4.075 ns, hold 0.537 ns (margins 0 and 0 ns), tile clock offsets within 0.15 ns
    pass flat fast: setup WNS 2.912 ns, hold WNS 0.048 ns, lanes setup 6.628 ns, hold 0.128 ns (margins 0 and 0 ns)
    pass scan: every chain shifted its pattern unchanged
    pass xprop: every control output and SRAM control pin is 0 or 1 from the third edge after reset
    pass gds: both layouts within their dies, no TopMetal2 at either level, no TopMetal1 in the tile, keep-out empty
    pass grazer_prach (build/grazer_prach/13_fill.gds) M5.e: no space under 0.24 um beside a line wider than 0.39 um
    pass ir: combined drop 0.147% is within 3.0%
    pass spares grazer_prach: 660 spares in 55 clusters, 1540 ties, 1.84% of the placed cells, nearest spare of each type within 137.9 um
    pass checks
    pass grazer_prach liberty: three corners, 154 signal pins as in the LEF, supply pins, leakage and outline area
    pass grazer_prach arcs fast: 2 clocks' tree path arcs within 0.001 ns of the latency at their sinks
    FAIL signoff: grazer_prach-signoff

The tiles' clock offsets against the block's mean lie between -0.015 ns
(``u_tile5``) and +0.092 ns (``u_tile4``) at slow. The fill check found
every cell and placement of both filled files the same as in the unfilled
ones, and the wide-space check found no marker on either level. The
pictures in ``doc/images`` were made again by ``make pictures`` from this
build's filled GDS; the tile's is unchanged.

Not run for this release: latch-up (design review R5-2), and ``make
signoff-release``, which fails at the block on the density rows as in
releases 1.4 to 1.8.
