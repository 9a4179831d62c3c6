#!/usr/bin/env python3
"""Count the violations of a detailed route's DRC report by type, layer, zone and net.

Usage: drc_zones.py REPORT [--zones FILE] [--bin UM] [--top N]

REPORT is the report that OpenROAD's detailed router writes with -output_drc: for each violation a
'violation type:' line, a 'srcs:' line and a 'bbox = (x0, y0) - (x1, y1) on Layer L' line. FILE names
one zone a line, 'name x0 y0 x1 y1' in um; a violation counts in the first zone that holds its box's
centre, or in 'elsewhere'. Violations are also counted in square bins of UM um, and the N fullest bins and
the N nets found most often are printed. A line that fits none of the three forms stops the count with an
error, so a report in another format is never read as clean.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r'^violation type:\s*(.+?)\s*$')
SRCS = re.compile(r'^\s*srcs:\s*(.*?)\s*$')
BBOX = re.compile(r'^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s+(\S+)\s*$')


def read_report(path):
    violations = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                if current is not None and 'box' not in current:
                    sys.exit(f'{path}:{number}: violation without a bbox line before it')
                current = {'type': match.group(1), 'srcs': []}
                violations.append(current)
                continue
            if current is None:
                sys.exit(f'{path}:{number}: line before the first violation: {line.rstrip()}')
            match = SRCS.match(line)
            if match:
                current['srcs'] = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match:
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                current['box'] = (x0, y0, x1, y1)
                current['layer'] = match.group(5)
                continue
            sys.exit(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if current is not None and 'box' not in current:
        sys.exit(f'{path}: last violation has no bbox line')
    return violations


def read_zones(path):
    zones = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split('#')[0].split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f'{path}:{number}: a zone is "name x0 y0 x1 y1": {line.rstrip()}')
            zones.append((fields[0], *(float(v) for v in fields[1:])))
    return zones


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report')
    parser.add_argument('--zones')
    parser.add_argument('--bin', type=float, default=20.0)
    parser.add_argument('--top', type=int, default=15)
    args = parser.parse_args()

    violations = read_report(args.report)
    zones = read_zones(args.zones) if args.zones else []
    print(f'{len(violations)} violations in {args.report}')

    def table(title, counter, limit=None):
        print(f'\n{title}')
        for key, count in counter.most_common(limit):
            print(f'  {count:8d}  {key}')

    table('by type', collections.Counter(v['type'] for v in violations))
    table('by layer', collections.Counter(v['layer'] for v in violations))
    by_zone = collections.Counter()
    by_zone_layer = collections.Counter()
    bins = collections.Counter()
    nets = collections.Counter()
    for v in violations:
        x0, y0, x1, y1 = v['box']
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        zone = next((z[0] for z in zones if z[1] <= x <= z[3] and z[2] <= y <= z[4]), 'elsewhere')
        by_zone[zone] += 1
        by_zone_layer[f'{zone} {v["layer"]}'] += 1
        bins[(int(x // args.bin), int(y // args.bin))] += 1
        for src in v['srcs']:
            if src.startswith('net:'):
                nets[src[4:]] += 1
    if zones:
        table('by zone', by_zone)
        table('by zone and layer', by_zone_layer, args.top * 2)
    print(f'\nfullest {args.bin:g} um bins (lower left corner in um)')
    for (bx, by), count in bins.most_common(args.top):
        print(f'  {count:8d}  ({bx * args.bin:g}, {by * args.bin:g})')
    table('nets found most often', nets, args.top)


if __name__ == '__main__':
    main()
