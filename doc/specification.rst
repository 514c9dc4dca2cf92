Grazer-PRACH specification
==========================

Grazer-PRACH is the PRACH front end of a 2T2R small-cell radio unit. It takes
the CP-stripped long preamble of two antennas, 1,024 samples each, and computes
the 839 bins from -419 to +419 of a 1,024-point DFT for each antenna. The
decimator has already shifted the samples so that these are the bins of
interest. Ports, registers and the order of events are in the interface
document; this one gives the function, the arithmetic and the implementation
plan that the verification and the flow are built on.

We compute every bin directly, as the sum of sample times twiddle, in 16
segments of 64 samples. Twelve lanes work on the same sample at once. A lane
handles one rotation r and gives both bin +r and its mirror -r from the same
four real products. The partial sums stay in SRAM between segments, and the
finished bins leave on a valid/ready port.

Work schedule
-------------

Rotation r runs from 0 to 419. Rotation 0 has no mirror, so 420 rotations give
839 bins. With ``LANES`` lanes per tile and six tiles there are L = 6 x
``LANES`` global lanes; global lane g = ``LANES`` x tile + lane. In pass p lane g
works on r = L p + g, and a pass with r > 419 leaves that lane's results unused.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Global lanes
     - Passes per antenna and segment
     - Cycles per segment of both antennas
   * - 2
     - 12
     - 35
     - 2 x 35 x 64 = 4,480
   * - 3
     - 18
     - 24
     - 2 x 24 x 64 = 3,072

``LANES`` is a localparam of the RTL package, set once after the first
synthesis, and never overridden. The feeder works in jobs of one segment s of
one antenna a. A job reads and broadcasts the 64 samples m = 0 to 63 of (s, a)
once for each pass p = 0 to P-1, one sample per cycle. Each antenna's jobs run
in segment order, and the two antennas' jobs in the order in which their slots
fill, with antenna 0 at most two jobs and antenna 1 at most one job ahead of
the other. With the antennas in step the jobs go segment by segment, antenna 0
then antenna 1.

The seed generator prepares a pass's seeds during the pass before, so the
feeder chooses the next job at the first read of the second-to-last pass of
the running one. A job whose slot is full goes first. Otherwise the slot that
holds more samples is expected to fill first, and of two slots with equal
counts the one whose antenna did not store the last sample, since that antenna
is the further ahead on its grid. With both slots full, or both empty, antenna
0 goes after antenna 1 unless it is two jobs ahead. Once the last pass's seeds
are ready, the generator reads the other candidate's first seeds into a
standby store (see Seeds), and then the chosen job's first seeds during the
last pass. Both are in place about six cycles before the running job ends.
The feeder then waits for the chosen job and switches to the other one only
when that one's slot is full and the chosen one's is not, so whichever slot
fills first goes at once with its seeds in place, even where both fill within
a sample of each other and the beats of the two antennas swap order. A drop
that ends the running job moves the feeder to the other antenna. The seeds
are made again (42 cycles) only after a table write, or when a drop leads to
a segment that neither the prepared nor the standby seeds are for.
Passes and jobs run back to back,
so a segment of both antennas takes 4,480 cycles plus stalls, a cycle for
each job that the feeder switches to, and the pipeline fill, against a budget of 4,600 and an arrival time of 6,000 cycles (64
samples at 1.28 Msps and 120 MHz).

The order of the jobs follows the deadlines of the slots. Each antenna has two
slots, so its segment s must be read before its segment s + 2 starts to
arrive, about 6,100 cycles after segment s is complete. When antenna 1 leads,
its jobs go first, and when antenna 0 leads by more than a segment its job of
segment s + 1 goes before antenna 1's job of segment s. A feeder that always
took antenna 0 first would leave only about 66 cycles of margin at a lead of 16
by antenna 1 or 80 by antenna 0, which one stall a pass uses up. The limits on
how far one antenna may run ahead keep a preamble that only one antenna has
begun from being paired with the other antenna's next one.

Arithmetic
----------

