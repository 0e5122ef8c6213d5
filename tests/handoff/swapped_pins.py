#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).resolve().parents[2] / "flow" / "scripts" / "check_pins.py"


def run_checker(lef, arguments):
    command = [sys.executable, str(CHECKER), "--lef", str(lef), "--liberty", arguments.liberty,
               "--netlist", arguments.netlist, "--order", arguments.order]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def port_block(text, name):
    pin = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^\s*END\s+{re.escape(name)}\s*$", text,
                    re.MULTILINE | re.DOTALL)
    if not pin:
        raise SystemExit(f"SWAP TEST FAIL: no pin {name} in the LEF")
    port = re.search(r"^\s*PORT\s*$.*?^\s*END\s*$", pin.group(0), re.MULTILINE | re.DOTALL)
    if not port:
        raise SystemExit(f"SWAP TEST FAIL: pin {name} has no PORT")
    return pin.start() + port.start(), pin.start() + port.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # The views as written must pass, or a failure below proves nothing.
    code, output = run_checker(arguments.lef, arguments)
    if code != 0:
        print(output, end="")
        print("SWAP TEST FAIL: the views fail before any swap")
        return 1

    # The first two pins of the order file trade their shapes.
    names = [line.strip() for line in Path(arguments.order).read_text().splitlines() if line.strip()]
    first, second = names[0], names[1]
    text = Path(arguments.lef).read_text()
    spans = sorted([port_block(text, first), port_block(text, second)])
    (start_a, end_a), (start_b, end_b) = spans
    swapped = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    copy = work / Path(arguments.lef).name
    copy.write_text(swapped)

    code, output = run_checker(copy, arguments)
    print(output, end="")
    if code == 0 or "PINS ERROR south pin" not in output:
        print(f"SWAP TEST FAIL: the checker did not report the order of {copy} with {first} and {second} swapped")
        return 1
    print(f"SWAP TEST PASS: the checker fails on {copy} with {first} and {second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
