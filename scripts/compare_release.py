#!/usr/bin/env python3
# ==============================================================================
# compare_release.py : released layouts and views against a base build
# ==============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

LAYOUT_VIEWS = ["final.def", "final.v", "final_slow.spef", "final_fast.spef", "final_typical.spef", "final.gds"]
HANDOFF_VIEWS = ["rrp.lef", "rrp_slow.lib", "rrp_fast.lib", "rrp_typical.lib", "rrp_func.sdc", "rrp_shift.sdc"]


def released_files(steppings):
    files = []
    for folder in steppings["layouts"]:
        files += [f"{folder}/{name}" for name in LAYOUT_VIEWS]
    for folder in steppings["handoff"]:
        files += [f"handoff/{folder}/{name}" for name in HANDOFF_VIEWS]
    files += ["handoff/b/12p0/rrp_func.sdc", "handoff/b/12p0/rrp_shift.sdc"]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="build folder of the released commit")
    parser.add_argument("--current", required=True, help="build folder of this commit")
    args = parser.parse_args()

    base = Path(args.base)
    current = Path(args.current)
    steppings = {"layouts": ["pnr", "eco", "eco_d", "pnr_e", "eco_f", "pnr_g"], "handoff": ["a", "b", "d", "e", "f", "g"]}
    compare_gds = Path(__file__).with_name("compare_gds.py")

    differ = 0
    for name in released_files(steppings):
        first = base / name
        second = current / name
        if not first.is_file() or not second.is_file():
            print(f"MISSING {name}")
            differ += 1
            continue
        if name.endswith(".gds"):
            result = subprocess.run([sys.executable, str(compare_gds), str(first), str(second)],
                                    capture_output=True, text=True)
            verdict = "equal but for record dates" if result.returncode == 0 else "DIFFERS"
            detail = result.stdout.strip().splitlines()[-1:] or result.stderr.strip().splitlines()[-1:]
            print(f"{verdict:28s} {name} {' '.join(detail)}")
        else:
            same = first.read_bytes() == second.read_bytes()
            verdict = "byte-equal" if same else "DIFFERS"
            print(f"{verdict:28s} {name}")
            result = subprocess.CompletedProcess([], 0 if same else 1)
        if result.returncode != 0:
            differ += 1

    total = len(released_files(steppings))
    print(f"release comparison: {total - differ} of {total} files equal, {differ} differ or missing")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
