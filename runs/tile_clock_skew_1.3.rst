Clock skew and port registers of the release 1.3 tile
=====================================================

The tile's sign-off reads a clock skew of 0.304 ns in release 1.3 (0.308 ns
in the first 1.3 build, 0.202 ns in release 1.2) and its port registers
0.260 ns from the mean clock arrival (0.253 ns, 0.150 ns), both within
sign-off's bounds (300 ps of the mean for port registers). This record reads
where the two figures come from on the release 1.3 tile. It changes nothing
in the release.

What was read
-------------

The tile of the verification build of release 1.3 (``make signoff`` on a
clean clone of commit e3e7414 on 28 December 2026, whose build files are
those of 0785f0c; its tile ``12_final.odb`` has the SHA-256 of the release
record, ``583f8b46...``, and its GDS ``517b376d...``, so it is the released
tile byte for byte).

* ``scripts/clock_skew_probe.tcl`` (slow corner, the slow corner's
  extraction, the functional constraints) writes each register's clock
  arrival, the clock cell that drives it and whether it sits on a path from
  an input port or to an output port; ``scripts/clock_skew_summary.py``
  summarizes it and counts the tree builder's delay buffers in the final
  netlist. Both are measurements, not checks. The summary stops on an empty
  or unparsable arrival file (seen on ``/dev/null`` and on a one-line file
  of two fields).
