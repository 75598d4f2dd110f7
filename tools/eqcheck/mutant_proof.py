#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check import ROOT, TOP, CLOCKS, libraries, run  # noqa: E402

# RESET AND MODE
# All three reset pins are held low together for 16 ticks, the specification's minimum of 400 ns in cycles of
# rc_clk at 40 MHz, its slowest clock, and are free afterwards. Functional mode: scan_mode and scan_en at 0.
RESETS = {"core_rst_n": 0, "cpu_rst_n": 0, "rc_rst_n": 0}
RESET_TICKS = 16
CONSTANTS = {"scan_mode": 0, "scan_en": 0}


def sources_of(list_file):
    """The reference's sources and include folders from a file list of the simulator's form"""
    sources = []
    with open(list_file) as handle:
        for line in handle:
            word = line.strip()
            if word.startswith("+incdir+"):
                sources += ["-I", os.path.abspath(word[len("+incdir+"):])]
            elif word:
                sources.append(os.path.abspath(word))
    return sources


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of a changed RTL equal to the RTL at the ports after reset")
    parser.add_argument("netlist", help="the synthesized netlist of the changed RTL")
    parser.add_argument("out")
    parser.add_argument("--files", required=True, help="the RTL file list of the design, the golden")
    parser.add_argument("--stages", help="the synthesis stages of the netlist, as hints")
    parser.add_argument("--wall", type=int, default=600, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    out = os.path.realpath(arguments.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    for folder in ("reference", "netlist"):
        os.makedirs(os.path.join(out, folder))

    # GOLDEN
    reference = os.path.join(out, "reference", f"{TOP}.v")
    command = ["gatesyn", "ref", "--top", TOP, "-o", reference, "--findings", reference + ".findings",
               "--threads", str(arguments.threads)]
    for library in libraries():
        command += ["--lib", library]
    command += sources_of(arguments.files)
    if run(command, os.path.join(out, "reference.log")) != 0:
        print(open(os.path.join(out, "reference.log")).read()[-3000:])
        sys.exit("the reference could not be written")

    # An x of the RTL (a read past the end of an array) may be any value in the netlist
    with open(reference + ".findings") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})

    # CANDIDATE
    shutil.copy(arguments.netlist, os.path.join(out, "netlist", f"{TOP}.v"))

    # JOB
    # Registers are free and compared at the ports only. A clock edge does not count as a clear ends
    # (race: hold), because every domain reset is released by a synchroniser flop on its own clock and
    # the sign-off times recovery and removal at every cleared flop.
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    mapped = lambda table: "{" + ", ".join(f"{name}: {value}" for name, value in table.items()) + "}"
    boxes = f"reference/{TOP}.v.boxes"
    job = [
        "input_paths:",
        f"  - ['reference/{TOP}.v', '{boxes}']",
        f"  - ['netlist/{TOP}.v', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries())}",
        "coarse_cells: true",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "mode: reset",
        f"reset: {mapped(RESETS)}",
        f"reset_cycles: {RESET_TICKS}",
        "race: hold",
        f"constants: {mapped(CONSTANTS)}",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "trace_vcd: difference.vcd",
    ]
    if arguments.stages:
        shutil.copytree(os.path.realpath(arguments.stages), os.path.join(out, "stages"))
        job.append("hints: ['stages']")
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(out, "eqcheck.log"), cwd=out)
    with open(os.path.join(out, "eqcheck.log")) as handle:
        lines = [line for line in handle.read().splitlines() if "search is at work" not in line]
    print("\n".join(lines[-8:]))
    if loose:
        print(f"golden_x: dont_care, as the reference holds {', '.join(loose)} (reference/{TOP}.v.findings)")
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "not run")
    print(f"{arguments.netlist} against the RTL at the ports after reset: {verdict} (eqcheck exit {status})")
    sys.exit(status)


if __name__ == "__main__":
    main()
