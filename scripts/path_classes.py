#!/usr/bin/env python3
"""Worst setup paths of a layout stage by class.

Reads a timing report with one path per endpoint (flow/report_classes.tcl)
and puts each path in the first class that fits it:

  port      from an input port or to an output port (scan ports excepted)
  scan      into a scan input (SI), from scan_in or to scan_out
  sram      from or into an SRAM macro
  crossing  launched and captured by different clocks
  gate      into a clock gate's enable
  arbiter   from or into the command arbiter (the one-cycle loop)
  UNIT      any other register path, by the unit of its endpoint

and prints, for each class, the number of reported endpoints, how many of
them miss, and its worst path. A report without paths, a path without its
slack or a path whose ends cannot be read fails the script.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
WRAPPED = re.compile(r"^\s+\((.*)\)$")
CLOCKED = re.compile(r"clocked by (\S+)")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
PIN_LINE = re.compile(r"^\s*-?\d+(?:\.\d+)?\s+-?\d+(?:\.\d+)?\s+[\^v]\s+(\S+)")


def read_paths(path):
    paths = []
    current = None
    lines = [line.rstrip("\n") for line in open(path)]
    for number, line in enumerate(lines, 1):
        match = POINT.match(line)
        if match:
            kind, name, text = match.groups()
            if text is None:
                # The description stands on the next line for a long name.
                wrapped = WRAPPED.match(lines[number]) if number < len(lines) else None
                if not wrapped:
                    raise ValueError(f"{path}:{number}: {kind.lower()} without its description")
                text = wrapped.group(1)
            if kind == "Startpoint":
                if current is not None:
                    raise ValueError(f"{path}:{number}: new path before the slack of the last")
                current = {"start": name, "start_text": text, "pins": []}
            else:
                if current is None:
                    raise ValueError(f"{path}:{number}: endpoint without a startpoint")
                current["end"] = name
                current["end_text"] = text
            continue
        if current is None:
            continue
        match = PIN_LINE.match(line)
        if match and "arrival" not in current:
            current["pins"].append(match.group(1))
        if "data arrival time" in line:
            current["arrival"] = True
        match = SLACK.match(line)
        if match:
            if "end" not in current or not current["pins"]:
                raise ValueError(f"{path}:{number}: slack of a path whose ends were not read")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise ValueError(f"{path}: last path has no slack")
    if not paths:
        raise ValueError(f"{path}: no paths")
    return paths


def unit(name):
    head = name.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", head)


def classify(path):
    start, end = path["start"], path["end"]
    start_text, end_text = path["start_text"], path["end_text"]
    end_pin = path["pins"][-1]
    start_port = "input port" in start_text
    end_port = "output port" in end_text
    if end_pin.endswith("/SI") or start.startswith("scan_in") or end.startswith("scan_out"):
        return "scan"
    if start_port or end_port:
        return "port"
    if "u_macro" in start or "u_macro" in end:
        return "sram"
    start_clock = CLOCKED.search(start_text)
    end_clock = CLOCKED.search(end_text)
    if start_clock and end_clock and start_clock.group(1) != end_clock.group(1):
        return "crossing"
    if end_pin.endswith("/ENA") or "gating" in end_text:
        return "gate"
    if unit(start) == "u_arbiter" or unit(end) == "u_arbiter":
        return "arbiter"
    return unit(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--period-ps", type=float, default=None,
                        help="ctl_clk period, to give each worst slack as a share of it")
    args = parser.parse_args()
    try:
        paths = read_paths(args.report)
    except (OSError, ValueError) as error:
        print(f"PATH CLASSES FAIL {error}")
        return 1

    classes = defaultdict(list)
    for path in paths:
        classes[classify(path)].append(path)
    print(f"{len(paths)} endpoints read from {args.report}")
    print(f"{'class':<16} {'endpoints':>9} {'missing':>8} {'worst ps':>9}  worst path")
    for name, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        missing = sum(1 for p in members if p["slack"] < 0)
        share = ""
        if args.period_ps:
            share = f" ({100.0 * worst['slack'] / args.period_ps:+.1f}%)"
        print(f"{name:<16} {len(members):>9} {missing:>8} {worst['slack']:>9.1f}  "
              f"{worst['start']} -> {worst['pins'][-1]}{share}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
