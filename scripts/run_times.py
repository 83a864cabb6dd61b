#!/usr/bin/env python3
"""Run times"""
import json
import pathlib
import sys

STAGES = ["synth", "1_floorplan", "2_scan_swap", "3_power_grid", "4_place_global", "5_scan_stitch",
          "6_place_detail", "7_cts", "8_repair_timing", "9_route_global", "10_route_detail",
          "11_eco", "12_finish"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: run_times.py FLOW_DIR SIGNOFF_REPORT_JSON [STAGE ...]")
    flow = pathlib.Path(sys.argv[1])
    report = pathlib.Path(sys.argv[2])
    stages = sys.argv[3:] or STAGES
    missing = []

    # Layout stages, from the time each stage kept
    print("stage seconds")
    for stage in stages:
        path = flow / f"{stage}.seconds"
        if not path.exists():
            missing.append(str(path))
            print(f"  {stage} missing")
            continue
        fields = path.read_text().split()
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"unreadable stage time in {path}: {path.read_text()!r}")
        print(f"  {stage} {fields[1]}")

    # Sign-off checks, from the command's report
    if not report.exists():
        sys.exit(f"no sign-off report at {report}")
    data = json.loads(report.read_text())
    print(f"sign-off {data['verdict']}")
    total = 0.0
    for name, check in data["checks"].items():
        total += check["seconds"]
        print(f"  {name} {check['status']} {check['seconds']:.0f}")
    print(f"  total {total:.0f}")
    if missing:
        sys.exit(f"stage times missing: {' '.join(missing)}")


if __name__ == "__main__":
    main()
