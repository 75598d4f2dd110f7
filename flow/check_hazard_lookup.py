#!/usr/bin/env python3
"""Fails when the hazard lookup's placed slack is under the margin of release 1.1."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="hazard_lookup.txt of the placed layout")
    parser.add_argument("--min-slack", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    values = {}
    with open(arguments.report) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("slack", "hop_pin_to_stage", "hop_hit_onward") and words[0] not in values:
                if len(words) != 2:
                    sys.exit(f"{arguments.report}:{number}: line not understood: {line.strip()}")
                values[words[0]] = float(words[1])
    missing = [key for key in ("slack", "hop_pin_to_stage", "hop_hit_onward") if key not in values]
    if missing:
        sys.exit(f"{arguments.report}: {', '.join(missing)} missing")

    failed = False
    for key, value in values.items():
        limit = arguments.min_slack if key == "slack" else 0.0
        verdict = "PASS" if value >= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} hazard {key} {value:+.3f} ns, at least {limit:+.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
