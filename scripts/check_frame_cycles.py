#!/usr/bin/env python3
"""Cycles of one whole frame in the testbench's full-frame run, against the throughput target."""

import argparse
import os
import re
import subprocess
import sys
import time

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="judge this log of a full-frame run instead of running one")
    parser.add_argument("--limit", type=int, default=11_525_000)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--figures", default="build/checks/frame_cycles.txt")
    parser.add_argument("--sources", default=".", help="folder with the rtl/ and tb/ to run")
    parser.add_argument("--bench-build", default="build/bench")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL frame cycles: {text}")
        return 1

    log = args.log
    seconds = None
    if log is None:
        log = os.path.join(args.bench_build, "logs", "full_frame.log")
        if os.path.exists(log):
            os.remove(log)
        start = time.monotonic()
        environment = dict(os.environ, SOURCE_ROOT=args.sources, BENCH_BUILD=args.bench_build)
        try:
            bench = subprocess.run(["tests/run_bench.sh", "full_frame"], capture_output=True, text=True,
                                   timeout=args.timeout, env=environment)
        except subprocess.TimeoutExpired:
            return fail(f"the full-frame run took more than {args.timeout} s")
        except OSError as error:
            return fail(f"the testbench did not start: {error}")
        seconds = time.monotonic() - start
        print(bench.stdout, end="")
    if not os.path.exists(log):
        return fail(f"{log} does not exist")
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    figure = [int(match.group(1)) for line in lines for match in [re.match(r"FIGURE frame_cycles (\d+)$", line)] if match]
    verdicts = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)

    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"frame_cycles {figure[-1] if figure else 'none'}\n")
        if seconds is not None:
            out.write(f"frame_run_seconds {seconds:.0f}\n")
    took = f", run took {seconds:.0f} s" if seconds is not None else ""
    if not passed:
        reason = next((line for line in lines if "BENCH FAIL" in line), "no BENCH PASS at the end")
        return fail(f"the full-frame run did not pass ({reason.strip()}){took}")
    if len(figure) != 1:
        return fail(f"{len(figure)} frame_cycles figures in {log}, not one{took}")
    summary = f"{figure[0]:,} cycles a frame, limit {args.limit:,}{took}"
    if figure[0] > args.limit:
        return fail(summary)
    print(f"PASS frame cycles: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
