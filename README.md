# Grazer-PRACH

Grazer-PRACH is the PRACH front end of a 2T2R small-cell radio unit, hardened
in the IHP SG13G2 kit at 120 MHz. It takes the CP-stripped long preamble of two
antennas and computes the 839 bins from -419 to +419 of a 1,024-point DFT per
antenna, directly, as sums of sample times twiddle. Twelve lanes in six copies
of one tile (`prach_tile`, two lanes each) work on each broadcast sample at
once, and the top (`grazer_prach`) holds the sample buffer, the twiddle table,
four partial-sum banks, the feeder with the global stall, the bin output and
the control ring.

**Release 1.0 is commit bcc8691.** From a clean checkout of that commit
with an empty `build/`, `make signoff` built both levels from the RTL (tile
25 minutes at 4 threads, block 42 at 8), and both sign-off runs ended in
SIGNOFF PASS on the kit's cell Liberty: the tile `prach_tile` in 29 checks
and the block `grazer_prach` in 31, with each run's figures within 2% of the
record. Every project check (flat timing, scan shift, four-state
simulation, GDS layers, combined IR drop, floorplan of both levels) and the
hand-off load test passed, `make signoff` ended with `pass signoff`, and
`make signoff-release` (`signoff run --release`) then passed at both
levels. A first clean run on commit e0d02b7 passed every step as well but
printed FAIL summary lines, through the Makefile's test of a verdict, which
compared the whole last line with `SIGNOFF PASS`; bcc8691 fixes that test
and nothing else. Both runs built layouts byte for byte those of the earlier
sign-off (GDS time stamps aside). The block's configuration leaves out the
kit's extra DRC rules, as a release of this size does.
`runs/release_1.0.rst` has the commands, durations, verdict lines and the
figures against the previous sign-off; what is open is listed at the end.

![Block layout, small: six tiles in two mirrored rows around the spine of SRAMs and logic, the north-east keep-out empty](doc/images/grazer_prach_small.png)

The picture is the release's block GDS, routing layers only; the larger
pictures of the block and the tile alone are `doc/images/grazer_prach.png`
and `doc/images/prach_tile.png`. All three are made by `make pictures`
(`scripts/layout_picture.py`) from the final GDS of each level.

## Targets and results

Figures come from release 1.0 (the `make signoff` run on commit bcc8691,
26 December 2026; the first clean run on e0d02b7 gave the same) unless the
last column names another run; `runs/` has the
records and `runs/runs.csv` the run table. "Flow" figures are OpenROAD's own
after extraction; "sign-off" figures are from `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` 8.333 ns at slow (1.08 V, 125 C), tile | setup and hold met in every mode and corner | setup +0.197 ns (slow, max RC), hold +0.037 ns (fast, min RC) | tile sign-off |
| `clk_core` 8.333 ns at slow, block | setup and hold met | setup +0.685 ns (slow, max RC), hold +0.047 ns (fast, min RC) | block sign-off |
| Flat timing of both levels | setup and hold met | setup +0.197 ns (slow), hold +0.043 ns (fast) | `make check-flat` |
| Clock-pin slew | at most 150 ps at typical | tile 65.8 ps, block 96.9 ps | sign-off of both levels |
| Tile register clock spread | at most 0.3 ns at slow (clock plan) | 0.18 ns at the tree stage (fresh session); sign-off skew 0.209 ns | `runs/tile_clock_tree.rst`, tile sign-off |
| Block register clock spread | at most 0.3 ns at slow (clock plan) | 0.304 ns at slow and at fast at global route; sign-off skew 0.419 ns (1.01 ns on the stock tree) | `runs/block_clock_tree.rst` (same layout), block sign-off |
| Tiles' registers against the block's mean | within 150 ps (physical design) | +0.011 to +0.169 ns at slow, +0.027 to +0.084 ns at fast | `make check-flat` |
| Port registers | within sign-off's bound of the mean (300 ps, 500 ps with macros) | block 0.169 ns, tile 0.160 ns | sign-off of both levels |
| SRAM clock pins | at most 0.5 ns before the registers | 0.35 to 0.45 ns early at slow, 0.19 to 0.22 ns at fast, at global route | `runs/block_clock_tree.rst` (same layout) |
| Segment of both antennas, sustained, stalls present | at most 4,600 cycles | 4,550 cycles (`bench_segment_cycles`) | bench `test=workload`, sign-off |
| Accuracy of the bit-exact model | -55 dB of a full-scale bin | -56.22 dB worst over 2,962 inputs | `python3 model/test_model.py` |
| Tile size | 19,000 cells planned (38,000 bar) | 35,624 cells, 27,530 without ABC buffers; 32,668 placed | specification, section Size; tile sign-off |
| Top's own size | 12,000 cells planned (24,000 bar) | 15,751 cells, 14,865 without ABC buffers; 28,671 placed | specification, section Size; block sign-off |
| Tile utilization | 58% at the outline's derivation | 63.9% routed | tile sign-off |
| Tile aspect, block outline | tile at most 1.5; block about 4:3 | tile 837.12 x 812.70 um (1.03); block 3,467.52 x 2,600.64 um (1.333) | floorplan check, `doc/physical.rst` |
| Channels between tiles | at most 35 um | 34.56 um (site grid) | floorplan check |
| Static IR drop | 1.5% per rail at each level, 3% together | tile 0.074%, block 0.075% (fed over the TopMetal1 strap pins); together 0.145% VDD, 0.147% VSS | sign-off of both levels, `make check-ir` |
| Power | | tile 25.41 mW, block 178.2 mW with its six tiles (clock 10.1 mW), at typical on the workload | sign-off of both levels |
| Antennas | none over the kit's ratio | both levels clean; the block's check covers the nets into the tiles' inputs | sign-off of both levels |
| Testbench coverage | 90% lines and branches | block 99.65% lines, 98.46% branches; tile 100% and 100% | sign-off of both levels |
| Mutants | 26 of 30, 14 of 20 in control | block 29 of 30, 19 of 20; tile 30 of 30, 18 of 20 with its own testbench (28 and 17 on the block bench alone) | sign-off of both levels |

