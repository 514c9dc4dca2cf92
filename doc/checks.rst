Grazer-PRACH project checks
===========================

Sign-off judges each level on its own. A few properties of Grazer-PRACH only
show when the two levels are taken together, or are rules of this design that
sign-off does not know, so we check them with short scripts of our own under
``scripts/``. They read the final stage of both levels (``12_final.v``,
``12_final.gds``, the SPEF and the tile's views) from ``$(BUILD)/LEVEL/``, with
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
     - No TopMetal2 at either level, no TopMetal1 in the tile, an empty keep-out
   * - ``check-ir``
     - ``ir_total.py``
     - Tile and block static drop added per rail, against 3%

The constraints put no limit on clock-path slew (no ``set_max_transition
-clock_path``), so there is no own clock-slew check. The clock-pin slew limit
of 150 ps is judged by the sign-off's ``clocks`` check at both levels.

``make checks`` runs all five and names those that failed. Every script exits
non-zero both when its check fails and when it cannot run (a missing file, a
line it cannot parse, a missing report section, a tool error). Each was seen
to fail on a doctored copy of its input, as given below.

The figures quoted here are from ``make checks`` on the final layouts of
26 December 2026: the tile of commit aabfae7 and the block of commit 6cad4ec,
the layouts of both levels' full sign-off runs. The figures of the first
layouts (25 December) are kept where they are compared.

Flat timing
-----------

``flat_timing.tcl`` runs in OpenSTA, one session per corner
(``CORNER=slow`` or ``fast``). It reads the tile's final netlist once, links
the block so that ``u_tile0`` to ``u_tile5`` are instances of it, and reads the
block's SPEF and the tile's SPEF once per instance with ``-path``. Then it
reads the block's functional SDC with the clock tree taken as built, propagates
the clocks and sets 5% early and late derates. A leaf cell without a Liberty
view, or a driver without parasitics that has a load, stops the run.

It prints setup WNS and TNS and hold WNS over the flat design, the worst setup
and hold slack of the paths into each tile from the feeder's stall register and
from the broadcast registers (found as the registers in the fan-in of the
tile's ``bc_stall`` and ``bc_*`` pins), and the ``clk_core`` latency at the
block's flops and at each tile's flops. Skew is a tile's mean latency less the
block's. Each figure is also printed as ``flat CORNER_NAME VALUE``. The check
fails if the flat setup or hold WNS is negative at either corner.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
     - First layouts, slow / fast
   * - Setup WNS / TNS
     - 0.427 / 0
     - 2.805 / 0
     - -4.145 / -185.907, 2.299 / 0
   * - Hold WNS
     - 0.090
     - 0.005
     - -0.031, -0.078
   * - Worst stall path into a tile, setup / hold
     - 1.995 / 2.495
     - 5.696 / 0.892
     - 1.598 / 2.253, 5.508 / 0.846
   * - Worst broadcast path into a tile, setup / hold
     - 2.160 / 0.860
     - 5.692 / 0.220
     - 2.835 / 0.945, 6.006 / 0.299
   * - Block flops, latency min / max
     - 2.948 / 4.726
     - 1.362 / 2.392
     - 3.303 / 4.964, 1.483 / 2.500
   * - Tile skew to the block, range over the six
     - -0.402 to -0.095
     - -0.176 to -0.007
     - -0.371 to -0.084, -0.173 to -0.033

The check passes at both corners on the final layouts; on the first layouts
it failed at both, on the block's own collector paths. The fast corner's hold
WNS (+0.005 ns) is a path inside the block, the collector's ``head_pass[0]``
to bank 2's ``entry_address[37]``, which the block's sign-off, with minimum RC
at fast, reads at +0.066 ns or more. The tiles' registers are clocked up to
0.40 ns before the block's, against the 150 ps that the physical design
allows. Synthesis has merged the feeder's stall copies into one register
(``stall``) and ``bc_valid``, ``bc_first`` and ``bc_last`` into one copy each,
so the single stall register drives all six tiles.

The limits: the SPEFs are those that the flow extracts, at nominal RC, for
both corners, where sign-off extracts maximum and minimum RC. A net that
crosses a tile's edge gets its wire outside from the block's SPEF and inside
from the tile's. It failed on a missing tile SPEF and, with a flop of the
tile's netlist renamed to an unknown cell, on a cell without a Liberty view.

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
* none on any metal or via layer, Metal1 to TopMetal2, inside the block's
  keep-out.

The keep-out comes from the block's floorplan settings and the tile's LEF by
the outline rule of the physical design (x >= 2,371.52 um and
y >= 1,579.50 um on the current tile), and the block's layout must fit the
die that the same rule gives, within 1 um. The script also measures the
TopMetal2 spacing rule for lines wider than 5 um: 5 um between two such lines
that run side by side over more than 50 um. With no TopMetal2 drawn the rule
passes trivially, and the output says so.

Both levels passed: no shape on TopMetal2 at either level, none on TopMetal1 in
the tile, and none in the keep-out. It failed on doctored copies of both GDS
files (a TopMetal2 and a TopMetal1 box in the tile, a Metal3 box in the
keep-out and two 6 um TopMetal2 lines 4 um apart over 70 um in the block), and
on a truncated GDS.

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
