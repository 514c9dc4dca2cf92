Block clock tree
================

The block's clock tree was built with OpenROAD's tree builder and three hooks
that rewired it by buffer name. The tree builder put the 67 clock gates of
``clk_core`` on its macro tree together with the six tiles, whose clock pins
carry the tiles' own latency, so the gated registers came late: in the
sign-off of commit 17548c7 the registers' mean latency was 4.03 ns at the slow
corner with a skew of 1.01 ns, the tiles' registers lay up to 0.40 ns before
that mean in flat timing, and the SRAM clock pins about 0.9 ns before it,
beyond the 0.5 ns that the plan allows. The CTS stage now builds the
structure of the plan with a script of its own (physical design document,
section Clock plan): a trunk from the east pin along the central channel to
the feeder gap, chains along both logic bands to the tiles, the block's trees
on roots at the gap and the band nodes, and pads from four rounds of
measurement in sessions of their own with global-route parasitics.

Result
------

Both columns come from the same ``6_detail.odb`` (the block of commit
17548c7). "Before" is that commit's own ``7_cts.odb`` and ``8_groute.odb``;
"after" is the run of commit e6f5b01 (``make LEVEL=grazer_prach THREADS=6
final`` from the existing ``6_detail.odb``) up to global route; commit
a919c5a, which renames some nets, builds the same tree (its CTS log is equal
line for line). Figures are our own
measurement, ``flow/clock_report.tcl``, one corner a session, with placement
parasitics for the CTS stage and global-route parasitics for the global-route
stage. Latencies are the latest rising arrival at each clock pin of the
block's 5,015 ``clk_core`` registers. A tile's registers are placed at its
clock pin's arrival plus the mean of its Liberty's clock tree path arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Register latency at CTS, slow: min / mean / max (ns)
     - 4.162 / 4.484 / 4.883
     - 3.845 / 4.230 / 4.371
   * - Register latency at global route, slow (ns)
     - 4.304 / 4.753 / 5.596
     - 4.102 / 4.290 / 4.615
   * - Register latency at global route, fast (ns)
     - 2.125 / 2.345 / 2.898
     - 2.002 / 2.070 / 2.323
   * - Spread at global route, slow / fast (ns)
     - 1.292 / 0.773 (1% to 99% of the registers: 1.003 / 0.636)
     - 0.513 / 0.321 (1% to 99% of the registers: 0.480 / 0.298)
   * - Tiles' registers against the block's mean, global route, slow / fast (ns)
     - -0.63 to -0.40 / -0.26 to -0.10
     - -0.08 to +0.01 / -0.07 to +0.06
   * - SRAM clock pins against the block's mean, global route, slow / fast (ns)
     - -0.80 to -0.74 / -0.36 to -0.31
     - -0.42 to -0.26 / -0.21 to -0.15
   * - ``bin_*`` port registers against the mean, global route, slow (ns)
     - +0.03 to +0.07
     - -0.04 to -0.02
   * - Clock buffers and inverters, both clocks
     - 2,102
     - 2,027, of which 489 pads
   * - Hold buffers (all ``sg13g2_dlygate4sd3_1``) added at CTS / global route
     - 1,328 / 1,709
     - 1,303 / 1,268
   * - Clock power at typical (mW, the report's clock group)
     - 20.0 at CTS, 22.2 at global route
     - 18.3 at CTS, 19.5 at global route
   * - Setup / hold WNS, CTS stage's own report (ns)
     - +0.050 / +0.048
     - +0.078 / +0.035
   * - Setup / hold WNS, global-route stage's own report (ns)
     - -0.034 / +0.076
     - +0.079 / +0.091
   * - Flow after the post-route stage: setup / hold WNS (ns)
     - +0.062 / +0.021
     - not valid, see below
   * - Final, flow's extraction: setup / hold WNS (ns)
     - +0.427 / +0.027
     - not valid, see below
   * - Flat timing of both levels, fast corner: hold WNS (ns)
     - +0.005
     - not valid, see below
   * - Flat timing, slow / fast: tiles' registers against the block's mean (ns)
     - -0.40 to -0.10 / -0.18 to -0.01
     - not valid, see below

The first run to the end (commit e6f5b01) gave its own buffers and their
output nets the same names (``clk_core_trunk_3`` for both), and so did the
pads that ``insert_buffer`` made with one base name for both. OpenSTA then
reads the inner nodes of such a net in the SPEF (``clk_core_trunk_6:10``) as
pins of the instance, warns, and leaves the net without parasitics: the flat
timing script stopped on 440 connected drivers without them. The post-route
stage's repairs and the final report read the same SPEF, so that run's
post-route and final figures (setup +0.719 and +1.165 ns, hold +0.051 and
+0.046 ns) are not valid. Commit a919c5a gives every net a name of its own
(no net of its ``7_cts.odb`` shares a name with an instance, against 261
before), and its run to the end was still going when this record was
written. The figures before come from ``scripts/flat_timing.tcl`` on the
signed-off layout, one corner a session.

Some lines of the CTS stage's log::

    cts: trunk of 8 buffers over 3007 um
    cts: 3 buffers from each band to each tile
    cts: 3 roots for clock gates, 6 for free registers
    cts: 16 gated nets split at an SRAM row
    cts: tile clock latency 1.585 ns at slow and 0.709 at fast, from its Liberty
    cts: round 1, target 4.270 ns, block mean 3.696 (fast 1.833), tiles' registers 3.659 to 3.932, ...
    cts: round 4, target 4.270 ns, block mean 4.265 (fast 2.049), tiles' registers 4.184 to 4.272, ...
    cts: 489 pad buffers in all

The final run's spread at global route, 0.51 ns at slow, is twice that of
trial 9 (0.25 ns, below) with the same scripts but for the SRAM lead. One
side of one split gate (``gen_bank[2]``, row 1, the 96 registers north of
the upper SRAM row) lies 0.33 ns after the mean: it took two pads in the
balancing rounds and came out 0.25 ns later than they expected. The trees
that cross an SRAM row are routed round it anew in each balancing session,
and their arrivals moved by 0.1 to 0.2 ns from one session to the next, so
the pads chase that noise. The 1% to 99% spread is 0.48 ns at slow and
0.30 ns at fast. A pad that the last round finds too many is not taken back
yet.

Most hold buffers do not come from the tree. At global route, of the 3,037
buffers before, 1,474 drive a scan flop's ``SCD`` and 678 another hold
buffer; after, of 2,571, 1,703 drive ``SCD`` and 357 another hold buffer.
Those on functional ``D`` pins fell from 351 to 71, and those at the SRAM
inputs rose from 331 to 362, as the SRAMs now lead by about 0.35 ns in place
of 0.77 ns. A scan link is a direct connection
between neighbours, and the flow repairs hold with a margin of 0.05 ns and
then 0.1 ns after the antenna diodes, which most such links miss however well
the clocks are balanced. The tree sets how much of the clock path two
neighbours share, and so how much the 5% derates count against them.

Trials
------

Each trial ran the CTS stage from the same ``6_detail.odb`` at six threads,
and some the global-route stage after it. Figures at global route are at the
slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - 1
     - Own trunk (buffers every 350 um) and tile chains; one root at the gap for the gates and SRAMs and one for all free registers; pads balanced on placement estimates
     - CTS: spread 0.47 ns, hold buffers 1,034, but setup -0.19 ns: the mean latency rose to 4.69 ns, which the scan enable's input budget (counted from the mean) pays for
   * - 2
     - Free registers in four stretches, each on the trunk buffer nearest to it
     - CTS: spread 0.24 ns at slow but 0.32 ns at fast. The east stretch carried 2.5 ns of pads, and a chain of lightly loaded buffers speeds up from slow to fast more than a tree does (0.19 ns early at fast)
   * - 3
     - All roots at the gap, trunk buffers every 500 um, ``sg13g2_buf_16`` in the tile chains, a fixed target, tiles balanced at both corners
     - CTS: spread 0.32 / 0.33 ns. Global route: spread 0.91 ns, hold buffers 2,841 in all. The trees that reach the logic bands across an SRAM row came up to 0.6 ns late, since placement estimates do not see the detour
   * - 6
     - Band sinks on the band nodes, the channel's on the gap; balance measured with global-route parasitics
     - Global route: spread 0.69 / 0.64 ns, tiles within 0.10 ns, hold buffers 2,694, setup +0.044 ns. The bank control's gated trees that span an SRAM row spread by up to 0.75 ns inside themselves
   * - 7
     - Those gated nets split at the row, a buffer for each side
     - The tree builder moved the split buffers to the middle of their far sinks, so the gates (``sg13g2_slgcp_1``) drove the row's crossing: 1.5 ns with a slew of 1.9 ns
   * - 8
     - Split buffers put back beside their gates
     - Global route: spread 0.27 / 0.37 ns, tiles within 0.08 ns, but hold buffers 3,064 and setup -0.012 ns. The free registers carried about 2 ns of pads each, on clock path that they do not share with their gated scan neighbours
   * - 9
     - The channel's free registers hung on the gates' tree; SRAM lead 0.45 ns
     - Global route: spread 0.25 / 0.20 ns, tiles within 0.08 ns, hold buffers 2,388, setup +0.005 ns; the SRAM pins 0.38 to 0.50 ns early
   * - final
     - SRAM lead 0.4 ns (commits e6f5b01 and a919c5a)
     - The result above: the spread at global route rose to 0.51 / 0.32 ns, from one split side padded twice

Final layout and sign-off
-------------------------

The block was then built again from synthesis (commit 09777e8, with the
feeder's per-tile registers and the tile resets kept apart and the tile's
new views) and, after its sign-off failed the kit's fanout limit on 21 clock
pins, from the tree stage onward with commit 487c3af. The tree builder had
left some roots with buffers 200 um apart driving 16 or 32 branches over one
wire tree (``clkbuf_0_clk_core_channel_registers_2/X 32 (at most 8)``, and
the ring's root at 16). The stage now copies such a driver on the same input
and lets the copies share its loads by place (23 copies), and stops if any
clock driver remains over the limit.

Figures of the final tree from ``flow/clock_report.tcl`` on that run, one
corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register latency at CTS, placement parasitics: min / mean / max (ns)
     - 4.042 / 4.252 / 4.458
     - not run
   * - Register latency at global route (ns)
     - 4.131 / 4.250 / 4.435
     - 1.928 / 2.013 / 2.232
   * - Spread at global route (1% to 99%)
     - 0.304 (0.275)
     - 0.304 (0.255)
   * - Tiles' registers against the block's mean, global route (ns)
     - -0.061 to +0.013
     - -0.026 to +0.075
   * - SRAM clock pins against the block's mean, global route (ns)
     - -0.445 to -0.351
     - -0.221 to -0.190
   * - ``bin_*`` port registers against the mean; worst ``bin_*`` output slack (ns)
     - -0.057 to -0.004; +1.862
     - -0.043 to -0.028; +3.037
   * - Clock buffers; hold buffers after CTS / after global route
     - 2,021; 1,365 / 2,925
     -

The full sign-off of the block on these layouts passed (run on commit
82998f1; ``runs/signoff_grazer_prach.rst``). Against the stock tree's sign-off
of commit 17548c7:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Stock tree, 17548c7
     - Designed tree, 487c3af
   * - Setup slack, slow, max RC (ns)
     - +0.176
     - +0.743
   * - Hold slack, fast, min RC (ns)
     - +0.066
     - +0.073
   * - Mean register latency at slow (ns)
     - 4.027
     - 3.713
   * - Clock skew (ns)
     - 1.012
     - 0.419
   * - Port registers, furthest from the mean (ns)
     - 0.328
     - 0.171
   * - Clock-pin slew at typical (ps)
     - 101.1
     - 96.5
   * - Power on the workload, total / clock (mW)
     - 176.19 / 9.98
     - 173.81 / 10.00
   * - Placed cells; cell area (um2); wire (m)
     - 29,309; 623,123; 2.571
     - 28,671; 609,822; 2.399

In flat timing of both levels (``make check-flat``, max RC at slow and min RC
at fast) the fast hold WNS is +0.043 ns, and the tiles' registers are
clocked 0.011 to 0.169 ns after the block's mean at slow after routing; on the
stock tree the tiles were up to 0.40 ns early and the fast hold WNS
+0.005 ns (then read with the nominal SPEF). The designed tree is kept. Its
spread misses the 0.3 ns aim by 4 ps at global route, and one tile misses the
150 ps aim by 19 ps after routing; both stay open.

Not checked
-----------

The layouts of commits e6f5b01 and a919c5a were not signed off; sign-off
judged only the final layout above. Clock power in the first table is OpenSTA's report at the typical
corner with its default activities, not sign-off's workload. The flat timing
of both levels together is in the table for the final run only.
