#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock_tree  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# MEASUREMENT
# One timing session per mode and corner, the own check's, on the run's
# final netlist with the given parasitics
def measure(netlist, spef, mode, corner, out):
    os.makedirs(out, exist_ok=True)
    table = os.path.join(out, "clock_pins.tsv")
    if os.path.isfile(table) and os.path.getmtime(table) > os.path.getmtime(spef):
        return table
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=out, CHECK_NETLIST=netlist,
                       CHECK_SPEF=spef, FLOW_SDC=os.path.join(ROOT, "constraints/func.sdc"),
                       FLOW_SHIFT_SDC=os.path.join(ROOT, "constraints/shift.sdc"))
    with open(os.path.join(out, "measure.log"), "w") as log:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(ROOT, "flow/measure_timing.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(table):
        sys.exit(f"FAIL timing session {mode} {corner} on {spef}, see {out}/measure.log")
    return table


def signoff_spef(run, corner):
    folder = os.path.join(run, "parasitics")
    found = sorted(name for name in os.listdir(folder) if name.startswith(corner + "_") and name.endswith(".spef"))
    if len(found) != 1:
        sys.exit(f"FAIL no single {corner} parasitics in {folder}")
    return os.path.join(folder, found[0])


# PARASITICS
# Total resistance and capacitance of each net, and the pins it joins
def read_spef(path, wanted_pins):
    names = {}
    nets = {}
    pin_net = {}
    capacitance_unit = 1.0
    resistance_unit = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = {"c": float(fields[2]) * capacitance_unit, "r": 0.0}
                section = "net"
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and line.startswith("*CONN"):
                section = "conn"
            elif net is not None and line.startswith("*CAP"):
                section = "cap"
            elif net is not None and line.startswith("*RES"):
                section = "res"
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip().replace("\\", "")
            elif section == "conn" and line.startswith("*I"):
                instance, pin = line.split()[1].rsplit(":", 1)
                full = names.get(instance, instance) + "/" + pin
                if full in wanted_pins:
                    pin_net[full] = net
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net]["r"] += float(fields[3]) * resistance_unit
    return nets, pin_net


# Cuts in each net's routed wires
def read_def_vias(path, wanted_nets):
    counts = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                net = name if name in wanted_nets else None
                if net:
                    counts[net] = 0
            if net:
                counts[net] += len(re.findall(r"\)\s+(?:Via|via)\w*", stripped))
            if stripped.endswith(";"):
                net = None
    return counts


