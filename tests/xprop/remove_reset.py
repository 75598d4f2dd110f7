#!/usr/bin/env python3
import argparse
import re
import sys


def patch_rtl(lines, signal):
    """The reset branch of the first reset block that assigns the signal keeps its old value"""
    in_reset = False
    for index, line in enumerate(lines):
        if re.match(r"\s*if \(!\w+\) begin", line):
            in_reset = True
        elif re.match(r"\s*end", line):
            in_reset = False
        elif in_reset:
            found = re.match(r"(\s*)" + re.escape(signal) + r"\s*<=\s*[^;]+;", line)
            if found:
                lines[index] = f"{found.group(1)}{signal} <= {signal};\n"
                return f"line {index + 1}: {line.strip()} -> {lines[index].strip()}"
    sys.exit(f"no reset assignment of {signal}")


def patch_netlist(lines, register):
    """The flop of that register gets its reset pin tied inactive"""
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(register) + r"\$\S*\s*\(")
    starts = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} flops of {register} in the netlist, expected one")
    for index in range(starts[0], len(lines)):
        found = re.search(r"\.RESET_B\([^()]*\)", lines[index])
        if found:
            lines[index] = lines[index].replace(found.group(0), ".RESET_B(1'b1)", 1)
            return f"line {index + 1}: {found.group(0).strip()} -> .RESET_B(1'b1)"
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"the flop of {register} has no RESET_B pin")


def main():
    parser = argparse.ArgumentParser(description="Copy a source with the reset of one register removed")
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("source")
    parser.add_argument("register", help="signal name in the RTL, or hierarchical register name in a netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    if arguments.kind == "rtl":
        change = patch_rtl(lines, arguments.register)
    else:
        change = patch_netlist(lines, arguments.register)
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.output}: {change}")


if __name__ == "__main__":
    main()
