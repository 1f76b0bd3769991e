"""Corrects a level's timing view with its own derated timing, per pin.

usage: view_corrections.py MODEL PORTS PERIOD LOAD EARLY LATE LIB MIN_LIB

write_timing_model writes each arc nominally, without the constraints'
derates, and a clocked output's arc from its latest path only, which the top
then times at its own early derate for hold too. PORTS holds, for each port
of the level, its worst setup and hold slack in the level's own session, with
the constraints' derates, zero input and output delay on the one clock, and
no clock uncertainty:

    input NAME SLACK_MAX SLACK_MIN
    output NAME SLACK_MAX SLACK_MIN

From those, an input's setup constraint is PERIOD - SLACK_MAX and its hold
constraint -SLACK_MIN; an output's late arrival is PERIOD - SLACK_MAX and its
early arrival SLACK_MIN, at LOAD on the port (the constraints' set_load).

LIB gets the model with each input's checks moved by the difference between
that constraint and the model's larger one (rise or fall), and each clocked
output's tables scaled so that at LOAD its larger value times LATE equals the
late arrival. MIN_LIB, read for min delays, is the same with each output's
tables scaled so that their smaller value at LOAD times EARLY equals the early
arrival. EARLY and LATE are the global derates that the top applies to the
view's arcs. A port without a path (an infinite slack) keeps the model's
figures; a port that the model has no arc for is counted.
"""
import math
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
GROUP = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{')
INDEX = re.compile(r'^(\s*)index_1\("([^"]*)"\)\s*;')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\)\s*;')
LIBRARY = re.compile(r'^library\s*\(\s*"?([^")]+)"?\s*\)')


def fail(message):
    sys.exit(f"view_corrections: {message}")


def numbers(text):
    return [float(x) for x in text.split(',')]


def at_load(index, values, load):
    """Linear interpolation of a one-axis load table at load."""
    if len(index) != len(values) or len(index) < 2:
        fail(f"table of {len(values)} values on {len(index)} loads")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])
    fail(f"load {load} outside the table's {index[0]} to {index[-1]}")


def read_model(lines):
    """The arcs of each pin: for clocked outputs the delay tables' figures at
    each line, for checks the constraint values' lines."""
    pins = {}
    pin = kind = group = None
    index = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, kind, group = match.group(1), None, None
            pins.setdefault(pin, {})
            continue
        match = TYPE.match(line)
        if match and pin:
            kind = match.group(1)
            continue
        match = GROUP.match(line)
        if match and pin:
            group = match.group(1)
            index = None
            continue
        match = INDEX.match(line)
        if match and group:
            index = numbers(match.group(2))
            continue
        match = VALUES.match(line)
        if match and group and kind:
            entry = pins[pin].setdefault(kind, {})
            if group in entry:
                fail(f"two {kind} {group} tables on pin {pin}")
            entry[group] = (number, index, numbers(match.group(2)))
            group = None
    return pins


def read_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] not in ('input', 'output'):
                fail(f"line not understood in {path}: {line.strip()}")
            try:
                slack_max, slack_min = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"line not understood in {path}: {line.strip()}")
            ports[fields[1]] = (fields[0], slack_max, slack_min)
    if not ports:
        fail(f"no ports in {path}")
    return ports


def finite(value):
    return math.isfinite(value) and abs(value) < 1e20


def format_values(values):
    return ','.join(f'{value:.5f}' for value in values)


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    model, ports_file, period, load, early, late, lib, min_lib = sys.argv[1:]
    period, load, early, late = float(period), float(load), float(early), float(late)
    with open(model) as file:
        lines = file.read().split('\n')
    pins = read_model(lines)
    ports = read_ports(ports_file)

    late_lines = {}
    early_lines = {}
    shifts = {'setup_rising': [], 'hold_rising': []}
    scales = {'late': [], 'early': []}
    no_path = 0
    no_arc = []
    for name, (direction, slack_max, slack_min) in sorted(ports.items()):
        arcs = pins.get(name, {})
        if direction == 'input':
            targets = {'setup_rising': (slack_max, period - slack_max), 'hold_rising': (slack_min, -slack_min)}
            for kind, (slack, constraint) in targets.items():
                if not finite(slack):
                    no_path += 1
                    continue
                arc = arcs.get(kind)
                if not arc or set(arc) != {'rise_constraint', 'fall_constraint'}:
                    no_arc.append(f"{name} {kind}")
                    continue
                shift = constraint - max(arc[group][2][0] for group in arc)
                shifts[kind].append(shift)
                for number, index, values in arc.values():
                    late_lines[number] = early_lines[number] = [value + shift for value in values]
        else:
            if not (finite(slack_max) and finite(slack_min)):
                no_path += 1
                continue
            arc = arcs.get('rising_edge')
            if not arc or set(arc) != {'cell_rise', 'cell_fall'}:
                no_arc.append(f"{name} rising_edge")
                continue
            at = [at_load(index, values, load) for number, index, values in arc.values()]
            late_scale = (period - slack_max) / (late * max(at))
            early_scale = slack_min / (early * min(at))
            scales['late'].append(late_scale)
            scales['early'].append(early_scale)
            for number, index, values in arc.values():
                late_lines[number] = [value * late_scale for value in values]
                early_lines[number] = [value * early_scale for value in values]

    for path, changes, suffix in ((lib, late_lines, ''), (min_lib, early_lines, '_min')):
        out = list(lines)
        for number, values in changes.items():
            indent = VALUES.match(out[number]).group(1)
            out[number] = f'{indent}values("{format_values(values)}");'
        match = LIBRARY.match(out[0])
        if not match:
            fail(f"no library name on the first line of {model}")
        out[0] = f'library ({match.group(1)}{suffix}) {{'
        with open(path, 'w') as file:
            file.write('\n'.join(out))

    def span(values):
        return f"{min(values):.3f} to {max(values):.3f}" if values else "none"
    print(f"view_corrections: {len(shifts['setup_rising'])} setup checks moved by {span(shifts['setup_rising'])} ps, "
          f"{len(shifts['hold_rising'])} hold checks by {span(shifts['hold_rising'])} ps; "
          f"{len(scales['late'])} outputs scaled by {span(scales['late'])} (late) and {span(scales['early'])} (early); "
          f"{no_path} port figures without a path keep the model's; {len(no_arc)} without an arc in the model"
          + (f" (first {no_arc[0]})" if no_arc else ""))


if __name__ == '__main__':
    main()
