#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Models of the kit cells and macros that the RTL instantiates
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--only", action="append", default=[], help="a run's plusargs, as in design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=MODEL",
                        help="simulate MODEL in place of the design source SOURCE")
    parser.add_argument("--extra", action="append", default=[], help="a source read ahead of the design")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a macro for the design and the bench, such as a size that the include file defaults")
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg given to every run")
    parser.add_argument("--threads", type=int, help="simulator threads of each run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    sources = [arguments.netlist] if arguments.netlist else list(design["files"])
    for pair in arguments.replace:
        source, _, model = pair.partition("=")
        if source not in sources or not model:
            sys.exit(f"--replace {pair}: {source} is not a design source")
        sources[sources.index(source)] = model
    sources = arguments.extra + sources
    words = []
    for folder in design.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for folder in bench.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for name in (design.get("defines") or []) + (bench.get("defines") or []) + arguments.define:
        words.append(f"-D{name}")
    words += sources + bench["files"] + [os.path.join(KIT, model) for model in MODELS]

    os.makedirs(arguments.out, exist_ok=True)
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(words) + "\n")

    passed = []
    failed = []
    for plusargs in arguments.only or bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        log = os.path.join(arguments.out, name + ".log")
        command = ["poppy", "sim", "-f", files, "-DFUNCTIONAL", "--timescale", "1ns/1ps",
                   "--top", bench["top"], "--seed", str(arguments.seed)]
        if arguments.threads:
            command += ["--threads", str(arguments.threads)]
        command += plusargs.split() + arguments.plusarg + [f"+period_ns={period}"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]

        # The synchroniser models report after the bench's verdict
        late = 0
        changes = 0
        for line in lines:
            found = re.match(r"metastability: \S+ resolved (\d+) of (\d+) bit changes late", line)
            if found:
                late += int(found.group(1))
                changes += int(found.group(2))
        # and so do monitors bound into the design, whose failures are errors
        lines = [line for line in lines if not line.startswith(("metastability: ", "monitor: "))]
        good = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        (passed if good else failed).append(name)
        injected = f", {late} of {changes} bit changes resolved late" if changes else ""
        print(f"{'PASS' if good else 'FAIL'} {name} ({log}{injected})")

    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
