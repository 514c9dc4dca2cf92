Grazer-PRACH project checks
===========================

Sign-off judges each level on its own. A few properties of Grazer-PRACH only
show when the two levels are taken together, or are rules of this design that
sign-off does not know, so we check them with short scripts of our own under
``scripts/``. They read the final stage of both levels (``12_final.v``,
``13_fill.gds``, the SPEF and the tile's views) from ``$(BUILD)/LEVEL/``, with
``BUILD`` defaulting to ``build``, and write their logs to ``$(BUILD)/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
   * - ``check-flat``
     - ``flat_timing.tcl``
     - Setup and hold over the block with its six tiles, at the slow and fast corners
   * - ``check-scan``
     - ``scan_shift.py``
     - A random pattern through every scan chain of both final netlists
   * - ``check-xprop``
     - ``xprop.py``, ``xprop_tb.sv``
     - No X or Z on control outputs and SRAM controls after both resets
   * - ``check-gds``
     - ``check_gds.py``
     - No TopMetal2 at either level, no TopMetal1 in the tile, an empty keep-out, both filled layouts within their dies
   * - ``check-fill``
     - ``gds_xor.py``
     - Each level's filled GDS against its unfilled one: only fill and the boundary added
   * - ``check-wide-space``
     - ``wide_space.py``
     - Spaces beside wide lines on Metal1 to Metal5 of both filled layouts (the kit's rules M1.e, M1.f, Mn.e and Mn.f), which the kit's deck measures only in part
   * - ``check-ir``
     - ``ir_total.py``
     - Tile and block static drop added per rail, against 3%
   * - ``check-floorplan-LEVEL``
     - ``check_floorplan.tcl``
     - The floorplan targets of the physical design, on each level's final database
   * - ``check-spares``
     - ``check_spares.tcl``
     - The spare cells of both levels against their settings and the level's ECO patch
   * - ``check-eco``
     - ``eco_paths.tcl``
     - Setup and hold through every cell that the block's patch connects
   * - ``check-layers``
     - ``gds_layer_diff.py``
     - The block's GDS against its base: only Metal1 to Metal5 and their vias changed, every placement the same
   * - ``timing-split``
     - ``timing_split.tcl``, ``split_table.py``
     - The flow's final slack taken to sign-off's one setting at a time, on sign-off's worst endpoints of a level

The constraints put no limit on clock-path slew (no ``set_max_transition
-clock_path``), so there is no own clock-slew check. The clock-pin slew limit
of 150 ps is judged by the sign-off's ``clocks`` check at both levels.

``make checks`` runs all eleven (the floorplan check once per level) and names
those that failed. Every script exits non-zero both when its check fails and
when it cannot run (a missing file, a line it cannot parse, a missing report
section, a tool error). Each was seen to fail on a doctored copy of its input,
as given below.

On the release 1.3 build with the fill of release 1.4 (commit cf5ee55's fill
stage), ``make checks`` ran all eleven from 19:56 to 20:07 UTC on 28
December 2026, and every check passed (``runs/release_1.4.rst``).

The latest ``make checks`` of a release build ran in release 1.2, within ``make signoff`` on a
clean clone of commit efbbcb3 (``runs/release_1.2.rst``), from 14:32 to
14:45 UTC on 27 December 2026, and every check passed: flat timing (setup WNS
+0.102 ns at slow, hold WNS +0.041 ns at fast), scan shift with the block's
longer chains, the four-state simulation, the GDS layers, the combined drop
(0.149%), both floorplan checks, the spare check (16 used and 512 free in
the block), the patched paths (at least +3.282 ns setup and +0.173 ns hold)
and the block's layers against its base. Release 1.0 first ran it, within
``make signoff`` on commit bcc8691 (``runs/release_1.0.rst``). The hand-off
load test (``make handoff-check``, ``runs/handoff.rst``) is kept apart from
these; from commit 72cb4c1 it also fails a clock pin whose Liberty min clock
tree path arc lies above its max, which it was seen to do on the earlier
block views, and since release 1.4 any clock tree path arc more than 1 ps
from the earliest or latest latency at the clock's sinks, macros' own trees
counted (``runs/handoff.rst``, section Clock tree path arcs against the
latency at the sinks).

From commit 0e03792 the load test's Liberty step also checks the supplies,
leakage and area of each level's three views. A view fails when it lacks
``voltage_map`` entries for ``VDD`` at the kit's supply of its corner and for
``VSS`` at 0, when it lacks the ``pg_pin`` group ``VDD`` with ``pg_type``
``primary_power`` or ``VSS`` with ``primary_ground``, when a pin, bus or bus
member has no ``related_power_pin`` of ``VDD`` or ``related_ground_pin`` of
``VSS``, when ``VDD`` or ``VSS`` is a signal pin, when it has no positive
``cell_leakage_power``, or when its ``area`` is more than 0.01 um2 off the
LEF outline. It failed on the release 1.0 views of both levels, which have
none of these, and on ten copies of the new tile view with one fault each. It
passed on the views of commits 862a525 (tile) and 4f4698d (block), and the
rest of the load test then gave the same slacks as in release 1.0.
The figures quoted below for each check are from the runs named there: the
layouts of commits aabfae7 and 6cad4ec or 17548c7 where not said otherwise,
and the first layouts (25 December) where they are compared.

The spare check came after release 1.0, whose databases have no spare cells,
so it fails on both levels of that release.

Flat timing
-----------

``flat_timing.tcl`` runs in OpenSTA, one session per corner
(``CORNER=slow`` or ``fast``). It reads the tile's final netlist once, links
the block so that ``u_tile0`` to ``u_tile5`` are instances of it, and reads
parasitics at the corner's own RC: the max-RC SPEF of the final stage at slow
(``LEVEL.slow.spef``) and the min-RC one at fast (``LEVEL.fast.spef``), the
block's once and the tile's once per instance with ``-path``. Then it reads the
block's functional SDC with the clock tree taken as built, propagates the
clocks and sets 5% early and late derates.

The parasitics are counted before any timing. For the block and for each tile
instance, the drivers that have parasitics are set against all drivers, and
the run stops below 99%, so that a SPEF read under the wrong path or of another
design cannot pass. A connected driver without parasitics, a leaf cell
without a Liberty view, a missing netlist or SPEF also stop the run.

The check then reports the paths from the feeder into each tile, per lane:

* the stall, from the feeder's ``stall`` register through the tile's
  ``bc_stall`` pin to the lane's clock gates and ``result_load`` register, and
  to the clock gates of the tile's input register, which serve both lanes;
* the broadcast, from the feeder's ``bc_valid``, ``bc_first``, ``bc_last``
  and ``bc_sample`` registers through the tile's ``bc_*`` pins into the tile's
  input register and its two clock gates.

The tile has a single broadcast input register that both lanes read
(synthesis names it after lane 0's ports), so the broadcast figures of the two
lanes of a tile are the same paths. The launching registers are found as the
registers in the fan-in of the pins. Each row also gives the tile's latency
offset: the mean ``clk_core`` latency at the tile's registers less the mean at
the block's own registers, at that corner. The check fails on a row without a
setup or a hold path, on any of these slacks below the margin, and on a
negative setup or hold WNS anywhere in the flat design. The margins are 0 by
default (``FLAT_SETUP_MARGIN`` and ``FLAT_HOLD_MARGIN``).

At the slow corner it also fails when a tile's mean offset lies more than
150 ps from the block's mean (``OFFSET_LIMIT``), the aim of the physical
design document for the tiles' registers. On the release 1.2 build it fails
on that rule alone::

    FAIL flat slow: u_tile2 clock offset 0.153 ns beyond 0.15; setup WNS 0.102 ns, hold WNS 0.149 ns, ...

Besides the log of each corner (``flat_CORNER.log``), the rows of both corners
go to ``$(BUILD)/checks/flat_timing.csv``, and ``flat_table.py`` turns that
file into a table for the documents. The rows on the layouts of commit
17548c7 are in the flat timing run record.

On those layouts the check fails at the slow corner. Six endpoints in the
collector's bank 2 and 3 control miss setup by up to 0.079 ns (TNS
-0.325 ns), all from ``u_tile2``'s ``res_valid``. The block's sign-off
reads that endpoint at +0.197 ns, because it sees the tile through its Liberty
view, and the view is written from the tile's nominal SPEF at every corner.
Every stall and broadcast path has slack at both corners, the least being
1.671 ns of setup at slow and 0.213 ns of hold at fast.

It failed on a missing tile SPEF, on the fast corner with a hold margin of
0.25 ns (the broadcast into ``u_tile1`` at 0.213 ns), and on the block's SPEF
read as the tile's (0.1% of each tile's drivers annotated). The earlier
version of the check, with the nominal SPEF at both corners, passed on the
layouts of commits aabfae7 and 6cad4ec with 0.427 ns of setup WNS at slow.

Scan shift
----------

``scan_shift.py`` traces every chain of each level's final netlist from
``scan_in[k]`` through buffers, inverters and scan flops (SCD to Q) to
``scan_out[k]``, and at the block through the tile's chain at the tile's
``scan_in`` pin. Every scan flop must be on exactly one chain, and the tile must
have 2 chains and the block 13. It then simulates the netlist in Icarus with
``scan_en`` and ``scan_mode`` at 1, resets released and both clocks at 40 ns,
shifts a random bit into every ``scan_in`` each cycle for twice the longest
chain, and compares ``scan_out[k]`` with the bit sent exactly the chain's
length earlier. Any mismatch, any X or Z after the first chain length, or a
wrong chain count fails.

The cell models are made at run time in the scratch folder from the kit's
typical Liberty (Yosys ``read_liberty``), with a latch model for the clock gate
and empty modules for the SRAMs. The kit's own Verilog models update Q in the
same time step as the clock, so in a zero-delay run a flop deeper in the clock
tree would take the new value of its neighbour. To keep the block's run to a
few minutes, the simulation leaves out the logic that reaches only D pins.
With SCE at 1 it cannot reach Q, and a flop that does not get SCE at 1 still
shows as X or a mismatch.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Result
   * - ``prach_tile``
     - 2
     - 960, 961
     - no mismatch, no X
   * - ``grazer_prach``
     - 13
     - 1,377 to 1,379 (chains 0 to 11, each through a tile's chain first), 260 (chain 12)
     - no mismatch, no X

It failed on a copy of the tile's netlist in which one flop's SCE was tied
low (chain 0, every checked bit X), and on a missing netlist.

Four-state check
----------------

``xprop.py`` simulates the RTL of ``design.json`` (the files outside ``tb/``)
in Icarus with the kit's SRAM models (``FUNCTIONAL``) and a latch model of the
clock gate. All inputs are held at 0. ``rst_core_n`` is held low for 8
``clk_core`` cycles and ``rst_ring_n`` for 8 ``clk_ring`` cycles, both from time
0, and the block then idles for 200 ``clk_core`` cycles. From the third edge
of its own clock after its reset is released, each checked signal is sampled
on every falling edge and must be 0 or 1: ``bin_valid``, every bit of
``scan_out``, ``ring_out_valid``, and the MEN, WEN and REN pins of all six
SRAMs, which come straight from registers or from constants.

Icarus cannot elaborate the RTL itself (variable selects into packed arrays
and an implicit cast), so the script first turns the RTL into a word-level
model with Yosys's SystemVerilog front end and ``proc``, with no
optimization. Its multiplexers merge X where an ``if`` in the RTL would pick
one branch, so the model is, if anything, more pessimistic than the RTL.

On the current RTL all 36 signals were 0 or 1 in every sample (240 samples on
``clk_core``, 42 on ``clk_ring``). It failed on a copy of the RTL in which the
banks' MEN pin was XORed with an undriven signal (four signals X in every
sample), and on a missing design file.

Layers and keep-out
-------------------

``check_gds.py`` runs under KLayout's Python (``$PYTHON_EXE``). It takes the
layer numbers from the kit's layer properties and counts every shape and
label, on any datatype of the layer, through the whole cell hierarchy:

* none on TopMetal2 (layer 134) at either level;
* none on TopMetal1 (layer 126) in the tile;
* none on any layer inside the block's keep-out, fill included, but the
  boundary layer (189), whose outline of the block reaches round it.

The keep-out comes from the block's floorplan settings and the tile's LEF by
the outline rule of the physical design (x >= 2,600.48 um and
y >= 1,733.76 um on the current tile). Every shape of every layer of either
level, through the hierarchy, must lie within the level's die, read from the
final DEF's ``DIEAREA`` (the outline the LEF is written from), and the
block's die must be the one the outline rule gives. Each layer that reaches
past the die is named with the distance past each edge. The script also measures the
TopMetal2 spacing rule for lines wider than 5 um: 5 um between two such lines
that run side by side over more than 50 um. With no TopMetal2 drawn the rule
passes trivially, and the output says so.

Both levels passed: no shape on TopMetal2 at either level, none on TopMetal1 in
the tile, and none in the keep-out. It failed on doctored copies of both GDS
files (a TopMetal2 and a TopMetal1 box in the tile, a Metal3 box in the
keep-out and two 6 um TopMetal2 lines 4 um apart over 70 um in the block), and
on a truncated GDS. On the release 1.0 GDS it fails the block, whose core
had no inset: 18 layers reach past the die, TopMetal1 by 0.63 um south and
0.22 um north, NWell by 0.24 um west and east, and the bottom row's Activ,
Cont, pSD and Metal1 to Metal5 by 0.07 to 0.31 um south. The 1.0 tile passes.

From release 1.4 the script reads the filled GDS of each level
(``13_fill.gds``), which sign-off and the hand-off read, and the keep-out
check covers every layer rather than the metal and via layers alone. Both
levels of release 1.4 pass. It failed on a copy of the block's filled GDS
with an Activ fill square and a GatPoly fill square drawn in the keep-out
(two shapes named, on ``Activ.filler`` and ``GatPoly.filler``).

Fill alone
----------

``gds_xor.py`` compares a level's filled GDS with its unfilled one cell by
cell: each cell's own shapes, layer by layer, by XOR, and its placements of
child cells as a set, so that equal cells give an equal layout through the
whole hierarchy. The fill datatype (22) and the boundary (189/0) are left
out, and any other difference, or a cell that one file has and the other
lacks, fails. ``make check-fill`` runs it on both levels. On release 1.4 the
tile passes over 58 cells and 23 layers and the block over 567 cells and 36
layers (68 s). It failed on a copy of the tile's filled GDS with a 1 um
Activ square added to its top cell. Since the unfilled GDS of each level is
release 1.3's byte for byte (release record), this also shows that release
1.4 adds only fill and the boundary to release 1.3.

Spaces beside wide lines
------------------------

The kit's rules M1.e and Mn.e ask for 0.22 um (Metal1) or 0.24 um (Metal2 to
Metal5) beside a line wider than 0.3 um or 0.39 um where the two run side by
side over more than 1 um, and M1.f and Mn.f for 0.6 um beside a line wider
than 10 um over more than 10 um. The kit's deck measures each as a separation
between the metal and its own wide part. KLayout's separation check skips
shapes that both of its layers hold, so a space between two wide shapes, or
between a wide line and a notch of its own polygon, is never measured there,
and sign-off's ``drc`` passes with such spaces in the layout.
``wide_space.py`` merges each metal layer through the hierarchy, takes the
edges of its parts wider than the rule's width, and holds each against every
facing metal edge with the rule's space and run. It reports each rule with a
count and the first five places, and fails on any marker, on a layout that
can't be read and on one with no metal.

