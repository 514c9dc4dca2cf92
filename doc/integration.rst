Grazer-PRACH integration
========================

The chip takes Grazer-PRACH as one hard macro, ``grazer_prach``, which holds
its six ``prach_tile`` instances and six SRAMs. ``make handoff`` writes its
views under ``build/handoff/grazer_prach/`` (and the tile's under
``build/handoff/prach_tile/``): GDS with fill cells, LEF, Liberty at slow,
typical and fast, the netlist plain and with power pins, SPEF at nominal, max
RC and min RC, and a stand-alone SDC for each mode and corner. A ``MANIFEST``
in each folder gives every file's maker and sha256. ``make handoff-check``
loads them as the chip would, and its record is the run record of the
hand-off.

Release 1.9 mends the feeder (specification, section Seeds). In
releases 1.7 and 1.8 a held first read of a job's second-to-last pass let the
standby seed read start before the next job was chosen, so with
``STALL_TEST`` hitting that read a segment took up to 14 cycles more than
the interface document gives. The block is laid out again from the new RTL
with release 1.8's floorplan, outline, keep-out, pins, ports, budgets,
supplies, grid, clocks, resets and scan ports. What the chip sees change
is the content of the block's views and ``REVISION``, which reads
0x0000_0109. The tile's views are unchanged since release 1.3. From the
block's sign-off of release 1.9, ``clk_core`` reaches the block's
registers at a mean of 3.784, 2.398 and 1.633 ns at slow, typical and
fast, and ``clk_ring`` at 1.732, 1.132 and 0.785 ns. The port budgets
count from these arrivals. The block with its tiles draws 179.49 mW at
typical on the workload, and its static drop is 0.072% of the supply.

Release 1.7 mends the feeder and the seed generator (specification,
sections Work schedule and Seeds). Release 1.6 made the seeds of the next
job again while it waited between jobs of both antennas with the beats off
their grid, and counted a dropped job's cycles in the next job, so
``SEG_MAX`` read more than the interface document gives. Release 1.7 keeps
release 1.6's mends: a pass that waits for the output no longer holds the
results that the output waits for, so the two antennas' preambles may follow
each other with the early samples that the interface document allows
without a hang or a discard. The block is laid out again from the new RTL
with the same floorplan, outline, keep-out, pins, ports, budgets, supplies,
grid pins, clocks, resets and scan ports, as releases 1.5 and 1.6 were. What
the chip sees change is the content of the block's views and ``REVISION``,
which reads 0x0000_0107. The tile's views are unchanged since release 1.3.
From the block's sign-off of release 1.7, ``clk_core`` reaches the block's
registers at a mean of 3.767, 2.389 and 1.626 ns at slow, typical and fast,
and ``clk_ring`` at 1.627, 1.061 and 0.737 ns. The port budgets count from
these arrivals. The block with its tiles draws 179.50 mW at typical on the
workload, and its static drop is 0.066% of the supply.

Release 1.5 changes the block's function at the sample port and in
``SEG_MAX.overrun`` (interface document, section Sample port, and the
``REVISION`` paragraph below), so the block is laid out again from its new
RTL with the same floorplan, outline, keep-out, pins, ports, budgets,
supplies, grid pins, clocks, resets and scan ports. What the chip sees change
is the content of the block's views: its GDS (filled as in release 1.4),
netlists, SPEF, Liberty arcs and leakage, the clock latency at its pins, its
power, and ``REVISION``, which read 0x0000_0105. The tile's views were
release 1.3's and 1.4's unchanged. The decimator may now send the two
antennas' preambles back to back at either skew limit, and the framer sees
antenna 0's bins of a preamble before antenna 1's, as before.

Release 1.4 adds fill to both GDS files and changes nothing else that the
chip reads. The block's GDS now holds floating fill on Activ, GatPoly,
Metal1 to Metal5 and TopMetal1 (fill datatype 22), with the tile's fill on
Metal1 to Metal5 inside each ``prach_tile`` cell, and the block's outline
without the keep-out on the boundary layer (``prBoundary``, 189/0) in its top
cell. The masks that the fill touches are thus Activ, GatPoly, Metal1 to
Metal5 and TopMetal1. Outside the fill, both GDS files are release 1.3's
shape for shape (``make check-fill``), and the LEF, the Liberty and SDC
views, the netlists and SPEF, the pins, the outline and keep-out, the
function and ``REVISION`` (0x0000_0102) are release 1.3's. The SPEF holds no
fill, and neither do the views' arcs: the fill's effect on timing is bounded
in the physical design document (section Fill), and both levels keep
positive slack with it. The fill plan, by layer and region, is in the same
section.