## Closed and open

Closed in release 1.0: the RTL of both levels with its bench, model,
assertions, coverage and mutants; both layouts with their designed clock
trees; sign-off of both levels on the kit's cell Liberty; the project's own
checks; the hand-off views of both levels with their load test
(`runs/handoff.rst`) and the integration notes (`doc/integration.rst`).
Open: the items in the last section, none of which fails a check; the
largest are the kit's latch-up rules at the block (the one extra deck that did
not finish), density and metal fill,
and two clock aims missed by 4 and 19 ps.

## Flat timing of the stall and the broadcast

From `make check-flat` (`scripts/flat_timing.tcl`) in release 1.0 (the
build of commit bcc8691, whose layouts equal those of commit 487c3af), both levels'
final netlists read flat with the flow's max-RC SPEF at slow and min-RC SPEF at
fast, one corner a session, on the kit's cell Liberty. The check passes: setup
WNS +0.197 ns at slow and +2.793 ns at fast, hold WNS +0.153 ns at slow and
+0.043 ns at fast. Worst slack in ns of the paths from the feeder's per-tile
stall register and broadcast registers into each lane's registers, and the
tile's mean `clk_core` latency at its registers less the block's mean:

| Tile | Lane | Stall setup, slow | Stall hold, fast | Broadcast setup, slow | Broadcast hold, fast | Offset, slow | Offset, fast |
|---|---|---|---|---|---|---|---|
| `u_tile0` | 0 | 3.086 | 0.566 | 4.255 | 0.184 | +0.148 | +0.069 |
| `u_tile0` | 1 | 3.116 | 0.564 | 4.255 | 0.184 | +0.148 | +0.069 |
| `u_tile1` | 0 | 3.083 | 0.555 | 4.202 | 0.156 | +0.169 | +0.084 |
| `u_tile1` | 1 | 3.112 | 0.554 | 4.202 | 0.156 | +0.169 | +0.084 |
| `u_tile2` | 0 | 2.948 | 0.597 | 4.166 | 0.227 | +0.085 | +0.060 |
| `u_tile2` | 1 | 2.978 | 0.596 | 4.166 | 0.227 | +0.085 | +0.060 |
| `u_tile3` | 0 | 3.092 | 0.579 | 4.286 | 0.160 | +0.027 | +0.027 |
| `u_tile3` | 1 | 3.121 | 0.577 | 4.286 | 0.160 | +0.027 | +0.027 |
| `u_tile4` | 0 | 3.134 | 0.564 | 4.337 | 0.157 | +0.078 | +0.045 |
| `u_tile4` | 1 | 3.163 | 0.562 | 4.337 | 0.157 | +0.078 | +0.045 |
| `u_tile5` | 0 | 3.065 | 0.572 | 4.246 | 0.152 | +0.011 | +0.031 |
| `u_tile5` | 1 | 3.095 | 0.571 | 4.246 | 0.152 | +0.011 | +0.031 |

Hold at slow is larger everywhere (stall at least +1.726 ns, broadcast at
least +0.678 ns); `build/checks/flat_timing.csv` has both corners, and
`scripts/flat_table.py` prints them. The broadcast has one input register per
tile, which both lanes read, so both lanes of a tile show the same broadcast
slack. The block's registers see the clock between 3.099 and 4.186 ns at slow
(mean 3.711) and 1.329 to 1.800 ns at fast, with the 5% derates. The tiles'
registers are clocked from 0.011 to 0.169 ns after the block's mean at slow
and 0.027 to 0.084 ns at fast, so `u_tile1` misses the 150 ps aim of the
physical design document by 19 ps at slow (an open item). On the layouts of
commit 17548c7, with the stock tree, the tiles were up to 0.40 ns early and the
fast hold WNS was +0.005 ns.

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

