Grazer-PRACH interface
======================

This document gives what is seen at the ports of ``grazer_prach`` and of its tile
``prach_tile``, and at the control registers. It is written to verify from.
Every clock edge named here is a rising edge.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120 MHz (8.333 ns) in ``func``, 25 MHz in ``shift``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - A sample is present on ``smp_data`` in this cycle
   * - ``smp_data``
     - in
     - 26
     - ``clk_core``
     - ``[11:0]`` I, ``[23:12]`` Q (two's complement), ``[24]`` antenna, ``[25]`` start of preamble
   * - ``bin_valid``
     - out
     - 1
     - ``clk_core``
     - A bin is offered
   * - ``bin_ready``
     - in
     - 1
     - ``clk_core``
     - The framer takes the bin offered in this cycle
   * - ``bin_data``
     - out
     - 64
     - ``clk_core``
     - ``[63:32]`` real part, ``[31:0]`` imaginary part, two's complement
   * - ``bin_index``
     - out
     - 10
     - ``clk_core``
     - Bin number k as 10-bit two's complement (k = -419 to +419), which equals the grid index k mod 1024
   * - ``bin_antenna``
     - out
     - 1
     - ``clk_core``
     - Antenna of the bin
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - A ring byte is present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - Ring byte from the previous station
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - A ring byte is present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - Ring byte to the next station
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: resets come straight from the reset ports; 0 in ``func``
   * - ``scan_in``
     - in
     - 13
     -
     - Chain inputs: 0 to 11 on ``clk_core``, chain k entering tile k div 2 at its chain k mod 2 (in the RTL too); 12 on ``clk_ring``
   * - ``scan_out``
     - out
     - 13
     -
     - Chain outputs; tied low in the RTL and connected when the chains are stitched

Sample port
-----------

The decimator sends one sample per ``smp_valid`` cycle, with no back-pressure.
The two antennas are interleaved, each at 1.28 Msps, so a beat arrives on
average every 46.9 ``clk_core`` cycles and each antenna's samples keep a grid
of one every 93.75 cycles. Beats may also come on consecutive cycles, since the
port register takes a sample in every cycle. The decimator may pause between
the samples of a preamble, and preambles may follow one another with no gap,
so an antenna's next start flag may come in its first beat after its sample
1023. The flag ``smp_data[25]`` marks sample n = 0 of an antenna's preamble. A
preamble is 1,024 samples per antenna, n = 0 to 1023, and sample n belongs to
segment s = n div 64 at position m = n mod 64.

Each antenna is in one of two states:

* idle: a sample with the start flag starts the antenna's preamble at n = 0
  when ``CTRL.enable`` is 1, or when the other antenna has already begun a
  preamble that this antenna has not. In the second case the antenna joins
  that preamble whatever ``CTRL.enable`` is. Any other sample is dropped.
* active: the sample is stored as the antenna's next n. After n = 1023 the
  antenna returns to idle.

A preamble is thus begun by the start flag of one antenna, while
``CTRL.enable`` is 1, and joined by the next start flag of the other.
``CTRL.enable`` is looked at only for the first of the two. Clearing it lets a
preamble in progress finish and send its bins, even when the second antenna's
start flag comes after the clear, and later start flags are dropped until it
is 1 again.

Antenna 1 may lead antenna 0 by at most 16 samples and antenna 0 may lead
antenna 1 by at most 80. A lead of d means that the leading antenna's sample
n + d arrives before the other antenna's sample n, counted in the order in
which the beats arrive. The limits hold for every segment time up to 4,600
cycles, whatever part of it the stalls of ``STALL_TEST`` and table writes take.
With preambles back to back and stalls that make a segment take up to 4,600
cycles, a slot is free at least 2,990 cycles before the sample that reuses it
is due on its antenna's grid at the limit where antenna 1 leads by 16, and at
least 1,340 cycles at the limit where antenna 0 leads by 80. At that limit
antenna 0's first job of a preamble waits for the output, and antenna 1's last
job of the preamble before comes after it. Inside the limits the figure is
never below the second one (it is about 1,490 cycles with the antennas in
step), so within the limits a sample may also come up to 1,340 cycles ahead
of its place on the grid, and up to 2,990 cycles with antenna 1 leading by
16. A larger skew, or a sample earlier than that, overruns.

A preamble is discarded, for both antennas at once, when

* overrun: a sample's buffer slot still holds a segment that the feeder has not
  finished with (see below), or
* misplaced start: a start flag arrives for an antenna that is active.

A discarded preamble sends no bins and adds one to ``STATUS.discarded``. The
sample that caused the discard is dropped, the antennas that are in the
discarded preamble become idle, and the next start flag begins a new preamble.
A discard frees the discarded preamble's slots at once, so a start flag in the
next beat begins a new preamble that is kept. An antenna that has stored all
of the discarded preamble and already begun the next one keeps going in the
next one, and the other antenna joins it with its next start flag. A preamble
that is older than the discarded one is never affected: an antenna still
receiving it keeps going. The feeder finishes the pass in progress and then
skips the rest of the discarded preamble. An antenna's bins are offered only
once both antennas have stored sample 1023, so a discarded preamble never
sends a bin.

A preamble that only one antenna begins cannot finish, because the feeder lets
neither antenna run far ahead of the other (see below). That antenna's slots
fill, and an overrun discards the preamble at the antenna's sample 192
(antenna 1) or 256 (antenna 0) at the latest.

The sample buffer holds two slots of 64 samples per antenna. Segment s of
antenna a is written to slot s mod 2. The feeder reads one segment of one
antenna at a time, in all of its passes, and each antenna's segments in order.
It takes the two antennas' segments in the order in which their slots fill,
with antenna 0 at most two segments and antenna 1 at most one segment ahead of
the other, so with antenna 0 far enough ahead it reads antenna 0's segment
s + 1, or the next preamble's segment 0, before antenna 1's segment s. A slot
is free again once the last pass of its segment has read its 64th sample. With
the feeder running freely a segment of both antennas takes at most 4,600
cycles against 6,000 cycles of arrival, so within the skew limits an overrun
needs a long stop of ``bin_ready``.

Bin port
--------

``bin_valid``/``bin_ready`` follow the usual rules: a bin is transferred in a
cycle where both are 1. Once ``bin_valid`` is 1, it and ``bin_data``,
``bin_index`` and ``bin_antenna`` stay unchanged until the bin is taken.
``bin_ready`` may change in any cycle, and may be 1 with ``bin_valid`` at 0. No
bin is lost or repeated whatever the pattern of ``bin_ready``.

A preamble gives 839 bins for antenna 0 and then 839 for antenna 1, in pass
order: for p = 0 to P-1 and global lane g = 0 to 12 x ``LANES`` / 2 - 1 with
r = 6 x ``LANES`` x p + g, bin +r and then, for r > 0, bin -r, skipping r > 419.
With ``LANES`` = 2 that is P = 35 and r = 12p + g. The value of each bin is given
bit-exactly in the specification (section Arithmetic). The first bin of an
antenna is offered once all its segment 15 results are in the banks and both
antennas have stored sample 1023. Antenna 1
waits for antenna 0's last bin to be taken.

With ``bin_ready`` held at 1, bins leave at one per cycle.

Ring port
---------

The ring is a daisy chain of stations, bytes moving on ``clk_ring`` with a
valid flag and no back-pressure. Traffic is in frames of six bytes, sent in
order with any number of idle cycles between them. Idle cycles may also come
between the bytes of a frame. A frame is laid out as follows:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: ``[7:6]`` type, ``[5:0]`` hop count
   * - 1
     - Register address
   * - 2 to 5
     - Data, most significant byte first

Types are 0 write request, 1 read request, 2 write response and 3 read
response. The station takes a request whose hop count is 0, carries it out and
sends the response in its place: type + 2, hop count 0, the same address, and
the data written (write) or read (read). A request with another hop count is
passed on with the count less one. A response is passed on unchanged.

The station stores a whole frame before it acts on it, and sends every frame
out as six bytes on consecutive cycles. It holds one received frame and one
frame to send. A frame whose first byte arrives while the received frame is
still waiting is dropped whole and adds one to ``STATUS.ring_drops``. A frame
whose first byte is on ``ring_in_data`` in the cycle before the waiting
frame's first outgoing byte appears on ``ring_out_data`` is taken. A master
that waits for each response before sending its next frame never loses one.

A write response echoes the data as it was sent, and a write to a read-only
or unlisted address is answered but changes nothing. The response to a write
of ``CTRL`` or ``STALL_TEST`` is sent once the core has taken the new value, and the response to a ``TABLE_DATA`` access once the
table has been written or read. For every frame that the station takes, the
first byte that it sends for the frame leaves at most 40 ``clk_ring`` cycles
after the frame's last byte. For a write of ``CTRL`` or ``STALL_TEST`` and for a
``TABLE_DATA`` access, this bound holds while ``clk_core`` runs and the core is
out of reset.

Registers
---------

Addresses not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4752_5A31
     - Block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` enable: start flags begin preambles
   * - 0x02
     - ``STALL_TEST``
     - RW
     - 0
     - ``[5:0]`` position, ``[11:8]`` length - 1, ``[16]`` enable, ``[17]`` sweep
   * - 0x03
     - ``TABLE_ADDR``
     - RW
     - 0
     - ``[7:0]`` twiddle table entry for the next ``TABLE_DATA`` access
   * - 0x04
     - ``TABLE_DATA``
     - RW
     - none
     - Write: entry ``TABLE_ADDR`` takes the data. Read: returns the entry. Either way ``TABLE_ADDR`` then goes up by 1 (mod 256)
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - ``[15:0]`` preambles with all 1,678 bins taken (wraps), ``[23:16]`` discarded preambles, ``[31:24]`` dropped ring frames (both stop at 255)
   * - 0x06
     - ``SEG_MAX``
     - RO
     - 0
     - ``[15:0]`` longest segment time in ``clk_core`` cycles since core reset (stops at 65,535), ``[16]`` overrun: a sample has been dropped for an overrun since core reset
   * - 0x07
     - ``REVISION``
     - RO
     - 0x0000_0109
     - ``[15:8]`` major and ``[7:0]`` minor revision of the block's function (1.9 from release 1.9 on). Releases 1.0 and 1.1 read 0 here

Unused bits of writable registers read as 0. ``STATUS[23:0]`` and
``SEG_MAX`` are counted in the core and copied to the ring domain
continuously, at most 20 ``clk_ring`` cycles old when read. A core reset clears
them. While the core is in reset or ``clk_core`` is stopped, ``STATUS[23:0]``
and ``SEG_MAX`` read the last copy made before. ``STATUS[31:24]`` is counted in
the ring domain and cleared by a ring reset.

``SEG_MAX.overrun`` is set by a sample that is dropped because its buffer slot
is still held by the feeder, whatever else that sample does, and only a core
reset clears it. Such a sample leaves the flag at 0 only when the other antenna
is idle and has not stored all of the oldest preamble in the buffer, that is,
when its antenna runs a preamble alone. A misplaced start flag also leaves it
at 0, although it discards the preamble and counts in ``STATUS.discarded``.
Software can so tell a framer that has stopped taking bins (``bin_ready`` held
low, so the slots fill) from a decimator that sends start flags in the wrong
place or leaves one out.

``REVISION`` names the revision of the function, not of the layout. It
changes only with a release that changes what software or the chip can see
through the ports. Releases 1.2 to 1.4 read 0x0000_0102, release 1.5 reads
0x0000_0105, release 1.6, in which a wait for the output no longer holds the
results that the output waits for, reads 0x0000_0106, release 1.7, in
which the segment time no longer grows while the feeder waits between jobs
or after a dropped job, reads 0x0000_0107, as does release 1.8, which has
release 1.7's function on a new layout, and release 1.9, in which a held
first read of a job's second-to-last pass no longer delays the seeds of the
passes after it, reads 0x0000_0109. The address
read 0 before release 1.2. Two layouts of one function are told apart by the chip's mask
revision, not by a register.

Twiddle table entry i holds ``[12:0]`` C(i) and ``[28:16]`` S(i), both unsigned;
the other bits are stored and read back but not used. For the bins to be as the
specification gives them, the table must hold

  C(i) = min(8191, floor(8192 cos(2 pi i / 1024)) + bit i of ``COSINE_ROUND_UP``)

  S(i) = min(8191, floor(8192 sin(2 pi i / 1024)) + bit i of ``SINE_ROUND_UP``)

with bit 0 the least significant bit of

  ``COSINE_ROUND_UP`` = 0x4DBF70B25EF69D0F5BAF1D5207F59EDB074BE59847F547DF86DD455F64415498

  ``SINE_ROUND_UP`` = 0x3275044DF54576CBE7E55FCC334F05C9B6D35FC0B57163B5E150DEF4DA5D7364

Every entry is within one LSB of the exact value. The choice between floor
and ceiling is made so that each step's error partly cancels the seeds' errors
over the 31 steps of a segment, which is worth 1.4 dB of accuracy over plain
rounding (see the reference model document). The SRAM is not initialised: the
table is loaded over the ring after power-up, before ``CTRL.enable`` is set.
Neither reset changes its contents.

Segment time is the time that the feeder spends on segment s of both
antennas. Each antenna's part is counted from the first cycle in which the
feeder is free and the segment's slot is full to the segment's last sample
read, both cycles included, with stall and wait cycles. A pause of the
decimator is not counted, but a wait of a segment's first pass for the
output is, even where the output waits for the other antenna's sample 1023
(with antenna 0 ahead by 64 samples or more and preambles back to back).
Without stalls the segment time is 4,480. The feeder prepares the job whose
slot it expects to fill first, and where the other antenna's slot fills
first it takes that job instead, one cycle later. That cycle counts, so a
segment may take up to 4,482 cycles without stalls.

``STALL_TEST`` exists to exercise the global stall. While ``enable`` is 1 the
feeder holds the stall high for ``length`` + 1 cycles each time a pass's next
read would be of sample ``position`` (0 is the pass's first sample). With
``sweep`` set, the core's copy of ``position`` goes up by one (mod 64) after
every pass. The core takes a new register value at the next pass boundary;
writing the value it already holds does not restart a sweep. Bins are
unchanged by these stalls, and only the timing moves. Each hit adds
``length`` + 1 cycles to its pass, so with one hit a pass a segment takes
4,480 + 70 × (``length`` + 1) cycles, and up to two more with switches
(4,550 to 4,552 with ``length`` 0).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write of a table entry and a seed read in one cycle
     - The seed generator goes first and gets the old word. The write waits for a cycle that the generator leaves free (at most 8 ``clk_core`` cycles), and later reads see the new word. Every table write restarts the seeds of the next pass (about 48 cycles), so writes during traffic slow the feeder. Bins computed while the table changes use a mix of old and new words, so the table should be loaded while no preamble is running.
   * - Bank read-add-write and the output's read of a bank
     - They never address the same word: the output reads only final words of a finished antenna, and the next preamble's results for that antenna wait for them (next row). The output's read has priority at a bank port, and the collector's reads and writes take the other cycles. The output reads a bank at most two cycles in eight, so a pass's results still drain within about 30 cycles.
   * - Next preamble against bins not yet sent
     - A pass that would write a bank word of an antenna whose earlier bins are still being sent waits, with the global stall high, until the output has read from the bank the words that the pass would overwrite. The earlier preamble's bins are all sent unchanged. If the wait lasts until a sample finds no free slot, the new preamble is discarded (overrun).
   * - Ring access during traffic
     - ``ID``, ``STATUS``, ``SEG_MAX`` and ``TABLE_ADDR`` accesses have no effect on the core. A ``CTRL`` write takes effect at the next start flag that begins a preamble. A ``STALL_TEST`` write takes effect at the next pass. A table write is as in the first row.
   * - Ring frame while the station is busy
     - Dropped whole and counted in ``STATUS.ring_drops``.

Resets
------

Both resets are asserted and released asynchronously at their ports, and each
is synchronized to its own clock on both edges by two flip-flops, so every
register of the domain enters and leaves reset at a clock edge. The clock must
run during a reset.

``clk_core`` may stop outside a reset. A write of ``CTRL`` or ``STALL_TEST`` or
a ``TABLE_DATA`` access then waits until the clock runs again, and the station
drops every frame whose first byte arrives while it waits.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Every ``clk_core`` register returns to its reset value, tiles included (their ``rst_n`` follows one cycle later). Preambles in progress and bins not yet taken are lost, and ``bin_valid`` is 0 from the second ``clk_core`` edge after ``rst_core_n`` falls. The twiddle table keeps its contents. The core's ``CTRL`` and ``STALL_TEST`` copies read 0 until the core has asked the ring for its configuration and received it, which takes at most 20 ``clk_ring`` cycles after the release. A ring access that was waiting for the core is carried out after the release, with the address and data the ring sent.
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - The station's registers and frame buffers return to reset values. A frame being received or sent is cut off, and ``ring_out_valid`` is 0 from the second ``clk_ring`` edge after ``rst_ring_n`` falls. After the release the station sends its (reset) configuration to the core once, and the core takes it within 20 ``clk_ring`` cycles of the release, as after a core reset. The core's ``CTRL.enable`` then becomes 0 and its ``STALL_TEST`` is cleared. A preamble in progress still finishes. A table access that the core had already seen is carried out with the address and data that were sent, or not at all.

Counting from the release at the port, the sample port accepts samples from the
third ``clk_core`` edge, and a start flag begins a preamble once the core holds
``CTRL.enable`` = 1 again. ``bin_ready`` is looked at from the third
``clk_core`` edge. The ring port accepts bytes from the third ``clk_ring``
edge. Earlier inputs are ignored.

Tile ports
----------

All tile ports sit on the tile's north edge. The broadcast and seed inputs are
registered inside the tile. ``bc_valid`` and ``seed_valid`` also drive
clock-gate enables in the cycle in which they arrive: ``bc_valid`` those of the
broadcast and sample input registers, and ``seed_valid`` that of the seed input
register. ``bc_stall`` is not registered and drives the tile's clock-gate
enables directly, and neither is ``rst_n`` registered. Every output comes
straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, registered on ``clk_core`` in the top
   * - ``bc_valid``
     - in
     - 1
     - A broadcast sample is present
   * - ``bc_first``, ``bc_last``
     - in
     - 1 each
     - The sample is m = 0, or m = 63, of a pass
   * - ``bc_sample``
     - in
     - 24
     - ``[11:0]`` I, ``[23:12]`` Q
   * - ``bc_stall``
     - in
     - 1
     - Global stall: while 1, no stalled register of the tile changes at the next edge
   * - ``seed_valid``
     - in
     - 1
     - A seed word is present
   * - ``seed_lane``
     - in
     - 2
     - Lane of the tile (0 to ``LANES`` - 1)
   * - ``seed_kind``
     - in
     - 2
     - 0 even seed, 1 odd seed, 2 step, 3 quarter-turn step
   * - ``seed_data``
     - in
     - 28
     - ``[27:14]`` real, ``[13:0]`` imaginary (14-bit two's complement); for a quarter-turn step ``[1:0]`` is the number of quarter turns q
   * - ``res_valid``
     - out
     - 1
     - A result word is present
   * - ``res_data``
     - out
     - 32
     - Result word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - As at the block
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Tile chains, ``scan_out`` tied low in the tile's RTL; at the block, ``scan_in`` comes from the block's ports

The broadcast (``bc_valid``, ``bc_first``, ``bc_last``, ``bc_sample``) is
stalled: the tile's input register for it loads only in a cycle where
``bc_stall`` is 0, and so does every lane register except the seed shadows and
the result shadow and serializer. Samples of a pass arrive on consecutive
unstalled cycles with ``bc_valid`` at 1, from the one with ``bc_first`` to the one
with ``bc_last``. A sample with ``bc_first`` loads each lane's recursions from
its seed shadows, so the shadows must hold that pass's seeds from the unstalled
cycle in which the first sample is in the tile's input register until two
unstalled cycles later. Seed words are never stalled, and a lane's shadow of
each kind takes the last word sent for it.

After the sample with ``bc_last`` has been added in, each lane's four sums go
to its result shadow, and the tile sends ``4 x LANES`` words on consecutive
cycles with ``res_valid`` at 1: for lane 0, 1, ...: real
of +r, imaginary of +r, real of -r, imaginary of -r. All six tiles send their
words in the same cycles. The serializer is not stalled, and finishes long
before the next pass's sums are ready.
