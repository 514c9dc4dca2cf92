Grazer-PRACH physical design
============================

Grazer-PRACH is built in two levels. The tile ``prach_tile`` (two lanes, their
input registers and the result serializer) is hardened once and placed six
times in the block ``grazer_prach``, which adds the SRAMs, the feeder, the seed
generator, the collector, the output and the ring station. Both levels run
through the same Yosys and OpenROAD scripts under ``flow/``, with a settings
file for each level, and the block is built against the tile's abstract views
(LEF and one Liberty file per corner).

Tile
----

Outline
^^^^^^^

The tile's outline is sized from the netlist as the placer first sees it:
the synthesized cells without the buffers that ABC adds (the flow removes them
before placement), with every flop a scan flop, and with the tie cells for the
reset pins of flops that have no reset. For the final lanes (27,530 cells and
1,921 flops without ABC buffers) that is 346,909 um2 of cells, 27,884 um2 more
for scan and 13,427 um2 of ties (1,850 cells), 388,220 um2 in all. At 58%
utilization that asks for a core of 669,300 um2, and we keep the plan's
proportions (width over height about 1.04, well under the limit of 1.5):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 833.28 x 805.14 um (1,736 sites of 0.48 um, 213 rows of 3.78 um), 670,907 um2
   * - Die
     - 837.12 x 812.70 um, the core inset by 1.92 um (4 sites) and 3.78 um (a row)
   * - Utilization, as first placed
     - 57.9%

The clock tree, the port buffers and the repairs add about eight points, so
the routed tile stays well under the limit of 75% of its rows. Two earlier
outlines were too small. The first, 58% of the synthesized cells alone,
reached 72% with the clock tree and overflowed in global routing. The second
(760.80 x 737.10 um) was sized by the rule above from an earlier RTL, and the
lanes then grew by a quarter, so that the routed tile filled 78.3% of its
rows.

Ports
^^^^^

Every port sits on the north edge on Metal4, one every 2.4 um (five tracks), in
a zone of 245 um at the middle of the edge. ``clk_core`` is at the middle of
the zone, at x = 418.56 um. The order, from west to east, is the stall, the
broadcast, the seed bus, ``clk_core``, the rest of the seed bus, the reset,
the test ports and the results. No region holds the input registers behind
the zone: the placer puts the tile's broadcast input register, which both
lanes read, among the lanes' logic, away from the pins, which the input budget
below allows for.

Antennas at the pins
^^^^^^^^^^^^^^^^^^^^

The block routes its wires up to the tile's pins without seeing the gates
behind them, so every input port gets an antenna diode (``sg13g2_antennanp``)
of its own inside the tile. The diodes are placed beside their pins just before
global routing (``flow/prach_tile/groute_before.tcl``) and legalized, which
puts them within about 25 um of the pin, in the top six rows. From then on the
port nets are marked dont_touch. Without that, hold repair would buffer the
input ports and leave each diode behind its buffer, on a net that no longer
reaches the pin.

The abstract LEF then states, for every signal pin, the gate area that the
pin's net reaches inside the tile and the diffusion on it, both summed from
the kit's cell LEF and given on the pin's layer (Metal4). For example, a data
input reads

.. code-block:: text

    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;

.. list-table::
   :header-rows: 1

   * - Pins
     - Gate area (um2)
     - Diffusion (um2)
   * - Data, control and test inputs (64)
     - 0.1807, the input buffer (``sg13g2_buf_1``)
     - 2.0154, the diode
   * - ``scan_in[0]``
     - 0.1092, a hold buffer (``sg13g2_dlygate4sd3_1``) that the clock tree stage put ahead of the input buffer
     - 2.0154
   * - ``clk_core``
     - 2.9016, two ``sg13g2_buf_16`` of the tree's root
     - 2.0154
   * - ``scan_mode``
     - none, since the tile reads it nowhere
     - 2.0154
   * - Outputs (35)
     - none
     - 0.7086, the output buffer (``sg13g2_buf_1``)

With 2.0 um2 of diffusion on a net, the technology LEF lets the cumulative
metal-to-gate ratio rise from 200 to about 40,000. The block's antenna check
now judges its wires into the tile, and six of them (ratios up to 586 on
Metal4) would fail it without the diodes.

The abstract step stops if any signal pin has neither a diode nor a driver,
or if a cell on a port net has no antenna area in the kit's LEF. An abstract
from a stage before global routing (``ABSTRACT_FROM``) therefore cannot be
written.

Layers and grid
^^^^^^^^^^^^^^^

Signals use Metal1 to Metal4 (Metal2 to Metal4 for routing, Metal1 inside the
cells). The grid has three parts:

* Metal1 rails of 0.44 um on every row boundary;
* Metal4 columns of 0.8 um every 24 um, alternately VDD and VSS, with via
  stacks down to each rail they cross;
* a Metal5 strap of 1.6 um laid over every rail, with a via to each Metal4
  column it crosses. These straps are the tile's supply pins.

Both rails and straps run east-west, so without the Metal4 columns each pair
of rows would be an island that only the block's grid joins. The columns make
the tile's own grid one connected net per supply, which is what
``check_power_grid`` asks for, and they cost about 7% of the Metal4 tracks.

Budgets
^^^^^^^

