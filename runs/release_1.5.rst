Release 1.5
===========

Release 1.5 of Grazer-PRACH mends the sample writer and the feeder, so the
block's layout is built again from the new RTL. The tile is unchanged: its
RTL, databases and GDS are release 1.3's byte for byte, with release 1.4's
fill. The block keeps its outline, pins, ports, budgets, floorplan, clock
plan and flow scripts, and ``REVISION`` reads 0x0000_0105. The rules that
changed are in the interface document, section Sample port, and the
specification, section Work schedule.

Faults that were mended
-----------------------

Five kinds of input lost preambles that were sent whole, or set
``SEG_MAX.overrun`` with ``bin_ready`` held at 1, on the RTL of releases 1.2
to 1.4. Each cause lay in the block's own logic.

.. list-table::
   :header-rows: 1

   * - Input
     - Seen on the RTL of release 1.4
     - Cause
     - Mend
   * - Antenna 0 ahead by 20 to 60, preambles back to back, a start flag on antenna 1 late in the first
     - The first preamble discarded (right), and the second lost too: antenna 0, already in it, was made idle, and antenna 1 began it alone and overran
     - A discard of the oldest preamble idled every antenna and freed every slot
     - Such a discard idles only the antennas still in the oldest preamble and keeps the slots of the next one
   * - Decimator restart, misplaced start and a second start flag, a missing start flag, a second start flag right after a preamble
     - ``SEG_MAX.overrun`` 1, although no bin was held back
     - Every overrun drop set the flag, also that of an antenna whose partner never began the preamble, which the feeder could never finish
     - An overrun drop sets the flag only while the other antenna is active or has stored all of the oldest preamble
   * - ``CTRL`` cleared between antenna 0's and antenna 1's start flags
     - The preamble discarded, overrun flag 1
     - Each antenna looked at ``CTRL.enable`` at its own start flag
     - An antenna that joins a preamble begun by the other antenna is not gated by the enable
   * - Antenna 0 ahead by 64 to 80, preambles back to back
     - The second preamble overran at antenna 0's sample 64
     - The last pass of segment 15 waited for both antennas' sample 1023, holding antenna 0's slot 1
     - The last pass runs when its slot is full, and the collector holds the antenna's finished words back from the output until both antennas have stored sample 1023, dropping them if the preamble is discarded first
   * - Both skew limits with one stall a pass, or with table writes during traffic
     - Overruns (in about half of the runs with table writes)
     - The feeder always read antenna 0's segment first, which left a slot about 66 cycles of margin at the limits
     - The feeder takes each antenna's segments in order and the two antennas in the order in which their slots fill, antenna 0 at most two segments and antenna 1 at most one ahead

The output sends antenna 0's bins of a preamble before antenna 1's, as
before, since antenna 1's final words can now be ready first. The segment
time in ``SEG_MAX`` counts the feeder's time on each antenna's segment from
the first cycle in which it could start, so a wait for the other antenna's
samples is no longer in it. In the workload run it reads 4,550, as before.

The bench runs faults and skew hold one case each (verification document,
section Runs). On the RTL of release 1.4, with the bench of release 1.5 and
the overrun assertions of release 1.4 (``signoff run
signoff/grazer_prach.toml --only design,bench -j 3`` in a work tree of
commit f41256a with the new bench files), every case failed::

    BENCH FAIL 414586000 restart: SEG_MAX overrun 1, expected 0
    BENCH FAIL 618146000 misplaced pair: SEG_MAX overrun 1, expected 0
    BENCH FAIL 779506000 missing start: SEG_MAX overrun 1, expected 0
    BENCH FAIL 1736639000 enable cleared: preamble with CTRL.enable cleared: 1678 bins missing (0 of the preamble taken)
    BENCH FAIL 1738706000 enable cleared: STATUS discarded 2, expected 1
    BENCH FAIL 2505358000 table rewrites: preamble with table writes: 1678 bins missing (0 of the preamble taken)
    BENCH FAIL 2636506000 second start: SEG_MAX overrun 1, expected 0
    BENCH FAIL 4527481000 lagging misplaced start: 1678 bins missing (0 of this preamble taken)
    BENCH FAIL 2079071000 lead 80 back to back: 1678 bins missing (0 of this preamble taken)
    BENCH FAIL 2990864000 stall test: preamble with antenna 1 ahead: 1678 bins missing (0 of the preamble taken)
    BENCH FAIL 4114140000 stall test: 1678 bins missing (0 of this preamble taken)

and the table run failed on ``REVISION`` (0x0000_0102 read, 0x0000_0105
expected). With the release 1.5 overrun assertions the faults run stops at
its first case (``a_overrun_flag_rises_on_drop``). On the release 1.5 RTL
all eight runs pass. The counts read after each case of the faults run:

.. list-table::
   :header-rows: 1

   * - Case
     - ``STATUS`` after it
     - ``SEG_MAX`` after it
   * - restart
     - 0x0002_0000
     - 0x0000_1180
   * - misplaced pair
     - 0x0002_0000 (after a core reset)
     - 0x0000_0000
   * - missing start
     - 0x0001_0000 (after a core reset)
     - 0x0000_0000
   * - enable cleared
     - 0x0001_0001
     - 0x0000_1180
   * - table rewrites
     - 0x0002_0002
     - 0x0000_11A8
   * - second start
     - 0x0003_0002
     - 0x0000_11A8
   * - lagging misplaced start
     - 0x0004_0003
     - 0x0000_11A8

