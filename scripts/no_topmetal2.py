#!/usr/bin/env python3
# TopMetal2 left empty

import argparse
import os
import sys

import klayout.db as kdb

CHECK = "NO TOPMETAL2"
LAYER = "TopMetal2"


def fail(message):
    print(f"FAIL  {message}")
    print(f"{CHECK} FAIL")
    sys.exit(1)


def default_map():
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        return ""
    return os.path.join(flow_home, "platforms", "ihp-sg13g2", "sg13g2.map")


def layer_number(map_path, layer):
    if not map_path or not os.path.isfile(map_path):
        raise ValueError(f"layer map {map_path or '(FLOW_HOME unset)'} not found")
    numbers = set()
    datatypes = {}
    with open(map_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name, purpose, number, datatype = fields[:4]
            # Label lines are written as NAME TopMetal2/PIN in this map format.
            if name == layer or (name == "NAME" and purpose.startswith(layer + "/")):
                numbers.add(int(number))
                datatypes[int(datatype)] = purpose if name == layer else "label " + purpose
    if len(numbers) != 1:
        raise ValueError(f"{map_path} gives {len(numbers)} layer numbers for {layer}: {sorted(numbers)}")
    return numbers.pop(), datatypes


def top_cell(layout, wanted):
    tops = list(layout.top_cells())
    if wanted:
        cell = layout.cell(wanted)
        if cell is None:
            raise ValueError(f"no cell {wanted}")
        return cell
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape on TopMetal2 under the top cell.")
    parser.add_argument("gds", nargs="?", default=os.environ.get("LAYOUT_GDS", "build/dmap/final/6_final.gds"))
    parser.add_argument("--map", default=os.environ.get("LAYER_MAP", default_map()))
    parser.add_argument("--top", default=os.environ.get("TOP_CELL", ""))
    args = parser.parse_args()
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.gds = os.path.join(project, args.gds)

    # Look up the layer in the kit's map
    try:
        number, datatypes = layer_number(args.map, LAYER)
    except (OSError, ValueError) as error:
        fail(f"{LAYER} lookup: {error}")
    named = ", ".join(f"{number}/{datatype} {purpose}" for datatype, purpose in sorted(datatypes.items()))
    print(f"{LAYER} is GDS layer {number} in {args.map} ({named})")

    # Read the layout
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"{args.gds} is missing or empty")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
        top = top_cell(layout, args.top)
    except (RuntimeError, ValueError) as error:
        fail(f"reading {args.gds}: {error}")
    print(f"Read {args.gds}: top cell {top.name}, {layout.cells()} cells, {layout.layers()} layers")

    # Count the shapes of every datatype of that layer in the top cell's hierarchy
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        count = 0
        owners = {}
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            owner = layout.cell(shapes.cell_index()).name
            owners[owner] = owners.get(owner, 0) + 1
            shapes.next()
        purpose = datatypes.get(info.datatype, "not in the map")
        print(f"{LAYER} {info.layer}/{info.datatype} ({purpose}): {count} shapes")
        for owner, owned in sorted(owners.items(), key=lambda item: -item[1])[:5]:
            print(f"    {owned} in {owner}")
        total += count
    print(f"{LAYER} shapes under {top.name}: {total}")

    if total:
        print(f"FAIL  {total} shapes on {LAYER}, which belongs to the chip")
        print("Suggested row for signoff/pending:")
        print(f"{'topmetal2':<25} {total} shapes on {LAYER} (GDS layer {number}) in {os.path.basename(args.gds)}, "
              "where the specification leaves the layer to the chip")
        print(f"{CHECK} FAIL")
        sys.exit(1)
    print(f"{CHECK} PASS")


if __name__ == "__main__":
    main()
