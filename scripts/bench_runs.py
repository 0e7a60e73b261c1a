#!/usr/bin/env python3
"""Write a design description whose bench has other runs.

The description is the given one with the bench's plusargs replaced, so
that a run kept out of the sign-off bench can be judged in a configuration
of its own. The file written is generated: do not edit it.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the design description to copy")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run (repeat)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    if not design.get("bench"):
        sys.exit(f"bench_runs: {args.base} has no bench")

    design["bench"]["plusargs"] = args.run
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"bench_runs: {args.out} runs {', '.join(args.run)}")


if __name__ == "__main__":
    main()
