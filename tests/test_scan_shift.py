#!/usr/bin/env python3
"""The scan shift bench passes the small stitched example at SS and FF, and fails on a bad protocol and broken chains."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build/checks/tests/scan_shift"
EXAMPLE = ROOT / "tb/scan/scan_example.sv"

# The example's chain k holds 3 + k % 4 flops, in the flow's list format
CHAINS = "".join(f"{chain} {position} g_chain[{chain}].g_flop[{position}].u_flop\n"
                 for chain in range(16) for position in range(3 + chain % 4))


def cut_chain(text):
    """Chain 6 loses the link into its third flop."""
    return text.replace(".SI(link[position])", ".SI(chain == 6 && position == 2 ? 1'b0 : link[position])")


def short_list(text):
    """The chain list misses the last flop of chain 3."""
    return text.replace("3 5 g_chain[3].g_flop[5].u_flop\n", "")


# (name, corner, protocol, damage to the netlist, damage to the chain list, should pass)
CASES = [
    ("dead cycles pass at SS", "SS", "dead_cycle", None, None, True),
    ("dead cycles pass at FF", "FF", "dead_cycle", None, None, True),
    ("scan_en moved without dead cycles fails at SS", "SS", "no_dead_cycle", None, None, False),
    ("scan_en moved without dead cycles fails at FF", "FF", "no_dead_cycle", None, None, False),
    ("broken chain fails", "SS", "dead_cycle", cut_chain, None, False),
    ("chain list one flop short fails", "SS", "dead_cycle", None, short_list, False),
    ("missing chain list fails", "SS", "dead_cycle", None, "missing", False),
]

passed = failed = 0
for index, (name, corner, protocol, netlist_damage, list_damage, should_pass) in enumerate(CASES):
    folder = WORK / f"case{index}"
    folder.mkdir(parents=True, exist_ok=True)
    netlist, chains = folder / "example.sv", folder / "chains.txt"
    netlist_text, chains_text = EXAMPLE.read_text(), CHAINS
    chains.unlink(missing_ok=True)
    damaged = (netlist_damage(netlist_text) if netlist_damage else netlist_text,
               list_damage(chains_text) if callable(list_damage) else chains_text)
    if (netlist_damage and damaged[0] == netlist_text) or (callable(list_damage) and damaged[1] == chains_text):
        print(f"FAIL {name}: the damage did not apply")
        failed += 1
        continue
    netlist.write_text(damaged[0])
    if list_damage != "missing":
        chains.write_text(damaged[1])
    run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, f"scan-shift-{corner}", f"SCAN_DIR={folder}",
                          f"SCAN_NETLIST={netlist}", f"SCAN_CHAINS={chains}", f"SCAN_PROTOCOL={protocol}", "SCAN_DUT=ksg_scan_example"],
                         capture_output=True, text=True, timeout=600)
    results = [line for line in run.stdout.splitlines() if "RESULT scan shift" in line]
    if should_pass:
        ok = run.returncode == 0 and len(results) == 2 and all(line.endswith(", PASS") for line in results)
    else:
        ok = run.returncode != 0 and (not results or any(line.endswith(", FAIL") for line in results))
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {results[-1].split('RESULT ')[1]}" if results else ""))
    if not ok:
        print(run.stdout[-3000:] + run.stderr[-2000:])
    passed += ok
    failed += not ok
# The latest layout netlist must fail without dead cycles too, by its captured values
folder = WORK / "layout"
folder.mkdir(parents=True, exist_ok=True)
run = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "scan-shift-SS", f"SCAN_DIR={folder}", "SCAN_PROTOCOL=no_dead_cycle"],
                     capture_output=True, text=True, timeout=900)
results = [line for line in run.stdout.splitlines() if line.startswith("RESULT scan shift SS")]
ok = run.returncode != 0 and len(results) == 1 and " 0 of " not in results[0].split("chains fail, ")[1]
print(f"{'PASS' if ok else 'FAIL'} layout netlist without dead cycles fails at SS" + (f": {results[0].split('RESULT ')[1]}" if results else ""))
if not ok:
    print(run.stdout[-3000:] + run.stderr[-2000:])
passed += ok
failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
