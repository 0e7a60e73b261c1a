#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy.

The copy holds the RTL and bench folders with the ECO's patches applied.
A source, bench file or reference model that the patches changed is named
from the copy, and every other file stays the project's own, so that a fault
planted in an unchanged file reaches the ECO's bench too. With --own-bench
the bench files and the reference model stay the project's own, which
gives the base release's bench on the ECO's RTL. The description written is
generated: do not edit it.
"""
import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base design description")
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--own-bench", action="store_true",
                        help="name the bench and the model from the project, not from the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"eco_design: {copied} is missing from the patched copy")
        if os.path.isfile(path) and filecmp.cmp(path, copied, shallow=False):
            return path
        print(f"eco_design: {path} is patched, named from the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    if not args.own_bench:
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
