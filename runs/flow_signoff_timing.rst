Flow and sign-off timing, endpoint by endpoint
==============================================

The flow's final report was kinder than sign-off at both levels of release
1.2. The tile's setup WNS read +0.387 ns in the flow against +0.102 ns at
sign-off's slow corner, and the block's +0.720 ns against +0.318 ns. We took
sign-off's 20 worst setup endpoints at slow and its 20 worst hold endpoints at
fast at each level and timed them in a ladder of openroad sessions. The ladder
starts from the flow's final setting and changes one setting a step until it
reaches sign-off's, so each step's slack change is one part of the
difference.

The figures come from ``make timing-split`` (``scripts/timing_split.tcl`` of
commit 73f27a3, one thread a session, three sessions at a time) run on 27
December 2026 on the release 1.2 final databases of both levels (layouts of
commit 00e6b34, the files that sign-off read), their SPEFs, and sign-off's
runs of 27 December 2026 on those layouts. Both levels passed: at all 80
endpoints the last step equals sign-off's slack to 0.1 ps, and its
constraints, written back with ``write_sdc``, equal sign-off's
``effective.sdc`` line for line.

Settings compared
-----------------

The flow's final stage loads both Liberty corners in one session, reads the
functional SDC with ``::flow_scan_free`` set, and then reads the nominal SPEF
once, for both corners. Sign-off times one corner per session. It reads the
corner's SPEF (capacitance scaled by 1.12 at slow and 0.88 at fast), sources
the SDC with ``scan_en`` held at 0 by case analysis, propagates every clock,
sets on-chip variation, turns on recovery, removal and gated checks, and reads
the SPEF again.

.. list-table::
   :header-rows: 1

   * - Step
     - What changes from the step before
   * - Global route
     - Not part of the ladder: the global-route database, routed afresh with the flow's settings and timed on the flow's estimate
   * - Flow
     - The flow's final setting on the final database
   * - Views
     - One corner in the session, the flow's Liberty files
   * - Liberty
     - Sign-off's own list of Liberty files
   * - RC corner
     - The flow's corner SPEF in place of the nominal one
   * - Extraction
     - Sign-off's SPEF in place of the flow's
   * - Mode
     - ``scan_en`` held at 0 (``::flow_scan_free`` unset)
   * - Read order
     - SPEF, SDC sourced with sign-off's variables, SPEF again
   * - Clocks
     - ``set_propagated_clock`` on every clock after the SDC
   * - OCV
     - ``on_chip_variation``
   * - Checks
     - Recovery, removal and gated clock checks turned on

Cause
-----

Setup is all RC corner at the tile and nearly all at the block. The flow
times the slow cells against nominal capacitance. On the tile's worst endpoint
(``gen_lane[0].u_lane.rotation_xv_low[20]$_DFF_P_/D``) the RC step alone
takes the slack from +0.3867 to +0.1021 ns, which is sign-off's +0.102069.
The launch clock arrives 0.048 ns later and the data 0.319 ns later in all.
The capture clock is 0.040 ns later, and the pessimism credit grows by 2 ps.
The setup time grows by 8 ps:

.. code-block:: text

   flow step       0.0085    1.7841 ^ gen_lane[0].u_lane.active_imag[5]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                             8.8874   data arrival time
                   0.0702    9.6861   clock reconvergence pessimism
                  -0.4120    9.2741   library setup time
                             0.3867   slack (MET)
   RC corner step  0.0091    1.8320 ^ gen_lane[0].u_lane.active_imag[5]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                             9.2061   data arrival time
                   0.0722    9.7283   clock reconvergence pessimism
                  -0.4201    9.3081   library setup time
                             0.1021   slack (MET)

