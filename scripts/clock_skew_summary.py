#!/usr/bin/env python3
"""Summary of scripts/clock_skew_probe.tcl's output: register clock arrivals,
grouped by the clock cell that drives them, port registers against the mean,
and the chains of the tree builder's delay buffers in the final netlist.
A measurement, not a check: it passes nothing and fails nothing."""
import argparse, collections, re, statistics, sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("arrivals", help="file written by scripts/clock_skew_probe.tcl")
parser.add_argument("--netlist", help="final Verilog netlist, for the delay buffer chains")
parser.add_argument("--apart", help="text in the driver names of a group to measure apart (spread and port registers without it)")
parser.add_argument("--top", type=int, default=6, help="driver groups to list at each end")
args = parser.parse_args()

rows = []
for number, line in enumerate(open(args.arrivals), 1):
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"{args.arrivals}:{number}: cannot parse '{line.rstrip()}'")
    pin, arrival, driver, cell, port = fields
    rows.append((pin, float(arrival), driver, cell, port))
if not rows:
    sys.exit(f"{args.arrivals}: no register")

times = [r[1] for r in rows]
mean = statistics.mean(times)
print(f"registers {len(rows)}: min {min(times):.3f} mean {mean:.3f} max {max(times):.3f} spread {max(times) - min(times):.3f} ns")
groups = collections.defaultdict(list)
for r in rows:
    groups[r[2]].append(r[1])
ordered = sorted(groups.items(), key=lambda item: max(item[1]))
print(f"driver groups {len(groups)}; latest {args.top}:")
for driver, values in ordered[-args.top:][::-1]:
    print(f"  {driver:60s} {len(values):3d} registers {min(values):.3f} to {max(values):.3f} ns")
print(f"earliest {args.top}:")
for driver, values in ordered[:args.top]:
    print(f"  {driver:60s} {len(values):3d} registers {min(values):.3f} to {max(values):.3f} ns")
ports = [r for r in rows if r[4] != "-"]
if ports:
    port_times = [r[1] for r in ports]
    print(f"port registers {len(ports)}: {min(port_times) - mean:+.3f} to {max(port_times) - mean:+.3f} ns from the mean of all")
if args.apart:
    inside = [r for r in rows if args.apart in r[2]]
    rest = [r for r in rows if args.apart not in r[2]]
    if not inside or not rest:
        sys.exit(f"--apart {args.apart}: matches {len(inside)} of {len(rows)} registers")
    rest_times = [r[1] for r in rest]
    rest_mean = statistics.mean(rest_times)
    print(f"registers driven through '{args.apart}': {len(inside)}, {min(r[1] for r in inside):.3f} to {max(r[1] for r in inside):.3f} ns")
    print(f"the other {len(rest)}: spread {max(rest_times) - min(rest_times):.3f} ns, mean {rest_mean:.3f} ns")
    rest_ports = [r[1] for r in rest if r[4] != "-"]
    if rest_ports:
        print(f"  their port registers {len(rest_ports)}: {min(rest_ports) - rest_mean:+.3f} to {max(rest_ports) - rest_mean:+.3f} ns from their mean")

if args.netlist:
    text = open(args.netlist).read()
    cells = re.findall(r"(sg13g2_\w+)\s+(delaybuf_\S+)\s*\((.*?)\);", text, re.S)
    links = {}
    for master, name, body in cells:
        a = re.search(r"\.A\(([^)]*)\)", body)
        x = re.search(r"\.X\(([^)]*)\)", body)
        if not a or not x:
            sys.exit(f"{args.netlist}: delay buffer {name} has no A or X pin")
        links[name] = (master, a.group(1).strip(), x.group(1).strip())
    masters = collections.Counter(m for m, _, _ in links.values())
    print(f"tree builder's delay buffers: {len(links)} ({', '.join(f'{n} {m}' for m, n in masters.items())})")
    outputs = {x for _, _, x in links.values()}
    by_input = collections.defaultdict(list)
    for name, (_, a, _) in links.items():
        by_input[a].append(name)
    chains = collections.Counter()
    for name, (_, a, _) in links.items():
        if a in outputs:
            continue
        length, last = 1, name
        while len(by_input.get(links[last][2], [])) == 1:
            last = by_input[links[last][2]][0]
            length += 1
        chains[length] += 1
        if length > 1:
            print(f"  chain of {length} from net {a} to net {links[last][2]}")
    print(f"  chains by length: {dict(sorted(chains.items()))}")