The block balances its clock tree to the tile's internal latency within
150 ps, so the tile's port delays count from the mean clock arrival at its own
registers and include that skew. The same figures stand in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the tile (max / min)
     - Derivation
   * - ``bc_*``, ``seed_*``, ``rst_n``
     - input 1.0 / 0.0 ns
     - A block flop beside the port zone: 0.15 skew, 0.45 clock to output at the slow corner, 0.4 for a buffer and up to 150 um of wire. The minimum is the fast corner's 0.15 clock to output less the skew.
   * - ``bc_stall``
     - input 1.0 / 0.0 ns
     - As above: the stall flop sits at the spine beside the port zone. Inside, the stall reaches the clock-gate enables with 8.333 - 0.25 - 1.0 = 7.08 ns, less the gates' setup.
   * - ``res_*``
     - output 5.0 / 0.0 ns
     - Up to 1.3 mm of spine to the collector: about 1.4 ns of repeated wire, up to 3.0 ns of collector logic, 0.4 setup and 0.15 skew. The tile is left 8.333 - 0.25 - 5.0 = 3.08 ns from its clock pin to the port, against about 0.5 ns needed by a register at the port zone.
   * - ``scan_in*``, ``scan_en``, ``scan_out*``
     - 40% of the period each way
     - 3.3 ns in ``func``, where the flow times shift paths at the mission clock, and 16 ns in ``shift``.

Clock plan
^^^^^^^^^^

The tile has one clock, ``clk_core``, and 26 clock gates (``sg13g2_slgcp_1``),
eleven in each lane and four for the tile's own registers. All but three of
the 1,921 registers sit behind a gate. The tree builder runs with the block's
settings (clusters of 8 within 60 um, buffers every 100 um), and two hooks of
the CTS stage shape the tree around the gates.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Derivation
   * - Register arrival spread
     - at most 0.3 ns at the slow corner
     - Sign-off's clock check wants the registers on port paths within 2% of the period or 300 ps of the mean arrival, from which the port budgets count. With a spread of 0.3 ns every register lies within 0.3 ns of the mean, wherever the mean falls. At the fast corner, where hold is judged, the spread is about half the slow one's.
   * - Clock-pin slew
     - at most 150 ps at the typical corner
     - Sign-off's limit for clock pins
   * - Fanout on clock nets
     - at most 8
     - The kit's fanout limit, which binds clock nets too
   * - Gate ahead of its registers
     - a gate and one buffer, about 0.3 ns
     - A gate near the root sees the clock earlier than its registers by the whole depth of its branch, and its enable loses that much of the cycle

Left to itself, the tree builder takes the gates as sinks of ``clk_core``
near the root and builds a tree of up to seven levels below each. On the
tile built that way the gates saw the clock about 1.1 ns before their registers,
the registers' arrivals spread over 0.34 ns at the slow corner, and the
clock-pin slew reached 149 ps at the typical corner (CTS stage, placement
parasitics, read in a session of its own).

Before the tree, each gate's registers are split by location into groups of
at most eight (halving along the wider side of the group's box, with cuts on
multiples of eight), and every group gets its own copy of the gate at its
middle, with the gate's clock, enable and test-enable nets. The 26 gates
become 247. Each enable then reaches its copies through a small tree of
``sg13g2_buf_4``, one buffer for every group of up to eight copies. Without
it, the electrical repair drove the copies through chains of
``sg13g2_buf_1`` of up to 1 ns a stage at the slow corner, and the worst
enable path fell from 3.36 to 1.14 ns of slack.

After the tree, the builder has given every copy a buffer with two leaves
below it. The leaves are taken out and the buffer becomes ``sg13g2_buf_8``.
The buffer stays, because a gate that drives its eight registers alone gives
them slews up to 0.43 ns at the typical corner. The registers' arrivals are
then measured at the slow corner in a session of its own
(``scripts/clock_arrivals.tcl``), and early branches are padded with
``sg13g2_buf_2``: a leaf net whose loads are all early gets the buffer ahead
of its driver, a mixed net ahead of its early registers only. The tile met
its target at the first measurement, so no buffer was added. A trial with a
target of 0.12 ns padded 231 branches and reached 0.123 ns.

.. list-table::
   :header-rows: 1

   * - Slow corner, CTS stage unless named
     - Stock tree
     - Designed tree
   * - Register arrival, min / mean / max
     - 1.629 / 1.842 / 1.969 ns
     - 1.592 / 1.630 / 1.773 ns
   * - Spread at slow / typical / fast
     - 0.339 / 0.217 / 0.152 ns
     - 0.182 / 0.096 / 0.063 ns
   * - Clock-pin slew at typical
     - 149 ps
     - 72 ps
   * - Clock buffers / clock gates
     - 670 / 26
     - 431 / 247
   * - Hold buffers added by the stage
     - 5
     - 3
   * - Worst enable slack
     - 3.36 ns
     - 2.94 ns
   * - Clock power (``report_power``, default activity)
     - 3.20 mW
     - 4.25 mW
   * - Routed tile, sign-off setup / hold slack
     - +0.547 / +0.066 ns
     - +0.472 / +0.052 ns
   * - Routed tile, sign-off clock-pin slew at typical
     - 104.9 ps
     - 63.5 ps

