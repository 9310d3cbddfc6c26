#!/usr/bin/env python3
"""Release figures from a sign-off run"""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
from functools import lru_cache

CLOCKS = ('core_clk', 'fabric_clk')
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)')
PIN_LINE = re.compile(r'\s[\^v]\s+(\S+)')
LONGEST_DATA_PATH = 6


def fail(message):
    print(f'release figures: {message}', file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'{path} is missing or empty')
    with open(path) as handle:
        return handle.read()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


# Sign-off's facts of one mode and corner: clock sinks, reference registers and the worst slacks
@lru_cache(maxsize=None)
def read_facts(reports, mode, corner):
    path = os.path.join(reports, 'timing', mode, corner, 'sta.tsv')
    sinks = {}
    references = {}
    worst = {}
    ended = False
    for line in read_text(path).splitlines():
        fields = line.split('\t')
        if fields[0] == 'sink':
            sinks.setdefault(fields[1], []).append(float(fields[3]) * 1000)
        elif fields[0] == 'reference':
            references[fields[1]] = (fields[2], float(fields[3]) * 1000)
        elif fields[0] == 'worst':
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == 'end':
            ended = True
    if not ended:
        fail(f'{path} ends before its last line')
    return path, sinks, references, worst


def clock_rows(reports, corners, figures):
    rows = []
    for clock in CLOCKS:
        for corner in corners:
            path, sinks, references, _ = read_facts(reports, 'func', corner)
            if clock not in sinks or clock not in references:
                fail(f'{path} has no clock arrivals or reference register of {clock}')
            arrivals = sinks[clock]
            mean = sum(arrivals) / len(arrivals)
            key = f'clock_arrival_{clock}_func_{corner}_ns'
            if key not in figures:
                fail(f'the run\'s report.json has no figure {key}')
            if abs(figures[key] * 1000 - mean) > 0.01:
                fail(f'{clock} at {corner}: mean arrival {mean:.3f} ps differs from sign-off\'s {figures[key] * 1000:.3f} ps')
            _, reference_arrival = references[clock]
            rows.append([f'``{clock}``', corner, f'{len(arrivals):,}', f'{mean:.1f}', f'{min(arrivals):.1f}',
                         f'{max(arrivals):.1f}', f'{max(arrivals) - min(arrivals):.1f}', f'{reference_arrival:.1f}'])
            print(f'release figures: {clock} {corner} insertion {mean:.1f} ps over {len(arrivals)} registers, '
                  f'skew {max(arrivals) - min(arrivals):.1f} ps')
    return rows


def scan_enable_rows(paths, corners):
    rows = []
    for corner, path in zip(corners, paths):
        values = {}
        for line in read_text(path).splitlines():
            fields = line.split('\t')
            if len(fields) != 2:
                fail(f'{path}: cannot read "{line}"')
            values[fields[0]] = fields[1]
        for key in ('corner', 'pins', 'latency_ps', 'cells', 'farthest'):
            if key not in values:
                fail(f'{path} has no {key}')
        if values['corner'] != corner:
            fail(f'{path} holds corner {values["corner"]}, expected {corner}')
        rows.append([corner, f'{float(values["latency_ps"]):.1f}', values['cells'], f'{int(values["pins"]):,}',
                     f'``{values["farthest"]}``'])
        print(f'release figures: scan_en {corner} latency {values["latency_ps"]} ps')
    return rows


# Paths of a report, each as its lines, with start, end and slack
def read_paths(path):
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', read_text(path)):
        lines = block.rstrip('\n').split('\n')
        if not lines[0].startswith('Startpoint: '):
            continue
        slacks = [SLACK.match(line) for line in lines]
        slacks = [match for match in slacks if match]
        ends = [line for line in lines if line.startswith('Endpoint: ')]
        if len(slacks) != 1 or len(ends) != 1:
            fail(f'{path}: cannot read the path from {lines[0].split()[1]}')
        paths.append({'lines': lines, 'start': lines[0].split()[1], 'end': ends[0].split()[1],
                      'slack': float(slacks[0].group(1)) * 1000, 'report': path})
    if not paths:
        fail(f'{path} holds no path')
    return paths


