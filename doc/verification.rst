Grazer-PRACH verification
=========================

The block is verified at its ports by one self-checking testbench,
``grazer_prach_tb``, built with Verilator (``--binary --timing``). The bench
drives samples at the real rate of 1.28 Msps per antenna, runs the control ring
as a master on ``clk_ring``, and compares every bin that leaves the block with
its own bit-exact reference model. Bound assertion modules check the port
protocols, the stall rules at the tile ports, the five-cycle sample path and
the overrun flag.

The tile has a second, much shorter testbench, ``prach_tile_tb``, which drives
one tile at its own ports with seed sequences that the block never produces.
It runs in the tile's sign-off alone.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/grazer_prach_tb.sv``
     - Clocks, resets, sample source, ``bin_ready`` patterns, scoreboard and the runs
   * - ``tb/prach_ref_pkg.sv``
     - Reference model of the bins, written from the specification's Arithmetic section
   * - ``tb/ring_master.sv``
     - Ring master: frames out, responses and forwarded frames back, response time, access streams
   * - ``tb/grazer_prach_assertions.sv``
     - Bin port and ring port rules, bound into ``grazer_prach``
   * - ``tb/prach_tile_assertions.sv``
     - Broadcast and stall rules, bound into ``prach_tile``
   * - ``tb/sample_path_assertions.sv``
     - Sample buffer read to the broadcast registers in two unstalled cycles, and the output wait's stall against the path to the lane accumulators, bound into ``feeder``
   * - ``tb/sample_writer_assertions.sv``
     - Overrun flag rules, bound into ``sample_writer``
   * - ``tb/prach_tile_tb.sv``
     - Testbench of one tile at its own ports, with a model of the lane arithmetic

``clk_core`` runs at the period given by ``+period_ns`` and ``clk_ring`` at
40 ns, a ratio of 4.8, with a ring clock phase drawn from the seed. Both resets
are asserted and released at random points within a clock period.

Every run starts the same way. Both resets are applied, ``ID`` is read, the
twiddle table is loaded over the ring (``TABLE_ADDR`` = 0 and 256
``TABLE_DATA`` writes) and ``CTRL.enable`` is set. The table writes, and the
reads of a table readback, go out as a stream: each request is sent once the
response to the one before has begun, because the station frees its receive
buffer as the response starts. Each response is still checked in full. This
takes about 16 ring cycles per access instead of 21. The table holds C(i) and
S(i) as the interface gives them (floor plus the round-up mask, capped at
8191). The vectors run loads the table of its case files instead, and the two
are the same words.

Checks in every run
^^^^^^^^^^^^^^^^^^^

* Every bin taken at the port is compared with the model: antenna, index and
  both 32-bit parts, in port order. A preamble must give exactly 839 bins for
  antenna 0 and then 839 for antenna 1. A bin that no preamble expects fails,
  as does a missing one (the run waits for the bins to drain and then watches
  400 more cycles).
* A core reset drops the bins not yet taken, so the bench forgets them at the
  release.
* Every ring access must see its response with type + 2, hop count 0 and the
  same address, and a write must echo its data. The response must start within
  40 ``clk_ring`` cycles of the last request byte while the core is out of
  reset. ``ring_out`` frames must be six consecutive bytes.
* ``STATUS`` is read at the end (after 24 ring cycles, since its core fields
  may be 20 cycles old) and must match the count of completed preambles and of
  discards since the last core reset and of dropped frames since the last ring
  reset.
* A watchdog ends the run with ``BENCH FAIL`` after 400,000 ``clk_core``
  cycles (800,000 in the resets, faults, skew, order, jitter and standby runs).

Reference model
^^^^^^^^^^^^^^^

The model builds T(e) from the loaded table words, runs the even and odd
recursions of each rotation with rnd_13 and saturation (exact quarter turns at
r = 0, 128, 256 and 384), forms the four rnd_6 products per sample and sums
them modulo 2^32. Bins come out in pass order with the index k mod 1024. The
model can take its seeds from a second table from a given segment on, which is
how the bench predicts a table write during traffic. In the vectors run the
bench checks its model against the case files as well as the block, and the
two agree on all 1,678 bins.

Runs
----

Each run is one plusargs entry. All use random full-scale samples, a tone in
noise or rail values (-2048 and 2047). ``+test=stalls`` with an odd seed is a
further run kept out of the list for time: one preamble with a random
``STALL_TEST`` written at a random point of each segment, the antennas in
random order with jitter, and ``bin_ready`` in random bursts.

Antennas normally alternate in beat pairs, antenna 0's sample n and then
antenna 1's sample n. In a preamble with one antenna ahead by d samples, each
pair carries the leading antenna's sample n + d first and then the other
antenna's sample n, which is the tighter reading of the interface's skew
limits. Beats without a sample at either end stay idle.

Beats normally keep a grid of 46.875 cycles. The interface gives this rate as
an average, and with no back-pressure a beat may come earlier or later than
its grid point. The resets run uses this in its preamble with antenna 1
ahead by 16 samples: the bench brings the 97 beats from antenna 0's sample
64s + 63 to antenna 1's sample 64s + 128 forward by up to 66 cycles (about
46.2 cycles apart) and spaces the other 31 beats of the segment about 49
cycles apart, so every segment still takes 6,000 cycles and no beat changes
its order. The 66 cycles (``RELEASE_MARGIN`` in the bench) were the margin
between the release of antenna 1's slot and its reuse on a feeder that read
antenna 0's segment first, and on that feeder the run put antenna 1's sample
in the release cycle itself. The feeder now reads antenna 1's segment first
when antenna 1 leads, which frees that slot 3,852 cycles before its reuse
and antenna 0's slot 0, now the tightest, 3,159 cycles before (measured with
a monitor in a scratch build), so the run still passes but no longer reaches
a release cycle. No run places a sample in the release cycle.

