First layouts of both levels
============================

Both levels were run through the whole flow, the tile first on four threads
and then the block on eight against the routed tile's views. The RTL was the state of
the afternoon of the first layouts (tile 27,530 cells without ABC buffers,
1,921 flops; block 12,334 cells, 4,038 flops). The figures are the flow's own,
slow corner for setup and both corners for hold, not sign-off's.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - Detailed placement and repair (ideal clock)
     - +0.102
     - 0
     - +0.087
     - 73%
   * - Clock tree
     - +0.035
     - 0
     - +0.051
     - 78%
   * - Global route, after repair
     - +0.031
     - 0
     - +0.053
     - 78%
   * - Final, extracted
     - +0.422
     - 0
     - +0.044
     - 78%

Global routing had no overflow (Metal2 75% of its resources, Metal3 49%,
Metal4 27%, 1.53 m of wire). Detailed routing ended with no violations after
its fourth pass, and no antenna violation was left. The clock tree reaches the
registers between 0.64 and 1.97 ns, since the gated branches are balanced
against the free ones only coarsely. Detailed routing took 11 minutes of the
27 minutes from global routing to the GDS.

Two problems were met on the way. With ``sg13g2_buf_16`` throughout the clock
tree, legalizing its buffers moved some logic cells by up to 300 um, and a 32-bit
accumulator path grew from 5.4 to 9.5 ns (setup WNS -2.1 ns). Smaller branch
buffers and a second electrical repair after legalization cured it (maximum
move 31 um). The first routed tile also read -0.475 ns once extracted, because
the global-route stage did not repair timing and the late stages timed the
clock as ideal. Both are fixed in the scripts.

Block
-----

The block was built against the routed tile's views (a first pass against the
views of the tile's clock tree stage gave much the same figures).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Detailed placement and repair (ideal clocks)
     - +0.109
     - 0
     - -0.653
   * - Clock tree
     - -1.389
     - -3.3
     - +0.049
   * - Global route, after repair
     - -1.787
     - -23.7
     - -0.025
   * - Final, extracted
     - -4.032
     - -217.6
     - -0.151

Global routing had no overflow (17% of the resources) and detailed routing
ended with no violations and no antenna violation. From scan replacement to the
GDS the block took 17 minutes on eight threads.

Timing is not closed. The tree builder took the tiles' clock tree path arcs as
their insertion delay and delayed the block's registers by about 1.9 ns to
match, so they see their clock about 4.4 ns after the port, against 2.3 ns at
the tiles' pins. The worst paths are of two kinds:

* from a tile's ``res_*`` pins into ``u_result_collector.gen_bank[*].u_bank_control``,
  where tile 3 (west, north row) sends to bank 3's control about 2 mm away,
  further than the 1.3 mm that the tile's output budget assumes;
* inside the bank control, from ``stage1_index`` to ``bank_write_data``, with 7
  to 8 ns of logic, fanout buffered by ``sg13g2_buf_1`` and nets of up to
  0.3 pF along the spine; hold repair put delay cells of 0.8 to 1.0 ns on some
  of them.

Extraction reads these long nets much slower than the global router's estimate
did (-4.0 against -1.8 ns), so the flow's wire model underestimates the spine.

The floorplan check passes on the routed block. On the routed tile it fails its
utilization target (78.3% of the rows against at most 75%), which is the lanes'
growth since the outline was fixed.

Closure at the final RTL
========================

Both levels were run again once the tile's RTL was final and the collector's
registered bank pins had landed (commit ``0a07f15``), the tile on four threads
in ``build/`` and the block on four threads in a scratch folder with the same
scripts, from which its checkpoints were copied into ``build/`` for the final
stage and sign-off.

Tile outline
------------

The tile was sized again by the documented rule, now from the final lanes:
388,220 um2 as first placed, so a core of 833.28 x 805.14 um at 57.9%. The
block's outline follows from the tile's width (3,467.52 x 2,600.64 um).

.. list-table::
   :header-rows: 1

   * - Tile
     - 760.80 x 737.10 um
     - 837.12 x 812.70 um
   * - Utilization, placed / routed
     - 70% / 78.3% (floorplan check fails)
     - 58% / 64.3% (passes)
   * - Setup WNS at global route / extracted (ns)
     - +0.031 / +0.422
     - +0.094 / +0.497
   * - Hold WNS extracted (ns)
     - +0.044
     - +0.049
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The flow changes below touch shared scripts but not what they do for the tile
(it has no Metal5 signals and no late hold margin). Its checkpoints were
therefore kept and their stamps rewritten by the Makefile's own stamp commands
rather than routing the tile again. A clean build reproduces them.

