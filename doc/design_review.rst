Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below came with a case that fails on the plan as first written,
and the plan was corrected. A second reading of the corrected plan gave the
findings R2-1 to R2-6, a reading of release 1.0 as a chip integrator would
take it gave R3-1 to R3-4, a reading of release 1.1 gave R4-1 to R4-3, a reading of release 1.2 gave R5-1 to R5-4, a reading of release 1.3 gave R6-1 to R6-4, and runs of release 1.4's
sample port at its skew limits and with start-flag faults gave R7-1 to R7-5, and runs of release
1.5's feeder with early samples and a misplaced start gave R8-1 to R8-3, and runs of release
1.6's feeder with beats off their grid and a dropped job gave R9-1 and R9-2, and runs of
release 1.7's feeder with a stall at every pass's first read gave R10-1. The last column
names the test or run that covers each one; ``bench`` runs are in the
verification plan, ``model`` is the reference model's own test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 14-bit twiddles scaled by 2^13 cannot hold +1.0. The steps of r = 0, 128, 256 and 384 are exactly 1, -j, -1 and +j, and saturated to 8191 they lose one LSB per step, so bins 0 and +-384 fall to about -53 dB.
     - high
     - +1.0 saturates to 8191 in the table and the seeds. The four axis steps are applied as exact quarter turns.
     - model (every rotation, full-scale tones, adverse inputs, worst figure printed); every bench run checks all 839 bins, r = 0, 128, 256 and 384 included
   * - DR-2
     - A one-cycle stall in mid-pass with the sample buffer unstalled: holding the read address reads the next word again, so one sample is lost and one used twice.
     - high
     - While stalled the feeder holds its address and drives ``B_REN`` low, so ``B_DOUT`` keeps the word in flight.
     - bench ``test=stalls`` (stall at every position of a pass); bound assertion on the five-cycle sample path
   * - DR-3
     - ``bin_ready`` registered before use: when ready falls one bin is lost, when it rises one is sent twice.
     - high
     - Two-entry skid buffer at the bin port. ``bin_ready`` enables only the port and skid registers.
     - bench ``test=ready`` (ready toggling every cycle and at random, 839 bins per antenna counted); bound valid/ready assertions
   * - DR-4
     - A stall during the seed cycles of a pass leaves a lane starting the next pass with the old seed.
     - high
     - Seed bus and seed shadows are outside the stall, the shadow is loaded by the stalled ``bc_first``, and seeds for a pass are sent only after the previous pass's first sample reached the lanes.
     - bench ``test=stalls`` (stall sweep covers the seed cycles and pass boundaries), checked against the reference model
   * - DR-5
     - With 18 lanes the bank address 6 x pass + 2 x (g div 4) + mirror overlaps between passes, and the last pass has twelve idle lanes.
     - medium
     - Bank r mod 4, address 256 a + 2 (r div 4) + mirror for either lane count. Queues sized for the larger pass.
     - model (bank map for 2 and 3 lanes); bench at the chosen lane count
   * - DR-6
     - The plan counted four broadcast stages with one spare, but the capture register at the SRAM pins makes five, which is the limit.
     - medium
     - Five cycles stated, none spare. ``bc_first``, ``bc_last`` and the seed load aligned to five.
     - bound assertion: a lane operand equals the sample read five unstalled cycles earlier; placed timing of each stage
   * - DR-7
     - With a configuration update toggle, a core reset leaves defaults or reloads depending on how many writes came before, and a ring reset can push defaults into the core mid-preamble.
     - medium
     - Four-phase handshakes. After a core reset the core asks for the configuration. After a ring reset the ring sends its reset configuration once, and the specification states both outcomes.
     - bench ``test=resets`` (each reset alone after odd and even numbers of writes, mid-traffic, access in the first cycle after release)
   * - DR-8
     - ``rst_core_n`` falling just before an edge clears SRAM control flops inside the setup window during a table write, and can tear a bin beat.
     - medium
     - Every register of a domain takes the reset synchronized on both edges.
     - bench ``test=resets`` (core reset during a table write and during output, then table readback and bin check)
   * - DR-9
     - Metal1 and Metal5 both run horizontally here, so tile Metal5 straps between rails reach only the rail below them.
     - high
     - Tile Metal5 straps lie over the Metal1 rails with via stacks in columns. The top's vertical TopMetal1 crosses them.
     - tile grid and IR drop in sign-off; the top's connection to the tile straps
   * - DR-10
     - At 58% a tile is about 692 x 662 um, and three in a row reach past the keep-out edge.
     - medium
     - Block outline derived from the tile width, W = 4 (3w + 90) / 3.
     - floorplan check in CI (keep-out empty, channels, 4:3, macros legal)
   * - DR-11
     - Clock branches from taps in the central channel run 1.1 to 1.8 mm past the SRAM rows, adding unshared latency to the single-cycle stall and broadcast.
     - medium
     - Trunk through the feeder gap, then along each logic band to the six tile clock pins, built by the block's own tree script (physical design document, section Clock plan). In flat timing of commit 487c3af the tiles' registers are clocked 0.011 to 0.169 ns after the block's mean at slow, against up to 0.40 ns early on the stock tree.
     - flat timing across both levels at the sign-off corners: clock latency offset per tile, stall and broadcast slack per tile and lane (README)
   * - R2-1
     - A core reset 0.3 ns before an edge clears the logic ahead of the table's address and write-enable flops, so the SRAM writes a wrong entry before the synchronized reset arrives.
     - high
     - The whole core domain, not only the SRAM and port flops, takes the reset synchronized on both edges, so no register ahead of an SRAM pin changes between edges.
     - bench ``test=resets`` (core reset during a table write, table read back)
   * - R2-2
     - A ring reset clears the payload of a table write that the core is still synchronizing, and the core writes 0 to entry 0. After a core reset, an unconditional take of the configuration can catch bits in the middle of a change.
     - high
     - Payload registers have no reset and are held until acknowledged. The core asks for its configuration through a handshake after every reset.
     - bench ``test=table`` (ring reset during a table write, table read back) and ``test=resets`` (core reset released in each phase of a transfer)
   * - R2-3
     - After an overrun the plan does not say which samples are kept, and both choices send 839 plausible but wrong bins per antenna.
     - high
     - An overrun or a misplaced start discards the preamble for both antennas, sends none of its bins, and counts it. The next start flag begins a clean preamble.
     - bench ``test=ready``
   * - R2-4
     - The bin registers, balanced to the tiles' clock latency of about 3.5 ns, leave too little of the 4.2 ns output budget.
     - medium
     - Met without an early tap, which is not built. With the clock tree of the physical design document (section Clock plan) every register on a ``bin_*`` path lies within 0.05 ns of the block's mean latency at global route, at both corners, and the worst ``bin_*`` output keeps +1.86 ns of setup slack there at the slow corner against the 4.2 ns budget (Block clock tree run record). In the block's full sign-off of 26 December (commit 6cad4ec), on the earlier tree, the output had +2.24 ns, ``bin_ready`` +0.99 ns, and the port registers lay within 0.33 ns of the mean.
     - block timing at sign-off (``bin_*`` output slack against the 4.2 ns budget, check ``clocks`` for port registers)
   * - R2-5
     - The stall reaches the far tile across about 1.3 mm, and no tile port has a delay budget, so each level can pass while flat timing fails.
     - medium
     - Tile port budgets measured from the tile's clock pin, with the launch latency included, stated once in the physical design document and used in both levels' constraints.
     - tile and block sign-off timing; the flat timing script reports the stall and broadcast slack into each lane of each tile, with max-RC parasitics at slow and min-RC at fast (commit 487c3af: stall setup at least +2.948 ns, broadcast hold at least +0.152 ns)
   * - R2-6
     - The twiddle recursion reaches -8193 at r = 64 and wraps to +8191 in 14 bits.
     - medium
     - Each rounded recursion result saturates to -8192 .. 8191, in the RTL and the model.
     - model (saturation case); every bench run checks r = 64
   * - R3-1
     - The block had no core inset, so its outer rows, rails and strap ends stood on the die's edges, and its GDS reached past the die: (-0.24, -0.63) to (3,467.76, 2,600.86) um against (0, 0) to (3,467.52, 2,600.64), with TopMetal1 0.63 um past the south edge and NWell 0.24 um past the west and east edges. The chip places the block by its LEF outline, so these shapes would break its DRC at the block's edge. The project's GDS check allowed 1 um past the die.
     - high
     - The block's core is inset by four sites and a row as the tile's is, and the grid stops at the core. The tiles keep their places at the die's edges (physical design document, section Outline of the block).
     - GDS check (``make check-gds``): every shape of every layer, through the hierarchy, within the die at both levels; it fails on the 1.0 block with 18 layers past the die
   * - R3-2
     - Neither level had spare cells, so no logic change could be made on the released layouts without new base layers.
     - medium
     - Clusters of 12 spare cells on a grid at both levels, inserted after global placement, inputs tied, gates dont_touch (physical design document, section Spare cells).
     - spare check (``make check-spares``): counts by kind, share of placed cells, and the largest distance from a register to a spare of each kind, against the plan; it fails on the 1.0 databases
   * - R3-3
     - The Liberty views had no supply pins: no ``voltage_map`` or ``pg_pin``, and the tile's listed ``VDD`` and ``VSS`` as signal inputs. They also had no leakage, and the tile's area was not its outline's.
     - medium
     - Every view of both levels, at each corner, carries the voltage maps, ``pg_pin`` groups for ``VDD`` and ``VSS``, related supply pins on every signal pin, the level's leakage from that corner's power report and the outline's area (integration notes, section Estimates in the views).
     - hand-off load test (``make handoff-check``), which fails on the 1.0 views
   * - R3-4
     - The kit's extra DRC rules were left out of the block's sign-off, and the latch-up deck had not finished after 5.4 hours on release 1.0, so latch-up has no verdict at the block.
     - medium
     - The extra decks run on the new layout with ``signoff/grazer_prach_extra.toml`` for as long as the session allows. They do not gate a release.
     - the block's sign-off record, section Extra DRC rules
   * - R4-1
     - The tile's setup slack fell from +0.197 to +0.102 ns with the spares and their 1,372 ties (more cells than the spares themselves), and release 1.1 did not split the cause.
     - low
     - A trial of the tile to global route without the spare stage, against the 1.1 build at the same stage and thread count: the spares cost 0.024 ns there, all of it in the legalization that follows setup repair at global route, on lane 1's rotation cone through one cluster. The rest of the loss comes after global route and is not split. A fix would change base layers and is not part of release 1.2.
     - ``runs/tile_spare_cost.rst`` (``make ... SPARES=0 groute``, ``scripts/stage_timing.tcl``, ``scripts/stage_trace.tcl``)
   * - R4-2
     - Latch-up at the block had no verdict in two releases, and the front-end extra deck (``extra0``) was killed for memory on release 1.1 while two block sign-off runs shared the machine.
     - medium
     - The extra decks run on the release 1.2 layout (``signoff/grazer_prach_extra.toml --only drc``, own ``--out``) from as soon as that layout exists, with at least 12 GB of memory kept free beside them and never two block sign-off runs at once. They do not gate a release.
     - the block's sign-off record, section Extra DRC rules on the release 1.2 layout: every deck clean, ``extra4`` (``LU.c``, ``LU.c1``) after 6.8 hours
   * - R4-3
     - The physical design document's account of how a metal-only change uses the spares had not been tried.
     - low
     - Release 1.2 made such a change, and the account now says what it met: four clusters instead of one, gates standing in for one another, the fanout limit, dont_touch on spares and ties, ties kept with their nets, and how a later revision changes ``REVISION`` (physical design document, section Spare cells).
     - ``runs/eco_1.2.rst``; block sign-off with ``[frozen]``; ``make check-spares``, ``make check-layers``, ``make check-eco``
   * - R5-1
     - The flow's final setup WNS was 0.28 to 0.40 ns kinder than sign-off's at both levels in every release (release 1.2: tile +0.387 against +0.102 ns, block +0.720 against +0.318 ns), and the cause was never split, so the flow's repair margins aimed at figures that sign-off did not confirm.
     - medium
     - The split (``make timing-split``) puts the whole tile difference and most of the block's in the RC corner: the final stage read the nominal SPEF at both corners. It now times each corner with its own SPEF and reads the constraints after the parasitics, in a session of its own, as sign-off does. The estimates of the earlier stages are scaled per corner too; their remaining difference from extraction is measured and taken into the tile's margins (physical design document, section Flow).
     - ``runs/flow_signoff_timing.rst``, ``runs/tile_recovery_1.3.rst``; the run table's sign-off columns
   * - R5-2
     - Latch-up had a verdict only for the release 1.1 front end, and release 1.3 places every cell anew.
     - medium
     - The extra decks run on the release 1.3 layout (``signoff/grazer_prach_extra.toml --only drc``, own ``--out``) once the release's sign-off runs are over, with no other block sign-off run beside them and at least 12 GB free. They do not gate the release.
     - the block's sign-off record, sections Extra DRC rules on the release 1.3 and 1.4 layouts; open: on the filled 1.4 block, whose front end is release 1.3's (``make check-fill``), the run started in the first minute of a session passed every deck but the one for ``LU.c`` and ``LU.c1``, which had not ended after 6.85 hours (release record of release 1.4, section Latch-up on the filled block)
   * - R5-3
     - What ``REVISION`` names on a release that changes the layout and not the function was not written down.
     - low
     - ``REVISION`` names the revision of the function, so release 1.3 reads 0x0000_0102 as release 1.2 does, and the chip's mask revision tells the two layouts apart (interface document, section Registers; integration notes).
     - bench ``test=table`` reads 0x0000_0102 and checks that writes leave it
   * - R5-4
     - After the 1.2 patch, registers by the ring station were up to 246 um from a free inverter, OR2 or flop (aim 150 um).
     - low
     - Release 1.3 is built anew from the 1.2 RTL, so the function is in the logic and every spare is free again.
     - spare check (``make check-spares``), which fails a register farther than 150 um from a free spare of any kind at the block
   * - R6-1
     - The clock plan's register spread of at most 0.3 ns at slow is missed at both levels in release 1.3 (tile 0.304 ns, block 0.347 ns at sign-off), and the README gave the figures without saying so.
     - low
     - Written plainly in the README's targets, the physical design document (sections Tile, Clock plan and Block, Clock plan) and the integration notes, with the cause of each: at the tile three ungated registers behind a chain of 14 delay buffers, at the block the spread that the tree stage's padding leaves once routed. The fix is the next base-layer release's.
     - ``runs/tile_clock_skew_1.3.rst``, ``runs/block_clock_skew_1.3.rst``; open for the next base-layer release
   * - R6-2
     - Density and fill had never been checked at either level, so the chip could not take the block as it stood.
     - high
     - Release 1.4 fills both GDS files after the final stage (``flow/gds_fill.py``) and the block's sign-off runs the kit's density rules (physical design document, section Fill).
     - block sign-off with ``[decks] density``; ``runs/release_1.4.rst``
   * - R6-3
     - The block's own cells grew by 17,466 um2 and 0.722 mW from release 1.2 to 1.3, of which 10,359 um2 is accounted for and the power not split.
     - low
     - None yet.
     - open, for the next base-layer release
   * - R6-4
     - The tile's post-route setup repair stops in ``repair_timing`` with RSZ-0074 on a changed clock tree (trials T3 and T14), so the flow can finish only trees that happen not to meet it.
     - medium
     - None yet. Trial T14 stopped at ``fanout2065/X`` on net ``net2063``, at grid point (399.6, 651.6) um; trial T3's log is no longer kept, and its record names neither place nor net.
     - open, for the next base-layer release; ``runs/tile_clock_skew_1.3.rst``, section Trial T14
   * - R7-1
     - A discard of the oldest preamble by the lagging antenna idled the leading antenna, which had already begun the next preamble, so that preamble was lost too.
     - high
     - Release 1.5: such a discard idles only the antennas still in the oldest preamble and keeps the next one's slots (interface document, section Sample port).
     - bench ``test=faults``, case lagging misplaced start
   * - R7-2
     - Start-flag faults set ``SEG_MAX.overrun`` through the overrun of an antenna that ran a preamble alone, so software would blame the framer.
     - high
     - Release 1.5: such an overrun discards without setting the flag; the assertions follow the rule.
     - bench ``test=faults``, cases restart, misplaced pair, missing start and second start; ``a_overrun_flag_rises_on_drop``, ``a_overrun_flag_set_by_drop``
   * - R7-3
     - ``CTRL.enable`` cleared between the two antennas' start flags lost the preamble in progress.
     - medium
     - Release 1.5: the enable gates only the first start flag of a preamble.
     - bench ``test=faults``, case enable cleared
   * - R7-4
     - Antenna 0 ahead by 64 to 80 with preambles back to back overran, because the last pass of segment 15 waited for both antennas' sample 1023.
     - high
     - Release 1.5: the wait moved from the feeder to the hand-over of finished words to the output.
     - bench ``test=skew``, case lead 80 back to back
   * - R7-5
     - The skew limits held only with 66 cycles of margin, which one stall a pass or a table write used up.
     - high
     - Release 1.5: the feeder takes the antennas' segments in the order in which their slots fill.
     - bench ``test=skew``, case stall test; ``test=faults``, case table rewrites
   * - R8-1
     - Antenna 1 ahead by 16, preambles back to back, the beats before antenna 1's sample 64 of the next preamble up to 2,940 cycles early: the feeder started antenna 1's segment 0 job right after antenna 0's segment 15 and its wait for the output raised the stall at once. The stall held the end of segment 15 in the lanes, so the output never got the results it waited for, and the block hung until an overrun discarded the next preamble.
     - high
     - Release 1.6: the output wait does not start the pass at once and raises the stall only after eight more unstalled cycles, once the last sample read has been summed.
     - bench ``test=order``, cases early beats and pause
   * - R8-2
     - Antenna 0 ahead by 64 to 80: the feeder prepared the seeds of antenna 1's next job, but antenna 0's slot filled first, so the seeds were made again and every segment took 4,522 cycles (4,592 with one stall a pass). A misplaced start of the leading antenna did the same to the earlier preamble's segment 15.
     - medium
     - Release 1.6: the next job is chosen from the slots' fill and chosen again while the feeder waits, and a drop keeps the running antenna's prepared job.
     - bench ``test=resets`` and ``test=skew`` (``SEG_MAX`` with antenna 0 ahead by 80), ``test=order``, case leading misplaced start
   * - R8-3
     - The interface allowed samples up to 3,000 cycles early at both skew limits. With antenna 0 ahead by 80 and preambles back to back, antenna 1's last slot of a preamble is free only about 1,500 cycles before its reuse, since antenna 0's first job of the next preamble waits for the output and goes first.
     - medium
     - Release 1.6 documents: 2,990 cycles with antenna 1 ahead by 16 and 1,340 with antenna 0 ahead by 80 (interface document, section Sample port).
     - scratch measurement of every slot's margin at both limits and inside them, recorded in the release record of release 1.6; the order run's windows stay within 2,990
   * - R9-1
     - Antenna 0 ahead by 63 or 64, each beat up to 35 cycles off its grid: the two candidate slots fill less than a sample apart and their counts swap lead with nearly every beat. The feeder followed the choice while it waited between jobs and made the seeds again at each flip, so a segment took up to 4,566 cycles (4,634 with one stall a pass, over the 4,600 of the requirements).
     - high
     - Release 1.7: the feeder keeps the chosen job until the other one can go and the chosen one cannot, the other candidate's first seeds wait in a standby store and are swapped in, and the choice moves to the second-to-last pass so that both are ready when the job ends.
     - bench ``test=jitter``, cases jitter and jitter with stalls
   * - R9-2
     - A misplaced start of antenna 1 while the feeder reads the last pass of its segment 14 job: the drop waits for that pass, and the dropped job's count stayed in the job counter, so the next job of antenna 0 read 6,720.
     - medium
     - Release 1.7: the job counter is cleared at the end of every job, a dropped one included.
     - bench ``test=jitter``, case misplaced start, 64 ahead
   * - R10-1
     - ``STALL_TEST`` at position 0 (one to four stall cycles at every pass's first read) after a core reset, one preamble in step on the grid: the feeder asked for the standby read while the second-to-last pass's first read was held, before the next job was chosen, so the last pass and the next job's first pass each waited about 7 cycles for seeds. ``SEG_MAX`` read 4,564 against 4,550 to 4,552.
     - medium
     - Release 1.9: in the second-to-last pass the standby read waits for that pass's first read.
     - bench ``test=standby``