def description(line):
    match = PIN_LINE.search(line)
    return match.group(1) if match else ''


# The header, the launch and capture clock arrivals, the ends of the data path and the margins
def excerpt(path):
    lines = path['lines']
    try:
        columns = next(index for index, line in enumerate(lines) if line.startswith('Fanout'))
        arrival = next(index for index, line in enumerate(lines) if line.strip().endswith('data arrival time'))
        required = next(index for index, line in enumerate(lines)
                        if index > arrival and line.strip().endswith('data required time'))
    except StopIteration:
        fail(f'{path["report"]}: the path to {path["end"]} has no arrival or required time')
    start = path['start']
    launch = [index for index in range(columns + 2, arrival)
              if description(lines[index]).startswith(start + '/') or description(lines[index]) == start]
    if not launch:
        fail(f'{path["report"]}: the path to {path["end"]} never names its startpoint {start}')
    first = launch[0]
    kept = list(range(columns + 3))
    if 'input external delay' in lines[first - 1]:
        first -= 1
        kept.append(first - 1)
    kept = [lines[index] for index in sorted(set(index for index in kept if index < first))]
    data = lines[first:arrival]
    if len(data) > LONGEST_DATA_PATH:
        data = data[:3] + [f'{"":>20}... {len(data) - 5} more stages'] + data[-2:]
    kept += data + [lines[arrival], '']
    capture = lines[arrival + 1:required + 1]
    while capture and not capture[0].strip():
        capture.pop(0)
    pins = [index for index, line in enumerate(capture) if description(line)]
    if pins:
        capture = capture[:1] + capture[pins[-1]:]
    kept += capture + [line for line in lines[required + 1:] if SLACK.match(line)]
    return kept


def worst_path(reports, mode, corners, check):
    paths = []
    for corner in corners:
        found = read_paths(os.path.join(reports, 'timing', mode, corner, f'{check}.rpt'))
        facts, _, _, worst = read_facts(reports, mode, corner)
        side = 'max' if check == 'setup' else 'min'
        if side not in worst:
            fail(f'{facts} has no worst {side} slack')
        least = min(found, key=lambda path: path['slack'])
        if abs(least['slack'] - worst[side]) > 0.051:
            fail(f'{mode} {corner} {check}: the report\'s worst slack {least["slack"]:.1f} ps is not sign-off\'s '
                 f'{worst[side]:.1f} ps')
        least['corner'] = corner
        paths.append(least)
    path = min(paths, key=lambda path: path['slack'])
    print(f'release figures: {mode} {check} worst at {path["corner"]}, {path["slack"]:+.1f} ps, '
          f'{path["start"]} to {path["end"]}')
    return path


