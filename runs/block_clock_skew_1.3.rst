Clock skew of the release 1.3 block
===================================

The block's sign-off reads a clock skew of 0.347 ns at the slow corner in
release 1.3, against 0.415 ns in release 1.2 and 0.450 ns in the first 1.3
build (Block sign-off record, section Release 1.3, first build). The clock
plan aims at a spread of at most 0.3 ns for the block's registers at slow
(physical design document, section Clock plan, Targets). This record reads
where the 0.347 ns comes from on the release 1.3 block. It changes nothing
in the release.

What was read
-------------

The block of the verification build of release 1.3 (``make signoff`` on a
clean clone of commit e3e7414 on 28 December 2026, whose build files are
those of 0785f0c). Its ``grazer_prach/12_final.odb`` has the SHA-256 of the
release record, ``d8a8dac0...``, and it is also the layout that sign-off
timed. Sign-off's slow extraction
(``build/signoff/grazer_prach/parasitics/slow_1p08V_125C.spef``) is byte for
byte the flow's ``grazer_prach.slow.spef`` but for its date line.

* Sign-off's ``report.json`` of the block. The skew is a figure of the clocks
  check (``clock_skew_ns`` 0.347227), not an item. The items give the port
  registers (0.13439 ns, ``bin_data[59]$_DFF_PN0_/CLK`` at 3.84 ns, mean
  3.706, 116 port registers, at most 0.5) and the clock-pin slew. The slow
  session's list of clock sinks (``timing/func/slow_1p08V_125C/sta.tsv``)
  holds 5,043 ``clk_core`` and 261 ``clk_ring`` registers and no macro pin.
  Its ``clk_core`` maximum less its minimum, 3.878625 less 3.531398 ns, is the
  figure.
* ``block_skew_probe.tcl``, a copy of ``scripts/clock_skew_probe.tcl`` made
  for the block (text at the end). It reads the kit's and the tiles' slow
  views, the final database and sign-off's slow SPEF, and it times the
  functional SDC as sign-off does, with ``scan_en`` held and the SPEF read
  before and after the constraints. It writes every clock pin that has an
  arrival, the tiles' and SRAMs' pins included, with its clock, driver, port
  kind and the clock path up to the port. It ran in 40 s on two threads::

    LEVEL=grazer_prach BUILD_DIR=build/grazer_prach THREADS=2 CORNER=slow \
      SPEF=build/signoff/grazer_prach/parasitics/slow_1p08V_125C.spef OUT=arrivals_slow.txt \
      openroad -no_init -no_splash -exit -threads 2 block_skew_probe.tcl

* ``block_skew_summary.py`` (text at the end) on that output, with the CTS
  stage's last arrival file, the final DEF and netlist and sign-off's
  ``power/instances.tsv``::

    python3 block_skew_summary.py arrivals_slow.txt \
      --cts build/grazer_prach/reports/cts_arrivals_slow.txt \
      --def build/grazer_prach/12_final.def --netlist build/grazer_prach/12_final.v \
      --power build/signoff/grazer_prach/power/instances.tsv \
      --apart "south_registers (free)" --apart "gen_broadcast[2].u_sample_gate" \
      --apart "gen_bank[2].u_bank_control.u_operand_gate.u_cell_north"

  It was run again with the south band's free registers alone, with them
  and the broadcast gate, and with the bank 2 north side alone.
* ``block_skew_paths.tcl`` (text at the end), the arrival at every node of
  the tree above ``bc_last[1]``, ``bc_sample[56]``, the bank 2
  ``operand_data[44]``, the bank 2 SRAM and ``u_tile1``, in a session like
  the probe's.
* The CTS stage's log (``logs/cts.log``) and the flat timing log of the
  same build (``make check-flat``, slow corner).

The probe's arrivals of all 5,304 registers agree with sign-off's list to
0.1 ps, and it finds sign-off's 116 ``clk_core`` and 32 ``clk_ring`` port
registers.

Findings
--------

