#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into inner wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {' '.join(missing)}")

    kept = [name for name in names if name not in ports]
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]

    # The driver stays, so the net keeps its name and its load.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            raise ValueError(f"{port} is not declared as one output of {top}")

    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = drop_ports(source.read(), args.top, args.ports)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {args.netlist}: {error}")
    with open(args.out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
