#!/usr/bin/env python3
"""Revision design file against the base's and the patched copy."""

import argparse
import json
import os
import sys

# Keys that the revision takes from the patched copy, or that it may extend
OWN_KEYS = {"files", "bench", "model"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="design file of the base")
    parser.add_argument("--revision", required=True, help="design file of the revision")
    parser.add_argument("--copy", required=True, help="folder of the patched copy of the sources")
    parser.add_argument("--replaced", action="append", default=[], metavar="OLD:NEW",
                        help="a base run that a new run of the revision starts with and stands in for")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = json.load(handle)
    with open(args.revision) as handle:
        revision = json.load(handle)
    prefix = args.copy.rstrip("/") + "/"
    problems = []

    # Keep every setting of the base
    for key in sorted(set(base) | set(revision)):
        if key not in OWN_KEYS and base.get(key) != revision.get(key):
            problems.append(f"{key} differs from the base")
    for key in sorted(set(base["bench"]) | set(revision["bench"])):
        if key not in ("files", "plusargs") and base["bench"].get(key) != revision["bench"].get(key):
            problems.append(f"bench {key} differs from the base")

    # Take every source of the base from the copy, in the base's order
    for label, base_files, files in (
        ("files", base["files"], revision["files"]),
        ("bench files", base["bench"]["files"], revision["bench"]["files"]),
        ("model", [base["model"]], [revision["model"]]),
    ):
        wanted = [prefix + name for name in base_files]
        kept = [name for name in files if name in wanted]
        for name in wanted:
            if name not in files:
                problems.append(f"{label}: {name} is missing")
        if kept != [name for name in wanted if name in files]:
            problems.append(f"{label}: the base's order is not kept")
        for name in files:
            if not name.startswith(prefix):
                problems.append(f"{label}: {name} is not in the copy")
            elif not os.path.isfile(name):
                problems.append(f"{label}: {name} does not exist")

    # Run every run of the base's bench, or the new run that stands in for it
    replaced = dict(pair.split(":", 1) for pair in args.replaced)
    for run in base["bench"]["plusargs"]:
        run_taken = replaced.get(run, run)
        if run_taken not in revision["bench"]["plusargs"]:
            problems.append(f"bench run {run_taken} is missing")

    for problem in problems:
        print(f"eco: {args.revision}: {problem}")
    if problems:
        print(f"eco: FAIL, {len(problems)} problems in {args.revision}")
        sys.exit(1)
    added = len(set(revision["bench"]["plusargs"]) - set(base["bench"]["plusargs"]))
    print(f"eco: {args.revision} takes the base's design from {args.copy}, with {added} bench runs "
          f"of its own, {len(replaced)} of them in place of a base run")


if __name__ == "__main__":
    main()
