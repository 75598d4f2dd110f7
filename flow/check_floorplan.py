#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

CHECKS = ("settings", "utilization", "macros", "halos", "pins", "rc_logic", "chains")


# SETTINGS

def read_settings(path):
    """Plain `set name value` lines of the settings file; computed ones are skipped."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
        name, value = match.group(1), match.group(2)
        if value.startswith("["):
            continue
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value.strip('"')
    return settings


def kit_lefs(settings):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    for master in settings["macro_masters"]:
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    return lefs


# LEF

def read_lef(paths):
    """Size and signal pin directions of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] in ("SIGNAL", "CLOCK"):
                    if pin["direction"] == "INPUT":
                        masters[name]["inputs"].add(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        masters[name]["outputs"].add(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, nets and placement blockages of a DEF."""
    layout = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "layers": set()}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                count_x = int(words[7])
                step_x = int(words[11])
                layout["rows"].append((int(words[3]), int(words[4]), int(words[3]) + count_x * step_x))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            parts = text.split()
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            layout["components"][unescape(parts[1])] = {
                "master": parts[2],
                "status": match.group(1) if match else "UNPLACED",
                "x": int(match.group(2)) if match else 0,
                "y": int(match.group(3)) if match else 0,
                "orient": match.group(4) if match else "N",
            }
        elif section == "PINS":
            parts = text.split()
            rect = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            if rect:
                layout["layers"].add(rect.group(1))
            layout["pins"][parts[1]] = {
                "layer": rect.group(1) if rect else None,
                "rect": tuple(int(rect.group(index)) for index in range(2, 6)) if rect else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "direction": direction.group(1) if direction else None,
                "special": "+ SPECIAL" in text,
            }
        elif section == "NETS":
            name = unescape(text.split()[1])
            # connections only; a routed DEF's wiring follows them
            connections = re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", text)[0]
            layout["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                layout["layers"].add(layer)
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                owner = re.search(r"\+ COMPONENT (\S+)", text)
                rect = [int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
                layout["blockages"].append({"owner": unescape(owner.group(1)) if owner else None, "rect": tuple(rect)})
    return layout


def core_box(layout):
    """The core is the box of the rows, which the macros cut but never shorten."""
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height(layout))


def row_height(layout):
    heights = sorted({row[1] for row in layout["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    return min(steps)


def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


# CHECKS

class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")

    def note(self, check, text):
        self.notes.append(f"{check}: {text}")


def check_settings(settings, report):
    if settings.get("signal_layer_min") != "Metal1" or settings.get("signal_layer_max") != "Metal5":
        report.fail("settings", f"signal layers {settings.get('signal_layer_min')} to {settings.get('signal_layer_max')}, "
                    "expected Metal1 to Metal5")
    if "TopMetal2" not in settings.get("forbidden_layers", []):
        report.fail("settings", "TopMetal2 is not listed as forbidden")
    for name in ("stripe_layer_horizontal", "stripe_layer_vertical", "pin_layer_horizontal", "pin_layer_vertical"):
        if settings.get(name) == "TopMetal2":
            report.fail("settings", f"{name} is TopMetal2")
    if settings.get("stripe_layer_horizontal") != "Metal5" or settings.get("stripe_layer_vertical") != "TopMetal1":
        report.fail("settings", "grid stripes are not Metal5 horizontal and TopMetal1 vertical")
    if settings.get("north_orientation") != "R0" or settings.get("south_orientation") != "MX":
        report.fail("settings", "macro orientations are not R0 north and MX south")
    chains = settings.get("scan_chain_clocks", [])
    expected = ["core_clk"] * 6 + ["cpu_clk", "rc_clk"]
    if chains[1::2] != expected or chains[0::2] != [str(index) for index in range(8)]:
        report.fail("settings", f"scan chain clocks {chains}")


def check_layers(layout, settings, report):
    for layer in settings.get("forbidden_layers", []):
        if layer in layout["layers"]:
            report.fail("settings", f"the layout has shapes on {layer}")


def spare_area(layout, masters, settings):
    """Spares are inserted after global placement; their area comes from the placed layout."""
    prefix = settings.get("spare_prefix", "spare_")
    count = 0
    area = 0.0
    for name, component in layout["components"].items():
        if name.startswith(prefix):
            width, height = masters[component["master"]]["size"]
            count += 1
            area += width * height
    return count, area


def check_utilization(layout, masters, settings, report, placed=None):
    units = layout["units"]
    left, bottom, right, top = core_box(layout)
    core_area = (right - left) * (top - bottom) / units / units
    used = 0.0
    prefix = settings.get("spare_prefix", "spare_")
    for name, component in layout["components"].items():
        if name.startswith(prefix):
            report.fail("utilization", f"spare {name} stands in the global placement")
            continue
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = used / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.note("utilization", f"{utilization:.4f} without spares (cells and macros {used:.0f} um2 over core "
                f"{core_area:.0f} um2)")
    values = [utilization]
    if placed is not None:
        count, area = spare_area(placed, masters, settings)
        values.append((used + area) / core_area)
        report.note("utilization", f"{values[-1]:.4f} with the {count} spares of the placed layout ({area:.0f} um2), "
                    "which are inserted after global placement and counted apart")
    width = (right - left) / units
    height = (top - bottom) / units
    frozen = settings.get("frozen_core", [])
    if frozen:
        # The outline was sized at RTL freeze; a later netlist may fill less of it, never more
        frozen_width, frozen_height = (float(value) for value in frozen)
        if abs(width - frozen_width) > 0.005 or abs(height - frozen_height) > 0.005:
            report.fail("utilization", f"core {width:.2f} x {height:.2f} um is not the outline fixed at RTL freeze, "
                        f"{frozen_width:.2f} x {frozen_height:.2f} um")
        for value in values:
            if value > target + tolerance:
                report.fail("utilization", f"{value:.4f} is over {target} + {tolerance} in the frozen outline")
    else:
        for value in values:
            if abs(value - target) > tolerance:
                report.fail("utilization", f"{value:.4f} is outside {target} +- {tolerance}")
    aspect = float(settings["aspect_ratio"])
    if abs(width / height - aspect) > 0.02 * aspect:
        report.fail("utilization", f"core {width:.2f} x {height:.2f} um is not {aspect}:1")


def macro_rows(layout, masters, settings):
    """Macros in natural order of their names, by master."""
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    found = defaultdict(list)
    for name, component in layout["components"].items():
        if masters[component["master"]]["block"]:
            found[component["master"]].append(name)
    for names in found.values():
        names.sort(key=natural)
    return found


def check_macros(layout, masters, settings, report):
    units = layout["units"]
    left, bottom, right, top = core_box(layout)
    found = macro_rows(layout, masters, settings)
    banks = found.get(settings["macro_bank_master"], [])
    descriptors = found.get(settings["macro_desc_master"], [])
    buffers = found.get(settings["macro_buffer_master"], [])
    if len(banks) != 6 or len(descriptors) != 1 or len(buffers) != 2:
        report.fail("macros", f"found {len(banks)} banks, {len(descriptors)} descriptor tables, {len(buffers)} buffers")
        return
    north = descriptors + banks[:3]
    south = buffers + banks[3:]
    boxes = {}
    for name in north + south:
        component = layout["components"][name]
        box = component_box(component, masters, units)
        boxes[name] = box
        if component["status"] not in ("FIXED", "FIRM"):
            report.fail("macros", f"{name} is {component['status']}")
        if name in north:
            if component["orient"] != "N":
                report.fail("macros", f"{name} is {component['orient']} in DEF terms, expected N (R0) on the north edge")
            if box[3] != top:
                report.fail("macros", f"{name} is not flush with the north core edge")
        else:
            if component["orient"] != "FS":
                report.fail("macros", f"{name} is {component['orient']} in DEF terms, expected FS (MX) on the south edge")
            if box[1] != bottom:
                report.fail("macros", f"{name} is not flush with the south core edge")
        if box[0] < left or box[2] > right:
            report.fail("macros", f"{name} lies outside the core")
    names = list(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.fail("macros", f"{first} and {second} overlap")
    # West to east: descriptor, gap, banks 0 to 2; write buffer, read buffer, banks 3 to 5
    north_order = sorted(north, key=lambda name: boxes[name][0])
    if north_order != north:
        report.fail("macros", f"north row from west is {north_order}")
    write_buffer = [name for name in buffers if re.search(r"u_ebw", name)]
    read_buffer = [name for name in buffers if re.search(r"u_ebr", name)]
    south_expected = write_buffer + read_buffer + banks[3:]
    if sorted(south, key=lambda name: boxes[name][0]) != south_expected:
        report.fail("macros", "south row from west is not write buffer, read buffer, banks 3 to 5")
    if boxes[descriptors[0]][0] != left or boxes[south_expected[0]][0] != left:
        report.fail("macros", "descriptor table and write buffer are not at the west core edge")
    if boxes[banks[2]][2] != right:
        report.fail("macros", "bank 2 is not at the east core edge")
    layout["macro_boxes"] = boxes
    layout["macro_names"] = {"north": north, "south": south, "write_buffer": write_buffer, "read_buffer": read_buffer,
                             "descriptor": descriptors, "banks": banks}


def check_halos(layout, masters, settings, report):
    units = layout["units"]
    halo = round(float(settings["halo_channel"]) * units)
    side = round(float(settings["halo_side"]) * units)
    spacing = round(float(settings["macro_spacing"]) * units)
    left, _, right, _ = core_box(layout)
    if "macro_boxes" not in layout:
        check_macros(layout, masters, settings, Report())
    boxes = layout.get("macro_boxes", {})
    north = layout.get("macro_names", {}).get("north", [])
    by_owner = defaultdict(list)
    for blockage in layout["blockages"]:
        by_owner[blockage["owner"]].append(blockage["rect"])
    # The channel side, and each side that does not lie on the core edge
    for name, box in boxes.items():
        if name in north:
            expected = [(box[0], box[1] - halo, box[2], box[1])]
        else:
            expected = [(box[0], box[3], box[2], box[3] + halo)]
        if box[0] > left:
            expected.append((box[0] - side, box[1], box[0], box[3]))
        if box[2] < right:
            expected.append((box[2], box[1], box[2] + side, box[3]))
        rects = by_owner.get(name, [])
        if sorted(rects) != sorted(expected):
            report.fail("halos", f"{name} has keep-outs {rects}, expected {expected}")
    # Macros side by side keep their spacing
    for row in (north, [name for name in boxes if name not in north]):
        ordered = sorted(row, key=lambda name: boxes[name][0])
        for west, east in zip(ordered, ordered[1:]):
            if boxes[east][0] - boxes[west][2] < spacing:
                report.fail("halos", f"{west} and {east} stand {(boxes[east][0] - boxes[west][2]) / units} um apart")
    for owner in by_owner:
        if owner not in boxes:
            report.fail("halos", f"placement blockage owned by {owner}, which is no macro")


def pin_edge(pin, die):
    lower_x, lower_y, upper_x, upper_y = die
    x, y = pin["at"]
    rect = pin["rect"]
    if x + rect[0] <= lower_x:
        return "west"
    if x + rect[2] >= upper_x:
        return "east"
    if y + rect[1] <= lower_y:
        return "south"
    if y + rect[3] >= upper_y:
        return "north"
    return "inside"


def check_pins(layout, masters, settings, report):
    units = layout["units"]
    sides = {}
    for side in ("north", "south", "west", "east"):
        for prefix in settings[f"pin_prefix_{side}"]:
            sides[prefix] = side
    if "macro_boxes" not in layout:
        check_macros(layout, masters, settings, Report())
    boxes = layout.get("macro_boxes", {})
    names = layout.get("macro_names", {})
    for name, pin in layout["pins"].items():
        if pin["special"]:
            if pin["layer"] != settings["stripe_layer_vertical"]:
                report.fail("pins", f"supply pin {name} on {pin['layer']}")
            continue
        matches = {sides[prefix] for prefix in sides if name.startswith(prefix)}
        if len(matches) != 1:
            report.fail("pins", f"port {name} matches prefixes of {len(matches)} edges")
            continue
        if pin["at"] is None:
            report.fail("pins", f"port {name} is not placed")
            continue
        side = matches.pop()
        edge = pin_edge(pin, layout["die"])
        if edge != side:
            report.fail("pins", f"port {name} is on the {edge} edge, expected {side}")
            continue
        x, y = pin["at"]
        if side == "north" and names:
            gap = (boxes[names["descriptor"][0]][2], boxes[names["banks"][0]][0])
            if not gap[0] < x < gap[1]:
                report.fail("pins", f"port {name} is not in the north gap")
        if side == "south" and names:
            gap = (boxes[names["write_buffer"][0]][2], boxes[names["read_buffer"][0]][0])
            if not gap[0] < x < gap[1]:
                report.fail("pins", f"port {name} is not between the elastic buffers")


# Clock tracing: through a clock gate's CLK, a mux's functional input A0 or
# a cell's only input, back to a port
def build_connectivity(layout, masters):
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters[layout["components"][inst]["master"]]
            if pin in master["outputs"]:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return pin_net, drivers, loads


def clock_of(inst, layout, masters, pin_net, drivers, scan_masters):
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master_name = layout["components"][driver[0]]["master"]
        master = masters[master_name]
        if master_name in scan_masters:
            return None
        if "CLK" in master["inputs"]:
            pin = "CLK"
        elif "A0" in master["inputs"]:
            pin = "A0"
        elif len(master["inputs"]) == 1:
            pin = next(iter(master["inputs"]))
        else:
            return None
        net = pin_net.get((driver[0], pin))
    return None


def buffer_input(inst, layout, masters):
    master = masters[layout["components"][inst]["master"]]
    if len(master["inputs"]) == 1 and len(master["outputs"]) == 1:
        return next(iter(master["inputs"])), next(iter(master["outputs"]))
    return None


def check_rc_logic(layout, masters, settings, report):
    """Registers of the read channel's clock lie between and above the elastic buffers, near the west."""
    units = layout["units"]
    if "macro_boxes" not in layout:
        check_macros(layout, masters, settings, Report())
    names = layout.get("macro_names", {})
    if not names:
        report.fail("rc_logic", "the elastic buffers were not found")
        return
    boxes = layout["macro_boxes"]
    east = boxes[names["read_buffer"][0]][2]
    top = max(boxes[names["write_buffer"][0]][3], boxes[names["read_buffer"][0]][3])
    top += round(float(settings["rc_logic_reach"]) * units)
    scan_masters = set(settings["scan_swap_map"][1::2])
    clock = settings["rc_logic_clock"]
    pin_net, drivers, loads = build_connectivity(layout, masters)
    count = 0
    for name, component in layout["components"].items():
        if component["master"] not in scan_masters:
            continue
        if clock_of(name, layout, masters, pin_net, drivers, scan_masters) != clock:
            continue
        count += 1
        if component["x"] > east or component["y"] > top:
            report.fail("rc_logic", f"{name} on {clock} lies at ({component['x'] / units:.0f}, "
                        f"{component['y'] / units:.0f}), outside the west corner of the elastic buffers")
    if count == 0:
        report.fail("rc_logic", f"no register on {clock}")
    report.note("rc_logic", f"{count} registers on {clock}")


def check_chains(layout, masters, settings, report):
    scan_masters = set(settings["scan_swap_map"][1::2])
    chain_clocks = dict(zip(settings["scan_chain_clocks"][0::2], settings["scan_chain_clocks"][1::2]))
    pin_net, drivers, loads = build_connectivity(layout, masters)
    flops = {name for name, component in layout["components"].items() if component["master"] in scan_masters}
    # Spare flops are walked like the others, so that one on a chain is found
    spares = {name for name in flops if name.startswith(settings.get("spare_prefix", "spare_"))}
    domains = {name: clock_of(name, layout, masters, pin_net, drivers, scan_masters) for name in flops}
    seen = set()
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    for index in sorted(chain_clocks, key=int):
        clock = chain_clocks[index]
        net = pin_net.get(("PIN", f"{scan_in}[{index}]"))
        chain = []
        ended = False
        for _ in range(len(flops) + 1):
            successors = []
            pending = [net]
            ports = []
            while pending:
                current = pending.pop()
                for inst, pin in loads.get(current, []):
                    if inst in flops and pin == "SCD":
                        successors.append(inst)
                    elif inst not in flops and buffer_input(inst, layout, masters):
                        successors_net = pin_net.get((inst, buffer_input(inst, layout, masters)[1]))
                        pending.append(successors_net)
                for inst, pin in layout["nets"].get(current, []):
                    if inst == "PIN" and pin.startswith(scan_out + "["):
                        ports.append(pin)
            if ports:
                if ports != [f"{scan_out}[{index}]"] or successors:
                    report.fail("chains", f"chain {index} ends at {ports} with {len(successors)} more flops")
                ended = True
                break
            if len(successors) != 1:
                report.fail("chains", f"chain {index} forks or breaks after {len(chain)} flops: {successors[:4]}")
                break
            flop = successors[0]
            if flop in seen:
                report.fail("chains", f"{flop} is on two chains or a loop")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
        if not ended:
            report.fail("chains", f"chain {index} does not reach {scan_out}[{index}]")
            continue
        wrong = [flop for flop in chain if domains[flop] != clock]
        if wrong:
            report.fail("chains", f"chain {index} on {clock} holds {len(wrong)} flops of other clocks, "
                        f"such as {wrong[0]} on {domains[wrong[0]]}")
        if chain and first_stage(chain[-1], layout, masters, pin_net, drivers, flops, domains):
            report.fail("chains", f"chain {index} ends on a synchroniser's first stage {chain[-1]}")
        report.note("chains", f"chain {index} {clock} {len(chain)} flops")
    excluded = set(settings.get("scan_chain_exclude", []))
    unchained = {name for name in flops if name.replace("\\", "") in excluded}
    if len(unchained) != len(excluded):
        report.fail("chains", f"{len(unchained)} of the {len(excluded)} flops kept off the chains found")
    if unchained & seen:
        report.fail("chains", f"{sorted(unchained & seen)[0]} is kept off the chains but stands on one")
    missing = flops - spares - unchained - seen
    if missing:
        report.fail("chains", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if spares & seen:
        report.fail("chains", f"{len(spares & seen)} spare flops on a chain, such as {sorted(spares & seen)[0]}")
    report.note("chains", f"{len(spares - seen)} spare flops on no chain, apart from the "
                f"{len(flops - spares)} scan flops")
    report.note("chains", f"{len(unchained - seen)} flops kept off the chains by the settings")
    fanout = len(loads.get(pin_net.get(("PIN", settings["scan_enable_port"])), []))
    if fanout > int(settings["scan_enable_fanout"]):
        report.fail("chains", f"{settings['scan_enable_port']} drives {fanout} pins without a buffer tree")


def first_stage(flop, layout, masters, pin_net, drivers, flops, domains):
    net = pin_net.get((flop, "D"))
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return True
        if driver[0] in flops:
            return domains[driver[0]] != domains[flop]
        through = buffer_input(driver[0], layout, masters)
        if through is None:
            return False
        net = pin_net.get((driver[0], through[0]))
    return False


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--global-placement", help="DEF of global placement, for utilization")
    parser.add_argument("--placed", help="DEF after scan stitching and detailed placement")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks to run, comma-separated")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (default: the kit's)")
    arguments = parser.parse_args()

    checks = arguments.only.split(",")
    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef or kit_lefs(settings))
    report = Report()

    if "settings" in checks:
        check_settings(settings, report)
    placed_checks = [check for check in checks if check in ("macros", "halos", "pins", "rc_logic", "chains")]
    layout = read_def(arguments.placed) if arguments.placed else None
    if "utilization" in checks:
        if not arguments.global_placement:
            report.fail("utilization", "no global placement DEF given")
        else:
            check_utilization(read_def(arguments.global_placement), masters, settings, report, layout)
    if placed_checks or "settings" in checks:
        if not arguments.placed:
            report.fail("placed", "no placed DEF given")
        else:
            if "settings" in checks:
                check_layers(layout, settings, report)
            for check in placed_checks:
                globals()[f"check_{check}"](layout, masters, settings, report)

    for line in report.notes:
        print(f"note  {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    failed = {line.split(":")[0] for line in report.failures}
    print(f"floorplan and scan targets: {len([check for check in checks if check not in failed])} met, {len(failed)} missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
