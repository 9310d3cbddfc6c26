#!/usr/bin/env python3
"""Raise the input setup and hold arcs of a written timing model to the block's own timing.

The timing model writer leaves out some paths that the block's timing analysis reports, so an input can
show up to a few ps less setup or hold constraint in the model than in the block. flow/model_margins.tcl
measures, in the block's own session, the largest constraint of each input, clock edge, check and input
edge with zero slew at the port and at the clock. That is the first entry of each of the model's tables.
Where the block's figure is the larger one, every entry of that table is raised by the difference, so
that the model is never more optimistic than the block. No table is lowered.

The script fails on a margins row that the model has no table for, on a model table that no row
measures, and on anything in either file that it can't read.
"""

import argparse
import math
import re
import sys

CHECKS = {'setup_rising': ('setup', 'rise'), 'setup_falling': ('setup', 'fall'),
          'hold_rising': ('hold', 'rise'), 'hold_falling': ('hold', 'fall')}
TABLES = {'rise_constraint': 'rise', 'fall_constraint': 'fall'}
FIELDS = ['port', 'clock', 'clock_edge', 'check', 'port_edge', 'margin', 'endpoint']


class ModelError(Exception):
    pass


def read_margins(path):
    """Read the block's margins: {(port, clock, clock_edge, check, port_edge): (margin, endpoint)}."""
    margins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if len(fields) != len(FIELDS):
                raise ModelError(f'{path}:{number}: expected {len(FIELDS)} fields, found {len(fields)}')
            port, clock, clock_edge, check, port_edge, margin, endpoint = fields
            if clock_edge not in ('rise', 'fall') or port_edge not in ('rise', 'fall'):
                raise ModelError(f'{path}:{number}: edge is not rise or fall')
            if check not in ('setup', 'hold'):
                raise ModelError(f'{path}:{number}: check {check!r} is not setup or hold')
            try:
                value = float(margin)
            except ValueError:
                raise ModelError(f'{path}:{number}: margin {margin!r} is not a number') from None
            if not math.isfinite(value):
                raise ModelError(f'{path}:{number}: margin {margin!r} is not finite')
            key = (port, clock, clock_edge, check, port_edge)
            if key in margins:
                raise ModelError(f'{path}:{number}: second row for {" ".join(key)}')
            margins[key] = (value, endpoint)
    if not margins:
        raise ModelError(f'{path}: no margins')
    return margins


def read_templates(lines):
    """Map each constraint template's name to its two indices, which must both start at zero slew."""
    templates = {}
    name = None
    for line in lines:
        match = re.match(r'\s*lu_table_template\((\w+)\)\s*\{', line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r'\s*(variable_[12])\s*:\s*(\w+)\s*;', line)
        if match:
            templates[name][match.group(1)] = match.group(2)
            continue
        match = re.match(r'\s*(index_[12])\s*\("([^"]*)"\)\s*;', line)
        if match:
            templates[name][match.group(1)] = [float(value) for value in match.group(2).split(',')]
            continue
        if re.match(r'\s*\}', line):
            name = None
    return templates


def number_text(value):
    text = f'{value:.2f}'.rstrip('0').rstrip('.')
    return '0' if text in ('', '-0') else text