It runs the reference model's test, `signoff run --only
lock,design,bench,coverage` at both levels (the tile's coverage runs its own
testbench too) and mutants at the top, the tile's flow through
global placement with the floorplan check, and `signoff run --early` on both
levels.

The flow, one Tcl script per stage under `flow/`, with checkpoints under
`build/LEVEL/`:

    make tile-place            # the tile through global placement
    make top-final             # the block against the routed tile's views
    make signoff               # both levels to the final stage, signoff, then the checks
    make checks                # the project's own checks on both final layouts
    make signoff-release       # signoff run --release at both levels, reports in build/signoff_release/
    make handoff               # views of both levels for the chip, under build/handoff/
    make handoff-check         # load test of those views in KLayout and OpenSTA

`make signoff` fails unless both sign-off runs end in SIGNOFF PASS and every
check passes. Each step runs even when an earlier one has failed, and the
failed steps are named at the end. `make checks` runs flat timing, scan
shift, the four-state simulation, the GDS check (layers, keep-out, every
shape within the die), the combined IR drop, the floorplan check and the
spare-cell check of both final layouts. The combined drop reads sign-off's
reports (`build/signoff/LEVEL/report.json`), so it needs a sign-off run of
both levels first. After the checks, `make signoff` builds the hand-off views
and loads them (`make handoff handoff-check`). The release target is kept
apart from `make signoff` and judges the layouts as they stand.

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

## Open items

The pending list is `signoff/pending`, empty.

- The block's register clock arrivals spread over 0.304 ns at global route,
  at both corners, against the 0.3 ns that the clock plan aims at
  (`runs/block_clock_tree.rst`); sign-off reads a skew of 0.419 ns, which
  counts the tiles' insides and the derates. The trees that cross an SRAM
  row move by 0.1 to 0.2 ns between measurement sessions, and a pad cannot be
  taken back. In flat timing after routing the tiles' registers are clocked
  0.011 to 0.169 ns after the block's mean at slow, so one tile (`u_tile1`)
  misses the 150 ps aim by 19 ps, against -0.061 to +0.013 ns at global route;
  every flat path has positive slack, and sign-off's port-register and skew
  checks pass. Part of that offset comes from the tile's view: the block's
  tree balances to the middle of the tile Liberty's clock tree path arcs
  (1.402 to 1.635 ns at slow, middle 1.519 ns), while the tile's sign-off
  gives its registers a mean latency of 1.660 ns.
- The tile's copied clock gates cost its enable paths 0.42 ns of their worst
  slack (2.94 ns left), since each enable now spreads over up to 39 copies.
- The kit's extra DRC rules are left out of the block's sign-off
  (`extra_rules = false` in `signoff/grazer_prach.toml`), as a release of a
  design of over 10,000 cells leaves them out. On the final layout,
  `signoff run signoff/grazer_prach_extra.toml --only drc -j 3` (the same
  configuration with the extra rules on), started at 16:56 UTC, passed the
  main decks and five of the six extra decks with no marker, `extra0`
  (front-end rules) after 4.2 hours; the latch-up deck `extra4` runs flat on
  one thread and had not finished after 5.4 hours, so that run has no
  verdict. The tile runs all of the extra decks and passes.
- Density is not checked at either level (sign-off notes "density was not
  checked"), and neither GDS holds metal fill.
- The block's GDS reaches 0.24 um past its west and east edges on NWell and
  the implants (the row ends), and its TopMetal1 straps 0.63 um past the
  south edge and 0.22 um past the north edge. The GDS check allows 1 um.
- Release 1.0's Liberty views have no `pg_pin` groups or leakage, and the
  tile's lists `VDD` and `VSS` as signal inputs and gives the cells' area.
  The flow now writes both levels' views with supply pins, leakage and the
  outline's area, and the load test fails views without them
  (`doc/integration.rst`), but no release hand-off holds them yet.
- The hand-off load test checks the order of each clock pin's clock tree
  path arcs, not their agreement with the measured latency; the block's arcs
  are written from `report_clock_latency` (`runs/handoff.rst`).
- The resets run reaches the cycle in which the feeder frees a sample slot
  only through a margin of 66 cycles measured in the RTL. If the feeder's
  timing changes, that run either fails or silently stops reaching the cycle,
  so the margin has to be measured again (`doc/verification.rst`).
- The block's post-route repair leans on sizing: a net that a round creates
  has no extracted wires until the next round, so the rounds do not buffer for
  setup. Two rounds were enough here.
- Mutants: two survivors at the block and two in the tile, none of which any
  input that the interface allows makes visible; they are listed with their
  reasons in the verification plan. The tile testbench, which catches three
  more tile mutants, counts for coverage and mutants but not at a release.
