#!/usr/bin/env python3
"""A short excerpt of a sign-off report for the run records: the verdict line, the main figures, and the
items of the checks named, as the report gives them (of slack, setup and hold at SS and FF).

Usage: report_excerpt.py build/signoff/NAME/report.json [--checks frozen,goals,slack,...] > runs/.../NAME.txt
"""
import argparse
import json

FIGURES = ["setup_slack_ns", "hold_slack_ns", "setup_slack_func_SS_ns", "hold_slack_func_FF_ns",
           "hold_slack_func_SS_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns", "cells_added",
           "cells_removed", "cells_moved", "cells_resized", "nets_rerouted", "cell_area_um2", "die_area_um2",
           "power_mw", "ir_drop_pct", "mutants_percent", "control_mutants_percent",
           "bench_requests_per_1000_cycles", "bench_requests_per_1000_cycles_no_drops", "wire_length_um"]
CHECKS = "frozen,goals,record,slack,clocks,mutants,coverage,gatesim,equiv,rtl,ir,drc,lvs,levels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--checks", default=CHECKS)
    args = parser.parse_args()
    report = json.load(open(args.report))
    checks = report["checks"]
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    other = {name: check["status"] for name, check in checks.items() if check["status"] != "pass"}
    print(f"{report['name']}: verdict {report['verdict']}, release bars {report.get('release')}")
    print(f"checks passed ({len(passed)}): {', '.join(passed)}")
    print(f"other checks: {', '.join(f'{n} {s}' for n, s in other.items()) or 'none'}")
    if report.get("not_run"):
        print(f"not run: {', '.join(report['not_run'])}")
    figures = report.get("figures", {})
    print("figures: " + ", ".join(f"{name} {figures[name]:.6g}" for name in FIGURES if name in figures))
    for name in args.checks.split(","):
        check = checks.get(name)
        if check is None:
            print(f"[{name}] not in the report")
            continue
        print(f"[{name}] {check['status']}")
        for item in check.get("items", []):
            parts = item["name"].split("/")
            if name == "slack" and not (parts[0] in ("setup", "hold") and parts[-1] in ("SS", "FF")):
                continue
            text = item.get("text", "").replace("\n", " ")
            if len(text) > 220:
                text = text[:217] + "..."
            print(f"  {item['name']}: {item.get('status')}: {text}")


if __name__ == "__main__":
    main()
