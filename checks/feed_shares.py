#!/usr/bin/env python3
"""Feed-through timing at the abutment, read from the top's timing models.

The integration notes (section "Feed-through at the abutment") give each
neighbour 375 ps of the 938 ps cycle outside the block and the block the
other 563 ps, counted from the mean arrival of the block's clk port
registers, with no derate and no uncertainty. This script reads the func
timing model of one corner and that corner's mean arrival, and reports:

- the west neighbour's share to ftw_data and ftw_valid:
  period - worst setup constraint - mean arrival (at least 375 ps);
- the block's share to ftw_ready, and to fte_data and fte_valid:
  worst clock-to-output at the given load - mean arrival (at most 563 ps);
- the east neighbour's share to fte_ready:
  period - worst setup constraint - mean arrival (at least 375 ps).

It exits 1 if any share misses its budget, or if a pin, an arc or a table
it needs is missing or cannot be read.
"""
import argparse
import json
import re
import sys

PERIOD_PS = 938.0
NEIGHBOUR_PS = 375.0
BLOCK_PS = PERIOD_PS - NEIGHBOUR_PS


def fail(text):
    print(f"feed_shares: FAIL: {text}")
    sys.exit(1)


def blocks(text, keyword):
    """Yield (argument, body) of each 'keyword(arg) { body }' group in text."""
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        pos = match.end()
        while depth and pos < len(text):
            if text[pos] == '{':
                depth += 1
            elif text[pos] == '}':
                depth -= 1
            pos += 1
        if depth:
            fail(f"unbalanced braces after {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():pos - 1]


def numbers(body, name):
    match = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', body)
    if not match:
        return None
    return [float(v) for v in match.group(1).replace('\\', '').split(',') if v.strip()]


def arcs(pin_body, timing_type):
    found = []
    for _, body in blocks(pin_body, 'timing'):
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', body)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
        if kind and kind.group(1) == timing_type and related and related.group(1) == 'clk':
            found.append(body)
    return found


def setup_ps(pin, body):
    values = []
    for arc in arcs(body, 'setup_rising'):
        for table in ('rise_constraint', 'fall_constraint'):
            for _, group in blocks(arc, table):
                values += numbers(group, 'values') or []
    if not values:
        fail(f"{pin}: no setup_rising arc to clk with values")
    return max(values)


def output_ps(pin, body, load_ff):
    values = []
    for arc in arcs(body, 'rising_edge'):
        for table in ('cell_rise', 'cell_fall'):
            for _, group in blocks(arc, table):
                index = numbers(group, 'index_1')
                delays = numbers(group, 'values')
                if not index or not delays or len(index) != len(delays):
                    fail(f"{pin}: {table} is not a one-dimensional table of load")
                if not index[0] <= load_ff <= index[-1]:
                    fail(f"{pin}: load {load_ff} fF outside the table")
                for i in range(len(index) - 1):
                    if index[i] <= load_ff <= index[i + 1]:
                        t = (load_ff - index[i]) / (index[i + 1] - index[i])
                        values.append(delays[i] + t * (delays[i + 1] - delays[i]))
                        break
    if not values:
        fail(f"{pin}: no rising_edge arc from clk with delay tables")
    return max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('liberty', help="the top's func timing model of one corner")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--mean-arrival', type=float,
                        help="mean arrival of the clk port registers at that corner, ps")
    source.add_argument('--signoff-report',
                        help="the top's sign-off report.json, whose clocks check gives the "
                             "mean arrival of the clk port registers in func at --corner")
    parser.add_argument('--load', type=float, default=11.52, help="output load, fF")
    parser.add_argument('--corner', default='')
    args = parser.parse_args()

    try:
        text = open(args.liberty).read()
    except OSError as error:
        fail(str(error))
    pins = dict(blocks(text, 'pin'))

    def group(prefix):
        names = [p for p in pins if p == prefix or p.startswith(prefix + '[')]
        if not names:
            fail(f"no pin {prefix} in {args.liberty}")
        return names

    west_in = group('ftw_data') + group('ftw_valid')
    if len(west_in) != 513:
        fail(f"{len(west_in)} west input pins, 513 expected")
    east_out = group('fte_data') + group('fte_valid')
    if len(east_out) != 513:
        fail(f"{len(east_out)} east output pins, 513 expected")

    mean = args.mean_arrival
    if args.signoff_report:
        name = f"clock_arrival_clk_func_{args.corner.upper()}_ns"
        try:
            report = json.load(open(args.signoff_report))
            mean = 1000.0 * float(report['checks']['clocks']['figures'][name]['value'])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no {name} in {args.signoff_report}: {error!r}")
    print(f"feed_shares: {args.corner} mean clk port-register arrival {mean:.1f} ps")
    rows = []
    worst = max(west_in, key=lambda p: setup_ps(p, pins[p]))
    rows.append(("west neighbour's share to ftw_data, ftw_valid", worst,
                 PERIOD_PS - setup_ps(worst, pins[worst]) - mean, '>=', NEIGHBOUR_PS))
    rows.append(("block's share to ftw_ready", 'ftw_ready',
                 output_ps('ftw_ready', pins[group('ftw_ready')[0]], args.load) - mean,
                 '<=', BLOCK_PS))
    worst = max(east_out, key=lambda p: output_ps(p, pins[p], args.load))
    rows.append(("block's share to fte_data, fte_valid", worst,
                 output_ps(worst, pins[worst], args.load) - mean, '<=', BLOCK_PS))
    rows.append(("east neighbour's share to fte_ready", 'fte_ready',
                 PERIOD_PS - setup_ps('fte_ready', pins[group('fte_ready')[0]]) - mean,
                 '>=', NEIGHBOUR_PS))

    status = 0
    for name, pin, share, sense, budget in rows:
        ok = share >= budget if sense == '>=' else share <= budget
        status |= not ok
        print(f"feed_shares: {args.corner} {name}: {share:.1f} ps ({sense} {budget:.0f}), "
              f"worst pin {pin} {'ok' if ok else 'MISS'}")
    print(f"feed_shares: {args.corner} {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == '__main__':
    sys.exit(main())
