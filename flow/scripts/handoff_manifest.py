#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
LEVELS = ("rsse_tile", "rsse_top")

# file, level, corner or mode, how it is made, whether it is a copy of the database's own file
VIEWS = (
    [("gds/rsse_tile.gds", "rsse_tile", "", "copy of the final GDS", True),
     ("gds/rsse_top.gds", "rsse_top", "", "copy of the final GDS, the tile's layout merged", True),
     ("lef/rsse_tile.lef", "rsse_tile", "", "copy of the abstract from make tile-abstract", True),
     ("lef/rsse_top.lef", "rsse_top", "", "flow/handoff/abstract.tcl", False)]
    + [(f"lib/{level}_{corner}.lib", level, corner, "flow/handoff/timing_model.tcl, func mode", False)
       for level in LEVELS for corner in CORNERS]
    + [(f"netlist/{level}.v", level, "", "copy of the final netlist", True) for level in LEVELS]
    + [(f"spef/{level}_{corner}.spef", level, corner, "flow/handoff/extract.tcl", False)
       for level in LEVELS for corner in CORNERS]
    + [(f"sdc/{level}_{mode}.sdc", level, mode, "flow/handoff/mode_sdc.tcl at slow", False)
       for level in LEVELS for mode in MODES]
    + [("pins/rsse_top.south", "rsse_top", "", "copy of flow/pins/rsse_top.south", False),
       ("rtl/rsse_rtl.tar.gz", "both", "", "git archive of rtl/ and model/ at the top database's commit", False)]
)

NOTES = [
    "The block's Liberty (lib/rsse_top_*.lib) is an estimate: each tile enters it through the tile's "
    "timing model of the same corner, not through its netlist and parasitics.",
    "Figures marked estimate under DATABASES rest on an abstract: sign-off times the tiles in rsse_top by "
    "their Liberty views, and counts each tile's power with the figure of the tile's own sign-off run.",
    "The SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) enters at each corner through the kit's Liberty of that "
    "corner (fast at -55 C). No view or figure here rests on a typical-only SRAM model.",
    "SPEF: the kit's OpenRCX rules, capacitance times 1.12 at slow, 1.00 at typical and 0.88 at fast.",
    "Liberty views are written in functional mode (scan_en and test_mode at 0), without port drivers, "
    "with the supply ports as pg_pin groups.",
    "SDC views keep the project's drivers and loads. Their port delays count from the register clock pin "
    "nearest the mean clock arrival at slow (-reference_pin), so the pin can differ from the one that "
    "sign-off picks across all corners.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_lines(level, database_hash, signoff):
    report = Path(signoff) / level / "report.json"
    if not report.is_file():
        return [f"  sign-off: no report at {report}; not run on this build"]
    data = json.loads(report.read_text())
    matching = [path for path, digest in data.get("inputs", {}).items()
                if path.endswith("6_final.odb") and digest == database_hash]
    if not matching:
        return [f"  sign-off: {report} is of another database; none on record for this one"]
    checks = data.get("checks", {})
    failed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
    lines = [f"  sign-off: SIGNOFF {data.get('verdict')} ({report}); not passed: {' '.join(failed) or 'none'}"]

    figures = data.get("figures", {})
    estimate_timing = any("Liberty views" in note for note in checks.get("slack", {}).get("notes", []))
    estimate_power = any("counts with" in note for note in checks.get("power", {}).get("notes", []))

    def figure(key, label, unit, digits, estimate=False):
        if key not in figures:
            return f"{label} not reported"
        text = f"{label} {figures[key]:.{digits}f}{unit}"
        return text + " (estimate)" if estimate else text

    lines.append("  figures: " + ", ".join([
        figure("setup_slack_ns", "setup slack", " ns", 3, estimate_timing),
        figure("hold_slack_ns", "hold slack", " ns", 3, estimate_timing),
        figure("power_mw", "power", " mW", 1, estimate_power),
        figure("ir_drop_pct", "IR drop", "%", 3),
        figure("drc_violations", "DRC markers", "", 0),
        figure("router_violations", "router violations", "", 0),
    ]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--rtl-commit", required=True)
    parser.add_argument("--database", nargs=4, action="append", metavar=("LEVEL", "ODB", "RUN", "COMMIT"),
                        required=True)
    parser.add_argument("--signoff", default="build/signoff")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    run = arguments.run or "not named"
    try:
        tools = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip()
    except OSError:
        tools = "not found"
    print(f"Hand-off views of Barbados-RSSE in {handoff}, written by flow/scripts/handoff_manifest.py (make handoff).")
    print(f"Checkout {arguments.commit}, run {run}, OpenROAD {tools}.")

    print("\nDATABASES")
    databases = {}
    missing = []
    for level, odb, database_run, commit in arguments.database:
        if not Path(odb).is_file():
            print(f"{level}: MISSING {odb}")
            missing.append(odb)
            continue
        digest = sha256(odb)
        databases[level] = (database_run or "not named", commit)
        print(f"{level}: {odb}, run {database_run or 'not named'}, commit {commit}, sha256 {digest[:16]}")
        for line in signoff_lines(level, digest, arguments.signoff):
            print(line)

    print("\nVIEWS")
    header = ("file", "level", "corner", "made by", "run", "commit", "sha256")
    rows = []
    for name, level, corner, made_by, copied in VIEWS:
        path = handoff / name
        if copied:
            view_run, view_commit = databases.get(level, ("unknown", "unknown"))
        elif name.startswith("rtl/"):
            view_run, view_commit = run, arguments.rtl_commit
        else:
            view_run, view_commit = run, arguments.commit
        if not path.is_file():
            missing.append(str(path))
            digest = "MISSING"
        else:
            digest = sha256(path)[:16]
        rows.append((name, level, corner or "-", made_by, view_run, view_commit, digest))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    print("\nNOTES")
    for note in NOTES:
        print(f"- {note}")

    checks = [handoff / "logs" / "check_pins.txt", handoff / "logs" / "swapped_pins.txt"]
    print("\nCHECKS")
    for path in checks:
        last = path.read_text().strip().splitlines()[-1] if path.is_file() and path.read_text().strip() else "not run"
        print(f"{path.name}: {last}")

    if missing:
        print(f"\nMANIFEST FAIL: missing {' '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