Block
-----

The new collector RTL alone took the block from -1.389 to +0.051 ns at the
clock tree stage. Four things stood between that and a closed layout.

*Central channel.* With the collector's extra pipeline registers (5,287 flops
in place of 4,038), global routing overflowed along the 160 um channel and
spilled into the banks (1,130 edges after 30 rounds, 17% of resources used
overall). The taller tile had left the spine 80 um longer, and that went to the
channel (240 um), after which global routing had no overflow.

*Wire model.* Extraction read the block 2.3 ns worse than global routing, on
long nets such as the one from ``_15887_`` behind bank 0 to
``operand_data[21]`` in the channel (0.305 pF, a slew of 4.1 ns). A fit of the
extracted capacitance against each net's routed length by layer (7,370 nets)
gave 0.12, 0.15, 0.16 and 0.20 fF/um on Metal2 to Metal5, against 0.17, 0.18,
0.17 and 0.086 in the flow. Metal5 carries 37% of the block's wire, so the
estimate missed most on exactly the long spine nets. The flow now takes
Metal5 at 0.198 fF/um; global-route repair then buffers those nets, and the
extracted slack came out better than the global route's.

*Hold after the diodes.* Hold repair at global route ended at +0.051 ns, but
the antenna diodes and their legalization moved cells afterwards and left
-0.088 ns. The block repairs hold once more after the diodes, with a margin of
0.1 ns (``late_hold_margin``).

*Reset and scan enable.* The 4.0 ns bound from ``rst_core_n`` failed because
the port's input delay counted from the registers' mean clock arrival (3.9 ns,
a reference pin), while ``set_max_delay -ignore_clock_latency`` drops latency
only at the capture. The real path was 0.73 ns. The resets' input delays now
count from the ideal clock, and the bound is unchanged. ``scan_en`` failed only
in the flow's own timing, where it is free and timed at the mission clock into
the tiles' 3.7 ns setup. Inside the flow it is now checked over two periods
(it is static in functional mode and has 24 ns in shift); sign-off holds it
by case analysis in both modes as before.

.. list-table::
   :header-rows: 1

   * - Block, final RTL
     - Channel 160 um
     - Channel 240 um
     - Metal5 fit, late hold
   * - Clock tree: setup / hold WNS (ns)
     - +0.072 / +0.047
     - +0.044 / +0.050
     - +0.051 / +0.050
   * - Global route: setup WNS / TNS / hold WNS (ns)
     - overflow 1,130
     - -0.000 / -0.000 / -0.088
     - -0.062 / -0.193 / +0.023
   * - Extracted: setup WNS / TNS / hold WNS (ns)
     -
     - -2.305 / -10.9 / -0.183
     - +0.072 / 0 / -0.199
   * - Router violations
     -
     - 0
     - 0

The remaining hold misses are at ports, where the capturing register's clock
came out later than the mean that the input budgets count from, for example
``scan_in[4]`` to ``seed_data[67]/SCD`` (-0.199 ns) and ``smp_data[17]`` to
``u_sample_writer.sample_data[17]`` (-0.153 ns). They appeared only with the
extracted clock tree, so they need a hold repair after routing, which the flow
does not have yet.

Two other ideas were tried and dropped. Keeping global routing off Metal4 over
the banks (where the router had never laid a wire) changed the global router's
resources by three tracks, since it already took the banks as blocked. A fence
to keep the collector's registers in the channel was ignored by the global
placer as an inclusive region, and as an exclusive one it diverged
(GPL-0307), since the collector's unnamed logic of a flat netlist cannot join
the fence.

A hold repair after routing was tried on a copy of the routed block: the
extracted parasitics read back, ``repair_timing -hold -hold_margin 0.05``
(38 buffers), detailed placement, the wires of the 969 nets of new or moved
cells removed and routed again incrementally, fill. It ended with no router
violation and, extracted again, setup +0.192 ns, TNS 0, hold +0.028 ns, but
with four nets over the antenna ratio, so it still wants a round of diodes and
was not taken into ``build/``. It is the natural next stage of the flow.

