#!/usr/bin/env python3
"""Content stamp of a stage's inputs; the file is rewritten only when the content changes."""

import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--text", action="append", default=[])
args = parser.parse_args()

lines = []
for text in args.text:
    lines.append("settings " + hashlib.sha256(text.encode()).hexdigest() + " " + " ".join(text.split())[:200])
for path in args.inputs:
    if not os.path.isfile(path):
        sys.exit(f"stamp: missing input {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()} {path}")
content = "\n".join(lines) + "\n"

old = None
if os.path.exists(args.stamp):
    with open(args.stamp) as handle:
        old = handle.read()
if content != old:
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(content)
