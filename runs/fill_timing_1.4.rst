Timing with metal fill on the release 1.3 layouts
=================================================

Metal fill is now drawn into each level's GDS only (``flow/gds_fill.py``).
Sign-off extracts the routed database, which holds none of it. This record
measures what the fill adds to the worst paths of both levels, setup at the
slow corner and hold at the fast corner, in the functional and the shift
mode. It is a measurement and passes no judgement of its own. It was first
run on the fill of a trial run of 28 December, drawn on the release 1.3
layouts, and then repeated on the fill that sign-off judged (section On the
final fill, at the end). The detailed figures below are the trial's.

Method
------

``scripts/fill_rects.py`` reads a level's filled GDS and writes the fill of
its top cell (datatype 22 on Metal1 to Metal5 and TopMetal1) as rectangles,
one line each, with the LEF layer name and the corners in nanometres. Fill
squares that wires cut into polygons are split into rectangles. The script
stops on a missing file, a wrong top cell or a GDS without metal fill. The
rectangles' areas add up to the fill areas in the fill run's reports, layer
by layer, at both levels.

``scripts/fill_timing.tcl`` then runs one session per step. Two extraction
sessions read the level's views and ``12_final.odb`` as ``flow/extract.tcl``
does and extract with the same rules file and process corner. One of them
first adds every rectangle as a ``dbSBox`` of a new special ground net,
``FILL_GROUND``. Both write the SPEF and its slow and fast copies with
``write_corner_spefs``, so the copies carry sign-off's scaling of 1.12 and
0.88. Each also writes the capacitance of every signal and clock net,
coupling included. A third step sums both and stops with an error if the fill
adds nothing, since that would mean the extractor did not see it.