At the block the RC part is -0.113 to -0.411 ns. The worst endpoint (the clock
gate ``u_result_collector.gen_bank[2].u_bank_control.gen_row[1].u_real_gate``)
has its data arrival move from 9.4292 to 9.8804 ns and its pessimism credit
from 0.1303 to 0.1337 ns, which takes the slack from +0.7289 to +0.3177 ns.
One endpoint also has a read-order part. The skid buffer's clock gate
``u_bin_output.u_skid_gate`` is reached from ``bin_ready``, whose input delay
counts from the register that ``at_mean_arrival`` picks as nearest the mean
clock arrival. The flow reads the SDC before any parasitics, and it picks
``seed_data[100]$_DFF_P_/CLK`` (3.5081 ns). Sign-off reads the SPEF first,
and it picks ``u_result_collector.bank_write_data[223]$_DFF_P_/CLK``
(3.6558 ns). That costs the endpoint 0.1476 ns:

.. code-block:: text

   mode step    0.0017    3.5081 ^ seed_data[100]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                4.2000    7.7081 v input external delay
                          0.7280   slack (MET)
   order step   0.0013    3.6558 ^ u_result_collector.bank_write_data[223]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                4.2000    7.8558 v input external delay
                          0.5804   slack (MET)

Every port delay of both levels has its reference pin changed the same way.
The written constraints of the flow and sign-off steps differ only there,
in ``set_case_analysis 0`` on ``scan_en`` and, at the block, in the flow's
multicycle paths from ``scan_en``. Derates (``set_timing_derate -early 0.95``,
``-late 1.05``), uncertainties (0.25 and 0.05 ns on ``clk_core``, 1.0 and
0.05 ns on ``clk_ring``) and ``set_propagated_clock`` are the same lines in
both. The ``Clocks``, ``OCV`` and ``Checks`` steps change nothing, because the
SDC already propagates the clocks once ``::clock_tree_built`` is set, and
this OpenROAD defaults to on-chip variation and recovery and removal checks.
Each step's report begins with that state (for example ``analysis
on_chip_variation, recovery/removal 1`` at the flow step). Holding
``scan_en`` changed none of these endpoints by more than 0.1 ps.

Hold moves far less. The flow is 11 to 35 ps kinder at the tile and 0.5 to
15 ps at the block, from three parts. The RC part is -29 to +6 ps. The views
part (-16 to +13 ps) is not the Liberty files, which are the same. With two
corners in the session and the SPEF read once without ``-corner``, the fast
corner gets less load. A scratch session with both corners showed this on the
tile's ``result_load``. Read that way, the fast corner's ``clk_core`` port
net carried 0.0736 pF and the slack was +0.0408 ns. With the same SPEF read
per corner with ``-corner``, the net carried 0.0760 pF and the slack was
+0.0379 ns, the single-corner figure. Part of the views step at the tile's
``seed_data`` inputs is again the reference pin: with one corner it moves
from ``gen_lane[0].u_lane.seed_step[15]`` to ``gen_lane[1].u_lane.product_a[19]``.
The read order then gives those inputs back 5 ps.

The flow's and sign-off's SPEFs of both levels are the same files apart
from the date line, and sign-off's Liberty copy of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` equals the kit's. Both read the tile's
views from the same build. The extraction and Liberty parts are therefore
0.0000 at every endpoint. The CRPR columns are the report's ``clock
reconvergence pessimism`` line. For hold it is added to the required time,
so a credit shows as a negative number.

Design-wide worst slack after each step, from the first line of each step's
report (ns):

.. list-table::
   :header-rows: 1

   * - Level, side
     - Global route
     - Flow
     - Views
     - Liberty
     - RC corner
     - Extraction to checks
     - Sign-off
   * - prach_tile, setup slow
     - +0.0359
     - +0.3867
     - +0.3867
     - +0.3867
     - +0.1021
     - +0.1021
     - +0.1021
   * - prach_tile, hold fast
     - +0.0584
     - +0.0408
     - +0.0379
     - +0.0379
     - +0.0301
     - +0.0301
     - +0.0301
   * - grazer_prach, setup slow
     - -0.1795
     - +0.7202
     - +0.7202
     - +0.7202
     - +0.3177
     - +0.3177
     - +0.3177
   * - grazer_prach, hold fast
     - +0.0374
     - +0.0565
     - +0.0506
     - +0.0506
     - +0.0536
     - +0.0536
     - +0.0536