* ``report_checks -format full_clock_expanded`` to one of the latest
  registers and to one of the gated groups (in a session like the probe's).
* The CTS stage's log and its arrivals at the tree stage
  (``reports/clock_arrivals_1.txt``).

Findings
--------

The probe reads 1,921 registers from 1.615 to 1.919 ns at slow, a spread of
0.304 ns (sign-off's skew), and 127 port registers from -0.036 to +0.260 ns
of the mean of 1.659 ns (sign-off's 0.260 ns)::

    registers 1921: min 1.615 mean 1.659 max 1.919 spread 0.304 ns
      clkbuf_1_0__f_clk_core_regs/X        2 registers 1.919 to 1.919 ns
      clkbuf_1_1__f_clk_core_regs/X        1 registers 1.916 to 1.916 ns
      clkbuf_0_gen_lane[0].u_lane.operand_clk_clone_4/X   8 registers 1.710 to 1.714 ns
    port registers 127: -0.036 to +0.260 ns from the mean of all
    registers driven through 'clk_core_regs': 3, 1.916 to 1.919 ns
    the other 1918: spread 0.098 ns, mean 1.659 ns
      their port registers 124: -0.035 to +0.049 ns from their mean
    tree builder's delay buffers: 45 (45 sg13g2_buf_16)
      chain of 14 from net clk_core to net delaynet_44_clk_core
      chains by length: {1: 31, 14: 1}

Both figures come from three registers alone: the only registers of the tile
that no clock gate drives, ``gen_lane[0].u_lane.result_load``,
``gen_lane[1].u_lane.result_load`` and ``seed_word_valid``. All three lie on
paths from input ports (``result_load`` from ``bc_stall``), so they are port
registers. The tree builder puts them on a tree of their own
(``clk_core_regs``, "for registers has 3 sinks" in the CTS log, against 247
clock gates on the tree "for macros") and balances that tree against the
gates' latency with its delay buffers: a chain of 14 ``sg13g2_buf_16``
(``delaybuf_31`` to ``delaybuf_44``, 0.09 to 0.16 ns each) between the clock
port and the tree's root buffer. That chain overshoots: the three registers
arrive 0.20 ns after the latest gated group (1.916 to 1.919 against 1.714
ns). The same order stands at the tree stage on estimated parasitics (1.634
to 1.898 ns, the three registers at 1.897 to 1.898 and the next at 1.730),
where the tile's own padding step stops, since 0.264 ns is within its 0.3 ns
target. Without the three, the 1,918 gated registers spread over 0.098 ns and
the port registers lie within -0.035 to +0.049 ns of their mean.

The other 31 delay buffers are single ``sg13g2_buf_16`` on leaf nets of the
gate tree. The 45 take 2,041 um2 and draw 1.045 mW of the tile's 25.419 mW at
sign-off (``power/instances.tsv`` of the tile's sign-off run in that build,
summed over the instances named ``delaybuf_*``), the chain of 14 alone
0.306 mW.

The probe as first committed took the first pin of an output path as its
start, which is the clock port, so it marked no register as ``out``. It now
takes the path's startpoint (the block's reading, in the record of the block's
clock skew, found the fault). Run so on the same tile it finds 129 port
registers in place of 127, and the figures above stay as they are.

The release 1.2 tile was not read this way (its build is not on this
machine), so why its skew was 0.202 ns is not known.

Trial T14: the tree without the gates' insertion delay
------------------------------------------------------

To see what the delay buffers do, the tile was built again from its
``6_detail.odb`` with ``-no_insertion_delay`` added to the stage's
``clock_tree_synthesis`` (a trial tree at commit e3e7414, four threads, the
release's earlier stages reused byte for byte). A first trial with
``-delay_buffer_derate 0.0`` instead gave a tree stage database
byte-identical to the release's, 45 delay buffers again, so that option does
not reach these buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Release 1.3
     - T14
   * - Tree (estimates)
     - register arrivals at slow
     - 1.634 to 1.898 ns, no padding
     - 1.235 to 1.706 ns, then two rounds of padding (3 branches each, ``sg13g2_buf_2``) to 1.435 to 1.706 ns
   * - Tree
     - delay buffers
     - 45 ``sg13g2_buf_16``
     - none
   * - Tree
     - setup WNS, hold WNS (flow)
     - -0.142, +0.062 ns
     - -0.245, +0.050 ns
   * - Tree
     - cell area
     - 439,032 um2
     - 437,116 um2
   * - Global route
     - setup WNS, TNS, hold WNS (flow)
     - -0.200, -11.360, +0.054 ns
     - -0.194, -8.687, +0.056 ns
   * - Global route
     - cell area
     - 439,785 um2
     - 438,441 um2
   * - After routing, before the post-route round
     - setup WNS, hold WNS (extraction)
     - +0.174, +0.058 ns
     - +0.170, +0.056 ns
   * - After routing
     - cell area
     - 439,812 um2
     - 438,468 um2

Without the gates' insertion delay the tree builder adds no delay buffer.
The three ungated registers then come early (1.235 to 1.337 ns) and the
tile's own padding lifts them with small buffers until the spread is within
its 0.3 ns target, but the 1,918 gated registers now spread over 0.19 ns at
the tree stage (1.515 to 1.706 ns) against 0.10 ns with the delay buffers,
since the 31 single delay buffers were balancing the gate tree's leaves.
Setup and hold after routing are within 4 ps of the release's, for 1,344 um2
less area.

T14 was not finished: the post-route round stopped in ``repair_timing`` with
RSZ-0074 ("Failed to build tree from global routes for pin 'fanout2065/X'
... found route to 1 pins, expected 4"), after sizing 120 drivers up for
slew, the same error that trial T3 of the tile's recovery met
(``runs/tile_recovery_1.3.rst``). So its power, skew and port registers at
sign-off were not measured, and the 1.045 mW of the delay buffers is an
upper bound on what dropping them saves, before the cost of the padding and
of the wider spread among the gated registers.

Trial T15: a chain of small buffers
-----------------------------------

A second trial kept the tree builder's tree and set the 14 buffers of the
chain ahead of ``clk_core_regs`` to ``sg13g2_buf_2`` before the padding step
(same trial tree, from the release's ``6_detail.odb``). The chain got slower,
not faster: the three registers came at 2.194 ns at the tree stage, after
every other register, and the padding step padded all 247 gate branches in
each round (1.611 to 2.194 ns, then 1.692 to 2.194 ns). The trial was stopped
in its second padding round, since padding every branch adds latency and
buffers instead of taking them away.

Result
------

The tile's sign-off skew and port-register figures are those of three
ungated registers that the tree builder's delay buffers clock 0.20 ns after
every gated register; the gated registers themselves spread over 0.098 ns.
The 45 delay buffers draw 1.045 mW, 4.1% of the tile's power. Nothing here
was changed in release 1.3. A later base-layer revision could clock the
three registers from the gate tree's leaves, or shorten the chain until they
meet the gated registers' mean (a chain of small buffers is slower, trial
T15), and keep or replace the single delay buffers
that balance the gate tree; T14 shows that taking all of them out leaves
timing and area as they were, and its post-route round's RSZ-0074 has to be
mended before such a tile can be finished.
