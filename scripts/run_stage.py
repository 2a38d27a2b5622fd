#!/usr/bin/env python3
"""Runs a build stage unless its inputs' content and command are unchanged.

usage: run_stage.py STAMP --in FILE... [--out FILE...] -- COMMAND...

The stamp holds a hash of the command and of every input file's content,
so a fresh checkout with new file dates does not redo a finished stage,
and any real change does.

Each run also leaves a record beside the stamp (STAMP.json): the command,
the hash of every input and output, and the exit status, also of a run
that failed. The outputs are deleted before the command starts, so an
output named in the record was written by that run. scripts/report_runs.py
reads the records to tie a release's reports to the runs that made them.
"""
import datetime
import hashlib
import json
import os
import subprocess
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def record_path(stamp):
    return stamp + ".json"


def now():
    return datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")


def write_record(stamp, record):
    path = record_path(stamp)
    with open(path + ".tmp", "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    os.replace(path + ".tmp", path)


def main():
    argv = sys.argv[1:]
    if "--" not in argv or not argv:
        sys.exit(__doc__)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    stamp, rest = head[0], head[1:]
    inputs, outputs, target = [], [], None
    for item in rest:
        if item in ("--in", "--out"):
            target = inputs if item == "--in" else outputs
        elif target is None:
            sys.exit(f"run_stage: stray argument {item}")
        else:
            target.append(item)

    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    input_hashes = {}
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"run_stage: input {path} is missing")
        input_hashes[path] = file_hash(path)
        digest.update(path.encode() + b"\0")
        digest.update(bytes.fromhex(input_hashes[path]))
    want = digest.hexdigest()

    have = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if have == want and all(os.path.exists(p) for p in outputs):
        print(f"run_stage: {stamp} is up to date")
        return

    # stale results out of the way
    for path in [stamp, record_path(stamp)] + outputs:
        if os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    record = {"command": command, "cwd": os.getcwd(), "digest": want, "inputs": input_hashes,
              "outputs": {path: None for path in outputs}, "exit": None, "started": now(), "finished": None}
    write_record(stamp, record)

    result = subprocess.run(command)

    record["exit"] = result.returncode
    record["finished"] = now()
    record["outputs"] = {path: file_hash(path) if os.path.isfile(path) else None for path in outputs}
    write_record(stamp, record)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [p for p in outputs if not os.path.exists(p)]
    if missing:
        sys.exit(f"run_stage: {' '.join(missing)} not written")
    with open(stamp, "w") as handle:
        handle.write(want + "\n")


if __name__ == "__main__":
    main()
