#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is None:
                sys.exit(f"{path}: flop before the first chain line")
            else:
                chains[current].append(words[0].replace("\\[", "[").replace("\\]", "]"))
    return chains


def instances(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                names.add(found.group(1).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of a chain list, as plusargs of the shift bench")
    parser.add_argument("chains", help="chain list written at stitching")
    parser.add_argument("--count", type=int, default=8, help="chains that must be listed")
    parser.add_argument("--netlist", help="every listed flop must be an instance of this netlist")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(arguments.count)):
        sys.exit(f"{arguments.chains}: chains {sorted(chains)}, expected 0 to {arguments.count - 1}")
    if arguments.netlist:
        names = instances(arguments.netlist)
        missing = [flop for flops in chains.values() for flop in flops if flop not in names]
        if missing:
            sys.exit(f"{arguments.netlist}: {len(missing)} listed flops are not in the netlist, such as {missing[0]}")
    for index in sorted(chains):
        if not chains[index]:
            sys.exit(f"{arguments.chains}: chain {index} is empty")
        print(f"+length{index}={len(chains[index])}")


if __name__ == "__main__":
    main()
