#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

TOP_METAL2 = (134, 0)
FILL_DATATYPE = 22
FILL_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def def_components(path):
    units = 1000.0
    die = None
    masters = Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s+- \S+ (\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    return die, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", default="mapusa_lin")
    parser.add_argument("--filled", action="store_true", help="require fill shapes in the top cell on every fill layer")
    args = parser.parse_args()

    die, masters = def_components(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    def check(name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{'' if ok else ' ' + detail}")
        if not ok:
            failures.append(name)

    tops = [cell.name for cell in layout.top_cells()]
    check(f"one top cell {args.top}", tops == [args.top], f"({tops})")
    if args.top not in tops:
        return 1
    top = layout.cell(args.top)

    box = top.dbbox()
    print(f"top cell extent {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, die {die[0]} x {die[1]} um")
    check("extent within 1 um of the die", abs(box.width() - die[0]) < 1.0 and abs(box.height() - die[1]) < 1.0)

    # INSTANCES
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    missing = {name: count for name, count in masters.items() if placed[name] != count}
    fill = sum(count for name, count in placed.items() if "fill" in name or "decap" in name)
    check(f"{sum(masters.values())} instances of {len(masters)} masters as in the layout ({fill} filler and decap)",
          not missing, f"({len(missing)} masters differ, first {list(missing.items())[:3]})")

    # TopMetal2 belongs to the SoC grid.
    shapes = top.begin_shapes_rec(layout.layer(*TOP_METAL2))
    count = 0
    while not shapes.at_end() and count < 10:
        count += 1
        shapes.next()
    check("no shape on TopMetal2", count == 0, f"({count} or more)")

    # FILL
    if args.filled:
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            shapes = 0 if index is None else top.shapes(index).size()
            check(f"fill on {name}: {shapes} shapes", shapes > 0)

    print(f"GDS CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