The probe reads 5,043 ``clk_core`` registers from 3.531 to 3.879 ns, a spread
of 0.347 ns, which is sign-off's skew. The tiles' and SRAMs' clock pins are
not among them, since sign-off leaves macros out of its clock arrivals::

    clk_core: registers 5043: min 3.531 mean 3.706 max 3.879 spread 0.347 ns
      1% to 99%: 3.564 to 3.842 ns
      port registers 116: -0.113 to +0.134 ns from the mean
    clk_ring: registers 261: min 1.457 mean 1.569 max 1.673 spread 0.215 ns
    clk_core by root (registers, min mean max, pads on the way):
      channel_registers_1      184 (0 gated) 3.587 3.611 3.663 ns, -0.095 from the mean, pads 6 to 6
      north_gates              552 (552 gated) 3.604 3.700 3.774 ns, -0.006 from the mean, pads 7 to 11
      channel_gates           3551 (3551 gated) 3.531 3.709 3.851 ns, +0.003 from the mean, pads 1 to 8
      south_gates              168 (168 gated) 3.670 3.760 3.861 ns, +0.054 from the mean, pads 10 to 11
      south_registers           18 (0 gated) 3.835 3.848 3.879 ns, +0.142 from the mean, pads 15 to 15
    CTS stage's last round: min 4.371 mean 4.518 max 4.747 spread 0.376 ns
    group means against the block's mean, sign-off less CTS stage: -0.231 to +0.123 ns, standard deviation 0.065
    earliest: u_result_collector.gen_bank[2].u_bank_control.operand_data[44]$_DFF_P_/CLK 3.531 ns,
      channel_gates u_result_collector.gen_bank[2].u_bank_control.u_operand_gate.u_cell_north at (1595, 1599) um
    latest: bc_last[1]$_DFFE_PN0N_/CLK 3.879 ns, south_registers (free) at (1147, 832) um
    latest: bc_sample[56]$_DFF_P_/CLK 3.861 ns, south_gates u_feeder.gen_broadcast[2].u_sample_gate.u_cell at (2067, 858) um

The maximum is set by the south band's free registers, the per-tile copies
of the feeder's broadcast control, ``seed_valid`` and the tile reset stages
of tiles 0 to 2 (18 registers, 3.835 to 3.879 ns, ``bc_last[1]`` the
latest). They hang on ``clk_core_south_registers_root`` behind 15 pads
(``sg13g2_buf_2``, from 1.341 to 3.113 ns in the path report) and a tree of
four levels along the band. The north band's free registers, those of tiles
3 to 5 and the core reset synchronizer, sit behind 14 pads at -0.033 ns. The
registers of the feeder's broadcast gate 2
(``u_feeder.gen_broadcast[2].u_sample_gate``, 24 registers at 3.859 to
3.861 ns) come 18 ps before the latest. The minimum is set by the
north side of the bank 2 operand gate, one of the split gates whose
registers lie on both sides of the upper SRAM row (64 registers from 3.531
ns, the side's mean 0.156 ns before the block's). The bank 3 operand
gate's north side follows at -0.118 ns.

Neither end is a macro, a delay buffer or a split between gated and ungated
branches. The minimum is gated and the maximum ungated, but a gated group
stands 18 ps below the maximum, and the channel's free stretches lie within
-0.095 to +0.029 ns of the mean. The far end of the channel leans late. The
gates' tree of the channel has its root at the feeder gap (x = 909 um), and
at sign-off the registers at x 2,500 to 3,000 um, 301 of the 534 behind
``u_bin_output``'s gates near the east edge, arrive 0.066 ns after the mean
while those at x 500 to 1,000 um arrive 0.072 ns before it. At the CTS
stage every 500 um column lay within 0.010 ns of the mean.