def correct(lib_path, margins_path, out_path, limit_report):
    margins = read_margins(margins_path)
    with open(lib_path) as handle:
        lines = handle.read().split('\n')
    templates = read_templates(lines)
    if not templates:
        raise ModelError(f'{lib_path}: no table templates')

    found = set()
    raised = []
    pessimistic = 0
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif pin is not None and re.match(r'\s*timing\(\)\s*\{', line):
            timing = {'depth': depth}
        elif timing is not None:
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                timing['clock'] = match.group(1)
            match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
            if match:
                timing['type'] = match.group(1)
            match = re.match(r'\s*(rise_constraint|fall_constraint)\((\w+)\)\s*\{', line)
            if match and timing.get('type') in CHECKS:
                table, template_name = match.groups()
                if 'clock' not in timing:
                    raise ModelError(f'{lib_path}:{index + 1}: constraint table before its related_pin')
                check, clock_edge = CHECKS[timing['type']]
                key = (pin, timing['clock'], clock_edge, check, TABLES[table])
                if key not in margins:
                    raise ModelError(f'{lib_path}:{index + 1}: no block margin for {" ".join(key)}')
                if key in found:
                    raise ModelError(f'{lib_path}:{index + 1}: second model table for {" ".join(key)}')
                template = templates.get(template_name)
                if template is None:
                    raise ModelError(f'{lib_path}:{index + 1}: unknown template {template_name}')
                if (template.get('variable_1'), template.get('variable_2')) != \
                        ('related_pin_transition', 'constrained_pin_transition'):
                    raise ModelError(f'{lib_path}: template {template_name} is not indexed by the clock and '
                                     'input slews')
                if template.get('index_1', [None])[0] != 0 or template.get('index_2', [None])[0] != 0:
                    raise ModelError(f'{lib_path}: template {template_name} does not start at zero slew')
                start = index + 1
                end = start
                while end < len(lines) and not re.search(r'\)\s*;\s*$', lines[end]):
                    end += 1
                if end == len(lines):
                    raise ModelError(f'{lib_path}:{start + 1}: values of {" ".join(key)} never end')
                text = ' '.join(lines[start:end + 1])
                match = re.match(r'\s*values\((.*)\)\s*;\s*$', text)
                if not match:
                    raise ModelError(f'{lib_path}:{start + 1}: no values for {" ".join(key)}')
                rows = re.findall(r'"([^"]*)"', match.group(1))
                try:
                    table_values = [[float(value) for value in row.split(',')] for row in rows]
                except ValueError:
                    raise ModelError(f'{lib_path}:{start + 1}: unreadable values for {" ".join(key)}') from None
                if len(table_values) != len(template['index_1']) or \
                        any(len(row) != len(template['index_2']) for row in table_values):
                    raise ModelError(f'{lib_path}:{start + 1}: values of {" ".join(key)} do not fit '
                                     f'template {template_name}')
                found.add(key)
                model = table_values[0][0]
                block, endpoint = margins[key]
                # The model prints two decimals, so a block figure within 0.01 ps of it is the same figure
                if block - model > 0.01:
                    shift = math.ceil((block - model) * 100 - 1e-9) / 100
                    table_values = [[value + shift for value in row] for row in table_values]
                    indent = re.match(r'(\s*)', lines[start]).group(1)
                    # One row a line, as the writer lays them out
                    rows = [f'{indent}"{",".join(number_text(value) for value in row)}",\\' for row in table_values]
                    rows[0] = rows[0].replace(indent, f'{indent}values(', 1)
                    rows[-1] = rows[-1][:-2] + ');'
                    lines[start:end + 1] = rows
                    end = start + len(rows) - 1
                    raised.append((key, model, block, shift, endpoint))
                elif model - block > limit_report:
                    pessimistic += 1
                index = end
        depth += line.count('{') - line.count('}')
        if timing is not None and depth <= timing['depth']:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
        index += 1

    missing = sorted(set(margins) - found)
    if missing:
        raise ModelError(f'{lib_path}: {len(missing)} block margins have no model table, first '
                         f'{" ".join(missing[0])}')
    comment = (f'/* Input setup and hold tables raised to the block\'s own timing by scripts/correct_model.py: '
               f'{len(raised)} of {len(found)} */')
    with open(out_path, 'w') as handle:
        handle.write(comment + '\n' + '\n'.join(lines))
    print(f'correct model: {len(found)} input constraint tables, {len(raised)} raised, '
          f'{pessimistic} more than {limit_report} ps above the block, in {out_path}')
    for key, model, block, shift, endpoint in raised:
        print(f'  raised {" ".join(key)}: model {model:.2f} ps, block {block:.3f} ps at {endpoint}, '
              f'+{shift:.2f} ps')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib', required=True, help='timing model as written')
    parser.add_argument('--margins', required=True, help='block margins from flow/model_margins.tcl')
    parser.add_argument('-o', '--output', required=True, help='corrected timing model')
    parser.add_argument('--report-above', type=float, default=1.0,
                        help='count tables that exceed the block by more than this, in ps')
    args = parser.parse_args()
    try:
        correct(args.lib, args.margins, args.output, args.report_above)
    except (ModelError, OSError) as error:
        print(f'correct model: FAIL {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
