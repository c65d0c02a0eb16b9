#!/usr/bin/env python3
"""Lists the south-edge pins of a bisha_ksg DEF as placed, and holds them to the session crossbar's order."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ORDER = ROOT / "constraints/crossbar_pin_order.txt"
RANGE = re.compile(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]")
NAME = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])?")
RECT = re.compile(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")


def crossbar_order(path):
    """The order file's pins, west to east, and its lines that can't be read."""
    order, unread = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if found := RANGE.fullmatch(line):
            first, last = int(found[2]), int(found[3])
            step = 1 if last >= first else -1
            order += [f"{found[1]}[{bit}]" for bit in range(first, last + step, step)]
        elif NAME.fullmatch(line):
            order.append(line)
        else:
            unread.append(f"line {number}: {line[:60]}")
    return order, unread


def turn(rect, orient):
    """A pin shape, relative to the pin's place, in the die's axes."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
    }[orient]
    points = [moved(x, y) for x, y in corners]
    xs, ys = sorted(point[0] for point in points), sorted(point[1] for point in points)
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(path):
    """Units, die box and {pin: (layer, box)} of the DEF's placed signal pins, plus the pins that can't be read."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if not units or not die or start < 0 or end < start:
        raise SystemExit(f"FAIL {path}: no units, die area or PINS section")
    pins, unread = {}, []
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)\b", block):
            continue
        shapes, places = RECT.findall(block), PLACE.findall(block)
        if len(shapes) != 1 or len(places) != 1:
            unread.append(f"{name} has {len(shapes)} shapes and {len(places)} places, not one each")
            continue
        layer, *rect = shapes[0]
        x, y, orient = places[0]
        x0, y0, x1, y1 = turn([int(value) for value in rect], orient)
        pins[name] = (layer, (int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1))
    return int(units[1]), [int(value) for value in die.groups()], pins, unread


def check(layout, order_file):
    failures = []
    order, unread = crossbar_order(order_file)
    failures += [f"{order_file} {line} unread" for line in unread]
    if not order:
        failures.append(f"{order_file} lists no pin")
    duplicates = sorted({name for name in order if order.count(name) > 1})
    if duplicates:
        failures.append(f"{order_file} lists {duplicates[:3]} more than once")
    units, die, pins, unread = read_pins(layout)
    failures += [f"pin {line}" for line in unread]

    south = {name: place for name, place in pins.items() if place[1][1] <= die[1]}
    rows = sorted(south, key=lambda name: (south[name][1][0] + south[name][1][2], name))
    position = {name: index for index, name in enumerate(order)}
    table = []
    for name in rows:
        layer, (x0, _, x1, _) = south[name]
        table.append((name, layer, (x0 + x1) / 2 / units, position.get(name)))

    missing = [name for name in order if name not in pins]
    if missing:
        failures.append(f"{len(missing)} listed pins are not in the layout, such as {missing[:3]}")
    away = [name for name in order if name in pins and name not in south]
    if away:
        failures.append(f"{len(away)} listed pins are off the south edge, such as {away[:3]}")
    extra = [name for name in rows if name not in position]
    if extra:
        failures.append(f"{len(extra)} pins on the south edge are not in the list, such as {extra[:3]}")
    listed = [row for row in table if row[3] is not None]
    back = [(before[0], after[0]) for before, after in zip(listed, listed[1:]) if after[3] < before[3]]
    if back:
        failures.append(f"{len(back)} places where the south edge leaves the list's order, "
                        f"such as {back[0][0]} west of {back[0][1]}")
    same = [(before[0], after[0]) for before, after in zip(table, table[1:]) if after[2] == before[2]]
    if same:
        failures.append(f"{len(same)} pairs of south pins share an x position, such as {same[0]}")
    return table, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the routed DEF")
    parser.add_argument("--order", default=str(ORDER), help="the crossbar's order, one pin or range a line")
    parser.add_argument("--output", help="file for the table of south pins")
    args = parser.parse_args()
    if not Path(args.layout).is_file():
        print(f"FAIL no layout {args.layout}")
        return 1
    if not Path(args.order).is_file():
        print(f"FAIL no order file {args.order}")
        return 1

    table, failures = check(args.layout, args.order)
    if args.output:
        lines = [f"# South-edge pins of {Path(args.layout).name} from west to east, written by scripts/pin_order.py",
                 "# order: place in the crossbar order from 0, '-' for a pin the order does not list",
                 f"{'order':>5}  {'pin':<20} {'layer':<5} {'x_um':>9}"]
        lines += [f"{'-' if index is None else index:>5}  {name:<20} {layer:<5} {x:9.3f}" for name, layer, x, index in table]
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    layers = sorted({layer for _, layer, _, _ in table})
    span = f"x {table[0][2]:.3f} to {table[-1][2]:.3f} um" if table else "no pin"
    print(f"RESULT pin order: {len(table)} south pins on {', '.join(layers) or 'no layer'}, {span}; "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
