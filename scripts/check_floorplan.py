#!/usr/bin/env python3
"""Holds a placed bisha_ksg DEF, and the flow's settings, to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
START_UTILIZATION = 54.0
ASPECT = 1.6
HALO_UM = 2.0
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
NORTH_PORTS = ("core_clk", "ring_clk", "scan_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "tap_")


def cell_sizes():
    """{master: (width, height)} in um, from the kit's cell and macro LEFs."""
    sizes = {}
    for lef in list((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + list((PLATFORM / "lef").glob("fake*.lef")):
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        heights = {int(y) for _, y, _, _ in rows}
        self.core = [min(int(x) for x, _, _, _ in rows) / self.units, min(heights) / self.units,
                     max(int(x) + int(count) * int(step) for x, _, count, step in rows) / self.units,
                     (max(heights) + 270) / self.units]
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?)? ;", section, re.M):
            place = (int(x) / self.units, int(y) / self.units) if x else None
            self.components[name] = (master, status, place, orient)
        section = text[text.index("\nPINS"):text.index("END PINS")]
        self.pins = {}
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block
            self.pins[name] = (layer[1] if layer else None, (int(place[1]) / self.units, int(place[2]) / self.units) if place else None,
                               [int(value) / self.units for value in layer.groups()[1:]] if layer else None, special)
        self.special = {}
        if "\nSPECIALNETS" in text:
            section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
            for block in section.split("\n    - ")[1:]:
                self.special[block.split()[0]] = re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block)
        section = text[text.index("\nNETS"):text.index("END NETS")] if "\nNETS" in text else ""
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))

    def stripes(self, net, layer):
        """Rectangles (x0, y0, x1, y1) in um of the net's straight special wires on one layer."""
        found = []
        for on, width, x0, y0, x1, y1 in self.special.get(net, []):
            if on != layer:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs, ys = sorted((int(x0), int(x1))), sorted((int(y0), int(y1)))
            found.append(((xs[0] - half * (xs[0] == xs[1])) / self.units, (ys[0] - half * (ys[0] == ys[1])) / self.units,
                          (xs[1] + half * (xs[0] == xs[1])) / self.units, (ys[1] + half * (ys[0] == ys[1])) / self.units))
        return found


def south_order():
    order = []
    for line in (ROOT / "constraints/crossbar_pin_order.txt").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line):
            first, last = int(match[2]), int(match[3])
            step = 1 if last >= first else -1
            order += [f"{match[1]}[{bit}]" for bit in range(first, last + step, step)]
        else:
            order.append(line)
    return order