All values are two's complement integers. rnd_k(v) = floor((v + 2^(k-1)) / 2^k)
is rounding half-up by k bits, and sat(v) clips v to -8192 .. 8191.

Twiddles
^^^^^^^^

W^e stands for exp(-j 2 pi e / 1024). Its 14-bit form T(e) = (Tr, Ti) is built
from the quarter-wave table. With q = e div 256 (mod 4) and i = e mod 256, and
C, S the table fields (interface, Registers):

.. list-table::
   :header-rows: 1

   * - q
     - Tr
     - Ti
   * - 0
     - C(i)
     - -S(i)
   * - 1
     - -S(i)
     - -C(i)
   * - 2
     - -C(i)
     - S(i)
   * - 3
     - S(i)
     - C(i)

so T(e) is within one LSB of 8192 W^e in each part, with +1.0 saturated to
8191. Because C and S are never negative and at most 8191, T(e) always lies in
-8191 .. 8191.

Each lane runs two recursions, one for even m and one for odd m. For rotation r
in segment s they start from the seeds E = T(64 s r mod 1024) and
O = T((64 s + 1) r mod 1024), and both step by K = T(2 r mod 1024). The lane's
twiddle for sample m is t(0) = E, t(1) = O, and for m >= 2:

* quarter-turn lanes (r = 0, 128, 256, 384, where 2r mod 256 = 0): the step is
  an exact multiplication by (-j)^q with q = 2r div 256, so
  t(m) = t(m-2) turned q times, where one turn maps (x, y) to (y, -x);
* every other lane: with t(m-2) = (x, y) and K = (u, v),
  t(m) = (sat(rnd_13(x u - y v)), sat(rnd_13(x v + y u))).

The saturation matters. At r = 64 the even recursion reaches -8193 by m = 8,
which would wrap to +8191 in 14 bits without it.

Products and sums
^^^^^^^^^^^^^^^^^

For sample (I, Q) and twiddle t(m) = (c, d) the lane forms four products, each
rounded half-up from 26 to 20 bits:

  A = rnd_6(I c), B = rnd_6(Q d), D = rnd_6(I d), G = rnd_6(Q c).

It adds (A - B, D + G) to bin +r and (A + B, G - D) to bin -r. These are
x t and x conj(t), so the mirror needs no products of its own. The four sums
are 32 bits wide and start from the first product of each pass.

Over a preamble the bin value is the sum over the 16 segments of the lane's
pass sums, taken modulo 2^32 per component:

  X(+r) = sum over s, m of (A - B, D + G),  X(-r) = sum over s, m of (A + B, G - D).

The largest product is 2^18 after rounding, so no sum of 1,024 samples
overflows 32 bits. The output scale is 128 times the plain DFT: a full-scale
tone of amplitude 2047 gives a bin of about 2.68 x 10^8.

Accuracy
^^^^^^^^

Against a double-precision DFT scaled the same way, the error of every bin
stays below -55 dB of a full-scale bin (amplitude 2047 x 1024 x 128). The
reference model's own test checks this over all 839 bins per antenna, with
full-scale tones at every rotation (0, 128, 256 and 384 included) and random
and worst-case inputs.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - Sample writer
     - top
     - Registers ``smp_*``, tracks each antenna's preamble and which preamble each slot holds, writes the sample buffer, detects overrun and misplaced starts, and holds the overrun flag
   * - Sample buffer
     - top
     - Two-port 256 x 32 SRAM, address {antenna, slot, m}; port A writes, port B reads
   * - Feeder
     - top
     - Orders the jobs of both antennas, sequences their passes, reads one sample per cycle, broadcasts it with ``bc_first`` and ``bc_last``, owns the global stall
   * - Seed generator
     - top
     - Reads the table for each lane's even seed, odd seed and step, maps the quadrant, and sends the words one pass ahead on each tile's seed bus
   * - Twiddle table
     - top
     - Single-port 256 x 32 SRAM of C and S, loaded over the ring
   * - Lane
     - tile
     - Twiddle recursions, four products, four accumulators, result shadow
   * - Tile shell
     - tile
     - Input registers, stall to the clock gates, result serializer
   * - Result collector
     - top
     - Pairs result words into bank words, queues them by bank, read-add-write into the banks
   * - Partial-sum banks
     - top
     - Four single-port 512 x 64 SRAMs, ``[63:32]`` real, ``[31:0]`` imaginary
   * - Output
     - top
     - Reads finished bins from the banks and sends them through a two-entry skid buffer
   * - Ring station
     - top
     - Frame handling and registers on ``clk_ring``, and the crossings to ``clk_core``

