#!/usr/bin/env python3
"""Four-state reset simulation: no control output unknown or wrong once a reset has acted."""

import argparse
import json
import os
import re
import subprocess
import sys

import netlist


def run(name, sources, args):
    """Simulates one view; returns its mismatch count, or None with a reason."""
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as files:
        files.write("--timescale 1ns/1ps\n-nospecify\ntb/reset_x_tb.sv\n")
        files.write("\n".join(sources + netlist.SIM_MODELS) + "\n")
    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    try:
        subprocess.run([args.simulator, "reset_x_tb", file_list, log, str(args.threads)], timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"no result within {args.timeout} s"
    except OSError as error:
        return None, f"the simulator did not start: {error}"
    if not os.path.exists(log):
        return None, "the simulator wrote no log"
    with open(log) as handle:
        text = handle.read()
    for line in re.findall(r"^RESET MISMATCH .*$", text, re.M)[:5]:
        print(f"  {name}: {line[len('RESET MISMATCH '):]}")
    verdict = re.search(r"^RESET (PASS|FAIL) (?:(\d+) of )?(\d+) checks$", text, re.M)
    if not verdict:
        return None, f"no verdict in {log}"
    errors = 0 if verdict.group(1) == "PASS" else int(verdict.group(2))
    return (errors, int(verdict.group(3))), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/sce/synth/sce.v")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the RTL files of design.json")
    parser.add_argument("--views", default="rtl,netlist")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--figures", default="build/checks/reset_x.txt")
    parser.add_argument("--simulator", default="tools/fourstate.sh")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL reset X: {text}")
        return 1

    views = args.views.split(",")
    sources = {}
    try:
        if "rtl" in views:
            with open("design.json") as design:
                files = json.load(design)["files"]
            sources["rtl"] = [os.path.join(args.rtl_root, path) for path in files]
            missing = [path for path in sources["rtl"] if not os.path.exists(path)]
            if missing:
                return fail(f"{missing[0]} does not exist")
        if "netlist" in views:
            if not os.path.exists(args.netlist):
                return fail(f"{args.netlist} does not exist")
            sources["netlist"] = [args.netlist, netlist.cell_models("build/checks/cells")]
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        return fail(str(error))

    results = {}
    problems = []
    for name in views:
        result, reason = run(name, sources[name], args)
        if result is None:
            problems.append(f"{name}: {reason}")
            continue
        results[name] = result
        print(f"reset X {name}: {result[0]} of {result[1]} checks failed")

    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as figures:
        for name in views:
            value = results[name][0] if name in results else "none"
            figures.write(f"reset_x_{name}_mismatches {value}\n")
    summary = ", ".join(f"{name} {results[name][0]} of {results[name][1]}" for name in results)
    if problems:
        return fail("; ".join(problems))
    if any(errors for errors, _ in results.values()):
        return fail(f"control outputs unknown or wrong after reset ({summary} checks failed)")
    print(f"PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified"
          f" ({summary} checks failed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