The faults, skew, order and jitter runs drive each antenna from a schedule of
its own, one entry per 93.75-cycle pair slot, with each antenna's beat at its
own offset within the slot, so the two antennas can sit at any lead and phase
against each other while both keep the real rate.

The order run also brings beats ahead of the grid, as far as the interface
allows with antenna 1 ahead by 16. Every beat of either antenna whose grid
time lies in the 3,000 cycles up to a chosen beat comes instead on
consecutive cycles from the start of that window, in the same order, so the
chosen beat arrives about 2,940 cycles early and the lead, counted in arrival
order, is unchanged. Where the window is followed by a pause, the next beat
comes that many cycles after the window's last one, and the grid goes on from
there.

The jitter run moves every beat of its schedules a random whole number of
cycles, up to 35 either way, off its grid point, and sends the beats of both
antennas in the order of their times, so that the two antennas' beats may
swap. Two beats that fall in one cycle go out on consecutive cycles. An
antenna may also pause for part of a pair slot, which moves all its later
beats against the other antenna's.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Drives
     - Checks beyond the common ones
     - Design-review finding
   * - ``+test=workload +seed=1``
     - Two preambles back to back at the real rate, ``STALL_TEST`` sweep with length 1, ``bin_ready`` random (75%)
     - Prints ``FIGURE segment_cycles N`` from ``SEG_MAX``. N must be at least 4,550 (4,480 reads and one stall per pass), at most the port time from the last antenna 0 sample to the first antenna 1 bin, and at least that time less 300 cycles of pipeline. ``SEG_MAX[31:16]`` is 0
     -
   * - ``+test=stalls +seed=2``
     - Two preambles. The first has the sweep with a new length (1 to 16) in each segment, the second stalls fixed at positions 0 and 63 (pass boundaries), 1, 2, 61, 62, 31, 32 and others, lengths 1 to 16. ``bin_ready`` toggles every cycle while the first preamble's bins leave, then random
     - All bins, all assertions
     - DR-2, DR-4, DR-6
   * - ``+test=ready +seed=3``
     - A misplaced start flag followed at once by a new preamble, ``bin_ready`` held low from its first bin until the next preamble runs out of slots, then toggling every cycle while those bins leave. The next preamble's bins are held low from the first until its successor's segment 0 is complete plus 700 cycles, then random, then high, and ``CTRL.enable`` is cleared during that last preamble
     - The overrun preamble gives no bins and is counted, the held preambles' bins are exact, the held-back preamble is not discarded, and a later start flag is dropped. With ``bin_ready`` high, each antenna's 839 bins leave in 839 consecutive cycles. ``SEG_MAX[16]`` reads 0 after the misplaced start, and 1 after the overrun and at the end
     - DR-3
   * - ``+test=resets +seed=4``
     - A core reset released in each of 48 consecutive core cycles from the last byte of a ``CTRL`` write, a ring reset started in each of 16 ring cycles across a ``CTRL`` write, a core reset across 8 points of a ``TABLE_DATA`` write, then both resets together in mid-traffic and one ``CTRL`` write. Then ``rst_core_n`` alone for exactly 8 cycles in mid-traffic after that one write, and again after a second write while antenna 1 bins are leaving, with a start flag on the port in the first cycle after each release and at the third edge. The preamble after the first of these has antenna 1 ahead by 16 samples and its beats squeezed onto the slot releases, and the one after the second has antenna 0 ahead by 80 samples. Last, antenna 1 sends its start flag and antenna 0 then sends 129 samples in back-to-back beats, then a start flag and a misplaced start, a ring reset and a core reset. After one more ``CTRL`` write, ``rst_core_n`` falls in the middle of antenna 0's first job of a preamble (12 pairs past its segment 0, near pass 18 of 35), and a whole preamble follows in the default order, whose first job is antenna 0's and takes no switch, so its first pass runs on the seeds made after the reset
     - After each core reset the core's enable equals the ring's ``CTRL`` (seen by a start flag and a misplaced start), after each ring reset it is 0 and a new ``CTRL`` write still works, and the table write waiting for the core is carried out. No discard and no preamble come from the start flags after a release, ``STATUS`` is cleared, and the next preamble after each reset is exact. Neither skewed preamble is discarded, and ``SEG_MAX`` reads exactly 4,480 after the one with antenna 0 ahead by 80. ``SEG_MAX[16]`` is 1 after the overrun and the misplaced start and after the ring reset, and 0 after the core reset
     - DR-7, DR-8
   * - ``+test=table +seed=7``
     - Table with random data in the unused bits, register rules, frames for other stations, a frame dropped behind a waiting one, 16 pairs of a ``CTRL`` write and an ``ID`` read with 0 to 15 idle cycles between them, ring resets at three points of a ``TABLE_DATA`` write, full readback. Then a preamble with a stall sweep, ``rst_ring_n`` alone for 8 ring cycles in segment 4 to 6, a table write between segments 7 and 8, and ``rst_ring_n`` again while the bins leave
     - ``REVISION`` reads 0x0000_0109 before and after writes of all ones and all zeros. Reads of unused bits and unlisted addresses give 0 (0x08, 0xFF, and 0x0F, 0x17, 0x27, 0x47 and 0x87, one bit away from 0x07), read-only registers ignore writes, ``TABLE_ADDR`` steps and wraps, forwarded frames leave with the hop count less one and responses unchanged, ``STATUS.ring_drops`` counts the drops, each reset entry holds the old or the new word and the rest is intact. In the pairs the write is always answered, and the read is dropped whole when the write's response starts more than one ring cycle after the read's first byte and answered when it starts earlier (either is accepted at exactly one cycle). Some reads must be dropped and some answered. After the ring reset ``CTRL``, ``STALL_TEST`` and ``TABLE_ADDR`` read 0, the preamble in progress finishes exactly, later start flags are dropped until ``CTRL`` is written again, and ``STATUS.discarded`` is kept. The preamble's bins use the old entry up to segment 7 and the new one from segment 8, and entries 99 to 101 read back as written
     - DR-7
   * - ``+test=vectors +seed=9``
     - The case files of the reference model (``tests/cases``): their table, their 2,048 sample words in file order, ``bin_ready`` high
     - Every bin against the files, the bench model against the files, 839 consecutive cycles per antenna, and ``SEG_MAX`` exactly 4,480 since nothing stalls, with bit 16 at 0 since nothing overruns
     -
   * - ``+test=faults +seed=19``
     - Seven cases in turn, ``bin_ready`` high: a decimator restart in mid-preamble (both antennas' new sample 0 at n = 100 to 120, and 200 samples of the new preamble); a misplaced start on antenna 1 and a second start flag 1 to 100 samples later on the same antenna; a preamble whose antenna 0 sample 0 lacks its flag; ``CTRL.enable`` cleared after antenna 0's start flag and before antenna 1's, antenna 0 ahead by 40; a preamble with antenna 1 ahead by 16 (its sample n + 16 60 to 90 cycles before antenna 0's sample n) while table entries are rewritten with their own words every 5,000 to 7,000 cycles; antenna 1's second start flag at sample 2 to 13 of the next preamble, whose antenna 0 part then runs alone for 264 samples; preambles back to back with antenna 0 ahead by 20 to 60 and a start flag on antenna 1 at sample 1026 - lead to 1021 of the first
     - After each case ``STATUS`` and ``SEG_MAX`` against the counts: the restart and the misplaced pair discard two preambles, the missing flag one, the second start flag two (the lone part of the next preamble too), the lagging misplaced start one, and ``SEG_MAX[16]`` stays 0 throughout. The preamble with ``CTRL.enable`` cleared, the one with table writes and the second of the back-to-back pair give all their bins exactly, and a start flag after the clear is dropped
     -
   * - ``+test=skew +seed=12``
     - Two preambles back to back with antenna 0 ahead by 80 (antenna 1's sample n 92 cycles after antenna 0's sample n + 80). Then ``STALL_TEST`` with one stall cycle a pass at a random position (1 to 62), sweep on or off, and a preamble with antenna 1 ahead by 16 (its sample n + 16 60 to 90 cycles before antenna 0's sample n), and 132 samples later one with antenna 0 ahead by 80 the same way
     - Every preamble gives all its bins exactly, nothing is discarded, and ``SEG_MAX[16]`` stays 0. ``SEG_MAX`` reads exactly 4,480 once the first preamble's bins have left, which is before the second preamble's segment 0 is done, and 4,550 to 4,552 at the end, since the change of lead makes the feeder switch to the other antenna's job, which counts one cycle a job
     -
   * - ``+test=order +seed=5``
     - Three cases in turn, ``bin_ready`` high. Antenna 0 ahead by 39 (antenna 1's sample n 92 cycles after antenna 0's sample n + 39) sends the start flag of the next preamble and a second start flag at that preamble's sample 26 to 36. By then the feeder has read antenna 0's segment 15 and waits for antenna 1's sample 1023. Then three preambles back to back with antenna 1 ahead by 16 (antenna 0's sample n 80 to 92 cycles after antenna 1's sample n + 16). The beats of the 3,000 cycles up to antenna 1's sample 64 of the second preamble come early, as do those up to its sample 64 of the third, and after that second window the decimator pauses for 40,000 cycles
     - The misplaced start discards the next preamble, the earlier one gives all its bins and ``SEG_MAX`` reads exactly 4,480. In the back-to-back preambles the first bin of the first and of the second preamble is offered within 4,900 cycles of the preamble's last sample (4,600 for segment 15 of both antennas and 300 of output pipeline), and the second preamble's bins have all left before the traffic resumes. Every preamble gives all its bins, nothing is discarded and ``SEG_MAX[16]`` stays 0
     -
   * - ``+test=jitter +seed=8``, ``+test=jitter +seed=9``
     - Three cases in turn, each after a core reset, ``bin_ready`` high. A preamble with antenna 0 ahead by 63 (antenna 1's sample n 60 to 92 cycles after antenna 0's sample n + 63 on the grid), and from antenna 1's segment 8 on ahead by 64 (its sample n 1 to 33 cycles after antenna 0's sample n + 64), with every beat up to 35 cycles off its grid point, so that antenna 0's slot of segment s + 1 and antenna 1's of segment s fill in either order. Then the same with ``STALL_TEST`` at one stall cycle a pass at a random position (1 to 62), sweep on or off. Then three preambles back to back with antenna 0 ahead by 64 (antenna 1's sample n 20 to 70 cycles after antenna 0's sample n + 64) and a start flag on antenna 1 at its sample 1006 of the first, while the feeder reads the last pass of antenna 1's segment 14
     - The jittered preambles give all their bins exactly, and ``SEG_MAX`` reads 4,480 to 4,482 without stalls and 4,550 to 4,552 with them, after segment 7 and at the end (a switch to the other antenna's job counts one cycle). The misplaced start discards the first of the back-to-back preambles, and the other two give all their bins. ``SEG_MAX`` reads exactly 4,480 once the second preamble's bins have left. After the third it reads 4,480 plus the wait of antenna 0's first pass for the output, counted from antenna 0's sample 63 of the third preamble. The wait must outlast antenna 1's sample 1023 of the second and end by the time antenna 0's first 23 bins of the second have left the port. ``SEG_MAX[16]`` stays 0
     -
   * - ``+test=standby +seed=6``
     - Four cases in turn, each after a core reset, ``bin_ready`` high. ``STALL_TEST`` with position 0, sweep off and the length field at 0, 1, 2 and then 3, so that every pass's first read waits 1 to 4 cycles, and one preamble with the antennas in step on their grid
     - Each preamble gives all its bins exactly. ``SEG_MAX`` reads 4,480 plus 70 times the stall cycles of a pass, up to 2 more for switches of job, so 4,550 to 4,552 with the field at 0 and 4,760 to 4,762 with it at 3. ``SEG_MAX[16]`` stays 0
     -

Release 1.2 checks
^^^^^^^^^^^^^^^^^^

Release 1.2 adds the read-only ``REVISION`` register at 0x07 and the overrun
flag in ``SEG_MAX[16]``. The table run reads ``REVISION`` before and after two
writes, and reads 0 from 0x08 and from the addresses one bit away from 0x07,
which an address decode that ignores a bit would answer. The flag is counted in
the core and reaches the ring with the ``STATUS`` fields, so the bench reads it
24 ring cycles after the event, as it does ``STATUS``.

In the ready run the flag must still be 0 after the misplaced start and 1 after
the overrun. The resets run ends with an overrun. Antenna 1 sends its start
flag, and antenna 0 then sends its samples 0 to 128 in back-to-back beats. The
feeder is then still reading antenna 0's segment 0, so sample 128 finds slot
0 held and is dropped while antenna 1 is in the preamble. A misplaced start, a ring reset and a core reset follow, and the flag
must read 1, 1 and 0 in turn. After the ring reset the bench waits for the
status transfer before it reads, because the ring's copy is 0 until then. The
workload and vectors runs read ``SEG_MAX`` with bit 16 at 0.

Release 1.5 checks
^^^^^^^^^^^^^^^^^^

Release 1.5 changes the sample writer and the feeder (interface document,
section Sample port) and adds the faults and skew runs above. Each of their
cases failed on the RTL of release 1.4 with the bench of release 1.5 and the
overrun assertions of release 1.4 (the release record of release 1.5 has the
lines), and passes on the release 1.5 RTL. The resets run's last overrun now
has antenna 1 in the preamble, since an overrun of an antenna that runs a
preamble alone no longer sets the flag.

Release 1.7 checks
^^^^^^^^^^^^^^^^^^

Release 1.7 mends the feeder's wait between jobs and its count of a dropped
job (specification, sections Work schedule and Seeds) and adds the jitter
run above. Each of its checks of ``SEG_MAX`` failed on the RTL of release 1.6
(the release record of release 1.7 has the lines) and passes on the release
1.7 RTL, whose table run read ``REVISION`` as 0x0000_0107.

Checks added after release 1.7
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The resets run ends with a core reset in the middle of a job and a preamble
after it that needs no switch of antenna. Every earlier core reset came between
jobs, or before a preamble whose first job is the other antenna's, and a
switch makes the seeds again. The step failed on a copy of the feeder whose
``next_pass`` had no reset value, with the three seeds above, and passes on
the release 1.7 RTL. The run takes about 402,000 cycles with seed 4 (293,000
before), so it now has the long watchdog.

The standby run checks the timing of the standby seeds when a pass's first
read is held (specification, sections Work schedule and Seeds). The feeder chooses the next job at the first read of a job's
second-to-last pass, and the generator may read the other candidate's first
seeds only once that choice is taken. ``STALL_TEST`` at position 0 holds
exactly that read. After a core reset the run sends one preamble with the
antennas in step for each length field from 0 to 3, checks every bin, and
expects ``SEG_MAX`` to be the reads and the stalls of 70 passes, up to 2
cycles more. On the release 1.7 feeder ``SEG_MAX`` read 4,564, 4,632, 4,700
and 4,768, which is 14, 12, 10 and 8 cycles over the reads and the stalls. A
monitor in a scratch build put the excess in segment 0 alone, and all four
checks failed with each of seeds 6, 10, 11 and 13. On the mended feeder the run reads
4,550, 4,620, 4,690 and 4,760 with the same seeds and passes. It takes about
430,000 cycles, so it has the long watchdog. The ring station that goes with
the mended feeder reads ``REVISION`` as 0x0000_0109, which the table run now
checks.

The same hold shows with ``sweep`` set, where the stall position reaches 0
in a second-to-last pass after a swap. The jitter run with seed 9 draws
position 1 with sweep on for its stall case, and on the release 1.7 feeder
that case read 4,558 after segment 7 and at the end and failed, while seed
8 passes there. The bench therefore runs the jitter run with seed 9 as well.
On the mended feeder the case reads 4,552 and the run passes.

Release 1.6 checks
^^^^^^^^^^^^^^^^^^

Release 1.6 mends the feeder's wait for the output and its choice of the next
job (specification, sections Work schedule and Global stall) and adds the
order run above, with ``SEG_MAX`` checks in the resets and skew runs. Each
new check failed on the RTL of release 1.5 (the release record of release
1.6 has the lines) and passed on the release 1.6 RTL, whose table run read
``REVISION`` as 0x0000_0106.

Release 1.3 changes no RTL and no test. The testbench (``tb/``) and its
cases (``tests/cases/``) are held as they stood at release 1.2 (commit
00e6b34), and sign-off's ``lock`` check holds every one of their files. The
runs in ``design.json`` and the tile's own bench keep their tests, seeds and
time limit. On the release 1.3 layouts every run passed at both levels, at
RTL and on the netlists (``gatesim``), with the coverage and mutant figures
of release 1.2.

Assertions
----------

Verilator accepts implications between Boolean expressions with ``$past``,
``$stable`` and ``$rose``, but no sequence on either side of an implication,
so the checkers count positions in small auxiliary registers. X checks are
written but cannot fail in Verilator, which has two states. Each assertion was
seen to fail on a fault forced into the design in a scratch build. The overrun
checks rebuild the overrun drop from the sample writer's registers and the
feeder's release, and do not use the writer's own ``overrun`` term, so a fault
in that term still shows.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
     - Fault that made it fail
   * - ``a_bin_valid_held``
     - ``bin_valid`` stays 1 until taken
     - ``bin_valid`` forced low while ``bin_ready`` was held low
   * - ``a_bin_payload_stable``
     - Data, index and antenna stay unchanged until taken
     - ``bin_data`` inverted for one cycle while waiting
   * - ``a_bin_index_legal``
     - ``bin_index`` is within -419 .. 419
     - ``bin_index`` forced to 500
   * - ``a_bin_valid_known``, ``a_bin_payload_known``, ``a_ring_valid_known``
     - No X on the outputs after reset
     - Not shown, see above
   * - ``a_ring_frame_whole``
     - A ``ring_out`` frame is six consecutive valid bytes
     - ``ring_out_valid`` forced low in mid-frame
   * - ``a_pass_starts_with_first``, ``a_first_only_at_start``, ``a_pass_without_gaps``, ``a_last_at_sample_63``
     - A pass reaches the tile as samples 0 to 63 in consecutive unstalled cycles, ``bc_first`` on the first and ``bc_last`` on the last
     - ``bc_first`` cleared on a first sample, set in mid-pass, ``bc_valid`` cleared in mid-pass, ``bc_last`` set in mid-pass
   * - ``a_operand_holds_in_stall``, ``a_twiddle_holds_in_stall``
     - While ``bc_stall`` is 1 the lane operand register (sample, flags, twiddle) does not change
     - Operand sample inverted in a stall cycle; the lane's operand clock gate made to ignore the stall (both fire)
   * - ``a_operand_from_input``, ``a_operand_idle``
     - In an unstalled cycle the operand register takes the tile's broadcast input register, which loads only when ``bc_stall`` is 0
     - Operand sample inverted, operand valid forced without a sample
   * - ``a_broadcast_is_read_word``, ``a_broadcast_only_from_read``
     - Each tile's broadcast sample is the sample buffer word read two unstalled cycles earlier (``read_data[23:0]``). With ``a_operand_from_input`` in the tile this covers the five cycles from the read edge to the lane operands
     - The feeder's capture clock gate made to ignore the stall
   * - ``a_no_read_in_stall``
     - The sample buffer is not read in a stall cycle
     - ``read_enable`` forced high in a stall cycle
   * - ``a_output_wait_after_summing``
     - A stall that only the output wait raised finds no read sample on its way to the lane accumulators. Each read is shifted through one bit per stage (buffer output, capture, broadcast, tile input, operand, partial products, products, sums and differences) at unstalled edges only, so a sample counts as summed at the ninth unstalled edge after its read edge. The stall's reason is the feeder's ``output_wait`` in the cycle before, with neither ``queue_full`` nor ``test_wait``
     - The RTL of release 1.5, which raised the stall as soon as the next pass waited for the output (fired in the order run, with all eight stages full behind the last pass of antenna 0's segment 15); the feeder's drain count ending at 7 instead of 8 (fired in the same run)
   * - ``a_stall_copies_agree``
     - Every tile's ``bc_stall`` equals the feeder's own stall copy
     - ``bc_stall`` of tile 3 forced high for one cycle
   * - ``a_overrun_flag_held``
     - ``overrun_seen`` in ``sample_writer`` never falls while ``rst_n`` is high
     - Flag cleared by a misplaced start (fired in the resets run)
   * - ``a_overrun_flag_rises_on_drop``
     - The flag rises only in the cycle after a flagged overrun drop: a registered sample that begins or continues a preamble (with ``CTRL.enable`` at 1, or joining a preamble that the other antenna began) while its slot is full and not released in that cycle, with the other antenna active or past sample 1023 of the oldest preamble
     - Flag also set by a misplaced start (release 1.2); flag set by every overrun drop, as before release 1.5 (fired in the faults run)
   * - ``a_overrun_flag_set_by_drop``
     - Every flagged overrun drop sets the flag
     - Flag never set, and flag set one cycle late (release 1.2); flag never set (fired in the resets run). Flag set only with the other antenna active, not past sample 1023 and idle, did not fire: no run overruns beside an idle antenna that has finished the oldest preamble

The scoreboard itself failed on a bin with bit 0 flipped and on a bin hidden
from the bench (``bin_valid`` forced low in a transfer cycle), and the ring
monitor failed on the cut frame. The checks below were added against
surviving mutants or for release 1.2, and were each run once on a scratch copy
of the RTL with that fault written in. The four before the last three were
seen failing on the RTL of release 1.5, the two after them on the RTL of
release 1.6, and the last on the RTL of release 1.7.
The overrun flag faults were run with
``tb/sample_writer_assertions.sv`` left out of the build, because a failed
assertion stops the run before the bench reads ``SEG_MAX``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Fault that made it fail
   * - ``SEG_MAX`` is 4,480
     - ``vectors``
     - Segment counter starting at 33 instead of 1 (``SEG_MAX`` 4,512)
   * - Drop sweep of ``CTRL`` write and ``ID`` read pairs
     - ``table``
     - The station's drop flag loaded on the frame's later bytes instead of its first, which took the tail of a dropped frame once the waiting one left (6 of the 16 pairs failed, and ``STATUS.ring_drops`` read 7 against 2)
   * - Skewed preambles at the limits
     - ``resets``
     - A skew one sample beyond each limit (81 and 17), which discards the preamble as the interface says
   * - Samples in the release cycle
     - ``resets``
     - ``!released`` stuck at 1 in ``slot_busy``, which discarded the preamble (1,678 bins missing, ``STATUS.discarded`` 1), on the RTL of releases 1.2 to 1.4, on which the run sat exactly on the release cycle. Not run again on release 1.5, whose feeder frees the slots thousands of cycles earlier
   * - ``REVISION`` reads its value after writes
     - ``table``
     - ``REVISION`` held in a register that writes load (read back 0xFFFF_FFFF)
   * - Addresses one bit away from 0x07 read 0
     - ``table``
     - ``REVISION`` also decoded at 0x0F
   * - ``SEG_MAX[16]`` is 0 after a misplaced start
     - ``ready``
     - Flag also set by a misplaced start
   * - ``SEG_MAX[16]`` is 1 after an overrun
     - ``ready``, ``resets``
     - Flag never set (all four reads that expect 1 failed)
   * - ``SEG_MAX[16]`` kept through a misplaced start
     - ``resets``
     - Flag cleared by a misplaced start
   * - ``SEG_MAX[16]`` kept through a ring reset
     - ``resets``
     - Flag read as 0 while ``CTRL.enable`` is 0 in the ring (failed after the ring reset, and at the end of the ready run, where ``CTRL`` has been cleared)
   * - ``SEG_MAX[16]`` cleared by a core reset
     - ``resets``
     - Flag without its reset
   * - All bins of a preamble whose first job needs no switch, after a core reset in the middle of a job
     - ``resets``
     - The feeder's ``next_pass`` without its reset value. Its first seeds after the reset are then those of the pass that was next before it, and bins 0 to 22 of antenna 0 came out wrong (23 errors with seeds 4, 11 and 23)
   * - ``SEG_MAX`` is 4,480 with antenna 0 ahead by 80, and 4,550 to 4,552 with one stall a pass
     - ``resets``, ``skew``
     - Feeder of release 1.5 (4,522, and 4,592 with the stall)
   * - ``SEG_MAX`` is 4,480 after a misplaced start on the leading antenna
     - ``order``
     - Feeder of release 1.5 (4,522 in segment 15)
   * - First bin within 4,900 cycles of the last sample
     - ``order``
     - Feeder of release 1.5. The first preamble's bins came only after antenna 1's sample 128 of the second overran and discarded the second preamble (``STATUS.discarded`` and ``SEG_MAX[16]`` at 1)
   * - Bins of the preamble before the pause leave during the pause
     - ``order``
     - Feeder of release 1.5, with no bin for the whole pause. On that RTL the first window already discards the preamble before the pause, so the check was seen failing on its own in a scratch copy of the run without the first window
   * - ``SEG_MAX`` is 4,480 to 4,482, and 4,550 to 4,552 with one stall a pass, while the two antennas' slots fill in either order
     - ``jitter``
     - Feeder of release 1.6, which makes a job's seeds again when the other slot fills first (4,522, and 4,592 with the stall)
   * - ``SEG_MAX`` is 4,480 after a misplaced start on the lagging antenna in its last pass of segment 14
     - ``jitter``
     - Feeder of release 1.6, whose count of the ended job runs on into antenna 0's next job (6,720 after the second preamble and after the third)
   * - ``SEG_MAX`` is the reads and the stalls of 70 passes, up to 2 cycles more, with a stall of 1 to 4 cycles at every pass's first read
     - ``standby``
     - Feeder of release 1.7, which lets the standby reads start while the first read of a job's second-to-last pass is held, before the choice of the next job is taken (4,564, 4,632, 4,700 and 4,768 against 4,550, 4,620, 4,690 and 4,760, each in segment 0 after the core reset)

Tile testbench
--------------

``prach_tile_tb`` instantiates ``prach_tile`` as ``dut`` and drives its ports
as the interface's Tile ports section allows. It is listed in
``signoff/prach_tile.toml`` as an extra bench with two runs, ``+seed=1`` and
``+seed=2``. Signoff counts an extra bench for coverage and mutants, but not in
the bench check and not at a release. Each run sends 16 passes and takes about
2,000 core cycles, a few milliseconds of simulation.

Seed words are sent as follows:

* Pass 0 takes the seed generator's order, even, odd and step for lane 0 and
  then for lane 1.
* Passes 1 to 4 send lane 1 a quarter-turn step after its odd seed, with q = 0,
  1, 2 and 3 in turn. Passes 1 and 3 send lane 1's three words before lane 0's,
  and passes 2 and 4 also give lane 0 a quarter-turn step.
* Later passes shuffle the six words, put up to two stale words of random lane
  and kind in front of them, and in one pass of four leave one shadow as it
  was. Half of them draw the seeds from the full range instead of from T(e).
* Each pass's seeds are sent while the pass before it runs, once its eighth
  sample has been taken. Between words ``seed_lane``, ``seed_kind`` and
  ``seed_data`` carry random values with ``seed_valid`` low, and the unused bits
  of a quarter-turn step word are random.

Seeds are drawn from T(e) of the nominal table or from -8191 .. 8191. The lane
applies a quarter turn as a multiplication by 8192 with saturation, which is
exact only down to -8191, so -8192 is never sent. T(e) never reaches it.

The samples are random, with rail values (-2048 and 2047) in every fourth
pass. From pass 1 on each pass has stall bursts of 1 to 4 cycles at a rate of
0 to 40%, which also fall on the first and last samples, between passes and
during result bursts. In a stall cycle all four broadcast inputs carry random
values, since the tile's input register must not load them. Passes follow
each other after 0 to 4 idle cycles. Pass 9 is cut by ``rst_n`` after 20 to 62
samples, with one idle cycle before the reset as the feeder gives it, and
every seed word is sent again after the release.

The bench keeps each lane's shadows as the interface defines them, so each
takes the last word of its kind and a reset clears the quarter-turn flag. From
the shadows at the first sample it computes the pass by the specification's
Arithmetic section, with the even and odd recursions (rnd_13 and saturation,
or exact quarter turns), the four rnd_6 products per sample and 32-bit sums.
The rounding, saturation and table functions come from ``prach_ref_pkg``. The
checks are:

* Every result word is compared in port order with the model, lane 0 and then
  lane 1, each as the real and imaginary parts of +r and then of -r.
* Every burst is exactly eight words on consecutive cycles. A word that no pass
  expects fails, as does a missing one after 120 idle cycles at the end, so the
  cut pass must send nothing.
* A watchdog ends the run with ``BENCH FAIL`` after 40,000 cycles.
* The broadcast and lane assertions are bound into the tile as in the block
  bench.

Results
-------

The figures below come from commit eec0451, which holds the RTL and bench of
release 1.2. ``signoff run signoff/grazer_prach.toml --only
lock,design,bench,coverage -j 4`` passed its three groups (no lock file was
there to compare), with the coverage runs alongside the bench runs, on a shared
machine with a load average of 8 to 11. ``--only mutants -j 4`` then passed on
the same commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Time (s)
   * - ``+test=workload +seed=1``
     - 218,564
     - 4.5
   * - ``+test=stalls +seed=2``
     - 218,316
     - 4.9
   * - ``+test=ready +seed=3``
     - 334,145
     - 8.5
   * - ``+test=resets +seed=4``
     - 293,017
     - 6.4
   * - ``+test=table +seed=7``
     - 154,133
     - 2.9
   * - ``+test=vectors +seed=9``
     - 121,961
     - 2.4
   * - All six
     - 1,340,136
     - 29.5

The release 1.2 checks add 2,414 core cycles to the ready, resets and table
runs. Before them the six runs took 32.7 s at a load of 6 to 10. The nine
runs they replaced simulated 1.79 million core cycles and took 45.4 s at a
load of 12 to 14 on the same machine. Nearly all of a run's time is spent in
preambles at the real sample rate (about 96,000 cycles each) and in table
loads (26,000 cycles each before the streams). The streams save about 6,000
cycles per table load and readback. Folding the overrun run into the ready
run, the ring reset run into the table run and the core reset and reset sweep
runs into the resets run removes three table loads and three preambles that
only carried a case, about 360,000 cycles in all. The table run's final
readback is cut to the written entry and its two neighbours, since the bins
already show the write. Every other case and check of the nine runs is kept.

The workload run prints ``FIGURE segment_cycles 4550``, against the limit of
4,600, and its port-side cross-check saw 4,597 cycles from the last antenna 0
sample to the first antenna 1 bin in both preambles. Through the tile's
configuration (``signoff/prach_tile.toml --only lock,design,bench,coverage -j
4`` on commit eec0451) the same six runs pass, simulating for 24.9 s.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
   * - Line coverage
     - 90%
     - 99.66% (1,156 of 1,160)
   * - Branch coverage
     - 90%
     - 98.49% (458 of 465)
   * - Mutants, all modules
     - 26 of 30
     - 29 of 30 caught, one more proved equivalent and replaced
   * - Mutants, control logic
     - 14 of 20
     - 20 of 20 caught, one more set aside and redrawn

Four lines and seven branches are not reached, as before release 1.2, and
every line and branch of the release 1.2 RTL is reached. The draw of 25
December left three survivors. ``sample_writer.sv:78`` (line 81 since release
1.2) is now caught by the squeezed preamble of the resets run. In the run on
eec0451 ``collector_bank.sv:373`` survived again. Signoff set
``bin_output.sv:115`` aside by rule and without proof, as a change of idle RAM
pins, unused reads, word order or scan mode, and drew another control mutant
in its place, which was caught. No mutant of this draw falls in
the release 1.2 logic, so the faults in the checks table stand in for it. Both
mutants are listed here as known weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no run catches it
   * - ``collector_bank.sv:373``, ``out_hit || write_pending`` stuck at 1 in ``sram_enable``
     - The bank is enabled in cycles where nothing uses the access, so it reads a word that no register captures
     - No port sees an unused read. A read's data reaches the capture register at the edge before the sum or the output path takes it, and an extra read lands in the capture register one edge after that use, so its value is never taken. Neither ``bin_ready`` nor ring traffic nor a reset changes the port's arbitration or the capture timing. It is the kind of change that signoff sets aside for a RAM's idle pins, but its analysis did not finish on a design of this size
   * - ``bin_output.sv:115``, ``request_load`` stuck at 1 for ``request_last``
     - The output's request registers reload every cycle
     - The collector grants every output request in the cycle it is made (``out_grant`` is ``out_read``), so the return buffer takes ``request_last`` through its delay line from the cycle right after a load, when both versions hold the loaded value. Between loads the reloaded value is never sampled. ``bin_ready`` only delays the loads through the credits, ring accesses do not reach the output, and a core reset clears both versions alike, so no port stimulus tells them apart

An earlier draw, before the collector's pipeline change, also left a constant of the segment time
counter and the ring station's drop condition; the exact ``SEG_MAX`` check and
the drop sweep were added for them and catch both.

Tile mutants
^^^^^^^^^^^^

The tile is signed off with its own configuration,
``signoff/prach_tile.toml``. It runs the block bench with ``dut.u_tile0`` as
the design under test, draws its mutants inside that instance, and runs the
tile testbench as an extra bench. The mutant flow flattens the mutated tile,
so the lane assertions do not run in it. A mutant there is caught by the bins
at the block's ports, by the result words of the tile testbench, or by an
assertion of ``tb/prach_tile_assertions.sv`` that uses the tile's ports alone.

``signoff run signoff/prach_tile.toml --only design,bench,coverage,mutants``
on commit e93bdd6 passed all four checks. The six block runs simulated for
31.0 s in all. The bench check took 94 s because the coverage runs went
alongside it, and 37 s in a run of the design and bench checks alone. Each
tile testbench run takes under 0.01 s. Line and branch coverage of the tile
were both 100% (199 lines and 47 branches), as with the block bench alone.
The draw and its seed are those of the earlier runs on commit bb3828c. On
commit eec0451 (release 1.2) ``--only lock,design,bench,coverage -j 4`` passed
again with the same coverage. The tile's RTL did not change in release 1.2, so
its mutants were not run again.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Bar
     - Block bench alone
     - With the tile testbench
   * - All modules
     - 26 of 30
     - 28 of 30
     - 30 of 30, one more proved equivalent
   * - Control logic
     - 14 of 20
     - 17 of 20
     - 18 of 20

The tile testbench catches three of the five survivors of the block bench.
Each is in lane 1, and each shows only for seed words that the block never
sends. The flow recorded all three as caught in ``prach_tile_tb`` with
``+seed=2``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why the block bench misses it
     - Tile testbench passes that show it
   * - 13, ``prach_lane.sv:39``, ``seed_kind[1]`` stuck at 0 in lane 1's ``seed_odd_load``
     - A quarter-turn step word for lane 1 also loads lane 1's odd seed shadow
     - The block sends a quarter-turn step only for r = 0, 128, 256 and 384, and lane 1 of tile t works on the odd r = 12p + 2t + 1
     - Passes 1 to 4, where the step follows lane 1's odd seed
   * - 23, ``prach_lane.sv:165``, the case match of ``2'd1`` inverted in lane 1's ``active_imag``
     - Lane 1 takes a wrong step for a quarter turn
     - Lane 1's ``seed_quarter`` is never set, for the reason above
     - Every pass with a lane 1 quarter-turn step, passes 1 to 4 among them
   * - 105, ``prach_lane.sv:38``, ``seed_write`` stuck at 1 in lane 1's ``seed_even_load``
     - Lane 1's even seed shadow loads in every cycle in which the tile's seed kind register holds 0, lane 0's even word included
     - The seed generator sends lane 0's words and then lane 1's, also after a core reset, so the last even word before every pass is lane 1's own
     - Passes 1 and 3, and every later pass whose last even word is lane 0's

Two survivors remain. Neither changes the tile's outputs for any input that the
interface allows, so no check at the tile's ports can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no run catches it
   * - 92, ``prach_lane.sv:109``, lane 0's ``term_valid`` stuck at 1
     - The sums load in every unstalled cycle, and add the held term again in cycles without a term
     - Passes reach the tile without gaps (``a_pass_without_gaps``), so such cycles come only after a pass's last term. The result shadow loads at the edge that makes the first extra addition, so it still takes the pass's sums, and the next pass's first term reloads them. Only a gap inside a pass shows it
   * - 97, ``prach_lane.sv:109``, lane 1's ``operand_valid`` never reset
     - A valid bit can stay in the operand register through a reset
     - The feeder clears its stall one cycle before the tile's ``rst_n`` falls, so the first edge of the reset loads the bit from the cleared input register. Even with the stall held high through the reset, the stale bit carries neither first nor last and only adds to sums that the next pass reloads. No input that the interface allows shows it

Probes bound into the tiles and lanes of a scratch build saw, over the nine
runs of the block bench before it was merged into six, no quarter-turn word
for lane 1 of any tile, an unstalled edge in every tile reset, and no
unstalled cycle without a term inside a pass at the sums. In lane 1 of every
tile the even shadow as mutant 105 loads it equalled the real one at each
first sample of a pass (2,240 per tile in the workload run). A scratch bench
of the tile alone, run on the flattened tile, gave the real tile's words for
92 and 97 in every legal sequence tried, including a reset in mid-pass with
the stall held high. It needed a gap inside a pass to show 92, and a pass
without ``bc_first`` after such a reset to show 97.

The tile testbench was also run on scratch copies of the RTL with mutant 13,
23 or 105 written into lane 1 alone. Both runs failed on each copy, and only
lane 1's words were wrong. Mutant 13 showed in passes 1 to 4 and mutant 105
in passes 1 and 3. The copy of 23 tests the case items in order, so q = 0
still took its own item there and the mutant showed from pass 2 on.

Signoff counts an extra bench only outside a release. At a release the draw
is judged on the block bench alone, where 13, 23 and 105 survive again and
the tile stays at 28 of 30 and 17 of 20, still above both bars.

Assertion points
^^^^^^^^^^^^^^^^

Two assertion points were changed after the first runs, and both are worth
knowing before editing them:

* The lane operand checks are clocked on the falling edge of ``clk_core``, and
  the twiddle check compares with its own copy of the register from the last
  falling edge. Written with ``$stable`` on the rising edge, the twiddle check
  fired in stall cycles in lane 1 of every tile, while a probe bound into the
  lane showed neither a gated clock edge nor a change of the register in those
  cycles, and all bins stayed exact. The check as written now still fails when
  the operand clock gate ignores the stall.
* The sample path check was first bound into ``grazer_prach`` and reached into
  the tiles by hierarchical names. The mutant flow flattens the top, where
  those names do not exist, so the check is now split: the feeder's part is
  bound into ``feeder`` and uses only its ports, and the tile's part is the
  operand checks above.

The X checks cannot fail under Verilator, which has two states; they are kept
for a four-state simulator.
