# Grazer-PRACH

Grazer-PRACH is the PRACH front end of a 2T2R small-cell radio unit, hardened
in the IHP SG13G2 kit at 120 MHz. It takes the CP-stripped long preamble of two
antennas and computes the 839 bins from -419 to +419 of a 1,024-point DFT per
antenna, directly, as sums of sample times twiddle. Twelve lanes in six copies
of one tile (`prach_tile`, two lanes each) work on each broadcast sample at
once, and the top (`grazer_prach`) holds the sample buffer, the twiddle table,
four partial-sum banks, the feeder with the global stall, the bin output and
the control ring.

**Release 1.2 is commit efbbcb3.** It changes the block's function in two
small ways, in its metal layers alone, on the base layers of release 1.1: a
read-only `REVISION` register at 0x07 (0x0000_0102), by which software tells
the releases apart, and the overrun flag `SEG_MAX[16]`, by which it tells a
framer that stopped taking bins from a decimator that sends misplaced start
flags (`doc/interface.rst`, section Registers). From a clean clone of that
commit with an empty `build/`, `make signoff` rebuilt both levels of release
1.1 from commit f97003e (`make base`), found them identical to the released
layouts (`make base-check`), took the tile from that base unchanged, and
applied the patch `eco/grazer_prach.patch` to the block's final database: 16
of its spare cells, 37 nets routed again, no cell added, removed, moved or
resized (`runs/eco_1.2.rst`). Both sign-off runs ended in SIGNOFF PASS, the
block's with `[frozen]` against the base and with `equiv` and `rtl` against
the 1.2 RTL, every project check and the hand-off load test passed, and
`make signoff-release` passed at both levels. `runs/release_1.2.rst` has the
commands, durations, verdict lines and the figures against release 1.1.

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

The picture is the release's block GDS, routing layers only; the larger
pictures of the block and the tile alone are `doc/images/grazer_prach.png`
and `doc/images/prach_tile.png`. All three are made by `make pictures`
(`scripts/layout_picture.py`) from the final GDS of each level.

## Targets and results

