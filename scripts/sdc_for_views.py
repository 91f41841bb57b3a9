#!/usr/bin/env python3
"""Write one mode's constraints as a single file without the board's driving cells.

The timing model of the block must not carry the board driver into its arcs,
so the views are written from a copy of the constraints without
set_driving_cell. Sourced files of the constraints folder are inlined.
"""
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r'^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$')


def inline(path, out):
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            inline(path.parent / match.group(1), out)
        elif line.lstrip().startswith('set_driving_cell'):
            out.append('# ' + line.strip() + '  (left out of the views)')
        else:
            out.append(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdc', type=pathlib.Path)
    parser.add_argument('out', type=pathlib.Path)
    args = parser.parse_args()
    lines = []
    inline(args.sdc, lines)
    dropped = sum(1 for line in lines if line.endswith('(left out of the views)'))
    if dropped == 0:
        sys.exit('sdc_for_views: no set_driving_cell found in %s' % args.sdc)
    args.out.write_text('\n'.join(lines) + '\n')
    print('SDC for views: %s, %d driving-cell lines left out' % (args.out, dropped))


if __name__ == '__main__':
    main()
