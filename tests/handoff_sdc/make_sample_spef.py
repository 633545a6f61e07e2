#!/usr/bin/env python3
"""Parasitics of the test blocks"""

import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUTS = {"Y", "QN", "GCLK"}


def main():
    block = sys.argv[1] if len(sys.argv) > 1 else "sample"
    text = (HERE / block / f"{block}.v").read_text()
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output) ([^;]+);", text, re.M):
        for name in names.split(","):
            directions[name.strip()] = direction

    # Collect the driver and the loads of every net
    nets = {}
    for port, direction in directions.items():
        nets.setdefault(port, []).append(("*P", port, "I" if direction == "input" else "O", ""))
    for cell, instance, pins in re.findall(r"^\s*(\w+_ASAP7_75t_R) (\w+) \((.*)\);", text, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", pins):
            nets.setdefault(net, []).append(("*I", f"{instance}:{pin}", "O" if pin in OUTPUTS else "I", f" *D {cell}"))

    # Write a star of one segment per load, 0.4 fF and 25 ohm each
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{block}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "tests/handoff_sdc/make_sample_spef.py"',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, pins in nets.items():
        driver = [pin for pin in pins if (pin[0] == "*P") == (pin[2] == "I")]
        loads = [pin for pin in pins if pin not in driver]
        if len(driver) != 1 or not loads:
            sys.exit(f"make_sample_spef: net {net} has {len(driver)} drivers and {len(loads)} loads")
        caps = [(f"{net}:{index + 1}", 0.0004) for index in range(len(loads))]
        lines.append(f"*D_NET {net} {sum(cap for _, cap in caps):.6g}")
        lines.append("*CONN")
        lines += [f"{kind} {name} {direction}{cell}" for kind, name, direction, cell in pins]
        lines.append("*CAP")
        lines += [f"{index + 1} {node} {cap:.6g}" for index, (node, cap) in enumerate(caps)]
        lines.append("*RES")
        source = driver[0][1]
        for index, (load, (node, _)) in enumerate(zip(loads, caps)):
            lines.append(f"{2 * index + 1} {source} {node} 25")
            lines.append(f"{2 * index + 2} {node} {load[1]} 25")
        lines += ["*END", ""]
    (HERE / block / f"{block}.spef").write_text("\n".join(lines))
    print(f"make_sample_spef: {block}: {len(nets)} nets")


if __name__ == "__main__":
    main()
