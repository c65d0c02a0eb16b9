#!/usr/bin/env python3
"""The scan chain check passes on a small stitched case and fails on broken copies of it."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_chains.py"
FLOPS = 3


def case(extra_flop=False, cross_group=False, cut=False, sync_end=False, direct_enable=False, inverted_enable=False):
    """A DEF with 16 chains of three flops, four chains a group, and a one-buffer scan_en tree."""
    components = [f"u_clk_mux_g{group}.u_mux AO22x2_ASAP7_75t_R" for group in range(4)] + [f"u_se_buffer {'INVx4' if inverted_enable else 'BUFx4'}_ASAP7_75t_R"]
    nets = {f"clk_g{group}": [f"( u_clk_mux_g{group}.u_mux Y )"] for group in range(4)}
    nets["scan_en"] = ["( PIN scan_en )", "( u_se_buffer A )"]
    nets["se_tree"] = ["( u_se_buffer Y )"]
    for chain in range(16):
        count = FLOPS + 2 * (extra_flop and chain == 5)
        names = [f"u_unit{chain}.f{index}" for index in range(count)]
        if sync_end and chain == 9:
            names[-1] = "u_unit9.u_sync.g_bit[0].u_first"
        previous = f"( PIN scan_in[{chain}] )"
        for index, name in enumerate(names):
            components.append(f"{name} SDFHx1_ASAP7_75t_R")
            group = 1 if cross_group and chain == 2 and index == 1 else chain // 4
            nets[f"clk_g{group}"].append(f"( {name} CLK )")
            nets["scan_en" if direct_enable and chain == 0 else "se_tree"].append(f"( {name} SE )")
            if not (cut and chain == 12 and index == 2):
                nets[f"si_{chain}_{index}"] = [previous, f"( {name} SI )"]
            previous = f"( {name} QN )"
        nets[f"scan_out[{chain}]"] = [previous, f"( PIN scan_out[{chain}] )"]
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {component} + PLACED ( 0 0 ) N ;" for component in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {' '.join(terms)} + USE SIGNAL ;" for name, terms in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


CASES = [
    ("good case passes", {}, None),
    ("chains of one group two flops apart", {"extra_flop": True}, "differ by more than one"),
    ("flop of another group on a chain", {"cross_group": True}, "not group 0 alone"),
    ("chain cut before its last flop", {"cut": True}, "the chain ends"),
    ("chain ending on a synchronizer", {"sync_end": True}, "ends on the synchronizer stage"),
    ("flops on the scan_en port", {"direct_enable": True}, "scan_en: the port drives"),
    ("scan_en inverted by its tree", {"inverted_enable": True}, "see it inverted"),
    ("missing file", None, "can't read"),
]

passed = failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, options, expected in CASES:
        path = Path(folder) / ("case.def" if options is not None else "missing.def")
        if options is not None:
            path.write_text(case(**options))
        run = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
        ok = run.returncode == 0 if expected is None else run.returncode != 0 and expected in run.stdout
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print(run.stdout + run.stderr)
        passed += ok
        failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
