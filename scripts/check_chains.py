#!/usr/bin/env python3
"""Traces the scan chains of a placed bisha_ksg DEF and holds them to the scan targets."""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
GROUPS = 4
SCAN_FLOP = re.compile(r"SDFH")
# single-input cells that a chain or a clock may pass through
PASS_CELL = re.compile(r"(BUF|INV|HB|CKINVDC)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINVDC)")
ROOTS = {f"u_clk_mux_g{group}.u_mux": group for group in range(GROUPS)} | {"u_clk_mux_ring.u_mux": 3}
# the port net may drive the first buffers of the tree and the delay lines' selects, never the flops
MAX_PORT_LOADS = 16
MAX_ENABLE_FANOUT = 128


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.master = dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))
        if "\nNETS" not in text:
            raise ValueError("the DEF has no NETS section")
        section = text[text.index("\nNETS"):text.index("END NETS")]
        self.loads = {}
        self.net_of = {}
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            self.loads[name] = terms
            for term in terms:
                self.net_of[term] = name

    def follow(self, net, wanted, seen=None):
        """Terminals matching wanted() reached from a net through pass cells, each with the number of inversions on its way
        modulo 2, and whether a pass cell was crossed."""
        found, crossed, queue, seen = [], False, [(net, 0)], seen if seen is not None else set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if wanted(inst, pin):
                    found.append((inst, pin, parity))
                elif inst != "PIN" and pin == "A" and PASS_CELL.match(self.master.get(inst, "")):
                    crossed = True
                    if (inst, "Y") in self.net_of:
                        queue.append((self.net_of[(inst, "Y")], parity ^ bool(INVERTER.match(self.master[inst]))))
        return found, crossed

    def group(self, flop):
        """Shift group of a flop, from the clock root behind its clock pin."""
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(inst, pin) for inst, pin in self.loads[net] if pin in ("Y", "GCLK") and inst != "PIN"]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst in ROOTS:
                return ROOTS[inst]
            net = self.net_of.get((inst, "CLK" if pin == "GCLK" else "A"))
        return None


def check(path):
    failures, notes = [], []
    design = Netlist(path)
    flops = sorted(name for name, master in design.master.items() if SCAN_FLOP.match(master))
    if not flops:
        return ["no scan flop in the DEF"], notes
    placed = {}
    lengths = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design.net_of.get(("PIN", port))
        if net is None:
            failures.append(f"chain {chain}: {port} is not connected")
            continue
        order = []
        seen = set()
        while True:
            ends, _ = design.follow(net, lambda inst, pin: (inst == "PIN" and pin == f"scan_out[{chain}]")
                                    or (pin == "SI" and SCAN_FLOP.match(design.master.get(inst, ""))), seen)
            inputs = [inst for inst, pin, _ in ends if pin == "SI"]
            out = [inst for inst, pin, _ in ends if inst == "PIN"]
            if len(inputs) + len(out) != 1:
                failures.append(f"chain {chain}: after {order[-1] if order else port} the chain "
                                f"{'branches' if ends else 'ends'} ({len(inputs)} scan inputs, {len(out)} outputs)")
                order = None
                break
            if out:
                break
            flop = inputs[0]
            if flop in placed:
                failures.append(f"chain {chain}: {flop} is already on chain {placed[flop]}")
                order = None
                break
            placed[flop] = chain
            order.append(flop)
            net = design.net_of.get((flop, "QN"))
            if net is None:
                failures.append(f"chain {chain}: after {flop} the chain ends (its output is not connected)")
                order = None
                break
        if order is None:
            continue
        lengths[chain] = len(order)
        groups = {design.group(flop) for flop in order}
        if groups != {chain // 4}:
            failures.append(f"chain {chain}: flops of groups {sorted(groups, key=str)}, not group {chain // 4} alone")
        if order and re.search(r"\.u_first$", order[-1]):
            failures.append(f"chain {chain}: ends on the synchronizer stage {order[-1]}")
    loose = [flop for flop in flops if flop not in placed]
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, such as {loose[:3]}")
    for group in range(GROUPS):
        found = [lengths[chain] for chain in range(4 * group, 4 * group + 4) if chain in lengths]
        if len(found) == 4:
            notes.append(f"group {group}: chains of {found} flops")
            if max(found) - min(found) > 1:
                failures.append(f"group {group}: chains of {found} flops differ by more than one")

    # scan enable: a buffered tree, with no flop on the port net
    port_net = design.net_of.get(("PIN", "scan_en"))
    if port_net is None:
        failures.append("scan_en is not connected")
    else:
        direct = [inst for inst, pin in design.loads[port_net] if pin == "SE"]
        if direct or len(design.loads[port_net]) - 1 > MAX_PORT_LOADS:
            failures.append(f"scan_en: the port drives {len(design.loads[port_net]) - 1} pins, {len(direct)} of them flops")
        enables, crossed = design.follow(port_net, lambda inst, pin: pin == "SE" and SCAN_FLOP.match(design.master.get(inst, "")))
        fanout = {}
        for inst, _, _ in enables:
            fanout[design.net_of[(inst, "SE")]] = fanout.get(design.net_of[(inst, "SE")], 0) + 1
        inverted = [inst for inst, _, parity in enables if parity]
        if inverted:
            failures.append(f"scan_en: {len(inverted)} flops see it inverted, such as {inverted[:3]}")
        notes.append(f"scan_en reaches {len(enables)} flops over {len(fanout)} nets, at most {max(fanout.values(), default=0)} a net")
        if len(enables) != len(flops):
            failures.append(f"scan_en reaches {len(enables)} of {len(flops)} scan flops")
        if max(fanout.values(), default=0) > MAX_ENABLE_FANOUT:
            failures.append(f"scan_en: a net of the tree drives {max(fanout.values())} flops, over {MAX_ENABLE_FANOUT}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed and stitched DEF")
    args = parser.parse_args()
    try:
        failures, notes = check(args.placed)
    except (OSError, ValueError) as error:
        failures, notes = [f"can't read {args.placed}: {error}"], []
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan chain check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
