#!/usr/bin/env python3
import argparse
import difflib
import re
import subprocess
import sys
import textwrap

DRIVE_OLD = re.compile(r"^(\s*)(\w+) <= #1 (.*);$")
DRIVE_NEW = re.compile(r"^(\s*)(\w+)_drive = (.*);$")
DECLARATION = re.compile(r"^  logic (\[\d+:0\] )?(\w+)_drive = (.*);$")
PORT = re.compile(r"^  logic (\[\d+:0\] )?(\w+) = (.*);$")
DRIVER = [
    re.compile(r"^  always @\((\w+)_drive\)$"),
    re.compile(r"^    fork$"),
    re.compile(r"^      automatic logic (\[\d+:0\] )?value = (\w+)_drive;$"),
    re.compile(r"^      #1 (\w+) <= value;$"),
    re.compile(r"^    join_none$"),
]

# a comment that a tool reads is no comment
PRAGMA = re.compile(r"lint_|verilator|synopsys|pragma|translate_")

KINDS = [
    "delayed drive written to its drive variable",
    "drive variable declared",
    "port driver",
    "comment",
    "blank line",
]


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)


def classify(old, new, path, misses):
    # line numbers of each kind, with the base's lines for the rewrites
    ports = {}
    for line in old:
        found = PORT.match(line)
        if found:
            ports[found.group(2)] = (found.group(1) or "", found.group(3))
    found_kinds = {kind: ([], []) for kind in KINDS}
    drivers = []
    matcher = difflib.SequenceMatcher(a=old, b=new, autojunk=False)
    for tag, old_first, old_last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed = list(range(old_first, old_last))
        added = list(range(new_first, new_last))

        # rewrites pair one for one, with indent, port and value unchanged
        if tag == "replace" and len(removed) == len(added):
            for old_index, new_index in zip(removed, added):
                before = DRIVE_OLD.match(old[old_index])
                after = DRIVE_NEW.match(new[new_index])
                if before and after and before.groups() == after.groups() and before.group(2) in ports:
                    found_kinds[KINDS[0]][0].append(old_index + 1)
                    found_kinds[KINDS[0]][1].append(new_index + 1)
                else:
                    misses.append(f"{path}:{new_index + 1}: {new[new_index].strip()} "
                                  f"(was {old[old_index].strip()})")
            continue
        for old_index in removed:
            misses.append(f"{path}: line {old_index + 1} of the base removed: {old[old_index].strip()}")
        if tag != "insert":
            for new_index in added:
                misses.append(f"{path}:{new_index + 1}: {new[new_index].strip()}")
            continue

        # insertions: declarations, drivers of five lines, comments and blank lines
        index = new_first
        while index < new_last:
            line = new[index]
            declared = DECLARATION.match(line)
            if declared and ports.get(declared.group(2)) == (declared.group(1) or "", declared.group(3)):
                found_kinds["drive variable declared"][1].append(index + 1)
                index += 1
                continue
            block = new[index:index + len(DRIVER)]
            matches = [pattern.match(text) for pattern, text in zip(DRIVER, block)]
            if len(block) == len(DRIVER) and all(matches):
                port = matches[0].group(1)
                if (matches[2].group(2) == port and matches[3].group(1) == port and port in ports
                        and (matches[2].group(1) or "") == ports[port][0]):
                    found_kinds["port driver"][1].extend(range(index + 1, index + len(DRIVER) + 1))
                    drivers.append(port)
                    index += len(DRIVER)
                    continue
            if line.strip().startswith("//") and not PRAGMA.search(line):
                found_kinds["comment"][1].append(index + 1)
            elif not line.strip():
                found_kinds["blank line"][1].append(index + 1)
            else:
                misses.append(f"{path}:{index + 1}: {line.strip()}")
            index += 1

    # every driven port has one drive variable and one driver
    driven = sorted({DRIVE_NEW.match(new[number - 1]).group(2) for number in found_kinds[KINDS[0]][1]})
    declared = sorted(DECLARATION.match(new[number - 1]).group(2)
                      for number in found_kinds["drive variable declared"][1])
    if driven != declared or driven != sorted(drivers):
        misses.append(f"{path}: driven ports {driven}, drive variables {declared}, drivers {sorted(drivers)}")
    return found_kinds


def main():
    parser = argparse.ArgumentParser(description="Sorts every changed line of the benches against a base "
                                     "commit by kind and prints the table. A line of no known kind fails.")
    parser.add_argument("--base", required=True, help="the commit of the earlier benches")
    parser.add_argument("benches", nargs="+", metavar="PATH[=FILE]",
                        help="a bench's path in the repository, or its path and the file that replaces it")
    arguments = parser.parse_args()

    misses = []
    rows = []
    for bench in arguments.benches:
        path, _, file = bench.partition("=")
        old = subprocess.run(["git", "show", f"{arguments.base}:{path}"], capture_output=True, text=True,
                             check=True).stdout.split("\n")
        new = open(file or path).read().split("\n")
        kinds = classify(old, new, path, misses)
        for kind in KINDS:
            base_lines, lines = kinds[kind]
            if lines:
                rows.append((path, kind, str(len(lines)), ranges(base_lines) if base_lines else "",
                             ranges(lines)))

    # a list table, so that long range lists wrap
    print(".. list-table::")
    print("   :header-rows: 1")
    for row in [("Bench", "Kind", "Count", f"Lines at {arguments.base}", "Lines now")] + rows:
        print()
        for column, text in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            print(textwrap.fill(text, width=110, initial_indent=lead, subsequent_indent="       ",
                                break_on_hyphens=False) if text else lead.rstrip())
    for miss in misses:
        print(f"OTHER CHANGE {miss}", file=sys.stderr)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
