#!/usr/bin/env python3

import argparse
import sys

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
    "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS",
}


def scaled(text, factor, where):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"FAIL {where}: capacitance '{text}' is not a number")
    return f"{value * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description="SPEF of an extraction corner from the nominal one")
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True, help="capacitance scale of the corner")
    arguments = parser.parse_args()

    # Every line is checked against the section it stands in; a line of any
    # other kind stops the script, so no value can pass unscaled
    section = "header"
    nets = 0
    caps = 0
    with open(arguments.nominal) as source, open(arguments.output, "w") as target:
        for number, line in enumerate(source, 1):
            where = f"{arguments.nominal}:{number}"
            words = line.split()
            if not words or words[0].startswith("//"):
                target.write(line)
                continue
            keyword = words[0]

            if keyword == "*C_UNIT":
                if words[1:] != ["1", "PF"]:
                    sys.exit(f"FAIL {where}: expected *C_UNIT 1 PF, found {' '.join(words[1:])}")
            elif keyword == "*R_UNIT" and words[1:] != ["1", "OHM"]:
                sys.exit(f"FAIL {where}: expected *R_UNIT 1 OHM, found {' '.join(words[1:])}")

            if section == "header" and keyword in HEADER_KEYWORDS:
                target.write(line)
            elif keyword == "*NAME_MAP" and section == "header":
                section = "names"
                target.write(line)
            elif keyword == "*PORTS" and section in ("header", "names"):
                section = "ports"
                target.write(line)
            elif section == "names" and keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2:
                target.write(line)
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B") and not keyword.startswith("*D"):
                target.write(line)
            elif keyword == "*D_NET" and section in ("header", "names", "ports", "end") and len(words) == 3:
                section = "net"
                nets += 1
                target.write(f"*D_NET {words[1]} {scaled(words[2], arguments.factor, where)}\n")
            elif keyword == "*CONN" and section == "net" and len(words) == 1:
                section = "connections"
                target.write(line)
            elif section == "connections" and keyword in ("*P", "*I"):
                target.write(line)
            elif keyword == "*CAP" and section in ("net", "connections") and len(words) == 1:
                section = "caps"
                target.write(line)
            elif section == "caps" and keyword.isdigit() and len(words) in (3, 4):
                caps += 1
                target.write(" ".join(words[:-1] + [scaled(words[-1], arguments.factor, where)]) + "\n")
            elif keyword == "*RES" and section in ("net", "connections", "caps") and len(words) == 1:
                section = "resistors"
                target.write(line)
            elif section == "resistors" and keyword.isdigit() and len(words) == 4:
                target.write(line)
            elif keyword == "*END" and section in ("net", "connections", "caps", "resistors") and len(words) == 1:
                section = "end"
                target.write(line)
            else:
                sys.exit(f"FAIL {where}: cannot parse in section {section}: {line.strip()[:80]}")

    if section != "end" or nets == 0:
        sys.exit(f"FAIL {arguments.nominal}: ends in section {section} after {nets} nets")
    print(f"{arguments.output}: {nets} nets, {caps} capacitances scaled by {arguments.factor}")


if __name__ == "__main__":
    main()