``make check-wide-space`` runs it on both filled layouts after its own case
(``--self-test``): a 1.6 um strap with a pad 0.23 um from it, a narrow line
0.23 um from it and a notch of its own polygon 0.23 um from it must give
exactly those three markers, and a narrow line 0.24 um from a strap and two
narrow lines 0.21 um apart none. ``make test`` runs the case alone.

On the block's grid of release 1.7 (Metal5 straps centred 10 um above the
core's corner, so 2.44 um above a rail) it found 1,064 M5.e markers, each
0.23 um between a Metal5 strap and the pad of the via stack from the next
rail, of the other net, to a TopMetal1 strap, at y from 10.92 to 1,749.72
um, (90.60, 880.32) um among them. This was measured on the grid stage's
database of the block, streamed with the cells' and macros' LEF shapes.
With the straps centred midway between two rails the same stage is clean,
and so are both filled layouts of releases 1.8 and 1.9 (every rule of Metal1 to
Metal5 at both levels).

Combined drop
-------------

The tile's supply pins are fed by the block's grid, so a tile cell sees the
tile's own drop on top of the block's drop at the tile's pins. ``ir_total.py``
reads the static drop per net (items ``drop/NET`` of the check ``ir``) from
sign-off's report of each level, ``$(BUILD)/signoff/LEVEL/report.json``, adds
the two levels per net and fails if a sum exceeds 3% of the supply, or if
either report, its ``ir`` check or a net's drop is missing.

