#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is the same as at its last good run."""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_digest(inputs, settings):
    lines = [f"settings {settings}"]
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        lines.append(f"{file_digest(path)} {name}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True, help="folder of the stamp files")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the stage's command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]

    stamps = pathlib.Path(arguments.stamps)
    stamp = stamps / f"{arguments.name}.stamp"
    wanted = input_digest(arguments.inputs, arguments.settings)
    outputs_present = all(pathlib.Path(name).is_file() for name in arguments.outputs)
    if outputs_present and stamp.is_file() and stamp.read_text() == wanted:
        print(f"stage {arguments.name}: inputs unchanged, kept")
        return 0

    # make -n still runs this recipe line, since it calls $(MAKE), and the stage's own make then only prints its
    # commands: a dry run must neither stamp nor clear the stage
    flags = os.environ.get("MAKEFLAGS", "").split()
    if flags and not flags[0].startswith("-") and "n" in flags[0]:
        print(f"stage {arguments.name}: would run")
        return subprocess.run(command).returncode

    stamps.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"stage {arguments.name}: running", flush=True)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    with open(stamps / "runtimes.txt", "a") as record:
        status = "ok" if result.returncode == 0 else f"failed ({result.returncode})"
        record.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {arguments.name} {elapsed:.0f} s {status}\n")
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in arguments.outputs if not pathlib.Path(name).is_file()]
    if missing:
        print(f"stage {arguments.name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
