#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="endpoint table of the base (flow/endpoint_slacks.tcl)")
parser.add_argument("changed", help="endpoint table of the changed layout, with the same limit")
parser.add_argument("--worse", type=float, default=2.0, help="ps that an endpoint may lose")
parser.add_argument("--exempt", default="", help="regular expression of endpoints that the change itself drives")
args = parser.parse_args()


def read(path):
    limit = None
    slacks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"# setup endpoints under (\S+) ps", line)
            if found:
                limit = float(found.group(1))
                continue
            if line.startswith(("#", "slack_ps")):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"FAIL {path}: cannot read {line.strip()!r}")
                sys.exit(1)
            slacks[fields[1]] = (float(fields[0]), fields[2])
    if limit is None or not slacks:
        print(f"FAIL {path} is no endpoint table")
        sys.exit(1)
    return limit, slacks


base_limit, base = read(args.base)
changed_limit, changed = read(args.changed)
if base_limit != changed_limit:
    print(f"FAIL the tables have limits {base_limit} and {changed_limit} ps")
    sys.exit(1)

# An endpoint that only one table has lies near the limit; it is compared against the limit.
exempt = re.compile(args.exempt) if args.exempt else None
losses = []
for endpoint in sorted(set(base) | set(changed)):
    before = base.get(endpoint, (base_limit, ""))[0]
    after, start = changed.get(endpoint, (changed_limit, ""))
    if after < before - args.worse:
        losses.append((after - before, endpoint, start, before, after))
print(f"endpoints under {base_limit:g} ps at SS: {len(base)} on the base, {len(changed)} after the change")
print(f"worst slack: {min(value for value, start in base.values()):.1f} ps on the base, "
      f"{min(value for value, start in changed.values()):.1f} ps after")
failures = 0
for loss, endpoint, start, before, after in sorted(losses):
    kept = exempt and exempt.search(endpoint)
    failures += not kept
    print(f"{'exempt' if kept else 'FAIL'} {endpoint} from {start}: {before:.1f} to {after:.1f} ps ({loss:+.1f})")
if failures:
    print(f"FAIL {failures} endpoints outside the change lost more than {args.worse:g} ps")
    sys.exit(1)
print(f"no endpoint outside the change lost more than {args.worse:g} ps")