On the two sign-off reports of commit 17548c7 it passes with 0.206% on VDD
and 0.201% on VSS (tile 0.101% and 0.099%, block 0.105% and 0.102%). On 25
December it failed with both causes named, since the tile's report then had
an ``ir`` check that stopped with an error and the block's came from a run
that left ``ir`` out. On hand-made reports in the same format it
passed at 2.7% and failed at 3.2%.

Spare cells
-----------

Both levels carry clusters of spare cells for later metal-only changes. A
cluster holds the cells of ``spare_mix`` (12 cells), with every input tied low
by a ``spare_tie`` cell and every output left open. ``spare_tie_per`` says
how the ties are shared: ``pin`` gives each input a tie of its own (the block,
and the tile up to the first 1.3 build), ``cell`` gives each spare cell one
tie that all of its inputs share (the tile from release 1.3). The clusters
start from a grid of ``spare_pitch`` squares, and the instances are named
``spare_CLUSTER_INDEX`` and ``spare_tie_CLUSTER_INDEX``, where the cluster is
the square's ``COLUMN_ROW``, with ``_xN`` for the block's further clusters.
``check_spares.tcl`` runs in OpenROAD on one level's database (``LEVEL`` and
``DB``) with that level's settings, and ``make check-spares`` runs it on
``12_final.odb`` of both levels. It fails when:

