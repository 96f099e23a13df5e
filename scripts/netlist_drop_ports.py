#!/usr/bin/env python3
# Netlist output removal

# The named outputs leave the top module's port list and stay as wires, so the
# logic that drove them is kept and can still be read inside the module.

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"netlist_drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    body_end = text.find("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        found = declaration.search(body)
        if not found:
            sys.exit(f"netlist_drop_ports: no declaration of {port}")
        if found.group(2) != "output":
            sys.exit(f"netlist_drop_ports: {port} is an {found.group(2)}, only outputs can go")
        body = body[:found.start()] + f"{found.group(1)}wire{found.group(3)}{port};" + body[found.end():]
    return text[:end] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Turn top-level outputs of a netlist into wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = drop_ports(args.netlist.read_text(), args.top, args.port)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"netlist_drop_ports: {args.out} without {' '.join(args.port)}", flush=True)


if __name__ == "__main__":
    main()
