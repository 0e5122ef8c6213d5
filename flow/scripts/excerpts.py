#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path


def verdict(report):
    lines = []
    for name, check in report["checks"].items():
        lines.append(f"{check['status'].upper():5} {name}")
        missed = [item for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
        for item in missed[:3]:
            lines.append(f"      {item['status']} {item['name']}: {item['text'][:160]}")
        if len(missed) > 3:
            lines.append(f"      and {len(missed) - 3} more")
    return lines


# The first path of the named group, as the timer printed it.
def worst_path(report_file, group):
    text = Path(report_file).read_text()
    for block in text.split("Startpoint: ")[1:]:
        if f"Path Group: {group}\n" in block:
            path = ("Startpoint: " + block).split("\n\n\n")[0]
            return path.splitlines()
    raise ValueError(f"{report_file}: no path of group {group}")


def congestion(log_file):
    text = Path(log_file).read_text()
    tables = re.findall(r"\[INFO GRT-0096\] Final congestion report:\n(.*?)\n\n", text, re.S)
    if not tables:
        raise ValueError(f"{log_file}: no final congestion report")
    return tables[-1].splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder, such as build/signoff/rsse_tile")
    parser.add_argument("--grt-log", help="the flow's global-route log")
    parser.add_argument("--run", required=True, help="run name for the heading")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    report = json.loads((folder / "report.json").read_text())
    out = [f"Excerpts of run {arguments.run}, written by flow/scripts/excerpts.py from {folder}", ""]
    out += ["SIGN-OFF CHECKS", *verdict(report), ""]
    setup = folder / "timing/func/slow_1p08V_125C/setup.rpt"
    if setup.exists():
        for group in ("clk", "asynchronous"):
            out += [f"WORST SETUP PATH, GROUP {group}, FUNC, SLOW", *worst_path(setup, group), ""]
    if arguments.grt_log:
        out += ["GLOBAL ROUTE", *congestion(arguments.grt_log), ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
