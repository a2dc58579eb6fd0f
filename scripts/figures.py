#!/usr/bin/env python3

import json
import sys
from pathlib import Path

LEVELS = ("gmpd_port", "gmpd_top", "gmpd_top_eco1", "gmpd_port_t10", "gmpd_top_t10")
FIGURES = (
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "clock_slew_ps", "placed_cells", "cell_area_um2", "utilisation_pct", "router_violations",
    "wire_length_um", "power_mw", "ir_drop_pct", "bench_port_gbps", "bench_cycles",
    "mutants_percent", "control_mutants_percent", "all_levels_cells",
)


def main():
    signoff_dir = Path(sys.argv[1])
    reports_dir = Path(sys.argv[2])
    missing = False

    for level in LEVELS:
        report_path = signoff_dir / level / "report.json"
        if not report_path.exists():
            print(f"{level}: no report ({report_path})")
            missing = True
            continue
        report = json.loads(report_path.read_text())
        print(f"{level}: SIGNOFF {report['verdict']}")
        for name, check in report["checks"].items():
            if check["status"] not in ("pass", "n/a"):
                failed = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
                print(f"  {check['status']:8} {name}: {' '.join(failed[:6])}{' ...' if len(failed) > 6 else ''}")
        for name in FIGURES:
            if name in report["figures"]:
                print(f"  {name} {report['figures'][name]}")

    for title, folder in (("own checks", reports_dir), ("own checks, ECO 1 top", reports_dir / "eco1"),
                          ("own checks, derivative", reports_dir / "t10")):
        print(f"{title}:")
        for report_path in sorted(folder.glob("*.txt")):
            for line in report_path.read_text().splitlines():
                if line.startswith(("FIGURE", "VERDICT")):
                    print(f"  {line}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
