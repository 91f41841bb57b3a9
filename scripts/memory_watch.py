#!/usr/bin/env python3
"""Peak memory of the sign-off runs, sampled from outside while they run.

Every process whose command line, or an ancestor's, holds 'signoff run CONFIG' run
from this folder counts towards that configuration. The watch ends when the file
named by --stop appears.
"""

import argparse
import os
import re
import time
from collections import defaultdict

RUN = re.compile(r"signoff run (\S+\.toml)")


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace")
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), command, resident)
    return table


def configuration(pid, table, root):
    """The configuration of the sign-off run that a process belongs to, if that run
    works in this project; runs of other checkouts on the machine are left out."""
    seen = set()
    while pid in table and pid not in seen:
        seen.add(pid)
        parent, command, _ = table[pid]
        match = RUN.search(command)
        if match:
            try:
                here = os.path.realpath(f"/proc/{pid}/cwd") == root
            except OSError:
                here = False
            return os.path.basename(match.group(1)).removesuffix(".toml") if here else None
        pid = parent
    return None


def used_memory():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":")
            values[name] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"], values["MemTotal"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="table of peaks")
    parser.add_argument("--log", required=True, help="samples")
    parser.add_argument("--stop", required=True, help="file whose appearance ends the watch")
    parser.add_argument("--interval", type=float, default=5.0)
    args = parser.parse_args()

    root = os.path.realpath(os.getcwd())
    peaks = defaultdict(int)
    peak_used = 0
    total = used_memory()[1]
    with open(args.log, "w") as log:
        log.write("seconds used_gb " + "configuration_gb...\n")
        start = time.time()
        while not os.path.exists(args.stop):
            table = processes()
            sums = defaultdict(int)
            for pid, (_, _, resident) in table.items():
                name = configuration(pid, table, root)
                if name:
                    sums[name] += resident
            used, _ = used_memory()
            peak_used = max(peak_used, used)
            for name, value in sums.items():
                peaks[name] = max(peaks[name], value)
            log.write(f"{time.time() - start:.0f} {used / 2**30:.1f} "
                      + " ".join(f"{name}={value / 2**30:.1f}" for name, value in sorted(sums.items())) + "\n")
            log.flush()
            time.sleep(args.interval)
    with open(args.out, "w") as out:
        out.write(f"machine_gb {total / 2**30:.1f}\npeak_used_gb {peak_used / 2**30:.1f}\n")
        for name, value in sorted(peaks.items()):
            out.write(f"peak_{name}_gb {value / 2**30:.1f}\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
