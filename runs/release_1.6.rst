Release 1.6
===========

Release 1.6 of Grazer-PRACH mends the feeder, so the block's layout is built
again from the new RTL. The tile is unchanged: its RTL, databases and GDS are
release 1.3's byte for byte, with release 1.4's fill. The block keeps its
outline, pins, ports, budgets, floorplan and clock plan, and ``REVISION``
reads 0x0000_0106. The rules are in the specification, sections Work
schedule and Global stall, and the interface document, section Sample port.

Faults that were mended
-----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Seen on the RTL of release 1.5
     - Cause
     - Mend
   * - Antenna 1 ahead by 16, preambles back to back, the beats in the 3,000 grid cycles before antenna 1's sample 64 of the next preamble sent on consecutive cycles; then the grid, or a pause of 40,000 cycles
     - The first preamble's bins were not offered until antenna 1's sample 128 of the next preamble overran, and the next preamble was discarded (``STATUS.discarded`` and ``SEG_MAX[16]`` at 1). Nothing moved during the pause
     - Antenna 1's segment 0 job of the next preamble came right after antenna 0's segment 15 and waited for the output with the stall high at once. The stall held the end of segment 15 in the lanes, and the output waited for exactly those results
     - The pass that waits is not started, and its stall is raised only after eight more unstalled cycles, once the last sample read has been summed
   * - Antenna 0 ahead by 64 to 80, on the grid
     - ``SEG_MAX`` 4,522, and 4,592 with one stall a pass
     - After antenna 1's job the feeder predicted antenna 1 again and made its seeds; antenna 0's slot filled first, and the seeds were made again (42 cycles)
     - The next job is chosen from the slots' fill counts and chosen again while the feeder waits between jobs
   * - Antenna 0 ahead by 39, a misplaced start flag of antenna 0 in the next preamble while antenna 1 still sends the earlier one
     - The earlier preamble's segment 15 took 4,522 cycles
     - The drop, at a job boundary, set the prepared segment to 0 and moved the feeder to antenna 0, so antenna 1's segment 15 made its seeds again
     - A drop keeps the feeder's position and seeds unless it ends the running antenna's job

The bench lines on the RTL of release 1.5 (commit d73b004) with the bench of
release 1.6 (``signoff run signoff/grazer_prach.toml --only design,bench -j
4`` in a work tree of that commit with the new bench files)::

    BENCH FAIL 2426350000 SEG_MAX 000011aa after the preamble with antenna 0 ahead by 80, expected 4480 and no overrun
    BENCH FAIL 1075551000 lead 80 back to back: SEG_MAX 000011aa after the first preamble, expected 4480 and no overrun
    BENCH FAIL 1030348000 leading misplaced start: SEG_MAX 000011aa after a misplaced start on the leading antenna, expected 4480 and no overrun
    BENCH FAIL 1883654000 early beats: first preamble: no bin offered within 4900 cycles of its last sample
    BENCH FAIL 1987868000 early beats: STATUS discarded 2, expected 1
    BENCH FAIL 1987868000 early beats: SEG_MAX overrun 1, expected 0
    BENCH FAIL 2683622000 pause: second preamble: no bin offered within 4900 cycles of its last sample
    BENCH FAIL 2989172000 pause: second preamble, when the traffic resumed: 1678 bins missing (0 of the preamble taken)

The skew run's stall case read ``case stall test: STATUS 00000002 SEG_MAX
000011f0`` (4,592) on that RTL in an earlier run of the same bench, where the
run had not stopped at its first check. In the order run the pause case's
preamble is already lost to the early-beats case on that RTL, so the pause
check was also run on a scratch copy without the early window: no bin left
for the whole pause, and the bins came only after the next preamble overran.
On the release 1.6 RTL every run passes, with the first bin of each
back-to-back preamble 2,936 cycles after its last sample.

Early samples at the skew limits
--------------------------------

The interface document allowed samples up to 3,000 cycles early at both
limits. The figure was measured on the release 1.6 RTL with a scratch bench
(not in the repository): a monitor bound into the sample writer and the
feeder logged every slot release and every write, and four preambles back to
back on the grid, ``bin_ready`` at 1 and one stall a pass (4,550 cycles a
segment), gave for every release the cycles from the release to the grid
time of the sample that reuses the slot.

