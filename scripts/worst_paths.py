#!/usr/bin/env python3
"""Prints the worst setup path at SS and the worst hold path at FF (func mode)
of each level from sign-off's timing reports, for the run records.

usage: worst_paths.py SIGNOFF_DIR RUN_NAME [LEVEL ...]
"""
import re
import sys
from pathlib import Path


def worst_path(report):
    text = report.read_text()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    best = None
    for block in blocks:
        found = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            continue
        body = block[:found.end()]
        slack = float(found.group(1))
        if best is None or slack < best[0]:
            best = (slack, body)
    if best is None:
        sys.exit(f"no path with a slack in {report}")
    return best[1]


def main():
    signoff_dir = Path(sys.argv[1])
    run = sys.argv[2]
    levels = sys.argv[3:] or ["gmpd_port", "gmpd_top", "gmpd_top_eco1", "gmpd_port_t10", "gmpd_top_t10"]
    print(f"Worst paths of run {run}, from sign-off's timing reports (func mode),")
    print("written by scripts/worst_paths.py: the path of least slack in setup.rpt")
    print(f"at SS and in hold.rpt at FF, for {', '.join(levels)}.")
    for level in levels:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            print(f"\n===== {level}, {check}, {corner}")
            print(worst_path(signoff_dir / level / "timing" / "func" / corner / f"{check}.rpt"))


if __name__ == "__main__":
    main()