The flow's own worst setup endpoint is sign-off's worst at the tile and its
second at the block (``gen_bank[0]`` ``gen_row[1].u_row_gate``, +0.7202 in the
flow, +0.3917 at sign-off).

Parts
-----

Each part is the slack after its step less the slack before it, so the parts
of a row add up to sign-off's slack less the flow's, to within 0.1 ps of
rounding. ``Global route`` is the
slack on the flow's estimate.

.. Generated by scripts/split_table.py from prach_tile's timing_split.tsv

.. csv-table:: prach_tile, setup at slow: slack and its parts (ns)
   :header: "Endpoint", "Global route", "Flow", "Views", "Liberty", "RC corner", "Extraction", "Mode", "Read order", "Clocks", "OCV", "Checks", "Sign-off", "CRPR flow", "CRPR sign-off"

   "``gen_lane[0].u_lane.rotation_xv_low[20]$_DFF_P_/D``", 0.1115, 0.3867, +0.0000, +0.0000, -0.2847, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.1021, 0.0702, 0.0722
   "``gen_lane[0].u_lane.partial_b_low[17]$_DFF_P_/D``", 0.0717, 0.4565, +0.0000, +0.0000, -0.2659, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.1906, 0.0702, 0.0722
   "``gen_lane[0].u_lane.rotation_yu_low[19]$_DFF_P_/D``", 0.0973, 0.5050, +0.0000, +0.0000, -0.3055, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.1995, 0.0702, 0.0722
   "``gen_lane[0].u_lane.rotation_xv_low[16]$_DFF_P_/D``", 0.1161, 0.4736, +0.0000, +0.0000, -0.2716, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.2021, 0.0702, 0.0722
   "``gen_lane[0].u_lane.rotation_xv_low[21]$_DFF_P_/D``", 0.1580, 0.4850, +0.0000, +0.0000, -0.2780, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.2070, 0.0702, 0.0722
   "``gen_lane[0].u_lane.partial_b_low[15]$_DFF_P_/D``", 0.2156, 0.4624, +0.0000, +0.0000, -0.2395, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.2230, 0.0702, 0.0722
   "``gen_lane[0].u_lane.rotation_xv_low[19]$_DFF_P_/D``", 0.2556, 0.5127, +0.0000, +0.0000, -0.2881, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.2246, 0.0702, 0.0722
   "``gen_lane[1].u_lane.rotation_yu_high[16]$_DFF_P_/D``", 0.1271, 0.4963, +0.0000, +0.0000, -0.2623, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.2340, 0.1149, 0.1181
   "``gen_lane[0].u_lane.partial_d_low[17]$_DFF_P_/D``", 0.1416, 0.5208, +0.0000, +0.0000, -0.2659, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.2550, 0.0702, 0.0722
   "``gen_lane[0].u_lane.rotation_yu_low[21]$_DFF_P_/D``", 0.2018, 0.5931, +0.0000, +0.0000, -0.2900, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3031, 0.0702, 0.0722
   "``gen_lane[0].u_lane.partial_a_low[17]$_DFF_P_/D``", 0.1957, 0.6154, +0.0000, +0.0000, -0.2950, +0.0000, +0.0001, +0.0000, +0.0000, +0.0000, +0.0000, 0.3204, 0.0427, 0.0441
   "``gen_lane[0].u_lane.rotation_yu_low[20]$_DFF_P_/D``", 0.2271, 0.6092, +0.0000, +0.0000, -0.2830, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3262, 0.0702, 0.0722
   "``gen_lane[0].u_lane.partial_b_low[19]$_DFF_P_/D``", 0.2210, 0.5776, +0.0000, +0.0000, -0.2510, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3267, 0.0702, 0.0722
   "``gen_lane[0].u_lane.rotation_xv_low[15]$_DFF_P_/D``", 0.2510, 0.6033, +0.0000, +0.0000, -0.2766, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3267, 0.0702, 0.0722
   "``gen_lane[0].u_lane.partial_a_low[15]$_DFF_P_/D``", 0.1991, 0.6517, +0.0000, +0.0000, -0.3207, +0.0000, +0.0001, +0.0000, +0.0000, +0.0000, +0.0000, 0.3311, 0.0427, 0.0441
   "``gen_lane[0].u_lane.rotation_xv_low[18]$_DFF_P_/D``", 0.2999, 0.6226, +0.0000, +0.0000, -0.2788, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3437, 0.0702, 0.0722
   "``gen_lane[1].u_lane.partial_d_low[18]$_DFF_P_/D``", 0.0842, 0.5911, +0.0000, +0.0000, -0.2444, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3467, 0.0427, 0.0441
   "``gen_lane[0].u_lane.partial_b_low[14]$_DFF_P_/D``", 0.2874, 0.5847, +0.0000, +0.0000, -0.2324, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3523, 0.0702, 0.0722
   "``gen_lane[1].u_lane.partial_d_low[19]$_DFF_P_/D``", 0.0737, 0.6022, +0.0000, +0.0000, -0.2462, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3560, 0.0427, 0.0441
   "``gen_lane[1].u_lane.partial_a_high[16]$_DFF_P_/D``", 0.1158, 0.6105, +0.0000, +0.0000, -0.2526, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3579, 0.0427, 0.0441

