#!/usr/bin/env python3
"""Run one flow stage unless its inputs' content is unchanged since the last run."""

import argparse
import hashlib
import os
import subprocess
import sys


def content_hash(inputs, command, settings):
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    digest.update(b"\0".join(word.encode() for word in command))
    for name in settings:
        digest.update(f"{name}={os.environ.get(name, '')}".encode() + b"\0")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the stage's main output")
    parser.add_argument("--log", required=True)
    parser.add_argument("--in", dest="inputs", nargs="*", default=[], help="files whose content the stage reads")
    parser.add_argument("--env", nargs="*", default=[], help="environment variables the stage reads")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage {args.out}: missing input {' '.join(missing)}")

    stamp = args.out + ".hash"
    current = content_hash(args.inputs, command, args.env)
    if os.path.isfile(args.out) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"{args.out} is up to date")
                return

    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.out}: running, log in {args.log}")
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(args.out):
        sys.exit(f"{args.out}: stage failed (exit {result.returncode}), see {args.log}")
    with open(stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