* a master of ``spare_mix`` is missing, or a master's count is not the number
  of clusters times its count in ``spare_mix``;
* the spares (ties not counted) are not within ``spare_share`` of the placed
  cells, 1% to 2%. Placed cells are counted as in the sign-off records: every
  standard cell other than fill, decap and tap cells, so antenna diodes, ties
  and spares count and macros do not (32,668 in the tile and 28,671 in the
  block at release 1.0);
* a register (an ``sg13g2_*df*`` instance that is not a spare) lies farther
  than ``spare_reach`` from the nearest spare of any one master, centre to
  centre: 100 um in the tile and 150 um in the block. The largest distance for
  each master is printed with its register;
* a spare gate is not dont_touch, or a spare flop is, because the clock tree
  builder stops on a dont_touch flop;
* a spare input is not on a net driven by a tie of the spares, a tie drives
  more than 8 pins, or a spare output has a load;
* a spare flop's CLK is not on a tie's net, or its SCD or Q reaches anything
  but a tie and the inputs of other spares, which would put it on a clock or in
  a scan chain;
* in the block, a spare or tie overlaps the keep-out (by the outline rule, as
  in the floorplan check), the box of a tile or an SRAM, or a channel between
  two neighbouring tiles of a row.

The spare stage's trial runs on 27 December and the release 1.1 build gave
the results below. The trials were checked as they came out of detailed
placement (``6_detail.odb``), a stage before the final one, so their share is
of fewer placed cells than a final database holds.

