Grazer-PRACH reference model
============================

The reference model computes the 839 bins of each antenna bit-exactly as the
specification gives them (section Arithmetic), so that a testbench can compare
every ``bin_data`` word with it. It is plain Python 3.11 with numpy, in
``model/prach_model.py``. Its own test is ``model/test_model.py``, and
``model/make_vectors.py`` writes the testbench vectors in ``tests/cases``.

What the model computes
-----------------------

The model builds the twiddle table from C(i) and S(i) (see Twiddle table
below), maps the quadrant to form T(e), and runs each lane's even and odd recursion for all 420 rotations
and 16 segments at once, with rnd_13 and sat on every step and the exact
quarter turn for r = 0, 128, 256 and 384. It then forms the four rounded
products per sample, the sums for +r and -r per segment, and the bins as the
sum over segments modulo 2^32 per component.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``table_words()``
     - The 256 table entries, ``[12:0]`` C(i) and ``[28:16]`` S(i)
   * - ``twiddle(e)``
     - T(e) as (real, imaginary)
   * - ``seeds(r, s)``
     - E, O and K of rotation r in segment s
   * - ``lane_twiddles(rotations)``
     - t(n) for n = 64 s + m of every rotation
   * - ``segment_sums(I, Q, ...)``
     - The pass sums of every segment for +r and -r, as a lane hands them to the collector
   * - ``bins(I, Q)``
     - Bins -419 to +419 of each input
   * - ``port_order(lanes)``, ``bin_index(k)``
     - Antenna and bin of each word at the bin port, and its ``bin_index``
   * - ``bank_address(a, r, x)``
     - Bank and address of a result
   * - ``preamble(I, Q)``
     - The 1,678 words of a preamble in port order

Note that r = 6 x ``LANES`` x p + g runs through 0 to 419 in order for both
values of ``LANES``, so the bin port order is +0, +1, -1, +2, -2 and so on up to
-419, for antenna 0 and then antenna 1, whatever ``LANES`` is.

Twiddle table
-------------

The table is not rounded to the nearest integer. With nearest rounding the
worst bin misses the accuracy limit by 0.14 dB (see Accuracy), and the
arithmetic widths are fixed, but the contents are loaded by software and can
be chosen. Each of C(i) and S(i) is rounded down or up from the exact value as
two 256-bit constants give, and both are capped at 8191:

  C(i) = min(8191, floor(8192 cos(2 pi i / 1024)) + c(i))

  S(i) = min(8191, floor(8192 sin(2 pi i / 1024)) + s(i))

Here c(i) and s(i) are bit i (bit 0 the least significant) of

.. code-block:: text

   COSINE_ROUND_UP = 0x4DBF70B25EF69D0F5BAF1D5207F59EDB074BE59847F547DF86DD455F64415498
   SINE_ROUND_UP   = 0x3275044DF54576CBE7E55FCC334F05C9B6D35FC0B57163B5E150DEF4DA5D7364

Every C(i) and S(i) is therefore within one LSB of 8192 cos and 8192 sin, and
T(e) stays within -8191 .. 8191. The cap acts only on C(0), which is exactly
8192 before it. S(255) (8191.85) is rounded down. The table differs from nearest rounding in 132 of the 256
entries. Apart from C(0) and S(0), which are exact, no value lies within 0.001
of an integer, so any double-precision floor gives the same table. The words are in
``tests/cases/twiddle_table.hex``, and the table load must write exactly these.

The reason is in how the errors add up. A lane's twiddle error over one
segment is roughly the seed's error plus j times the step's error after j
steps, so the step error dominates (it reaches about 22 LSB after 31 steps).
Nearest rounding already gives every step its smallest error, but it leaves the
direction of that error relative to the seeds' errors to chance. The even seeds
of every rotation come from entries 0, 64, 128 and 192, and entry 0 is 1 LSB
short because of the cap. At r = 20 the nearest step (7946, 1990) is also
short, by 0.60 LSB, so the two add, while (7947, 1990) is 0.37 LSB long and
cancels the seed error over the first steps. The rounding directions were
chosen by coordinate descent over the 256 entries, each step trying the other
floor and ceiling pairs of one entry and keeping the one that lowers a soft
maximum (the sum of e^(2 B) over rotations, B being a rotation's worst-case bin
error bound of section Accuracy in dB). ``python3 model/table_search.py`` repeats this search
from nearest rounding in about 50 s and exits with a non-zero status if its masks differ from
the model's constants. Entries with equal bounds are taken in index order, so the
result does not depend on the CPU. Simpler rules were tried and do not reach -56 dB:

