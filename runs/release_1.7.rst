Release 1.7
===========

Release 1.7 of Grazer-PRACH mends the feeder and the seed generator, so the
block's layout is built again from the new RTL. The tile is unchanged: its
RTL and flow are release 1.3's, with release 1.4's fill. The block keeps its
outline, pins, ports, budgets, floorplan, clock plan and flow scripts, with
release 1.6's capacitance ECO stage, and ``REVISION`` reads 0x0000_0107. The
rules are in the specification, sections Work schedule and Seeds, and the
interface document, section Registers.

Faults that were mended
-----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Seen on the RTL of release 1.6
     - Cause
     - Mend
   * - Antenna 0 ahead by 63 or 64, every beat of both antennas up to 35 cycles off its grid point
     - ``SEG_MAX`` 4,522 to 4,566, and 4,592 to 4,634 with one stall a pass
     - Antenna 0's slot of segment s + 1 and antenna 1's of segment s fill less than a sample apart, so their counts swap lead with nearly every beat. While it waited between jobs the feeder followed the choice, and each flip to a job of another segment made the seeds again (42 cycles), which the next job waited for
     - The feeder keeps the chosen job and moves to the other one only when that one's slot is full and the chosen one's is not. The seed generator keeps the other candidate's first even and odd seeds in a standby store and swaps them in at such a switch. The choice moves to the second-to-last pass, so that the standby seeds and the next job's seeds are both ready before the running job ends
   * - Three preambles back to back, antenna 0 ahead by 64, a start flag on antenna 1 at its sample 1006 of the first, while the feeder reads the last pass of antenna 1's segment 14
     - ``SEG_MAX`` 6,720
     - The drop waited for the end of that pass, which ended the dropped job, and the job counter was cleared only at a segment's release or a drop that moves the feeder, so antenna 0's next job counted on from it
     - The job counter is cleared at the end of every job

The switch itself takes one cycle, in which the feeder is free and the other
antenna's slot is full. The interface document's definition counts that
cycle, and release 1.7 does, so a segment reads up to 4,482 cycles without
stalls and 4,552 with one stall a pass. The interface document and the
specification give these figures. The skew run's stall case, where the lead
changes from antenna 1 to antenna 0, now reads 4,551.

Tests
-----

The new bench run ``jitter`` (``+test=jitter +seed=8``, 530,726 core
cycles) holds the three cases (verification document, section Release 1.7
checks). With the release 1.7 testbench on the RTL of release 1.6 (commit
787e536, ``REVISION_VALUE`` set back to 0x0000_0106, ``signoff run
signoff/grazer_prach.toml --only design,bench -j 4`` in a work tree)::

    BENCH FAIL 668219000 jitter: SEG_MAX 000011aa with antenna 0 ahead by 63, expected 4480 to 4482 and no overrun
    BENCH FAIL 1046699000 jitter: SEG_MAX 000011aa with antenna 0 ahead by 63 and then 64, expected 4480 to 4482 and no overrun
    BENCH FAIL 1554779000 jitter with stalls: SEG_MAX 000011f0 with antenna 0 ahead by 63, expected 4550 to 4552 and no overrun
    BENCH FAIL 1933619000 jitter with stalls: SEG_MAX 000011f0 with antenna 0 ahead by 63 and then 64, expected 4550 to 4552 and no overrun
    BENCH FAIL 3637019000 misplaced start, 64 ahead: SEG_MAX 00001a40 after the second preamble, expected 4480 and no overrun
    BENCH FAIL 4422539000 misplaced start, 64 ahead: SEG_MAX 00001a40 after the third preamble, expected 4480 and a wait of 71 to 104 cycles
    BENCH FAIL 6 errors

Every other run passes there, the skew run's stall case included (4,550 on
that RTL).

On the release 1.7 RTL all fourteen bench items pass. The jitter run reads
``SEG_MAX`` 4,481 (0x1181) and 4,551 (0x11c7) in its first two cases, and a
probe bound into the feeder in a scratch build (not in the repository)
counted 14 switches in that run, each with the standby seeds swapped in and
no restart. Every bin of the run is exact, which holds the swap's timing at
the lanes. The third case reads 4,480 after the second preamble, and 4,578
after the third, whose antenna 0 segment 0 job waits 98 cycles for the
output.

Build
-----

The block was built with ``make LEVEL=grazer_prach THREADS=8 gdsfill`` from
a clean ``build/`` at commit af76b50, after ``make LEVEL=prach_tile THREADS=4
gdsfill abstract``. The tile's sign-off gave release 1.3's figures to the
last digit (setup +0.257 ns, hold +0.043 ns, cell area 440,075 um2, 25.419
mW), and ``runs/signoff.csv`` kept its tile rows unchanged. Setup and hold
slack in the block flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.6
     - Release 1.7
   * - After the clock tree
     - -0.010 ns
     - +0.004 ns (hold +0.032 ns)
   * - Global route
     - -0.495 ns
     - -0.083 ns (hold -0.059 ns), no overflow
   * - Routed, before the post-route rounds
     - -0.273 ns
     - +0.495 ns
   * - After the post-route rounds
     - +0.125 ns
     - +0.063 ns (hold +0.052 ns)
   * - After the capacitance ECO, final
     - +0.216 ns
     - +0.063 ns (hold +0.052 ns)

The first post-route round repaired 26 fanout and one slew violation with 36
buffers. Extracted again, two endpoints of the seed bus (``seed_data[82]``
of the seed generator, whose input now passes the standby multiplexer) read
-0.652 ns; the second round sized two cells up and the final extraction
read +0.063 ns. The capacitance ECO found no output over its limit and left
the database as it was. The detailed router ended with no violation.

Sign-off
--------

The block's sign-off (``signoff run signoff/grazer_prach.toml --record -j
12``) on this build ended in::

    SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

and the tile's (``-j 6``) in::

    SIGNOFF PASS prach_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The ``drc`` check is open on the eight density rows of ``signoff/pending``
only, as in releases 1.4 to 1.6; ``scripts/density_global.py`` reads Activ
at 33.33% of the block's outline on the new filled GDS (33.14% in release
1.6). The block's figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup, slow, max RC
     - +0.216 ns
     - +0.063 ns
   * - Hold, fast, min RC
     - +0.051 ns
     - +0.052 ns
   * - Power at typical, workload
     - 179.06 mW
     - 179.50 mW
   * - Cells synthesized (sign-off's count)
     - 16,423
     - 19,091
   * - Cell area
     - 642,695 um2
     - 725,980 um2
   * - Wire
     - 2.494 m
     - 2.796 m
   * - Register clock spread (clock plan: 0.3 ns)
     - 0.415 ns
     - 0.326 ns
   * - Coverage, lines and branches
     - 99.52% and 98.05%
     - 99.38% and 98.16%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The standby store (24 words of 28 bits beside the seed buses) and its
multiplexers account for most of the 2,668 synthesized cells more. The
mutant survivors are release 1.6's three. The project's checks, each run on
its own after the layouts: ``make check-flat`` (setup +0.063 ns at slow,
hold +0.052 ns at fast, tile clock offsets -0.017 to +0.147 ns), scan,
xprop, gds, fill, both floorplan checks, spares (696 spares in 58 clusters,
1.91% of 36,458 placed cells, within 135.2 um) and ``make check-ir``
(0.140% together) passed, and ``make handoff handoff-check`` passed.