Figures come from release 1.2 (the `make signoff` run on a clean clone of
commit efbbcb3, 27 December 2026) unless the last column names another run;
`runs/` has the records and `runs/runs.csv` the run table. The tile is
release 1.1's layout and the block's differs from it only in the patched
nets, so most figures are those of release 1.1 to the digits shown. "Flow" figures are OpenROAD's own
after extraction; "sign-off" figures are from `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` 8.333 ns at slow (1.08 V, 125 C), tile | setup and hold met in every mode and corner | setup +0.102 ns (slow, max RC), hold +0.030 ns (fast, min RC) | tile sign-off |
| `clk_core` 8.333 ns at slow, block | setup and hold met | setup +0.318 ns (slow, max RC), hold +0.054 ns (fast, min RC) | block sign-off |
| Flat timing of both levels | setup and hold met | setup +0.102 ns (slow), hold +0.041 ns (fast) | `make check-flat` |
| Clock-pin slew | at most 150 ps at typical | tile 65.1 ps, block 107.6 ps | sign-off of both levels |
| Tile register clock spread | at most 0.3 ns at slow (clock plan) | 0.18 ns at the tree stage (fresh session); sign-off skew 0.202 ns | tile CTS log, tile sign-off |
| Block register clock spread | at most 0.3 ns at slow (clock plan) | 0.253 ns at slow, 0.238 ns at fast, at global route (1.0: 0.304 ns); sign-off skew 0.415 ns | `flow/clock_report.tcl` on `8_groute`, block sign-off |
| Tiles' registers against the block's mean | within 150 ps (physical design) | -0.037 to +0.153 ns at slow, -0.003 to +0.089 ns at fast (1.0: up to +0.169 ns) | `make check-flat` |
| Port registers | within sign-off's bound of the mean (300 ps, 500 ps with macros) | block 0.177 ns, tile 0.150 ns | sign-off of both levels |
| SRAM clock pins | at most 0.5 ns before the registers | 0.31 to 0.45 ns early at slow, 0.17 to 0.23 ns at fast, at global route | `flow/clock_report.tcl` on `8_groute` |
| Segment of both antennas, sustained, stalls present | at most 4,600 cycles | 4,550 cycles (`bench_segment_cycles`) | bench `test=workload`, sign-off |
| Accuracy of the bit-exact model | -55 dB of a full-scale bin | -56.22 dB worst over 2,962 inputs | `python3 model/test_model.py` |
| Tile size | 19,000 cells planned (38,000 bar) | 35,624 cells, 27,530 without ABC buffers; 34,644 placed, spares and their ties included | specification, section Size; tile sign-off |
| Top's own size | 12,000 cells planned (24,000 bar) | 15,828 cells synthesized from the 1.2 RTL (1.1: 15,751, 14,865 without ABC buffers); 29,685 placed, the base's, 16 spares of them now used | specification, section Size; block sign-off |
| Spare cells | about 1 to 2% of placed cells; every register within about 100 um (tile) and 150 um (block) of a spare of each kind | tile 588 in 49 clusters (1.70%), within 96.8 um; block 528 in 44 clusters (1.78%), within 136.4 um; 16 of the block's used by release 1.2, free ones within 246.0 um (gaps listed) | `make check-spares` |
| Metal-only change | no cell added, removed, moved or resized; only Metal1 to Metal5 and their vias changed | 0 cells added, removed, moved, resized; 37 nets routed again (83 with neighbours); TopVia1 and TopMetal1 unchanged; patched paths at least +3.282 ns setup, +0.173 ns hold | block sign-off (`frozen`), `make check-layers`, `make check-eco` |
| Layout within the outline | every shape of every layer within the die | both levels (1.0: the block to (-0.24, -0.63) and (3,467.76, 2,600.86) um) | `make check-gds` |
| Tile utilization | 58% at the outline's derivation | 66.7% routed | tile sign-off |
| Tile aspect, block outline | tile at most 1.5; block about 4:3 | tile 837.12 x 812.70 um (1.03); block 3,467.52 x 2,600.64 um (1.333), core inset by 1.92 and 3.78 um | floorplan check, `doc/physical.rst` |
| Channels between tiles | at most 35 um | 34.56 um (site grid) | floorplan check |
| Static IR drop | 1.5% per rail at each level, 3% together | tile 0.074%, block 0.076% (fed over the TopMetal1 strap pins); together at most 0.149% | sign-off of both levels, `make check-ir` |
| Power | | tile 25.48 mW, block 178.2 mW with its six tiles (clock 9.6 mW), at typical on the workload | sign-off of both levels |
| Antennas | none over the kit's ratio | both levels clean; the block's check covers the nets into the tiles' inputs | sign-off of both levels |
| Testbench coverage | 90% lines and branches | block 99.66% lines, 98.49% branches (1.1: 99.65%, 98.46%); tile 100% and 100% | sign-off of both levels |
| Mutants | 26 of 30, 14 of 20 in control | block 29 of 30, 20 of 20 (one set aside by sign-off's rule and redrawn); tile 30 of 30, 18 of 20 with its own testbench | sign-off of both levels |

## Closed and open

Closed in release 1.2: the `REVISION` register and the overrun flag in the
RTL with their bench checks and bound assertions, made in the block's metal
alone on the rebuilt and checked base of release 1.1, with the block's
sign-off holding it to a metal-only change; the split of the tile's spare
cost at global route; the physical design document's account of a
metal-only change, corrected from the one made; the kit's extra DRC rules,
latch-up included, clean on the 1.2 layout in a run apart from sign-off.
Closed in release 1.1: spare cells at both levels with their plan and check,
both layouts within their outlines, supply pins, leakage and outline area in
every view with the load test that fails without them, and the block's
register clock spread (0.253 ns against the 0.3 ns aim). Closed in release
1.0: the RTL of both levels with its bench, model, assertions, coverage and
mutants; both layouts with their designed clock trees; sign-off of both
levels on the kit's cell Liberty; the project's own checks; the hand-off
views with their load test (`runs/handoff.rst`) and the integration notes
(`doc/integration.rst`). Open: the items in the last section, none of which
fails a check; the largest are density and metal fill, the spare gaps that release 1.2 left around the ring station, and one tile (`u_tile2`) clocked 3 ps beyond the 150 ps aim.

## Flat timing of the stall and the broadcast

From `make check-flat` (`scripts/flat_timing.tcl`) in release 1.2 (the
build of commit efbbcb3, whose `flat_timing.csv` equals release 1.1's byte
for byte), both levels' final netlists read flat with the
flow's max-RC SPEF at slow and min-RC SPEF at fast, one corner a session, on
the kit's cell Liberty. The check passes: setup WNS +0.102 ns at slow and
+2.579 ns at fast, hold WNS +0.149 ns at slow and +0.041 ns at fast. Worst
slack in ns of the paths from the feeder's per-tile stall register and
broadcast registers into each lane's registers, and the tile's mean
`clk_core` latency at its registers less the block's mean:

| Tile | Lane | Stall setup, slow | Stall hold, fast | Broadcast setup, slow | Broadcast hold, fast | Offset, slow | Offset, fast |
|---|---|---|---|---|---|---|---|
| `u_tile0` | 0 | 3.168 | 0.585 | 4.174 | 0.231 | +0.055 | +0.025 |
| `u_tile0` | 1 | 3.204 | 0.576 | 4.174 | 0.231 | +0.055 | +0.025 |
| `u_tile1` | 0 | 3.173 | 0.565 | 4.086 | 0.206 | +0.094 | +0.045 |
| `u_tile1` | 1 | 3.208 | 0.557 | 4.086 | 0.206 | +0.094 | +0.045 |
| `u_tile2` | 0 | 3.161 | 0.540 | 4.153 | 0.172 | +0.153 | +0.089 |
| `u_tile2` | 1 | 3.196 | 0.532 | 4.153 | 0.172 | +0.153 | +0.089 |
| `u_tile3` | 0 | 3.265 | 0.536 | 4.267 | 0.141 | +0.051 | +0.027 |
| `u_tile3` | 1 | 3.301 | 0.527 | 4.267 | 0.141 | +0.051 | +0.027 |
| `u_tile4` | 0 | 3.143 | 0.559 | 4.153 | 0.162 | -0.031 | -0.003 |
| `u_tile4` | 1 | 3.179 | 0.551 | 4.153 | 0.162 | -0.031 | -0.003 |
| `u_tile5` | 0 | 3.002 | 0.605 | 4.248 | 0.193 | -0.037 | +0.001 |
| `u_tile5` | 1 | 3.038 | 0.601 | 4.248 | 0.193 | -0.037 | +0.001 |

Hold at slow is larger everywhere (stall at least +1.633 ns, broadcast at
least +0.649 ns); `build/checks/flat_timing.csv` has both corners, and
`scripts/flat_table.py` prints them. The broadcast has one input register per
tile, which both lanes read, so both lanes of a tile show the same broadcast
slack. The block's registers see the clock between 2.814 and 3.845 ns at slow
(mean 3.445) and 1.231 to 1.689 ns at fast, with the 5% derates. The tiles'
registers are clocked from 0.037 ns before to 0.153 ns after the block's mean
at slow and within 0.089 ns at fast, so `u_tile2` misses the 150 ps aim of the
physical design document by 3 ps at slow (an open item). In release 1.0 the
offsets were +0.011 to +0.169 ns at slow.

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

    make base                  # both levels of release 1.1 from commit f97003e, under build/base/
    make base-check            # their final databases and GDS against the release 1.1 record
    make tile-from-base        # build/prach_tile as a hard-linked copy of the base's tile
    make top-final             # the block: synthesis of this RTL, the patch on the base, routing, final
    make signoff               # all of the above, signoff at both levels, the checks, the hand-off
    make checks                # the project's own checks on both final layouts
    make signoff-release       # signoff run --release at both levels, reports in build/signoff_release/
    make handoff               # views of both levels for the chip, under build/handoff/
    make handoff-check         # load test of those views in KLayout and OpenSTA

Release 1.2 changes only the block's metal on the layers of release 1.1,
and its tile is the released one. `make signoff` therefore first builds
release 1.1 with that commit's own Makefile, checks that the result is the
released layout and takes the tile from it, so the tile is never built from
this tree. `make signoff` fails unless the base is the released one, both
sign-off runs end in SIGNOFF PASS and every check passes. Each step runs
even when an earlier one has failed, and the failed steps are named at the
end. The base is extracted with `git archive`, so `make base` needs the
repository's history, as a clone has it. The block's final stage reads the
patched database (stages `eco` and `eco_route`, `flow/eco.tcl` and
`flow/eco_route.tcl`) instead of the block's own flow, whose stages stay in
the Makefile for a later base. `make checks` runs flat timing, scan shift,
the four-state simulation, the GDS check (layers, keep-out, every shape
within the die), the combined IR drop, the floorplan check, the spare-cell
check, the slack through the patched cells (`check-eco`) and the block's GDS
against its base (`check-layers`). The combined drop reads sign-off's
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

Release 1.2 changes the block's RTL as a change of its specification (commit
8d87a1e): the read-only `REVISION` register at 0x07 and the overrun flag
`SEG_MAX[16]`, counted in the sample writer and carried to the ring domain as
a 41st bit of the status crossing (interface document, section Registers).
The reason is the chip's software, which must tell a stopped framer from a
faulty decimator and one release from another. The tile's RTL is unchanged,
and the change is made in the block's metal layers alone on the base layers
of release 1.1 (`runs/eco_1.2.rst`).

