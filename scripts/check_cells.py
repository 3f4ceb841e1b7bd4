#!/usr/bin/env python3
# =============================================================================
# check_cells.py  SLVT share and utilization of a layout
# =============================================================================

import argparse
import re
import sys

from check_floorplan import read_def, read_lef_sizes

SLVT_LIMIT = 0.28
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    failures = []
    try:
        design = read_def(args.def_path)
        rows = read_rows(args.def_path)
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK-SLVT FAIL cannot read {args.def_path}: {error}")
        return 1
    sizes = read_lef_sizes()
    dbu = design.get("dbu")
    if not dbu or not rows or not design["components"]:
        print(f"CHECK-SLVT FAIL {args.def_path} has no units, rows or placed components")
        return 1

    # Cell classes
    logic = slvt = physical = physical_slvt = macros = 0
    cell_area = macro_area = 0.0
    unknown = set()
    for master, *_ in design["components"].values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += 1
            macro_area += width * height
        elif PHYSICAL_CELLS.match(master):
            physical += 1
            physical_slvt += master.endswith("_SL")
            if master.startswith("TAPCELL"):
                cell_area += width * height
        else:
            logic += 1
            slvt += master.endswith("_SL")
            cell_area += width * height
    if unknown:
        failures.append(f"{len(unknown)} masters without a LEF size, such as {sorted(unknown)[0]}")

    # Core from the rows: every row is one site high
    row_ys = sorted({y for _, y, _, _, _ in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0
    core_x0 = min(x for x, _, _, _, _ in rows)
    core_x1 = max(x + count * step for x, _, count, _, step in rows)
    core_y0 = row_ys[0]
    core_y1 = row_ys[-1] + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu / dbu
    if core_area <= 0:
        failures.append("no core area from the rows")
        core_area = float("nan")

    share = slvt / logic if logic else float("nan")
    share_all = (slvt + physical_slvt) / (logic + physical) if logic + physical else float("nan")
    if not logic:
        failures.append("no logic cells")
    elif share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1%} is above {SLVT_LIMIT:.0%}")

    print(f"logic cells {logic}, SLVT {slvt} ({share:.2%})")
    print(f"with fill, decap and tap cells {logic + physical}, SLVT {slvt + physical_slvt} ({share_all:.2%})")
    print(f"macros {macros}, {macro_area:.0f} um2")
    print(f"core {(core_x1 - core_x0) / dbu:.2f} x {(core_y1 - core_y0) / dbu:.2f} um, {core_area:.0f} um2")
    print(f"utilization {(cell_area + macro_area) / core_area:.1%} "
          f"(cells {cell_area:.0f} um2 with taps, macros {macro_area:.0f} um2)")
    for failure in failures:
        print(f"CHECK-SLVT FAIL {failure}")
    if failures:
        return 1
    print(f"CHECK-SLVT PASS SLVT {share:.2%} of logic cells, limit {SLVT_LIMIT:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
