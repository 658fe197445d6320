#!/usr/bin/env python3
"""Copies a gate netlist without some of its output ports, for the equivalence check."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    for port in args.remove_port:
        name = re.escape(port)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header or not re.search(rf"\b{name}\b", header.group(1)):
            sys.exit(f"error: {args.netlist} has no port {port}")
        ports = [entry.strip() for entry in header.group(1).split(",") if entry.strip() != port]
        text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
        text, declared = re.subn(rf"^\s*output\s*(\[[^\]]*\])?\s*{name}\s*;\s*\n", "", text, flags=re.M)
        if declared != 1:
            sys.exit(f"error: {port} is no output of {args.netlist}")
        text = re.sub(rf"^\s*assign\s+{name}\b[^;]*;\s*\n", "", text, flags=re.M)
        text = re.sub(rf"\.(\w+)\(\s*{name}(\s*\[\d+\])?\s*\)", r".\1()", text)
        if re.search(rf"(?<![\w\\]){name}\b", text):
            sys.exit(f"error: {port} is still used in {args.netlist}")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
