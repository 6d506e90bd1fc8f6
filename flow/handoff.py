#!/usr/bin/env python3
"""Hand-off views of one level of one revision, with that level's part of the revision's manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")
LEVELS = ("pwt_lane", "pwt_engine")


class HandoffError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_design(path):
    with open(path, errors="replace") as handle:
        for _, line in zip(range(40), handle):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
    return None


def verdict(signoff):
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report):
        return "none, the folder has no report.json"
    try:
        return json.load(open(report)).get("verdict") or "none in report.json"
    except (OSError, ValueError) as error:
        return f"unreadable report.json ({error})"


def deliveries(args):
    """Delivered name, content and source of every file of the level."""
    level = args.level
    views = args.views
    files = [
        (f"{level}.gds", "layout, GDS", args.gds),
        (f"{level}.lef", "abstract, LEF", os.path.join(views, f"{level}.lef")),
        (f"{level}.pins", "pin order: edge, position along it (um), pin, direction, layer", os.path.join(views, f"{level}.pins")),
        (f"{level}.v", "final netlist of the routed layout", args.netlist),
    ]
    for corner, view in CORNERS:
        files.append((f"{level}_{corner}.lib", f"timing view at {corner} (library {level}_{view})",
                      os.path.join(args.libs, f"{level}_{view}.lib")))
    for corner, _ in CORNERS:
        files.append((f"{level}_{corner}.spef", f"parasitics at {corner}, extracted by sign-off",
                      os.path.join(args.signoff, "parasitics", f"{corner}.spef")))
    for mode in MODES:
        files.append((f"{level}.{mode}.sdc", f"constraints of mode {mode}, standalone",
                      os.path.join(views, f"{level}.{mode}.sdc")))
    return files


def check_sources(args, files):
    missing = [source for _, _, source in files if not os.path.isfile(source)]
    spefs = [source for name, _, source in files if name.endswith(".spef")]
    absent = [path for path in spefs if path in missing]
    if absent:
        raise HandoffError(
            f"{args.level}, revision {args.revision}: the sign-off parasitics are missing: {' '.join(absent)}. "
            f"They come from a whole sign-off run with its output in {args.signoff} (make signoff, or make "
            f"signoff-eco for the late-change revisions). Nothing was delivered.")
    if missing:
        raise HandoffError(f"{args.level}, revision {args.revision}: missing views {' '.join(missing)}. Nothing was delivered.")
    for path in spefs:
        design = spef_design(path)
        if design != args.level:
            raise HandoffError(f"{path} is the parasitics of {design or 'no named design'}, not of {args.level}")


def stage(args, files):
    revision = os.path.join(args.out, args.revision)
    staging = os.path.join(revision, f".{args.level}.partial")
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for name, _, source in files:
        shutil.copyfile(source, os.path.join(staging, name))

    # The delivered copies are checked, not the views they came from
    sdcs = [os.path.join(staging, name) for name, _, _ in files if name.endswith(".sdc")]
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_sdc_standalone.py")
    result = subprocess.run([sys.executable, check, *sdcs], capture_output=True, text=True)
    print((result.stdout + result.stderr).replace(staging, os.path.join(revision, args.level)), end="")
    if result.returncode != 0:
        shutil.rmtree(staging)
        raise HandoffError(f"{args.level}, revision {args.revision}: the constraints do not stand alone. Nothing was delivered.")

    target = os.path.join(revision, args.level)
    shutil.rmtree(target, ignore_errors=True)
    os.rename(staging, target)
    return target


def section(args, files, target, commit, changed):
    lines = [
        f"[{args.level}]",
        f"commit      {commit}{' (with uncommitted changes to tracked files)' if changed else ''}",
        f"layout      {args.layout}",
        f"parasitics  {args.signoff}/parasitics, sign-off verdict {verdict(args.signoff)}",
        f"liberty     {args.libs}, written from those parasitics",
    ]
    if args.note:
        lines.append(f"note        {args.note}")
    lines.append("")
    width = max(len(name) for name, _, _ in files)
    for name, content, source in files:
        lines.append(f"{name:<{width}}  {content}")
        lines.append(f"{'':<{width}}  from {source}, sha256 {sha256(os.path.join(target, name))}")
    return lines


def write_manifest(args, lines):
    path = os.path.join(args.out, args.revision, "MANIFEST.txt")
    sections = {}
    if os.path.isfile(path):
        current = None
        for line in open(path).read().splitlines():
            match = re.match(r"^\[(\w+)\]$", line)
            if match:
                current = match.group(1)
                sections[current] = []
            if current:
                sections[current].append(line)
    sections[args.level] = lines
    for level in sections:
        while sections[level] and not sections[level][-1].strip():
            sections[level].pop()

    header = [
        f"Hand-off views of the plane-wave translation engine, revision {args.revision}",
        "",
        "Each level's block is written by its hand-off target at make time, with the commit checked out then.",
        "Corners: SS is the slow corner (SS libraries), TT the typical and FF the fast; one set of RC rules serves them all.",
        "The SPEF files are the sign-off's extraction of each corner, copied from the folder named below.",
        "The Liberty views were written by the layout tool, one corner a session, from that same extraction of",
        "their corner (the SPEF beside them). The layout tool's own extraction is not delivered.",
        "The SDC files were written by the layout tool from the committed constraints, with every port budget",
        "resolved to a number. Each delivered copy passed scripts/check_sdc_standalone.py.",
        "",
    ]
    body = []
    for level in LEVELS + tuple(sorted(set(sections) - set(LEVELS))):
        if level in sections:
            body += sections[level] + [""]
    with open(path, "w") as out:
        out.write("\n".join(header + body).rstrip("\n") + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="build folder of the routed layout, for the manifest")
    parser.add_argument("--views", required=True, help="folder of the abstract, pin order and SDC")
    parser.add_argument("--libs", required=True, help="folder of the Liberty views from the sign-off's extraction")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with parasitics/CORNER.spef")
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = deliveries(args)
    check_sources(args, files)
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    target = stage(args, files)
    manifest = write_manifest(args, section(args, files, target, commit, changed))
    print(f"hand-off of {args.level}, revision {args.revision}: {len(files)} files in {target}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HandoffError, OSError) as error:
        print(f"FAIL handoff: {error}")
        sys.exit(1)
