#!/usr/bin/env python3
"""Simulation copy of a source tree whose request synchronizer and core_in_reset see the link's reset 40 ps late."""

import argparse
import re
import shutil
import sys
from pathlib import Path

NODE = Path("rtl/sce_ring_node.sv")
DELAY_PS = 40
NAME = re.compile(r"[A-Za-z_]\w*")


def fail(message):
    sys.exit(f"split_model: {message}")


# Comments blanked out, so that positions still match the text
def mask_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def closing(masked, opening, what):
    depth = 0
    for index in range(opening, len(masked)):
        if masked[index] == "(":
            depth += 1
        elif masked[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"{NODE}: no closing parenthesis for {what}")


def block_end(masked, begin):
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", masked[begin:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return begin + word.end()
    fail(f"{NODE}: an always_ff block has no end")


def only(matches, what):
    if len(matches) != 1:
        fail(f"{NODE}: {what}: {len(matches)} found, not exactly one")
    return matches[0]


# The .rst connection of u_request_sync: (start, end) of its expression
def request_sync_reset(masked):
    instance = only(list(re.finditer(r"\bu_request_sync\s*\(", masked)), "instances u_request_sync")
    ports_end = closing(masked, instance.end() - 1, "u_request_sync")
    ports = masked[instance.end():ports_end]
    port = only(list(re.finditer(r"\.rst\s*\(", ports)), ".rst connections of u_request_sync")
    opening = instance.end() + port.end() - 1
    return instance.start(), opening + 1, closing(masked, opening, ".rst of u_request_sync")


# The first if of the always_ff block that assigns core_in_reset
def core_in_reset_condition(masked):
    blocks = []
    for block in re.finditer(r"\balways_ff\b[^;]*?\bbegin\b", masked):
        body = masked[block.start():block_end(masked, block.end() - len("begin"))]
        if re.search(r"\bcore_in_reset\s*<=", body):
            blocks.append((block.start(), body))
    start, body = only(blocks, "always_ff blocks that assign core_in_reset")
    condition = re.search(r"\bif\s*\(", body)
    if not condition:
        fail(f"{NODE}: the always_ff block of core_in_reset has no if")
    opening = start + condition.end() - 1
    return opening + 1, closing(masked, opening, "the reset condition of core_in_reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="source root with rtl/ and tb/")
    parser.add_argument("output", type=Path, help="folder for the copy, which must not exist")
    args = parser.parse_args()

    for folder in ("rtl", "tb"):
        if not (args.source / folder).is_dir():
            fail(f"{args.source} has no {folder}/")
    if not (args.source / NODE).is_file():
        fail(f"{args.source} has no {NODE}")
    if args.output.exists():
        fail(f"{args.output} already exists")

    text = (args.source / NODE).read_text()
    masked = mask_comments(text)
    instance_start, sync_start, sync_end = request_sync_reset(masked)
    condition_start, condition_end = core_in_reset_condition(masked)

    # Both places take a plain signal, which gets a late copy of its own
    edits = [(sync_start, sync_end), (condition_start, condition_end)]
    signals = []
    for start, end in edits:
        signal = text[start:end].strip()
        if not NAME.fullmatch(signal):
            fail(f"{NODE}: the reset at offset {start} is '{signal}', not a plain signal")
        if re.search(rf"\b{signal}_late\b", masked):
            fail(f"{NODE}: {signal}_late is already declared")
        signals.append(signal)

    declarations = f"  // Simulation only: the request synchronizer and core_in_reset see the reset {DELAY_PS} ps late\n"
    for signal in dict.fromkeys(signals):
        declarations += f"  logic {signal}_late;\n  assign #{DELAY_PS / 1000:.3f} {signal}_late = {signal};\n"
    declarations += "\n"
    # The copies go in ahead of the line that opens u_request_sync
    line_start = text.rfind("\n", 0, instance_start) + 1
    if not re.fullmatch(r"\s*\w+\s+", masked[line_start:instance_start]):
        fail(f"{NODE}: u_request_sync does not open its own line with its module name")

    pieces = sorted([(start, end, f"{signal}_late") for (start, end), signal in zip(edits, signals)]
                    + [(line_start, line_start, declarations)], reverse=True)
    for start, end, replacement in pieces:
        text = text[:start] + replacement + text[end:]

    shutil.copytree(args.source, args.output, symlinks=True)
    (args.output / NODE).write_text(text)
    print(f"{args.output}: u_request_sync .rst and core_in_reset take "
          f"{' and '.join(dict.fromkeys(signals))} {DELAY_PS} ps late")


if __name__ == "__main__":
    main()
