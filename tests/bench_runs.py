#!/usr/bin/env python3
"""Runs of the engine testbench in the simulator, for a design description and for mutants of its RTL."""

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys

TIME_LIMIT_S = 600


def load(path):
    with open(path) as handle:
        return json.load(handle)


def run_name(plusargs):
    """As the sign-off names a run: its plusargs, a folder by its last part."""
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words.append(f"{key}={os.path.basename(value)}" if "/" in value else f"{key}={value}" if value else key)
    return ",".join(words)


def selected_runs(design, prefixes, extra):
    """The runs whose plusargs start with each prefix in turn, each once, with the extra plusargs."""
    runs = design["bench"]["plusargs"]
    chosen = []
    for prefix in prefixes or [""]:
        matches = [line for line in runs if line.startswith(prefix)]
        if not matches:
            sys.exit(f"FAIL no bench run of {design['top']} starts with {prefix!r}")
        chosen.extend(line for line in matches if line not in chosen)
    return [" ".join(filter(None, [line, extra])) for line in chosen]


def write_file_list(path, rtl, models, bench):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        for name in rtl + models + bench:
            if not os.path.exists(name):
                sys.exit(f"FAIL missing file {name}")
            handle.write(name + "\n")


def simulate(file_list, top, plusargs, period_ns, log):
    """One run; returns (passed, first failure line).

    As in the sign-off's bench check, a run passes when the simulator ends without an error and the
    log's last line is BENCH PASS.
    """
    command = shlex.split(os.environ.get("CHECK_SIM", ""))
    if not command:
        sys.exit("FAIL CHECK_SIM is not set, so there is no simulator to run")
    command += [file_list, top] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT_S)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\nno end after {TIME_LIMIT_S} s\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + text)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if status == 0 and lines and lines[-1] == "BENCH PASS" and not failures:
        return True, ""
    # the bench's first failure, else the simulator's first error, else the last line
    errors = [line for line in lines if "rror" in line or "ssert" in line]
    if failures or errors:
        return False, (failures or errors)[0]
    return False, lines[-1] if lines else f"exit {status}, no output"


class Bench:
    """The bench of a design description on some RTL."""

    def __init__(self, design, rtl, models, out):
        self.design = design
        self.rtl = rtl
        self.models = models
        self.out = out
        self.file_list = os.path.join(out, "files.f")
        write_file_list(self.file_list, rtl, models, design["bench"]["files"])
        self.period_ns = design["clocks"][0]["period_ns"]

    def run(self, plusargs):
        log = os.path.join(self.out, run_name(plusargs) + ".log")
        passed, message = simulate(self.file_list, self.design["bench"]["top"], plusargs, self.period_ns, log)
        return plusargs, passed, message, log


def run_all(bench, runs, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(bench.run, runs))


def check_runs(bench, runs, jobs):
    results = run_all(bench, runs, jobs)
    for plusargs, passed, message, log in results:
        print(f"{'PASS' if passed else 'FAIL'} {plusargs}" + ("" if passed else f": {message} ({log})"))
    return all(passed for _, passed, _, _ in results)


def check_expected(bench, runs, jobs, expected):
    results = run_all(bench, runs, jobs)
    logs = {}
    for plusargs, passed, message, log in results:
        print(f"{'passes' if passed else 'fails'}: {plusargs}" + ("" if passed else f": {message}"))
        with open(log) as handle:
            logs[plusargs] = handle.read()
    missing = [text for text in expected if not any(text in log for log in logs.values())]
    for text in expected:
        where = [plusargs for plusargs, log in logs.items() if text in log]
        print(f"{'seen' if where else 'MISSING'}: {text}" + (f" ({where[0]})" if where else ""))
    if all(passed for _, passed, _, _ in results):
        print("FAIL every run passed")
        return False
    if missing:
        print(f"FAIL {len(missing)} expected messages missing")
        return False
    return True


def mutant_rtl(name, patch, source, out, rtl):
    """A copy of the revision's rtl/ with one mutant patch; returns the RTL list pointed at it."""
    where = os.path.join(out, name)
    if os.path.isdir(where):
        shutil.rmtree(where)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(where, "rtl"))
    with open(patch) as handle:
        applied = subprocess.run(["patch", "-p1", "-s", "-d", where], stdin=handle, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0:
        sys.exit(f"FAIL mutant {patch} does not apply: {applied.stdout.strip()}")
    prefix = os.path.join(source, "rtl") + "/"
    return [os.path.join(where, "rtl", path[len(prefix):]) if path.startswith(prefix) else path for path in rtl]


def check_mutants(design, rtl, models, runs, out, source, patches, jobs):
    control = Bench(design, rtl, models, os.path.join(out, "control"))
    if not check_runs(control, runs, jobs):
        print("FAIL the bench fails without a mutant")
        return False

    def try_mutant(patch):
        name = os.path.splitext(os.path.basename(patch))[0]
        bench = Bench(design, mutant_rtl(name, patch, source, out, rtl), models, os.path.join(out, name))
        for plusargs in runs:
            _, passed, message, log = bench.run(plusargs)
            if not passed:
                return name, plusargs, message
        return name, None, ""

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(try_mutant, patches))
    survivors = [name for name, caught_by, _ in verdicts if caught_by is None]
    for name, caught_by, message in verdicts:
        if caught_by is None:
            print(f"SURVIVED {name}")
        else:
            print(f"caught {name}: {run_name(caught_by)}: {message}")
    print(f"{len(verdicts) - len(survivors)} of {len(verdicts)} mutants caught")
    return not survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design description whose bench runs")
    parser.add_argument("--rtl", help="design description that gives the RTL, if another")
    parser.add_argument("--models", default="", help="simulation models of the memories and kit cells")
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs by the start of their plusargs")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--expect", nargs="+", default=[], help="messages that failing runs must print")
    parser.add_argument("--mutants", nargs="+", default=[], help="patches of the RTL, each a mutant")
    parser.add_argument("--source", help="the folder that holds the RTL that --mutants patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = load(args.design)
    rtl = load(args.rtl)["files"] if args.rtl else design["files"]
    models = args.models.split()
    runs = selected_runs(design, args.runs, args.plusargs)
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    if args.mutants:
        if not args.source:
            sys.exit("FAIL --mutants needs --source")
        good = check_mutants(design, rtl, models, runs, args.out, args.source, args.mutants, args.jobs)
    elif args.expect:
        good = check_expected(Bench(design, rtl, models, args.out), runs, args.jobs, args.expect)
    else:
        good = check_runs(Bench(design, rtl, models, args.out), runs, args.jobs)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
