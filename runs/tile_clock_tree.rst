Designed clock tree of the tile
===============================

The tile's CTS stage was rerun from the existing ``6_detail.odb`` with two
hooks of its own (``flow/prach_tile/cts_before.tcl`` and ``cts_after.tcl``,
settings under Clock tree in the tile's settings), and the tile was then taken
through ``final`` once on four threads on commit ``92729c1`` with
``make LEVEL=prach_tile THREADS=4 -o build/prach_tile/6_detail.odb final``
(a first pass on ``07bf1b3`` gave the same timing and failed only sign-off's
parasitics check, as below).
The ``-o`` keeps make from redoing the stages before the tree, since the new
settings are an input of every stage. The design of the tree and its targets
are in the physical design document, under Tile, Clock plan.

Clock-tree figures were read by ``scripts/clock_arrivals.tcl`` in a session of
its own on each ``7_cts.odb`` (placement parasitics, one corner loaded). The
stock tree is the ``7_cts.odb`` that the build held before this work. The flow
figures are the stage reports, and the sign-off figures come from
``signoff run signoff/prach_tile.toml --only timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
   * - Register arrival at slow, min / mean / max
     - 1.629 / 1.842 / 1.969 ns
     - 1.592 / 1.630 / 1.773 ns
   * - Register arrival at fast, min / mean / max
     - 0.741 / 0.834 / 0.893 ns
     - 0.724 / 0.741 / 0.787 ns
   * - Spread at slow / typical / fast
     - 0.339 / 0.217 / 0.152 ns
     - 0.182 / 0.096 / 0.063 ns
   * - Clock-pin slew at slow / typical
     - 190 / 149 ps
     - 104 / 72 ps
   * - Clock buffers
     - 670
     - 431
   * - Clock gates (copies)
     - 26
     - 247 (221)
   * - Enable buffers
     - none
     - 28 (``sg13g2_buf_4``)
   * - Hold buffers (delay cells) of the CTS stage
     - 5
     - 3
   * - Clock power at slow, ``report_power``
     - 3.20 mW
     - 4.25 mW
   * - Worst enable slack at slow
     - 3.36 ns
     - 2.94 ns
   * - CTS stage, setup WNS before / after repair
     - -0.169 / +0.045 ns
     - -0.123 / +0.029 ns
   * - CTS stage, hold WNS
     - +0.053 ns
     - +0.068 ns
   * - Global route, setup / hold WNS
     - +0.094 / +0.049 ns
     - +0.025 / +0.063 ns
   * - Final, setup / hold WNS (flow, extracted)
     - +0.497 / +0.049 ns
     - +0.428 / +0.039 ns
   * - Sign-off setup / hold slack
     - +0.547 / +0.066 ns
     - +0.472 / +0.052 ns
   * - Sign-off clock-pin slew at typical
     - 104.9 ps
     - 63.5 ps
   * - Sign-off port register skew at slow
     - 0.189 ns
     - 0.169 ns
   * - Cell area after the CTS stage
     - 429,416 um2
     - 425,912 um2

The stock tree took the 26 gates as sinks near the root and built up to seven
levels below each, so the gates saw the clock about 1.1 ns before their
registers and the gated branches were balanced only coarsely. The designed
tree copies each gate for every group of up to eight registers before the
tree builder runs, and afterwards keeps one buffer below each copy:

::

   cts: 26 clock gates, 221 clones added
   cts: 11 enables buffered to their gates
   cts: 494 buffers and 7 dummy loads taken out below the clock gates
   cts: round 1, arrivals 1.592 to 1.773 ns

The first measurement met the 0.3 ns target, so no branch was padded. The
three latest registers are the three on no gate (``seed_word_valid`` and the
lanes' ``result_load``), which the tree builder delayed to match the gates'
own trees before those were cut down. A trial with a target of 0.12 ns padded
231 branches in its first round and stopped at 0.123 ns, since no early group
had room for another buffer.

Two trials fell on the way. Without buffers on the enables, the electrical
repair drove each enable to its copies through chains of ``sg13g2_buf_1``, and
the worst enable slack fell to 1.14 ns at slow. The first routed tile with the
designed tree failed sign-off's parasitics check on 27 nets: the added
buffers' output nets had the buffers' own names, which Verilog does not allow,
and sign-off found no parasitics on them. The nets now take other names.

Global routing had no overflow (Metal2 66%, Metal3 42%, Metal4 22%, 1.57 m
of wire), detailed routing ended with no violations, and no antenna violation
was left. The sign-off timing group passed on the routed tile:

::

   PASS  parasitics   3 of 3 items passed, 64 s
   PASS  slack        42 of 42 items passed, 64 s
   PASS  clocks       10 of 10 items passed, 101 s
   figures: period_ns=8.333 setup_slack_ns=0.47178 hold_slack_ns=0.0518 timed_endpoints=8394 exceptions=2 excepted_endpoints=0

In the final database all 247 gates have every pin connected, every test
enable goes back to ``scan_en`` and the enables to the same 24 drivers as
before the copies. The final report lists the same kind of fanout
violations as before (up to 12 on ``fanout6053``), which are antenna diodes
that the router added. Sign-off does not count them as fanout.

Setup and hold came out a little worse than with the stock tree at every
stage after the tree, though positive throughout. At the CTS stage the setup
repair starts from a better point and ends within its 0.05 ns margin in both
runs, on the same multiplier paths, so the difference there is the repair's
own. The enable paths lose 0.42 ns of their worst slack, since each enable now
spreads over up to 39 copies. The clock power that ``report_power`` gives
rises with the extra gates, and its default activity does not model gating.

The tile's full sign-off on the rebuilt layout (commit 930790c, with the
port diodes as well; ``runs/signoff_prach_tile.rst``) passed every check,
``equiv`` among them, so the copied gates are proved. On the workload's own
activity, which does model gating, its clock power fell from 6.85 mW (stock
tree, commit 17548c7) to 6.43 mW, and the total from 25.12 to 24.70 mW; the
sign-off's clock skew fell from 0.355 to 0.209 ns and the clock-pin slew at
typical from 104.9 to 64.9 ps. The block's tree is balanced to the tile's
Liberty latency and was built against these views.
