#!/usr/bin/env python3

import argparse
import os
import re
import sys

OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return instances


def is_hold_cell(name, master):
    # Delay cells come only from hold repair, which also names its buffers hold*
    return master.startswith("sg13g2_dlygate") or (master.startswith("sg13g2_buf_") and name.startswith("hold"))


def main():
    parser = argparse.ArgumentParser(description="Share of hold buffers and delay cells in the standard-cell area")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", action="append", default=[], help="slack.txt of each typical-corner session")
    parser.add_argument("--limit", type=float, default=10.0, help="percent of standard-cell area")
    parser.add_argument("--report", help="also write the report, with the cells by master, to this file")
    parser.add_argument("--spare-prefix", default="spare_", help="names of the spare cells, which are counted apart")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"FAIL no instances in {arguments.netlist}")

    # Loads of each net; the output pins of the kit's cells are X, Y, Q and Q_N
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK"):
                loads.setdefault(net, []).append(name)
    outputs = set()
    for high, low, port in OUTPUT.findall(open(arguments.netlist).read()):
        if high:
            outputs.update(f"{port}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            outputs.add(port)

    # WHERE HOLD CELLS END
    # Each hold cell is followed through buffers, inverters and other hold
    # cells to the pins that it delays: SRAM inputs, output ports or registers
    def endpoints(name):
        found = set()
        todo = [name]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            pins = instances[current][1]
            net = pins.get("X", pins.get("Y"))
            if net in outputs:
                found.add("port")
            for load in loads.get(net, []):
                master = instances[load][0]
                if master.startswith("RM_IHPSG13_"):
                    found.add("macro")
                elif master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                    todo.append(load)
                else:
                    found.add("register")
        return found

    kind_of = {}
    for name, (master, pins) in instances.items():
        if is_hold_cell(name, master):
            ends = endpoints(name)
            kind_of[name] = "macro" if "macro" in ends else "port" if "port" in ends else "other"

    # AREA
    # Spares are neither hold cells nor part of the standard-cell area
    standard = 0.0
    hold = 0.0
    spare_count = 0
    spare_area = 0.0
    kinds = {kind: [0, 0.0] for kind in ("macro", "port", "other")}
    masters = {}
    missing = set()
    for name, (master, pins) in instances.items():
        if master.startswith("RM_IHPSG13_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if name.startswith(arguments.spare_prefix):
            spare_count += 1
            spare_area += sizes[master]
            continue
        standard += sizes[master]
        if is_hold_cell(name, master):
            hold += sizes[master]
            kinds[kind_of[name]][0] += 1
            kinds[kind_of[name]][1] += sizes[master]
            masters.setdefault(master, [0, 0.0])
            masters[master][0] += 1
            masters[master][1] += sizes[master]
    if missing:
        sys.exit(f"FAIL cells without a LEF size: {' '.join(sorted(missing))}")
    if standard == 0:
        sys.exit("FAIL no standard-cell area")

    share = 100.0 * hold / standard
    lines = [f"{'cells':<34} {'count':>7} {'area_um2':>12} {'share_pct':>10}"]
    lines.append(f"{'standard cells (no fill, no spares)':<34} {'':>7} {standard:>12.1f} {100.0:>10.2f}")
    lines.append(f"{'hold buffers and delay cells':<34} {sum(k[0] for k in kinds.values()):>7} {hold:>12.1f} {share:>10.2f}")
    for kind, label in (("macro", "at SRAM inputs"), ("port", "at output ports"), ("other", "at registers")):
        count, area = kinds[kind]
        lines.append(f"{'  ' + label:<34} {count:>7} {area:>12.1f} {100.0 * area / standard:>10.2f}")
    lines.append(f"{'spare cells, not counted':<34} {spare_count:>7} {spare_area:>12.1f} {'-':>10}")
    by_master = [f"{'  ' + master:<34} {count:>7} {area:>12.1f} {100.0 * area / standard:>10.2f}"
                 for master, (count, area) in sorted(masters.items())]

    failures = []
    if share >= arguments.limit:
        failures.append(f"hold cells take {share:.2f}% of the standard-cell area, limit {arguments.limit}%")
    slacks = []
    for path in arguments.slack:
        figures = dict(line.split() for line in open(path) if line.strip())
        hold_slack = float(figures["hold_ns"])
        lines.append(f"typical-corner hold slack {hold_slack:.3f} ns ({path})")
        slacks.append(f"{os.path.basename(os.path.dirname(os.path.abspath(path))):<34} {hold_slack:>7.3f}")
        if hold_slack < 0:
            failures.append(f"hold misses by {-hold_slack:.3f} ns at the typical corner ({path})")
    if failures:
        verdict = "FAIL " + "; ".join(failures)
    else:
        verdict = f"PASS hold share {share:.2f}% under {arguments.limit}%, typical-corner hold met"
    print("\n".join(lines))

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"Hold buffers and delay cells in {arguments.netlist}\n\n")
            handle.write("\n".join(lines[:3]) + "\n" + lines[6] + "\n\nBy where they end\n" + "\n".join(lines[3:6]) + "\n")
            handle.write("\nBy cell master\n" + "\n".join(by_master) + "\n")
            handle.write(f"\nTypical-corner hold slack\n{'session':<34} {'ns':>7}\n" + "\n".join(slacks) + "\n")
            handle.write(f"\n{verdict}\n")
    if failures:
        sys.exit(verdict)
    print(verdict)


if __name__ == "__main__":
    main()
