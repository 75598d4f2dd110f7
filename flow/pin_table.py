#!/usr/bin/env python3

import argparse
import re
import sys

PLACE_PIN = re.compile(r"place_pin\s+-pin_name\s+(\S+)\s+-layer\s+(\S+)\s+-location\s+\{([-\d.]+)\s+([-\d.]+)\}")
EDGE_NAMES = {"BOTTOM": "south", "RIGHT": "east", "TOP": "north", "LEFT": "west"}
EDGE_ORDER = ["south", "east", "north", "west"]

# DEF orientations as the map of a point relative to the placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"FAIL {path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    signal = {}
    supplies = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL {path}: cannot parse pin statement '{' '.join(words[:6])}'")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if len(layers) != 1 or len(places) != 1:
            sys.exit(f"FAIL {path}: pin {name} has {len(layers)} shapes and {len(places)} placements, expected one each")
        layer_at = layers[0]
        place_at = places[0]
        layer = words[layer_at + 1]
        corners = [int(words[layer_at + offset]) for offset in (3, 4, 7, 8)]
        origin = (int(words[place_at + 2]), int(words[place_at + 3]))
        orientation = words[place_at + 5]
        if orientation not in ORIENTATIONS:
            sys.exit(f"FAIL {path}: pin {name} has orientation {orientation}")
        offset = ORIENTATIONS[orientation]((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
        signal[name] = {
            "direction": direction,
            "layer": layer,
            "x": (origin[0] + offset[0]) / scale,
            "y": (origin[1] + offset[1]) / scale,
        }
    return box, signal, supplies


def read_pin_order(path):
    pins = {}
    edge = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("#Edge:"):
            edge = EDGE_NAMES.get(line.split()[1])
        elif line.startswith("place_pin"):
            match = PLACE_PIN.match(line)
            if not match or edge is None:
                sys.exit(f"FAIL {path}:{number}: cannot parse '{line[:80]}'")
            name, layer, x, y = match.groups()
            pins[name] = {"edge": edge, "layer": layer, "x": float(x), "y": float(y)}
        elif line and not line.startswith("#"):
            sys.exit(f"FAIL {path}:{number}: cannot parse '{line[:80]}'")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Pin order of the block as a table, from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True, help="the flow's pin placement script")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()

    (west, south, east, north), pins, supplies = read_def(arguments.def_file)
    placed = read_pin_order(arguments.pin_order)

    # EDGE AND ORDER
    for name, pin in pins.items():
        gaps = {"west": pin["x"] - west, "east": east - pin["x"], "south": pin["y"] - south, "north": north - pin["y"]}
        pin["edge"] = min(gaps, key=gaps.get)
    for edge in EDGE_ORDER:
        along = "x" if edge in ("south", "north") else "y"
        ordered = sorted((pin[along], name) for name, pin in pins.items() if pin["edge"] == edge)
        for order, (position, name) in enumerate(ordered, 1):
            pins[name]["order"] = order

    # AGREEMENT WITH THE PLACEMENT SCRIPT
    failures = []
    for name in sorted(set(pins) - set(placed)):
        failures.append(f"{name} is in the DEF but not in {arguments.pin_order}")
    for name in sorted(set(placed) - set(pins)):
        failures.append(f"{name} is in {arguments.pin_order} but not among the DEF's signal pins")
    for name in sorted(set(pins) & set(placed)):
        pin = pins[name]
        other = placed[name]
        if pin["layer"] != other["layer"] or pin["edge"] != other["edge"]:
            failures.append(f"{name} is on {pin['layer']} at the {pin['edge']} edge in the DEF, "
                            f"on {other['layer']} at the {other['edge']} edge in the script")
        if abs(pin["x"] - other["x"]) > arguments.tolerance or abs(pin["y"] - other["y"]) > arguments.tolerance:
            failures.append(f"{name} is at ({pin['x']:.3f}, {pin['y']:.3f}) in the DEF, "
                            f"at ({other['x']:.3f}, {other['y']:.3f}) in the script")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        sys.exit(f"FAIL {len(failures)} pins disagree between {arguments.def_file} and {arguments.pin_order}")

    with open(arguments.output, "w") as handle:
        handle.write("port\tdirection\tedge\tlayer\tx_um\ty_um\torder\n")
        for name, pin in sorted(pins.items(), key=lambda item: (EDGE_ORDER.index(item[1]["edge"]), item[1]["order"])):
            handle.write(f"{name}\t{pin['direction']}\t{pin['edge']}\t{pin['layer']}\t"
                         f"{pin['x']:.3f}\t{pin['y']:.3f}\t{pin['order']}\n")
    counts = ", ".join(f"{sum(pin['edge'] == edge for pin in pins.values())} {edge}" for edge in EDGE_ORDER)
    print(f"{arguments.output}: {len(pins)} signal pins ({counts}) agree with {arguments.pin_order}; "
          f"supply pins {' '.join(supplies)} left out")


if __name__ == "__main__":
    main()
