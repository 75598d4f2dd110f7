#!/usr/bin/env python3

import argparse
import os
import sys

FIGURES = ("setup_required", "hold_required", "output_max", "output_min", "through_max", "through_min",
           "unconstrained")
STATES = ("untimed", "clock_source")
COLUMNS = ("port", "direction", "quantity", "clock", "value_ns", "kind", "pin")

# Sign of a difference (view minus flat) that lets the top pass what the block fails
OPTIMISTIC = {"setup_required": 1, "hold_required": -1, "output_max": -1, "output_min": 1,
              "through_max": -1, "through_min": 1, "unconstrained": 0}

REASONS = {
    "exception": "set_max_delay -ignore_clock_latency from the pin: the view holds a clocked arc with the "
                 "clock insertion inside",
    "stand-in": "shift through the functional clock pins: scan_clk takes its own route to the clock muxes",
}


def read_table(path, errors):
    ports = {}
    figures = {}
    if not os.path.isfile(path):
        errors.append(f"no table {path}")
        return ports, figures
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            errors.append(f"{path}: unexpected header {header}")
            return ports, figures
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                errors.append(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                continue
            row = dict(zip(COLUMNS, fields))
            port, quantity = row["port"], row["quantity"]
            if quantity in STATES:
                ports.setdefault(port, set()).add(quantity)
                continue
            if quantity not in FIGURES:
                errors.append(f"{path}:{number}: unknown quantity '{quantity}'")
                continue
            try:
                value = float(row["value_ns"])
            except ValueError:
                errors.append(f"{path}:{number}: no value in '{line.rstrip()}'")
                continue
            ports.setdefault(port, set()).add("timed")
            figures[(port, quantity, row["clock"])] = (value, row["kind"])
    if not ports:
        errors.append(f"{path}: no ports")
    return ports, figures


def compare(mode, corner, tables, tolerance, judged_modes):
    errors = []
    flat_ports, flat = read_table(os.path.join(tables, f"flat_{mode}_{corner}.tsv"), errors)
    view_ports, view = read_table(os.path.join(tables, f"view_{mode}_{corner}.tsv"), errors)

    # PORTS AND FIGURES
    for port in sorted(set(flat_ports) | set(view_ports)):
        if port not in view_ports:
            errors.append(f"port {port} is missing from the view")
        elif port not in flat_ports:
            errors.append(f"port {port} is missing from the flat block")
        elif flat_ports[port] != view_ports[port]:
            errors.append(f"port {port} is {'/'.join(sorted(flat_ports[port]))} flat and "
                          f"{'/'.join(sorted(view_ports[port]))} in the view")
    for key in sorted(set(flat) ^ set(view)):
        side = "view" if key in flat else "flat block"
        errors.append(f"{key[0]} {key[1]} at {key[2]} is missing from the {side}")

    # DIFFERENCES
    rows = []
    for key in sorted(set(flat) & set(view)):
        port, quantity, clock = key
        (flat_value, flat_kind), (view_value, view_kind) = flat[key], view[key]
        difference = round(view_value - flat_value, 4)
        if "max_delay" in (flat_kind, view_kind):
            verdict = "exception"
        elif mode not in judged_modes:
            verdict = "stand-in"
        else:
            verdict = "over" if abs(difference) > tolerance else "within"
        sign = OPTIMISTIC[quantity] * difference
        rows.append({"port": port, "quantity": quantity, "clock": clock, "flat": flat_value, "view": view_value,
                     "difference": difference, "verdict": verdict,
                     "view_is": "optimistic" if sign > 0 else "pessimistic" if sign < 0 else "-"})
    return rows, errors


def summary_lines(mode, corner, rows, tolerance):
    lines = [f"{mode} {corner}",
             f"  {'quantity':<16} {'count':>5} {'worst_ps':>9} {'port':<22} {'clock':<9} {'over':>5}  verdict"]
    for quantity in FIGURES:
        for verdicts in (("within", "over"), ("stand-in",), ("exception",)):
            chosen = [row for row in rows if row["quantity"] == quantity and row["verdict"] in verdicts]
            if not chosen:
                continue
            worst = max(chosen, key=lambda row: abs(row["difference"]))
            over = sum(1 for row in chosen if abs(row["difference"]) > tolerance)
            label = "judged" if verdicts[0] == "within" else verdicts[0]
            lines.append(f"  {quantity:<16} {len(chosen):>5} {worst['difference'] * 1000:>+9.1f} "
                         f"{worst['port']:<22} {worst['clock']:<9} {over:>5}  {label}")
    return lines


def difference_line(mode, corner, row):
    return (f"{mode:<5} {corner:<4} {row['port']:<22} {row['quantity']:<15} {row['clock']:<9} "
            f"{row['flat']:>9.4f} {row['view']:>9.4f} {row['difference'] * 1000:>+8.1f} {row['view_is']:<11} "
            f"{row['verdict']}")


def main():
    parser = argparse.ArgumentParser(description="Boundary figures of the Liberty views against the flat block")
    parser.add_argument("tables", help="folder of flat_MODE_CORNER.tsv and view_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--judged-modes", nargs="*", default=["func"],
                        help="modes whose differences must stay within the tolerance")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--report", help="also write the report with every difference to this file")
    arguments = parser.parse_args()

    summary = [f"tolerance {arguments.tolerance * 1000:.1f} ps, judged modes: {' '.join(arguments.judged_modes)}",
               "differences are view minus flat"]
    listed = [f"{'mode':<5} {'corner':<4} {'port':<22} {'quantity':<15} {'clock':<9} {'flat_ns':>9} {'view_ns':>9} "
              f"{'diff_ps':>8} {'view_is':<11} verdict"]
    errors = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            rows, session_errors = compare(mode, corner, arguments.tables, arguments.tolerance,
                                           arguments.judged_modes)
            errors += [f"{mode} {corner}: {error}" for error in session_errors]
            summary += summary_lines(mode, corner, rows, arguments.tolerance)
            listed += [difference_line(mode, corner, row) for row in rows
                       if abs(row["difference"]) > arguments.tolerance]

    over = [line for line in listed[1:] if line.endswith(" over")]
    reasons = [f"{verdict}: {reason}" for verdict, reason in REASONS.items()
               if any(line.endswith(" " + verdict) for line in listed[1:])]
    report = summary + ["", f"differences over {arguments.tolerance * 1000:.1f} ps"] + listed + [""] + reasons
    report += [""] + [f"ERROR {error}" for error in errors]
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")

    print("\n".join(summary))
    for line in over:
        print(f"OVER {line}")
    for error in errors:
        print(f"ERROR {error}")
    if over or errors:
        print(f"FAIL {len(over)} differences over {arguments.tolerance * 1000:.1f} ps, {len(errors)} errors")
        return 1
    print(f"PASS every judged figure within {arguments.tolerance * 1000:.1f} ps, "
          f"{len(listed) - 1} differences over it listed as exceptions or stand-ins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