.. csv-table:: prach_tile, hold at fast: slack and its parts (ns)
   :header: "Endpoint", "Global route", "Flow", "Views", "Liberty", "RC corner", "Extraction", "Mode", "Read order", "Clocks", "OCV", "Checks", "Sign-off", "CRPR flow", "CRPR sign-off"

   "``gen_lane[0].u_lane.result_load$_DFF_PN0_/D``", 0.0584, 0.0408, -0.0029, +0.0000, -0.0078, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0301, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[15]$_DFF_P_/D``", 0.0709, 0.0690, -0.0163, +0.0000, -0.0062, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0515, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[23]$_DFF_P_/D``", 0.0791, 0.0698, -0.0158, +0.0000, -0.0066, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0524, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[3]$_DFF_P_/D``", 0.0757, 0.0719, -0.0157, +0.0000, -0.0068, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0543, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[7]$_DFF_P_/D``", 0.0711, 0.0727, -0.0157, +0.0000, -0.0070, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0550, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[12]$_DFF_P_/D``", 0.0813, 0.0735, -0.0157, +0.0000, -0.0070, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0557, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[1]$_DFF_P_/D``", 0.0727, 0.0754, -0.0156, +0.0000, -0.0072, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0575, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[14]$_DFF_P_/D``", 0.0688, 0.0758, -0.0163, +0.0000, -0.0070, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0575, 0.0000, 0.0000
   "``seed_word_lane[0]$_DFF_PN0_/D``", 0.0990, 0.0756, -0.0160, +0.0000, -0.0068, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0579, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[8]$_DFF_P_/D``", 0.0729, 0.0753, -0.0155, +0.0000, -0.0065, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0583, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[27]$_DFF_P_/D``", 0.0808, 0.0782, -0.0158, +0.0000, -0.0076, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0598, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_kind[0]$_DFF_PN0_/D``", 0.0925, 0.0784, -0.0159, +0.0000, -0.0071, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0603, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[0]$_DFF_P_/D``", 0.0752, 0.0800, -0.0158, +0.0000, -0.0073, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0618, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[9]$_DFF_P_/D``", 0.0779, 0.0801, -0.0157, +0.0000, -0.0072, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0621, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[6]$_DFF_P_/D``", 0.0825, 0.0811, -0.0159, +0.0000, -0.0074, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0628, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[25]$_DFF_P_/D``", 0.0966, 0.0873, -0.0158, +0.0000, -0.0081, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0684, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[13]$_DFF_P_/D``", 0.0876, 0.0887, -0.0158, +0.0000, -0.0083, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0695, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[26]$_DFF_P_/D``", 0.0859, 0.0896, -0.0157, +0.0000, -0.0090, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0699, 0.0000, 0.0000
   "``seed_word_valid$_DFF_PN0_/D``", 0.1115, 0.1048, -0.0112, +0.0000, -0.0285, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0701, 0.0000, 0.0000
   "``gen_lane[0].u_lane.seed_data[22]$_DFF_P_/D``", 0.0875, 0.0901, -0.0156, +0.0000, -0.0084, +0.0000, +0.0000, +0.0050, +0.0000, +0.0000, +0.0000, 0.0711, 0.0000, 0.0000