def check(placed, floorplan=None):
    failures, notes = [], []
    sizes = cell_sizes()
    design = Def(placed)
    left, bottom, right, top = design.core
    die_left, die_bottom, die_right, die_top = design.die

    # Outline
    aspect = (right - left) / (top - bottom)
    if abs(aspect - ASPECT) > 0.02:
        failures.append(f"outline: core {right - left:.2f} x {top - bottom:.2f} um is {aspect:.3f}:1, not {ASPECT}:1")
    notes.append(f"core {right - left:.2f} x {top - bottom:.2f} um, die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um")
    if floorplan:
        start = Def(floorplan)
        used = sum(sizes[master][0] * sizes[master][1] for master, *_ in start.components.values() if not master.startswith("TAPCELL"))
        core_area = (start.core[2] - start.core[0]) * (start.core[3] - start.core[1])
        utilization = 100 * used / core_area
        notes.append(f"start utilization {utilization:.2f}%")
        if abs(utilization - START_UTILIZATION) > 0.5:
            failures.append(f"utilization: {utilization:.2f}% at the floorplan, not {START_UTILIZATION}%")

    # Macros, their orientation and their keep-outs
    macros = {name: value for name, value in design.components.items() if value[0].startswith("fake")}
    boxes = {}
    for name, (master, status, place, orient) in macros.items():
        width, height = sizes[master]
        if status not in ("FIXED", "COVER") or not place:
            failures.append(f"macro {name} is {status.lower()}, not fixed")
            continue
        boxes[name] = (place[0], place[1], place[0] + width, place[1] + height, orient)
    if len(boxes) != 14:
        failures.append(f"macros: {len(boxes)} placed, not 14")

    def box(wrapper):
        return boxes.get(f"{wrapper}.u_macro")

    for wrapper in ("u_sram_account", "u_sram_symbol"):
        if (found := box(wrapper)) and (found[4] != "FN" or abs(found[0] - left) > 0.01):
            failures.append(f"macro {wrapper} is not on the west edge with its pins facing east")
    account, symbol = box("u_sram_account"), box("u_sram_symbol")
    for pair in range(4):
        west, east = box(f"u_sram_bank{2 * pair}"), box(f"u_sram_bank{2 * pair + 1}")
        if not (west and east and west[4] == "FN" and east[4] == "N" and west[2] < east[0] and abs(west[3] - top) < 0.5 and abs(east[3] - top) < 0.5):
            failures.append(f"macro pair of banks {2 * pair} and {2 * pair + 1} does not face its channel in the north band")
    for pair in range(2):
        west, east = box(f"u_sram_queue{2 * pair}"), box(f"u_sram_queue{2 * pair + 1}")
        if not (west and east and west[4] == "FN" and east[4] == "N" and west[2] < east[0] and west[0] > (left + right) / 2):
            failures.append(f"macro pair of cancel queues {2 * pair} and {2 * pair + 1} does not face its channel in the south-east")
    crowded = []
    for name, (master, status, place, orient) in design.components.items():
        if name in boxes or not place or master not in sizes:
            continue
        width, height = sizes[master]
        for x0, y0, x1, y1, _ in boxes.values():
            if place[0] < x1 + HALO_UM and x0 - HALO_UM < place[0] + width and place[1] < y1 + HALO_UM and y0 - HALO_UM < place[1] + height:
                crowded.append(name)
                break
    if crowded:
        failures.append(f"keep-outs: {len(crowded)} cells within {HALO_UM} um of a macro, such as {crowded[:3]}")

    # Pins: sides and the crossbar's order
    def edge(name):
        layer, place, rect, _ = design.pins[name]
        if not place:
            return None
        x, y = place
        low_x, low_y, high_x, high_y = place[0] + rect[0], place[1] + rect[1], place[0] + rect[2], place[1] + rect[3]
        return {low_y <= die_bottom + 0.001: "south", high_y >= die_top - 0.001: "north",
                low_x <= die_left + 0.001: "west", high_x >= die_right - 0.001: "east"}.get(True)

    order = south_order()
    missing = [name for name in order if name not in design.pins]
    if missing:
        failures.append(f"pins: {len(missing)} of the crossbar's pins are not ports, such as {missing[:3]}")
    south = [name for name in order if name in design.pins]
    wrong = [name for name in south if edge(name) != "south"]
    if wrong:
        failures.append(f"pins: {len(wrong)} crossbar pins are off the south edge, such as {wrong[:3]}")
    xs = [design.pins[name][1][0] for name in south if design.pins[name][1]]
    swapped = [south[index + 1] for index in range(len(xs) - 1) if xs[index + 1] <= xs[index]]
    if swapped:
        failures.append(f"pins: the south edge leaves the crossbar's order at {swapped[:3]}")
    west_column = max((found[2] for found in (account, symbol) if found), default=left)
    if xs and min(xs) < west_column:
        failures.append("pins: crossbar pins lie under the west macro column")
    for prefix, side in (("ring_in_", "west"), ("ring_out_", "east")) + tuple((name, "north") for name in NORTH_PORTS):
        off = [name for name in design.pins if name.startswith(prefix) and not design.pins[name][3] and edge(name) != side]
        if off:
            failures.append(f"pins: {off[:3]} are not on the {side} edge")
    if account and symbol:
        gap = [name for name in design.pins if name.startswith("ring_in_") and not account[3] < design.pins[name][1][1] < symbol[1]]
        if gap:
            failures.append(f"pins: {gap[:3]} are outside the gap between the account and symbol macros")

    # Routing layers: signals on M1 to M7, M8 and M9 for the supplies alone
    high_pins = [name for name, (layer, _, _, special) in design.pins.items() if not special and layer not in SIGNAL_LAYERS]
    if high_pins:
        failures.append(f"layers: signal pins {high_pins[:3]} lie above M7")
    if design.routed_layers - SIGNAL_LAYERS:
        failures.append(f"layers: signal wires on {sorted(design.routed_layers - SIGNAL_LAYERS)}")
    if set(design.special) - {"VDD", "VSS"}:
        failures.append(f"layers: special nets other than the supplies: {sorted(set(design.special) - {'VDD', 'VSS'})}")
    setting = re.search(r"set_routing_layers -signal (M\d)-(M\d)", (ROOT / "flow/place.tcl").read_text())
    limits = tomllib.loads((ROOT / "signoff/bisha_ksg.limits.toml").read_text())["routing"]
    if not setting or setting[2] != limits["top_layer"]:
        failures.append(f"layers: the placement's signal layers end at {setting[2] if setting else 'no set_routing_layers'}, not {limits['top_layer']}")
    sources = tomllib.loads((ROOT / "signoff/bumps.toml").read_text())["power"]["sources"]
    for net, points in sources.items():
        straps = design.stripes(net, "M9")
        off = [point for point in points if not any(x0 <= point[1] <= x1 and y0 <= point[2] <= y1 for x0, y0, x1, y1 in straps)]
        if off:
            failures.append(f"power: {len(off)} of {net}'s bump sources lie on no M9 strap of {net}, such as {off[0]}")

    # Scan: every flop outside the TAP is a scan flop
    flops = [(name, master) for name, (master, *_) in design.components.items() if re.match(r"(DFF|SDF)", master)]
    plain = [name for name, master in flops if master.startswith("DFFHQN") and not name.startswith("u_tap.")]
    scan = [name for name, master in flops if master.startswith("SDFH")]
    notes.append(f"{len(scan)} scan flops, {len(flops) - len(scan)} plain flops in the TAP")
    if plain:
        failures.append(f"scan: {len(plain)} flops outside the TAP are not scan flops, such as {plain[:3]}")
    if not scan:
        failures.append("scan: no scan flop")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed DEF")
    parser.add_argument("--floorplan", help="the floorplan DEF, for the starting utilization")
    args = parser.parse_args()
    failures, notes = check(args.placed, args.floorplan)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