.. list-table::
   :header-rows: 1

   * - Figure (``clk_core``, slow)
     - CTS stage, last round (global-route estimates)
     - Sign-off (extraction)
   * - Register mean
     - 4.518 ns
     - 3.706 ns
   * - Earliest register
     - 4.371 ns, bank 1 ``operand_data[19]``
     - 3.531 ns, bank 2 ``operand_data[44]``
   * - Latest register
     - 4.747 ns, bank 0 ``entry_data[9]`` (row 0 gate, south side)
     - 3.879 ns, ``bc_last[1]``
   * - Spread
     - 0.376 ns
     - 0.347 ns
   * - South band's free registers (18) against the mean
     - +0.086 ns
     - +0.142 ns
   * - Feeder's broadcast gate 2 (24)
     - +0.060 ns
     - +0.155 ns
   * - Bank 2 operand gate, north side (64)
     - -0.005 ns
     - -0.156 ns
   * - Bank 3 operand gate, north side (64)
     - +0.060 ns
     - -0.118 ns
   * - Bank 0 row 0 gate, south side (81)
     - +0.190 ns
     - -0.041 ns
   * - Registers at x 500 to 1,000 um / 2,500 to 3,000 um
     - -0.008 / +0.002 ns
     - -0.072 / +0.066 ns

The cause is the precision of the balancing, not one branch. The CTS stage
balances group means on global-route estimates in steps of one pad (about
0.12 ns) and cannot take a pad back, and its own last measurement already
spread the registers over 0.376 ns. Routing and extraction then moved the 79
groups against each other by -0.23 to +0.12 ns, which put the south band's
free registers and the feeder's broadcast gate 2 at the top and the north
sides of two operand gates that cross the upper SRAM row at the bottom. The
south band's free registers had come 0.09 ns over the target of 4.514 ns in
the second balancing round (``free registers 4.605 ...`` in the log), and
the later rounds could not take that back. The groups at either end of the
CTS stage's spread ended near the middle at sign-off. That the first 1.3
build read 0.450 ns with the same flow fits a figure that moves from one
build to the next.

Without the three groups at the ends (106 registers), the other 4,937 spread
over 0.284 ns, within the plan's 0.3 ns, from the bank 2 descriptor gate at
3.567 ns to ``u_bin_output``'s return gate 3 at 3.851 ns, and the port
registers lie within -0.114 to +0.134 ns of their mean. Without the south
band's free registers alone the spread is 0.330 ns, without them and the
broadcast gate 0.319 ns, and without the bank 2 north side alone 0.312 ns.
Taking a pad off ``clk_core_south_registers_root`` would therefore not bring
the figure within 0.3 ns by itself.

Port registers
~~~~~~~~~~~~~~

The 116 ``clk_core`` port registers lie within -0.113 to +0.134 ns of the
mean, the latest ones the ``bin_*`` registers behind ``u_bin_output``'s port
and return gates at the east end. Sign-off's 0.134 ns is one of them
(``bin_data[59]``). The 32 ``clk_ring`` port registers lie within -0.112 to
+0.104 ns of that clock's mean.

Tiles and SRAMs
~~~~~~~~~~~~~~~

The tiles' clock pins see 2.247 (``u_tile5``) to 2.357 ns (``u_tile0``),
1.35 to 1.46 ns before the block's register mean, which the tile's own tree
makes up (its Liberty gives clock tree path arcs of 1.381 to 1.708 ns at
slow). In the flat timing of the same build the tiles' registers have means
of 3.717 to 3.828 ns, 0.012 to 0.123 ns after the block's mean of 3.705 ns,
within the plan's 0.15 ns. The seven SRAM clock pins see 3.279 to 3.424 ns,
0.281 to 0.427 ns ahead of the register mean, about the plan's lead of 0.4
ns and within its limit of 0.5 ns. Both lie outside sign-off's skew figure.

Delay buffers
~~~~~~~~~~~~~

The block holds two of the tree builder's delay buffers, ``delaybuf_0_`` and
``delaybuf_1_`` (``sg13g2_buf_16``), in a chain between the ``clk_ring`` port
buffers and ``clkbuf_regs_0_``, the root of the ring's 78 ungated registers.
Those registers still arrive first on that clock (1.457 to 1.477 ns against
1.540 to 1.673 ns for the 183 gated ones), so the ring's spread is 0.215 ns.
The two buffers draw 0.0127 mW of the block's 178.554 mW at sign-off.
``clk_core`` has none. Its trunk, chains and roots come from the stage's own
script, and its balance from pads.

