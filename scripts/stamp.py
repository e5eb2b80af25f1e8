#!/usr/bin/env python3
import argparse
import hashlib
import os

parser = argparse.ArgumentParser()
parser.add_argument("stamp", help="file that holds the hash of the inputs")
parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
parser.add_argument("--text", default="", help="settings that the stage reads")
args = parser.parse_args()

digest = hashlib.sha256(args.text.encode())
for path in args.inputs:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
value = digest.hexdigest() + "\n"

# The stamp is rewritten only when the content changes, so that make goes by content, not by dates.
old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
if old != value:
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(value)