.. csv-table:: prach_tile: least and greatest part over the 20 endpoints of each side (ns)
   :header: "Part", "Setup least", "Setup greatest", "Hold least", "Hold greatest"

   Global route to final, +0.2468, +0.5285, -0.0234, +0.0070
   Views, +0.0000, +0.0000, -0.0163, -0.0029
   Liberty, +0.0000, +0.0000, +0.0000, +0.0000
   RC corner, -0.3207, -0.2324, -0.0285, -0.0062
   Extraction, +0.0000, +0.0000, +0.0000, +0.0000
   Mode, +0.0000, +0.0001, +0.0000, +0.0000
   Read order, +0.0000, +0.0000, +0.0000, +0.0050
   Clocks, +0.0000, +0.0000, +0.0000, +0.0000
   OCV, +0.0000, +0.0000, +0.0000, +0.0000
   Checks, +0.0000, +0.0000, +0.0000, +0.0000
   Flow to sign-off, -0.3206, -0.2324, -0.0347, -0.0107

.. Generated by scripts/split_table.py from grazer_prach's timing_split.tsv

.. csv-table:: grazer_prach, setup at slow: slack and its parts (ns)
   :header: "Endpoint", "Global route", "Flow", "Views", "Liberty", "RC corner", "Extraction", "Mode", "Read order", "Clocks", "OCV", "Checks", "Sign-off", "CRPR flow", "CRPR sign-off"

   "``u_result_collector.gen_bank[2].u_bank_control.gen_row[1].u_real_gate.u_cell/GATE``", 0.1203, 0.7289, +0.0000, +0.0000, -0.4112, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3177, 0.1303, 0.1337
   "``u_result_collector.gen_bank[0].u_bank_control.gen_row[1].u_row_gate.u_cell/GATE``", -0.1310, 0.7202, +0.0000, +0.0000, -0.3285, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.3917, 0.1303, 0.1337
   "``u_result_collector.gen_bank[0].u_bank_control.gen_row[0].u_row_gate.u_cell/GATE``", 0.1340, 0.8474, +0.0000, +0.0000, -0.3315, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.5159, 0.1303, 0.1337
   "``u_result_collector.final_pending[1]$_DFF_PN0_/D``", 0.2527, 0.9666, +0.0000, +0.0000, -0.3995, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.5671, 0.1303, 0.1337
   "``u_bin_output.u_skid_gate.u_cell/GATE``", 0.5720, 0.8410, +0.0000, +0.0000, -0.1129, +0.0000, +0.0000, -0.1476, +0.0000, +0.0000, +0.0000, 0.5804, 0.0000, 0.0000
   "``u_result_collector.gen_bank[3].u_bank_control.entry_waiting[4]$_DFFE_PN0P_/D``", 0.0526, 0.9265, +0.0000, +0.0000, -0.3453, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.5812, 0.1303, 0.1337
   "``u_result_collector.final_pending[0]$_DFF_PN0_/D``", 0.2541, 0.9853, +0.0000, +0.0000, -0.3971, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.5882, 0.1303, 0.1337
   "``u_result_collector.gen_bank[3].u_bank_control.entry_full[5]$_DFFE_PN0P_/D``", 0.0778, 0.9343, +0.0000, +0.0000, -0.3426, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.5917, 0.1303, 0.1337
   "``u_result_collector.gen_bank[2].u_bank_control.gen_row[0].u_real_gate.u_cell/GATE``", 0.2655, 0.9569, +0.0000, +0.0000, -0.3543, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6025, 0.1303, 0.1337
   "``seed_data[69]$_DFF_P_/D``", 0.2289, 0.9285, +0.0000, +0.0000, -0.3180, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6105, 0.1303, 0.1337
   "``u_result_collector.gen_bank[3].u_bank_control.entry_waiting[3]$_DFFE_PN0P_/D``", 0.0941, 0.9565, +0.0000, +0.0000, -0.3415, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6150, 0.1303, 0.1337
   "``u_result_collector.gen_bank[3].u_bank_control.gen_row[0].u_real_gate.u_cell/GATE``", -0.1636, 0.9750, +0.0000, +0.0000, -0.3587, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6163, 0.1303, 0.1337
   "``u_result_collector.desc_read_pointer[1]$_DFFE_PN0P_/D``", 0.2502, 1.0122, +0.0000, +0.0000, -0.3878, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6243, 0.1303, 0.1337
   "``u_result_collector.gen_bank[1].u_bank_control.entry_full[4]$_DFFE_PN0P_/D``", 0.1267, 0.9670, +0.0000, +0.0000, -0.3404, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6266, 0.1303, 0.1337
   "``u_result_collector.gen_bank[1].u_bank_control.entry_full[5]$_DFFE_PN0P_/D``", 0.1248, 0.9667, +0.0000, +0.0000, -0.3396, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6271, 0.1303, 0.1337
   "``u_result_collector.gen_bank[3].u_bank_control.gen_row[0].u_row_gate.u_cell/GATE``", 0.0839, 0.9492, +0.0000, +0.0000, -0.3206, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6285, 0.1303, 0.1337
   "``u_result_collector.gen_bank[3].u_bank_control.gen_row[1].u_row_gate.u_cell/GATE``", 0.0828, 0.9518, +0.0000, +0.0000, -0.3211, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6307, 0.1303, 0.1337
   "``u_result_collector.gen_bank[3].u_bank_control.gen_row[1].u_real_gate.u_cell/GATE``", -0.1795, 0.9915, +0.0000, +0.0000, -0.3589, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6326, 0.1303, 0.1337
   "``u_result_collector.gen_bank[0].u_bank_control.entry_waiting[3]$_DFFE_PN0P_/D``", 0.1371, 0.9803, +0.0000, +0.0000, -0.3421, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6382, 0.1303, 0.1337
   "``u_result_collector.gen_bank[1].u_bank_control.entry_waiting[5]$_DFFE_PN0P_/D``", 0.1303, 0.9802, +0.0000, +0.0000, -0.3382, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.6420, 0.1303, 0.1337

