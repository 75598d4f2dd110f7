#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of a chain list, as plusargs of the shift bench")
    parser.add_argument("chains", help="chain list written at stitching")
    parser.add_argument("--count", type=int, default=8, help="chains that must be listed")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(arguments.count)):
        sys.exit(f"{arguments.chains}: chains {sorted(chains)}, expected 0 to {arguments.count - 1}")
    for index in sorted(chains):
        if not chains[index]:
            sys.exit(f"{arguments.chains}: chain {index} is empty")
        print(f"+length{index}={len(chains[index])}")


if __name__ == "__main__":
    main()