def table(caption, header, rows):
    lines = [f'.. list-table:: {caption}', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + ['']


def section(title, underline='-'):
    return [title, underline * len(title), '']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reports', required=True, help='report folder of the sign-off run')
    parser.add_argument('--run', required=True, help='name of the sign-off run in the run table')
    parser.add_argument('--def', dest='final_def', required=True, help='final DEF of the layout that was judged')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--scan-enable', nargs='+', required=True, help='scan_en latency of each corner, in order')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    if len(args.scan_enable) != len(args.corners):
        fail(f'{len(args.scan_enable)} scan_en files for {len(args.corners)} corners')

    # Hold the run to the layout of the sessions
    report = json.loads(read_text(os.path.join(args.reports, 'report.json')))
    for key in ('verdict', 'version', 'release', 'figures', 'inputs'):
        if key not in report:
            fail(f'the run\'s report.json has no {key}')
    judged = [value for name, value in report['inputs'].items() if name.endswith('/6_final.def')]
    if len(judged) != 1:
        fail('the run\'s report.json names no final DEF among its inputs')
    layout = digest(args.final_def)
    if judged[0] != layout:
        fail(f'the run judged a final DEF of digest {judged[0][:12]}, not {args.final_def} ({layout[:12]})')
    print(f'release figures: run {args.run}, verdict {report["verdict"]}, layout {layout[:12]}')

    # Read every figure before writing
    clocks = clock_rows(args.reports, args.corners, report['figures'])
    scan_enable = scan_enable_rows(args.scan_enable, args.corners)
    setup = worst_path(args.reports, 'func', ['SS'], 'setup')
    hold = worst_path(args.reports, 'func', ['FF'], 'hold')
    shift_setup = worst_path(args.reports, 'shift', args.corners, 'setup')
    shift_hold = worst_path(args.reports, 'shift', args.corners, 'hold')

    # Write the record
    bars = 'with the release bars' if report['release'] else 'without the release bars'
    lines = [f'.. Generated by scripts/release_figures.py (make release-figures) from the reports of sign-off run '
             f'{args.run}.', '']
    lines += section('Release figures', '=')
    lines += paragraph(f'Sign-off run {args.run} ended {report["verdict"]} {bars} (sign-off {report["version"]}) on '
                       f'the layout whose final DEF has the SHA-256 digest ``{layout[:16]}``. The clock and path '
                       'figures below are read from its own reports. The scan_en latency comes from timing sessions '
                       'of the final database with the parasitics of the same run, one corner at a time.')

    lines += section('Clocks')
    lines += paragraph('Each register\'s arrival is taken midway between its early and late clock arrival, in '
                       'functional mode with the 5% derates and extracted parasitics. The insertion delay is the mean '
                       'of these arrivals over the clock\'s rising-edge registers, without macros and clock gates, as '
                       'the port budgets measure it. The port budgets count from the register nearest that mean, '
                       'whose own arrival is given too. Skew is the latest arrival less the earliest.')
    lines += table(f'Clock arrival at the registers in ps (run {args.run})',
                   ['clock', 'corner', 'registers', 'insertion delay', 'earliest', 'latest', 'skew',
                    'reference register'], clocks)

    lines += section('Scan enable')
    lines += paragraph('Both modes hold ``scan_en`` constant, so sign-off does not time its buffer tree. The '
                       'latency is the late arrival at the farthest SE pin of a scan flop, with the port driven at '
                       '0 ps by the driver of the shift constraints and with their derates.')
    lines += table(f'Latency of the scan_en tree (run {args.run} parasitics)',
                   ['corner', 'latency (ps)', 'cells on the path', 'SE pins reached', 'farthest SE pin'], scan_enable)

    lines += section('Worst paths')
    lines += paragraph('The excerpts are lines of sign-off\'s own timing reports, in ns and fF. Clock tree stages '
                       'and the middle of long data paths are left out.')
    shown = []
    for title, path, check in (('Setup, functional mode, SS', setup, 'setup'),
                               ('Hold, functional mode, FF', hold, 'hold'),
                               ('Setup, shift mode', shift_setup, 'setup'),
                               ('Hold, shift mode', shift_hold, 'hold')):
        lines += section(title, '~')
        sentence = (f'The worst {check} path at {path["corner"]} runs from ``{path["start"]}`` to '
                    f'``{path["end"]}`` with a slack of {path["slack"]:+.1f} ps')
        same = [earlier for earlier in shown if (earlier['start'], earlier['end'], earlier['slack']) ==
                (path['start'], path['end'], path['slack'])]
        if same:
            lines += paragraph(sentence + ', the same path as in functional mode.')
            continue
        lines += paragraph(sentence + '::')
        lines += ['    ' + line if line else '' for line in excerpt(path)] + ['']
        shown.append(path)

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines).rstrip('\n') + '\n')
    print(f'release figures: wrote {args.output}')


if __name__ == '__main__':
    main()
