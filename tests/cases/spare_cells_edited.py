#!/usr/bin/env python3

import argparse
import re
import sys


def net_statement(text, net):
    """Span of the net's statement in the NETS section."""
    start = text.find("\nNETS ")
    match = re.compile(r"\n    - " + re.escape(net) + r" ").search(text, start)
    if not match:
        sys.exit(f"no net {net} in the DEF")
    return match.start() + 1, text.index(";", match.end()) + 1


def add_connection(text, net, connection):
    start, end = net_statement(text, net)
    head = f"    - {net} "
    return text[:start] + head + connection + " " + text[start + len(head):]


def remove_connection(text, connection):
    start = text.find("\nNETS ")
    at = text.find(" " + connection, start)
    if at < 0:
        sys.exit(f"no connection {connection} in the DEF")
    return text[:at] + text[at + len(connection) + 1:]


def main():
    parser = argparse.ArgumentParser(description="A copy of a DEF with spares moved off their ties, loaded or unplaced")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--move-pin", nargs=3, metavar=("INSTANCE", "PIN", "NET"), action="append", default=[])
    parser.add_argument("--unplace", action="append", default=[])
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    for instance, pin, net in arguments.move_pin:
        connection = f"( {instance} {pin} )"
        if f" {connection}" in text[text.find("\nNETS "):]:
            text = remove_connection(text, connection)
        text = add_connection(text, net, connection)
    for instance in arguments.unplace:
        text, count = re.subn(r"(\n    - " + re.escape(instance) + r" \S+) \+ PLACED \( -?\d+ -?\d+ \) \w+ ;",
                              r"\1 + UNPLACED ;", text)
        if count != 1:
            sys.exit(f"no placed component {instance} in the DEF")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
