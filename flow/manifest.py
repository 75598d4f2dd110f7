#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if head.returncode != 0 or changes.returncode != 0:
        sys.exit(f"FAIL no commit: {head.stderr.strip()} {changes.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off set")
    parser.add_argument("--database", required=True, help="the final database the set was made from")
    parser.add_argument("--stage-log", help="log of the stage that wrote the database; its date is the run's")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.database] + arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"FAIL {path} does not exist")

    # The run is named by its final database and the time its last stage ended
    dated = arguments.stage_log if arguments.stage_log and os.path.isfile(arguments.stage_log) else arguments.database
    finished = datetime.datetime.fromtimestamp(os.path.getmtime(dated), datetime.timezone.utc)
    run = f"final.odb:{sha256(arguments.database)[:12]}@{finished.strftime('%Y-%m-%dT%H:%M:%SZ')}"
    revision = commit()

    temporary = arguments.output + ".new"
    with open(temporary, "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\trun\n")
        for path in sorted(arguments.files, key=os.path.basename):
            handle.write(f"{os.path.basename(path)}\t{os.path.getsize(path)}\t{sha256(path)}\t{revision}\t{run}\n")
    os.replace(temporary, arguments.output)
    print(f"{arguments.output}: {len(arguments.files)} files, commit {revision}, run {run}")


if __name__ == "__main__":
    main()