Sample path
^^^^^^^^^^^

The path from the sample buffer's read edge to the multiplier operands is five
cycles, which is the limit, so no stage can be added or moved:

1. the read edge of the sample buffer (port B);
2. the capture register at the buffer's output pins, with no logic in front;
3. the feeder's broadcast register, one copy per tile, beside the tile's ports;
4. the tile's input register;
5. the lane's operand register, which also holds the twiddle.

``bc_first`` and ``bc_last`` travel alongside with the same alignment. After
the operands come the products, the sums and differences, and the
accumulators, all stalled with the rest of the lane.

Global stall
^^^^^^^^^^^^

The feeder registers one stall bit (one copy per tile and one for its own use,
all with the same input). It is set when

* some bank's queue in the result collector still holds results 48 cycles
  after a pass's results began to arrive. Each queue holds exactly one pass,
  and the next pass's results come at the earliest 62 cycles after the last,
  so a stall raised then freezes the lanes before they could meet a busy queue.
  In normal traffic a queue drains in about 30 cycles, so this never fires
  unless the output keeps a bank port busy,
* the pass whose first sample would be read next would write a bank word of an
  antenna whose earlier bins the output has not yet sent. The feeder does not
  start that pass, and raises the stall only after eight more unstalled
  cycles, once the last sample read has been summed in the lanes. The output
  may be waiting for the results of the pass before (the last segment of the
  other antenna, which it must send first), and an earlier stall would hold
  them in the lanes for good, or
* ``STALL_TEST`` asks for it.

The registered stall acts in the following cycle on every lane register, the
tiles' broadcast input registers and the feeder's own pipeline, with no
register in between. Inside the tile it drives clock-gate enables, so its load
is a few dozen gates per tile. While the stall is high the feeder holds its read
address and drives the sample buffer's ``B_REN`` low, so that ``B_DOUT`` keeps
the word in flight. Reading the held address again would return the next word
and lose one sample. The read enable register is loaded from the same decision
as the stall register, so that within a pass it is low in exactly the stall
cycles. None of the three waits on results that the stall holds. A queue
drains into its bank, whose port the output takes only for words that are
final, the output's wait is raised only with no pass in the lanes, and a
``STALL_TEST`` stall ends by itself.

The seed generator, the seed buses, the lanes' seed and result shadows, the
result serializer, the collector, the banks and the output are never stalled.

Seeds
^^^^^

Each tile has its own seed bus. For each pass the generator reads the table
three times per global lane, for E, O and K (36 reads with 12 lanes), and sends
each tile its lanes' words. For r = 0, 128, 256 and 384 the step is sent as a
quarter-turn step with q = 0, 1, 2 or 3. The generator starts on a pass's seeds
only after the previous pass's first sample has been in the lanes' operand
registers for two unstalled cycles, and the feeder starts a pass only once its
seeds have reached the lanes. A stall therefore can neither drop a seed nor
overwrite one still needed.

In the second-to-last pass of a job, once that pass's first read is made
and the last pass's seeds are in the shadows, the generator reads the other candidate job's first E and O words
into a standby store beside each tile's seed bus (24 words, 29 cycles). The
reads may run on into the last pass, whose seeds for the next job then wait
for them. K does not depend on the segment in a first
pass, so the shadows already hold the right steps. When the feeder switches to
that job, the generator sends each tile its standby words in four cycles, E of
both lanes and then O, and the feeder reads the pass's first sample in the
cycle after the switch. E reaches the shadows two cycles and O one cycle before
the lanes take it. A table write or a restart ends the standby reads at once,
and a table write or a swap empties the store.

