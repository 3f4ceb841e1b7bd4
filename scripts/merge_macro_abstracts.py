#!/usr/bin/env python3
# =============================================================================
# merge_macro_abstracts.py  SRAM abstracts into the block's GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def layer_map(lyt):
    """GDS layer and datatype of each LEF layer name in the platform's map."""
    with open(lyt) as stream:
        lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", stream.read(), re.S).group(1)
    layers = {}
    for entry in re.findall(r"'([^']*)'", lefdef):
        name, target = (part.strip() for part in entry.split(":"))
        layer, datatype = target.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds-in", required=True)
    parser.add_argument("--gds-out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    layers = layer_map(args.lyt)
    block = kdb.Layout()
    block.read(args.gds_in)

    with open(args.tech_lef) as stream:
        tech = stream.read()
    for lef in args.lefs:
        # The LEF reader needs the technology ahead of the macro.
        joined = f"{args.work}/{lef.rsplit('/', 1)[-1]}"
        with open(lef) as stream, open(joined, "w") as out:
            out.write(tech + stream.read())
        abstract = kdb.Layout()
        abstract.read(joined)
        scale = kdb.ICplxTrans(abstract.dbu / block.dbu)
        for macro in abstract.each_cell():
            target = block.cell(macro.name)
            if target is None:
                continue
            if not target.bbox().empty():
                print(f"ERROR {macro.name} already has a layout in {args.gds_in}")
                return 1
            count = 0
            for index in abstract.layer_indexes():
                name = abstract.get_info(index).name
                # Pins are drawn on the metal and its pin purpose, labels on
                # the label purpose, obstructions as metal and the outline
                # as the boundary.
                match = re.match(r"^(\w+)\.(PIN|LABEL|OBS)$", name)
                if name == "OUTLINE":
                    targets = ["BOUNDARY"]
                elif match and match.group(2) == "PIN":
                    targets = [match.group(1), f"{match.group(1)}.PIN"]
                elif match and match.group(2) == "LABEL":
                    targets = [f"{match.group(1)}.LABEL"]
                elif match:
                    targets = [match.group(1)]
                else:
                    print(f"ERROR layer {name} of {macro.name} has no place in the map")
                    return 1
                for target_name in targets:
                    if target_name not in layers:
                        print(f"ERROR {target_name} is not in the platform's layer map")
                        return 1
                    layer, datatype = layers[target_name]
                    target.shapes(block.layer(layer, datatype)).insert(macro.shapes(index), scale)
                    count += macro.shapes(index).size()
            print(f"{macro.name}: {count} shapes from {lef}")

    empty = [cell.name for cell in block.each_cell() if cell.name.startswith("fakeram") and cell.bbox().empty()]
    if empty:
        print(f"ERROR macros still empty: {empty}")
        return 1
    # No dates in the library and cell headers, so that the same layout
    # gives the same file.
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    block.write(args.gds_out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