The repository's probe
~~~~~~~~~~~~~~~~~~~~~~

The repository's probe takes the first pin of an output path as the path's
start. On the block that pin is the clock port, and on the tile, run
unchanged, the probe marks no register as ``out`` either. The copy here
takes the path's startpoint. The same one-line change on the release 1.3
tile finds 129 port registers in place of 127 (94 ``in``, 35 ``out``), and
the tile's figures stay as recorded (-0.036 to +0.260 ns, and -0.035 to
+0.049 ns without the three ungated registers).

Not read
--------

The release 1.2 block and the first 1.3 build were not read this way, so why
they read 0.415 and 0.450 ns is not known. Only the slow corner was probed.
No tree was rebuilt, so the effect of a pad less on the south band's root,
or of balancing on extracted parasitics, is not measured.

Scripts of this reading
-----------------------

They are kept here only and were run from the repository's root.

``block_skew_probe.tcl``. Against ``scripts/clock_skew_probe.tcl`` it also
sources the block's clock tree queries, reads a given SPEF before and after
the SDC in place of ``read_constraints``, leaves the clocks, ``scan_en``,
``scan_mode`` and the resets out of the inputs, takes each output path's
startpoint, finds each sink's own clock pin, and writes three more fields
(clock, sink kind, clock path) for every clock pin::

    # Block version of scripts/clock_skew_probe.tcl: register and macro clock
    # arrivals of grazer_prach's final database at one corner, on a given SPEF,
    # timed as sign-off times it (functional SDC with scan_en held, SPEF read
    # before and after the constraints). A measurement, not a check.
    #   LEVEL=grazer_prach BUILD_DIR=build/grazer_prach THREADS=2 CORNER=slow SPEF=file OUT=file \
    #     openroad -no_init -no_splash -exit -threads 2 block_skew_probe.tcl
    # OUT: one line a clock pin: pin, arrival (ns), driving pin, cell, port kind
    # ("in", "out" or "-"), clock, sink kind (register, tile, sram), and the
    # clock path from the sink up to the port, instance:cell joined by commas.
    source flow/common.tcl
    source flow/grazer_prach/clock_tree.tcl
    set corner $::env(CORNER)
    read_views $corner
    read_db $build/12_final.odb
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
    read_sdc $::constraints
    read_spef $::env(SPEF)

    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
      dict for {pin corners} $pins {
        dict set arrivals [sta::get_full_name $pin] [list [expr {[dict get $corners $corner] * 1e9}] $clock [sta::sta_to_db_pin $pin]]
      }
    }
    # port registers: fan-out of inputs with a clocked budget, fan-in of outputs
    set ports {}
    set ins {}
    foreach p [get_ports -filter "direction==input"] {
      if {[get_name $p] ni {clk_core clk_ring scan_en scan_mode rst_core_n rst_ring_n}} { lappend ins $p }
    }
    foreach path [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [$path pin]]
      dict set ports [file dirname $pin] in
    }
    foreach path [find_timing_paths -to [get_ports -filter "direction==output"] -group_path_count 100000 -endpoint_path_count 1000] {
      set start [get_full_name [get_property $path startpoint]]
      dict set ports [file dirname $start] out
    }
    puts "port registers: [dict size $ports]"
    set channel [open $::env(OUT).ports w]
    dict for {inst kind} $ports { puts $channel "$inst $kind" }
    close $channel

    # The clock path of a sink, from its driver up to the port
    proc clock_path {iterm} {
      set chain {}
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend chain "[$inst getName]:[[$inst getMaster] getName]"
        set input [$inst findITerm [expr {[is_clock_gate [$inst getMaster]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
      return [join $chain ,]
    }

    set out [open $::env(OUT) w]
    dict for {pin entry} $arrivals {
      lassign $entry t clock iterm
      set inst [file dirname $pin]
      set master [[$iterm getInst] getMaster]
      set kind [expr {[$master getName] eq $::tile ? "tile" : ([is_kit_sram [$master getName]] ? "sram" : "register")}]
      set drv [[$iterm getNet] getFirstOutput]
      set port "-"
      if {[dict exists $ports $inst]} { set port [dict get $ports $inst] }
      puts $out [format "%s %.4f %s %s %s %s %s %s" $pin $t [term_name $drv] [$master getName] $port $clock $kind [clock_path $iterm]]
    }
    close $out
    if {![dict size $arrivals]} { error "block_skew_probe: no clock pin has an arrival" }
    lassign [tile_tree_latency $corner] tile_min tile_max
    puts [format "tile latency from its Liberty at %s: %.3f to %.3f ns" $corner $tile_min $tile_max]
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3

``block_skew_paths.tcl``::

    # Clock arrival at every node of the tree above some clock pins, in a
    # session like block_skew_probe.tcl's, midway between early and late.
    #   LEVEL=grazer_prach BUILD_DIR=build/grazer_prach THREADS=2 CORNER=slow SPEF=file PINS="pin ..." \
    #     openroad -no_init -no_splash -exit -threads 2 block_skew_paths.tcl
    source flow/common.tcl
    set corner $::env(CORNER)
    read_views $corner
    read_db $build/12_final.odb
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
    read_sdc $::constraints
    read_spef $::env(SPEF)
    sta::worst_slack_cmd max

    proc mid {pin} {
      expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }
    foreach name $::env(PINS) {
      set pin [get_pins $name]
      set lines {}
      set previous [mid $pin]
      lappend lines [format "  %-70s %-16s %7.3f" [get_full_name $pin] sink $previous]
      while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
          lappend lines [format "  %-70s %-16s %7.3f" "port [get_full_name [get_ports -of_objects $net]]" port 0.0]
          break
        }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        lappend lines [format "  %-70s %-16s %7.3f" [get_full_name $driver] $ref [mid $driver]]
        set input [get_pins -quiet [get_full_name $cell]/CLK]
        if {$input eq "" || ![string match *lgcp* $ref]} { set input [get_pins [get_full_name $cell]/A] }
        set pin $input
      }
      puts "clock path of $name, arrivals (ns), from the sink up:"
      foreach line $lines { puts $line }
    }

``block_skew_summary.py`` reads the probe's eight fields. Of
``scripts/clock_skew_summary.py`` it keeps the overall figures, the port
registers and the ``--apart`` measure, now repeatable and matched against a
group's label. It lists the delay buffers with their power in place of
their chains::

    #!/usr/bin/env python3
    """Block version of scripts/clock_skew_summary.py, for block_skew_probe.tcl's
    output: register clock arrivals by clock, by root of the block's tree and by
    clock gate (or split side), port registers against the mean, the tiles' and
    SRAMs' clock pins apart, the spread without named groups, and the tree
    builder's delay buffers with their power. A measurement, not a check."""
    import argparse, collections, re, statistics, sys

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="file written by block_skew_probe.tcl")
    parser.add_argument("--clock", default="clk_core", help="clock whose groups are listed")
    parser.add_argument("--cts", help="the CTS stage's last arrival file (reports/cts_arrivals_slow.txt), to compare")
    parser.add_argument("--def", dest="deffile", help="final DEF, for the places of the earliest and latest registers")
    parser.add_argument("--netlist", help="final Verilog netlist, for the delay buffers")
    parser.add_argument("--power", help="sign-off's power/instances.tsv, for the delay buffers' power")
    parser.add_argument("--apart", action="append", default=[], help="text in a group's label to measure apart (repeatable)")
    parser.add_argument("--top", type=int, default=6, help="groups to list at each end")
    args = parser.parse_args()

    BACKSLASH = chr(92)
    rows = []
    for number, line in enumerate(open(args.arrivals), 1):
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"{args.arrivals}:{number}: cannot parse '{line.rstrip()}'")
        pin, arrival, driver, cell, port, clock, kind, path = fields
        path = [tuple(node.rsplit(":", 1)) for node in path.split(",")]
        rows.append(dict(pin=pin.replace("\\", ""), t=float(arrival), driver=driver.replace("\\", ""),
                         cell=cell, port=port, clock=clock, kind=kind, path=path))
    if not rows:
        sys.exit(f"{args.arrivals}: no clock pin")

    def root(row):
        for name, _ in row["path"]:
            if name.endswith("_root"):
                return name[len("clk_core_"):-len("_root")] if name.startswith("clk_core_") else name
        return row["clock"]

    def label(row):
        """The root, and the nearest clock gate above the pin with its split side"""
        path = row["path"]
        for index, (name, master) in enumerate(path):
            if "lgcp" in master:
                side = ""
                if index and path[index - 1][1] == "sg13g2_buf_8" and path[index - 1][0].startswith(name):
                    side = path[index - 1][0][len(name):]
                return f"{root(row)} {name.replace(BACKSLASH, '')}{side}"
        return f"{root(row)} (free)"

    def pads(row):
        return sum(1 for name, _ in row["path"] if "_pad" in name)

    def stats(values):
        return min(values), statistics.mean(values), max(values)

    registers = [r for r in rows if r["kind"] == "register"]
    for clock in sorted({r["clock"] for r in registers}):
        times = [r["t"] for r in registers if r["clock"] == clock]
        low, mean, high = stats(times)
        print(f"{clock}: registers {len(times)}: min {low:.3f} mean {mean:.3f} max {high:.3f} spread {high - low:.3f} ns")
        ordered = sorted(times)
        print(f"  1% to 99%: {ordered[len(ordered) // 100]:.3f} to {ordered[len(ordered) * 99 // 100]:.3f} ns")
        ports = [r["t"] for r in registers if r["clock"] == clock and r["port"] != "-"]
        if ports:
            print(f"  port registers {len(ports)}: {min(ports) - mean:+.3f} to {max(ports) - mean:+.3f} ns from the mean")

    mine = [r for r in registers if r["clock"] == args.clock]
    mean = statistics.mean(r["t"] for r in mine)
    roots = collections.defaultdict(list)
    for r in mine:
        roots[root(r)].append(r)
    print(f"{args.clock} by root (registers, min mean max, pads on the way):")
    for name, members in sorted(roots.items(), key=lambda item: statistics.mean(r["t"] for r in item[1])):
        low, average, high = stats([r["t"] for r in members])
        gated = sum(1 for r in members if "(free)" not in label(r))
        counts = sorted({pads(r) for r in members})
        print(f"  {name:22s} {len(members):5d} ({gated} gated) {low:.3f} {average:.3f} {high:.3f} ns, "
              f"{average - mean:+.3f} from the mean, pads {counts[0]} to {counts[-1]}")

    cts = {}
    if args.cts:
        for line in open(args.cts):
            fields = line.replace("{", "").replace("}", "").replace("\\", "").split()
            cts[fields[1]] = float(fields[2])
        cts_mean = statistics.mean(cts[r["pin"]] for r in mine)
        cts_times = [cts[r["pin"]] for r in mine]
        print(f"CTS stage's last round: min {min(cts_times):.3f} mean {cts_mean:.3f} max {max(cts_times):.3f} "
              f"spread {max(cts_times) - min(cts_times):.3f} ns")

    groups = collections.defaultdict(list)
    for r in mine:
        groups[label(r)].append(r)
    def describe(name, members):
        low, average, high = stats([r["t"] for r in members])
        text = f"  {name:80s} {len(members):4d} {low:.3f} to {high:.3f}, mean {average - mean:+.3f}"
        if cts:
            text += f" (CTS {statistics.mean(cts[r['pin']] for r in members) - cts_mean:+.3f})"
        return text
    ordered = sorted(groups.items(), key=lambda item: statistics.mean(r["t"] for r in item[1]))
    print(f"groups {len(groups)} (root, gate and side; registers, range, mean against the block's mean); latest {args.top}:")
    for name, members in ordered[-args.top:][::-1]:
        print(describe(name, members))
    print(f"earliest {args.top}:")
    for name, members in ordered[:args.top]:
        print(describe(name, members))
    if cts:
        shifts = [statistics.mean(r["t"] for r in m) - mean - (statistics.mean(cts[r["pin"]] for r in m) - cts_mean)
                  for m in groups.values()]
        print(f"group means against the block's mean, sign-off less CTS stage: {min(shifts):+.3f} to {max(shifts):+.3f} ns, "
              f"standard deviation {statistics.pstdev(shifts):.3f}")

    places = {}
    if args.deffile:
        text = open(args.deffile).read()
        start = text.index("\nCOMPONENTS")
        for name, x, y in re.findall(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text[start:text.index("END COMPONENTS", start)]):
            places[name.replace("\\", "")] = (int(x) / 1000, int(y) / 1000)
    ends = sorted(mine, key=lambda r: r["t"])
    for tag, picked in (("earliest", ends[:3]), ("latest", ends[-3:][::-1])):
        for r in picked:
            where = places.get(r["pin"].rsplit("/", 1)[0])
            at = f" at ({where[0]:.0f}, {where[1]:.0f}) um" if where else ""
            print(f"{tag}: {r['pin']} {r['t']:.3f} ns, {label(r)}, driver {r['driver']}{at}")

    if places and cts:
        columns = collections.defaultdict(list)
        for r in mine:
            where = places.get(r["pin"].rsplit("/", 1)[0])
            if where:
                columns[int(where[0] // 500) * 500].append(r)
        print("by column of 500 um from the west edge (registers, mean against the block's mean at sign-off and at the CTS stage):")
        for x, members in sorted(columns.items()):
            print(f"  x {x:4d} to {x + 500:4d} um {len(members):5d} {statistics.mean(r['t'] for r in members) - mean:+.3f} "
                  f"{statistics.mean(cts[r['pin']] for r in members) - cts_mean:+.3f}")

    if args.apart:
        inside = [r for r in mine if any(text in label(r) for text in args.apart)]
        for text in args.apart:
            if not any(text in label(r) for r in inside):
                sys.exit(f"--apart {text}: matches no register")
        rest = [r for r in mine if not any(text in label(r) for text in args.apart)]
        low, average, high = stats([r["t"] for r in rest])
        print(f"without the groups {args.apart}:")
        print(f"  set apart {len(inside)}, {min(r['t'] for r in inside):.3f} to {max(r['t'] for r in inside):.3f} ns")
        print(f"  the other {len(rest)}: min {low:.3f} mean {average:.3f} max {high:.3f} spread {high - low:.3f} ns")
        rest_ports = [r["t"] for r in rest if r["port"] != "-"]
        if rest_ports:
            print(f"  their port registers {len(rest_ports)}: {min(rest_ports) - average:+.3f} to {max(rest_ports) - average:+.3f} ns from their mean")

    for kind in ("tile", "sram"):
        for r in sorted((r for r in rows if r["kind"] == kind), key=lambda r: r["pin"]):
            print(f"{kind} {r['pin']:42s} {r['t']:.3f} ns, {r['t'] - mean:+.3f} from the register mean, "
                  f"driver {r['driver']}, {pads(r)} pads")

    if args.netlist:
        text = open(args.netlist).read()
        cells = re.findall(r"(sg13g2_\w+)\s+(delaybuf_\S+)\s*\((.*?)\);", text, re.S)
        masters = collections.Counter(master for master, _, _ in cells)
        print(f"tree builder's delay buffers: {len(cells)} ({', '.join(f'{n} {m}' for m, n in masters.items())})")
        for master, name, body in cells:
            a = re.search(r"\.A\(([^)]*)\)", body)
            x = re.search(r"\.X\(([^)]*)\)", body)
            print(f"  {name} {master}: {a.group(1).strip() if a else '?'} -> {x.group(1).strip() if x else '?'}")
        if args.power:
            names = {name for _, name, _ in cells}
            total = 0.0
            found = 0
            header = None
            for line in open(args.power):
                fields = line.rstrip("\n").split("\t")
                if header is None:
                    header = fields
                    continue
                if fields[0] in names:
                    total += float(fields[header.index("total_w")])
                    found += 1
            print(f"  their power at sign-off: {total * 1e3:.4f} mW ({found} of {len(names)} found)")