.. list-table::
   :header-rows: 1

   * - Database
     - Spares
     - Result
   * - Tile, release 1.0 (``12_final.odb``)
     - none
     - fails every item except the names
   * - Block, release 1.0 (``12_final.odb``)
     - none
     - fails every item except the names
   * - Tile trial, 6 x 6 grid, 13 cells and four shared ties a cluster
     - 468 in 36 clusters, 144 ties, 1.45% of 32,298 cells
     - fails the reach: ``sg13g2_nor2_1`` 101.4 um, ``sg13g2_and2_1`` 100.3 um, 4 registers beyond 100 um
   * - Block trial, squares of 250 um, a cluster at the register nearest the middle
     - 507 in 39 clusters, 156 ties, 2.13% of 23,754 cells
     - fails the reach (all 12 masters, up to 164.2 um, 14 registers of ``u_result_collector`` beyond 150 um) and the share
   * - Block, first full build with the rounds and the 130 um cover, clusters legalized
     - 528 in 44 clusters, 1,232 ties, 1.77% of 29,909 cells (final)
     - fails the reach: ``sg13g2_nor2_1`` 150.0 um (150.04) from a register of the collector
   * - Tile, release 1.1 (final)
     - 588 in 49 clusters, 1,372 ties, 1.70% of 34,644 cells
     - passes; largest reach 96.8 um (``sg13g2_nand2_1``)
   * - Block, release 1.1 (final), clusters fixed on their rows
     - 528 in 44 clusters, 1,232 ties, 1.78% of 29,685 cells
     - passes; largest reach 136.4 um (``sg13g2_o21ai_1``)

In the first two trials every other item passed. In the tile, the clusters
start at the middles of squares of 138.9 by 134.2 um, so a register at the
corner of four squares is about 96.6 um from each of them. Detailed placement
then moves a cluster's spares by up to 17 um. For example, the NOR2 of
cluster 2, 2 moved from x = 349.1 to 363.4 um, which leaves register
``gen_lane[0].u_lane.product_d[17]`` 101.4 um from its nearest NOR2. In the
block, a cluster stands at the register nearest the middle of its square's
registers, and registers of ``u_result_collector.gen_bank[2].u_bank_control``
near x = 1,460 um, y = 1,585 um were already 156.2 um from the nearest cluster
before detailed placement.