The timing sessions read the kit's cell Liberty and the SRAMs' views at the
corner (at the block also the tile's Liberty), link ``12_final.v``, read the
corner's SPEF, source the mode's SDC with sign-off's variables, propagate
the clocks and read the SPEF again. On-chip variation and the recovery,
removal and gated clock checks are on, as in the last step of the record
"Flow and sign-off timing, endpoint by endpoint" (section Settings
compared). Each session writes the worst slack of every endpoint, and the
last step sets the two extractions side by side. The baseline SPEFs equal the
final stage's SPEFs byte for byte apart from the date line. The baseline
slacks equal sign-off's worst slacks in all six decimals that sign-off
writes, at both levels, both corners and both modes.

The figures come from these two runs on 28 December, in the working tree at
commit 9ba40f7, which holds the GDS fill stage, these two scripts and the
make target uncommitted::

    make fill-timing LEVEL=prach_tile GDS=...
    make fill-timing LEVEL=grazer_prach GDS=...

``GDS`` named the tile's and then the block's GDS of the fill of the trial
run of 28 December. Each tool run had four threads and two ran side by side.
The tile took 2 min 45 s and the block 6 min 50 s. The results are in
``build/fill_timing/LEVEL``, chiefly ``fill_timing.txt`` and
``capacitance.txt``.

Results
-------

The tile's fill gives 134,568 rectangles (117,038 shapes) and the block's
1,656,766 (1,593,440 shapes). The tile's fill adds 11,025 fF to the
188,166 fF of its 33,134 nets (+5.9%), and 613.5 fF to its 680 clock nets
(+6.6%). The block's adds 57,169 fF to 405,254 fF over 30,456 nets
(+14.1%), and 5,294 fF to its 2,132 clock nets (+12.4%). On the tile the
largest gain is 34.8 fF on ``net1869`` (138.7 to 173.5 fF). At the block the
ten largest are these::

      baseline       fill     added       %  net
        539.57     744.42   +204.86  +38.0%  net5737
        463.61     664.52   +200.91  +43.3%  net5736
        347.23     534.95   +187.72  +54.1%  net5739
        209.86     369.79   +159.93  +76.2%  net5728
        201.55     338.33   +136.79  +67.9%  _06185_
        298.21     422.40   +124.19  +41.6%  net5729
        157.38     275.95   +118.56  +75.3%  net12
        175.63     290.71   +115.08  +65.5%  net11
        120.60     229.89   +109.28  +90.6%  net6223
        369.43     474.71   +105.29  +28.5%  net5732

The block's clock nets gain most on ``clk_ring`` (151.5 to 231.6 fF) and
``clk_core_trunk_7`` (97.8 to 160.6 fF), the tile's on
``clknet_5_14__leaf_clk_core`` (36.2 to 41.7 fF).

Worst slack in ns. The baseline column is also sign-off's figure. The last
column is the largest loss at any single endpoint.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Baseline
     - With fill
     - Change
     - Largest loss
   * - prach_tile
     - func
     - setup, slow
     - +0.257
     - +0.156
     - -0.101
     - -0.301
   * - prach_tile
     - func
     - hold, fast
     - +0.043
     - +0.045
     - +0.002
     - -0.005
   * - grazer_prach
     - func
     - setup, slow
     - +0.431
     - +0.121
     - -0.310
     - -0.653
   * - grazer_prach
     - func
     - hold, fast
     - +0.055
     - +0.059
     - +0.004
     - -0.039
   * - prach_tile
     - shift
     - setup, slow
     - +22.173
     - +22.131
     - -0.042
     - -0.301
   * - prach_tile
     - shift
     - hold, fast
     - +0.043
     - +0.045
     - +0.002
     - -0.005
   * - grazer_prach
     - shift
     - setup, slow
     - +7.091
     - +7.049
     - -0.042
     - -1.345
   * - grazer_prach
     - shift
     - hold, fast
     - +0.055
     - +0.059
     - +0.004
     - -0.039

Sign-off's slacks cover the fill at both levels as measured here, since no
endpoint fails with it. The margin is thin at the block, whose fill takes
0.310 ns of its 0.431 ns of setup slack. The worst endpoint stays the same
(``u_result_collector.gen_bank[0].u_bank_control.operand_data[8]``). Its
data arrives 0.510 ns later, of which 0.163 ns is the launch clock, and its
required time moves 0.200 ns later. The largest step is one
``sg13g2_nand3_1`` driving a long net, 0.112 ns slower, whose slew was
already 2.1 ns::

    baseline  1  0.156  2.101  1.773  10.474 v _16127_/Y (sg13g2_nand3_1)
                                      10.524   data arrival time
                                      10.955   data required time
                                       0.431   slack (MET)
    fill      1  0.166  2.241  1.885  10.981 v _16127_/Y (sg13g2_nand3_1)
                                      11.034   data arrival time
                                      11.155   data required time
                                       0.121   slack (MET)

The largest single loss in the functional mode is 0.653 ns at the block, at
``seed_data[56]$_DFF_P_/D`` (+2.258 to +1.605 ns). At the tile it is
0.301 ns at ``res_data[29]$_DFFE_PN0P_/D`` (+2.262 to +1.961 ns). In shift
the block loses 1.345 ns on a recovery check with 22.4 ns to spare. Hold
barely moves, and mostly upward, since the data paths slow as well. It rises
by more than 0.5 ps at 3,562 of the tile's 4,197 endpoints and at 9,292 of
the block's 12,252. The largest hold loss is 5 ps at the tile and 39 ps at
the block, at endpoints with 0.222 and 0.361 ns of slack.

What the method leaves out
--------------------------

The fill is modelled as grounded metal, while it floats. OpenRCX folds a
wire's coupling to a ground net whole into the wire's capacitance, and no
``FILL_GROUND`` node appears in the SPEF. Floating fill passes on only part
of that coupling, so each wire's added capacitance here is an upper bound.
The setup losses should therefore be larger than the real fill's, which holds
where the data slows more than the capture clock, as at the worst endpoints.
It was not shown for every endpoint. Floating fill also couples neighbouring
signal wires more strongly to each other, which matters for crosstalk. No
crosstalk analysis was run, and the timer grounds all coupling.

OpenRCX does count fill on other layers than the wire's. The kit's rules
hold tables for a wire under every higher layer. Metal3 fill alone, added to
the tile, raised 4,774 of the 8,708 nets that have wires only on Metal1 and
Metal2, by 221 fF in all. The rules describe only the seven metal layers over
the substrate, so Activ and GatPoly fill has no place in this extraction and
is not written. The block's trial fill has 11,630 Activ and 1,643 GatPoly
shapes, the tile's none.

Each level's extraction sees only its own fill. The block lays TopMetal1 fill
over the tiles. Taken from the block's GDS over ``u_tile5`` (5,580
rectangles, in the tile's coordinates) and added to the tile's own fill, it
raised the tile's nets by a further 402 fF. The tile's setup then read
+0.150 ns in place of +0.156, and its hold stayed at +0.045 ns. That run
used the extraction and timing steps by hand, on a rectangle file put
together for it, and the other five tiles were not measured. The block's
extraction sees neither wires nor fill inside the tiles and SRAMs, whose
abstracts are all it reads, as at sign-off. The block also times the tiles
through their Liberty views, which were written without fill.

What failed and what was not run
--------------------------------

The capacitance check was shown to fail. On the tile, an empty rectangle file
and the tile's rectangles moved 10 mm off the die each gave equal totals,
and the step stopped (``build/fill_timing/empty_rects`` and
``build/fill_timing/shifted_rects``)::

    signal and clock nets: 33134, 188166.2 fF without fill, 188166.2 fF with it, +0.0 fF (+0.00%)
    FAIL fill_timing prach_tile: the fill adds 0.0000 fF in all: the extraction did not see it

``fill_rects.py`` was seen to fail on a missing file, on the tile's GDS read
as ``grazer_prach``, and on the unfilled ``12_final.gds``. Nothing else
failed. Sign-off was not run, and no flow stage was rebuilt. The final fill
has not been measured.

On the final fill
-----------------

The final fill differs from the trial's in three ways: pieces with a
diagonal neck or closer than the fill spacing to another are dropped, the
tile's metals stay inside its LEF's obstructions (279 squares a layer fewer
along its south edge), and the Activ fill reaches up to the cells. ``make
fill-timing LEVEL=prach_tile`` (17:56 UTC) and ``make fill-timing
LEVEL=grazer_prach`` (18:43 to 18:48 UTC) ran on ``build/LEVEL/13_fill.gds``
as the fill stage wrote it from commit cf5ee55's script, the tile from
132,934 rectangles and the block from 1,656,391. The tile's fill adds
11,016.8 fF (+5.85%, clock nets +613.4 fF) and the block's 57,159.4 fF
(+14.10%, clock nets +5,292.1 fF). Worst slack in ns, from
``fill_timing.txt``::

    level         mode   check  corner  without   with fill  change  largest loss
    prach_tile    func   setup  slow     +0.257    +0.156   -0.101     -0.301
    prach_tile    func   hold   fast     +0.043    +0.045   +0.002     -0.005
    prach_tile    shift  setup  slow    +22.173   +22.131   -0.042     -0.301
    grazer_prach  func   setup  slow     +0.431    +0.122   -0.310     -0.653
    grazer_prach  func   hold   fast     +0.055    +0.059   +0.004     -0.039
    grazer_prach  shift  setup  slow     +7.091    +7.049   -0.042     -1.345

The figures equal the trial's but for the block's setup, 1 ps better. Both
levels keep positive slack with the fill at both corners, so sign-off's
slacks cover it, with 0.122 ns left at the block as the tightest figure.
