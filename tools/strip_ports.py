#!/usr/bin/env python3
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

    text = open(args.netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations sit in the top module's body, after the header.
    body_start = header.start(1) + len(", ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: found {count} declarations of output {port}")
    text = text[:body_start] + body + text[body_end:]

    open(args.output, "w").write(text)
    print(f"strip_ports: {', '.join(args.port)} made internal in {args.output}")


if __name__ == "__main__":
    main()