The check failed on copies of the tile's spared database with one gate's
dont_touch taken off, and with eight faults at once (a spare removed, a gate
without dont_touch, a flop with it, a spare flop's CLK on ``clk_core``, one
spare's output driving another's input, a spare flop's SCD on a register's Q,
a tie with 11 loads and a cluster moved to the core's corner), each named by
its own item. For the block's placement items, 43 clusters were added to the
release database by a script outside the flow, and the check failed when three
of them were moved into the keep-out, onto ``u_tile0`` and into the channel
between ``u_tile0`` and ``u_tile1``. It also fails on a missing or empty
database and on a missing setting.

A metal-only change connects some of the spares into the design, so from
release 1.2 the check also reads the level's patch (``eco/LEVEL.patch``) when
there is one. The block has a patch and the tile has none. The check defines
``function`` and ``connect`` as the ECO stage does and sources the patch, and
it fails when the patch cannot be read or connects nothing. ``PATCH=FILE``
reads another file, and an empty ``PATCH`` checks with no patch. We check the
release 1.1 block that way, because the 1.2 patch names 16 spares that it
does not use.

A spare is used when one of its pins is on a net other than its own tie's, or
when its output is connected at all. The check prints the used and free spares
of each master, and it also fails when:

* a used spare is not named in the patch, or any spare is used and there is no
  patch (``spare_used_named``);
* a spare named in the patch is not used in the database
  (``spare_named_used``);
* a tie drives nothing and the patch does not connect the input it was made
  for (``spare_ties``).

The spares that the patch names are still held to the dont_touch items (the
ECO stage clears dont_touch only while it connects them), and none of their
inputs may be open. The items on tied inputs, open outputs, clocks and scan
hold every other spare as before.

The ECO stage leaves the net of each tie whose inputs it takes all in place
with no load, so the tie drives nothing. (A first version destroyed those
nets, and sign-off's frozen check then counted the 39 ties as removed cells.)
A shared tie that still serves some of its cell's inputs is routed again to
those alone. The spare stage numbers a cluster's ties in the order of the
cluster's cells and their input pins (one tie a pin, or one a cell), and the
check pairs ties with inputs, or with cells' inputs, in that order. A tie that
drives nothing passes only where the patch took every input it was made for.
A cluster whose ties and inputs (or cells with inputs) differ in number fails
``spare_ties``.

The sharing by cell came with release 1.3. The check then ran on the
following databases; the edited copies were made from trial T12's final tile
(one tie a cell) by an OpenROAD script outside the flow:

.. list-table::
   :header-rows: 1

   * - Database
     - Patch
     - Result
   * - Trial T12's tile, ties by cell
     - none
     - passes, 588 ties (at most 5 loads)
   * - Release 1.3's tile (release run of commit 0785f0c), ties by cell
     - none
     - passes, 588 ties (at most 5 loads), largest reach 92.2 um
   * - Release 1.3's block, ties by pin
     - none
     - passes, 1,260 ties, largest reach 134.5 um
   * - First 1.3 build's tile (commit 517f4eb), ties by pin, checked with ``spare_tie_per cell``
     - none
     - fails ``spare_ties``: 49 clusters with 28 ties for 12 cells
   * - First 1.3 build's block, ties by pin (``spare_tie_per pin``)
     - none
     - passes, 1,260 ties
   * - T12 with both inputs of ``spare_2_2_2`` moved to a register's output
     - names both pins
     - ``spare_ties`` passes with one tie driving nothing where the patch took every input
   * - the same
     - names pin A only
     - fails ``spare_ties``: ``spare_tie_2_2_194`` drives nothing while the patch leaves pin B
   * - T12 with input A of ``spare_2_2_3`` moved to the tie of ``spare_2_2_2``
     - none
     - fails ``spare_used_named``: ``spare_2_2_3`` used

(The edited copies also fail ``spare_gates_dont_touch``, since the script
took the dont_touch off the two spares to edit them.)

The reach is held to ``spare_reach`` over all spares, used or not, so a
patched database gives the figures of its base. Only the free spares can serve
the next change, so where spares are used the check also measures from every
register (the used spare flops included) to the nearest free spare of each
master. Registers that are beyond ``spare_reach`` of a free spare are printed
on one ``gap`` line for each master, with their number, the worst distance and
the first few names. A gap does not fail the check, and ``make check-spares``
shows the gap lines with the verdicts.

The check of commit dd781af gave the results below. The patched block was
checked before detailed routing (``11_eco.odb``) and after it
(``11_eco_route.odb``) with the same output. ``make check-spares`` passed
with the routed database as the block's final one and the 1.1 tile.

.. list-table::
   :header-rows: 1

   * - Database
     - Patch
     - Result
   * - Tile, release 1.1 (final)
     - none
     - passes, 588 spares and none used, largest reach 96.8 um (``sg13g2_nand2_1``)
   * - Block, release 1.1 (final)
     - none (``PATCH=``)
     - passes, 528 spares and none used, largest reach 136.4 um (``sg13g2_o21ai_1``)
   * - Block, release 1.2 (patched)
     - the block's, 16 spares named
     - passes, 16 used and 512 free, largest reach 136.4 um to any spare and 246.0 um to a free one, gaps for 9 masters

The used spares of the patched block and the reach of the free ones are given
below. The registers beyond 150 um are those that have a spare of the master
within 150 um but no free one.

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Free
     - Largest reach to a free spare (um)
     - Registers beyond 150 um
   * - ``sg13g2_inv_2``
     - 3
     - 41
     - 246.0
     - 241
   * - ``sg13g2_buf_2``
     - 0
     - 44
     - 132.2
     - 0
   * - ``sg13g2_nand2_1``
     - 1
     - 43
     - 202.5
     - 44
   * - ``sg13g2_nor2_1``
     - 1
     - 43
     - 201.8
     - 45
   * - ``sg13g2_and2_1``
     - 1
     - 43
     - 204.4
     - 47
   * - ``sg13g2_or2_1``
     - 3
     - 41
     - 245.2
     - 233
   * - ``sg13g2_xor2_1``
     - 1
     - 43
     - 204.7
     - 49
   * - ``sg13g2_xnor2_1``
     - 0
     - 44
     - 130.4
     - 0
   * - ``sg13g2_mux2_1``
     - 2
     - 42
     - 231.5
     - 137
   * - ``sg13g2_a21oi_1``
     - 1
     - 43
     - 206.0
     - 47
   * - ``sg13g2_o21ai_1``
     - 0
     - 44
     - 136.4
     - 0
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - 41
     - 245.7
     - 253

The 16 used spares lie in the four clusters of squares 1_4, 1_5, 2_4 and 2_5,
which meet at one corner, and cluster 2_5 gives nine of them. The gaps lie
around those squares, among registers such as the ring station's and the
feeder's. For example, ``u_feeder.capture_sample[22]`` is 246.0 um from the
nearest free ``sg13g2_inv_2``, and ``ring_out_data[5]`` about 202 to 206 um
from the nearest free NAND2, NOR2, AND2, XOR2 and A21OI.

The new items were seen to fail on the inputs below. The patches were scratch
copies in the build folder, read through ``PATCH``, and the faulty database
was a scratch copy of ``11_eco.odb`` written by an OpenROAD session that made
its three faults in memory.

.. list-table::
   :header-rows: 1

   * - Input
     - Items that failed
   * - Release 1.1 block with the block's patch
     - ``spare_named_used`` (the 16 named spares)
   * - ``11_eco.odb`` with no patch (``PATCH=``)
     - ``spare_used_named`` (16 spares), with ``spare_inputs_tied``, ``spare_outputs_open``, ``spare_clock``, ``spare_scan`` and ``spare_ties`` (39 ties driving nothing)
   * - ``11_eco.odb``, patch whose only line for ``spare_2_4_0`` names ``spare_2_4_1``
     - ``spare_used_named`` (``spare_2_4_0``), ``spare_named_used`` (``spare_2_4_1``), ``spare_outputs_open``
   * - ``11_eco.odb``, patch whose line for pin A of ``spare_2_5_3`` names ``spare_2_5_7``
     - ``spare_named_used`` (``spare_2_5_7``), ``spare_ties`` (``spare_tie_2_5_536`` of ``spare_2_5_3/A`` drives nothing)
   * - ``11_eco.odb``, patches with a ``connect`` line short of its net, with an unclosed brace and with nothing in them, and a missing patch file
     - ``patch``, since the patch cannot be read or connects nothing
   * - ``11_eco.odb`` with ``spare_1_4_1/A`` moved from its tie onto ``_05732_``, the tie net of ``spare_3_4_2/A`` destroyed and the tie of ``spare_4_4_3/B`` removed
     - ``spare_used_named`` (``spare_1_4_1``), ``spare_inputs_tied`` (the three pins), ``spare_ties`` (two ties driving nothing, and cluster 4_4 with 27 ties for 28 inputs)

Base of release 1.2
-------------------

Release 1.2 changes only the block's metal, so both levels must stand on
exactly the layers of release 1.1. ``make base`` builds them from commit
f97003e with that commit's own Makefile under ``$(BUILD)/base``, and ``make
base-check`` (``check_base.py``) compares each level's ``12_final.odb`` and
``12_final.gds`` there with the SHA-256 figures in the release 1.1 record
(section Identity of the released layouts). ``make signoff`` runs it right
after the base, and ``make tile-from-base`` runs it again before it takes the
base's tile as ``$(BUILD)/prach_tile``.

The database is hashed as it stands. In the GDS, the modification and access
times of the ``BGNLIB`` and ``BGNSTR`` records (twelve 16-bit values each) are
set to zero before hashing, since the stream carries the time of the run. The
check fails on a missing file, on a record without that section or without a
row for one of the four files, on a GDS whose record stream does not reach
``ENDLIB``, and on any other hash.

The runs below were made on 27 December 2026 on hard-linked or doctored
copies of the release 1.1 build.

.. list-table::
   :header-rows: 1

   * - Base
     - Result
   * - The release 1.1 build
     - passes, all four files as released
   * - The same, with the time stamps of all 59 records of the tile's GDS rewritten
     - passes
   * - The block's ``10_postroute.odb`` as its final database, and the tile's GDS with one x coordinate moved by a database unit
     - fails both files, each named with its hash and the released one
   * - The block's GDS removed
     - fails: the file is missing
   * - The tile's GDS cut at 1,000,000 bytes, the other files removed
     - fails every file, the GDS as a stream without ``ENDLIB``
   * - A copy of the record without the block database's row, and one without the section
     - fails: no figure for that file, and no section

Note that the block's ``11_fill.odb`` passes as its final database. The final
stage saves the database it reads without a change (at both levels
``11_fill.odb`` and ``12_final.odb`` have the same SHA-256), so it is the same
layout.

A run of ``make base`` from an empty ``$(BUILD)/base``, stopped in the tile's
global route, gave a ``1_synth.v`` and databases up to ``7_cts.odb`` with the
same SHA-256 as those of the release build, and a second run went on at global
route without extracting again or redoing an earlier stage. The whole base, about 75
minutes at 4 and 8 threads, has not yet been built this way.

Patched paths
-------------

A metal-only change has no timing repair after it, so ``make check-eco``
(``eco_paths.tcl``) times every path through the cells that the block's patch
names. It reads the patch for the instance names, opens the final database
with the final stage's SPEFs of both corners, and takes for each cell the
worst setup at slow and the worst hold at fast, through its output for a gate
and into each data, scan and reset pin for a register. It fails on a negative
slack, on a missing patch, database or SPEF and on a named cell that the
database lacks. A cell with no timed path (the inverter that drives the
payload register's ``RESET_B`` from its tie) is listed as untimed.

On the release 1.2 development build the 22 cells gave at least +3.282 ns of
setup and +0.173 ns of hold (``runs/eco_1.2.rst``). With ``clk_core`` at
3.5 ns in a scratch copy of the SDC it failed with -1.551 ns of setup.

Layers against the base
-----------------------

``make check-layers`` (``gds_layer_diff.py``) reads the base's and the
block's final GDS. For every layer it XORs the top cell's own shapes and its
vias (the DEF's ``VIA_*`` cells) between the two, and it compares the
placements of all other cells and macros as a set. Only ``Metal1`` to
``Metal5`` and ``Via1`` to ``Via4`` may differ. The front-end layers sit in
the cells, so an unchanged set of placements keeps them.

On the release 1.2 development build the nine routing layers changed (XOR
areas from 0.9 um2 on Via4 to 459 um2 on Metal3), TopVia1, TopMetal1 and the
pin and label layers did not, and all 717,408 placements were the same. Run
with Metal5 left out of the allowed layers it failed, naming Metal5. It
takes about four and a half minutes.

The floorplan check counts a spare flop whose clock is off its tie net as a
register of the design, which must be on a scan chain. The patched block
passes with 5,304 of 5,304 registers in chains. On a trial database made
from a copy of the patch without its three scan connections it failed with
5,301 of 5,304.


Timing split
------------

``make timing-split LEVEL=...`` is run by hand and is not part of ``make
checks``. It takes sign-off's 20 worst setup endpoints at slow and 20 worst
hold endpoints at fast from the ``sta.tsv`` of mode ``func`` under
``SIGNOFF_RUNS`` (``$(BUILD)/signoff`` by default) and times them in one
openroad session per side and step, three at a time on one thread each. The
steps start from the flow's final setting (both corners in one session, the
nominal SPEF read once after the SDC, ``scan_en`` free) and change one thing
each: one corner only, sign-off's own Liberty files, the flow's corner SPEF,
sign-off's SPEF, ``scan_en`` held, sign-off's read order (SPEF, SDC, SPEF),
propagated clocks, on-chip variation, recovery, removal and gated checks. A
step ahead of them times the global-route database with the flow's own
estimate, routed afresh. ``timing_split.tsv`` in ``SPLIT_DIR`` has each
endpoint's slack after every step, sign-off's slack and the parts, and
``split_table.py`` turns it into the tables of the run record.

The run fails on an endpoint that a step cannot find or that has no path of
sign-off's check role, on a report or ``sta.tsv`` line it cannot parse, on a
missing step, on a last step more than 1 ps from sign-off's slack, and on
constraints at the last step that differ from sign-off's ``effective.sdc``.
On the release 1.2 layouts both levels passed with the last step equal to
sign-off's slack at all 80 endpoints (``runs/flow_signoff_timing.rst``).
With the tile's nominal SPEF put in place of sign-off's slow one it failed at
``rotation_xv_low[20]`` (last step 0.386749 ns, sign-off 0.102069 ns), and on
that input its constraints also differed from sign-off's, since the port
delays' reference pin is chosen from the parasitics read before the SDC.