.. csv-table:: grazer_prach, hold at fast: slack and its parts (ns)
   :header: "Endpoint", "Global route", "Flow", "Views", "Liberty", "RC corner", "Extraction", "Mode", "Read order", "Clocks", "OCV", "Checks", "Sign-off", "CRPR flow", "CRPR sign-off"

   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[41]$_DFF_P_/SCD``", 0.1102, 0.0582, -0.0029, +0.0000, -0.0016, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0536, -0.1306, -0.1362
   "``u_result_collector.gen_bank[2].u_bank_control.entry_data[380]$_DFF_P_/SCD``", 0.1139, 0.0682, -0.0099, +0.0000, -0.0044, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0539, -0.1058, -0.1122
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[44]$_DFF_P_/SCD``", 0.1056, 0.0593, -0.0030, +0.0000, -0.0018, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0545, -0.1306, -0.1362
   "``u_result_collector.gen_bank[1].u_bank_control.entry_data[98]$_DFF_P_/SCD``", 0.1151, 0.0584, -0.0055, +0.0000, +0.0019, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0548, -0.0844, -0.0881
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[43]$_DFF_P_/SCD``", 0.1223, 0.0597, -0.0028, +0.0000, -0.0019, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0550, -0.1306, -0.1362
   "``u_result_collector.gen_bank[1].u_bank_control.entry_data[355]$_DFF_P_/SCD``", 0.0723, 0.0660, -0.0072, +0.0000, -0.0037, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0551, -0.1302, -0.1359
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[45]$_DFF_P_/SCD``", 0.1109, 0.0601, -0.0029, +0.0000, -0.0019, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0553, -0.1306, -0.1362
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[56]$_DFF_P_/SCD``", 0.1083, 0.0602, -0.0029, +0.0000, -0.0019, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0554, -0.1306, -0.1362
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[40]$_DFF_P_/SCD``", 0.1120, 0.0603, -0.0029, +0.0000, -0.0019, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0555, -0.1306, -0.1362
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[51]$_DFF_P_/SCD``", 0.1092, 0.0605, -0.0029, +0.0000, -0.0020, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0557, -0.1306, -0.1362
   "``u_result_collector.gen_bank[2].u_bank_control.entry_data[302]$_DFF_P_/SCD``", 0.1081, 0.0703, -0.0100, +0.0000, -0.0045, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0557, -0.1058, -0.1122
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[50]$_DFF_P_/SCD``", 0.1066, 0.0607, -0.0029, +0.0000, -0.0020, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0558, -0.1306, -0.1362
   "``u_result_collector.gen_bank[0].u_bank_control.entry_data[201]$_DFF_P_/SCD``", 0.1128, 0.0566, -0.0059, +0.0000, +0.0055, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0561, -0.0844, -0.0881
   "``u_result_collector.gen_bank[2].u_bank_control.entry_data[371]$_DFF_P_/SCD``", 0.1202, 0.0704, -0.0096, +0.0000, -0.0046, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0562, -0.1058, -0.1122
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[38]$_DFF_P_/SCD``", 0.1148, 0.0612, -0.0029, +0.0000, -0.0020, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0563, -0.1306, -0.1362
   "``u_result_collector.gen_bank[3].u_bank_control.slot_write_select[1]$_DFFE_PN0P_/SCD``", 0.0768, 0.0604, +0.0004, +0.0000, -0.0043, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0565, -0.1074, -0.1116
   "``u_result_collector.gen_bank[3].u_bank_control.gen_slot[0].data[47]$_DFF_P_/SCD``", 0.1130, 0.0618, -0.0030, +0.0000, -0.0022, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0566, -0.1306, -0.1362
   "``u_result_collector.u_bank1.u_ram/A_DIN[3]``", 0.1118, 0.0603, +0.0130, +0.0000, -0.0166, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0567, -0.1300, -0.1358
   "``u_result_collector.u_bank1.u_ram/A_DIN[2]``", 0.1146, 0.0601, +0.0130, +0.0000, -0.0164, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0568, -0.1300, -0.1358
   "``u_result_collector.u_bank1.u_ram/A_DIN[4]``", 0.1204, 0.0607, +0.0130, +0.0000, -0.0166, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, +0.0000, 0.0571, -0.1300, -0.1358

