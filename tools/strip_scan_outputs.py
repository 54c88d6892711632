#!/usr/bin/env python3
"""Scan output removal from a netlist's top module"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module
    header = re.compile(r"^\s*module\s+\\?" + re.escape(args.top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;",
                        re.MULTILINE | re.DOTALL)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_scan_outputs: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", match.end())
    if body_end < 0:
        sys.exit(f"strip_scan_outputs: module {args.top} has no end")

    # Drop the ports from the header list
    ports = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"strip_scan_outputs: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    new_header = text[match.start():match.start(2)] + ",\n    ".join(kept) + text[match.end(2):match.end()]

    # Turn each output declaration into a wire, so that its drivers stay
    body = text[match.end():body_end]
    for port in args.port:
        name = re.escape(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", re.MULTILINE)
        if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", body, re.MULTILINE):
            body, count = declaration.subn("", body)
        else:
            body, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"strip_scan_outputs: {count} output declarations of {port} in {args.top}")

    with open(args.output, "w") as result:
        result.write(text[:match.start()] + new_header + body + text[body_end:])
    print(f"strip_scan_outputs: {', '.join(args.port)} taken off {args.top}, {len(kept)} ports left, wrote {args.output}")


if __name__ == "__main__":
    main()
