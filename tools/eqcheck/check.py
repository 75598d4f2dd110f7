#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
CORNER = "slow_1p08V_125C"

# The views of synthesis and the layout: the platform's cells and the kit's SRAMs
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
CLOCKS = ["core_clk", "cpu_clk", "rc_clk", "scan_clk"]

# Scan is compared in functional mode: scan_en is held at 0, and scan_out, which the RTL ties low and
# the layout drives from the chains, is taken off both designs
REMOVED_OUTPUTS = ["scan_out"]
TOP = "moraine_fmt"


def libraries():
    cells = os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{CORNER}.lib")
    macros = [os.path.join(KIT, "lib", f"{name}_{CORNER}.lib") for name in MACROS]
    return [cells] + macros


def without_outputs(text, names):
    """Turn the named output ports of the top into wires, leaving their drivers in place."""
    for name in names:
        header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit(f"no module {TOP} in the netlist")
        ports = [port.strip() for port in header.group(1).split(",")]
        kept = [port for port in ports if port != name]
        if len(kept) == len(ports):
            sys.exit(f"the netlist has no port {name}")
        text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--files", help="a list of the RTL files, one a line, in place of design.json's")
    parser.add_argument("--stages", help="the folder of synthesis stages, as hints")
    parser.add_argument("--golden", help="compare with this netlist, register by register, in place of the RTL")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    out = os.path.realpath(arguments.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    for folder in ("reference", "netlist"):
        os.makedirs(os.path.join(out, folder))

    reference = os.path.join(out, "reference", f"{TOP}.v")
    if arguments.golden:
        # A netlist of the layout against the synthesized one, which is proved against the RTL on its own
        with open(arguments.golden) as handle:
            golden = handle.read()
        with open(reference, "w") as handle:
            handle.write(without_outputs(golden, REMOVED_OUTPUTS))
        loose = []
    else:
        if arguments.files:
            with open(arguments.files) as handle:
                sources = []
                for line in handle:
                    word = line.strip()
                    if word.startswith("+incdir+"):
                        sources += ["-I", os.path.abspath(word[len("+incdir+"):])]
                    elif word:
                        sources.append(os.path.abspath(word))
        else:
            with open(os.path.join(ROOT, "design.json")) as handle:
                design = json.load(handle)
            sources = []
            for folder in design.get("inc") or []:
                sources += ["-I", os.path.join(ROOT, folder)]
            sources += [os.path.join(ROOT, path) for path in design["files"]]

        command = ["gatesyn", "ref", "--top", TOP, "-o", reference, "--findings", reference + ".findings",
                   "--threads", str(arguments.threads)]
        for library in libraries():
            command += ["--lib", library]
        for name in REMOVED_OUTPUTS:
            command += ["--remove-port", name]
        for parameter in arguments.parameter:
            command += ["-G", parameter]
        command += sources
        if run(command, os.path.join(out, "reference.log")) != 0:
            print(open(os.path.join(out, "reference.log")).read()[-3000:])
            sys.exit("the reference could not be written")

        # An x of the RTL (a read past the end of an array, an undriven net) may be any value in the netlist
        with open(reference + ".findings") as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
        loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
        golden_x = "dont_care" if loose else "free"

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(out, "netlist", f"{TOP}.v"), "w") as handle:
        handle.write(without_outputs(netlist, REMOVED_OUTPUTS))

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries())}",
        f"clock: {quoted(CLOCKS)}",
        "constants: {scan_en: 0}",
        "control_rule: off",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
    ]
    if arguments.golden:
        job = [
            "input_paths:",
            f"  - ['reference/{TOP}.v']",
            f"  - ['netlist/{TOP}.v']",
            "registers: paired",
        ] + job
    else:
        boxes = f"reference/{TOP}.v.boxes"
        job = [
            "input_paths:",
            f"  - ['reference/{TOP}.v', '{boxes}']",
            f"  - ['netlist/{TOP}.v', '{boxes}']",
            "mode: replace",
            f"golden_x: {golden_x}",
            "coarse_cells: true",
        ] + job
        if arguments.stages:
            shutil.copytree(os.path.realpath(arguments.stages), os.path.join(out, "stages"))
            job.append("hints: ['stages']")

    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(out, "eqcheck.log"), cwd=out)
    with open(os.path.join(out, "eqcheck.log")) as handle:
        lines = handle.read().splitlines()
    print("\n".join(lines[-15:]))
    if loose:
        print(f"golden_x: dont_care, as the reference holds {', '.join(loose)} (reference/{TOP}.v.findings)")
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "not run")
    golden = arguments.golden or "the RTL"
    print(f"equivalence of {arguments.netlist} with {golden}: {verdict} (eqcheck exit {status})")
    sys.exit(status)


if __name__ == "__main__":
    main()
