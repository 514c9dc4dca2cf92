Release 1.2: metal-only change of the block
===========================================

Release 1.2 adds the ``REVISION`` register (0x07, reading 0x0000_0102) and
the overrun flag ``SEG_MAX[16]`` to the block (interface document, section
Registers). The block's layout is release 1.1's (commit f97003e, rebuilt by
``make base`` and held to the released SHA-256 figures by ``make
base-check``) with the patch ``eco/grazer_prach.patch`` applied to its final
database. The patch connects 16 of the block's 528 spare cells, and no cell
is added, removed, moved or resized. The tile is release 1.1's, unchanged.

Figures below come from the development build of 27 December 2026, made
with the flow of commit fca16fb, unless a line names another run. The
release build of commit efbbcb3 from a clean clone (``runs/release_1.2.rst``)
gave the same final database (SHA-256 c361c132...), the same netlist and the
same GDS apart from its time stamps (da6f5bcd... with them zeroed).

How the patch was found
-----------------------

The 1.2 RTL was synthesized (``make top-synth``), and its netlist gives the
three new registers and their next states:

* ``overrun_seen`` (``sg13g2_dfrbpq_1`` on ``clk_core``, reset by the core
  reset) with D = ``overrun_seen | overrun``, where ``overrun`` is the
  sample writer's drop condition;
* ``u_ring_control.status_payload[40]`` on the payload gate's clock, D =
  ``overrun_seen``, no reset;
* ``u_ring_control.u_station.status_copy[40]`` on the copy gate's clock,
  D = ``status_payload[40]``, reset by the ring reset.

The read data needed no new register. The station loads each response into
``tx_shift`` when ``tx_load`` is high, and for address 0x07 release 1.1 loads
0 into every bit, as it does into bit 16 for ``SEG_MAX``. The new bits are
therefore ORed in at the D pins of ``tx_shift[1]``, ``tx_shift[8]`` and
``tx_shift[16]``. Each term was then written over nets of the 1.1 netlist,
read off its cones:

.. list-table::
   :header-rows: 1

   * - Net of release 1.1
     - Carries
   * - ``_05732_``
     - ``!overrun`` (the NAND2B whose complement, ORed with the misplaced start, is ``discard``)
   * - ``_08078_``
     - ``!(rx_local & !rx_write)``, a local read
   * - ``_06273_``
     - ``!tx_load`` (ahead of its fanout buffers)
   * - ``_06233_``
     - ``rx_register[7:2] == 1``
   * - ``_06258_``, ``_06252_``
     - ``!rx_frame[32]``, ``!rx_frame[33]`` (register address bits 0 and 1)
   * - ``_08131_``
     - ``rx_register == 6`` (ahead of its fanout buffer, which had eight loads)
   * - ``_00276_``, ``_08729_``, ``_08705_``
     - the old D inputs of ``tx_shift[1]``, ``[8]`` and ``[16]``

The equivalence check of sign-off proves the patched netlist against the
synthesized 1.2 RTL (5,304 registers, outputs, clocks and resets), so a wrong
reading of any of these nets would fail it.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (cluster, cell)
     - Place
     - Nets
   * - Overrun flag
     - 1_4: ``inv_2`` (``eco_overrun`` = !``_05732_``), ``or2_1`` (D = flag \| overrun), ``sdfrbpq_1`` (the flag)
     - 368, 1,194 um, beside the sample writer
     - ``_05732_``, ``eco_overrun``, ``eco_overrun_seen_next``, ``overrun_seen``; clock leaf ``clknet_5_6__leaf_clk_core_channel_registers_0``, reset ``net6181``, scan enable ``net7292``
   * - Status payload bit 40
     - 2_4: ``sdfrbpq_1``, and ``inv_2`` with its input left on its tie as the constant 1 on ``RESET_B``
     - 601, 1,229 um, among the payload registers
     - ``overrun_seen``, ``u_ring_control.status_payload[40]``, ``eco_payload_reset_off``; the payload gate's leaf ``clknet_3_4__leaf_...payload_clk``, scan enable ``net7328``
   * - Ring copy bit 40
     - 2_5: ``sdfrbpq_1``
     - 584, 1,357 um, among the station's registers
     - ``u_ring_control.u_station.status_copy[40]``; the copy gate's leaf ``clknet_3_5__leaf_...copy_clk``, ring reset ``net6531``, scan enable ``net7400``
   * - ``REVISION`` and ``SEG_MAX[16]`` read data
     - 2_5: ``or2_1`` (``eco_load_read_n``), ``inv_2`` (``eco_load_read``), ``nor2_1`` (address bits 0 and 1), ``nand2_1`` (``eco_revision_n``), ``a21oi_1`` as a NOR2 (``eco_revision_load``), ``and2_1`` (``eco_seg_max_load``), ``mux2_1`` as an AND2 with the flag (``eco_overrun_load``), ``xor2_1`` into ``tx_shift[1]``; 1_5: ``or2_1`` into ``tx_shift[8]``, ``mux2_1`` as an OR2 into ``tx_shift[16]``
     - 584, 1,357 um and 386, 1,346 um, beside the station's transmit registers
     - ``_08078_``, ``_06273_``, ``_06258_``, ``_06252_``, ``_06233_``, ``_08131_``, ``_00276_``, ``_08729_``, ``_08705_`` and the ``eco_*`` nets

Each new register joins its domain's scan chain between two registers that
were neighbours on it: the flag between ``u_sample_writer.next_index[5]`` and
``[15]``, the payload bit between ``status_payload[8]`` and ``[10]``, and the
ring copy between ``control_enable`` and ``status_copy[27]``. Chains 0 and 1
grew from 1,380 and 1,381 flops to 1,381 and 1,382, and chain 12 (``clk_ring``)
from 260 to 261 (``make check-scan``). The XOR2 serves as an OR because release 1.1 loads 0 into
``tx_shift[1]`` whenever ``eco_revision_load`` is high.