Bank map
^^^^^^^^

Result (antenna a, rotation r, mirror x) goes to bank r mod 4 at address
256 a + 2 (r div 4) + x, where x is 0 for +r and 1 for -r. The highest
address is 256 + 2 x 104 + 1 = 465 for r = 419. With 12 lanes a pass puts six
results into each bank; with 18 lanes up to ten. In segment 0 the result is
written, and later segments add to the word. After segment 15 of an antenna its
words are final. The collector hands them to the output once both antennas
have stored sample 1023 of the preamble, and drops them if the preamble is
discarded before that. The output reads them in pass order, antenna 0's before
antenna 1's.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
     - Domain
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - 0.25 / 0.05 ns
     - Everything but the ring station
   * - ``clk_ring``
     - 40 ns
     - 40 ns
     - 1.0 / 0.05 ns
     - Ring station

In ``shift`` both clocks run at 25 MHz, ``scan_en`` and ``scan_mode`` are 1,
every clock gate passes the clock through its test enable, and every reset
comes straight from its port. The 13 chains each stay in one clock domain, so
no lockup latch is needed.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

Every crossing is a four-phase request and acknowledge handshake through
two-flop synchronizers, with the payload held in registers on the sending side
from before the request rises until the acknowledge is seen. Payload registers
have no reset, so a reset of the sending side never changes a payload that the
other side may be reading.

* Configuration (``CTRL``, ``STALL_TEST``), ring to core. The ring starts a
  transfer after a write of either register, after its own reset, and when the
  core asks for one. The core asks, on a synchronized request line of its own,
  after every core reset, and holds its copies at 0 until the transfer arrives.
* Table access (write, address, data), ring to core, with the read data coming
  back held in a core register until the request falls.
* Status (``STATUS`` core fields, ``SEG_MAX`` with its overrun flag, 41
  bits since release 1.2), core to ring, repeated continuously.

Each step is idempotent, so a reset of one side in the middle of a transfer
leads at worst to the same table write or configuration being applied twice.

Size
----

The tile was planned at 19,000 cells and the block's own logic at 12,000, and
each level may grow to twice its planned size. At ``LANES`` = 2 the tile comes
to 27,530 cells and the block's own logic to 14,865, counted without the
buffers that ABC adds (the flow removes them before placement). Both levels are
inside their bars, but the tile is 45% over its plan. These totals come from
the flow's flat synthesis (``make LEVEL=prach_tile synth`` and
``make LEVEL=grazer_prach synth``) of commit 0c9c5c0, with areas from the slow
corner's Liberty. The block's row leaves out the six tiles and the six SRAMs.
The RTL of release 1.2 adds three flops and some read logic to the block. Its
synthesis has 15,828 cells (sign-off's ``size`` check, against 15,751 for
release 1.1), but the block's layout keeps release 1.1's cells and makes the
change in 16 of its spare cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells
     - ABC buffers
     - Cells without them
     - Over the plan
     - Flops
     - Clock gates
     - Area without buffers (um2)
   * - ``prach_tile``
     - 19,000
     - 35,624
     - 8,094
     - 27,530
     - 45%
     - 1,921
     - 26
     - 346,882
   * - ``grazer_prach``, own logic
     - 12,000
     - 15,761
     - 896
     - 14,865
     - 24%
     - 5,296
     - 72
     - 343,794

The cells by unit come from a hierarchical synthesis with the same settings
(``python3 scripts/unit_size.py LEVEL``, commit f914bd4). There ABC sees each
unit alone, so it adds far fewer buffers (1,825 in the tile against 8,094) and
cannot optimize across the units' edges. Without buffers its sums are 1% above
the flat count in the tile and 3% above it in the block.