The eight runs simulate 2.30 million core cycles, against 1.34 million for
the six runs of release 1.4. In the block's sign-off bench check they took
37.5 s (the six older runs 21.2 s, faults 8.8 s, skew 7.6 s), near the
bench's 40 s budget. Runs measured beside other jobs took up to 58 s.

The faults run's seed puts antenna 1's sample n + 16 90 cycles before
antenna 0's sample n in the preamble with table writes. Across seeds, on
the release 1.4 RTL, offsets of 79 cycles or more overran and 74 or less
passed; with the writes left out the same seed passed, so the writes cause
the overrun. In the chain of the faults run the second-start case cannot
show the flag on the release 1.4 RTL, since an earlier case has set it; a
scratch variant with a core reset before it failed on that case alone
(``second start: SEG_MAX overrun 1``).

Measured with a monitor in a scratch build, with antenna 1 ahead by 16 on
the nominal grid: on the release 1.4 RTL a slot was free 66 cycles before
the sample that reuses it (the bench's ``RELEASE_MARGIN``), and on the
release 1.5 RTL the tightest slot, antenna 0's slot 0, is free 3,159
cycles before, antenna 1's slots 3,852. The resets run's squeeze of 66
cycles is kept and passes, but no longer places a sample in the release
cycle (verification document, section Runs).

``SEG_MAX`` after the skew run's case with antenna 0 ahead by 80 and
preambles back to back reads 6,098, with nothing stalled and every bin
exact. Antenna 0's first job of the second preamble took 3,857 cycles: it
counts from its first possible cycle, and its first pass waited for the
output, which held the first preamble's antenna 0 words until antenna 1
stored sample 1023. The interface document now says that such a wait
counts.

Not reached by any run (sign-off's coverage lists them): the collector's
cancel of finished words (``antenna_cancel``) and the feeder's drop that
leaves one antenna's jobs running. A scratch variant of the faults run's
last case (antenna 0 ahead by 50 to 60, the misplaced start at antenna 1's
sample 1015 to 1021) reached both and passed; it is not in the bench.

Build and sign-off
------------------

The build ran in ``build/`` (a link to an empty cache folder) from a work
tree whose RTL, scripts and constraints are those of commit 3e9afcf; it was
not repeated from a clean clone. Commands and times (UTC, 29 to 30 December
2026):

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - Minutes
     - Result
   * - ``make LEVEL=prach_tile THREADS=4 final abstract``
     - 21:47
     - 35
     - ``12_final.odb`` SHA-256 ``583f8b46...``, release 1.3's
   * - ``make LEVEL=grazer_prach THREADS=8 final``
     - 22:22
     - 27
     - final: setup WNS 0.625 ns, hold WNS 0.051 ns (global route -0.476 ns estimated)
   * - ``make LEVEL=grazer_prach THREADS=8 gdsfill`` (the tile's fill first)
     - 01:05
     - 5
     - tile ``13_fill.gds`` ``4ba82311...`` (release 1.4's), block ``06f9f3dd...``
   * - ``signoff run signoff/prach_tile.toml -j 6``
     - 01:10
     - 23
     - ``SIGNOFF PASS prach_tile: 29 passed``
   * - ``signoff run signoff/grazer_prach.toml --record -j 8``
     - 01:35
     - 35
     - ``SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc``
   * - ``make check-flat check-scan check-xprop check-gds check-fill check-spares check-ir``, ``check-floorplan`` of both levels on ``5_place``
     - 01:35
     - 10
     - pass, the four-state check after commit 9743168
   * - ``make handoff handoff-check``
     - 01:46
     - 5
     - pass

The block's ``12_final.odb`` has SHA-256 ``05a8c3c5...``. Its sign-off
figures against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Setup at slow, hold at fast (``func``)
     - +0.431 ns, +0.055 ns
     - +0.625 ns, +0.051 ns
   * - Register clock spread, port registers
     - 0.347 ns, 0.134 ns
     - 0.405 ns, 0.241 ns
   * - Placed cells, spares, ties
     - 30,820, 540, 1,260
     - 31,375, 564, 1,316
   * - Power at typical (clock)
     - 178.55 mW
     - 178.45 mW (9.78 mW)
   * - Static IR drop, block alone and with the tile
     - 0.090%, 0.164%
     - 0.082%, 0.156%
   * - Coverage, lines and branches
     - 99.66%, 98.49%
     - 99.51%, 97.37%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Activ density over the outline without the keep-out
     - 33.10%
     - 33.13% (``scripts/density_global.py``)

Lines of the block's sign-off::

    PASS  bench        12 of 12 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  gatesim      16 of 16 items passed, 1082 s
    PASS  lvs          13 of 13 items passed, 1264 s
    PASS  mutants      2 of 2 items passed, 1327 s
            note: survivor 1 (all): rtl/collector_bank.sv:373: 'out_hit || write_pending' stuck at 1
            note: survivor 8 (all): rtl/sample_writer.sv:86: '!released' stuck at 1
    OPEN  drc          3 of 11 items passed, 2127 s
    SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The density rows fail the same rules and windows as in release 1.4. The
block's clock spread grew from 0.347 to 0.405 ns and its port registers
from 0.134 to 0.241 ns against the mean; neither was looked into. The
survivor at ``sample_writer.sv:86`` needs a run that puts a sample into a
slot in its release cycle, which no run does on this feeder. Latch-up
(R5-2) was not run on this layout.
