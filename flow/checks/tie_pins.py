#!/usr/bin/env python3
"""Tie one input pin of every instance of a module to 0 in a Verilog netlist."""

import argparse
import re
import sys


def pin_width(text, module, pin):
    """Width of the pin from the module's declaration or its black-box stub."""
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        return None
    declaration = re.search(r"\binput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?" + re.escape(pin) + r"\s*[;,)]",
                            header.group(1))
    if not declaration:
        raise ValueError(f"module {module} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start, skipping escaped names."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced parentheses")


def tie_pin(text, module, pin, width):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    pieces = []
    position = 0
    names = []
    for match in instance.finditer(text):
        if match.start() < position:
            continue
        end = closing_paren(text, match.end() - 1)
        body = text[match.end():end]
        found = connection.search(body)
        if not found:
            raise ValueError(f"{match.group(1)} has no connection to {pin}")
        value_start = found.end() - 1
        value_end = closing_paren(body, value_start)
        body = body[:value_start] + f"({width}'b0)" + body[value_end + 1:]
        pieces.append(text[position:match.end()] + body)
        position = end
        names.append(match.group(1))
    pieces.append(text[position:])
    return "".join(pieces), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin", required=True, help="MODULE/PIN")
    parser.add_argument("--stub", help="file that declares the module, when the netlist does not")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        module, pin = args.pin.split("/")
        with open(args.netlist) as source:
            text = source.read()
        declarations = text
        if args.stub:
            with open(args.stub) as stub:
                declarations = stub.read()
        width = pin_width(declarations, module, pin)
        if width is None:
            raise ValueError(f"no declaration of module {module}")
        text, names = tie_pin(text, module, pin, width)
        if not names:
            raise ValueError(f"no instance of {module}")
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {args.netlist}: {args.pin}: {error}")
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"{args.pin} tied to 0 on {len(names)} instances in {args.netlist}")


if __name__ == "__main__":
    main()