Sign-off reads the routed block more slowly than the flow: setup -0.304 ns at
the slow corner against the flow's +0.072 ns, since it extracts with maximum
RC there and the flow with the rules' nominal values. The flow's setup margin
at global route (0.1 ns) does not cover that on the longest spine nets.

The run table ``runs/runs.csv`` gives, for each run, the flow's own figures at
the last stage it reached (the clock tree stage for the run that overflowed).
The DRC count there is the detailed router's, and the area is the flow's design
area, which at the block includes the six tiles and the six SRAMs.

Block: SRAM clocks, clock-tree hooks and post-route repair
-----------------------------------------------------------

Runs of 26 December 2026, eight threads, each from the floorplan stage (the
RTL change of the tiles' ``scan_in`` pins, see ``runs/rtl_freeze.rst``, moved
the synthesized netlist). "Flow" figures are the flow's own after
extraction, with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as
sign-off's corners are; the flow has no clock reconvergence credit, so its
worst path is often a reset recovery check that sign-off passes.

.. list-table::
   :header-rows: 1

   * - Run (flow at commit)
     - Change
     - Result
   * - block-sram-taps (``e4fdbb1``)
     - SRAM clock pins on the register tree's level 2, leaf nets split across
       SRAM rows, ``scan_mode`` buffered, south pins clear of the straps,
       post-route repair in one round with buffering
     - Hold buffers at the clock tree stage 1,304 (1,933 before). Post-route,
       extracted: setup -1.374 ns, because the round's new nets had no
       extracted wires when it judged them. 191 register clock pins over
       150 ps at typical: leaf buffers 300 to 500 um from their sinks.
   * - block-leaf-moves (``e4fdbb1`` and the leaf moves of ``dbc83ac``)
     - Each leaf buffer moved to the middle of its sinks before legalizing;
       post-route repair in two rounds, the second by sizing only
     - Leaf buffers more than 50 um from their sinks' middle: 254 before, 2
       after. Sign-off (``--only``): setup -0.769 ns at bank 0's
       ``operand_data[21]``, hold +0.087 ns, IR drop 0.105%, 2 clock pins
       over 150 ps, 6 outputs over their capacitance limit, no antenna
       violation, no short.
   * - block-far-sinks (``dbc83ac``)
     - Also a buffer beside every far sink of a branch net, and a flow-only
       slew limit of 0.75 ns
     - Worse: after routing setup -1.656 ns and hold -0.849 ns; stopped in the
       post-route stage and both changes dropped (``77a14f1``).
   * - preview of sizing rounds on block-leaf-moves
     - Its post-route database through two sizing rounds (drivers of slow
       and overloaded nets up one drive strength, setup by sizing alone)
     - Sign-off (``--only slack,clocks,electrical``): setup +0.071 ns, hold
       +0.087 ns; 2 clock pins at 181 ps and one SRAM output at 71.5 fF left.
   * - block-sizing (``77a14f1``)
     - The sizing rounds in the flow; same database as block-leaf-moves up to
       the antenna stage (global route read -0.034 / +0.076 ns in both)
     - Flow after the post-route stage: setup +0.088 ns, hold +0.014 ns;
       final (nominal extraction) setup +0.375 ns, hold +0.021 ns.
   * - block-clock-sinks (``119f442``),
       the layout of the block's full sign-off run
     - The sizing rounds also read clock pins one by one (report_check_types
       left them out of a clock-path limit), buffer an SRAM output over its
       capacitance limit, and give a clock pin still slow in the second round
       a buffer beside it; same database as block-sizing up to the antenna
       stage
     - Flow after the post-route stage: setup +0.062 ns, hold +0.021 ns.
       Round 1 sized 9 clock drivers and 673 others and buffered 2 SRAM
       outputs; round 2 buffered 3 clock pins. Sign-off: see
       ``runs/signoff_grazer_prach.rst``.

The post-route, fill and final stages of block-clock-sinks were run in a
scratch folder with the scripts of commit 119f442 at eight threads, on a copy
of block-sizing's ``10_antenna.odb``, and the results copied into ``build/``
with their stage stamps rewritten; the stages are deterministic at a fixed
thread count, as the equal global-route figures of block-leaf-moves and
block-sizing (run from the floorplan each) show. The stamps of the earlier
stages were rewritten too, since the settings file that every stage hashes
had gained the post-route settings after those stages ran. The
table ``runs/runs.csv`` gives the flow's post-route figures for these runs
(extracted, capacitance scaled by corner), and for block-far-sinks those read
after routing, where it was stopped.