.. list-table::
   :header-rows: 1

   * - Skew
     - Smallest margin at 4,550 cycles
     - Where
     - Largest early window without overrun
   * - Antenna 1 ahead by 16
     - 3,043 (3,134 with the trailing beat late)
     - Antenna 0, both slots
     - 3,112 cycles, the sample 3,044 cycles early
   * - Antenna 0 ahead by 80
     - 1,514
     - Antenna 1's slot of segment 15, reused by its sample 64 of the next preamble
     - 1,549 cycles, the sample 1,515 cycles early
   * - In step
     - 1,543
     - The second job of each segment
     - 1,578 cycles
   * - Antenna 0 ahead by 64 to 79
     - 1,513 to 1,514
     - As at 80
     -

The margins moved one for one with the segment time (no stall, one and two
stall cycles a pass: 3,113, 3,043, 2,973 at antenna 1's limit and 1,584,
1,514, 1,444 at antenna 0's), and table writes over the ring gave the same
relation at antenna 1's limit and in step. At 4,600 cycles that is 2,993 at
antenna 1's limit. At antenna 0's limit the margin spans two jobs of
different segments, so one segment of 4,600 cycles can leave each of them
2,360 cycles (4,600 less the other job's 2,240), which takes 170 cycles off
the 1,514 measured with 2,275 each: 1,344. The interface now gives 2,990 and
1,340 cycles. An uneven stall at antenna 0's limit was not measured.

``SEG_MAX`` reads 6,099 in the skew run's lead-80 back-to-back case and
5,383 in the order run's early-beats case, because a first pass's wait for
the output counts in the segment time (interface document, section
Registers).

Build
-----

The block was built with ``make LEVEL=grazer_prach final gdsfill`` (8
threads) in a work tree whose RTL and flow scripts are those of commit
5b34888, on the tile of release 1.5's build, whose stamps were unchanged, so
the tile was not built again. Setup slack in the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.5
     - Release 1.6
   * - After the clock tree
     - +0.051 ns
     - -0.010 ns
   * - Global route
     - -0.476 ns
     - -0.495 ns
   * - Routed, before the post-route rounds
     - +0.570 ns
     - -0.273 ns
   * - After the post-route rounds
     - +0.625 ns
     - +0.125 ns
   * - After the capacitance ECO, final
     -
     - +0.216 ns

The first sign-off run (``--only timing,layout,logic``) failed on one pin:
``capacitance/func/slow_1p08V_125C: 1 pins over; worst _19570_/Y 302.6 fF
(at most 300)``. It is an ``sg13g2_nor2_2``, the largest size of its
function, driving the gate enable of a bank row's clock gate in the result
collector (``gen_bank[2].u_bank_control.gen_row[0]``) across the block, and
the post-route rounds could not size it up. The new stage ``cap_eco``
(``flow/cap_eco.tcl``) buffered it with an ``sg13g2_buf_4`` beside the
driver, routed the two nets again with no violation and placed the fill
again. The same net carried the worst setup path, from ``u_tile0``'s results
to that clock gate (+0.125 ns), so setup rose to +0.216 ns (the next path,
to ``gen_row[1]``, at +0.218 ns). The feeder's new logic is not on the worst
paths; the loss against release 1.5 lies in those paths from a tile's
results to bank 2's row gates, whose placement moved in the new layout.

Sign-off
--------

The block's sign-off (``signoff run signoff/grazer_prach.toml --record -j
10``) on this build ended in::

    SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc

The ``drc`` check is open on the eight density rows of ``signoff/pending``
(Activ, the Activ windows of the east pocket, metal windows over the
keep-out and TopMetal2), as in releases 1.4 and 1.5. Its figures, recorded
in ``runs/signoff.csv``: setup +0.216 ns (slow, max RC), hold +0.051 ns
(fast, min RC), power 179.06 mW at typical on the workload, 16,423 cells
synthesized, 2.494 m of wire, 4,550 cycles a segment in the workload run.
The tile's sign-off, on release 1.3's tile, ended in ``SIGNOFF PASS
prach_tile: 28 passed``.

Found after the build
---------------------

Two faults of this RTL were found after its layout: with antenna 0 ahead by
63 or 64 and each beat up to 35 cycles off its grid, the feeder follows the
job choice while it waits between jobs, and each flip makes the seeds again
(``SEG_MAX`` 4,522 to 4,566, and 4,592 to 4,634 with one stall a pass); and
a job dropped at its last pass leaves its count in the job counter, which
the next job starts from (``SEG_MAX`` 6,720). Both are mended in release
1.7 (``runs/release_1.7.rst``).
