#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

The frozen design.json names rtl/ and tb/ at the repository root. The copy
written here names the same files under the patched folder, so that a
sign-off configuration reads the patched RTL and bench from the copy that
make builds. Every other entry is kept as it is, except the period of a
clock given by --clock and the flow's constraints given by --flow-sdc, as a
speed grade needs. A listed file that is
missing in the patched folder, or a clock the description does not hold,
fails the script.
"""
import argparse
import json
import os
import sys


def relocate(path, folder):
    return os.path.join(folder, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="frozen design.json")
    parser.add_argument("--folder", required=True, help="patched copy, relative to the root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="PORT=PERIOD_NS: period and target of a clock port")
    parser.add_argument("--flow-sdc", action="append", default=[],
                        help="the flow's SDC in place of the description's list")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    moved = []
    design["files"] = [relocate(p, args.folder) for p in design["files"]]
    moved += design["files"]
    bench = design["bench"]
    bench["files"] = [relocate(p, args.folder) for p in bench["files"]]
    moved += bench["files"]
    if design.get("model"):
        design["model"] = relocate(design["model"], args.folder)
        moved.append(design["model"])
    for key in ("inc",):
        design[key] = [relocate(p, args.folder) for p in design[key]]
        bench[key] = [relocate(p, args.folder) for p in bench[key]]
        moved += design[key] + bench[key]

    for item in args.clock:
        port, _, period = item.partition("=")
        clocks = [c for c in design.get("clocks", []) if c.get("port") == port]
        if len(clocks) != 1 or not period:
            print(f"ECO DESIGN FAIL clock {item}: {len(clocks)} clocks on port {port}")
            return 1
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    if args.flow_sdc:
        design.setdefault("flow", {})["sdc"] = list(args.flow_sdc)
        moved += args.flow_sdc

    missing = [p for p in moved if not os.path.exists(p)]
    if missing:
        for path in missing:
            print(f"ECO DESIGN FAIL missing {path}")
        return 1

    text = json.dumps(design, indent=2) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if not os.path.exists(args.out) or open(args.out).read() != text:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(f"ECO DESIGN {args.out}: {len(moved)} files under {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