The chip has to fill the rest itself. The block draws nothing on TopMetal2
and nothing at all in the north-east keep-out, so the chip fills TopMetal2
over the whole block and every layer in the keep-out, spaced from its own
wires there. The block's own Activ reaches 33.10% of its outline without the
keep-out, under the kit's global minimum of 35%, and six 800 um windows of
its east pocket hold 20.9% to 24.9%, under the kit's 25%, because the rows
there hold mostly filler cells and no Activ fill may go over a cell. The
global rule is judged over the chip, so the chip's other area must make up
the block's shortfall of 157,164 um2 of Activ, and the chip's fill next to
the block's east edge helps those windows. The block's sign-off lists these
misses as pending rows (release record of release 1.4).

Release 1.3 is release 1.2's function on new base layers. What the chip
sees change is the content of the views: both GDS files, the netlists and
SPEF, the Liberty arcs and leakage of both levels, the clock latency at the
pins and the power. What stays is the outline and the keep-out, every pin
with its layer, place and order, the ports and their budgets, the supplies
and the grid's pins, the clocks, resets and scan chains' ports, the function
and ``REVISION`` (0x0000_0102). A chip that must know which layout it holds
reads its own mask revision. Release 1.3's headline figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Block setup at slow, hold at fast (sign-off, ``func``)
     - +0.318 ns, +0.054 ns
     - +0.431 ns, +0.055 ns
   * - Tile setup at slow, hold at fast (sign-off)
     - +0.102 ns, +0.030 ns
     - +0.257 ns, +0.043 ns
   * - ``clk_core`` mean arrival at the block's registers, slow / typical / fast
     - 3.446 / 2.194 / 1.500 ns
     - 3.703 / 2.350 / 1.603 ns
   * - ``clk_ring`` mean arrival, slow / typical / fast
     - 1.654 / 1.075 / 0.743 ns
     - 1.569 / 1.014 / 0.696 ns
   * - ``clk_core`` port registers, furthest from the mean at slow
     - 0.177 ns
     - 0.134 ns
   * - Power at typical on the workload, block with its tiles (one tile)
     - 178.2 mW (25.48 mW)
     - 178.6 mW (25.42 mW)
   * - Static drop of both levels together
     - 0.149%
     - 0.164%
   * - Spares of the block, used and free
     - 16 and 512
     - 0 and 540 (45 clusters)