## Open items

The pending list is `signoff/pending`, empty.

- In flat timing after routing, the tiles' registers are clocked from
  0.037 ns before to 0.153 ns after the block's mean at slow, so one tile
  (`u_tile2`) misses the 150 ps aim of the physical design document by 3 ps
  (release 1.0: `u_tile1` by 19 ps). At global route the same tiles lay
  within -0.075 to +0.026 ns of the mean; after routing and extraction each
  tile's chain arrives 0.05 to 0.13 ns later against the block's registers,
  and the balancing can move a tile only by whole pads of 0.12 ns. Every flat
  path has positive slack, and sign-off's port-register and skew checks pass.
  Part of the offset comes from the tile's view: the block's tree balances to
  the middle of the tile Liberty's clock tree path arcs (1.395 to 1.620 ns at
  slow), while the tile's sign-off gives its registers a mean latency of
  1.684 ns.
- The tile's copied clock gates cost its enable paths 0.42 ns of their worst
  slack (2.94 ns left), since each enable now spreads over up to 39 copies.
- The kit's extra DRC rules are left out of the block's sign-off
  (`extra_rules = false` in `signoff/grazer_prach.toml`), as a release of a
  design of over 10,000 cells leaves them out. They were run apart on the
  release 1.2 layout with `signoff run signoff/grazer_prach_extra.toml
  --only drc -j 3` (the same configuration with the extra rules on), from
  11:20 to 18:15 UTC on 27 December, and every deck passed with no marker,
  the front-end deck `extra0` (5.6 hours) and the latch-up deck `extra4`
  (`LU.c`, `LU.c1`, 6.8 hours) included, so latch-up now has a verdict. It
  does not gate the release, and the 12 GB of free memory asked for beside
  that run was not kept: it fell to 5.9 GB beside the block's release run
  (`runs/signoff_grazer_prach.rst`). The tile runs all of the extra decks in
  its sign-off run and passes.
