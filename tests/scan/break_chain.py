#!/usr/bin/env python3
import argparse
import re
import sys

import chains


def statement(text, instance):
    """Span of an instance's statement in the netlist text."""
    name = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    match = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, flags=re.MULTILINE)
    if not match:
        raise SystemExit(f"instance {instance} not found")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, span, pin):
    # The net keeps its trailing blank, which ends an escaped name.
    match = re.search(r"\." + pin + r"\(\s*([^)]*)\)", text[span[0]:span[1]])
    if not match:
        raise SystemExit(f"no {pin} connection")
    return span[0] + match.start(1), span[0] + match.end(1)


def scan_input(text, span):
    return connection(text, span, "SCD")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--library", action="append", default=[])
    arguments.add_argument("--mode", choices=["cut", "swap", "enable"], required=True)
    arguments.add_argument("--chain", default="scan_out", help="output port of the chain to break")
    arguments.add_argument("netlist")
    arguments.add_argument("output")
    options = arguments.parse_args()

    pins = {}
    for path in options.library + [options.netlist]:
        chains.library_pins(path, pins)
    text = open(options.netlist).read()
    modules = chains.Parser(chains.tokens(chains.strip_comments(text)), pins).modules()
    design = chains.Design(modules, pins)
    instances = modules[options.top].instances

    if options.mode == "enable":
        # One SRAM macro's read port is enabled by scan_en itself.
        macros = sorted(name for name, (cell, _) in instances.items() if chains.MACRO.match(cell))
        if not macros:
            raise SystemExit(f"no SRAM macro in {options.top}")
        start, end = connection(text, statement(text, macros[0]), "B_MEN")
        print(f"enable: {macros[0]} B_MEN {text[start:end]} -> scan_en")
        with open(options.output, "w") as copy:
            copy.write(text[:start] + "scan_en" + text[end:])
        return 0

    flops = [flop for flop in design.chain(options.top, options.chain)[4] if flop in instances]
    if len(flops) < 3:
        raise SystemExit(f"chain {options.chain} has {len(flops)} registers of its own")

    if options.mode == "cut":
        # The register in the middle of the chain takes its scan input from a tie-off.
        victim = flops[len(flops) // 2]
        start, end = scan_input(text, statement(text, victim))
        print(f"cut: {victim} SCD {text[start:end]} -> 1'b0")
        text = text[:start] + "1'b0" + text[end:]
    else:
        # Two registers a third of the chain apart exchange their scan inputs.
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        first_span = scan_input(text, statement(text, first))
        second_span = scan_input(text, statement(text, second))
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        print(f"swap: {first} SCD {first_net} <-> {second} SCD {second_net}")
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:start] + net + text[end:]

    with open(options.output, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
