#!/usr/bin/env python3
import argparse
import os
import sys

# Each mutant changes one bit of one term in revision 2's rc reset logic: a
# signal stuck at a constant, a condition inverted or one bit of a constant.
# Set e1 holds the read port and the reading end's closing of records (make
# e1-mutants), set f1 the read buffer's linked flag (make f1-mutants).
MUTANTS = {
    "ready_reset_rc_stuck": (
        "rtl/fmt_nrz_rx.sv",
        "assign ready_rst_n = rc_rst_n_early & core_rst_n_early;",
        "assign ready_rst_n = 1'b1 & core_rst_n_early;",
        "rc_rst_n_early stuck at 1 in the reset of nrz_rx_ready, which then falls with the port's freeze",
    ),
    "port_reset_select_inverted": (
        "rtl/fmt_clock_reset.sv",
        "assign rc_rst_n_rc_late = scan_mode ? rc_rst_n : rc_rst_n_rc_held;",
        "assign rc_rst_n_rc_late = !scan_mode ? rc_rst_n : rc_rst_n_rc_held;",
        "the scan select of the read port's late rc reset inverted, so the port freezes at the pin",
    ),
    "close_on_reset_off": (
        "rtl/moraine_fmt.sv",
        ".CLOSE_ON_RESET     (1'b1)",
        ".CLOSE_ON_RESET     (1'b0)",
        "the read buffer built with CLOSE_ON_RESET at 0, which closes only the record whose first transfer was popped",
    ),
    "live_flag_stuck": (
        "rtl/fmt_elastic.sv",
        "assign write_live_next = write_rst_n_second;",
        "assign write_live_next = 1'b1;",
        "the writing end's next live flag stuck at 1, so the reading end never sees it frozen",
    ),
    "clear_without_peer": (
        "rtl/fmt_elastic.sv",
        "assign read_clear_start_n = read_rst_n | read_peer_live;",
        "assign read_clear_start_n = read_rst_n | 1'b0;",
        "read_peer_live stuck at 0 in the reading end's clear, which then comes before the queued marks are counted",
    ),
    "count_before_peer": (
        "rtl/fmt_elastic.sv",
        "assign count_marks = !read_rst_n && !read_peer_live && !marks_counted;",
        "assign count_marks = !read_rst_n && !1'b0 && !marks_counted;",
        "read_peer_live stuck at 0 in count_marks, so the queued START marks are counted before the last one crossed",
    ),
    "queued_start_bit": (
        "rtl/fmt_elastic.sv",
        "mark_entry[mark_read_pointer[1:0] + 2'(index)][11]};",
        "mark_entry[mark_read_pointer[1:0] + 2'(index)][10]};",
        "bit 11 of a queued mark (START) read as bit 10 (END) when the reset counts queued records",
    ),
    "reset_end_no_error": (
        "rtl/fmt_elastic.sv",
        "read_end_error <= reset_end | (end_popped & output_head[16]);",
        "read_end_error <= 1'b0 | (end_popped & output_head[16]);",
        "reset_end stuck at 0 in read_end_error, so a reset's END carries no error",
    ),
    "reset_end_back_to_back": (
        "rtl/fmt_elastic.sv",
        "assign reset_end = !read_rst_n && (open_records != '0) && !read_end;",
        "assign reset_end = !read_rst_n && (open_records != '0) && !1'b0;",
        "read_end stuck at 0 in reset_end, so the reset's ENDs come in successive cycles",
    ),
    "start_read_any_mark": (
        "rtl/fmt_elastic.sv",
        "assign start_read = consume_mark && head_start;",
        "assign start_read = consume_mark && 1'b1;",
        "head_start stuck at 1 in start_read, so every mark read opens a record",
    ),
}

F1_MUTANTS = {
    "linked_in_reset": (
        "rtl/fmt_elastic.sv",
        "read_linked <= read_linked | (read_rst_n & read_peer_synced);",
        "read_linked <= read_linked | (1'b1 & read_peer_synced);",
        "read_rst_n stuck at 1 in the linked flag, which then links to a writing end seen live during the reset",
    ),
    "linked_not_held": (
        "rtl/fmt_elastic.sv",
        "read_linked <= read_linked | (read_rst_n & read_peer_synced);",
        "read_linked <= 1'b0 | (read_rst_n & read_peer_synced);",
        "the linked flag's own term stuck at 0, so it falls with the writing end's flag and does not hold",
    ),
    "peer_live_unlinked": (
        "rtl/fmt_elastic.sv",
        "assign read_peer_live = read_linked & read_peer_synced;",
        "assign read_peer_live = 1'b1 & read_peer_synced;",
        "read_linked stuck at 1 in read_peer_live, so a live flag left from before the last clear counts",
    ),
    "live_across_stuck": (
        "rtl/fmt_elastic.sv",
        "assign read_live_across = read_linked;",
        "assign read_live_across = 1'b1;",
        "the flag sent to the writing end stuck at 1, so the writing end runs before the reading end has linked",
    ),
}

SETS = {"e1": MUTANTS, "f1": F1_MUTANTS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["list", "write"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--set", choices=sorted(SETS), default="e1")
    arguments = parser.parse_intermixed_args()

    mutants = SETS[arguments.set]
    if arguments.command == "list":
        for name, (source, _, _, what) in mutants.items():
            print(f"{name} {source}: {what}")
        return

    if arguments.name not in mutants or not arguments.folder:
        sys.exit(f"write needs a mutant of set {arguments.set} ({', '.join(mutants)}) and a folder")
    source, text, mutated, _ = mutants[arguments.name]
    with open(source) as handle:
        content = handle.read()
    if content.count(text) != 1:
        sys.exit(f"{arguments.name}: '{text}' found {content.count(text)} times in {source}, not once")

    # the file keeps its name, so that the simulator reads it in place of the source
    os.makedirs(arguments.folder, exist_ok=True)
    target = os.path.join(arguments.folder, os.path.basename(source))
    with open(target, "w") as handle:
        handle.write(content.replace(text, mutated))
    print(f"{source}={target}")


if __name__ == "__main__":
    main()
