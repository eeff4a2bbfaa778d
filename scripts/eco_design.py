#!/usr/bin/env python3
"""Point a copied design file at the copied RTL and bench beside it."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.split("/")[0] not in ("rtl", "tb"):
            return path
        copy = os.path.join(args.prefix, path)
        if not os.path.exists(copy):
            sys.exit(f"eco_design: {copy} is missing")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco_design: {args.design} names {len(design['files'])} RTL files under {args.prefix}")


if __name__ == "__main__":
    main()