.. list-table::
   :header-rows: 1

   * - Table rounding
     - Tones
     - Twiddle signs
     - Error-aligned
     - Rail error-aligned
   * - Nearest, C and S separately
     - -57.08 dB
     - -54.97 dB
     - -57.05 dB
     - -54.86 dB
   * - Nearest in magnitude to 8192, ties by angle
     - -52.01 dB
     - -49.90 dB
     - -51.99 dB
     - -49.88 dB
   * - Nearest on a circle of radius 8192.125
     - -58.42 dB
     - -55.90 dB
     - -58.08 dB
     - -55.76 dB
   * - Per step entry, least summed error of 31 exact steps
     - -57.65 dB
     - -55.56 dB
     - -57.58 dB
     - -55.46 dB
   * - Per step entry, least error after 31 exact steps
     - -57.49 dB
     - -55.37 dB
     - -57.45 dB
     - -55.30 dB
   * - Coordinate descent on the worst-case bound (used)
     - -58.57 dB
     - -56.61 dB
     - -58.43 dB
     - -56.22 dB

Random, DC and alternating inputs stay at -66 dB or lower with every rounding. Each
row is the worst over all inputs of the case and all 839 bins.

Other points the documents leave open
-------------------------------------

Rounding of samples and tones to the nearest integer is floor(x + 0.5). No test
sample falls exactly on a half, so the choice of rounding rule changes nothing.

The 32-bit wrap is applied to each segment's pass sum and again to the total.
This is the same as wrapping after every addition. No sum of 1,024 samples
comes near 2^31 (the bound is 2^29), so the wrap never acts on legal samples.

Rotation 0 has no mirror bin. The lane still forms the -0 sums, and the model
drops them, so ``bank_address(a, 0, 1)`` (bank 0, address 256 a + 1) is never
a bin.

Accuracy
--------

The model's bins are compared with a double-precision DFT scaled the same way,
128 x the sum of x(n) W^(kn) with the exponent kn reduced mod 1024 in integers.
The error of a bin is the magnitude of the complex difference, and it is given
in dB relative to a full-scale bin of 2047 x 1024 x 128 = 268,304,384. Each
input is one antenna's 1,024 samples, and the figure is the worst over its 839
bins. The limit is -55 dB.

A full-scale tone at bin k is x(n) = round(2047 exp(+j 2 pi k n / 1024)).
Samples on both rails (I and Q each at 2047 or -2048) have a magnitude of up to
2047 x sqrt 2, which is 3 dB above a full-scale tone. The last two cases in the
table use them.

.. list-table::
   :header-rows: 1

   * - Case
     - Inputs
     - Worst error
     - Where
   * - Full-scale tone at every bin k = -419 .. 419
     - 839
     - -58.57 dB
     - tone -131, bin -131
   * - Uniform random I and Q, -2048 .. 2047
     - 16
     - -80.82 dB
     - bin -131
   * - DC at (2047, 0), (0, 2047), (2047, 2047), (-2048, -2048), (-2048, 2047)
     - 5
     - -70.01 dB
     - DC (-2048, -2048), bin -16
   * - Alternating signs, with I alone and with I and Q
     - 4
     - -74.11 dB
     - 2047 / -2048 with Q = -I - 1, bin -16
   * - Each sample of magnitude 2047 with the phase of the conjugate twiddle error of one bin
     - 839
     - -58.43 dB
     - bin -3
   * - I = 2047 sgn(Re t), Q = -2047 sgn(Im t) for one rotation
     - 420
     - -56.61 dB
     - r = 3, bin +3
   * - Each sample on a rail corner, chosen to align with the twiddle error of one bin
     - 839
     - -56.22 dB
     - bins +-125, +-253 and +-381

The twiddle errors dominate: t(n) drifts by up to 24 LSB from 8192 W^n over the
31 steps of a recursion (9.8 LSB on average over the 1,024 samples of the worst
rotation, r = 3), while the product rounding changes a bin by less than
100 LSB (about -129 dB on noise). The error-aligned inputs make the drift of one
bin add coherently, so they are close to the worst case for inputs within the
full-scale circle. On the rails the same alignment reaches -56.22 dB, 1.22 dB
inside the limit. Relative to the input's own peak magnitude it is -59.2 dB.
With nearest rounding of the table the rail case gave -54.86 dB at bins +-20,
+-236 and +-276, 0.14 dB over the limit. At bin +20 the step's shortfall in
magnitude made 73 % of that error, its angle 21 %, the seeds 5 %, the rounding
in the recursion 2 % and the product rounding nothing measurable.