The gates now see the clock about 0.25 ns before their registers, but each
enable is spread over up to 39 copies across a lane, and that distribution
costs more than the later clock gains: the worst enable path (from
``bc_stall`` to a lane's operand gates) has 0.42 ns less slack than the worst
one before. The clock power that ``report_power`` gives rises with the 221
extra gates. Its default activity does not model gating, so the figure says
nothing of the power saved by gating smaller groups. Setup and hold slack are
a little lower than with the stock tree at every stage after the tree, and
positive throughout.

The tree builder also balances the gate tree and the three registers that no
gate drives (both lanes' ``result_load`` and ``seed_word_valid``, on a tree
of their own) with delay buffers of the root's type, ``sg13g2_buf_16``. In
release 1.3 there are 45 of them, a chain of 14 ahead of the three registers
and 31 single ones on the gate tree's leaves; they draw 1.045 mW at
sign-off, and the chain clocks the three registers 0.20 ns after every gated
register. The tile's sign-off skew (0.304 ns) and port-register offset
(0.260 ns) are those three registers; the 1,918 gated registers spread over
0.098 ns (run record "Clock skew and port registers of the release 1.3
tile", with a trial that builds the tree without them).

So the release 1.3 tile misses the clock plan's spread of 0.3 ns at slow by
4 ps (0.304 ns at sign-off), and the miss is that chain alone: the tree
builder balances the three registers against the gates' insertion delay and
overshoots by 0.20 ns. Its port registers (0.260 ns) stay within sign-off's
300 ps bound. A tree without the chain is left to the next release that
changes the base layers, since the trial that tried it stopped in the
post-route repair (design review, R6-4).

The tile's mean clock latency falls by about 0.2 ns at the slow corner (1.65 ns
at sign-off). The block balances its registers to the latency in the tile's
Liberty views, so it must be built again against the new views.

Block
-----

Outline
^^^^^^^

The block is three tiles and two channels wide, plus a margin of 20 um, and a
third wider again for the keep-out; its height is three quarters of its width:

  W = 4 (3 w + 2 c + 20) / 3,   H = 3 W / 4,

with w the tile's width and c the channel. The tiles stand on the site grid,
so the channel is 34.56 um (tile pitch 871.68 um) rather than 35. The keep-out
is a square of side W / 4 in the north-east corner, which holds no cells, no
macros and no wires on any layer (a placement blockage and routing obstructions
on every layer, and no rows).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,467.52 x 2,600.64 um (W / H = 1.333)
   * - Core
     - Inset by 1.92 um (4 sites) and 3.78 um (a row) as at the tile: 7,216 sites by 686 rows
   * - Keep-out
     - x >= 2,600.48 um and y >= 1,733.76 um
   * - South tiles
     - x = 0, 871.68, 1,743.36 at y = 0, as drawn, ports facing north
   * - North tiles
     - same x at y = 1,787.94, mirrored about the x axis (MX), ports facing south
   * - Spine
     - y = 812.70 to 1,787.94 um (975.24 um)

Spine
^^^^^

The spine holds two SRAM rows whose pins (all on the macros' bottom edge) face
the central channel, so the lower row is mirrored:

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - South logic band
     - 812.70 to 942.70
     - Broadcast, stall and seed registers beside the south tiles' ports
   * - Lower SRAM row (MX)
     - 942.70 to 1,134.04
     - Sample buffer at x = 15; banks 0 and 1 from x = 1,100, 40 um apart
   * - Central channel
     - 1,134.04 to 1,374.04
     - Sample writer, feeder, seed generator, collector, output
   * - Upper SRAM row (R0)
     - 1,374.04 to 1,565.38
     - Twiddle table at x = 15; banks 2 and 3 above banks 0 and 1
   * - North logic band
     - 1,565.38 to 1,787.94
     - As the south band, cut back to y < 1,733.76 east of the keep-out's edge

The gap between the sample buffer and bank 0 (x of about 720 to 1,100) joins the
central channel to both logic bands; the feeder and the clock trunk use it.
The central channel is 240 um tall. At 160 um, with the collector's pipeline
registers of the final RTL, global routing overflowed along the channel and
spilled into the banks (1,130 edges after 30 rounds), and the taller tile left
the spine 80 um to spare.
The gaps between banks 0 and 1 and between banks 2 and 3 carry soft placement
blockages, so that the placer leaves them to routing. Rows are cut 10 um around
every macro and dropped where less than 30 um wide, which clears the tile
channels: a row there would have no supply strap.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``smp_*``
     - West, Metal3
     - Centred on the central channel
   * - ``clk_core``, ``rst_core_n``
     - East, Metal3
     - Just below the keep-out (y = 1,723.68)
   * - ``bin_*``
     - East, Metal3
     - Below the core clock, one every 4.62 um
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``, ``scan_*``
     - South, Metal4
     - In the south-east pocket, from 40 um east of the keep-out's edge

Layers and grid
^^^^^^^^^^^^^^^

Signals use Metal1 to Metal5. The grid has Metal1 rails on the rows, TopMetal1
straps of 2.2 um running north-south every 37.8 um (alternating VDD and VSS)
across the whole block outside the keep-out, and Metal5 straps of 1.6 um
running east-west every 37.8 um over the standard-cell areas. The TopMetal1
straps reach the rails through via stacks and cross the tiles' Metal5 straps,
which they join with TopVia1. Each Metal5 strap is centred midway between two
rails (9.45 um above the die's corner, then every 37.8 um), 0.78 um from the
Metal5 pads of both rails' via stacks, since the kit asks 0.24 um beside a
line wider than 0.39 um (M5.e) and the pads are wide lines too. Over each SRAM a macro grid of Metal5 straps
(1.6 um every 10.08 um) crosses the SRAM's upright Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and joins the TopMetal1 straps. Nothing is drawn on
TopMetal2 at either level. The TopMetal1 straps start 15 um from the west edge
so that none straddles a tile's edge, where it could not land a via.
The grid stops at the core, whose inset keeps the outer rows' cells, their
rails and the straps' via stacks inside the die. Without it (release 1.0)
the cells of the bottom row, the rails and the straps' ends reached up to
0.63 um past the die's south edge and the wells 0.24 um past its west and
east edges. The tiles stand flush with the die's edges, outside the core,
which their own inset keeps clear, so they are placed directly in the
database (``place_macro`` places a macro only inside the core).
The TopMetal1 straps are the block's supply pins, so that the chip feeds the
grid from above. The first routed block had only pdngen's Metal5 shapes at the
die's edge as pins, and sign-off, feeding the grid there alone, read a static
drop of 6.8% on VDD.

Clock plan
^^^^^^^^^^

``clk_core`` enters on the east edge just below the keep-out. A trunk of our
own carries it along the central channel to the feeder gap, where it splits
into the two logic bands and runs along each band to the three tiles' clock
pins at the middle of their port zones. The block's own registers hang on
the same structure: those in a band on that band's node, those in the
central channel on the gap. The CTS stage (``flow/grazer_prach/stage_cts.tcl``)
finds every object by query (the port, the macros' rows and the gap between
them, the clock sinks by master and pin) and builds the structure below.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Place
   * - Trunk
     - 8 ``sg13g2_buf_16``, about 430 um apart
     - From 20 um inside the pin south to the middle of the central channel (y = 1,254 um), then west to the feeder gap (x = 909 um)
   * - Spines
     - 1 ``sg13g2_buf_16`` each
     - From the gap to the middle of each logic band (y = 877 and 1,676 um)
   * - Tile chains
     - 3 ``sg13g2_buf_16`` for every tile
     - Along the band to above the tile's clock pin, then to the pin. Every chain has as many stages as the longest (to tiles 2 and 5, 1.3 mm), so that the six taps match
   * - Band roots
     - 1 ``sg13g2_buf_16`` for the gates and 1 for the free registers, in each band
     - On the band's node: the feeder's broadcast gates, the seed buses' gates and a handful of registers
   * - Channel gate root
     - 1 ``sg13g2_buf_16``
     - On the gap: the other 55 clock gates and the seven SRAM clock pins
   * - Channel register roots
     - 4 ``sg13g2_buf_16``
     - The channel's 730 free registers in four stretches of equal count from west to east, each hung on the nearest last-level buffer of the gates' tree that has room
   * - Split buffers
     - 2 ``sg13g2_buf_8`` beside the gate
     - The 16 bank-control gates whose registers lie on both sides of an SRAM row (rows, operands): one buffer for each side

OpenROAD's tree builder makes the trees below the roots, the gates and the
split buffers, with the nets listed (``-clk_nets``): clusters of at most
eight sinks within 60 um, since the kit's fanout limit of 8 binds clocks too,
and a buffer every 200 um. The trunk, spines and chains are left out of the
list, or the tree builder buffers them again, and every gated net is listed,
or it gets no tree. ``clk_ring`` and its five gates get their trees in the
same call, in the south-east pocket. The tree builder moves the driver of
each listed net to the middle of its sinks, so the split buffers are put back
beside their gates afterwards, and every leaf buffer goes to the middle of
its sinks before legalizing.

The split is what lets these branches be balanced. A gated tree over both
sides of an SRAM row is balanced on straight distances, and global routing
then takes its wires round the row: on such trees the registers of one gate
spread by up to 0.75 ns at global route, against 0.1 ns for a tree on one
side. With a buffer for each side, the far side's delay is measured and the
near side is padded to it.

The free registers of the channel hang on the gates' tree rather than on the
gap because they are scan neighbours of the gated registers. Hung on the gap,
each stretch needed about 2 ns of pads to wait for the gated registers'
gate and tree, and that delay lies on the part of the clock path that a
register does not share with its gated neighbour, where the 5% derates count
it against every hold check between the two. On the gates' tree the pads
fell to about 0.7 ns, and the hold buffers at global route from 3,064 to
2,388 (Block clock tree run record, section Trials).

Balancing
"""""""""

The groups are balanced by pads, ``sg13g2_buf_2`` of about 0.12 ns each at the
slow corner, inserted ahead of a root, a gate, a split buffer, an SRAM clock
pin or a tile chain's last buffer. The stage measures the arrivals four times,
each time in two sessions of their own (slow and fast corner) with the
parasitics of a global route: within the stage's own session the estimates
read some arrivals about 50% late, and placement estimates do not see the
detours round the SRAM rows. The first measurement sets the target, the
latest group mean at the slow corner among the tiles' registers, the
registers behind each gate or split buffer, and each stretch of free
registers. The next two pad every group up to it, rounding down in the first
since a pad cannot be taken back, and the last only reports.

A tile's registers arrive at its clock pin's arrival plus the tile's own
latency, which the stage reads at each run from the clock tree path arcs on
the tile's clock pin in its Liberty views (1.387 to 1.783 ns at the slow
corner today, of which the mean is used). A new tile tree is therefore
balanced without a change to the scripts. The tile's tree scales less from
slow to fast (mean 1.585 to 0.709 ns, a ratio of 0.45) than the block's
buffers and wires (about 0.48), so after the first round each tile gets the
pad count that keeps its registers nearest the block's mean at both corners.

Targets
"""""""

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Reason
   * - Tiles' register mean against the block's register mean
     - within 0.15 ns, slow and fast
     - The tile's port budgets (Budgets, above) allow 0.15 ns of skew between a block flop and the tile's registers, and the minimum input delay of 0.0 ns is the fast corner's 0.15 ns clock-to-output less that skew. A larger skew lets each level pass its own sign-off while flat timing fails
   * - Spread of the block's registers
     - at most 0.3 ns
     - Latencies at the fast corner are about half those at the slow one (2.0 against 4.3 ns), so 0.3 ns at slow keeps the skew at fast within a flop's own clock-to-output there (0.15 ns). Short paths between neighbours, scan shift above all, then need hold buffers for the margins and derates, not for the tree. At slow it is under 4% of the period
   * - SRAM clock pins
     - 0.4 ns before the registers' mean at slow, at most 0.5 ns
     - The SRAMs latch their inputs well after their clock edge: their Liberty gives a hold time of 0.7 to 1.4 ns and a setup time below zero at the slow corner. An early clock adds its lead to the hold slack of every path into the SRAM and to the setup slack of its read path, which binds, and takes it from the setup slack of the input paths, which have several ns to spare. The plan allows 0.5 ns, and a lead of 0.45 ns set at the CTS stage came out at 0.50 ns after global routing
   * - ``bin_*`` port registers
     - no early tap
     - Every register on a ``bin_*`` path lies within 0.05 ns of the mean at global route, and the worst ``bin_*`` output keeps 1.86 ns of slack against its 4.2 ns budget (design review, case R2-4)

The figures of the built tree, before and after, are in the Block clock
tree run record. On the final layout (commit 487c3af), at global route and
the slow corner, the registers' mean latency is 4.25 ns, against 4.75 ns with
the tree builder alone. The tiles' registers lie within -0.061 to +0.013 ns
of that mean at slow and -0.026 to +0.075 ns at fast, and the SRAM clock pins
lead it by 0.35 to 0.45 ns at slow. The registers spread by 0.304 ns at both
corners, 0.275 and 0.255 ns without the first and last 1%, which misses the
0.3 ns target by 4 ps. The trees that cross an SRAM row are routed afresh in
every balancing session and their arrivals move by 0.1 to 0.2 ns from one
session to the next, and a pad cannot be taken back. After routing, flat
timing (max RC at slow, with the 5% derates) places the tiles' registers 0.011
to 0.169 ns after the block's mean, so one tile misses the 0.15 ns target by
19 ps there.

The release 1.3 block misses the clock plan's spread too: its sign-off reads
0.347 ns at slow, 47 ps over the 0.3 ns aim (release 1.2: 0.415 ns). No
delay buffer is behind it. The stage balances the means of 79 groups on
estimated parasitics, a pad (about 0.12 ns) at a time, and its own last round
already spread the registers over 0.376 ns. Routing and extraction then moved
the groups by -0.23 to +0.12 ns against each other. At sign-off the latest
registers are the 18 ungated ones of the south band (the tiles' broadcast,
seed and reset copies for tiles 0 to 2, behind 15 pads, 0.142 ns after the
mean), and the earliest are the part of bank 2's operand registers north of
the upper SRAM row (0.156 ns before it). Without those two groups and the
feeder's broadcast gate 2 the spread is 0.284 ns (run record "Clock skew of
the release 1.3 block"). The port registers lie within 0.134 ns of the mean.
Balancing on extracted parasitics, or a pad less on the south band's root
together with the north side of bank 2, is left to the next release that
changes the base layers.

The tree builder, with buffers 200 um apart, left some roots driving 16 or 32
branches over one wire tree, above the kit's fanout limit of 8. The stage
copies such a driver on the same input, the copies sharing its loads by
place, and stops if any clock driver is still over the limit.

The tile's own tree is described under Tile, Clock plan.

Scan
----

Every flop becomes a scan flop (``sg13g2_sdfrbpq_1``) before the power grid,
and the chains are stitched by location after global placement, each within one
clock domain, in nearest-neighbour order from the chain's input port or, at
the block, from the tile whose chain comes first. No chain ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Contents
   * - Tile
     - 2
     - The west and the east half of the tile's flops (960 and 961)
   * - Block
     - 12 on ``clk_core``
     - Chain k runs from ``scan_in[k]`` through chain k mod 2 of tile k div 2, as the RTL connects it, then through a twelfth of the block's own core flops (taken from west to east, ordered from the tile's edge), to ``scan_out[k]``
   * - Block
     - 1 on ``clk_ring``
     - Chain 12, the ring station's flops

Spare cells
-----------

Both levels carry spare cells, so that a logic fix found after tape-out can be
made in the metal layers alone. The spares come in clusters, and every cluster
holds the same mix of the kit's cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Used for
   * - ``sg13g2_inv_2``
     - 1
     - Inversions, and a polarity fix on any gate below
   * - ``sg13g2_buf_2``
     - 1
     - A repeater or a delay on a patched net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - Any two-input function, with the inverters
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - Enables and qualifiers without an extra inversion
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - Compare, parity and sign fixes, which take three or four gates otherwise
   * - ``sg13g2_mux2_1``
     - 1
     - A select or a bypass, the commonest fix in a datapath
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - Three-input AND-OR and OR-AND terms in one gate
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - A missing or extra pipeline stage, with the same reset and scan pins as every other register

The mix follows what metal-only fixes usually need: a few inverting gates
from which any function can be built, the XOR pair and the mux that would
otherwise cost several of them, and one register. The cells are the smallest
drive of each kind, since a fix drives local loads. Each cluster has 12
cells with 28 inputs, tied low by ``sg13g2_tielo`` cells as ``spare_tie_per``
says. Ties shared by up to eight pins of several cells came first, and
sign-off's extraction read one of their nets as open where the router had
joined it at a T-junction, although LVS found it connected. Since then the
block gives each input a tie of its own (28 a cluster, as the flow ties every
other constant input). From release 1.3 the tile gives each spare cell one
tie that its inputs share (12 a cluster, 1 to 5 inputs a tie): sign-off's
extraction read all 588 such nets whole in trial T9 and in the release, and
the 784 ties fewer take 5,971 um2 off the tile
(``runs/tile_recovery_1.3.rst``). A metal-only change still cuts any one
input from its tie by taking that pin off the tie's net.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spares
     - Aim
   * - Tile
     - Squares of about 119 by 115 um over the whole core (7 x 7), one cluster at the middle of each
     - 49
     - 588, 1.70% of the tile's 34,644 placed cells
     - Every register within 100 um of a spare of each kind
   * - Block
     - Squares of 250 um over the core, one cluster for the registers of the block's own logic in each square that holds some; then more where registers are still over 130 um from every cluster
     - 44 in release 1.1
     - 528, 1.78% of the block's 29,685
     - Every register of the block's own logic within 150 um of a spare of each kind

At the tile the middle of a square lies within 82 um of every point of it,
which leaves about 18 um for detailed placement to move the spares aside. A
grid of 6 x 6 left four registers at 100.3 to 101.4 um after legalization.
At the block a cluster starts at the register nearest the middle of the
smallest circle round the square's registers. In three rounds every register
then goes to its nearest cluster and every cluster moves to that point of its
own registers. Where a register still lies over 130 um from every cluster, a
further cluster goes to the register that covers most such registers within
130 um, until none is left. The squares alone left registers of the
collector 156 um from a cluster at the first trial, which the rounds and
the further clusters bring under 130 um before legalization. The block's
clusters thus follow its logic bands, the central channel, the feeder gap and
the south-east pocket, and none falls in a tile, the keep-out or a channel
between tiles, where no register stands.

The ``spares`` stage inserts them after global placement and scan stitching,
so they stay out of the scan chains. Every input of a spare, the register's
clock, reset, scan enable and scan data included, is tied low, and every
output is left open. The gates and the ties are dont_touch, so that repair
leaves them as they are. The spare registers are not, since a dont_touch
register stops the clock tree builder. With its clock tied low a spare
register is no clock sink, and the tree passes it by. In the tile, detailed
placement then legalizes the clusters beside their sites. In the block, whose
clusters stand among dense registers, legalizing moved a cluster's cells up to
20 um from its site, and the first full run left one register 150.04 um from
its nearest NOR2. The block's own stage script
(``flow/grazer_prach/stage_spares.tcl``) therefore sets each cluster's gates
and flop in two abutted lines on the rows at its site, about 25 um long, and
fixes them (placement status FIRM), so that no later stage moves them. Their
ties are left to the legalizer.

A metal-only change uses them as release 1.2 did (``runs/eco_1.2.rst``).
The change is written in the RTL and synthesized, and the synthesized
netlist gives each new register and the equation of its next state. Each
equation is then written over nets of the base's netlist, and the patch
(``eco/LEVEL.patch``) names, pin by pin, the spare that computes each term.
``flow/eco.tcl`` makes those connections on the base's final database and
routes only the nets it touched, and the equivalence check against the
synthesized RTL shows whether the mapping is right. The change took four
clusters, not the nearest one alone, for these reasons:

* A cluster has one gate of each kind, and the read data of ``REVISION`` and
  ``SEG_MAX[16]`` needed ten gates, among them two ORs and three NOR-type
  terms. Gates stand in for one another where a kind runs out. An A21OI with
  both AND inputs on one net is a NOR2, a MUX2 with ``A0`` left on its tie is
  an AND2, a MUX2 whose select and ``A1`` share a net is an OR2, and an XOR2 is
  an OR2 where the two inputs are never high together. An inverter whose input
  stays on its tie drives a constant 1, which a register without reset needs
  on ``RESET_B``.
* No net may take a ninth load, the Liberty's fanout limit. Two nets that the
  change needed had eight already, so the patch took the net one inverter
  earlier (``rx_register == 6`` before its fanout buffer) or the inverted
  bits (``!rx_frame[32]`` and ``!rx_frame[33]`` into a NOR2).
* A new register goes where its neighbours are: the flag beside the sample
  writer, its status payload among the payload registers and the ring copy
  among the station's registers, each on the clock leaf of its neighbours
  (the gated payload and copy clocks for the two crossing registers), on the
  reset net of its neighbours and on a scan enable net with a free load.

Each new register also joins its domain's scan chain between two registers
that were neighbours on it, so that every functional register stays on a
chain, and the chain grows by one. The spares and their tie nets are
dont_touch, which also stops the database from disconnecting their pins, so
the ECO stage clears it while it connects and sets it again after. A tie
whose input is taken keeps its cell and its net, now without a load. The
nets that the patch touched (37 in release 1.2) lose their wires and are
routed again by an incremental global route and a detailed route, which took
about five minutes on the block with no violation. The router also moves
wires of neighbouring nets on Metal1 to Metal5, so sign-off's frozen check
counted 83 nets rerouted. The grid's TopMetal straps and every cell stay as
they were.

A later metal revision changes ``REVISION`` with the spares that are left. A
bit of ``REVISION`` is the OR of ``eco_revision_load`` into the D pin of
``tx_shift[k]`` for bit k (0x0102 ORs it into bits 1 and 8). Setting another
bit, for 0x0103 say, takes one more OR-type spare (an OR2, an XOR2, or a MUX2
selecting the net onto itself) between that register's D pin and its old net.
Clearing a bit moves the register's D pin back to its old net and leaves the
gate in place with nothing on its output. The clusters at 1_5 and 2_4 still
hold ten spares each near the ring station, and the cluster at 2_5 holds
three (a BUF2, an XNOR2 and an O21AI).

``scripts/check_spares.tcl`` (``make check-spares``) reports, on the final
database of each level, the count of every kind, the clusters, the share of
placed cells, and the largest distance from any register to the nearest spare
of each kind, and fails over the figures above. Since release 1.2 it also
reads the level's patch, fails on a used spare that the patch does not name,
and reports the used and free spares of each kind and the registers that the
used spares leave beyond the aim from a free one. In the block of release
1.2, the registers around the four used clusters are up to 246 um from a free
spare of the kinds that the patch used up there, which a later change near
the ring station has to allow for (``runs/eco_1.2.rst``).

Flow
----

``make tile-STAGE`` and ``make top-STAGE`` run a level up to a stage; each stage
is one script and leaves a database under ``build/LEVEL/``. A stage reruns when
the content of its inputs changes (script, settings, constraints, previous
database), which a hash of those files in ``build/LEVEL/stamps/`` records.
Every tool run uses ``THREADS`` threads (4 unless set). The block's floorplan
first makes the tile's abstract views, from the stage named by
``ABSTRACT_FROM`` (the routed tile by default).

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - ``synth``
     - ``1_synth.v``
     - Yosys: read_slang, flat, Booth multipliers, ABC mapping for delay at the slow corner, registers named after their outputs
   * - ``floorplan``
     - ``2_floorplan.odb``
     - Die, rows, tracks on the cells' grid (0.48 by 0.42 um), ABC buffers removed, pins, macros, blockages
   * - ``scan``
     - ``3_scan.odb``
     - Scan flops in place of plain ones (before the grid, where scan replacement is stable)
   * - ``grid``
     - ``4_grid.odb``
     - Power grid, checked for connectivity
   * - ``place``
     - ``5_place.odb``
     - Timing-driven global placement, scan stitching, a check that every endpoint is timed
   * - ``spares``
     - ``5_spares.odb``
     - Spare-cell clusters on the grid of section Spare cells, inputs tied as ``spare_tie_per`` says (one tie a cell at the tile, one a pin at the block), gates dont_touch; at the block the clusters are then fixed in two lines on the rows at their sites
   * - ``detail``
     - ``6_detail.odb``
     - Port buffers, electrical repair, detailed placement, setup repair (margin ``detail_setup_margin``: tile -0.1 ns, block 0.1 ns)
   * - ``cts``
     - ``7_cts.odb``
     - Clock trees, the SDC again, electrical repair of the cells that legalizing the tree moved, setup repair (tile margin -0.15 ns, block 0.05 ns) and hold repair. The block replaces the stage's script with its own (Clock plan, above): the ``scan_mode`` net, which case analysis keeps from repair, is buffered first; then the trunk, the tile chains and the roots, the trees below them, and four rounds of measurement and padding. At the tile, before the tree: each clock gate is copied for every group of up to eight of its registers and its enable is buffered to the copies; after it: one buffer is kept below each gate, and early branches are padded until the registers' arrivals spread over at most ``cts_spread_target``
   * - ``groute``
     - ``8_groute.odb``
     - At the tile, first a diode on every input port; then global routing, setup and hold repair against the routes' parasitics with the routes kept up to date (setup margin -0.2 ns at the tile, 0.1 ns at the block), antenna diodes, and after the diodes' legalization setup repair by sizing at the tile (-0.2 ns) and hold repair at the block (0.1 ns). At the tile, last, combinational cells whose estimated setup slack is at least 0.25 ns are sized down one drive for power (``flow/downsize.tcl``; 498 cells in release 1.3). An incremental route that ends in GRT-0229 is followed by a full one
   * - ``droute``, ``antenna``
     - ``9``, ``10``
     - Detailed routing, a second antenna repair where the routed nets need it
   * - ``postroute``
     - ``10_postroute.odb``
     - One round at the tile, two at the block, each in sessions of its own: extraction (``flow/extract.tcl``) with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off's max-RC and min-RC corners are; then (``flow/postroute_round.tcl``) the drivers of clock pins slower than 0.18 ns and data pins slower than 0.75 ns at the slow corner, and of outputs over their capacitance limit, sized up one drive strength; at the block, slew and capacitance repair to the kit's limits (first round only; at the tile its four fanout buffers cost 1.0 ns once their nets were routed); setup repair by sizing alone (margin 0.22 ns at the tile, 0.05 ns at the block); hold repair (0.05 ns); the changed nets routed again and up to two rounds of antenna repair. A net that a round creates has no extracted wires until the next round: a first trial that also buffered for setup went from -0.37 to -2.08 ns once its new nets were routed
   * - ``fill``
     - ``11_fill.odb``
     - Plain fill cells (no decap cells)
   * - ``final``
     - ``12_final.odb``
     - Netlist, DEF, SPEF by the kit's extraction rules at nominal, maximum and minimum RC, GDS through KLayout with the kit's layer map, and the timing report in a session of its own (``flow/final_timing.tcl``) as sign-off reads the layout
   * - ``gdsfill``
     - ``13_fill.gds``
     - Fill of the streamed GDS by query (``flow/gds_fill.py``, section Fill below); the databases and ``12_final.gds`` stay as they are, and the block takes the tile's filled GDS
   * - ``abstract``
     - ``LEVEL.lef``, ``LEVEL_CORNER.lib``
     - LEF with each signal pin's antenna areas, and Liberty written in one session per corner from the SDC without a driving cell

Parasitics
^^^^^^^^^^

The final stage extracts each level once, with OpenRCX and the kit's rules,
and writes three SPEF files beside the database: ``LEVEL.spef`` at nominal RC,
``LEVEL.slow.spef`` for the slow corner (maximum RC, every capacitance times
1.12) and ``LEVEL.fast.spef`` for the fast corner (minimum RC, times 0.88).
The copies differ from the nominal file only in the ``*C_UNIT`` line. The
block's post-route rounds make their corner copies with the same code.

Sign-off extracts the final database in the same way and scales it by the
same factors, so the flow's corner files stand for sign-off's own. Up to
release 1.2 the final stage then read the nominal file at both corners,
which made its slow-corner setup slack 0.285 ns kinder than sign-off's on the
tile and 0.40 ns on the block (``runs/flow_signoff_timing.rst``). It now reads
each corner's file, in a session of its own that reads the SDC after the
parasitics, as sign-off does, since the port budgets count from the mean
clock arrival that the parasitics give.

The stages before routing time estimated parasitics. Their per-layer
resistance and capacitance are the kit's correlation values, with the
capacitance scaled by the same 1.12 and 0.88 at each corner and every cut at
the technology LEF's resistance (20 ohm on Via1 to Via4). Even so the
estimates read the tile about 0.35 ns worse at slow than its extraction does
(a trial: +0.003 ns at global route, +0.353 ns extracted after routing), so
the tile's margins before routing are negative and its post-route round,
which times extracted parasitics, holds a margin of 0.22 ns
(``runs/tile_recovery_1.3.rst``). On the
layouts of commit 17548c7 we compared them with sign-off's parasitics of both
levels at each corner, and they agree line for line apart from the date. For
example, the stall net into ``u_tile0`` (``net15280``, from ``max_cap15293``)
has a total capacitance of 107.43 fF in the flow's max-RC file and in
sign-off's slow-corner file (95.92 fF at nominal), a ratio of 1.000, and the
tile's ``bc_stall`` port net has 1.263 fF in both.

Fill
^^^^

Both GDS files carry floating fill from release 1.4 on. It is drawn after the
final stage, in the GDS alone, by ``flow/gds_fill.py`` (``make tile-gdsfill``,
``make top-gdsfill``), so the databases, their extraction and the unfilled
``12_final.gds`` are release 1.3's. The filled file is ``13_fill.gds``, and
sign-off, the checks and the hand-off read it. Fill shapes go straight into
each level's top cell on the layer's fill datatype (22). The block's file
holds the tile's filled cell, and the block draws its outline without the
keep-out on the boundary layer (``prBoundary``, 189/0), which the kit's
density deck takes as the chip's area in place of the bounding box.

Each layer in each region is filled by the level that draws its wires there,
so that no fill comes near a wire that its level cannot see. The tile's
abstract obstructs Metal1 to Metal5 over the whole tile but a strip of
2.985 um along its south edge, and the tile fills its metals only inside
those obstructions. The block draws only its TopMetal1 straps and their
vias over a tile. The SRAMs obstruct
Metal1 to Metal4, and the block straps and routes Metal5 over them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside a tile
     - Over an SRAM
     - Rest of the block
     - Keep-out
   * - Activ, GatPoly
     - tile, outside its cells (at the core's edges only)
     - none (the SRAM's own)
     - block, outside cells and macros
     - none (the chip's)
   * - Metal1 to Metal4
     - tile
     - none (the SRAM's own)
     - block
     - none (the chip's)
   * - Metal5
     - tile
     - block
     - block
     - none (the chip's)
   * - TopMetal1
     - block
     - block
     - block
     - none (the chip's)
   * - TopMetal2
     - the chip's
     - the chip's
     - the chip's
     - the chip's

The script finds the free area of a layer by query: the level's outline, less
the macros that own the layer and, on Activ and GatPoly, less every cell;
then less every drawn shape and pin of the layer grown by
its spacing, the layer's ``nofill`` shapes, ``NoMetFiller`` and ``TRANS``.
The front end keeps the kit's spacings to Activ, Cont, GatPoly, the wells,
the implants and ``PWell:block``, and GatPoly fill stays 0.5 um off the Activ
fill, so that no fill forms a gate. A mesh of lines from the die's origin
cuts the free area, and what is narrower than the minimum width is dropped,
as is any piece that the cut leaves with a diagonal neck or closer than the
fill spacing to another (66 squares at the tile, on Metal2 and Metal3):

.. list-table::
   :header-rows: 1

   * - Layer
     - Mesh pitch and cut (um)
     - Width (um)
     - Space to the layer's shapes (um)
   * - Activ
     - 5.0, 0.6
     - 1.0 to 4.4
     - 0.42 (1.1 to Cont and GatPoly, 1.0 to the wells)
   * - GatPoly
     - 3.6, 1.6
     - 0.7 to 2.0
     - 1.1
   * - Metal1, Metal4, Metal5
     - 3.0, 0.6
     - 1.0 to 2.4
     - 0.6
   * - Metal2, Metal3
     - 3.0, 0.6
     - 1.0 to 2.4
     - 0.42
   * - TopMetal1
     - 9.0, 3.0
     - 5.0 to 6.0
     - 3.0 (4.9 to ``TRANS``)

The spacing is the trade between density and the capacitance that fill adds
to the wires. The kit's density rules ask for 35% of every metal over the
chip, and the tile, which is more than half of the block, reaches only 26%
on Metal2 at 0.6 um from its wires (31% at 0.42 um). So Metal2 and Metal3
stand at the kit's minimum of 0.42 um and the other metals at 0.6 um. The
pieces of at most 2.4 um keep the fill at about 64% where nothing else is
drawn, under the kit's maxima (60% over the chip, 75% in any 800 um window,
with the wires). Sign-off extracts the database, which holds no fill, so its
effect on timing is measured apart by ``make fill-timing``, which extracts the
final database with the fill added as grounded metal, an upper bound on the
capacitance it adds (run record "Timing with metal fill on the release 1.3
layouts"). On the 1.4 fill the tile keeps +0.156 ns of setup at slow and
+0.045 ns of hold at fast, and the block +0.122 ns and +0.059 ns.

Activ is the one layer that fill cannot bring to the kit's global minimum of
35%. The block's own rows hold mostly filler cells, which carry their own
Activ and GatPoly and leave no room, and the Activ fill may go only outside
cells and macros. The block reaches 33.10%, and six windows of its east
pocket, whose rows hold few cells, 20.9% to 24.9% against 25% (section
Density at sign-off of the block's sign-off record). The chip's global
figure counts its own area too, and the windows are pending rows of the
block's sign-off. Leaving the empty rows of the east pocket out, so that
Activ fill can take their place, is a base-layer change for a later release.

The checks in ``scripts/`` hold the placed databases to the targets above:
``check_floorplan.tcl`` checks utilization, the keep-out, channel widths, the
outline's proportions, pin edges, macro orientation and grid, layers and the
number of scan chains.

``make pictures`` draws the routing layers of each level's GDS into a small
picture under ``doc/images/`` (KLayout with the kit's layer colours).
