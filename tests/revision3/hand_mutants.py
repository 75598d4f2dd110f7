#!/usr/bin/env python3
import argparse
import os
import sys

# Mutants drawn by hand in revision 3's changed logic: the delay stage of the
# FORMAT and BAND_SEQ reset, the ID decode and WRITE_ENABLE's reset value
MUTANTS = {
    "delay_one_stage": (
        "fmt_clock_reset.sv",
        "assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[1];",
        "assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[0];",
        "the fields' reset taken from the first delay flop, so FORMAT and BAND_SEQ clear at C+2",
    ),
    "delay_never_set": (
        "fmt_clock_reset.sv",
        "cpu_fields_delay <= {cpu_fields_delay[0], 1'b1};",
        "cpu_fields_delay <= {cpu_fields_delay[0], 1'b0};",
        "the delay chain's input stuck at 0, so a cpu reset never clears FORMAT and BAND_SEQ",
    ),
    "delay_bypass_inverted": (
        "fmt_clock_reset.sv",
        "assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[1];",
        "assign cpu_rst_n_fields = !scan_mode ? cpu_rst_n : !cpu_fields_delay[1];",
        "the scan select of the fields' reset inverted, so the pin clears FORMAT and BAND_SEQ at once",
    ),
    "release_delayed": (
        "fmt_clock_reset.sv",
        "assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[1];",
        "logic [1:0] release_delay;\n"
        "  always_ff @(posedge cpu_gclk) release_delay <= {release_delay[0], cpu_rst_n_cpu};\n"
        "  assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : release_delay[1];",
        "the fields' reset a copy of the register file's two cpu_clk edges late, at release too",
    ),
    "id_revision_bit": (
        "fmt_regs.sv",
        "localparam logic [31:0] BLOCK_ID = 32'h4D465404;",
        "localparam logic [31:0] BLOCK_ID = 32'h4D465400;",
        "bit 2 of the ID's revision byte cleared, so ID reads revision 0",
    ),
    "write_enable_reset_one": (
        "fmt_regs.sv",
        "ctl_write_enable <= 1'b0;",
        "ctl_write_enable <= 1'b1;",
        "CTRL.WRITE_ENABLE resetting to 1 again, with the fields' delayed reset kept",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["list", "write"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--rtl", default="rtl", help="the RTL folder")
    arguments = parser.parse_intermixed_args()

    if arguments.command == "list":
        for name, (source, _, _, what) in MUTANTS.items():
            print(f"{name} {source}: {what}")
        return

    if arguments.name not in MUTANTS or not arguments.folder:
        sys.exit(f"write needs a mutant ({', '.join(MUTANTS)}) and a folder")
    source, text, mutated, _ = MUTANTS[arguments.name]
    path = os.path.join(arguments.rtl, source)
    with open(path) as handle:
        content = handle.read()
    if content.count(text) != 1:
        sys.exit(f"{arguments.name}: '{text}' is not in {path} exactly once")

    # The copy keeps the file's name, since the bench's sources are replaced by path
    os.makedirs(arguments.folder, exist_ok=True)
    model = os.path.join(arguments.folder, source)
    with open(model, "w") as handle:
        handle.write(content.replace(text, mutated))
    print(f"{path}={model}")


if __name__ == "__main__":
    main()
