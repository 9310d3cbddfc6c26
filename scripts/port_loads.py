#!/usr/bin/env python3
"""Port load table"""

import argparse
import re
import sys
from collections import OrderedDict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')
COMMENT = re.compile(r'/\*.*?\*/', re.S)
LOAD = 'total_output_net_capacitance'


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def fail(message):
    print(f'port loads: {message}', file=sys.stderr)
    sys.exit(1)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    with open(path) as handle:
        text = COMMENT.sub(' ', handle.read())
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        if word == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[word] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1
        elif following == '(':
            end = tokens.index(')', position)
            args = [unquote(token) for token in tokens[position + 2:end] if token != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[word] = args
                position = end + 1
        else:
            fail(f'{path}: cannot read the statement at "{word} {following}"')
    if len(stack) != 1:
        fail(f'{path}: unbalanced braces')
    return root


def numbers(text):
    return [float(value) for value in text.replace(' ', '').split(',') if value]


def pins_of(group):
    for child in group.children:
        if child.kind == 'pin':
            yield child
        elif child.kind == 'bus':
            yield from pins_of(child)


def capacitance(pin):
    values = []
    for key in ('capacitance', 'rise_capacitance', 'fall_capacitance'):
        if key in pin.attributes:
            values.append(float(pin.attributes[key]))
    for key in ('rise_capacitance_range', 'fall_capacitance_range'):
        if key in pin.attributes:
            values.extend(float(value) for value in pin.attributes[key])
    return max(values) if values else None


# Delay per fF between the two largest loads of a table, at the smallest input slew
def slope(table, templates):
    template = templates.get(table.args[0] if table.args else 'scalar', {})
    axes = {}
    for number in ('1', '2'):
        variable = template.get(f'variable_{number}')
        index = table.attributes.get(f'index_{number}', template.get(f'index_{number}'))
        if variable:
            axes[variable] = (number, numbers(index[0]))
    if LOAD not in axes:
        return None
    rows = [numbers(row) for row in table.attributes['values']]
    number, loads = axes[LOAD]
    if len(loads) < 2:
        return None
    delays = [row[0] for row in rows] if number == '1' and len(axes) == 2 else rows[0]
    return (delays[-1] - delays[-2]) / (loads[-1] - loads[-2])


def drive(pin, templates):
    slopes = []
    for timing in pin.find('timing'):
        # The model keeps its early times in the groups with an sdf_cond, so only the late ones are read.
        if 'sdf_cond' in timing.attributes:
            continue
        for table in timing.children:
            if table.kind in ('cell_rise', 'cell_fall'):
                value = slope(table, templates)
                if value is None:
                    fail(f'{pin.args[0]}: no load axis in {table.kind}({table.args[0]})')
                slopes.append(value)
    return max(slopes) if slopes else None


def port_list(values):
    stems = OrderedDict()
    for name, value in values.items():
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        stems.setdefault(stem, []).append((bit, value))
    words = []
    for stem, bits in sorted(stems.items()):
        numbers = [bit for bit, _ in bits if bit is not None]
        largest = max(value for _, value in bits)
        if not numbers:
            label = stem
        elif len(numbers) == 1:
            label = f'{stem}[{numbers[0]}]'
        elif sorted(numbers) == list(range(min(numbers), max(numbers) + 1)):
            label = f'{stem}[{max(numbers)}:{min(numbers)}]'
        else:
            label = f'{stem} ({len(numbers)} bits)'
        words.append(f'``{label}`` {largest:.2f}')
    return ', '.join(words)


def cell_counts(cells):
    counts = OrderedDict()
    for names in cells:
        for name in names or ['none']:
            counts[name] = counts.get(name, 0) + 1
    return ', '.join(f'``{name}`` ({count})' for name, count in sorted(counts.items()))


def table(caption, header, rows):
    lines = [f'.. list-table:: {caption}', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True, help='SS timing model of the block')
    parser.add_argument('--ports', required=True, help='ports by group with their cells, from flow/port_loads.tcl')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    # Read the model
    print(f'port loads: reading {args.lib}')
    library = parse_liberty(args.lib).children
    if len(library) != 1 or library[0].kind != 'library':
        fail(f'{args.lib} holds no library')
    library = library[0]
    templates = {group.args[0]: group.attributes for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        fail(f'{args.lib} holds {len(cells)} cells, expected the block alone')
    pins = {pin.args[0]: pin for pin in pins_of(cells[0])}

    # Read the groups
    groups = OrderedDict()
    with open(args.ports) as handle:
        rows = handle.read().splitlines()
    for number, line in enumerate(rows, 1):
        fields = line.split('\t')
        if len(fields) != 4:
            fail(f'{args.ports}:{number}: expected 4 fields, found {len(fields)}')
        interface, direction, name, masters = fields
        groups.setdefault((interface, direction), []).append((name, masters.split(',') if masters else []))
    listed = {name for members in groups.values() for name, _ in members}
    if listed != set(pins):
        missing = sorted(set(pins) - listed)[:3] + sorted(listed - set(pins))[:3]
        fail(f'the groups and the model disagree on {len(listed ^ set(pins))} ports, such as {", ".join(missing)}')

    # Find the largest load of each input group and the weakest drive of each output group
    inputs = []
    outputs = []
    for (interface, direction), members in groups.items():
        if direction == 'input':
            loads = []
            for name, masters in members:
                value = capacitance(pins[name])
                if value is None:
                    fail(f'{name}: no capacitance in the model')
                loads.append((value, name, masters))
            value, name, masters = max(loads)
            by_port = OrderedDict((port, load) for load, port, _ in loads)
            driven = ', '.join(f'``{master}``' for master in masters) or 'none'
            inputs.append([f'``{interface}``', port_list(by_port), f'{value:.2f}', f'``{name}``', driven])
        else:
            drives = []
            tied = []
            for name, masters in members:
                value = drive(pins[name], templates)
                if value is not None:
                    drives.append((value, name))
                elif pins[name].attributes.get('same_signal') in ('0', '1'):
                    tied.append(name)
                else:
                    fail(f'{name}: no delay table in the model')
            if not drives:
                fail(f'{interface} {direction}: no output of the group has a delay table')
            value, name = max(drives)
            ports = port_list(OrderedDict((port, figure) for figure, port in drives))
            if tied:
                ports += ', ' + ', '.join(f'``{port}``' for port in sorted(tied)) + ' constant, without a table'
            outputs.append([f'``{interface}``', ports, f'{value:.2f}', f'``{name}``',
                            cell_counts([masters for _, masters in members])])
        print(f'port loads: {interface} {direction}, {len(members)} ports, worst at {name}, {value:.2f}')

    # Write the include
    lines = ['.. Generated by scripts/port_loads.py (make port-loads, held to a fresh table by make release-figures)',
             '   from the SS timing model and the final netlist.', '']
    lines += ['Capacitance is the larger of the rise and fall capacitance of a pin in the SS timing model. Drive is',
              'the delay that each femtofarad of load adds at an output, from the late delay tables of the model',
              'between their two largest loads at the smallest clock slew, the worse of rise and fall. The cells',
              'at the ports come from the final netlist. Interfaces are named as the port budgets name them, and',
              'each port or bus of an interface is listed with its own largest value.', '']
    lines += table('Largest input load by interface (SS model)',
                   ['interface', 'ports (fF)', 'largest (fF)', 'pin', 'cells the pin drives'], inputs)
    lines += table('Weakest output drive by interface (SS model)',
                   ['interface', 'ports (ps/fF)', 'weakest (ps/fF)', 'pin', 'driving cells of the interface'], outputs)
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines).rstrip('\n') + '\n')
    print(f'port loads: wrote {len(inputs)} input and {len(outputs)} output interfaces to {args.output}')


if __name__ == '__main__':
    main()