In all, 16 spares, 39 of their inputs cut from their ties, 16 new nets and 37
nets touched. The 39 ties keep their cells and their nets, which now have no
load.

Routing and the frozen check
----------------------------

``flow/eco.tcl`` routes the base globally to rebuild the router's guides,
makes the connections inside an incremental global route, takes the wires
off the 37 touched nets and ends the incremental route. ``flow/eco_route.tcl``
then runs the detailed router on the whole block, which routes the open nets
and revisits their neighbours. It converged in four iterations (64, 11, 13
and 0 violations) in about four minutes on 8 threads, and ``check_antennas``
found no violation, so no diode was needed. The final stage then extracts,
writes the SPEFs and the netlist and streams the GDS as for any build.

The two ECO stages report hold WNS -0.267 ns, on a bank SRAM's data input.
They time every net on global-route estimates, which read the SRAM input
paths worse than their extracted wires; the final stage, on the extraction,
reads hold WNS +0.056 ns and setup WNS +0.720 ns, as for release 1.1, and
sign-off agrees (+0.054 ns of hold at fast).

Sign-off's ``[frozen]`` check compares the final database with the base's:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports``
     - 0 changes
   * - ``clock_tree``
     - 0 changes, with the three spare flops under ``except``
   * - Layers ``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``
     - 0 changes
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 83 (the 37 touched nets and 46 neighbours whose wires the router moved)

A first version destroyed the nets of the cut ties. Sign-off then counted the
39 ties as removed cells, although ``placement`` and ``base_layers`` found
them in place. Keeping the nets without a load cleared it.

``make check-layers`` (``scripts/gds_layer_diff.py``) compares the two GDS
files. Every placement of a cell or macro is the same (717,408), and every
layer but the routing ones is unchanged:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, 1.1 to 1.2
     - XOR area (um2)
   * - Metal1
     - 98,480 to 98,456
     - 5.3
   * - Via1
     - 141,802 to 141,778
     - 3.2
   * - Metal2
     - 324,400 to 324,390
     - 278.3
   * - Via2
     - 137,597 to 137,607
     - 11.3
   * - Metal3
     - 180,494 to 180,523
     - 459.1
   * - Via3
     - 67,071 to 67,065
     - 2.8
   * - Metal4
     - 60,491 to 60,467
     - 190.0
   * - Via4
     - 177,589 to 177,579
     - 0.9
   * - Metal5
     - 71,004 to 70,993
     - 114.2

TopVia1 (54,552 shapes) and TopMetal1 (27,460) are the same, and so is every
front-end layer, which the check reads through the cells' placements.

Timing of the patched paths
---------------------------

``make check-eco`` (``scripts/eco_paths.tcl``) times every path through the
cells that the patch names, at slow with max RC for setup and at fast with
min RC for hold, on the final SPEFs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Setup (ns)
     - Hold (ns)
   * - Flag logic and register (1_4)
     - 4.104 to 4.906
     - 0.176 to 0.379
   * - ``next_index[15]`` (scan data from the flag)
     - 3.282
     - 0.246
   * - Payload register and ``status_payload[10]``
     - 7.039, 7.220
     - 0.183, 0.206
   * - Ring copy and ``status_copy[27]``
     - 5.721, 5.228
     - 0.234, 0.191
   * - Read data gates (``clk_ring``, 40 ns)
     - 33.4 to 36.1
     - 0.395 to 0.678
   * - ``tx_shift[1]``, ``[8]``, ``[16]``
     - 5.573, 5.259, 5.328
     - 0.173, 0.173, 0.176

The worst are +3.282 ns of setup and +0.173 ns of hold, so no spare buffer
was needed. The block's worst paths are elsewhere and unchanged: the final
stage reads setup WNS +0.720 ns and hold +0.056 ns on both 1.1 and 1.2.

Spares used and left
--------------------

From ``make check-spares`` on the final database:

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - Free
     - Farthest register from a free one (um)
     - Registers beyond 150 um
   * - ``inv_2``
     - 3
     - 41
     - 246.0
     - 241
   * - ``buf_2``
     - 0
     - 44
     - 132.2
     - 0
   * - ``nand2_1``
     - 1
     - 43
     - 202.5
     - 44
   * - ``nor2_1``
     - 1
     - 43
     - 201.8
     - 45
   * - ``and2_1``
     - 1
     - 43
     - 204.4
     - 47
   * - ``or2_1``
     - 3
     - 41
     - 245.2
     - 233
   * - ``xor2_1``
     - 1
     - 43
     - 204.7
     - 49
   * - ``xnor2_1``
     - 0
     - 44
     - 130.4
     - 0
   * - ``mux2_1``
     - 2
     - 42
     - 231.5
     - 137
   * - ``a21oi_1``
     - 1
     - 43
     - 206.0
     - 47
   * - ``o21ai_1``
     - 0
     - 44
     - 136.4
     - 0
   * - ``sdfrbpq_1``
     - 3
     - 41
     - 245.7
     - 253

Every register is still within 136.4 um of a spare of each kind counting the
used ones, as in the base. Counting only free spares, the registers around
the four used clusters (the sample writer, the ring station, the status
crossing and the feeder's capture registers next to them) are up to 246 um
from an inverter, an OR2 or a flop, and up to 206 um from the other kinds
that the patch used. These gaps are listed by the check and not failed: a
later change there reaches one cluster further.
