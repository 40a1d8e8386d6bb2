#!/usr/bin/env python3
"""Content stamp of a flow stage.

A stage's stamp is a SHA-256 over the content of its input files and over
text such as tool versions and the stamps of the stages it reads. When the
stamp recorded beside the stage's results differs from the one computed now,
or none is recorded, the stage's outputs are removed, so that the flow makes
them again, and the new stamp is recorded. When it matches, the outputs are
kept, and a stage that was stopped resumes where it stopped.

    stamp.py NAME STAMP_FILE --inputs F... [--text T...] [--clear GLOB...]

Prints the stamp. A missing input file is an error: a stage is never kept on
inputs that could not be read.
"""
import argparse
import glob
import hashlib
import os
import sys


def digest(inputs, texts):
    h = hashlib.sha256()
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input file {path} is missing")
        h.update(b"file\0" + os.path.normpath(path).encode() + b"\0")
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    for text in texts:
        h.update(b"text\0" + text.encode() + b"\0")
    return h.hexdigest()


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("name")
    ap.add_argument("stamp_file")
    ap.add_argument("--inputs", nargs="*", default=[])
    ap.add_argument("--text", nargs="*", default=[])
    ap.add_argument("--clear", nargs="*", default=[])
    args = ap.parse_args()
    if not args.inputs:
        sys.exit(f"stamp: {args.name} has no input files")

    new = digest(args.inputs, args.text)
    old = None
    if os.path.isfile(args.stamp_file):
        with open(args.stamp_file) as f:
            old = f.read().strip()
    if old == new:
        print(f"stamp: {args.name}: inputs unchanged ({new[:12]}), finished outputs kept",
              file=sys.stderr)
    else:
        removed = 0
        for pattern in args.clear:
            for path in glob.glob(pattern):
                if os.path.isfile(path) or os.path.islink(path):
                    os.remove(path)
                    removed += 1
        why = "no stamp recorded" if old is None else f"inputs changed ({old[:12]})"
        print(f"stamp: {args.name}: {why}, {removed} outputs removed, new stamp {new[:12]}",
              file=sys.stderr)
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp_file)), exist_ok=True)
        with open(args.stamp_file, "w") as f:
            f.write(new + "\n")
    print(new)


if __name__ == "__main__":
    main()
