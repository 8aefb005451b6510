# ============================================================================
# pin_table.py               Hand-off pin table from the abstract LEF
# ============================================================================

import argparse
import csv
import re
import sys


def fail(reason):
    print(f"pin_table: FAIL ({reason})")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"pin {name} has a shape before any layer")
                shapes.append((layer, *map(float, found.groups())))
            elif line.strip() and not re.match(r"\s*(DIRECTION|USE|PORT|END|SHAPE)\b", line):
                fail(f"pin {name}: unparsed line '{line.strip()}'")
        if not direction or not use or not shapes:
            fail(f"pin {name} lacks a direction, use or shape")
        pins[name] = (direction.group(1), use.group(1), shapes)
    if not pins:
        fail(f"no pins in {path}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obstruction:
        fail(f"no OBS section in {path}")
    outline = re.search(r"LAYER OVERLAP ;\n((?:\s+RECT[^\n]*\n)+)", obstruction.group(1))
    if not outline:
        fail(f"no OVERLAP outline in {path}")
    overlap = [tuple(map(float, rect)) for rect in
               re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", outline.group(1))]
    return width, height, pins, overlap


def expected_pins(path):
    expected = {}
    with open(path) as table:
        rows = csv.DictReader(line for line in table if not line.startswith("#"))
        for row in rows:
            first, last, step = int(row["first"]), int(row["last"]), int(row["step"])
            pitch = float(row["pitch_um"])
            bits = [None] if first < 0 else range(first, last + 1, step)
            for index, bit in enumerate(bits):
                name = row["port"] if bit is None else f"{row['port']}[{bit}]"
                expected[name] = (row["edge"], row["layer"], float(row["offset_um"]) + index * pitch)
    if not expected:
        fail(f"no pins in {path}")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="the flow's pin table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins, overlap = read_lef(args.lef)
    expected = expected_pins(args.pins)

    # Outline: the L, with the notch at the northeast corner
    if len(overlap) != 2:
        fail(f"OVERLAP holds {len(overlap)} rectangles, not the two of the L")
    west, south = sorted(overlap, key=lambda rect: (rect[0], -rect[3]))
    notch_x, notch_y = west[2], south[3]
    if (west[:2] != (0, 0) or west[3] != height or south[0] != notch_x
            or south[1] != 0 or south[2] != width or not 0 < notch_y < height):
        fail(f"OVERLAP {overlap} is not an L in {width} x {height}")

    # Pins
    rows = []
    errors = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in sorted(shapes, key=lambda shape: shape[1]):
                if x1 > notch_x and y1 > notch_y:
                    errors.append(f"{name} strap at x {x0} reaches into the notch")
                rows.append([name, direction, use, "strap", layer, f"{x0:.3f}",
                             f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"])
            continue
        if len(shapes) != 1:
            errors.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        edge = "west" if x0 == 0 else "east" if x1 == width else "none"
        offset = (y0 + y1) / 2
        rows.append([name, direction, use, edge, layer, f"{offset:.3f}",
                     f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"])
        if name not in expected:
            errors.append(f"{name} is not in {args.pins}")
            continue
        want_edge, want_layer, want_offset = expected.pop(name)
        if (edge, layer) != (want_edge, want_layer) or abs(offset - want_offset) > 0.0005:
            errors.append(f"{name} on {edge} {layer} at {offset:.3f}, "
                          f"not {want_edge} {want_layer} at {want_offset:.3f}")
        if edge == "east" and y1 > notch_y:
            errors.append(f"{name} lies beside the notch")
    for name in sorted(expected):
        errors.append(f"{name} of {args.pins} is not in the LEF")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            errors.append(f"no {supply} pin")
    if errors:
        for error in errors[:20]:
            print(f"  {error}")
        fail(f"{len(errors)} pins differ from the pin table")

    with open(args.out, "w", newline="") as table:
        table.write(f"# Generated by scripts/pin_table.py from {args.lef.split('/')[-1]}. "
                    f"Outline {width} x {height} um, notch from ({notch_x}, {notch_y}).\n"
                    "# Signal offsets are the pin centre above the south edge, supply offsets "
                    "the strap's west edge, in um.\n")
        writer = csv.writer(table)
        writer.writerow(["pin", "direction", "use", "edge", "layer", "offset_um",
                         "x0_um", "y0_um", "x1_um", "y1_um"])
        writer.writerows(rows)
    signals = sum(1 for row in rows if row[2] not in ("POWER", "GROUND"))
    print(f"pin_table: PASS ({signals} signal pins match {args.pins.split('/')[-1]}, "
          f"{len(rows) - signals} supply straps, notch from ({notch_x}, {notch_y}))")


if __name__ == "__main__":
    main()
