#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CLOCKS = ("core_clk", "cpu_clk", "rc_clk")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
PIN_LINE = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def parse_report(text):
    """Paths of a report_checks text: start, end, group, check, slack and its data path lines."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if not (start and end and group and slack):
            continue
        check = end.group(2)
        kind = re.search(r"(setup|hold|recovery|removal)", check)
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1).strip(),
            "check": kind.group(1) if kind else ("hold" if "Path Type: min" in block else "setup"),
            "slack": float(slack.group(1)),
            "text": block,
        })
    return paths


def data_path(path):
    """Depth, buffers, wire and cell delay of the data path, from a report with input pins and fanout."""
    lines = path["text"].split("\n")
    begin = None
    stop = None
    for index, line in enumerate(lines):
        if begin is None and ("clock network delay" in line or "input external delay" in line):
            begin = index + 1
        if "data arrival time" in line:
            stop = index
            break
    wire = 0.0
    cell = 0.0
    depth = 0
    buffers = 0
    first_time = None
    last_time = None
    pins = []
    for line in lines[begin:stop]:
        match = PIN_LINE.match(line)
        if not match:
            continue
        fanout, delay, time, pin, master = match.groups()
        pins.append(pin)
        delay = float(delay)
        if first_time is None:
            first_time = float(time) - delay
        last_time = float(time)
        # A line with a fanout is a driver's output or an input port
        if fanout is None:
            wire += delay
        else:
            cell += delay
            if master != "in" and not pin.startswith(path["start"] + "/"):
                depth += 1
                if BUFFER_CELL.match(master):
                    buffers += 1
    total = (last_time - first_time) if first_time is not None else 0.0
    return {"depth": depth, "buffers": buffers, "wire": wire, "cell": cell, "total": total, "pins": pins}


def read_file(path):
    with open(path) as handle:
        return handle.read()


def domains(signoff):
    """Registers of each functional clock, from the clock pins that the slow functional session lists."""
    found = collections.defaultdict(list)
    for line in read_file(os.path.join(signoff, "timing", "func", SLOW, "sta.tsv")).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and fields[1] in CLOCKS:
            found[fields[1]].append(fields[2].rsplit("/", 1)[0])
    return found


def run_session(signoff, mode, corner, requests, out_dir, wires=True):
    """Times the requests in one session of the run's mode and corner; returns the paths of each."""
    name = f"{mode}_{corner}" + ("" if wires else "_no_wires")
    request_file = os.path.join(out_dir, f"{name}.requests")
    with open(request_file, "w") as handle:
        handle.write("\n".join(requests) + "\n")
    out_file = os.path.join(out_dir, f"{name}.paths")
    environment = dict(os.environ, PATHS_SIGNOFF=signoff, PATHS_SESSION=os.path.join(signoff, "timing", mode, corner),
                       PATHS_OUT=out_file, PATHS_REQUESTS=request_file, PATHS_WIRES="1" if wires else "0")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
    with open(os.path.join(out_dir, f"{name}.log"), "w") as log:
        status = subprocess.run(["sta", "-no_init", "-exit", script], env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(out_file):
        sys.exit(f"timing session {name} failed, see {out_dir}/{name}.log")
    answers = {}
    for part in read_file(out_file).split("REQUEST ")[1:]:
        label, _, text = part.partition("\n")
        answers[label] = parse_report(text)
    return answers


def pick(paths, group=None, check=None):
    for path in paths:
        if (group is None or path["group"] == group) and (check is None or path["check"] == check):
            return path
    return None


def line(label, path, reported, bare):
    """One report line; slack from the sign-off's own report where it shows the path."""
    if path is None:
        return f"{label:<28} no path"
    figures = data_path(path)
    share = 100.0 * figures["wire"] / figures["total"] if figures["total"] > 0 else 0.0
    added = "?"
    if bare is not None:
        load = figures["total"] - data_path(bare)["total"]
        added = f"{load:.2f} ns ({100.0 * load / figures['total']:.0f}%)" if figures["total"] > 0 else "0"
    source = "own session"
    slack = path["slack"]
    if reported is not None and reported["start"] == path["start"] and reported["end"] == path["end"]:
        source = "sign-off report"
        slack = reported["slack"]
        if abs(reported["slack"] - path["slack"]) > 0.001:
            source += f", own session {path['slack']:+.3f}"
    return (f"{label:<28} {path['start']} -> {path['end']}; depth {figures['depth']} ({figures['buffers']} buffers); "
            f"data path {figures['total']:.2f} ns, wire RC {figures['wire']:.3f} ns ({share:.0f}%), "
            f"wires add {added}; "
            f"slack {slack:+.3f} ns ({source})")


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of a sign-off run, one line each")
    parser.add_argument("signoff", help="the sign-off's output folder of the block")
    parser.add_argument("--out", required=True, help="folder for the sessions' inputs, reports and the lines")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions at one time")
    arguments = parser.parse_args()
    signoff = os.path.abspath(arguments.signoff)
    os.makedirs(arguments.out, exist_ok=True)

    # The sign-off's own reports
    reports = {}
    for mode, corner, kind in (("func", SLOW, "setup"), ("func", FAST, "hold"), ("shift", FAST, "hold")):
        reports[(mode, corner)] = parse_report(read_file(os.path.join(signoff, "timing", mode, corner, f"{kind}.rpt")))

    # Requests: clock pairs in the functional mode, and in shift the registers
    # of one functional tree against those of another
    setup_pairs = [(launch, capture) for launch in CLOCKS for capture in CLOCKS if launch == capture]
    setup_pairs += [("core_clk", "cpu_clk"), ("cpu_clk", "core_clk")]
    slow_requests = [f"{a}-{b} max clock {a} clock {b}" for a, b in setup_pairs]
    fast_requests = ["all min any any any any"]
    shift_requests = ["all min any any any any"]
    for clock, names in domains(signoff).items():
        with open(os.path.join(arguments.out, f"{clock}.cells"), "w") as handle:
            handle.write("\n".join(names) + "\n")
    for launch in CLOCKS:
        for capture in CLOCKS:
            if launch != capture:
                shift_requests.append(f"{launch}-{capture} min cells {os.path.abspath(arguments.out)}/{launch}.cells "
                                      f"cells {os.path.abspath(arguments.out)}/{capture}.cells")

    sessions = {("func", SLOW): slow_requests, ("func", FAST): fast_requests, ("shift", FAST): shift_requests}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run_session, signoff, key[0], key[1], requests, arguments.out)
                   for key, requests in sessions.items()}
        answers = {key: future.result() for key, future in futures.items()}

    # The chosen paths: label, mode, corner, own path, sign-off's path
    chosen = []
    setup_report = reports[("func", SLOW)]
    for launch, capture in setup_pairs:
        path = pick(answers[("func", SLOW)][f"{launch}-{capture}"], group=capture, check="setup")
        reported = pick(setup_report, group=capture, check="setup")
        chosen.append((f"setup slow {launch}>{capture}", "func", SLOW, path, reported))
    for mode in ("func", "shift"):
        own = answers[(mode, FAST)]["all"]
        for path in sorted((p for p in own if p["check"] == "hold"), key=lambda p: p["slack"]):
            reported = pick(reports[(mode, FAST)], group=path["group"], check="hold")
            chosen.append((f"hold fast {mode} {path['group']}", mode, FAST, path, reported))
    crossings = []
    for launch in CLOCKS:
        for capture in CLOCKS:
            if launch != capture:
                path = pick(answers[("shift", FAST)][f"{launch}-{capture}"], check="hold")
                crossings.append((path["slack"] if path else 1e9, f"hold fast shift {launch}>{capture}", path))
    for slack, label, path in sorted(crossings, key=lambda item: item[0]):
        chosen.append((label, "shift", FAST, path, None))

    # The same paths again without wires
    bare_requests = collections.defaultdict(list)
    for index, (label, mode, corner, path, reported) in enumerate(chosen):
        if path is not None:
            delay = "min" if path["check"] in ("hold", "removal") else "max"
            bare_requests[(mode, corner)].append(f"{index} {delay} pins " + " ".join(data_path(path)["pins"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run_session, signoff, key[0], key[1], requests, arguments.out, False)
                   for key, requests in bare_requests.items()}
        bare = {key: future.result() for key, future in futures.items()}

    lines = [f"sign-off run: {signoff}"]
    for index, (label, mode, corner, path, reported) in enumerate(chosen):
        found = bare.get((mode, corner), {}).get(str(index), [])
        lines.append(line(label, path, reported, found[0] if found else None))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "worst_paths.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
