#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DEFINITION = re.compile(r"^\s*(module|package)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)
IDENTIFIER = re.compile(r"\b\w+\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # DEFINITIONS
    owner = {}
    kind = {}
    words = {}
    for name in arguments.files:
        text = COMMENT.sub(" ", pathlib.Path(name).read_text())
        words[name] = set(IDENTIFIER.findall(text))
        for match in DEFINITION.finditer(text):
            owner[match.group(2)] = name
            kind[name] = kind.get(name, match.group(1))

    if arguments.top not in owner:
        sys.exit(f"rtl_files: no file defines {arguments.top}")

    # REACHABLE FILES
    needed = []
    pending = [owner[arguments.top]]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        pending.extend(owner[word] for word in words[name] if word in owner)

    packages = sorted(name for name in needed if kind[name] == "package")
    modules = sorted(name for name in needed if kind[name] != "package")
    print(" ".join(packages + modules))


if __name__ == "__main__":
    main()