- Density is not checked at either level (sign-off notes "density was not
  checked"), and neither GDS holds metal fill.
- The spares' reach has little margin: 96.8 um against 100 um in the tile,
  whose clusters are legalized beside their sites. The block's clusters are
  fixed on their rows (136.4 um against 150 um).
- Release 1.2 used 16 of the block's spares in four clusters by the sample
  writer and the ring station. Counting only free spares, registers there
  are up to 246 um from a free inverter, OR2 or flop, and up to 206 um from a
  free NAND2, NOR2, AND2, XOR2, MUX2 or A21OI, against the 150 um aim; the
  spare check lists these gaps and does not fail them (`runs/eco_1.2.rst`).
- The tile's setup slack at sign-off fell from +0.197 to +0.102 ns with the
  spares and their 1,372 tie cells. A trial of the tile to global route
  without the spare stage (`runs/tile_spare_cost.rst`) puts 0.024 ns of it on
  the spares, all in the legalization after setup repair at global route,
  which the tile's flow does not repair again. The other 0.07 ns appear after
  global route and are not split; the no-spare tile was not routed or signed
  off. A fix would change base layers.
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
- Mutants: one survivor at the block in release 1.2's draw
  (`collector_bank.sv:373`; the draw set the earlier survivor
  `bin_output.sv:115` aside by sign-off's rule, without proof) and two in the
  tile, none of which any input that the interface allows makes visible; they are listed with their
  reasons in the verification plan. The tile testbench, which catches three
  more tile mutants, counts for coverage and mutants but not at a release.
