First synthesis of both levels
==============================

Both levels were synthesized with the flow's own Yosys script (read_slang,
flat, Booth multipliers, ABC with the delay-mapping script at 8,333 ps and the
slow corner's cells). ABC buffers its fanouts itself, and the floorplan stage
removes those buffers again before placement, so the counts below are given
with and without them. Area is the slow corner Liberty's, without the SRAMs and
the tile.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - ABC buffers
     - Cells without them
     - Flops
     - Clock gates
     - Area without buffers (um2)
     - Planned cells
   * - ``prach_tile``
     - 28,681
     - 6,377
     - 22,304
     - 1,523
     - 24
     - 285,843
     - 19,000
   * - ``grazer_prach``
     - 14,152
     - 953
     - 13,199
     - 4,050
     - 58
     - 279,916
     - 12,000

The tile is 17% over its planned size and the block 10% over, both well
inside the bars of twice the plan. An earlier tile RTL gave 26,562 cells
(20,936 without buffers) and 1,179 flops.

The RTL changed again before the first layouts. The lanes grew to 35,624 cells
(27,530 without ABC buffers, 347,009 um2) and 1,921 flops, 45% over the plan,
and the block came to 13,240 cells (12,334 without buffers) and 4,038 flops.
Synthesis reads only the files under ``rtl/`` of each design's file list: the
assertion binds under ``tb/`` name the tile's insides, which a black-boxed
tile does not have.

Scan replacement later swaps every flop for ``sg13g2_sdfrbpq_1``, which adds
about 15 um2 a flop (23,000 um2 in the tile). Flops without a reset keep a tie
cell on ``RESET_B``, so placement and repair add about 1,500 tie cells to the
tile and, with the SRAM wrappers' tied pins, about 1,400 to the block.

The tile's outline was sized from these figures, as the placer first sees the
netlist: 285,843 um2, plus 22,107 um2 for scan flops and 10,567 um2 for tie
cells, at 58% gives a core of 552,000 um2 (see the physical design document,
section Tile). A first outline from the synthesized cells alone, 493,000 um2 of
core, reached 72% with the clock tree and overflowed in global routing.

Lane count
----------

The lane count per tile is 2 or 3, whichever brings the tile nearer its
planned 19,000 cells. The same synthesis script was run on the tile with
``LANES`` set to 3 in a scratch copy of the package (the committed package was
not changed):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells (with ABC buffers)
     - Cell area (um2)
   * - 2
     - 35,624
     - 443,781
   * - 3
     - 84,702
     - 1,198,669

Three lanes are far further from the plan, so ``LANES`` stays at 2, with 35
passes per antenna and segment. The three-lane tile grows by more than the
lane count; we did not look into why, since the choice does not depend on it.

Cells by unit
-------------

The specification's section Size gives the planned size per level with the
cells by unit. Its figures come from two runs on 26 December. The flat totals
are the flow's own synthesis at commit 0c9c5c0 (``make LEVEL=prach_tile synth``
and ``make LEVEL=grazer_prach synth``, one thread each, reports
``synth_stat.rpt``). The cells by unit come from a hierarchical synthesis with
the same settings at commit f914bd4, whose RTL and flow are those of 0c9c5c0
(``python3 scripts/unit_size.py prach_tile`` and ``grazer_prach``, which print
the tables below). ``read_slang`` inlines the hierarchy, so setting
``synth_flatten`` to 0 is not enough, and the script reads with
``--keep-hierarchy`` instead. It moves the tile's own registers and the block's
tile reset flops into modules of their own by their RTL lines, keeps the
feeder's 25 stall and broadcast registers as the flow does, and splits a lane
by the registers that each mapped cell feeds.

ABC buffers are counted here as every ``sg13g2_buf_*`` cell. The floorplan's
``remove_buffers`` was not run, so the count after it may differ by the few
buffers on feedthroughs (2 in the tile, 13 in the block). The flat counts are
unchanged for the tile since the first layouts. The block's own logic is 55
cells above the 15,706 recorded after the collector change.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Cells
     - ABC buffers
     - Cells without them
     - Flops
     - Clock gates
     - Area without buffers (um2)
   * - ``prach_tile``, first layouts
     - 35,624
     - 8,094
     - 27,530
     - 1,921
     -
     - 347,009
   * - ``prach_tile``, flat, 0c9c5c0
     - 35,624
     - 8,094
     - 27,530
     - 1,921
     - 26
     - 346,882
   * - ``prach_tile``, by unit, f914bd4
     - 29,669
     - 1,825
     - 27,844
     - 1,921
     - 26
     - 345,532
   * - ``grazer_prach``, after the collector change
     - 15,706
     -
     -
     -
     -
     -
   * - ``grazer_prach``, flat, 0c9c5c0
     - 15,761
     - 896
     - 14,865
     - 5,296
     - 72
     - 343,794
   * - ``grazer_prach``, by unit, f914bd4
     - 16,041
     - 675
     - 15,366
     - 5,336
     - 72
     - 349,173

