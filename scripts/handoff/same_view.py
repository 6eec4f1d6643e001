#!/usr/bin/env python3
import argparse
import sys


def lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"same view: FAIL, cannot read {path}: {error.strerror}")
        sys.exit(1)


parser = argparse.ArgumentParser(description="a release's view against the one it must equal")
parser.add_argument("reference")
parser.add_argument("view")
parser.add_argument("--what", required=True)
args = parser.parse_args()

reference = lines(args.reference)
view = lines(args.view)
if not reference:
    print(f"same view: FAIL, {args.reference} is empty")
    sys.exit(1)

# comment lines name the database that wrote the view, nothing else
body = [(number, line) for number, line in enumerate(reference, 1) if not line.startswith("#")]
other = [(number, line) for number, line in enumerate(view, 1) if not line.startswith("#")]
for (number, line), (other_number, other_line) in zip(body, other):
    if line != other_line:
        print(f"same view: {args.what} line {other_number} of {args.view} is '{other_line.strip()}',"
              f" line {number} of {args.reference} is '{line.strip()}': FAIL")
        sys.exit(1)
if len(body) != len(other):
    print(f"same view: {args.what} has {len(other)} lines in {args.view} and {len(body)} in {args.reference}: FAIL")
    sys.exit(1)
print(f"same view: {args.what} equal in {args.view} and {args.reference}, {len(body)} lines")
