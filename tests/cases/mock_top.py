#!/usr/bin/env python3
# Two-partition stand-in for the top

# The netlist places the partition twice under the top's instance names and
# runs every chain through both copies in series, with a lockup latch between
# them, so that the hierarchical trace, the latches and the per-instance
# parasitics can be tried before the top is routed.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{top}"
*DATE "0"
*VENDOR "none"
*PROGRAM "mock_top.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET ck_core 0
*CONN
*P ck_core I
*END
"""


def main():
    parser = argparse.ArgumentParser(description="Write a top netlist with two partition copies")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's final netlist")
    parser.add_argument("--module", default="tdp_channel")
    parser.add_argument("--top", default="mock_top")
    parser.add_argument("--latch", default="DLLx1_ASAP7_75t_R", help="lockup latch, open while the clock is low")
    parser.add_argument("--parasitics", type=Path, help="folder for empty SS and FF parasitics of the top")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    module = netlist.read([str(args.partition)])[args.module]
    copies = (0, 1)

    # Top ports: common inputs, scan through both copies, other outputs per copy
    ports, declarations, wires = [], [], []
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        direction = module.directions[port]
        if direction == "input" or port == "scan_out":
            ports.append(port)
            declarations.append(f"  {direction} {width}{port};")
        else:
            for copy in copies:
                ports.append(f"{port}_{copy}")
                declarations.append(f"  {direction} {width}{port}_{copy};")
        if port == "scan_out":
            wires.append(f"  wire {width}scan_link;")
            wires.append(f"  wire {width}scan_locked;")
            chains = len(module.bits(port))

    lines = [f"module {args.top} ({', '.join(ports)});"] + declarations + wires
    for chain in range(chains):
        lines.append(f"  {args.latch} lockup_{chain} (.CLK(ck_core), .D(scan_link[{chain}]), .Q(scan_locked[{chain}]));")
    for copy in copies:
        connections = []
        for port in module.port_order:
            if port == "scan_in":
                net = "scan_in" if copy == 0 else "scan_locked"
            elif port == "scan_out":
                net = "scan_link" if copy == 0 else "scan_out"
            elif module.directions[port] == "input":
                net = port
            else:
                net = f"{port}_{copy}"
            connections.append(f"    .{port}({net})")
        lines.append(f"  {args.module} \\g_channel[{copy}].u_channel  (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    # Top parasitics of one bare net, since the stand-in has no layout of its own
    if args.parasitics:
        args.parasitics.mkdir(parents=True, exist_ok=True)
        for corner in ("SS", "FF"):
            (args.parasitics / f"{corner}.spef").write_text(SPEF_HEADER.format(top=args.top))
    print(f"mock_top: {args.top} with {len(copies)} copies of {args.module} in {args.out}")


if __name__ == "__main__":
    main()
