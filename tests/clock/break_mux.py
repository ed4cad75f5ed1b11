#!/usr/bin/env python3
"""Write a copy of the netlist with a plain OR2 as the clock mux's combining gate and
without the interlock between its two gates, as a bad input for the rate switch check.

Usage: break_mux.py NETLIST OUT_NETLIST
"""
import re
import sys


def statement(text, instance):
    start = text.find("\\" + instance + " ")
    if start < 0:
        sys.exit(f"instance {instance} not found in the netlist")
    start = text.rfind("\n", 0, start) + 1
    return start, text.index(");", start) + 2


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)\s*[,)]", text[start:end], re.S)
    if not match:
        sys.exit(f"instance {instance} has no pin {pin}")
    net = match.group(1)
    # An escaped name ends at white space.
    return net + " " if net.startswith("\\") else net


def driver(text, net):
    pattern = re.compile(r"\.(?:X|Y)\(\s*" + re.escape(net.strip()) + r"\s*\)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"no driver found for net {net}")
    start = text.rfind(";", 0, match.start()) + 1
    start = text.index("\n", start) + 1
    return start, text.index(");", match.start()) + 2


def replace(text, span, new):
    return text[:span[0]] + new + text[span[1]:]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    with open(sys.argv[1]) as stream:
        text = stream.read()

    gclk_hr = pin_net(text, "u_clk_mux.u_gate_hr.u_cell", "GCLK")
    gclk_lr = pin_net(text, "u_clk_mux.u_gate_lr.u_cell", "GCLK")
    sel_hr = pin_net(text, "u_clk_mux.u_sync_sel_hr.stage2_q$_DFF_PN0_", "Q")
    sel_lr = pin_net(text, "u_clk_mux.u_sync_sel_lr.stage2_q$_DFF_PN0_", "Q")

    # Each gate follows its own synchronized select alone.
    enable_hr = pin_net(text, "u_clk_mux.u_gate_hr.u_cell", "GATE")
    text = replace(text, driver(text, enable_hr),
                   f"  sg13g2_inv_1 bad_enable_hr (\n    .Y({enable_hr}),\n    .A({sel_hr})\n  );")
    enable_lr = pin_net(text, "u_clk_mux.u_gate_lr.u_cell", "GATE")
    text = replace(text, driver(text, enable_lr),
                   f"  sg13g2_buf_1 bad_enable_lr (\n    .X({enable_lr}),\n    .A({sel_lr})\n  );")

    # OR2 of the gated clocks in place of the inverters and NAND
    output = pin_net(text, "u_clk_mux.u_combine", "Y")
    text = replace(text, statement(text, "u_clk_mux.u_combine"),
                   f"  sg13g2_or2_1 \\u_clk_mux.u_combine  (\n    .X({output}),\n"
                   f"    .A({gclk_lr}),\n    .B({gclk_hr})\n  );")

    with open(sys.argv[2], "w") as stream:
        stream.write(text)
    print(f"clock mux broken: OR2 on {gclk_lr} and {gclk_hr}, enables {enable_hr} and {enable_lr} without interlock")


if __name__ == "__main__":
    main()