The 1.3 figures come from the ``make signoff`` run on a clean clone of commit
0785f0c on 28 December 2026 and its hand-off run (a first build of release
1.3, commit 517f4eb, is superseded; its views are not the release's). The port budgets count from
the mean arrival, so the chip's timing against the block moves with it.

The sections below give release 1.2's figures where they name no release;
they were not read again on the 1.3 views, except where the table above
gives a 1.3 figure.

Unless a row says otherwise, figures come from release 1.2: the ``make
signoff`` run on a clean clone of commit efbbcb3 on 27 December 2026, whose
sign-off runs of both levels ended in SIGNOFF PASS on the kit's cell
Liberty, and the project's checks and hand-off run of that build. Release
1.2 keeps release 1.1's tile and changes only the block's metal. Its
sign-off slack, clock, power and drop figures and its flat timing equal
release 1.1's (commit f97003e) to the digits shown. The block's views were
written again from the patched layout; their leakage moved in the fifth
digit and the hand-off SDC took another reference register, both updated
below. The Liberty arcs and other view figures are quoted from release 1.1
where they were not read again; the 1.2 views differ from them by a few
picoseconds (2.8 ps on one setup arc at slow), with the arcs of ``scan_en``
in another order. Both levels have their designed clock trees, so the clock figures below are final
for these layouts.

Release 1.1 keeps the RTL, outline, pins, clocks and port budgets of release
1.0. It adds spare cells at both levels, insets the block's core with its
grid, and gives the Liberty views supply pins, leakage and the outline's
area.

Outline and pins
----------------

The die is 3,467.52 x 2,600.64 um, with its origin at the south-west corner.
The north-east corner from x = 2,600.48 um and y = 1,733.76 um is a keep-out
that holds no cells and no shapes on any metal or via layer, so the chip may
route and place there. The
LEF obstructs Metal1 to TopMetal1 over the rest of the die and leaves all of
TopMetal2 to the chip. No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Place (um)
   * - West
     - Metal3
     - ``smp_valid``, ``smp_data[25:0]``
     - y = 1,194.06 to 1,314.18, every 4.62
   * - East
     - Metal3
     - ``bin_data[63:0]``, ``bin_index[9:0]``, ``bin_antenna``, ``bin_ready``, ``bin_valid``, ``rst_core_n``, ``clk_core``
     - y = 1,358.70 to 1,723.68, every 4.62 (``clk_core`` at 1,723.68, 10 um below the keep-out)
   * - South
     - Metal4
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``, ``scan_en``, ``scan_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - x = 2,640.48 to 2,918.88, every 4.8, under the keep-out

Every signal pin carries its antenna area in the LEF: 0.11 to 1.45 um2 of
gate on the inputs (1.45 on both clock pins) and 0.7086 um2 of diffusion on
the outputs. The areas are summed from the cells' LEFs by the hand-off
script.

Inside the block, every input of each tile has an antenna diode, and the
tile's LEF gives each of its pins the gate area and diffusion behind it
(physical design document, section Tile, Antennas at the pins). The block's
antenna check thus judges the wires into the tiles with the rest of its nets,
and it found no net over the kit's ratios.

Every shape of both GDS files, on every layer and through the hierarchy,
lies within the outline, which ``make check-gds`` checks at both levels. The
block's core is inset by 1.92 um west and east and 3.78 um south and north,
so its edge rows, rails and strap ends stop short of the edges, and the
tiles, flush with the die's edges, keep their own such inset. In release 1.0
the block reached 0.24 um past its west and east edges (NWell, pSD) and
0.63 um past its south edge (TopMetal1).

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide, running north-south
from y = 3.56 um to 2,597.08 um, just past the core's south and north edges.
They alternate every 37.8 um from ``VSS`` at x = 15.0 um and ``VDD`` at
x = 52.8 um, 46 of each. Under the keep-out they stop at y = 1,732.12 um, and
the eleven ``VSS`` straps there start at y = 3.15 um. The chip's grid should
come down on them from TopMetal2 with TopVia2, on every strap. The straps are
the only supply shapes in the LEF, since the block's own Metal1 rails and
Metal5 straps stop at the core and no longer reach the west and east edges.

The Liberty views of both levels name the same two supplies. Each view maps
``VDD`` to the supply of its corner (1.08 V at slow, 1.20 V at typical and
1.32 V at fast, the ``nom_voltage`` of the kit's cell Liberty) and ``VSS`` to
0 V, holds the ``pg_pin`` groups ``VDD`` (``primary_power``) and ``VSS``
(``primary_ground``), and relates every signal pin, bus and bus member to both
with ``related_power_pin`` and ``related_ground_pin``. Neither supply appears
as a signal pin. The cell's ``area`` is that of the LEF outline (680,327.424
um2 for the tile and 9,017,771.213 um2 for the block), and
``cell_leakage_power`` is the level's leakage at the view's corner.

.. list-table::
   :header-rows: 1

   * - Leakage (uW)
     - Slow
     - Typical
     - Fast
   * - ``prach_tile``
     - 25.657
     - 5.865
     - 13.128
   * - ``grazer_prach``, with its six tiles
     - 206.521
     - 46.043
     - 103.226

At slow, the block's figure holds 153.9 uW of the six tiles and 12.1 uW of
the six SRAMs.

Sign-off feeds each level's grid with ideal supplies at its own pins, at the
typical corner on the workload, so the drops add up level by level and the
chip's own drop to the TopMetal1 straps comes on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - VDD drop
     - VSS drop
   * - Tile, inside (sign-off of the tile)
     - 321 Metal5 pin shapes per rail
     - 0.074% (0.89 mV)
     - 0.073% (0.88 mV)
   * - Block, straps to the tiles' pins (sign-off of the block)
     - 46 TopMetal1 straps per rail
     - 0.068% (0.82 mV)
     - 0.076% (0.91 mV)
   * - Both, ``make check-ir`` on the two reports
     -
     - 0.142%
     - 0.149%

The specification allows 3% per rail for the two levels together. The power
behind these figures is 178.2 mW at typical on the workload (about 149 mA at
1.20 V), each tile counted with the 25.48 mW of its own run.

Clocks
------

``clk_core`` enters on the east edge and ``clk_ring`` on the south edge
(table above). Each drives its own tree inside the block. The ``clk_core``
tree runs as a trunk from the east pin along the central channel to the
feeder, with chains along both logic bands to the tiles, balanced so that the
tiles' registers see the clock with the block's own. The insertion delay is
given two ways: as the mean arrival at the registers, from which the port
budgets count, and as the clock-tree arcs of the block's Liberty, which a
chip-level tree builder balances against.

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` mean arrival at the registers
     - 3.446
     - 2.194
     - 1.500
   * - ``clk_core`` Liberty arcs, rising, min / max
     - 2.913 / 3.694
     - 1.857 / 2.387
     - 1.278 / 1.680
   * - ``clk_core`` registers and macro clock pins, with 5% derates
     - 2.814 to 3.854
     - not run
     - 1.231 to 1.748
   * - ``clk_core`` port registers, furthest from the mean
     - 0.177
     - 0.114
     - 0.077
   * - ``clk_ring`` mean arrival at the registers
     - 1.654
     - 1.075
     - 0.743
   * - ``clk_ring`` Liberty arcs, rising, min / max
     - 1.229 / 1.443
     - 0.833 / 0.986
     - 0.600 / 0.712
   * - ``clk_ring`` registers, with 5% derates
     - 1.454 to 1.833
     - not run
     - 0.645 to 0.831
   * - ``clk_ring`` port registers, furthest from the mean
     - 0.107
     - 0.077
     - 0.055

The mean arrivals and the port-register offsets are the sign-off's, the arcs
are read from the hand-off Liberty, and the ranges come from
``report_clock_latency`` in the hand-off load test, with the tiles' internal
latency and the SRAMs' clock pins included. The earliest ``clk_core`` pin is
a bank SRAM of the result collector (``u_result_collector.u_bank0`` at slow),
because the tree feeds the SRAMs' clock pins about 0.4 ns ahead of the
registers on purpose. Without the derates, sign-off reads a clock skew of
0.415 ns at the block and a clock-pin slew of 107.6 ps at typical (limit
150 ps).

The ``clk_core`` arcs of the block's Liberty are rewritten by the hand-off
step from ``report_clock_latency`` with the tiles' own trees included and
without the derates: ``write_timing_model`` alone wrote a max arc of the
latest sink's pin arrival without the tile's tree behind it (2.074 ns at
slow, below the min of 2.913 ns), and the load test now fails a clock pin
whose min arc lies above its max. The min arc is the result collector's bank
SRAM named above, clocked about 0.4 ns early on purpose. The max arc is a
tile's latest register (in ``u_tile2`` at slow). A chip-level tree that
balances the block as one sink should aim at the mean arrival in the table,
which lies between them. The ``clk_ring`` arcs were right as written and are
unchanged.

The registers of release 1.3 (and so of 1.4, which keeps its trees) spread
over more than the clock plan's 0.3 ns at slow at both levels. The block's
``clk_core`` registers spread over 0.347 ns at sign-off, 47 ps over, because
the tree stage balances its groups on estimated parasitics a pad at a time
and routing moves them apart again. The tile's spread over 0.304 ns, 4 ps
over, because three ungated registers sit behind a chain of 14 delay
buffers. The chip sees neither directly: the port registers lie within
0.134 ns of the block's mean arrival, from which the port budgets count, and
the tiles' registers within +0.012 to +0.123 ns of it in flat timing. Both
trees are to be mended in the next release that changes the base layers.

The two clocks are asynchronous, and the block crosses between them only
through its own synchronizers. The chip needs no timing between them.

``clk_core`` may stop outside a reset. A ring write of ``CTRL`` or
``STALL_TEST`` or a ``TABLE_DATA`` access then waits until ``clk_core`` runs
again, and meanwhile the station drops every frame that reaches it, including
frames for other stations on the ring.

Port budgets
------------

These are the budgets that the block was built and signed off against, so
each neighbour must meet them. Times count from the clock's arrival at the
block's own registers, not from the clock pin. The hand-off SDC writes that
arrival as a figure for each corner, taken at the register nearest the mean
(for example 3.655 ns late and 3.232 ns early for ``clk_core`` at slow, around
a mean of 3.444 ns, in release 1.2; release 1.1 took another register, at
3.650 and 3.237 ns), and a chip-level run with the block's Liberty, whose
setup, hold and output arcs hold the insertion delay, times the same paths
directly.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max / min (ns)
     - Neighbour
   * - ``smp_valid``, ``smp_data``
     - ``clk_core``
     - input 3.3 / 0.0
     - Decimator, at the west edge
   * - ``bin_ready``
     - ``clk_core``
     - input 4.2 / 0.0
     - Framer, across the spine
   * - ``bin_valid``, ``bin_data``, ``bin_index``, ``bin_antenna``
     - ``clk_core``
     - output 4.2 / 0.0, 20 fF
     - Framer
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``
     - input 18.0 / 0.0
     - Previous ring station
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``
     - output 18.0 / 0.0
     - Next ring station
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``clk_core``
     - 3.3 / 0.0 in ``func``, 16.0 / 0.0 in ``shift``
     - Tester
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``clk_ring``
     - 16.0 / 0.0
     - Tester
   * - ``scan_en``
     - ``clk_core``
     - input 16.0 / 0.0 in ``shift``, held at 0 in ``func``
     - Tester
   * - ``rst_core_n``, ``rst_ring_n``
     - own clock
     - at most 4.0 ns from the port in ``func``, 30 ns in ``shift``, no hold check
     - Reset controller

Every input is timed with an ``sg13g2_buf_4`` as driver, and every output
other than the bins drives 10 fF.

Resets and bring-up
-------------------

Both resets are active low, asserted and released asynchronously, and each is
taken through two flip-flops of its own clock, so both clocks must run while
a reset is asserted. The resets need no order. Inputs are ignored until the
third edge of their clock after the release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Every ``clk_core`` register, the tiles one cycle after the block. Preambles in progress and bins not yet taken are lost. The twiddle table keeps its contents, and the core asks the ring for ``CTRL`` and ``STALL_TEST`` again within 20 ``clk_ring`` cycles of the release
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - The ring station and its frame buffers. After the release the station sends its reset configuration to the core, so ``CTRL.enable`` becomes 0 and a preamble in progress still finishes. The table keeps its contents

The twiddle table is an SRAM that neither reset initializes, so after power-up
the ring must load it before the block is enabled:

#. Start both clocks, assert both resets for at least 8 cycles of their
   clocks, and release them.
#. Write ``TABLE_ADDR`` (0x03) with 0, then write ``TABLE_DATA`` (0x04) 256
   times with entries 0 to 255, as the Grazer-PRACH interface document gives
   them (section Registers). The address goes up by one after each access. Wait for
   each response before the next frame. Each access takes at most 40
   ``clk_ring`` cycles from the last request byte to the first response byte,
   so the whole load takes at most about 13,400 ``clk_ring`` cycles (0.54 ms at
   25 MHz).
#. Write ``CTRL`` (0x01) with 1. Start flags then begin preambles.

A ring reset clears ``CTRL.enable``, so ``CTRL`` must be written again after
one. A core reset leaves the table and ``CTRL`` in the ring, and the core
takes them back by itself.

Software tells the functions apart by reading ``REVISION`` (0x07): release
1.9 returns 0x0000_0109, releases 1.7 and 1.8 0x0000_0107, release 1.6 0x0000_0106, release 1.5 0x0000_0105, releases 1.2 to 1.4
0x0000_0102, with the
major revision in ``[15:8]`` and the minor in ``[7:0]``, and releases 1.0 and
1.1 return 0, as for any unlisted address. ``ID`` (0x00) is 0x4752_5A31 in
every release. Writes to ``REVISION`` are answered and ignored. The register
names the revision of the function. Releases 1.3 and 1.4 have release 1.2's
function on new layouts, so they read the same value, and a chip that must
know which layout it carries reads its own mask revision.

``SEG_MAX[16]`` is 1 once a sample has been dropped for an overrun since the
last core reset while both antennas were in the preamble, that is, once a
sample found its buffer slot still held by the feeder. It stays 1 until a core
reset, and a ring reset leaves it. A misplaced start flag does not set it,
although it discards the preamble and counts in ``STATUS.discarded`` as an
overrun does, and neither does the overrun of a preamble that only one antenna
began (a start flag missing on the other). So when ``STATUS.discarded`` rises
with the flag at 0, the decimator sent a start flag in the wrong place or left
one out, and when the flag is 1, the block ran out of slots, usually because
the framer held ``bin_ready`` low, or the antennas' skew was beyond the
interface's limits. Before release 1.5 the flag was also set by the overrun of
a preamble that one antenna ran alone. Like ``STATUS[23:0]``
the flag is counted in the core and is at most 20 ``clk_ring`` cycles old
when read. Right after a ring reset the ring's copies of ``STATUS[23:0]`` and
``SEG_MAX`` read 0 until the next transfer from the core arrives, within
those 20 cycles.

Scan
----

Every flip-flop is a rising-edge scan flop (``sg13g2_sdfrbpq_1``). In test
mode (``scan_mode`` at 1) both resets come straight from their ports, and the
tester holds them released while shifting. ``scan_en`` at 1 shifts, and both
clocks run at 25 MHz (40 ns) during shift. In functional mode ``scan_mode`` and
``scan_en`` must be held at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Length (flops)
   * - 0 to 11
     - ``clk_core``
     - ``scan_in[k]``, then chain k mod 2 of tile k div 2 (960 or 961 flops), then 420 to 421 of the block's own flops, to ``scan_out[k]``
     - 1,380 to 1,382
   * - 12
     - ``clk_ring``
     - ``scan_in[12]``, the ring station, ``scan_out[12]``
     - 261

Release 1.2 put three spare flops on chains: the overrun flag and its status
payload on chains 0 and 1 and the flag's ring copy on chain 12. In release
1.3 those registers are in the logic, the chains are 1,380 to 1,382 flops
long (chain 12: 261), and no spare flop is in a chain. The other lengths are those of the
stitching in both levels' place stage, and ``make check-scan`` shifts a
pattern through every chain of the final netlists (project checks document,
section Scan shift).

Spare cells
-----------

Both levels hold spare cells for metal-only changes, in clusters of twelve
of the kit's cells: one each of ``sg13g2_inv_2``, ``sg13g2_buf_2``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and the scan flop with reset
``sg13g2_sdfrbpq_1``. The tile has 49 clusters on a 7 x 7 grid over its core,
with 588 spares and 1,372 ties (588 from release 1.3), and every register
lies within 96.8 um of a spare of each kind (92.2 um from release 1.3; the
aim is 100 um). The block has a cluster for its own
logic's registers in every 250 um square that holds some, and more where
registers would be over 130 um from one. That gives 44 clusters with 528
spares and 1,232 ties, and every such register lies within 136.4 um of a
spare of each kind (the aim is 150 um). Each of the block's clusters is set
in two abutted lines on the rows at its site and fixed there, so no later
stage moved it. None is in a tile, in the keep-out or in a channel between
tiles.

The instances are named ``spare_CLUSTER_INDEX``, and their tie cells
``spare_tie_CLUSTER_INDEX`` (``sg13g2_tielo`` on nets
``spare_low_CLUSTER_INDEX``): one for each input at the block, and from
release 1.3 one for each spare cell in the tile, shared by that cell's
inputs, so a change that takes one input of a tile spare takes that pin off
the shared net.
Every input of a free spare is tied low, the spare flop's clock, reset, scan
enable and scan data included, and every output is open. The spare gates
and ties are dont_touch in the databases. Free spare flops are in no scan
chain and on no clock tree.

In release 1.3 every spare of both levels is free. The block, placed anew,
has 45 clusters with 540 spares and 1,260 ties, every register within
134.5 um of a spare of each kind; the tile's are as above. Release 1.2 had
used 16 of the block's spares in four clusters near the sample
writer and the ring station (``runs/eco_1.2.rst``): three inverters, three
OR2s, two MUX2s, one NAND2, NOR2, AND2, XOR2 and A21OI each, and three
flops. 512 spares are left, with 39 ties that now drive nothing. Every
register still has a spare of each kind within 136.4 um if the used ones are
counted, but near those four clusters a free inverter, OR2 or flop can be up
to 246 um away. The tile's spares are all free. A metal-only fix writes the
change in the RTL, maps its equations onto named spares in a patch, cuts each
used input from its tie and joins the outputs to their loads; a spare flop
takes the clock leaf, reset and scan enable of its neighbours and joins their
scan chain. Only the touched nets are routed again, and every base layer
stays as it is. The physical design document, section Spare cells, gives the
mix, the grid and what the change of release 1.2 met, and ``make
check-spares`` counts the used and free spares on the final databases.

Estimates in the views
----------------------

* The block's Liberty and its sign-off timing see each tile through the
  tile's Liberty, an abstract written by ``write_timing_model`` from each
  corner's own extraction. The tiles' paths are timed flat only by ``make
  check-flat``, last run on the final layouts, where every path has positive
  slack. At slow the tiles' registers are clocked from 0.037 ns before to
  0.153 ns after the block's mean. One tile (``u_tile2``) is thus 3 ps beyond
  the 150 ps that the physical design document aims at.
* The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
* Power and IR drop are static and at the typical corner only, with each tile
  counted at the power of its own run and the SRAMs at their typical Liberty
  figures. Glitches are left out.
* The views' leakage comes from ``report_power`` in the session that writes
  the view, which reads the kit's Liberty of that corner and, at the block,
  the tiles' views. It is the static leakage at the corner's temperature, not
  the sign-off's power, which is at typical on the workload.
* ``write_timing_model`` writes neither supply pins nor leakage, lists the
  tile's ``VDD`` and ``VSS`` as signal inputs and gives the area of the cells
  (670,622 um2 in the tile's release 1.0 view). ``scripts/liberty_supply.py``
  therefore edits each view right after it is written, in the tile's abstract
  step (``flow/abstract.tcl``) and in the block's hand-off step
  (``scripts/handoff_liberty.tcl``). A comment at the top of the view says so
  and names the power report, ``build/LEVEL/reports/power_CORNER.rpt``. The
  script stops the step when the view, the report or the LEF lacks anything
  it needs. In the tile's session the report is made after the view, because
  ``report_power`` ahead of ``write_timing_model`` moved the output arcs by
  about 50 ps at slow.
* Every view of release 1.1 carries these edits, and the hand-off load test
  finds the supply pins, the leakage and the outline's area in each of them
  at all three corners. The views of release 1.0 had none of these edits.

Left unchecked
--------------

* The kit's extra DRC rules are left out of the block's sign-off, as a release
  of this size does, and run apart (``signoff/grazer_prach_extra.toml``).
  On the filled release 1.4 block the front-end extra rules, the latch-up decks ``LU.a``, ``LU.d`` and ``LU.d1`` and the metal rules are clean; the latch-up deck for ``LU.c`` and ``LU.c1`` had not ended after 6.85 hours, so those two rules are unchecked on the release 1.3 front end, which release 1.4 keeps (release record of release 1.4, section Latch-up on the filled block). The tile runs and passes all of the extra rules in its sign-off.
* Density was not checked at either level up to release 1.3, and neither
  GDS held fill. Release 1.4 fills both and runs the kit's density rules in
  the block's sign-off, where Activ's global minimum and TopMetal2's are not
  met by the block alone (physical design document, section Fill).
* Four mutants survive, and the verification plan gives the reason for each:
  at the block ``collector_bank.sv:373`` and ``bin_output.sv:115``, in the
  tile 92 and 97 (both ``prach_lane.sv:109``). None of them shows for any input
  that the interface allows.
