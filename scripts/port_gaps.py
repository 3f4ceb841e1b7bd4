#!/usr/bin/env python3
"""Hold at each port in the Liberty model against the netlist, by interface.

Reads the two files that flow/views_readback.tcl writes with PORTS_OUT set,
one line a port: name, direction, worst hold slack (ps). Prints, for each
interface (the name up to its first underscore: apb, axi0 to axi3, dfi,
scan) and direction, the number of ports and the gap (model minus netlist)
as mean, least and greatest, with the port of the least. A negative gap
means the model is pessimistic.

Ports that only one view times are named. Exit 1 on a missing or empty
file or a line that does not parse.
"""

import argparse
import sys


def read(path):
    ports = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"PORT GAPS FAIL cannot read {path}: {error}")
    if not lines:
        sys.exit(f"PORT GAPS FAIL empty file {path}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            name, direction, slack = fields
            slack = float(slack)
        except ValueError:
            sys.exit(f"PORT GAPS FAIL {path}:{number} not understood: {line!r}")
        if direction not in ("input", "output"):
            sys.exit(f"PORT GAPS FAIL {path}:{number} direction {direction!r}")
        ports[name] = (direction, name.split("_")[0], slack)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    netlist = read(args.netlist)
    model = read(args.model)
    groups = {}
    for name, (direction, interface, slack) in netlist.items():
        if name not in model:
            continue
        gap = model[name][2] - slack
        groups.setdefault((interface, direction), []).append((gap, name, slack, model[name][2]))

    if args.title:
        print(args.title)
    print(f"{'interface':10} {'direction':9} {'ports':>5} {'mean':>8} {'least':>8} {'most':>8}"
          f"  least at (netlist, model ps)")
    for (interface, direction), rows in sorted(groups.items()):
        rows.sort()
        gaps = [row[0] for row in rows]
        gap, name, ours, theirs = rows[0]
        print(f"{interface:10} {direction:9} {len(rows):5d} {sum(gaps) / len(gaps):+8.1f} "
              f"{gaps[0]:+8.1f} {gaps[-1]:+8.1f}  {name} ({ours:.1f}, {theirs:.1f})")
    for view, ours, theirs in (("netlist", netlist, model), ("model", model, netlist)):
        only = sorted(set(ours) - set(theirs))
        if only:
            print(f"timed in the {view} only: {' '.join(only)}")
    worst_netlist = min(netlist.items(), key=lambda item: item[1][2])
    worst_model = min(model.items(), key=lambda item: item[1][2])
    print(f"worst port hold: netlist {worst_netlist[1][2]:.1f} ps at {worst_netlist[0]}, "
          f"model {worst_model[1][2]:.1f} ps at {worst_model[0]}")


if __name__ == "__main__":
    main()
