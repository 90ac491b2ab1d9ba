#!/usr/bin/env python3
import re
import sys

# SENSOR INTERFACE
# The figures of the specification's sensor section, in ns. Outputs are valid from 0.150 to 0.600
# after the clock pin, so the slow view states the late bound, the fast view the early bound and
# the typical view a delay between them.
SETUP = 0.200
HOLD = 0.060
EARLY = 0.150
LATE = 0.600
OUTPUT_DELAY = {'ss': (LATE, LATE), 'tt': (EARLY, LATE), 'ff': (EARLY, EARLY)}
CELL = 'tv_sensor'
CLOCK = 'clk'
INPUTS = ['enable', 'select[0]', 'select[1]', 'select[2]', 'start']
OUTPUTS = [f'code[{bit}]' for bit in range(10)] + ['done', 'alarm']
TIME_UNITS = {'ps': 1e-3, 'ns': 1.0, 'us': 1e3}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\n', ' ', text)
    position = 0
    # A bus bit or range (select[2:0]) is one word, although it holds a colon
    pattern = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\[]+(?:\[[^\]]*\])*')
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise ValueError(f'unreadable text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        if not match.group().isspace():
            yield match.group()


def parse(text):
    stream = list(tokens(text))
    root = Group('file', [])
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError('file ends inside a statement')
        token = stream[index]
        if expected is not None and token != expected:
            raise ValueError(f'expected {expected!r}, found {token!r} near token {index}')
        index += 1
        return token

    while index < len(stream):
        token = take()
        if token == '}':
            if len(stack) == 1:
                raise ValueError('unbalanced }')
            stack.pop()
            continue
        name = token
        mark = take()
        if mark == ':':
            value = []
            while stream[index] != ';':
                value.append(take())
            take(';')
            stack[-1].attributes.setdefault(name, []).append(' '.join(value).strip('"'))
        elif mark == '(':
            arguments = []
            while stream[index] != ')':
                argument = take()
                if argument != ',':
                    arguments.append(argument.strip('"'))
            take(')')
            if stream[index] == '{':
                take('{')
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                take(';')
                stack[-1].attributes.setdefault(name, []).append(arguments)
        else:
            raise ValueError(f'unexpected {mark!r} after {name!r}')
    if len(stack) != 1:
        raise ValueError('file ends inside a group')
    return root


def single(group, name, where):
    values = group.attributes.get(name, [])
    if len(values) != 1:
        raise ValueError(f'{where}: {len(values)} values of {name}')
    return values[0]


def table_values(table, scale):
    rows = table.attributes.get('values', [])
    if len(rows) != 1:
        raise ValueError(f'{table.kind}: no single values attribute')
    numbers = []
    for row in rows[0]:
        numbers += [float(value) * scale for value in row.split(',') if value.strip()]
    if not numbers:
        raise ValueError(f'{table.kind}: empty table')
    return numbers


def bits_of(name, types, bus_type):
    match = re.fullmatch(r'(\w+)\[(\d+)(?::(\d+))?\]', name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), match.group(3)
        last = first if last is None else int(last)
        return [f'{base}[{bit}]' for bit in range(min(first, last), max(first, last) + 1)]
    if bus_type is not None:
        first, last = types[bus_type]
        return [f'{name}[{bit}]' for bit in range(min(first, last), max(first, last) + 1)]
    return [name]


def pins_of(cell, types):
    # {bit: (direction, clock flag, timing groups)}, with a bus's own attributes and timing
    # passed to each of its bits
    pins = {}
    for kind in ('pin', 'bus'):
        for group in cell.children(kind):
            bus_type = single(group, 'bus_type', group.arguments[0]) if kind == 'bus' else None
            inherited = group.attributes
            members = [(name, group) for name in group.arguments]
            if kind == 'bus':
                members = [(name, member) for member in group.children('pin') for name in member.arguments]
                for bit in bits_of(group.arguments[0], types, bus_type):
                    pins.setdefault(bit, [None, None, []])[2].extend(group.children('timing'))
            for name, member in members:
                for bit in bits_of(name, types, bus_type if name == group.arguments[0] else None):
                    entry = pins.setdefault(bit, [None, None, []])
                    for attribute, slot in (('direction', 0), ('clock', 1)):
                        values = member.attributes.get(attribute) or inherited.get(attribute) or [None]
                        entry[slot] = values[0]
                    if kind == 'pin' or member is not group:
                        entry[2].extend(member.children('timing'))
    return pins


def check_view(path, corner):
    problems = []
    with open(path) as handle:
        root = parse(handle.read())
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ValueError(f'{len(libraries)} library groups')
    library = libraries[0]
    unit = single(library, 'time_unit', 'library')
    match = re.fullmatch(r'(\d+(?:\.\d+)?)\s*(ps|ns|us)', unit)
    if not match:
        raise ValueError(f'time_unit {unit!r} is not read')
    scale = float(match.group(1)) * TIME_UNITS[match.group(2)]
    types = {}
    for group in library.children('type'):
        types[group.arguments[0]] = (int(single(group, 'bit_from', group.arguments[0])),
                                     int(single(group, 'bit_to', group.arguments[0])))
    cells = [cell for cell in library.children('cell') if cell.arguments == [CELL]]
    if len(cells) != 1:
        raise ValueError(f'{len(cells)} cells named {CELL}')
    pins = pins_of(cells[0], types)

    expected = {CLOCK: 'input', **{pin: 'input' for pin in INPUTS}, **{pin: 'output' for pin in OUTPUTS}}
    for pin in sorted(set(pins) ^ set(expected)):
        problems.append(f'pin {pin} is {"not in the view" if pin in expected else "not in the specification"}')
    for pin in sorted(set(pins) & set(expected)):
        direction, clock, timings = pins[pin]
        if direction != expected[pin]:
            problems.append(f'{pin}: direction {direction}, expected {expected[pin]}')
        if pin == CLOCK:
            if clock != 'true':
                problems.append(f'{pin} is not marked as a clock')
            if timings:
                problems.append(f'{pin} has timing groups')
            continue
        arcs = {}
        for timing in timings:
            kind = single(timing, 'timing_type', pin)
            related = single(timing, 'related_pin', pin)
            if related != CLOCK or kind in arcs:
                problems.append(f'{pin}: unexpected {kind} arc from {related}')
                continue
            arcs[kind] = timing
        if expected[pin] == 'input':
            wanted = {'setup_rising': ((SETUP, SETUP), ('rise_constraint', 'fall_constraint')),
                      'hold_rising': ((HOLD, HOLD), ('rise_constraint', 'fall_constraint'))}
        else:
            wanted = {'rising_edge': (OUTPUT_DELAY[corner], ('cell_rise', 'cell_fall'))}
        for kind in sorted(set(arcs) - set(wanted)):
            problems.append(f'{pin}: unexpected {kind} arc')
        for kind, ((low, high), tables) in wanted.items():
            if kind not in arcs:
                problems.append(f'{pin}: no {kind} arc')
                continue
            for table_kind in tables:
                found = arcs[kind].children(table_kind)
                if len(found) != 1:
                    problems.append(f'{pin}: {kind} has {len(found)} {table_kind} tables')
                    continue
                for value in table_values(found[0], scale):
                    if not low - 5e-7 <= value <= high + 5e-7:
                        bound = f'{low:.3f}' if low == high else f'{low:.3f} to {high:.3f}'
                        problems.append(f'{pin}: {kind} {table_kind} states {value:.4f} ns, the specification {bound} ns')
                        break
    return problems, len(pins)


def main():
    if len(sys.argv) < 2:
        print('Usage: scripts/sensor_timing/check_views.py CORNER=LIBERTY ...  (CORNER: ss, tt or ff)', file=sys.stderr)
        return 2
    failed = False
    corners = []
    for argument in sys.argv[1:]:
        corner, _, path = argument.partition('=')
        if corner not in OUTPUT_DELAY or not path:
            print(f'{argument}: expected CORNER=LIBERTY with CORNER one of ss, tt, ff')
            failed = True
            continue
        try:
            problems, count = check_view(path, corner)
        except (OSError, ValueError) as error:
            problems, count = [f'cannot read: {error}'], 0
        for problem in problems:
            print(f'{path}: {problem}')
        failed = failed or bool(problems)
        corners.append(f'{corner} {count} pins {"drifts" if problems else "as specified"}')
    verdict = 'FAIL' if failed else 'PASS'
    print(f'sensor views: {", ".join(corners)} (setup {SETUP:.3f}, hold {HOLD:.3f}, outputs {EARLY:.3f} to {LATE:.3f} ns): {verdict}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