# COMPARISON
def midpoints(table):
    rows = check_clock_tree.sinks(check_clock_tree.read_table(table))
    return {row["pin"]: (float(row["early_ns"]) + float(row["late_ns"])) / 2 for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Each clock tree's insertion delay and skew on the flow's extraction "
                                     "beside the sign-off's, with the nets behind every difference over the limit")
    parser.add_argument("--layout", default="build/pnr", help="the flow's build folder, with final/ and final.def")
    parser.add_argument("--signoff", default="build/signoff/moraine_fmt", help="the sign-off run, with parasitics/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-tables", help="the run's own check tables, if they are to be used as they stand")
    parser.add_argument("--limit", type=float, default=0.1)
    parser.add_argument("--nets", type=int, default=8, help="nets listed for each difference over the limit")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    run = os.path.abspath(arguments.signoff)
    layout = os.path.abspath(arguments.layout)
    netlist = os.path.join(layout, "final/moraine_fmt.v")
    flow_spef = os.path.join(layout, "final/moraine_fmt.spef")
    flow_dir = arguments.flow_tables or os.path.join(arguments.out, "flow")
    signoff_dir = os.path.join(arguments.out, "signoff")

    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            jobs.append((netlist, signoff_spef(run, corner), mode, corner, os.path.join(signoff_dir, session)))
            if not arguments.flow_tables:
                jobs.append((netlist, flow_spef, mode, corner, os.path.join(flow_dir, session)))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda job: measure(*job), jobs))

    flow, _ = check_clock_tree.folder_figures(flow_dir)
    signoff, domain = check_clock_tree.folder_figures(signoff_dir)

    lines = [f"{'session':<12} {'tree':<10} {'sinks':>6} {'insertion_flow':>15} {'insertion_signoff':>18} "
             f"{'difference':>11} {'skew_flow':>10} {'skew_signoff':>13} {'difference':>11}"]
    over = []
    for key in sorted(signoff):
        count, insertion, skew, _ = signoff[key]
        flow_count, flow_insertion, flow_skew, _ = flow.get(key, (0, float("nan"), float("nan"), []))
        mark = ""
        if abs(insertion - flow_insertion) > arguments.limit or abs(skew - flow_skew) > arguments.limit:
            mark = "  over"
            over.append(key)
        lines.append(f"{key[0]:<12} {key[1]:<10} {count:>6} {flow_insertion:>15.3f} {insertion:>18.3f} "
                     f"{insertion - flow_insertion:>+11.3f} {flow_skew:>10.3f} {skew:>13.3f} {skew - flow_skew:>+11.3f}{mark}")

    # Sinks of each difference over the limit, by the net at their clock pin
    if over:
        tables = {}
        for session, _ in over:
            tables[session] = (midpoints(os.path.join(flow_dir, session, "clock_pins.tsv")),
                               midpoints(os.path.join(signoff_dir, session, "clock_pins.tsv")))
        wanted = set()
        for flow_mid, _ in tables.values():
            wanted.update(flow_mid)
        flow_nets, pin_net = read_spef(flow_spef, wanted)
        signoff_by_corner = {}
        for session, _ in over:
            corner = session.split("_")[1]
            if corner not in signoff_by_corner:
                signoff_by_corner[corner] = read_spef(signoff_spef(run, corner), set())[0]
        signoff_nets = signoff_by_corner[over[0][0].split("_")[1]]
        # Resistance is the same at every corner; only capacitance is scaled
        vias = read_def_vias(os.path.join(layout, "final.def"), set(pin_net.values()))

        clock_nets = set(pin_net.values())
        flow_r = sum(flow_nets[net]["r"] for net in clock_nets)
        signoff_r = sum(signoff_nets[net]["r"] for net in clock_nets if net in signoff_nets)
        via_total = sum(vias.values())
        lines.append("")
        lines.append(f"sink nets: {len(clock_nets)}, {via_total} cuts, resistance {flow_r:.0f} ohm flow, "
                     f"{signoff_r:.0f} ohm sign-off ({(signoff_r - flow_r) / max(via_total, 1):.1f} ohm more a cut)")
        for session, tree in over:
            flow_mid, signoff_mid = tables[session]
            signoff_nets = signoff_by_corner[session.split("_")[1]]
            rows = check_clock_tree.sinks(check_clock_tree.read_table(os.path.join(signoff_dir, session, "clock_pins.tsv")))
            members = sorted({row["pin"] for row in check_clock_tree.session_trees(rows, domain)[tree]} & set(flow_mid))
            shift = {pin: signoff_mid[pin] - flow_mid[pin] for pin in members}
            groups = {}
            for row in rows:
                if row["pin"] in shift:
                    group = (row["pin"].split(".u_sram")[0] + " SRAM" if row["kind"] == "macro"
                             else domain.get(row["pin"], row["clock"]) + " registers")
                    groups.setdefault(group, set()).add(row["pin"])
            lines.append("")
            lines.append(f"{session} {tree}: sinks move {sum(shift.values()) / len(shift):+.3f} ns on average")
            for group in sorted(groups):
                values = [shift[pin] for pin in groups[group]]
                lines.append(f"  {group:<44} {len(values):>5} {sum(values) / len(values):>+9.3f} "
                             f"{min(values):>+9.3f} {max(values):>+9.3f}")
            by_net = {}
            for pin in members:
                by_net.setdefault(pin_net.get(pin, "?"), []).append(shift[pin])
            shifts = sorted(((sum(values) / len(values), net, len(values)) for net, values in by_net.items()))
            lines.append("  least and most moved sink nets")
            lines.append(f"  {'net':<48} {'sinks':>5} {'shift_ns':>9} {'cuts':>5} {'r_flow':>8} {'r_signoff':>10} "
                         f"{'c_flow_pf':>10} {'c_signoff_pf':>13}")
            half = max(arguments.nets // 2, 1)
            chosen = shifts[:half] + [row for row in shifts[-half:] if row not in shifts[:half]]
            for shift, net, count in chosen:
                flow_net = flow_nets.get(net, {"r": float("nan"), "c": float("nan")})
                signoff_net = signoff_nets.get(net, {"r": float("nan"), "c": float("nan")})
                lines.append(f"  {net:<48} {count:>5} {shift:>+9.3f} {vias.get(net, 0):>5} {flow_net['r']:>8.1f} "
                             f"{signoff_net['r']:>10.1f} {flow_net['c']:>10.5f} {signoff_net['c']:>13.5f}")
    text = "\n".join(lines) + "\n"
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "correlation.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