.. list-table::
   :header-rows: 1

   * - Tile unit
     - Cells
     - Without ABC buffers
     - Flops
     - Clock gates
     - Area without buffers (um2)
   * - Lane 0
     - 14,422
     - 13,550
     - 912
     - 11
     - 167,590
   * - Lane 1
     - 14,411
     - 13,516
     - 912
     - 11
     - 167,392
   * - Broadcast input register
     - 38
     - 38
     - 27
     - 2
     - 1,448
   * - Seed input register
     - 38
     - 38
     - 33
     - 1
     - 1,698
   * - Result serializer
     - 752
     - 696
     - 37
     - 1
     - 7,361
   * - Rest of the tile's own logic
     - 8
     - 6
     - 0
     - 0
     - 44
   * - Tile
     - 29,669
     - 27,844
     - 1,921
     - 26
     - 345,532

The tile exceeds its estimate in the lanes alone. The two lanes hold 27,066 of
its 27,844 cells, and the input registers and the serializer add only 778. A
lane is mostly multiplier. The table below splits lane 0 by the registers that
each cell feeds, with every flop counted in its own register.

.. list-table::
   :header-rows: 1

   * - Part of lane 0
     - Cells
     - Without ABC buffers
     - Flops
     - Area without buffers (um2)
   * - Twiddle recursion (eight half multipliers, sum, rounding)
     - 7,264
     - 6,873
     - 172
     - 71,399
   * - Sample products (eight half multipliers)
     - 4,219
     - 4,019
     - 140
     - 47,514
   * - Sample products, rounded sums of the halves
     - 522
     - 510
     - 80
     - 8,179
   * - Accumulators
     - 1,242
     - 1,161
     - 128
     - 15,742
   * - Terms of bins +r and -r
     - 524
     - 506
     - 84
     - 8,058
   * - Seed shadows and active step
     - 155
     - 151
     - 115
     - 5,942
   * - Operand registers and twiddle select
     - 141
     - 132
     - 52
     - 3,128
   * - Result shadow
     - 128
     - 128
     - 128
     - 6,271
   * - Stage flags, clock gates and their enables
     - 52
     - 50
     - 13
     - 1,154
   * - Shared by several parts
     - 175
     - 20
     - 0
     - 203
   * - Lane 0
     - 14,422
     - 13,550
     - 912
     - 167,590

The twiddle recursion is about half of the lane. Its complex multiplier forms
the 14-bit twiddle times the 15-bit step as four products, each split in two
halves like the sample's, but its halves are wider (7 and 9 bits of step
against 6 and 7 bits of sample), and the sum of the halves is rounded and
saturated in the same cycle. The multipliers and the sums of their halves make
up about 11,400 of the lane's 13,550 cells, so two lanes alone need some 22,800
cells before the accumulators and the other registers.

.. list-table::
   :header-rows: 1

   * - Block unit
     - Cells
     - Without ABC buffers
     - Flops
     - Clock gates
     - Area without buffers (um2)
   * - Sample writer
     - 315
     - 302
     - 94
     - 1
     - 6,439
   * - Feeder
     - 918
     - 890
     - 310
     - 7
     - 20,343
   * - Seed generator
     - 831
     - 808
     - 339
     - 8
     - 20,892
   * - Result collector with its banks' control
     - 10,902
     - 10,440
     - 3,506
     - 40
     - 231,680
   * - Bin output
     - 1,671
     - 1,575
     - 636
     - 7
     - 39,535
   * - Ring control and station
     - 1,353
     - 1,313
     - 446
     - 9
     - 29,765
   * - Resets
     - 20
     - 20
     - 5
     - 0
     - 386
   * - SRAM wrappers
     - 17
     - 17
     - 0
     - 0
     - 123
   * - Rest of the block's own logic
     - 14
     - 1
     - 0
     - 0
     - 7
   * - Block's own logic
     - 16,041
     - 15,366
     - 5,336
     - 72
     - 349,173

The result collector holds two thirds of the block's own cells. Most of its
flops are the bank queues (six 64-bit entries per bank, 1,536 flops) and the
read-add-write pipelines of the four banks. The feeder's count includes its
stall and the per-tile copies of the stall and broadcast control (25 flops),
which the flow keeps apart. The six tile reset flops have the same input and
are merged into one in this count, so the resets come to five flops with the
two synchronizers. The flow keeps all six apart as well, one beside each tile,
and its synthesis script stops unless the 31 kept flops are there.
