#!/usr/bin/env python3
"""usage: eco_patch_rare.py BASE_NETLIST ECO_NETLIST

Writes a base netlist whose register t loads the AND of 16 registers, and an ECO netlist that
gates that AND with a new register x. Random patterns almost never set all 16, so they cannot tell
t's new next state from its old one.
"""
import sys


def netlist(eco):
    prefix = "_2" if eco else "_1"
    lines = ["module eco_rare (clk, d, dx, out);", "  input clk;", "  input [15:0] d;", "  input dx;", "  output out;"]
    lines += [f"  wire q{index};" for index in range(16)]
    lines += [f"  wire w{prefix}{group};" for group in range(4)] + [f"  wire all{prefix};"]
    for index in range(16):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R \\r[{index}]$_DFF_P_  (.CLK(clk), .D(d[{index}]), .QN(q{index}));")
    for group in range(4):
        pins = ", ".join(f".{pin}(q{4 * group + offset})" for offset, pin in enumerate("ABCD"))
        lines.append(f"  AND4x1_ASAP7_75t_R {prefix}{group}_ ({pins}, .Y(w{prefix}{group}));")
    pins = ", ".join(f".{pin}(w{prefix}{group})" for group, pin in enumerate("ABCD"))
    lines.append(f"  AND4x1_ASAP7_75t_R {prefix}4_ ({pins}, .Y(all{prefix}));")
    if eco:
        lines += ["  wire xq;", "  wire next;"]
        lines.append("  DFFHQNx1_ASAP7_75t_R \\x$_DFF_P_  (.CLK(clk), .D(dx), .QN(xq));")
        lines.append(f"  AND2x2_ASAP7_75t_R {prefix}5_ (.A(all{prefix}), .B(xq), .Y(next));")
        lines.append("  DFFHQNx1_ASAP7_75t_R \\t$_DFF_P_  (.CLK(clk), .D(next), .QN(out));")
    else:
        lines.append(f"  DFFHQNx1_ASAP7_75t_R \\t$_DFF_P_  (.CLK(clk), .D(all{prefix}), .QN(out));")
    return "\n".join(lines + ["endmodule", ""])


with open(sys.argv[1], "w") as out:
    out.write(netlist(False))
with open(sys.argv[2], "w") as out:
    out.write(netlist(True))
