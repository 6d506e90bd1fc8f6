#!/usr/bin/env python3
"""Design description of a late-change revision: the base one, read from the patched copy.

Every RTL and bench file comes from the revision's copy of the sources, with the files that its
patches create, the bench reads the
cases that the model wrote for the revision, and each bench run gets the revision's plusargs.
"""

import argparse
import json
import os


def moved(path, source):
    """A source file's place in the revision's copy."""
    return os.path.join(source, path) if path.startswith(("rtl/", "tb/")) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="the base revision's design description")
    parser.add_argument("source", help="the revision's copy of rtl/, tb/ and model/")
    parser.add_argument("--plusargs", default="", help="added to every bench run")
    parser.add_argument("--add", default="", help="RTL files that the revision's patches create")
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs that the revision adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    cases = os.path.join(args.source, "tests", "cases")
    design["files"] = [moved(path, args.source) for path in design["files"] + args.add.split()]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["data"] = [cases]
    bench["plusargs"] = bench["plusargs"] + args.runs
    extra = " ".join(filter(None, [f"+cases={cases}", args.plusargs]))
    bench["plusargs"] = [f"{line} {extra}" for line in bench["plusargs"]]
    if design.get("model", "").startswith("model/"):
        design["model"] = os.path.join(args.source, design["model"])
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