The test also bounds the error over every legal input, to first order. For a
direction phi of the bin error, the input that pushes it furthest that way puts
each sample on the rail corner that best aligns its product with phi, which
gives 2048 / 64 x (abs(Re) + abs(Im)) of the twiddle error turned by -phi,
summed over the 1,024 samples. The bound is the largest of these sums over phi in steps of
0.5 degrees, for each rotation. It is -56.22 dB with the table above and
-54.86 dB with nearest rounding, the same as the rail case, so the rail case
already finds the worst input. The test requires the bound to stay at or below
-56 dB, so that the table rule is kept.

Saturation and quarter turns
----------------------------

At r = 64 in segment 0 the even recursion gives -8193 for the real part of
t(8). The model saturates it to -8192. With a 14-bit wrap instead it becomes
+8191, every later even twiddle of the segment is wrong, and a tone at +-64
has an error of -6.02 dB against -70.02 dB with saturation. Without saturation
11,658 of the 860,160 twiddle components of a preamble leave -8192 .. 8191
(5,960 with nearest rounding of the table, whose steps are more often short).

Sending the quarter-turn lanes through the multiplier with the table step (for
r = 128 that is (0, -8191)) shrinks the twiddle by one part in 8,192 per step.

.. list-table::
   :header-rows: 1

   * - Tone
     - Exact quarter turn
     - Through the multiplier
   * - 0
     - -73.03 dB
     - -53.91 dB
   * - +-128
     - -72.42 dB
     - -52.72 dB
   * - +-256
     - -72.83 dB
     - -53.91 dB
   * - +-384
     - -72.41 dB
     - -52.72 dB

Bank map
--------

For both values of ``LANES`` the 1,678 results of a preamble map to distinct
(bank, address) pairs, and the highest address is 465.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes
     - Results per bank in pass 0
     - Most results per bank and pass
   * - 2
     - 35
     - 5, 6, 6, 6
     - 6, in every bank of every later pass
   * - 3
     - 24
     - 9, 10, 8, 8
     - 10

Running the test
----------------

The test was run with

.. code-block:: sh

   python3 model/test_model.py

and took 32 s. It ended with ``18 passed, 0 failed``. It also checks the table
(every T(e) within one LSB of 8192 W^e, every C and S within one LSB of the
exact value and the worst-case bound at or below -56 dB), compares the vectorized model with a
plain per-sample lane model for 16 rotations on noise and on a tone (no
mismatch), checks the bin port order for both values of ``LANES``, and
regenerates the vectors to confirm that the files in ``tests/cases`` are
current. It exits with a non-zero status if any check fails.

Each check was seen to fail on a deliberately broken copy of the model:
truncating rnd_6, dropping the cap on C, truncating rnd_13, removing sat,
sending quarter-turn lanes through the multiplier, using K = T(2r + 1),
mapping antenna 1 to base 128 or the bank to r mod 2, dropping r = 419 from the
port order, editing one line of the bin vectors and lowering the time limit
to 5 s. The table rounding check fails with nearest rounding (bound
-54.86 dB) and with one entry moved to 1.47 LSB from exact.

Testbench vectors
-----------------

``python3 model/make_vectors.py`` writes three files for ``$readmemh``. Each
begins with a ``//`` line naming the generator. The preamble has half-scale
uniform noise plus a half-scale tone on each antenna (bin +37 on antenna 0,
bin -300 on antenna 1), and the four corner codes (-2048, -2048),
(2047, 2047), (-2048, 2047) and (2047, -2048) at n = 100 to 103. The random
seed is fixed.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Word
   * - ``preamble_samples.hex``
     - 2,048
     - 26 bits, 7 hex digits, the ``smp_data`` word: ``[11:0]`` I, ``[23:12]`` Q, ``[24]`` antenna, ``[25]`` start. Antenna 0 and 1 alternate, antenna 0 first, with the start flag on n = 0 of each.
   * - ``preamble_bins.hex``
     - 1,678
     - 75 bits, 19 hex digits: ``[74]`` ``bin_antenna``, ``[73:64]`` ``bin_index``, ``[63:0]`` ``bin_data``, in port order
   * - ``twiddle_table.hex``
     - 256
     - 32 bits, 8 hex digits: ``[12:0]`` C(i), ``[28:16]`` S(i), other bits 0, entry 0 first

A testbench reads the bins into ``logic [74:0] expected [0:1677]``. Icarus
Verilog and Verilator (with ``-Wall``) load the three files without warnings.
