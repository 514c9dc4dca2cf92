# Grazer-PRACH

Grazer-PRACH is the PRACH front end of a 2T2R small-cell radio unit, hardened
in the IHP SG13G2 kit at 120 MHz. It takes the CP-stripped long preamble of two
antennas and computes the 839 bins from -419 to +419 of a 1,024-point DFT per
antenna, directly, as sums of sample times twiddle. Twelve lanes in six copies
of one tile (`prach_tile`, two lanes each) work on each broadcast sample at
once, and the top (`grazer_prach`) holds the sample buffer, the twiddle table,
four partial-sum banks, the feeder with the global stall, the bin output and
the control ring.

**Release 1.9 is built from commit 5793c75 and not declared.** It mends
the feeder, which began the standby seed read too early when the first
read of a job's second-to-last pass was held: with `STALL_TEST` at
position 0 after a core reset, `SEG_MAX` read 4,564 where the interface
document gives 4,550 to 4,552. The standby read now waits for that first
read (specification, section Seeds), and `REVISION` reads 0x0000_0109. The
new bench run `standby` fails on the release 1.7 feeder with each length
field from 0 to 3 and passes now (`runs/release_1.9.rst`). The tile is
release 1.3's, and the block is laid out again with release 1.8's
settings and stages. In a clean clone of 5793c75, `make signoff
SIGNOFF_ARGS='--record -j 14'` found the tile and the block up to date,
since the same clone at b9c1fc3, whose RTL and flow files are those of
5793c75, had built them by `make` from the tile of release 1.8; it then
signed off both levels and ran every check and the hand-off. Every
project check and the hand-off with its load test passed, and `make
signoff` ended in `FAIL signoff: grazer_prach-signoff` on the block's
verdict. The block's sign-off ended in `SIGNOFF OPEN grazer_prach (not signed off): 28 passed;
open: drc` (the eight density rows only), with setup +0.417 ns and hold
+0.029 ns, power 179.49 mW and IR drop 0.072%; the tile's ended in
`SIGNOFF PASS prach_tile: 27 passed` with release 1.3's figures. In the
clone `lock` was not applicable at either level, since the specification's
lock is not beside it; it passed at both levels in the development tree
with the same files. The Activ density misses as before, so release 1.9
is not declared either.

**Release 1.8 is built from commit a0599ca and not declared.** It mends
the block's power grid. Its Metal5 straps lay 0.23 um from the Metal5 pads
of the via stacks of the rail beside each of them, of the other net,
where the kit's M5.e asks 0.24 um beside a line wider than 0.39 um
(`grazer_prach:drc:rule/M5.e`, 1,064 places). The kit's deck does not
measure a space between two wide shapes, so sign-off's `drc` passed it.
The straps are now centred midway between two rails, and a project check
of our own, `make check-wide-space` (`scripts/wide_space.py`), measures
these rules on Metal1 to Metal5 of both layouts. It found the 1,064
places on the old grid and finds none on either level of release 1.8. The
block's post-route rounds no longer buffer, since their fanout repair
counted antenna diodes and one new buffer took the seed bus to -1.53 ns.
The RTL is release 1.7's (`REVISION` 0x0000_0107) and the tile is release
1.3's. The resets run gains a core reset in the middle of a job, followed
by a preamble whose first job takes no switch, which fails on a feeder
whose `next_pass` has no reset value (`runs/release_1.8.rst`).
The block's sign-off ended in `SIGNOFF OPEN grazer_prach (not signed
off): 29 passed; open: drc` (the eight density rows only), with setup
+0.610 ns and hold +0.056 ns, power 179.45 mW and IR drop 0.066%; the
tile's ended in `SIGNOFF PASS prach_tile: 28 passed` with release 1.3's
figures. A first sign-off run of this build before the slew ECO failed
`electrical` on those two loads (2.80 ns against 2.51 ns at slow). Flat
timing, scan, the GDS, fill, wide-space, IR, floorplan and spare checks and
the hand-off with its load test passed on the release 1.8 layouts, each run
on its own. The stages of the block before its post-route rounds were not
run again after the rounds' setting changed, and the ECO stage ran by hand
with the make stage's commands (release record); no clean `make signoff`
of commit a0599ca has been run. The Activ density misses as before, so
release 1.8 is not declared either.

**Release 1.7 is built from commit af76b50 and not declared.** It mends
the feeder and the seed generator. With antenna 0 ahead by 63 or 64 and the
beats off their grid, release 1.6 made the seeds of the next job again each
time its choice flipped while it waited between jobs (`SEG_MAX` up to
4,566, and 4,634 with one stall a pass, over the requirements' 4,600), and
it counted a dropped job's cycles in the next job (`SEG_MAX` 6,720). The
feeder now keeps the chosen job until the other one can go and the chosen
one cannot, the seed generator keeps the other candidate's first seeds in
a standby store and swaps them in at such a switch, the choice is taken
two passes before a job ends so that both sets of seeds are ready, and the
job counter is cleared at every job end. The switch's own cycle counts, so
a segment reads up to 4,482 cycles without stalls and 4,552 with one stall
a pass (interface document, section Registers). `REVISION` reads
0x0000_0107. The new bench run `jitter` fails on the release 1.6 RTL in all
three of its cases and passes now (`runs/release_1.7.rst`). The block was
laid out again from a clean `build/` with release 1.6's scripts, and the
tile rebuilt with release 1.3's, whose sign-off gave release 1.3's figures
to the last digit. The block's sign-off ended in `SIGNOFF OPEN grazer_prach
(not signed off): 29 passed; open: drc` (the eight density rows), the
tile's in `SIGNOFF PASS prach_tile: 28 passed`, with the block's setup
+0.063 ns and hold +0.052 ns, power 179.50 mW, coverage 99.38% of lines and
98.16% of branches, and 28 of 30 mutants (19 of 20 in control) caught.
Flat timing, scan, the four-state simulation, the GDS, fill, IR, floorplan
and spare checks and the hand-off with its load test passed, each run on
its own. The build was made in the development tree, not from a clean clone.
The block's Activ density (33.33%) misses the kit's rules, as in releases
1.4 to 1.6, so release 1.7 is not declared either. Latch-up has not been
run on its layout (R5-2).

**Release 1.6 is built from commit 5b34888 and not declared.** It
mends the feeder. A pass that waits for the output no longer raises the
stall while the lanes still hold the results of the pass before, which the
output may be waiting for: with antenna 1 ahead by 16 and early samples the
block had hung until an overrun discarded the next preamble. And the
feeder chooses the next job from the slots' fill, so on the grid it no
longer makes the seeds again after choosing the wrong antenna (the segment
time without stalls was 4,522 with antenna 0 ahead by 64 to 80). Two faults
remain in release 1.6: with antenna 0 ahead by 63 or 64 and the beats off
their grid, the feeder still makes seeds again while it waits between jobs
(`SEG_MAX` up to 4,566, and 4,634 with one stall a pass), and a dropped
job's cycles count in the next job (`SEG_MAX` 6,720). Both are mended in
release 1.7. The interface now gives how early a sample may come at each skew limit
(2,990 cycles with antenna 1 ahead by 16, 1,340 with antenna 0 ahead by 80;
the old 3,000 held only at the first). `REVISION` reads 0x0000_0106. A new
bench run (`order`), `SEG_MAX` checks in the resets and skew runs and the
bound assertion `a_output_wait_after_summing` each fail on the release 1.5
RTL and pass now (`runs/release_1.6.rst`). The block is laid out again from
the new RTL with release 1.5's scripts and one new stage, a capacitance ECO
on the filled database (`flow/cap_eco.tcl`), which buffers the one output
left over its limit. The tile is release 1.3's byte for byte. The block's
sign-off ended in `SIGNOFF OPEN grazer_prach (not signed off): 29 passed; open: drc`
(the eight density rows), the tile's in `SIGNOFF PASS prach_tile: 28 passed`,
with the block's setup +0.216 ns and hold +0.051 ns, power 179.06 mW,
coverage 99.52% of lines and 98.05% of branches, and 28 of 30 mutants (19 of
20 in control) caught. Flat timing, scan, the four-state simulation, the
GDS, fill, IR, floorplan and spare checks and the hand-off with its load
test passed, each run on its own. The build was made in a work tree, not
from a clean clone. As in releases 1.4 and 1.5, the block's Activ density
(33.14%) misses the kit's rules, so release 1.6 is not declared either.
Latch-up has not been run on its layout (R5-2).

**Release 1.5 is built from commit 3e9afcf and not declared.** It mends
the sample writer and the feeder: a discard of a preamble no longer loses the
next one that an antenna has already begun, `CTRL.enable` gates only the
first start flag of a preamble, `SEG_MAX.overrun` is no longer set by a
preamble that one antenna runs alone, and the skew limits (antenna 1 ahead by
16, antenna 0 by 80) hold with preambles back to back and for any segment
time up to 4,600 cycles, since the feeder now takes each antenna's segments
in the order in which their slots fill (interface document, section Sample
port; `runs/release_1.5.rst`). `REVISION` reads 0x0000_0105. Two new bench
runs hold the five kinds of input that failed, and each fails on the RTL of
release 1.4. The block is laid out again from the new RTL with release
1.4's scripts; the tile is release 1.3's byte for byte. The build's files were made from a
work tree whose RTL, scripts and constraints are those of commit 3e9afcf,
and were not rebuilt from a clean clone. The tile's sign-off ended in
`SIGNOFF PASS prach_tile: 29 passed`, the block's in `SIGNOFF OPEN
grazer_prach (not signed off): 29 passed; open: drc` (the eight density
rows), with setup +0.625 ns and hold +0.051 ns at sign-off, power 178.45 mW,
coverage 99.51% of lines and 97.37% of branches and 28 of 30 mutants caught
(20 of 20 in control). Flat timing, scan, the four-state simulation, the GDS,
fill, IR and spare checks, the floorplan check on the placed databases and
the hand-off with its load test passed, each run on its own. As in
release 1.4, the block's Activ density misses the kit's rules, so the
block's sign-off ends in SIGNOFF OPEN on the density rows of
`signoff/pending` and `make signoff-release` would fail at the block; that is
why release 1.5 is not declared either. Latch-up has not been run on the
release 1.5 layout (R5-2).

**Release 1.4 is built from commit 7665b66 and not declared.** It adds
fill to both layouts, in the GDS alone, on the databases of release 1.3,
and signs the block off with the kit's density rules (design review R6-2).
A stage after the final GDS (`make gdsfill`, `flow/gds_fill.py`) draws
floating fill by query on the layers that each level owns and writes
`13_fill.gds`, which sign-off, the checks and the hand-off read; the
databases and the unfilled `12_final.gds` stay release 1.3's, and `make
check-fill` shows that each filled file adds only fill and the block's
boundary (physical design document, section Fill). From a clean clone of
7665b66 with an empty `build/`, `make signoff SIGNOFF_ARGS='--record -j 8'`
(28 to 29 December 2026) rebuilt both levels from the RTL, byte for byte
release 1.3's databases and unfilled GDS, and the filled GDS of the fill
runs; the tile's sign-off ended in SIGNOFF PASS (28 checks, its DRC with
the kit's extra rules on the filled GDS), the block's in `SIGNOFF OPEN
grazer_prach (not signed off): 29 passed; open: drc`, and every project
check and the hand-off load test passed (`runs/release_1.4.rst`). The
block's main DRC and LVS pass on the filled GDS; the kit's density rules
fail on Activ (33.10% of the block against a global minimum of 35%, and
six 800 um windows of its east pocket at 20.9% to 24.9% against 25%, the
block's own miss), on TopMetal2 (the chip's layer) and on windows that lie
partly over the keep-out. Each of those is a row of `signoff/pending`, so
the block is not signed off on its density and `make signoff-release`
fails at the block, since it allows nothing open: on the release build it ended `SIGNOFF FAIL grazer_prach (not signed off): 30 passed; failed: drc` (the tile's `SIGNOFF PASS prach_tile: 29 passed`). That is why release 1.4 is not declared;
the Activ miss needs a base-layer change. With its fill extracted as
grounded metal the tile keeps +0.156 ns of setup and +0.045 ns of hold,
the block +0.122 ns and +0.059 ns (`runs/fill_timing_1.4.rst`). Latch-up
on the filled block (R5-2): the block's extra-rules run on the filled GDS started in the first minute of its session (20:57 UTC, 28 December); by 04:00 on 29 December the front-end deck `extra0` (6.82 hours), `LU.a`, `LU.d`, `LU.d1`, the metal rules and the main rules were clean, and the latch-up deck `extra4` (`LU.c`, `LU.c1`) was still running after 6.85 hours, so latch-up has no verdict yet (`runs/release_1.4.rst`, section Latch-up on the filled block). Until a release is declared, the last
declared release is 1.3.

**Release 1.3 is commit 0785f0c.** It is release 1.2's function on new base
layers: both levels are built again from the 1.2 RTL with the same outlines,
pins, ports, grid, clock plan and budgets, so the function is in the logic
and every spare cell is free. The flow now times what sign-off times: its
final stage reads each corner's own parasitics, the constraints after them,
as sign-off does, and the tile gets a post-route repair on extracted
parasitics, with margins before routing set from the measured difference
between estimates and extraction (`runs/flow_signoff_timing.rst`). The tile
gives each spare cell one tie, which its inputs share, and sizes down the
combinational cells that have setup slack to spare at global route, for
power (`runs/tile_recovery_1.3.rst`). From a clean clone with an empty
`build/`, `make signoff` built both levels from the RTL to GDS, both
sign-off runs ended in SIGNOFF PASS with records renewed by `--record`,
every project check and the hand-off load test passed, and `make
signoff-release` passed at both levels (`runs/release_1.3.rst`). A first
build of release 1.3 (commit 517f4eb, 27 December) met the tile's setup and
hold aims but missed its area and power aims; it is superseded and kept on
record (`runs/release_1.3_first_build.rst`). Up to commit 1598a8c the commits after 0785f0c on `main` changed documents
and measurement scripts that no build step reads, so that commit builds
release 1.3; later commits add the fill of release 1.4. `REVISION` still
reads 0x0000_0102: it names the function, and the chip tells the 1.3 layout
from the 1.2 layout by its mask revision.

| Tile at sign-off | Release 1.2 | Aim | Release 1.3 |
|---|---|---|---|
| Setup WNS at slow | +0.102 ns | at least +0.197 ns | +0.257 ns, met |
| Hold WNS at fast | +0.030 ns | at least +0.030 ns | +0.043 ns, met |
| Cell area | 447,389 um2 | at most 447,389 um2 | 440,075 um2, met (7,314 under) |
| Power at typical on the workload | 25.484 mW | at most 25.48 mW | 25.419 mW, met (0.065 under) |

All four of the tile's aims are met, in sign-off's figures of the release
run. The 784 ties fewer took 5,971 um2 off the tile (trial T9), and the 498
cells sized down one drive at global route about 1,700 um2 and 0.075 mW
more (trial T13a against T12, the same build without that step), almost all
of it in the logic (clock 6.562 mW, registers 8.072, logic 10.786 in the
release, against 6.553, 8.026 and 10.905 in release 1.2). The block meets setup and hold in
every mode and corner (+0.431 and +0.055 ns; shift +7.091 ns), every spare is
free and every register lies within 134.5 um of a free spare of each kind
(R5-4), every tile's registers lie within +0.012 to +0.123 ns of the block's
mean clock arrival at slow in flat timing (`u_tile2` was 3 ps over the 150
ps aim before), and its power with the six tiles is 178.55 mW against release
1.2's 178.24 mW. The flow's final setup and hold at both levels lie within a
picosecond of sign-off's (R5-1). Latch-up on the new front end (R5-2):
the extra DRC decks ran on the release 1.3 block GDS from 05:20 UTC on 28
December, after the release runs and their landing checks, until the machine
was shut down at about 06:30: `LU.a`, `LU.d`, `LU.d1` and the metal rules
were clean, and the latch-up deck (6.8 hours on the 1.2 layout) had not
finished, so latch-up on this front end has no verdict (R5-2, open;
`runs/signoff_grazer_prach.rst`, section Extra DRC rules on the release 1.3
layout).

**Release 1.2 is commit efbbcb3.** It changed the block's function in two
small ways, in its metal layers alone, on the base layers of release 1.1: a
read-only `REVISION` register at 0x07 (0x0000_0102) and the overrun flag
`SEG_MAX[16]` (`doc/interface.rst`, section Registers), by a patch on 16 of
the block's spare cells (`eco/release_1.2/grazer_prach.patch`,
`runs/eco_1.2.rst`). Both sign-off runs ended in SIGNOFF PASS, the block's
with `[frozen]` against the base (`runs/release_1.2.rst`).

**Release 1.1 is commit f97003e.** It mends what release 1.0 lacked for a
chip's hand-off, on the same RTL, outlines, ports, clocks and budgets: spare
cells at both levels for metal-only changes (49 clusters of 12 cells in the
tile, 44 in the block), the block's core inset so that no shape of either
GDS reaches past its die, and supply pins, leakage and the outline's area in
every Liberty view. From a clean checkout of that commit with an empty
`build/`, `make signoff` built both levels from the RTL, both sign-off runs
ended in SIGNOFF PASS on records renewed for the spares, every project check
(the spare check and the within-die GDS check among them) and the hand-off
load test passed, and `make signoff-release` passed at both levels.
`runs/release_1.1.rst` has the commands, durations, verdict lines and the
figures against release 1.0.

**Release 1.0 is commit bcc8691** (`runs/release_1.0.rst`), signed off the
same way on 26 December 2026, without spares, with the block's GDS up to
0.63 um past its die and with views that had no supply pins.

![Block layout, small: six tiles in two mirrored rows around the spine of SRAMs and logic, the north-east keep-out empty](doc/images/grazer_prach_small.png)

The picture is the block's filled GDS of release 1.9 (the build of the
runs in `runs/release_1.9.rst`), routing layers only and without their
fill; the larger pictures of the block and the tile alone are
`doc/images/grazer_prach.png` and `doc/images/prach_tile.png`, and
`doc/images/grazer_prach_fill.png` shows Metal2 and Metal3 with their fill
around the channel between the two south-west tiles (x 790 to 930 um, y 740
to 880 um). All four are made by `make pictures` (`scripts/layout_picture.py`)
from the filled GDS of each level.

## Targets and results

Figures come from release 1.3 (the `make signoff` run on a clean clone of
commit 0785f0c, 28 December 2026) unless the last column names another run;
`runs/` has the records and `runs/runs.csv` the run table. "Flow" figures are
OpenROAD's own after extraction, which now read as sign-off's do; "sign-off"
figures are from `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` 8.333 ns at slow (1.08 V, 125 C), tile | setup and hold met in every mode and corner | setup +0.257 ns (slow, max RC), hold +0.043 ns (fast, min RC); flow +0.257 / +0.043 ns | tile sign-off |
| `clk_core` 8.333 ns at slow, block | setup and hold met | release 1.9: setup +0.417 ns (slow, max RC), hold +0.029 ns (fast, min RC, from `smp_data[25]` into the sample writer); flow +0.417 / +0.028 ns (1.8: +0.610 / +0.056 ns; 1.7: +0.063 / +0.052 ns; 1.6: +0.216 / +0.051 ns; 1.5: +0.625 / +0.051 ns; 1.3: +0.431 / +0.055 ns) | block sign-off, release 1.9 |
| Flat timing of both levels | setup and hold met | release 1.9: setup +0.257 ns (slow, the tile's own paths), hold +0.048 ns (fast) | `make check-flat`, release 1.9 |
| Clock-pin slew | at most 150 ps at typical | tile 66.8 ps, block 80.7 ps (release 1.9; 1.7: 79.5 ps; 1.6: 113.5 ps) | sign-off of both levels |
| Tile register clock spread | at most 0.3 ns at slow (clock plan) | **missed by 4 ps**: sign-off skew 0.304 ns (0.26 ns at the tree stage). Three ungated registers sit behind a chain of 14 delay buffers from the tree builder, 0.20 ns after every gated register; the 1,918 gated registers spread over 0.098 ns (`runs/tile_clock_skew_1.3.rst`). To be mended in the next base-layer release (R6-1) | tile CTS log, tile sign-off |
| Block register clock spread | at most 0.3 ns at slow (clock plan) | **missed by 7 ps in release 1.9**: sign-off skew 0.307 ns, not looked into (release 1.7: 0.326 ns; not read for release 1.8; release 1.6: 0.415 ns, 1.5: 0.405 ns, 1.3: 0.347 ns, release 1.2: 0.415 ns). For release 1.3: The tree stage balances 79 groups on estimated parasitics a pad at a time, and routing moves them apart; without the south band's ungated registers, bank 2's north operand registers and broadcast gate 2 the spread is 0.284 ns (`runs/block_clock_skew_1.3.rst`). To be mended in the next base-layer release (R6-1) | block sign-off |
| Tiles' registers against the block's mean | within 150 ps (physical design) | release 1.9: -0.015 to +0.092 ns at slow (1.8: -0.053 to +0.131 ns; 1.7: -0.017 to +0.147 ns; 1.6: -0.007 to +0.108 ns; 1.3: +0.012 to +0.123 ns) | `make check-flat`, which fails beyond 150 ps at slow |
| Port registers | within sign-off's bound of the mean (300 ps, 500 ps with macros) | block 0.149 ns (release 1.9; 1.8: 0.140 ns; 1.7: 0.109 ns; 1.6: 0.153 ns; 1.5: 0.241 ns; 1.3: 0.134 ns), tile 0.260 ns | sign-off of both levels |
| SRAM clock pins | at most 0.5 ns before the registers | 0.35 to 0.45 ns before the registers' target at slow, at the tree stage's last round | block CTS log |
| Segment of both antennas, sustained, stalls present | at most 4,600 cycles | 4,550 cycles (`bench_segment_cycles`, release 1.9) | bench `test=workload`, sign-off |
| Accuracy of the bit-exact model | -55 dB of a full-scale bin | -56.22 dB worst over 2,962 inputs | `python3 model/test_model.py` |
| Tile size | 19,000 cells planned (38,000 bar) | 35,624 cells, 27,528 without ABC buffers; 33,817 placed, spares and their ties included | specification, section Size; tile sign-off |
| Top's own size | 12,000 cells planned (24,000 bar) | release 1.9: 19,039 cells synthesized (sign-off's count), the standby store of the seed generator among them; 35,870 placed, spares and ties among them (1.7: 19,091 and 36,458; 1.6: 16,423 and 31,591; 1.3: 15,828 and 30,820) | specification, section Size; block sign-off |
| Spare cells | about 1 to 2% of placed cells; every register within about 100 um (tile) and 150 um (block) of a free spare of each kind | tile 588 in 49 clusters (1.74%) with one tie each, within 92.2 um; block (release 1.9) 660 in 55 clusters (1.84% of placed cells) with one tie an input, within 137.9 um (1.8: 696 in 58, 135.2 um); all free | `make check-spares` |
| Density after fill (block's sign-off, the kit's density rules) | every global and 800 um window rule for Activ, GatPoly, Metal1 to Metal5 and TopMetal1 | Metal1 to Metal5 39.5% to 48.3%, TopMetal1 35.3%, GatPoly 18.9% over the block's outline without the keep-out (before fill 9.4% to 23.7%, 5.3%, 17.3%); every metal window passes inside the outline. **Missed**: Activ 33.10% (minimum 35%; 33.33% in release 1.7 by `scripts/density_global.py`) and six Activ windows of the east pocket at 20.9% to 24.9% (25%), since the rows there hold mostly filler cells; TopMetal2 0% (the chip's layer); and metal windows partly over the keep-out, which the deck divides by their whole area. All are pending rows | block sign-off, release 1.4 build (`runs/release_1.4.rst`) |
| Spaces beside wide metal lines (the kit's M1.e, M1.f, Mn.e, Mn.f) | none under the rule's space | none on either level of releases 1.8 and 1.9; 1,064 M5.e places on the release 1.7 grid, which sign-off's `drc` does not measure | `make check-wide-space`, release 1.9 |
| Layout within the outline | every shape of every layer within the die | both levels (1.0: the block to (-0.24, -0.63) and (3,467.76, 2,600.86) um) | `make check-gds` |
| Tile utilization | 58% at the outline's derivation | 65.6% routed; cell area 440,075 um2 against the aim of at most 447,389 (met) | tile sign-off |
| Tile aspect, block outline | tile at most 1.5; block about 4:3 | tile 837.12 x 812.70 um (1.03); block 3,467.52 x 2,600.64 um (1.333), core inset by 1.92 and 3.78 um | floorplan check, `doc/physical.rst` |
| Channels between tiles | at most 35 um | 34.56 um (site grid) | floorplan check |
| Static IR drop | 1.5% per rail at each level, 3% together | tile 0.075%, block 0.072% in release 1.9 (0.066% in 1.7 and 1.8) (fed over the TopMetal1 strap pins); together at most 0.147% | sign-off of both levels, `make check-ir` |
| Power | tile at most 25.48 mW (release 1.2's) | tile 25.419 mW (met), block 179.49 mW with its six tiles in release 1.9 (1.8: 179.45 mW; 1.7: 179.50 mW; 1.6: 179.06 mW; 1.5: 178.45 mW; 1.3: 178.55 mW; 1.2: 178.24 mW; clock 10.4 mW in 1.6), at typical on the workload | sign-off of both levels |
| Antennas | none over the kit's ratio | both levels clean; the block's check covers the nets into the tiles' inputs | sign-off of both levels |
| Testbench coverage | 90% lines and branches | block 99.38% lines, 98.16% branches (releases 1.7 to 1.9); tile 100% and 100% | sign-off of both levels |
| Mutants | 26 of 30, 14 of 20 in control | block 28 of 30, 19 of 20 in releases 1.7 to 1.9, the same survivors as in 1.6 (survivors `collector_bank.sv:373`, `sample_writer.sv:89`, which no run reaches since no sample comes in a slot's release cycle, and in control `bin_output.sv:120`, `request_load` stuck at 1 for `request_last`); tile 30 of 30, 18 of 20 with its own testbench | sign-off of both levels |

## Closed and open

Done for release 1.9, which is built and not declared: the feeder no
longer starts a standby read while the first read of a job's
second-to-last pass is held, so `SEG_MAX` reads 4,480 + 70 × (`length` +
1) with one `STALL_TEST` hit a pass at position 0 (design review R10-1), held by the new
standby run, which fails on the release 1.7 feeder; the block laid out
again by `make` in a clean clone and signed off there by `make signoff`
(SIGNOFF OPEN on the density rows only), every project check and the
hand-off passed. After the release build, the bench also runs the jitter
run with seed 9, whose stall case holds the same fault with `sweep` set
(4,558 on the release 1.7 feeder); the release's own sign-off ran the
bench without it. Open in release 1.9: as in release 1.8.

Done for release 1.8, which is built and not declared:
`grazer_prach:drc:rule/M5.e` (1,064 places where a Metal5 strap of the
block lay 0.23 um from a rail's via-stack pad of the other net) is mended
in the grid and held by `make check-wide-space`, which found those places
on the old grid and none on either level of release 1.8; the resets run's
new step holds the feeder's `next_pass` reset, which no run checked before.
Open in release 1.8: as in release 1.7 (below), and sign-off's `drc` still
does not measure a space between two wide shapes (Open items).

Done for release 1.7, which is built and not declared: the feeder no
longer makes seeds again while it waits between jobs, whatever order the
two slots fill in, and a dropped job's cycles no longer count in the next
job (design review R9-1, R9-2), each held by a case of the new jitter run
that fails on the release 1.6 RTL; the documents brought in line, with the
segment time's switch cycle (up to 4,482 without stalls, 4,552 with one
stall a pass); the tile rebuilt and the block laid out again from a clean
`build/` and signed off (SIGNOFF OPEN on the density rows only); every
project check and the hand-off passed. Open in release 1.7: the block's
Activ density; latch-up (R5-2, not run); the bench's time (135 s beside
other jobs against the 40 s that sign-off asks of all runs together); three
surviving mutants and the other items under Open items; R6-1 (block spread
0.326 ns), R6-3 and R6-4.

Done for release 1.6, which is built and not declared: the feeder's wait
for the output no longer holds the results it waits for, and the next job
is chosen from the slots' fill so that on the grid its seeds are made once (design
review R8-1, R8-2), each held by bench checks and a bound assertion that
fail on the release 1.5 RTL; the interface's figure for early samples given
at each skew limit from measurements on the new RTL (R8-3); the block laid
out again, with a capacitance ECO stage for the one output left over its
limit, and signed off (SIGNOFF OPEN on the density rows only); every project
check and the hand-off passed. Open in release 1.6: the seeds made again
while the feeder waits between jobs with the beats off their grid, and a
dropped job's cycles in the next job's count (both mended in release
1.7); the block's Activ density; latch-up (R5-2, not run); the bench's time (about 45 s against the
40 s that sign-off asks of all runs together); three surviving mutants and
the other items under Open items; R6-1 (block spread 0.415 ns), R6-3 and
R6-4.

Done for release 1.5, which is built and not declared: the sample writer
and feeder mended for the five kinds of input that lost preambles or set
the overrun flag with `bin_ready` high (design review R7-1 to R7-5), each
held by a bench case that fails on the release 1.4 RTL; the documents
brought in line, with twelve gaps of the interface and model documents
closed; the block laid out again and signed off (SIGNOFF OPEN on the
density rows only), every project check and the hand-off passed. Open in
release 1.5: the block's Activ density, as in release 1.4; latch-up on its
layout (R5-2, not run); the survivor at `sample_writer.sv:86`; the two RTL
paths that no run reaches and the other weaknesses listed under Open items;
R6-1 (block spread now 0.405 ns), R6-3 and R6-4, which release 1.5 does not
take up.

Done for release 1.4, which is built and not declared: both layouts filled
in the GDS alone by a stage of the flow, with the fill plan by layer and
level in the physical design document; the block's sign-off with the kit's
density rules, which pass on every metal inside the block's outline and
leave eight pending rows (Activ, TopMetal2, windows over the keep-out); the
fill's effect on timing bounded at both levels; a check that each filled
file adds only fill (`make check-fill`); the clock-spread misses of release
1.3 written plainly (R6-1) with the block's cause read; the clean-clone
build of commit 7665b66, byte for byte release 1.3's databases and unfilled
GDS. Closed after the release build: the hand-off load test now checks
each clock tree path arc of every view against the latency at the clock's
sinks, and was seen to fail on views with one arc changed (`runs/handoff.rst`,
section Clock tree path arcs against the latency at the sinks). Open in release 1.4: the block's Activ density (`AFil.g`, `AFil.g2`),
so `make signoff-release` fails at the block; latch-up on the filled block (R5-2), whose deck for `LU.c` and `LU.c1` had not ended after 6.85 hours. Open for the next
base-layer release: R6-1, R6-3, R6-4 and the Activ density.

Closed in release 1.3: the split of the flow's final timing from sign-off's
on the 1.2 layouts and a flow whose final report now equals sign-off's at
both levels (R5-1); the tile's four aims, setup slack back above release
1.0's (+0.257 ns) with hold, cell area and power within release 1.2's; both
levels built anew from the 1.2 RTL with every spare free and within reach
(R5-4); every tile's clock offset within 150 ps, now held by the flat check;
what `REVISION` names, written in the interface document and the
integration notes (R5-3). Open from release 1.3: latch-up on the new front
end, whose run cannot end within the session that starts it (R5-2). Closed in release 1.2: the `REVISION` register and the
overrun flag with their bench checks and bound assertions, made then in the
block's metal alone. Closed in release 1.1: spare cells at both levels with
their plan and check, both layouts within their outlines, supply pins,
leakage and outline area in every view with the load test that fails without
them. Closed in release 1.0: the RTL of both levels with its bench, model,
assertions, coverage and mutants; both layouts with their designed clock
trees; sign-off of both levels on the kit's cell Liberty; the project's own
checks; the hand-off views with their load test (`runs/handoff.rst`) and the
integration notes (`doc/integration.rst`). The other open items are in the
last section; none of them fails a check.

## Flat timing of the stall and the broadcast

From `make check-flat` (`scripts/flat_timing.tcl`) in release 1.3 (the
build of commit 0785f0c), both levels' final netlists read flat with the
flow's max-RC SPEF at slow and min-RC SPEF at fast, one corner a session, on
the kit's cell Liberty. The check passes: setup WNS +0.257 ns at slow and
+2.910 ns at fast, hold WNS +0.142 ns at slow and +0.053 ns at fast, and
every tile's clock offset within 150 ps at slow. Worst slack in ns of the
paths from the feeder's per-tile stall register and broadcast registers into
each lane's registers, and the tile's mean `clk_core` latency at its
registers less the block's mean:

| Tile | Lane | Stall setup, slow | Stall hold, fast | Broadcast setup, slow | Broadcast hold, fast | Offset, slow | Offset, fast |
|---|---|---|---|---|---|---|---|
| `u_tile0` | 0 | 4.110 | 0.465 | 5.178 | 0.167 | +0.123 | +0.050 |
| `u_tile0` | 1 | 4.231 | 0.405 | 5.178 | 0.167 | +0.123 | +0.050 |
| `u_tile1` | 0 | 3.804 | 0.569 | 5.115 | 0.155 | +0.047 | +0.024 |
| `u_tile1` | 1 | 3.925 | 0.510 | 5.115 | 0.155 | +0.047 | +0.024 |
| `u_tile2` | 0 | 4.050 | 0.462 | 5.125 | 0.207 | +0.083 | +0.055 |
| `u_tile2` | 1 | 4.171 | 0.402 | 5.125 | 0.207 | +0.083 | +0.055 |
| `u_tile3` | 0 | 4.245 | 0.413 | 5.387 | 0.108 | +0.112 | +0.049 |
| `u_tile3` | 1 | 4.366 | 0.353 | 5.387 | 0.108 | +0.112 | +0.049 |
| `u_tile4` | 0 | 4.168 | 0.448 | 5.284 | 0.174 | +0.049 | +0.026 |
| `u_tile4` | 1 | 4.289 | 0.389 | 5.284 | 0.174 | +0.049 | +0.026 |
| `u_tile5` | 0 | 4.162 | 0.435 | 5.338 | 0.172 | +0.012 | +0.018 |
| `u_tile5` | 1 | 4.284 | 0.376 | 5.338 | 0.172 | +0.012 | +0.018 |

Hold at slow is larger everywhere (stall at least +1.280 ns, broadcast at
least +0.492 ns); `build/checks/flat_timing.csv` has both corners, and
`scripts/flat_table.py` prints them. The broadcast has one input register per
tile, which both lanes read, so both lanes of a tile show the same broadcast
slack. The block's registers see the clock between 3.089 and 4.105 ns at slow
(mean 3.705) and 1.336 to 1.774 ns at fast, with the 5% derates. The tiles'
registers are clocked from 0.012 to 0.123 ns after the block's mean at slow
and within 0.055 ns at fast, inside the 150 ps aim of the physical design
document (release 1.2: up to +0.153 ns, `u_tile2`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, arithmetic, schedule, pipeline, stall, clocks, crossings |
| `doc/interface.rst` | Ports, registers, ring frames, reset outcomes, where requests meet |
| `doc/physical.rst` | Floorplan, pins, grid, clock plan and partition budgets, with derivations |
| `doc/design_review.rst` | Review findings and the test or run covering each |
| `doc/verification.rst` | Testbench runs and assertions |
| `doc/integration.rst` | The block as the chip takes it: pins, supplies, clocks, budgets, resets, scan, estimates |
| `doc/model.rst` | The bit-exact reference model and its accuracy figures |
| `runs/` | Run table and records of the runs that decided something |

## Building and testing

Tools the project needs, all on the machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
numpy, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the sign-off command.
Only a run of `signoff` that ends in SIGNOFF PASS at both levels signs the
design off.

The test command, which CI runs from a clean clone (`.ci/run`):

    make test

It runs the reference model's test, the case of `scripts/wide_space.py`, `signoff run --only
lock,design,bench,coverage` at both levels (the tile's coverage runs its own
testbench too) and mutants at the top, the tile's flow through
global placement with the floorplan check, and `signoff run --early` on both
levels.

The flow, one Tcl script per stage under `flow/`, with checkpoints under
`build/LEVEL/`:

    make tile-final            # the tile from its RTL to GDS (tile-abstract for its views)
    make top-final             # the block from its RTL, on the routed tile's views
    make signoff               # both levels, signoff at both levels, the checks, the hand-off
    make signoff SIGNOFF_ARGS=--record   # the same, renewing runs/signoff.csv
    make checks                # the project's own checks on both final layouts
    make signoff-release       # signoff run --release at both levels, reports in build/signoff_release/
    make handoff               # views of both levels for the chip, under build/handoff/
    make handoff-check         # load test of those views in KLayout and OpenSTA
    make timing-split LEVEL=prach_tile   # the flow's final slack taken to sign-off's, setting by setting

`make signoff` fails unless both sign-off runs end in SIGNOFF PASS and every
check passes. Each step runs even when an earlier one has failed, and the
failed steps are named at the end. `make checks` runs flat timing (with each
tile's clock offset held to 150 ps at slow), scan shift, the four-state
simulation, the GDS check (layers, keep-out, every shape within the die), the
fill check, the spaces beside wide metal lines (`check-wide-space`, which the
kit's deck measures only in part), the combined IR drop, the floorplan check and the spare-cell check. The combined
drop reads sign-off's reports (`build/signoff/LEVEL/report.json`), so it needs
a sign-off run of both levels first. After the checks, `make signoff` builds
the hand-off views and loads them (`make handoff handoff-check`). The release
target is kept apart from `make signoff` and judges the layouts as they stand.

A metal-only change on a released layout uses the stages `eco` and
`eco_route` (`flow/eco.tcl`, `flow/eco_route.tcl`), which run when
`eco/LEVEL.patch` exists, on a base built by that release's own commit
(`make base BASE_COMMIT=... BASE_RECORD=runs/release_X.rst`, then `make
base-check`), and the checks `make check-eco` and `make check-layers`, which
judge such a change and are not part of `make checks` otherwise. Releases
1.3 to 1.9 have no patch. The block's capacitance ECO (`cap_eco`,
`flow/cap_eco.tcl`) is a stage of every build of the block from release 1.6
on, after the fill, and buffers any output still over its capacitance limit
and, from release 1.8, any tile output with a load past its slew limit;
in release 1.9 it buffers nothing. Release 1.2's patch and its record stay in
`eco/release_1.2/`, outside the build and CI, and run at commit efbbcb3.

Each release is rebuilt from its own commit, from a clean clone with an
empty `build/`:

| Release | Commit | Command | What it builds |
|---|---|---|---|
| 1.9 (built, not declared) | 5793c75 | `make signoff` | the tile as release 1.3, the block from the 1.9 RTL with release 1.8's settings and stages, then the fill of both GDS files |
| 1.8 (built, not declared) | a0599ca | `make signoff` | the tile as release 1.3, the block from the 1.7 RTL with the Metal5 straps between the rails, no buffering after routing and the slew ECO of one tile output, then the fill of both GDS files |
| 1.7 (built, not declared) | af76b50 | `make signoff` | the tile as release 1.3, the block from the 1.7 RTL with the capacitance ECO stage (which buffers nothing in this build), then the fill of both GDS files |
| 1.6 (built, not declared) | 5b34888 | `make signoff` | the tile as release 1.3, the block from the 1.6 RTL with the capacitance ECO, then the fill of both GDS files |
| 1.5 (built, not declared) | 3e9afcf | `make signoff` | the tile as release 1.3, the block from the 1.5 RTL, then the fill of both GDS files |
| 1.4 (built, not declared) | 7665b66 | `make signoff` | both levels from the 1.2 RTL, as release 1.3, then the fill of both GDS files |
| 1.3 | 0785f0c | `make signoff` | both levels from the 1.2 RTL (the first build, 517f4eb, the same way) |
| 1.2 | efbbcb3 | `make signoff` | release 1.1 from f97003e (`make base`), its check, the tile from it, the block's patch |
| 1.1 | f97003e | `make signoff` | both levels from the RTL, with spares |
| 1.0 | bcc8691 | `make signoff` | both levels from the RTL |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes. The thread count is pinned per level (the tile
at 4, the block at 8, `TILE_THREADS` and `TOP_THREADS`), since the flow's
results repeat exactly only at a fixed count.

## RTL freeze

The RTL is frozen at commit 0a07f15, with the tile outline fixed from it
(837.12 x 812.70 um) and the block's derived from that; `runs/rtl_freeze.rst`
gives the derivation. Later RTL changes need a reason from a report, a review
finding or a failing test; the one made since (commit e4fdbb1: the tiles'
`scan_in` pins from the block's ports, for sign-off's `equiv` and `rtl`) is
recorded there with its reason.

Release 1.2 changes the block's RTL as a change of its specification (commit
8d87a1e): the read-only `REVISION` register at 0x07 and the overrun flag
`SEG_MAX[16]`, counted in the sample writer and carried to the ring domain as
a 41st bit of the status crossing (interface document, section Registers).
The reason is the chip's software, which must tell a stopped framer from a
faulty decimator and one release from another. The tile's RTL is unchanged,
and the change is made in the block's metal layers alone on the base layers
of release 1.1 (`runs/eco_1.2.rst`).

Release 1.3 keeps the RTL of release 1.2 unchanged; its recovery of the
tile's setup slack is physical alone.

Release 1.5 changes the block's RTL in the sample writer, the feeder, the
result collector and the output (commit 3e9afcf), for five kinds of input
that lost whole preambles or set the overrun flag with `bin_ready` held high,
each shown by a bench case that fails on the RTL of release 1.4
(`runs/release_1.5.rst`, design review R7-1 to R7-5). The tile's RTL is
unchanged. Sign-off's `lock` check holds the testbench files and cases other
than `tb/grazer_prach_tb.sv`, `tb/sample_writer_assertions.sv` and
`tb/sample_path_assertions.sv`, which release 1.5 may change.

Release 1.7 changes the feeder, the seed generator, their connections in
`grazer_prach.sv` and `REVISION` (commits 721ba26, f504230 and fecca8a),
for the two faults of design review R9-1 and R9-2, each shown by a case of
the new jitter run that fails on the RTL of release 1.6
(`runs/release_1.7.rst`). The tile's RTL is unchanged. Only
`tb/grazer_prach_tb.sv` and `design.json` changed in the bench, and the skew
run's stall case now takes up to two switch cycles.

Release 1.6 changes the feeder, the sample writer's outputs to it and
`REVISION` (commit b9da150), for the two faults of design review R8-1 and
R8-2, each shown by bench checks that fail on the RTL of release 1.5
(`runs/release_1.6.rst`). The tile's RTL is unchanged. The same three
testbench files changed. The metal-only patch of release 1.2
(`eco/release_1.2/grazer_prach.patch`) is kept outside the build; it runs at
commit efbbcb3, and no later layout needs it.

## Open items

The pending list is `signoff/pending`, with eight rows of the block's
density rules from release 1.4: `AFil.g` and `AFil.g2` (Activ, the block's
own miss), `M1Fil.h` to `M5Fil.h` (windows partly over the keep-out, which
pass inside the block's outline) and `TM2.c` (TopMetal2, the chip's layer).
Each row gives its figures. No locked limit was found to misstate the
requirements.

- Sign-off's `drc` runs the kit's deck, whose rules M1.e, M1.f, Mn.e and
  Mn.f skip a space between two wide shapes and between a wide line and a
  notch of its own polygon, so it passed release 1.7's 1,064 M5.e places.
  Our `make check-wide-space` measures those rules in full on both filled
  layouts and stands in for that part of `drc`. It passes on release 1.8.

- The bench is over its time budget: its eleven runs took 186 s in the
  release 1.9 block's sign-off, beside other jobs (135 s for ten runs in
  1.8), with the resets run's step of release 1.8 (about 110,000 cycles)
  and the standby run (430,011 cycles, about 20 s), against 40 s for all
  runs together (sign-off notes that this slows gatesim and mutants). The
  second jitter run (seed 9), added after the release build, takes about
  20 s more. On an
  idle machine the eight older runs took 37.5 s in release 1.5, the order
  run adds about 8 s (455,350 cycles) and the jitter run of release 1.7
  about 20 s (530,726 cycles). No stretch of the runs longer than 2,000
  cycles was found in which nothing is driven or checked.
- The seed generator's end of a standby read by a table write or a restart
  (`standby_abort`, `seed_generator.sv:155`) is reached by no run, and
  sign-off's coverage lists it. The table run writes the table between
  preambles only, and no run restarts the seeds while a standby read runs.
- A switch to the other antenna's job counts one cycle in the segment time,
  so `SEG_MAX` reads 4,481 or 4,482 where the slots fill in the other order
  than expected (the jitter run, and the skew run's stall case at 4,551).
- The tiles' clock offsets against the block's mean reach +0.147 ns at slow
  (`u_tile4`) in release 1.7, 3 ps inside the 150 ps bound that
  `make check-flat` holds.
- `SEG_MAX` can read more than 4,600 without any loss of throughput. A job
  counts from the first cycle in which its slot is full and the feeder is
  free, so it includes a wait at its first pass for the output. With antenna
  0 ahead by 64 samples or more and preambles back to back, antenna 0's
  first job of the next preamble waits there until antenna 1 has stored
  sample 1023 and the output has read the words it overwrites: the skew
  run's case with antenna 0 ahead by 80 reads 6,099, and the order run's
  early-beats case 5,383. The interface document gives this rule; the figure
  is not a segment of free-running work.
- The early-sample figure at antenna 0's limit (1,340 cycles) is derived,
  not measured: 1,514 was measured at 4,550 cycles a segment with the stall
  spread evenly, and the figure allows each of the two jobs in the chain its
  longest share of a 4,600-cycle segment (`runs/release_1.6.rst`).
- The mutant at `sample_writer.sv:89` ('!released' stuck at 1) survives:
  no run puts a sample in a slot's release cycle, since on the feeder of
  releases 1.5 and 1.6 the tightest slot at antenna 1's limit is free about
  3,000 cycles before its reuse. The control mutant at `bin_output.sv:120`
  (`request_load` stuck at 1 as the condition that loads `request_last`)
  survives too: the last read's flag is lost only when that read waits for
  a bank port, which no run arranges. Both need a better test.
- The feeder's comment on the drain count says the last sample reaches the
  result shadows after nine unstalled edges; it is summed at the ninth and
  reaches the shadows at the tenth, which is never stalled. The comment was
  left as it is so that the laid-out RTL's files stay those of the build.
- The overrun-flag assertions were seen to fail on a flag set by every
  overrun drop and on a flag never set. A flag that ignored a drop beside an
  idle antenna that has finished the oldest preamble went unseen: no run
  overruns in that state.
- The collector's cancel of an antenna's finished words when the
  preamble is discarded before both antennas have stored sample 1023
  (`antenna_cancel` in `bin_output.sv`) is reached in release 1.7, where
  sign-off's coverage no longer lists it; the jitter run's misplaced start
  at antenna 1's sample 1006 is the only new input, so it is taken to be
  the run that reaches it (not traced).
- The tile's aims are met with little room on power (0.065 mW, 0.26%, under
  release 1.2's) and area (7,314 um2 under); its setup slack above release
  1.2's has cost power in every trial, and the sizing down at global route
  takes it back only off the paths with 0.25 ns of estimated slack to spare.
  Trial T13c (threshold 0.0 ns) saved 0.16 mW more with +0.247 ns of setup
  but was not built as a release (`runs/tile_recovery_1.3.rst`). Setup
  repair still sizes flops up and hangs their loads on them (79
  `sg13g2_sdfrbpq_2` where release 1.2 had 12); the registers draw 8.072 mW
  against 8.026 in release 1.2.
- The tile's spare ties are shared within each cell (1 to 5 inputs a tie).
  Sign-off's extraction read all 588 such nets whole in the release run, as
  in trial T9, but it read a tie net shared by several cells as open in
  release 1.1, so a later build's `parasitics` check is what says whether
  they are read whole. The block keeps one tie for each spare input. The
  spare cluster 6_2 was not moved off lane 1's rotation cone.
- The stages before routing time estimated parasitics, which read the tile
  about 0.35 ns worse at slow than its extraction. The difference is not
  modelled; the tile's margins before routing are negative to allow for it,
  and the post-route round (sizing alone) lifted the worst path by only 0.07
  to 0.09 ns in the trials, so setup against area is not smooth in those
  margins.
- Latch-up (R5-2): no verdict yet on the release 1.3 front end, which release 1.4 keeps (`make check-fill`). The extra-rules run on the filled block GDS started at 20:57 UTC on 28 December, in the first minute of a session, with at least 20.6 GB available throughout; the front-end rules (`extra0`, 6.82 hours), `LU.a`, `LU.d`, `LU.d1`, the metal rules and the main rules were clean, and at 04:00 the latch-up deck `extra4` (`LU.c`, `LU.c1`; 6.8 hours on the 1.2 layout) was still running after 6.85 hours, under an hour before the session's end. It must run alone from a session's first minute. Latch-up has a verdict only for the front end of releases 1.1 and 1.2. It does not gate the release.
- Release 1.4 is not declared. The block's density rules leave eight
  pending rows (above), so its sign-off ends in SIGNOFF OPEN and `make
  signoff-release` fails at the block. The Activ misses need a base-layer
  change (leaving the east pocket's empty rows out and filling their area).
  The fill's effect on timing is bounded with grounded fill in a run of our
  own, not by sign-off, and leaves the block 0.122 ns of setup at slow.
- The spares' reach has little margin: 92.2 um against 100 um in the tile,
  whose clusters are legalized beside their sites (96.8 um in the first 1.3
  build). The block's clusters are fixed on their rows (134.5 um against
  150 um).
- The tile's sign-off clock skew rose to 0.304 ns (release 1.2: 0.202 ns)
  and its port registers lie 0.260 ns from the mean (0.150 ns), within
  sign-off's 300 ps bound. Both figures are three ungated registers (both
  lanes' `result_load` and `seed_word_valid`) that a chain of 14 of the tree
  builder's delay buffers (`sg13g2_buf_16`) clocks 0.20 ns after every gated
  register; the 1,918 gated registers spread over 0.098 ns. The tile's 45
  delay buffers draw 1.045 mW of its 25.419 mW. A trial without them (T14,
  `-no_insertion_delay`) kept timing and area after routing but was not
  finished (next item), so the saving is not measured
  (`runs/tile_clock_skew_1.3.rst`). Release 1.2's skew was not read this way.
- The tile's post-route round can stop in `repair_timing` with RSZ-0074 (no
  tree from the global routes of a resized driver): trial T14 stopped there
  after sizing 120 drivers up for slew, as trial T3 did after power
  recovery. The release builds do not meet it, but a changed tile can.
- The tile's copied clock gates cost its enable paths 0.42 ns of their worst
  slack (2.94 ns left in release 1.1; not measured again), since each enable
  now spreads over up to 39 copies.
- The kit's extra DRC rules are left out of the block's sign-off
  (`extra_rules = false` in `signoff/grazer_prach.toml`), as a release of a
  design of over 10,000 cells leaves them out; they run apart
  (`signoff/grazer_prach_extra.toml`). The tile runs all of them in its
  sign-off run and passes.
- The resets run reaches the cycle in which the feeder frees a sample slot
  only through a margin of 66 cycles measured in the RTL. If the feeder's
  timing changes, that run either fails or silently stops reaching the cycle,
  so the margin has to be measured again (`doc/verification.rst`).
- The block's post-route repair leans on sizing: a net that a round creates
  has no extracted wires until the next round, so the rounds do not buffer for
  setup. Two rounds were enough here.
- Mutants: one survivor at the block (`collector_bank.sv:373`; the draw set
  the earlier survivor `bin_output.sv:115` aside by sign-off's rule, without
  proof) and two in the tile, none of which any input that the interface
  allows makes visible; they are listed with their reasons in the verification
  plan. The tile testbench, which catches three more tile mutants, counts for
  coverage and mutants but not at a release.