The area of the flat tile without buffers is 127 um2 below the first layouts'
figure from the same cell counts. We did not look into the difference. The
hierarchical block has 40 more flops than the flat one. The flat run can merge
equal registers and propagate constants across the units' edges, which is the
likely cause, but we did not compare the two flop by flop.

The tables as ``scripts/unit_size.py`` prints them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - ABC buffers
     - Cells without them
     - Flops
     - Clock gates
     - Area (um2)
     - Area without buffers (um2)
   * - Lane 0
     - 14,422
     - 872
     - 13,550
     - 912
     - 11
     - 179,135
     - 167,590
   * - Lane 1
     - 14,411
     - 895
     - 13,516
     - 912
     - 11
     - 179,661
     - 167,392
   * - Broadcast input register
     - 38
     - 0
     - 38
     - 27
     - 2
     - 1,448
     - 1,448
   * - Seed input register
     - 38
     - 0
     - 38
     - 33
     - 1
     - 1,698
     - 1,698
   * - Result serializer
     - 752
     - 56
     - 696
     - 37
     - 1
     - 8,437
     - 7,361
   * - Rest of the tile's own logic
     - 8
     - 2
     - 6
     - 0
     - 0
     - 58
     - 44
   * - Sum
     - 29,669
     - 1,825
     - 27,844
     - 1,921
     - 26
     - 370,437
     - 345,532

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - ABC buffers
     - Cells without them
     - Flops
     - Clock gates
     - Area (um2)
     - Area without buffers (um2)
   * - Stage flags, clock gates and their enables
     - 52
     - 2
     - 50
     - 13
     - 11
     - 1,168
     - 1,154
   * - Seed shadows and active step
     - 155
     - 4
     - 151
     - 115
     - 0
     - 5,971
     - 5,942
   * - Operand registers and twiddle select
     - 141
     - 9
     - 132
     - 52
     - 0
     - 3,193
     - 3,128
   * - Sample products, partial (eight half multipliers)
     - 4,219
     - 200
     - 4,019
     - 140
     - 0
     - 50,179
     - 47,514
   * - Twiddle recursion (eight half multipliers, sum, rounding)
     - 7,264
     - 391
     - 6,873
     - 172
     - 0
     - 76,835
     - 71,399
   * - Sample products, rounded sums of the halves
     - 522
     - 12
     - 510
     - 80
     - 0
     - 8,266
     - 8,179
   * - Terms of bins +r and -r
     - 524
     - 18
     - 506
     - 84
     - 0
     - 8,188
     - 8,058
   * - Accumulators
     - 1,242
     - 81
     - 1,161
     - 128
     - 0
     - 16,349
     - 15,742
   * - Result shadow
     - 128
     - 0
     - 128
     - 128
     - 0
     - 6,271
     - 6,271
   * - Shared by several parts
     - 175
     - 155
     - 20
     - 0
     - 0
     - 2,713
     - 203
   * - Lane 0
     - 14,422
     - 872
     - 13,550
     - 912
     - 11
     - 179,135
     - 167,590

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - ABC buffers
     - Cells without them
     - Flops
     - Clock gates
     - Area (um2)
     - Area without buffers (um2)
   * - SRAM wrappers (standard cells)
     - 17
     - 0
     - 17
     - 0
     - 0
     - 123
     - 123
   * - Resets
     - 20
     - 0
     - 20
     - 5
     - 0
     - 386
     - 386
   * - Feeder
     - 918
     - 28
     - 890
     - 310
     - 7
     - 20,748
     - 20,343
   * - Sample writer
     - 315
     - 13
     - 302
     - 94
     - 1
     - 6,563
     - 6,439
   * - Seed generator
     - 831
     - 23
     - 808
     - 339
     - 8
     - 21,308
     - 20,892
   * - Result collector with its banks' control
     - 10,902
     - 462
     - 10,440
     - 3,506
     - 40
     - 235,835
     - 231,680
   * - Bin output
     - 1,671
     - 96
     - 1,575
     - 636
     - 7
     - 40,363
     - 39,535
   * - Ring control and station
     - 1,353
     - 40
     - 1,313
     - 446
     - 9
     - 30,226
     - 29,765
   * - Rest of the block's own logic
     - 14
     - 13
     - 1
     - 0
     - 0
     - 102
     - 7
   * - Sum
     - 16,041
     - 675
     - 15,366
     - 5,336
     - 72
     - 355,654
     - 349,173

The block's six SRAMs and six tiles are not counted.