.. csv-table:: grazer_prach: least and greatest part over the 20 endpoints of each side (ns)
   :header: "Part", "Setup least", "Setup greatest", "Hold least", "Hold greatest"

   Global route to final, +0.2690, +1.1710, -0.0626, -0.0063
   Views, +0.0000, +0.0000, -0.0100, +0.0130
   Liberty, +0.0000, +0.0000, +0.0000, +0.0000
   RC corner, -0.4112, -0.1129, -0.0166, +0.0055
   Extraction, +0.0000, +0.0000, +0.0000, +0.0000
   Mode, +0.0000, +0.0000, +0.0000, +0.0000
   Read order, -0.1476, +0.0000, +0.0000, +0.0000
   Clocks, +0.0000, +0.0000, +0.0000, +0.0000
   OCV, +0.0000, +0.0000, +0.0000, +0.0000
   Checks, +0.0000, +0.0000, +0.0000, +0.0000
   Flow to sign-off, -0.4112, -0.2606, -0.0146, -0.0005

Before extraction
-----------------

The stages up to global routing repair on estimated parasitics, one wire RC
for both corners. The ``Global route`` column shows what that estimate gives
on the same endpoints. We routed ``8_groute.odb`` afresh with the flow's layer
adjustments and timed it like the flow step, so it is not the stage's own
routing. That routing reported +0.051 ns (tile) and +0.094 ns (block), where
the fresh routes give +0.0359 and -0.1795 ns. On the tile, the estimate reads
setup 0.247 to 0.529 ns below the extracted nominal final. Against sign-off's
slow corner it is -0.282 to +0.031 ns, so it roughly covers the slow corner's
extra capacitance on these endpoints. Its hold is 11 to 41 ps above
sign-off's fast corner. That is the side on which it is kind, and the flow's
hold margins (0.05 ns, and 0.1 ns more after the block's antenna diodes) have
to cover it. The block's global-route database precedes two post-route
repair rounds and the 1.2 ECO, so its column compares different netlists:
setup -0.812 to -0.008 ns and hold +17 to +67 ps against sign-off. The clock
tree stage's estimate was not measured.

Not split or not run
--------------------

* Only sign-off's 20 worst endpoints per side and level were split. The
  typical corner and the shift mode were not taken.
* The parts are taken in one order, and a part can depend on the steps before
  it. For example, the read-order part is measured after the RC step. Other
  orders were not tried.
* The views step holds two effects: the single SPEF read reaching the fast
  corner with less load, and the port delays' reference pin chosen over one
  corner rather than two. They were separated by hand on one endpoint only
  (``result_load``), in a scratch session that is not part of the script.
* Derates, uncertainty and pessimism credit have no step of their own,
  because the flow and sign-off set them the same way. The credit changes
  only inside the RC and views steps, as the CRPR columns show.
* The flow scripts were not changed for this split. The flow that release
  1.3 took up is judged in the next section.

After the change: release 1.3
-----------------------------

The final stage now times the layout in a session of its own, with each
corner's SPEF and the constraints read after the parasitics
(``flow/final_timing.tcl``). On the release 1.3 layouts (release run of
commit 517f4eb, 27 December 2026) it reads what sign-off reads:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final report: setup at slow / hold at fast (ns)
     - Sign-off (ns)
   * - Tile
     - +0.269 / +0.046
     - +0.269208 / +0.04567
   * - Block
     - +0.540 / +0.059
     - +0.539904 / +0.059249

The stages before routing still time estimated parasitics, now with the
capacitance scaled per corner and the cuts at the LEF's resistance. In the
same run the estimates read both levels worse for setup than the extraction
that follows, and the block better for hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route, estimated: setup / hold (ns)
     - Extracted after routing, before the post-route repair (ns)
   * - Tile
     - -0.142 / +0.054
     - +0.197 / +0.054
   * - Block
     - +0.068 / +0.080
     - +0.274 / +0.013

That part is not modelled. Its size went into the margins: the tile repairs
to -0.15 ns on the estimates at the tree and at global route
(``runs/tile_recovery_1.3.rst``), the block keeps 0.1 ns of setup at global
route and 0.1 ns of hold after its antenna diodes, and both levels repair on
extracted parasitics after routing (tile 0.25 ns of setup; block 0.05 ns of
setup and hold), where the flow's figures are sign-off's.

The figures above are those of the first 1.3 build (commit 517f4eb). Release
1.3 as built again from commit 0785f0c (tile margins -0.2 ns at global route
and 0.22 ns after routing, shared spare ties, cells sized down at global
route) gave, in its release run of 28 December 2026:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route, estimated: setup / hold (ns)
     - Extracted before the post-route repair (ns)
     - Flow's final report (ns)
     - Sign-off (ns)
   * - Tile
     - -0.200 / +0.054
     - +0.174 / +0.058
     - +0.257 / +0.043
     - +0.256935 / +0.042714
   * - Block
     - +0.095 / +0.080
     - +0.171 / +0.016
     - +0.431 / +0.055
     - +0.43137 / +0.054964

