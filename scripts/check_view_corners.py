#!/usr/bin/env python3
"""Check that the fast timing model of the block carries fast delays.

Each corner's model must be written with that corner's libraries alone: with
several corners loaded, the fast model takes the slow clock-to-output, which
hides hold misses at the top. This compares the clock-to-output arcs of the
two models (the first entry of each cell_rise and cell_fall table of a
rising_edge or falling_edge arc) and fails unless

  - both models parse and hold the same output pins and arcs, at least one,
  - every fast arc is faster than the slow one by the ratio given
    (fast / slow at most --ratio; ASAP7's FF cells run about twice as fast as
    its SS cells, so a model at a mixed corner stands near 1).

Anything that cannot be read fails the check.
"""
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|[(){};:,]|\S')


class ParseError(Exception):
    pass


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_group(toks, at):
    """Parse the statements of a group body from toks[at] up to its closing brace.
    Returns (list of statements, index after the closing brace). A statement is
    ('group', name, args, body) or ('attr', name, value)."""
    body = []
    while at < len(toks):
        tok = toks[at]
        if tok == '}':
            return body, at + 1
        if tok == ';':
            at += 1
            continue
        name = tok
        at += 1
        if at >= len(toks):
            raise ParseError(f'file ends after {name}')
        if toks[at] == ':':
            value = []
            at += 1
            while at < len(toks) and toks[at] not in (';', '}'):
                value.append(toks[at])
                at += 1
            body.append(('attr', name, ' '.join(value).strip('"')))
            continue
        if toks[at] != '(':
            raise ParseError(f'unexpected {toks[at]!r} after {name}')
        depth, args = 1, []
        at += 1
        while depth:
            if at >= len(toks):
                raise ParseError(f'unclosed arguments of {name}')
            if toks[at] == '(':
                depth += 1
            elif toks[at] == ')':
                depth -= 1
                if not depth:
                    break
            args.append(toks[at])
            at += 1
        at += 1
        if at < len(toks) and toks[at] == '{':
            inner, at = parse_group(toks, at + 1)
            body.append(('group', name, args, inner))
        else:
            body.append(('attr', name, ' '.join(args)))
    raise ParseError('file ends inside a group')


def first_value(values):
    text = ' '.join(a.strip('"') for a in values.split() if a != ',')
    numbers = re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', text)
    if not numbers:
        raise ParseError(f'no number in values {values!r}')
    return float(numbers[0])


def arcs(path):
    """Clock-to-output arcs of a model: {(cell/pin, related pin, edge, table): delay}."""
    toks = tokens(path.read_text())
    if len(toks) < 3 or toks[0] != 'library':
        raise ParseError(f'{path} is not a Liberty library')
    body, _ = parse_group(toks, toks.index('{') + 1)
    found = {}

    def walk(stmts, pin):
        for stmt in stmts:
            if stmt[0] != 'group':
                continue
            _, name, args, inner = stmt
            label = ' '.join(a.strip('"') for a in args)
            if name in ('cell', 'pin', 'bus', 'bundle'):
                walk(inner, f'{pin}/{label}' if pin else label)
            elif name == 'timing' and '/' in pin:
                attrs = {s[1]: s[2] for s in inner if s[0] == 'attr'}
                edge = attrs.get('timing_type', '')
                if edge not in ('rising_edge', 'falling_edge'):
                    continue
                for table in inner:
                    if table[0] == 'group' and table[1] in ('cell_rise', 'cell_fall'):
                        values = {s[1]: s[2] for s in table[3] if s[0] == 'attr'}.get('values')
                        if values is None:
                            raise ParseError(f'{pin}: {table[1]} has no values')
                        key = (pin, attrs.get('related_pin', ''), edge, table[1])
                        found[key] = first_value(values)

    walk(body, '')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--slow', type=pathlib.Path, required=True, help='model at the slow corner')
    parser.add_argument('--fast', type=pathlib.Path, required=True, help='model at the fast corner')
    parser.add_argument('--ratio', type=float, default=0.9, help='largest fast / slow ratio of an arc')
    args = parser.parse_args()
    try:
        slow, fast = arcs(args.slow), arcs(args.fast)
    except (OSError, ParseError, ValueError) as error:
        print(f'FAIL cannot read the models: {error}')
        return 1
    failures = []
    if not slow:
        failures.append(f'no clock-to-output arc in {args.slow}')
    if set(slow) != set(fast):
        only = sorted(set(slow) ^ set(fast))
        failures.append(f'{len(only)} arcs in one model only, first {only[0]}')
    worst = None
    for key in sorted(set(slow) & set(fast)):
        if slow[key] <= 0:
            failures.append(f'{key}: slow delay {slow[key]} is not positive')
            continue
        ratio = fast[key] / slow[key]
        if worst is None or ratio > worst[0]:
            worst = (ratio, key)
        if ratio > args.ratio:
            failures.append(f'{key[0]} from {key[1]} ({key[3]}): fast {fast[key]:.4g} against slow '
                            f'{slow[key]:.4g}, ratio {ratio:.3f} over {args.ratio}')
    print(f'{len(slow)} clock-to-output arcs in {args.slow.name}, {len(fast)} in {args.fast.name}')
    if worst:
        ratio, key = worst
        print(f'largest fast / slow ratio {ratio:.3f}: {key[0]} from {key[1]} ({key[3]}), '
              f'fast {fast[key]:.4g} against slow {slow[key]:.4g}')
    for failure in failures[:12]:
        print('FAIL', failure)
    if len(failures) > 12:
        print(f'FAIL and {len(failures) - 12} more')
    if failures:
        return 1
    print('PASS the fast model carries fast clock-to-output on every arc')
    return 0


if __name__ == '__main__':
    sys.exit(main())
