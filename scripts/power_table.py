#!/usr/bin/env python3
# Power table of a build

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_TCL = os.path.join(REPO, 'scripts', 'power_clock_delay.tcl')
POWER_FIGURES = ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
                 'macro_power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
                 'workload_ns')
FIGURES = POWER_FIGURES + ('period_ns',)


class TableError(Exception):
    pass


def fail(text):
    raise TableError(text)


def say(text):
    print(f'power-table: {text}', flush=True)


def need_file(path):
    if not os.path.isfile(path):
        fail(f'missing file {path}')
    return path


# Sign-off outputs

def read_report(folder, keys=FIGURES):
    path = need_file(os.path.join(folder, 'report.json'))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail(f'{path}: not JSON ({error})')
    figures = report.get('figures')
    if not isinstance(figures, dict):
        fail(f'{path}: no figures')
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            fail(f'{path}: figure {key} is missing')
    power = report.get('checks', {}).get('power', {})
    if power.get('status') != 'pass':
        fail(f'{path}: the power check did not pass ({power.get("status")})')
    return report


def read_instances(folder):
    path = need_file(os.path.join(folder, 'power', 'instances.tsv'))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n')
        if header != 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w':
            fail(f'{path}:1: unexpected header {header!r}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()!r}')
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                fail(f'{path}:{number}: a power is not a number: {line.strip()!r}')
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
                fail(f'{path}:{number}: internal, switching and leakage do not add up to the total')
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f'{path}: no instance')
    return rows


def read_groups(folder):
    path = need_file(os.path.join(folder, 'power', 'clocks.log'))
    groups = {'clock': set(), 'sequential': set()}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('GROUP '):
                parts = line.split(' ', 2)
                if len(parts) != 3 or parts[1] not in groups:
                    fail(f'{path}:{number}: unparsed group line {line!r}')
                groups[parts[1]].add(parts[2])
            elif line.startswith('CLOCK ') or line == '':
                continue
            elif line == 'SCRIPT FINISHED':
                finished = True
            else:
                fail(f'{path}:{number}: unparsed line {line!r}')
    if not finished or not groups['clock'] or not groups['sequential']:
        fail(f'{path}: incomplete (no clock or register group, or the script did not finish)')
    return groups


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = (
    'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity '
    '[get_ports *] sta::set_power_input_port_activity] {',
    'foreach object $objects {',
    'set name [string map {\\\\ {} / .} [get_full_name $object]]',
    'if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }',
    '}',
)


def read_activity(folder):
    path = need_file(os.path.join(folder, 'activity', 'activity.tcl'))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            found = ACTIVITY_LINE.match(line)
            if found:
                key = re.sub(r'\\(.)', r'\1', found.group(1))
                try:
                    activity[key] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f'{path}:{number}: unparsed activity {line!r}')
            elif line.strip() and line.strip() not in ACTIVITY_TAIL:
                fail(f'{path}:{number}: unparsed line {line!r}')
    if not activity:
        fail(f'{path}: no activity')
    return activity


def pin_activity(activity, instance, pin):
    key = instance.replace('/', '.') + '.' + pin
    if key not in activity:
        fail(f'no activity for {instance}/{pin}')
    return activity[key]


def tcl_list(path, name):
    # Read a list of quoted strings set in a sign-off script
    text = open(need_file(path)).read()
    found = re.search(r'^set ::so::%s \[list (.*)\]$' % name, text, re.M)
    if not found:
        fail(f'{path}: no ::so::{name}')
    return re.findall(r'"([^"]*)"', found.group(1))


def tcl_value(path, name):
    text = open(need_file(path)).read()
    found = re.search(r'^set ::so::%s "([^"]*)"$' % name, text, re.M)
    if not found:
        fail(f'{path}: no ::so::{name}')
    return found.group(1)


# Liberty

def liberty_groups(text, kind):
    # Yield (name, body) of each group of a kind at any depth
    for found in re.finditer(r'\b%s\s*\(\s*"?([^)"]*)"?\s*\)\s*\{' % kind, text):
        depth = 1
        index = found.end()
        while depth and index < len(text):
            char = text[index]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            index += 1
        yield found.group(1).strip(), text[found.end():index - 1]


def strip_groups(body):
    # Drop nested groups, which leaves a group's own attributes
    out = []
    depth = 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(need_file(path)).read(), flags=re.S)
        for name, body in liberty_groups(text, 'cell'):
            pins = {}
            for kind in ('pin', 'bus'):
                for pin, pin_body in liberty_groups(body, kind):
                    own = strip_groups(pin_body)
                    direction = re.search(r'direction\s*:\s*"?(\w+)', own)
                    if direction:
                        for one in pin.split(','):
                            pins[one.strip()] = direction.group(1)
            cells[name] = {'pins': pins, 'body': body, 'file': path,
                           'gate': 'clock_gating_integrated_cell' in body}
    return cells


def clock_pin_energy(cell, pin):
    # Rise energies of a macro clock pin by state, in pJ
    energies = {}
    for name, body in liberty_groups(cell['body'], 'pin'):
        if name != pin:
            continue
        for _, power in liberty_groups(body, 'internal_power'):
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            rise = re.search(r'rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)', power)
            if not when or not rise:
                fail(f'{cell["file"]}: unparsed internal power of {pin}')
            state = frozenset(re.sub(r'\s+', '', when.group(1)).split('&'))
            energies[state] = float(rise.group(1))
    if not energies:
        fail(f'{cell["file"]}: no internal power on {pin}')
    return energies


def pin_capacitance(cell, pin):
    for name, body in liberty_groups(cell['body'], 'pin'):
        if name == pin:
            found = re.search(r'\bcapacitance\s*:\s*([-0-9.eE+]+)', strip_groups(body))
            if found:
                return float(found.group(1))
    fail(f'{cell["file"]}: no capacitance on {pin}')


def library_voltage(cell):
    text = open(cell['file']).read(200000)
    found = re.search(r'nom_voltage\s*:\s*([-0-9.eE+]+)', text)
    if not found:
        fail(f'{cell["file"]}: no nom_voltage')
    return float(found.group(1))


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},.;:\[\]]|\S")


def read_netlist(path):
    text = open(need_file(path)).read()
    text = re.sub(r'//[^\n]*', '', re.sub(r'/\*.*?\*/', '', text, flags=re.S))
    tokens = [t[1:] if t.startswith('\\') else t for t in VERILOG_TOKEN.findall(text)]
    instances = {}
    ports = {}
    alias = {}
    index = 0
    count = len(tokens)

    def statement_end(i):
        while i < count and tokens[i] != ';':
            i += 1
        return i

    while index < count:
        word = tokens[index]
        if word in ('module', 'endmodule', 'wire', 'supply0', 'supply1'):
            index = statement_end(index) + 1 if word != 'endmodule' else index + 1
            continue
        if word == 'assign':
            end = statement_end(index)
            body = tokens[index + 1:end]
            if len(body) != 3 or body[1] != '=':
                fail(f'{path}: unparsed assign {" ".join(body)}')
            alias[body[0]] = body[2]
            index = end + 1
            continue
        if word in ('input', 'output', 'inout'):
            end = statement_end(index)
            body = tokens[index + 1:end]
            names = [t for t in body if t not in (',', '[', ']', ':') and not t.isdigit()]
            for name in names:
                ports[name] = word
            index = end + 1
            continue
        # Instance: CELL NAME ( .PIN ( NET ) , ... ) ;
        cell = word
        name = tokens[index + 1]
        if tokens[index + 2] != '(':
            fail(f'{path}: unparsed statement at {cell} {name}')
        end = statement_end(index)
        body = tokens[index + 3:end - 1]
        pins = {}
        i = 0
        while i < len(body):
            if body[i] == ',':
                i += 1
                continue
            if body[i] != '.' or body[i + 2] != '(':
                fail(f'{path}: unparsed connection of {name}')
            pin = body[i + 1]
            depth = 0
            j = i + 2
            parts = []
            while True:
                t = body[j]
                if t == '(':
                    depth += 1
                elif t == ')':
                    depth -= 1
                    if depth == 0:
                        break
                else:
                    parts.append(t)
                j += 1
            nets = [p for p in parts if p not in ('{', '}', ',')]
            if len(nets) == 1 and '{' not in parts:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f'{pin}[{bit}]'] = net
            i = j + 1
        instances[name] = (cell, pins)
        index = end + 1
    if not instances:
        fail(f'{path}: no instance')

    # Join the nets that assign statements tie together
    def root(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net
    if alias:
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                pins[pin] = root(net)
        for left in list(alias):
            alias[left] = root(left)
    return instances, ports, alias


# Clock network

def connectivity(instances, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        info = cells.get(cell)
        if info is None:
            fail(f'cell {cell} of {name} is in no Liberty that the power run read')
        for pin, net in pins.items():
            direction = info['pins'].get(pin.split('[')[0])
            if direction is None:
                fail(f'pin {pin} of {cell} ({name}) is not in its Liberty')
            if direction == 'output':
                drivers[net] = (name, pin)
            elif direction == 'input':
                loads[net].append((name, pin))
    return drivers, loads


def leaf_name(name):
    return name.rsplit('/', 1)[-1]


CTS_NAME = re.compile(r'^(?:clkbuf_leaf_\d+_|clkbuf_regs_\d+_|clkbuf_\d+_\d+__f_|clkbuf_\d+_\d+_\d+_|'
                      r'clkbuf_\d+_|delaybuf_\d+_)(.+)$')


def clock_kind(name, cell, cells):
    leaf = leaf_name(name)
    if cells[cell]['gate']:
        return 'clock gate'
    if leaf.startswith('delaybuf_'):
        return 'delay buffer'
    if leaf.startswith('clkload'):
        return 'clock-load cell'
    if '_inv_' in cell:
        return 'clock inverter'
    if '_buf_' in cell:
        return 'clock buffer'
    return 'other'


def trace_clock(instances, cells, drivers, loads, clock_cells, port):
    # Walk from the clock port through the clock cells, level by level
    tree = {}
    sinks = {}
    queue = [(port, 0, 'ungated', None)]
    seen_nets = set()
    while queue:
        net, level, domain, parent = queue.pop(0)
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in sorted(loads.get(net, ())):
            cell, pins = instances[name]
            if name in clock_cells and not (cells[cell]['gate'] and pin != 'CLK'):
                if name in tree:
                    continue
                kind = clock_kind(name, cell, cells)
                own_domain = name if kind == 'clock gate' else domain
                tree[name] = {'cell': cell, 'kind': kind, 'level': level + 1, 'domain': domain,
                              'parent': parent, 'in_pin': pin, 'in_net': net, 'sinks': []}
                for out_pin, out_net in pins.items():
                    if cells[cell]['pins'].get(out_pin.split('[')[0]) == 'output':
                        tree[name]['out_pin'] = out_pin
                        tree[name]['out_net'] = out_net
                        queue.append((out_net, level + 1, own_domain, name))
            else:
                sinks[(name, pin)] = {'level': level, 'domain': domain, 'driver': parent, 'net': net}
                if parent is not None:
                    tree[parent]['sinks'].append((name, pin))
    return tree, sinks


def tree_of(name, tree):
    # Name the CTS clock net that a clock cell belongs to
    leaf = leaf_name(name)
    found = CTS_NAME.match(name) or CTS_NAME.match(leaf)
    if found:
        return found.group(1)
    parent = tree[name]['parent']
    if tree[name]['kind'] == 'clock gate':
        return tree[name]['out_net']
    return tree_of(parent, tree) if parent else tree[name]['in_net']


# Names

YOSYS_REGISTER = re.compile(r'^(.*?)(?:\[(\d+)\])?\$_(S?DFF\w*|DFFSR\w*|ALDFF\w*|DLATCH\w*)$')


def unit_of(name):
    if '/' in name:
        return name.split('/', 1)[0]
    if '$' in name or re.match(r'^_\d+_$', name):
        return OWN
    return FLOW


OWN = '(own logic of the level)'
PHYSICAL = re.compile(r'_(fill|decap|antenna\w*|tap\w*)(_\d+)?$')
FLOW = '(flow-inserted cells)'


def register_kind(name):
    # Load-enable flops carry E in their Yosys cell name
    found = YOSYS_REGISTER.match(leaf_name(name))
    if not found:
        return 'other', leaf_name(name), None
    base = name[:len(name) - len(leaf_name(name))] + found.group(1)
    enable = found.group(3).split('_')[0].endswith('E')
    bit = int(found.group(2)) if found.group(2) is not None else None
    return ('enable' if enable else 'plain'), base, bit


# One level of the design

class Level:
    def __init__(self, build, run, role):
        self.role = role
        self.run = run
        self.folder = os.path.join(build, 'signoff', run)
        if not os.path.isdir(self.folder):
            fail(f'missing sign-off run folder {self.folder}')
        say(f'{role}: reading {self.folder}')
        self.report = read_report(self.folder)
        self.figures = self.report['figures']
        self.rows = read_instances(self.folder)
        self.groups = read_groups(self.folder)
        self.clock_ports = self.read_clock_ports()
        self.activity = read_activity(self.folder)
        self.libs = tcl_list(os.path.join(self.folder, 'power', 'power.tcl'), 'libs')
        self.cells = read_liberty(self.libs)
        self.instances, self.ports, _ = read_netlist(os.path.join(self.folder, 'layout', 'final.v'))
        self.drivers, self.loads = connectivity(self.instances, self.cells)
        self.trace()

    def read_clock_ports(self):
        ports = []
        path = os.path.join(self.folder, 'power', 'clocks.log')
        for line in open(path):
            if line.startswith('CLOCK '):
                fields = line.split()
                if len(fields) != 4:
                    fail(f'{path}: unparsed clock line {line.strip()!r}')
                ports.append(fields[1])
        if not ports:
            fail(f'{path}: no clock')
        return ports

    def is_macro(self, cell):
        return not cell.startswith('sg13g2_')

    def group_of(self, name, cell):
        if name in self.groups['clock']:
            return 'clock'
        if self.is_macro(cell):
            return 'macro'
        if name in self.groups['sequential']:
            return 'sequential'
        return 'combinational'

    def trace(self):
        self.tree = {}
        self.sinks = {}
        for port in self.clock_ports:
            tree, sinks = trace_clock(self.instances, self.cells, self.drivers, self.loads,
                                      self.groups['clock'], port)
            self.tree.update(tree)
            self.sinks.update(sinks)
        missing = sorted(self.groups['clock'] - set(self.tree))
        if missing:
            fail(f'{self.role}: {len(missing)} cells of the clock group are not reached from '
                 f'{", ".join(self.clock_ports)}, such as {missing[0]}')
        for name in self.tree:
            if name not in self.rows:
                fail(f'{self.role}: clock cell {name} has no power in instances.tsv')
        self.sink_of = {}
        for (name, pin), info in self.sinks.items():
            if name in self.groups['sequential'] or self.is_macro(self.instances[name][0]):
                self.sink_of[name] = dict(info, pin=pin)

    def path(self, cell):
        chain = []
        while cell is not None:
            chain.append(cell)
            cell = self.tree[cell]['parent']
        return chain[::-1]

    # Power groups, checked against sign-off's own figures

    def power_groups(self, bank=None):
        sums = defaultdict(float)
        self.hard = []
        self.srams = []
        self.other_macros = []
        for name, (cell, _, _, _, total) in self.rows.items():
            group = self.group_of(name, cell)
            sums[group] += total * 1e3
            if group == 'macro':
                if bank is not None and cell == bank.report['top']:
                    self.hard.append(name)
                elif cell.startswith('RM_'):
                    self.srams.append(name)
                else:
                    self.other_macros.append(name)
        bank_mw = bank.figures['power_mw'] if bank is not None else 0.0
        hard_mw = bank_mw * len(self.hard)
        checks = (('clock_power_mw', sums['clock']), ('sequential_power_mw', sums['sequential']),
                  ('combinational_power_mw', sums['combinational']),
                  ('macro_power_mw', sums['macro'] + hard_mw),
                  ('power_mw', sum(sums.values()) + hard_mw))
        for key, value in checks:
            if abs(value - self.figures[key]) > 1e-4 * abs(self.figures[key]) + 1e-6:
                fail(f'{self.role}: instances.tsv gives {value:.6f} mW for {key}, '
                     f'report.json {self.figures[key]:.6f} mW')
        self.group_mw = dict(sums)
        self.hard_mw = hard_mw
        self.bank_mw = bank_mw
        self.other_macro_mw = sum(self.rows[n][4] for n in self.other_macros) * 1e3
        self.sram_mw = sum(self.rows[n][4] for n in self.srams) * 1e3
        self.own_mw = self.figures['power_mw'] - self.other_macro_mw - hard_mw

    # Unit of every instance, and the clock power that serves it

    def unit(self, name):
        if name in self.hard or name in self.other_macros:
            return name
        return unit_of(name)

    def clock_shares(self, rows):
        # Split each clock cell's power over the registers below it
        below = {}
        for name in sorted(self.tree, key=lambda n: -self.tree[n]['level']):
            counts = defaultdict(int)
            for sink, pin in self.tree[name]['sinks']:
                if sink in self.sink_of:
                    counts[self.unit(sink)] += 1
            for child in self.children(name):
                for unit, count in below.get(child, {}).items():
                    counts[unit] += count
            below[name] = counts
        shares = defaultdict(float)
        for name in self.tree:
            counts = below[name]
            cell = name
            while not counts and self.tree[cell]['parent'] is not None:
                cell = self.tree[cell]['parent']
                counts = below[cell]
            total = sum(counts.values())
            power = rows[name][4] * 1e3
            if not total:
                shares['(no register below)'] += power
                continue
            for unit, count in counts.items():
                shares[unit] += power * count / total
        self.below = below
        return shares

    def serving(self):
        # Name what each clock cell feeds: ungated registers alone, gated ones, or other pins
        feeds = {}
        for name in sorted(self.tree, key=lambda n: -self.tree[n]['level']):
            kinds = set()
            for sink, _ in self.tree[name]['sinks']:
                if sink in self.sink_of and sink not in self.hard and sink not in self.other_macros:
                    kinds.add('ungated' if self.sink_of[sink]['domain'] == 'ungated' else 'gated')
                elif sink in self.hard or sink in self.other_macros:
                    kinds.add('macro pin')
            for child in self.children(name):
                kinds |= feeds[child]
            if self.tree[name]['kind'] == 'clock gate':
                kinds = {'gated'} if kinds else set()
            feeds[name] = kinds
        return feeds

    def ungated_only_mw(self):
        feeds = self.serving()
        chosen = [n for n, kinds in feeds.items() if kinds == {'ungated'}]
        return sum(self.rows[n][4] for n in chosen) * 1e3, len(chosen)

    def children(self, name):
        if not hasattr(self, '_children'):
            self._children = defaultdict(list)
            for cell, info in self.tree.items():
                if info['parent'] is not None:
                    self._children[info['parent']].append(cell)
        return self._children[name]

    def units(self, rows=None):
        rows = rows or self.rows
        table = {}
        shares = self.clock_shares(rows)
        for name, (cell, _, _, _, total) in rows.items():
            group = self.group_of(name, cell)
            if group == 'clock':
                continue
            unit = self.unit(name)
            entry = table.setdefault(unit, defaultdict(float))
            entry['cells'] += 0 if PHYSICAL.search(cell) else 1
            entry[group] += total * 1e3
            if group == 'sequential' and name in self.sink_of:
                entry['registers'] += 1
        for unit, power in shares.items():
            table.setdefault(unit, defaultdict(float))['clock'] += power
        return table

    # Clock tree by kind, by tree and by gate

    def clock_kinds(self):
        kinds = {}
        for name, info in self.tree.items():
            key = (info['kind'], info['cell'])
            entry = kinds.setdefault(key, {'count': 0, 'levels': set(), 'mw': 0.0})
            entry['count'] += 1
            entry['levels'].add(info['level'])
            entry['mw'] += self.rows[name][4] * 1e3
        return kinds

    def clock_trees(self):
        trees = {}
        for name, info in self.tree.items():
            tree = tree_of(name, self.tree)
            entry = trees.setdefault(tree, {'count': 0, 'levels': set(), 'mw': 0.0, 'registers': 0,
                                            'domains': defaultdict(int)})
            entry['count'] += 1
            entry['levels'].add(info['level'])
            entry['mw'] += self.rows[name][4] * 1e3
            entry['registers'] += sum(1 for sink, _ in info['sinks'] if sink in self.sink_of)
            entry['domains'][name if info['kind'] == 'clock gate' else info['domain']] += 1
        for entry in trees.values():
            entry['domain'] = max(entry['domains'], key=lambda d: entry['domains'][d])
        return trees

    def gates(self):
        found = []
        for name, info in self.tree.items():
            if info['kind'] != 'clock gate':
                continue
            clock_toggles, _ = pin_activity(self.activity, name, info['in_pin'])
            gated_toggles, _ = pin_activity(self.activity, name, info['out_pin'])
            if 'GATE' not in self.instances[name][1]:
                fail(f'{self.role}: clock gate {name} has no GATE pin')
            _, duty = pin_activity(self.activity, name, 'GATE')
            registers = [r for r, s in self.sink_of.items() if s['domain'] == name]
            subtree = [c for c, i in self.tree.items() if i['domain'] == name] + [name]
            found.append({
                'name': name, 'unit': unit_of(name), 'duty': duty,
                'open': gated_toggles / clock_toggles if clock_toggles else 0.0,
                'enable': self.instances[name][1]['GATE'],
                'registers': len(registers),
                'register_mw': sum(self.rows[r][4] for r in registers) * 1e3,
                'clock_mw': sum(self.rows[c][4] for c in subtree) * 1e3,
                'level': info['level'], 'tree': info['out_net']})
        return sorted(found, key=lambda g: g['name'])

    # Registers behind a gate and without one

    def registers(self):
        by_unit = {}
        enable_registers = {}
        for name, sink in self.sink_of.items():
            cell = self.instances[name][0]
            if self.is_macro(cell):
                continue
            unit = self.unit(name)
            entry = by_unit.setdefault(unit, defaultdict(int))
            entry['all'] += 1
            kind, base, bit = register_kind(name)
            if sink['domain'] != 'ungated':
                entry['gated'] += 1
                entry['gate:' + sink['domain']] += 1
                continue
            entry['ungated'] += 1
            entry['ungated ' + kind] += 1
            if kind == 'enable':
                register = enable_registers.setdefault(base, {'unit': unit, 'bits': 0, 'mw': 0.0,
                                                              'mux_mw': 0.0, 'drivers': defaultdict(int)})
                register['bits'] += 1
                register['mw'] += self.rows[name][4] * 1e3
                driver = self.drivers.get(self.instances[name][1].get('D'))
                if driver is not None:
                    driver_cell = self.instances[driver[0]][0]
                    register['drivers'][driver_cell] += 1
                    if 'mux' in driver_cell and len(self.loads[self.instances[name][1]['D']]) == 1:
                        register['mux_mw'] += self.rows[driver[0]][4] * 1e3
        unclocked = [r for r in self.groups['sequential']
                     if r not in self.sink_of and not self.is_macro(self.rows[r][0])]
        return by_unit, enable_registers, unclocked

    # Memories: chip selects from the workload, energies from the kit's Liberty

    def memories(self):
        period = self.figures['period_ns'] * 1e-9
        found = []
        for name in sorted(self.srams):
            cell = self.instances[name][0]
            energies = clock_pin_energy(self.cells[cell], 'A_CLK')
            clock_toggles, _ = pin_activity(self.activity, name, 'A_CLK')
            select = pin_activity(self.activity, name, 'A_MEN')[1]
            read = pin_activity(self.activity, name, 'A_REN')[1]
            write = pin_activity(self.activity, name, 'A_WEN')[1]
            edges = clock_toggles / 2.0
            read_pj = energies.get(frozenset({'A_MEN', '!A_WEN', 'A_REN'}))
            write_pj = energies.get(frozenset({'A_MEN', 'A_WEN', '!A_REN'}))
            idle_pj = energies.get(frozenset({'!A_MEN', '!A_WEN', '!A_REN'}))
            if None in (read_pj, write_pj, idle_pj):
                fail(f'{self.cells[cell]["file"]}: A_CLK lacks a read, write or idle energy')
            # Weigh every state by the product of its pins' duties, as if independent
            duty = {'A_MEN': select, 'A_REN': read, 'A_WEN': write}
            product_mw = 0.0
            for state, energy in sorted(energies.items(), key=lambda item: sorted(item[0])):
                weight = 1.0
                for literal in sorted(state):
                    pin = literal.lstrip('!')
                    if pin not in duty:
                        fail(f'{self.cells[cell]["file"]}: A_CLK power depends on {pin}')
                    weight *= (1 - duty[pin]) if literal.startswith('!') else duty[pin]
                product_mw += edges * weight * energy * 1e-12 * 1e3
            row = self.rows[name]
            found.append({'product_mw': product_mw,
                'name': name, 'cell': cell, 'unit': self.unit(name), 'select': select,
                'read': read, 'write': write, 'edges_per_s': edges,
                'read_pj': read_pj, 'write_pj': write_pj, 'idle_pj': idle_pj,
                'read_mw': edges * read * read_pj * 1e-12 * 1e3,
                'write_mw': edges * write * write_pj * 1e-12 * 1e3,
                'idle_mw': edges * (1 - select) * idle_pj * 1e-12 * 1e3,
                'signoff_mw': row[4] * 1e3, 'signoff_internal_mw': row[1] * 1e3,
                'signoff_leakage_mw': row[3] * 1e3,
                'period_ok': abs(edges * period - 1.0) < 0.01})
        return found

    # Insertion delay at the slow corner, and the delay buffers' part of it

    def slow_session(self, build):
        timing = os.path.join(self.folder, 'timing', 'func')
        corners = sorted(c for c in os.listdir(timing) if c.startswith('slow')) \
            if os.path.isdir(timing) else []
        if not corners:
            fail(f'{self.role}: no slow corner under {timing}')
        folder = os.path.join(timing, corners[0])
        script = os.path.join(folder, 'sta.tcl')
        root = tcl_value(script, 'root')
        libs = []
        for lib in tcl_list(script, 'libs'):
            # Find a view that the run read from its own checkout
            candidates = [lib]
            if lib.startswith(root + '/build/'):
                candidates.append(os.path.join(build, lib[len(root) + 7:]))
            if lib.startswith(root + '/'):
                candidates.append(os.path.join(REPO, lib[len(root) + 1:]))
            found = [c for c in candidates if os.path.isfile(c)]
            if not found:
                fail(f'{self.role}: Liberty {lib} of the slow timing run is not found')
            libs.append(found[0])
        return {'corner': corners[0], 'libs': libs, 'odb': tcl_value(script, 'odb'),
                'spef': need_file(tcl_value(script, 'spef')),
                'sdc': need_file(os.path.join(folder, 'effective.sdc'))}

    def clock_delays(self, build, scratch):
        session = self.slow_session(build)
        wanted = set()
        for name, info in self.tree.items():
            wanted.add((name, info['in_pin']))
        for (name, pin) in self.sinks:
            if name in self.sink_of or name in self.hard or name in self.other_macros:
                wanted.add((name, pin))
        os.makedirs(scratch, exist_ok=True)
        cells_file = os.path.join(scratch, f'{self.role}_clock_pins.txt')
        with open(cells_file, 'w') as handle:
            for name, pin in sorted(wanted):
                handle.write(f'{name}\t{pin}\n')
        env = dict(os.environ, POWER_LIBS=','.join(session['libs']), POWER_ODB=session['odb'],
                   POWER_SPEF=session['spef'], POWER_SDC=session['sdc'], POWER_CELLS=cells_file)
        log = os.path.join(scratch, f'{self.role}_clock_delay.log')
        say(f'{self.role}: clock arrivals at {session["corner"]} with openroad (log {log})')
        with open(log, 'w') as handle:
            try:
                result = subprocess.run(['openroad', '-no_init', '-exit', '-threads', '1', CLOCK_TCL],
                                        stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=REPO,
                                        timeout=1800)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f'{self.role}: openroad did not run ({error})')
        lines = open(log).read().splitlines()
        if result.returncode != 0 or 'CLOCK DELAY DONE' not in lines:
            fail(f'{self.role}: openroad clock arrival run failed, see {log}')
        arrival = {}
        for line in lines:
            if line.startswith('ARRIVAL '):
                fields = line.split()
                if len(fields) != 5:
                    fail(f'{log}: unparsed line {line!r}')
                try:
                    arrival[(fields[1], fields[2])] = float(fields[3])
                except ValueError:
                    fail(f'{log}: no arrival in {line!r}')
        missing = [w for w in wanted if w not in arrival]
        if missing:
            fail(f'{self.role}: no clock arrival at {len(missing)} pins, such as {"/".join(missing[0])}')
        self.session = session
        self.arrival = arrival

        # Sum the stage delays of the delay buffers on the way to each sink
        results = []
        for (name, pin), info in sorted(self.sinks.items()):
            if (name, pin) not in wanted:
                continue
            chain = self.path(info['driver']) if info['driver'] else []
            padding = 0.0
            buffers = 0
            for index, cell in enumerate(chain):
                if self.tree[cell]['kind'] != 'delay buffer':
                    continue
                after = chain[index + 1] if index + 1 < len(chain) else None
                next_pin = (after, self.tree[after]['in_pin']) if after else (name, pin)
                padding += arrival[next_pin] - arrival[(cell, self.tree[cell]['in_pin'])]
                buffers += 1
            results.append({'sink': name, 'pin': pin, 'arrival': arrival[(name, pin)],
                            'padding': padding, 'buffers': buffers, 'domain': info['domain'],
                            'branch': self.branch_of(name)})
        self.delays = results
        return results

    def branch_of(self, name):
        # Group clock sinks into the branches that the table shows
        if name in self.hard or name in self.other_macros:
            return name
        if self.is_macro(self.instances[name][0]):
            return 'memory ' + name
        domain = self.sink_of[name]['domain']
        if domain != 'ungated':
            return 'registers behind ' + domain
        return 'ungated registers'


# Windows of the workload

class Phase:
    def __init__(self, level, name, config, folder, bank_phase=None):
        self.level = level
        self.name = name
        self.config = need_file(config)
        self.folder = folder
        if not os.path.isdir(folder):
            fail(f'missing windowed sign-off run folder {folder}')
        say(f'{level.role}: reading the {name} window from {folder}')
        self.report = read_report(folder, POWER_FIGURES)
        self.figures = self.report['figures']
        self.rows = read_instances(folder)
        if set(self.rows) != set(level.rows):
            fail(f'{folder}: the instances differ from the whole run\'s')
        text = open(self.config).read()
        title = text.splitlines()[0] if text else ''
        if not title.startswith('# '):
            fail(f'{config}: no title line')
        self.title = title[2:]
        notes = ' '.join(self.report['checks']['power'].get('notes', []))
        found = re.search(r'activity is counted from (\S+) to (\S+) ns', notes)
        if not found:
            fail(f'{folder}: the power check states no window')
        noted = float(found.group(1)), float(found.group(2))
        window = []
        for key in ('from_ns', 'to_ns'):
            value = re.search(r'^%s\s*=\s*([0-9.]+)\s*$' % key, text, re.M)
            if not value:
                fail(f'{config}: no {key}')
            window.append(float(value.group(1)))
        for given, seen in zip(window, noted):
            if abs(given - seen) > 1e-4 * given:
                fail(f'{folder}: the run counted from {noted[0]} to {noted[1]} ns, '
                     f'{config} sets {window[0]} to {window[1]}')
        self.from_ns, self.to_ns = window
        self.banks_mw = self.figures['macro_power_mw'] - sum(
            self.rows[n][4] for n in self.rows if level.is_macro(self.rows[n][0])) * 1e3
        self.cycles = (self.to_ns - self.from_ns) / level.figures['period_ns']
        self.sums = defaultdict(float)
        self.conv_mw = 0.0
        for name, (cell, _, _, _, total) in self.rows.items():
            self.sums[level.group_of(name, cell)] += total * 1e3
            if name in level.other_macros:
                self.conv_mw += total * 1e3
        for key, group in (('clock_power_mw', 'clock'), ('sequential_power_mw', 'sequential'),
                           ('combinational_power_mw', 'combinational')):
            if abs(self.sums[group] - self.figures[key]) > 1e-4 * abs(self.figures[key]) + 1e-6:
                fail(f'{folder}: instances.tsv gives {self.sums[group]:.6f} mW for {key}, '
                     f'report.json {self.figures[key]:.6f} mW')
        self.own_mw = sum(self.sums.values()) - self.conv_mw
        self.units = level.units(self.rows)
        self.activity = read_activity(folder)


# Record

def number(value, digits):
    return f'{value:,.{digits}f}'


class Record:
    def __init__(self, reference):
        self.figures = {}
        self.lines = []
        self.reference = {}
        self.reference_label = None
        if reference:
            self.read_reference(reference)

    def read_reference(self, path):
        with open(need_file(path)) as handle:
            lines = [line for line in handle if not line.startswith('#')]
        reader = csv.reader(lines)
        header = next(reader, None)
        if header != ['key', 'value']:
            fail(f'{path}: the header is not "key,value"')
        for row in reader:
            if len(row) != 2:
                fail(f'{path}: unparsed row {row}')
            if row[0] == 'label':
                self.reference_label = row[1]
                continue
            try:
                self.reference[row[0]] = float(row[1])
            except ValueError:
                fail(f'{path}: {row[0]} is not a number')
        if not self.reference_label or not self.reference:
            fail(f'{path}: no label or no figure')

    def put(self, text=''):
        self.lines.append(text)

    def heading(self, text, mark):
        self.put(text)
        self.put(mark * len(text))
        self.put()

    def cell(self, item):
        # A figure is (key, value, digits); it is kept for the csv
        if isinstance(item, tuple):
            key, value, digits = item
            if key in self.figures and abs(self.figures[key] - value) > 1e-12:
                fail(f'figure {key} given twice with different values')
            self.figures[key] = value
            return number(value, digits)
        if isinstance(item, int):
            return number(item, 0)
        return str(item)

    def table(self, header, rows, compare=()):
        # Write a list table; with a reference, each compare column gets a twin
        compare = sorted(compare if isinstance(compare, (list, tuple)) else [compare])
        twins = compare if self.reference_label else []
        self.put('.. list-table::')
        self.put('   :header-rows: 1')
        self.put()
        out = [self.with_twins(header, twins, [f'{header[c]}, {self.reference_label}' for c in twins])]
        for row in rows:
            cells = [self.cell(item) for item in row]
            extra = []
            for column in twins:
                item = row[column]
                twin = '-'
                if isinstance(item, tuple) and item[0] in self.reference:
                    twin = number(self.reference[item[0]], item[2])
                extra.append(twin)
            out.append(self.with_twins(cells, twins, extra))
        for cells in out:
            first = True
            for text in cells:
                self.put(f'   {"* -" if first else "  -"} {text}')
                first = False
        self.put()

    @staticmethod
    def with_twins(cells, columns, extra):
        result = []
        for index, text in enumerate(cells):
            result.append(text)
            if index in columns:
                result.append(extra[columns.index(index)])
        return result

    def write(self, path):
        with open(path, 'w') as handle:
            handle.write('\n'.join(self.lines).rstrip('\n') + '\n')

    def write_csv(self, path, label, source):
        with open(path, 'w', newline='') as handle:
            handle.write(f'# Generated by scripts/power_table.py from {source}. Do not edit.\n')
            writer = csv.writer(handle, lineterminator='\n')
            writer.writerow(['key', 'value'])
            writer.writerow(['label', label])
            for key in sorted(self.figures):
                writer.writerow([key, repr(float(self.figures[key]))])


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def levels_text(levels):
    low, high = min(levels), max(levels)
    return f'{low}' if low == high else f'{low} to {high}'


def key_text(text):
    return re.sub(r'[^A-Za-z0-9_.\[\]/-]+', '_', text)


# Sections of the record

GROUPS = (('clock', 'clock_power_mw', 'clock tree (buffers, delay buffers, load cells, gates)'),
          ('sequential', 'sequential_power_mw', 'registers'),
          ('combinational', 'combinational_power_mw', 'combinational logic'),
          ('macro', 'macro_power_mw', 'macros'))


def section_groups(record, bank, top):
    record.heading('Power by group', '-')
    record.put(f'Sign-off\'s figures of the whole workload run, at the typical corner with the '
               f'extracted parasitics. At the top the four bank instances count with the bank run\'s '
               f'own {number(bank.figures["power_mw"], 3)} mW each (sign-off adds them to the macro '
               f'group; their rows in the instance list are zero), and the converter with its view\'s '
               f'figure. The top\'s own power is ``power_mw`` less the converter and the four banks, '
               f'so the sample stores count in it.')
    record.put()
    rows = []
    for group, figure, text in GROUPS:
        rows.append([text,
                     ('bank/' + figure, bank.figures[figure], 3),
                     ('bank/share/' + group, percent(bank.figures[figure], bank.figures['power_mw']), 1),
                     ('top/' + figure, top.figures[figure], 3),
                     ('top/own/' + group, top.group_mw[group] if group != 'macro' else top.sram_mw, 3),
                     ('top/own/share/' + group, percent(top.group_mw[group] if group != 'macro'
                                                         else top.sram_mw, top.own_mw), 1)])
    rows.append(['total ``power_mw``', ('bank/power_mw', bank.figures['power_mw'], 3), '100.0',
                 ('top/power_mw', top.figures['power_mw'], 3), ('top/own_mw', top.own_mw, 3), '100.0'])
    record.table(['group', 'bank mW', 'bank %', 'top mW', 'top\'s own mW', 'top\'s own %'], rows,
                 compare=[1, 4])
    rows = [['converter ``u_conv`` (its view)', ('top/converter_mw', top.other_macro_mw, 3)],
            [f'four banks at {number(bank.figures["power_mw"], 3)} mW', ('top/banks_mw', top.hard_mw, 3)],
            ['sample stores (in the top\'s own)', ('top/stores_mw', top.sram_mw, 3)],
            ['top\'s own power', ('top/own_mw', top.own_mw, 3)],
            ['top ``power_mw``', ('top/power_mw', top.figures['power_mw'], 3)]]
    record.table(['part of the top', 'mW'], rows, compare=1)
    record.put('The instance list adds up to each group figure of ``report.json`` within 0.01%, '
               'which the script checks.')
    record.put()


def section_units(record, level, own):
    table = level.units()
    record.heading(f'Units of the {level.role}', '-')
    record.put('A unit is the first component of an instance name. Cells without one are the level\'s '
               'own registers and logic (Yosys names) or cells that the flow added (repair and hold '
               'buffers, ties, spares; fill, decap and antenna cells are not counted). Clock-tree cells are taken apart and their power is '
               'shared out over the registers and macros below each cell, so the clock column gives '
               'the tree\'s power that serves each unit. The share is of the level\'s own power '
               f'({number(own, 3)} mW).')
    record.put()
    rows = []
    role = level.role
    order = sorted(table.items(), key=lambda item: -sum(item[1][g] for g in
                                                        ('clock', 'sequential', 'combinational', 'macro')))
    for unit, entry in order:
        total = sum(entry[g] for g in ('clock', 'sequential', 'combinational', 'macro'))
        if unit in level.hard or unit in level.other_macros:
            continue
        key = f'{role}/unit/{key_text(unit)}'
        rows.append([f'``{unit}``' if not unit.startswith('(') else unit, int(entry['cells']),
                     int(entry['registers']),
                     (key + '/clock_mw', entry['clock'], 3), (key + '/sequential_mw', entry['sequential'], 3),
                     (key + '/combinational_mw', entry['combinational'], 3),
                     (key + '/macro_mw', entry['macro'], 3), (key + '/total_mw', total, 3),
                     (key + '/share', percent(total, own), 1)])
    outside = [u for u in table if u in level.hard or u in level.other_macros]
    if outside:
        clock = sum(table[u]['clock'] for u in outside)
        rows.append(['clock to the converter and bank pins', '', '',
                     (f'{role}/unit/outside/clock_mw', clock, 3), '', '', '',
                     (f'{role}/unit/outside/total_mw', clock, 3),
                     (f'{role}/unit/outside/share', percent(clock, own), 1)])
    record.table(['unit', 'cells', 'registers', 'clock mW', 'sequential mW', 'combinational mW',
                  'macro mW', 'total mW', '% of own'], rows, compare=[3, 7])


def section_clock(record, level):
    role = level.role
    record.heading(f'Clock tree of the {level.role}', '-')
    clock = level.figures['clock_power_mw']
    record.put(f'Every cell of sign-off\'s clock group ({len(level.tree)} cells, '
               f'{number(clock, 3)} mW), traced from the clock port through the netlist. The level is '
               'the number of clock cells from the port up to and including the cell. Delay buffers '
               'are the tree builder\'s ``delaybuf_*`` cells, clock-load cells its ``clkload*`` cells, '
               'which hang on a net only to balance its load.')
    record.put()
    rows = []
    for (kind, cell), entry in sorted(level.clock_kinds().items(), key=lambda item: -item[1]['mw']):
        key = f'{role}/clock/kind/{key_text(kind)}/{cell}'
        rows.append([kind, f'``{cell}``', (key + '/count', entry['count'], 0),
                     levels_text(entry['levels']), (key + '/mw', entry['mw'], 3),
                     (key + '/share', percent(entry['mw'], clock), 1)])
    record.table(['kind', 'cell', 'count', 'levels', 'mW', '% of clock'], rows, compare=4)
    record.put('The same cells by the clock net that the tree builder balanced (its name ends the '
               'buffers\' names), with the registers and memories that the net\'s cells drive.')
    record.put()
    rows = []
    for tree, entry in sorted(level.clock_trees().items(), key=lambda item: -item[1]['mw']):
        key = f'{role}/clock/tree/{key_text(tree)}'
        gate = entry['domain'] if entry['domain'] != 'ungated' else 'none'
        rows.append([f'``{tree}``', f'``{gate}``' if gate != 'none' else gate,
                     (key + '/count', entry['count'], 0), levels_text(entry['levels']),
                     (key + '/registers', entry['registers'], 0),
                     (key + '/mw', entry['mw'], 3), (key + '/share', percent(entry['mw'], clock), 1)])
    record.table(['clock net', 'behind gate', 'cells', 'levels', 'registers and memories driven', 'mW', '% of clock'],
                 rows, compare=5)


def section_delays(record, level, bank=None):
    role = level.role
    record.heading(f'Insertion delay of the {level.role} and its delay buffers', '-')
    record.put(f'Rising clock arrival at each clock pin at ``{level.session["corner"]}``, from the '
               'final database with the sign-off run\'s parasitics of that corner and the effective '
               'SDC of its ``func`` timing run, without the OCV derate (openroad, '
               '``scripts/power_clock_delay.tcl``). The padding of a pin is the sum, over the delay '
               'buffers on its way from the port, of each buffer\'s stage delay: from its input to the '
               'input of the next cell or of the pin, so its own wire counts.')
    record.put()
    branches = defaultdict(list)
    for entry in level.delays:
        branches[entry['branch']].append(entry)
    rows = []
    for branch, entries in sorted(branches.items(), key=lambda item: (-len(item[1]), item[0])):
        arrivals = [e['arrival'] for e in entries]
        padding = [e['padding'] for e in entries]
        buffers = sorted({e['buffers'] for e in entries})
        mean_arrival = sum(arrivals) / len(arrivals)
        mean_padding = sum(padding) / len(padding)
        key = f'{role}/delay/{key_text(branch)}'
        if branch.startswith('registers behind '):
            label = f'registers behind ``{branch[17:]}``'
        elif branch.startswith('memory '):
            label = f'``{branch[7:]}``'
        elif branch in level.hard or branch in level.other_macros:
            label = f'``{branch}``'
        else:
            label = branch
        rows.append([label,
                     len(entries), (key + '/arrival_min_ns', min(arrivals), 3),
                     (key + '/arrival_mean_ns', mean_arrival, 3), (key + '/arrival_max_ns', max(arrivals), 3),
                     '/'.join(str(b) for b in buffers), (key + '/padding_ns', mean_padding, 3),
                     (key + '/padding_share', percent(mean_padding, mean_arrival), 1)])
    record.table(['clock pins', 'pins', 'earliest ns', 'mean ns', 'latest ns', 'delay buffers on the way',
                  'padding ns (mean)', 'padding % of mean'], rows, compare=[3, 6])
    if bank is not None and level.hard:
        inside = [e['arrival'] for e in bank.delays if e['sink'] in bank.sink_of
                  and not bank.is_macro(bank.instances[e['sink']][0])]
        mean_inside = sum(inside) / len(inside)
        record.put(f'The bank registers are clocked later than their bank pin by the bank\'s own tree: '
                   f'{number(mean_inside, 3)} ns on average in the bank\'s run above. The top\'s '
                   f'ungated registers are padded toward the sum of pin and bank arrival below.')
        record.put()
        rows = []
        for entry in sorted((e for e in level.delays if e['sink'] in level.hard), key=lambda e: e['sink']):
            key = f'{role}/delay/{entry["sink"]}/bank_registers_ns'
            rows.append([f'``{entry["sink"]}``', number(entry['arrival'], 3), number(mean_inside, 3),
                         (key, entry['arrival'] + mean_inside, 3)])
        record.table(['bank', 'pin ns', 'bank\'s own mean ns', 'bank registers ns'], rows, compare=3)


def section_gates(record, level):
    role = level.role
    gates = level.gates()
    record.heading(f'Clock gates of the {level.role}', '-')
    record.put('The enable duty is the time share of the gate cell\'s ``GATE`` pin high over the '
               'workload (``activity.tcl``); the open share is the gated clock\'s toggles over the '
               'input clock\'s, the share of cycles that reach the registers. The clock power counts the '
               'gate and every clock cell behind it.')
    record.put()
    rows = []
    for gate in gates:
        key = f'{role}/gate/{key_text(gate["name"])}'
        rows.append([f'``{gate["name"]}``', f'``{gate["tree"]}``', gate['level'],
                     (key + '/registers', gate['registers'], 0),
                     (key + '/enable_duty_pct', 100 * gate['duty'], 3),
                     (key + '/open_pct', 100 * gate['open'], 3),
                     (key + '/clock_mw', gate['clock_mw'], 3), (key + '/register_mw', gate['register_mw'], 3)])
    record.table(['gate', 'gated clock', 'level', 'registers', 'enable duty %', 'open %',
                  'clock mW behind', 'registers mW'], rows, compare=[5, 6])


def section_registers(record, level):
    role = level.role
    by_unit, enables, unclocked = level.registers()
    record.heading(f'Registers of the {level.role}, gated and ungated', '-')
    record.put('Registers are sign-off\'s sequential group less the macros. A register is gated when '
               'a clock gate lies on its way from the port. The synthesised flip-flops keep their Yosys '
               'names: ``$_DFFE_*`` (and ``$_SDFFE_*``, ``$_SDFFCE_*``) had a load enable, which the '
               'mapped netlist builds as a feedback multiplexer in the logic before the flip-flop; '
               f'``$_DFF_*`` and ``$_SDFF_*`` had none. {len(unclocked)} spare flip-flops have no clock '
               'and are left out.')
    record.put()
    rows = []
    totals = defaultdict(int)
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]['all']):
        gates = sorted((k[5:], v) for k, v in entry.items() if k.startswith('gate:'))
        gate_text = ', '.join(f'{v} behind ``{leaf_name(g.rsplit("/u_cell", 1)[0])}``' for g, v in gates) \
            or 'none'
        key = f'{role}/registers/{key_text(unit)}'
        rows.append([f'``{unit}``' if not unit.startswith('(') else unit,
                     (key + '/all', entry['all'], 0), (key + '/gated', entry['gated'], 0), gate_text,
                     (key + '/ungated_enable', entry['ungated enable'], 0),
                     (key + '/ungated_plain', entry['ungated plain'], 0)])
        for name in ('all', 'gated', 'ungated enable', 'ungated plain'):
            totals[name] += entry[name]
    rows.append(['all', (f'{role}/registers/all', totals['all'], 0),
                 (f'{role}/registers/gated', totals['gated'], 0), '',
                 (f'{role}/registers/ungated_enable', totals['ungated enable'], 0),
                 (f'{role}/registers/ungated_plain', totals['ungated plain'], 0)])
    record.table(['unit', 'registers', 'gated', 'behind', 'ungated, load enable', 'ungated, no enable'],
                 rows, compare=2)

    record.put(f'Load-enable registers on ungated flip-flops, by unit and register (bits grouped by '
               f'name). The flip-flop power is sign-off\'s for those bits, and the Q toggles are per '
               f'clock cycle, averaged over the bits. The D drivers show how the multiplexer was '
               f'mapped.')
    record.put()
    period = level.figures['period_ns'] * 1e-9
    rows = []
    unit_totals = defaultdict(lambda: [0, 0, 0.0])
    for base, entry in sorted(enables.items(), key=lambda item: (item[1]['unit'], -item[1]['bits'], item[0])):
        bits = [n for n in level.sink_of if register_kind(n)[1] == base and register_kind(n)[0] == 'enable'
                and level.sink_of[n]['domain'] == 'ungated']
        toggles = sum(pin_activity(level.activity, n, 'Q')[0] for n in bits) / len(bits) * period
        drivers = ', '.join(f'{v} {k.replace("sg13g2_", "")}' for k, v in
                            sorted(entry['drivers'].items(), key=lambda item: -item[1]))
        key = f'{role}/enable/{key_text(base)}'
        rows.append([f'``{entry["unit"]}``' if not entry['unit'].startswith('(') else entry['unit'],
                     f'``{leaf_name(base) if "/" not in base else base.split("/", 1)[1]}``',
                     (key + '/bits', entry['bits'], 0), (key + '/q_toggles', toggles, 4),
                     (key + '/mw', entry['mw'], 4), drivers])
        unit_totals[entry['unit']][0] += 1
        unit_totals[entry['unit']][1] += entry['bits']
        unit_totals[entry['unit']][2] += entry['mw']
    if rows:
        record.table(['unit', 'register', 'bits', 'Q toggles per cycle', 'flip-flops mW', 'D driven by'],
                     rows, compare=4)
        rows = []
        for unit, (count, bits, power) in sorted(unit_totals.items(), key=lambda item: -item[1][1]):
            key = f'{role}/enable_unit/{key_text(unit)}'
            rows.append([f'``{unit}``' if not unit.startswith('(') else unit, (key + '/registers', count, 0),
                         (key + '/bits', bits, 0), (key + '/mw', power, 3)])
        record.table(['unit', 'load-enable registers', 'bits', 'flip-flops mW'], rows, compare=3)
    else:
        record.put('None.')
        record.put()


def section_memories(record, level):
    role = level.role
    memories = level.memories()
    record.heading(f'Memories of the {level.role}', '-')
    record.put('The chip select is ``A_MEN``, and the wrappers drive ``A_REN`` and ``A_WEN`` as the '
               'select with and without the write, so their duties are the shares of read and write '
               'cycles. The kit\'s Liberty at sign-off\'s corner gives the energy of each rising edge of '
               '``A_CLK`` by the state of those three pins (the idle state costs nothing there). The '
               'access power below is that energy times the workload\'s read and write cycles, an '
               'estimate from the kit\'s view. Sign-off\'s own figure for each macro is far lower. '
               'Weighing each state by the product of the three pins\' duties instead, as if they were '
               'independent, gives a figure of the same order as sign-off\'s internal power of the '
               'macro (whose other pins add their own energies), which points to that weighing as the '
               'cause: a read needs the select and the read enable high together, and the product of '
               'two small duties is far smaller than either.')
    record.put()
    rows = []
    for memory in memories:
        key = f'{role}/memory/{key_text(memory["name"])}'
        rows.append([f'``{memory["name"]}``', memory['cell'].replace('RM_IHPSG13_1P_', '').replace('_c2_bm_bist', ''),
                     (key + '/select_pct', 100 * memory['select'], 3),
                     (key + '/read_pct', 100 * memory['read'], 3), (key + '/write_pct', 100 * memory['write'], 3),
                     f'{number(memory["read_pj"], 2)} / {number(memory["write_pj"], 2)} / '
                     f'{number(memory["idle_pj"], 2)}',
                     (key + '/access_mw', memory['read_mw'] + memory['write_mw'] + memory['idle_mw'], 4),
                     (key + '/product_mw', memory['product_mw'], 4),
                     (key + '/signoff_internal_mw', memory['signoff_internal_mw'], 4),
                     (key + '/signoff_mw', memory['signoff_mw'], 4)])
    record.table(['instance', 'macro', 'select duty %', 'reads %', 'writes %',
                  'pJ per edge: read / write / idle', 'clock pin and accesses mW (estimate)',
                  'same energies, duties multiplied, mW', 'sign-off internal mW', 'sign-off mW'],
                 rows, compare=6)
    if memories:
        cell = level.cells[memories[0]['cell']]
        farads = pin_capacitance(cell, 'A_CLK') * 1e-12
        volts = library_voltage(cell)
        microwatts = farads * volts ** 2 * memories[0]['edges_per_s'] * 1e6
        record.put(f'The clock pin itself loads its net with {number(farads * 1e15, 1)} fF, which the '
                   f'driving buffer\'s switching power counts: about {number(microwatts, 2)} uW a macro at '
                   f'{number(volts, 2)} V.')
        record.put()


def whole_run(level, folder):
    # The windows' way of running must give the level's sign-off figures again
    if not os.path.isdir(folder):
        fail(f'missing sign-off run folder {folder}')
    say(f'{level.role}: reading the whole run from {folder}')
    report = read_report(folder, POWER_FIGURES)
    for key in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw'):
        value = report['figures'][key]
        if abs(value - level.figures[key]) > 1e-6 * abs(level.figures[key]) + 1e-9:
            fail(f'{folder}: {key} is {value:.6f} mW where the sign-off run gave '
                 f'{level.figures[key]:.6f} mW, so the windowed runs do not see the same design')
    return level, report


def section_phases(record, bank, top, phases, wholes):
    record.heading('Power in the phases of the workload', '-')
    record.put('Sign-off\'s ``[power]`` table takes a window of the workload run (``from_ns``, '
               '``to_ns``). Each window below is a configuration of its own that includes the level\'s '
               'and sets the window, run with ``signoff run CONFIG --only power``. The top\'s own power '
               'of a window is taken from its instance list (all instances less the converter), and the '
               'chip total adds four banks from the bank\'s run of the same window where there is one.')
    record.put()
    for level, report in wholes:
        record.put(f'Run in the same way on the {level.role}\'s own configuration, with no window, '
                   f'sign-off gives clock, sequential and combinational power equal to the release run\'s '
                   f'(clock {number(report["figures"]["clock_power_mw"], 4)} mW), so the windowed runs '
                   f'see the same design and activity. Its ``power_mw`` is '
                   f'{number(report["figures"]["power_mw"], 4)} mW, with any bank counted as the windowed '
                   f'runs count it.')
        record.put()
    for phase in phases:
        if phase.level is not top:
            continue
        notes = [n for n in phase.report['checks']['power'].get('notes', [])
                 if 'macro_mw' in n or 'own run' in n]
        each = phase.banks_mw / max(len(top.hard), 1)
        record.put(f'The top\'s {phase.name} run counted each bank with {number(each, 3)} mW in its '
                   f'``power_mw``' + (f' (its note: "{notes[0]}")' if notes else '') + '.')
        record.put()
    rows = []
    for phase in phases:
        rows.append([phase.level.role, phase.name, phase.title, number(phase.from_ns, 0),
                     number(phase.to_ns, 0), number(phase.cycles, 0)])
    record.table(['level', 'window', 'what it covers', 'from ns', 'to ns', 'cycles'], rows)
    for level in (bank, top):
        own = [p for p in phases if p.level is level]
        if not own:
            continue
        record.put(f'The {level.role} by group, in mW:')
        record.put()
        header = ['group', 'whole run'] + [p.name for p in own]
        rows = []
        for group, figure, text in GROUPS:
            row = [text, (f'{level.role}/{figure}', level.figures[figure], 3)]
            for phase in own:
                row.append((f'{level.role}/phase/{phase.name}/{figure}', phase.figures[figure], 3))
            rows.append(row)
        row = ['sign-off ``power_mw``', (f'{level.role}/power_mw', level.figures['power_mw'], 3)]
        for phase in own:
            row.append((f'{level.role}/phase/{phase.name}/power_mw', phase.figures['power_mw'], 3))
        rows.append(row)
        if level is top:
            row = ['top\'s own power', ('top/own_mw', top.own_mw, 3)]
            for phase in own:
                row.append((f'top/phase/{phase.name}/own_mw', phase.own_mw, 3))
            rows.append(row)
            row = ['chip: top\'s own, converter and four banks of the same window',
                   ('top/power_mw', top.figures['power_mw'], 3)]
            for phase in own:
                twin = [p for p in phases if p.level is bank and p.name == phase.name]
                if twin:
                    total = phase.own_mw + phase.conv_mw + len(top.hard) * twin[0].figures['power_mw']
                    row.append((f'top/phase/{phase.name}/chip_mw', total, 3))
                else:
                    row.append('no bank run of this window')
            rows.append(row)
        record.table(header, rows, compare=list(range(1, len(header))))
        record.put(f'The {level.role}\'s units in the same windows, in mW (clock shared out as above):')
        record.put()
        units = level.units()
        order = sorted((u for u in units if u not in level.hard and u not in level.other_macros),
                       key=lambda u: -sum(units[u][g] for g in ('clock', 'sequential', 'combinational', 'macro')))
        rows = []
        for unit in order:
            total = sum(units[unit][g] for g in ('clock', 'sequential', 'combinational', 'macro'))
            row = [f'``{unit}``' if not unit.startswith('(') else unit,
                   (f'{level.role}/unit/{key_text(unit)}/total_mw', total, 3)]
            for phase in own:
                entry = phase.units.get(unit, {})
                value = sum(entry.get(g, 0.0) for g in ('clock', 'sequential', 'combinational', 'macro'))
                row.append((f'{level.role}/phase/{phase.name}/unit/{key_text(unit)}/total_mw', value, 3))
            rows.append(row)
        record.table(['unit', 'whole run'] + [p.name for p in own], rows,
                     compare=list(range(1, len(own) + 2)))

        # Gates and chip selects in each window
        rows = []
        for gate in level.gates():
            info = level.tree[gate['name']]
            row = [f'``{gate["name"]}`` open %', (f'{level.role}/gate/{key_text(gate["name"])}/open_pct',
                                                  100 * gate['open'], 3)]
            for phase in own:
                clock = pin_activity(phase.activity, gate['name'], info['in_pin'])[0]
                gated = pin_activity(phase.activity, gate['name'], info['out_pin'])[0]
                row.append((f'{level.role}/phase/{phase.name}/gate/{key_text(gate["name"])}/open_pct',
                            100 * gated / clock if clock else 0.0, 3))
            rows.append(row)
        for memory in level.memories():
            row = [f'``{memory["name"]}`` select %',
                   (f'{level.role}/memory/{key_text(memory["name"])}/select_pct', 100 * memory['select'], 3)]
            for phase in own:
                row.append((f'{level.role}/phase/{phase.name}/memory/{key_text(memory["name"])}/select_pct',
                            100 * pin_activity(phase.activity, memory['name'], 'A_MEN')[1], 3))
            rows.append(row)
        if rows:
            record.put(f'The {level.role}\'s clock gates and chip selects in the same windows:')
            record.put()
            record.table(['', 'whole run'] + [p.name for p in own], rows,
                         compare=list(range(1, len(own) + 2)))


def section_intro(record, args, bank, top, phases):
    record.put(f'This record takes apart the power that sign-off gave run {args.label} '
               f'({args.source}), from the build folder ``{args.build}``: the sign-off runs '
               f'``{bank.run}`` and ``{top.run}`` on the bench\'s workload run, their per-instance '
               f'lists, pin activities and final databases. ``scripts/power_table.py`` wrote the '
               f'whole page, this introduction included, from those files.')
    record.put()
    gates = bank.gates()
    ungated_mw, ungated_cells = bank.ungated_only_mw()
    by_unit, _, _ = bank.registers()
    gated = sum(e['gated'] for e in by_unit.values())
    every = sum(e['all'] for e in by_unit.values())
    text = (f'The bank draws {number(bank.figures["power_mw"], 2)} mW, of which the clock tree takes '
            f'{number(bank.figures["clock_power_mw"], 2)} mW '
            f'({number(percent(bank.figures["clock_power_mw"], bank.figures["power_mw"]), 0)}%). '
            f'{gated} of its {every} registers lie behind a clock gate')
    if gates:
        widest = max(gates, key=lambda g: g['registers'])
        text += (f', {widest["registers"]} of them behind ``{widest["name"]}``, which is open in '
                 f'{number(100 * widest["open"], 1)}% of the cycles')
    text += (f'. The {ungated_cells} clock cells that feed only the {every - gated} ungated registers '
             f'and the memories, delay buffers included, cost {number(ungated_mw, 2)} mW.')
    phase = {p.name: p for p in phases if p.level is bank}
    if 'dwell' in phase and 'tracking' in phase:
        text += (f' During a dwell the bank draws {number(phase["dwell"].figures["power_mw"], 2)} mW, '
                 f'and while tracking, with no dwell in progress, '
                 f'{number(phase["tracking"].figures["power_mw"], 2)} mW, of which '
                 f'{number(phase["tracking"].figures["clock_power_mw"], 2)} mW is clock.')
    record.put(text)
    record.put()
    ungated_mw, ungated_cells = top.ungated_only_mw()
    top_delay_mw = sum(e['mw'] for (kind, _), e in top.clock_kinds().items() if kind == 'delay buffer')
    by_unit, _, _ = top.registers()
    gated = sum(e['gated'] for e in by_unit.values())
    every = sum(e['all'] for e in by_unit.values())
    ungated = [e for e in top.delays if e['branch'] == 'ungated registers']
    text = (f'The top\'s own power is {number(top.own_mw, 2)} mW: ``power_mw`` '
            f'{number(top.figures["power_mw"], 2)} mW less the converter\'s '
            f'{number(top.other_macro_mw, 2)} mW and four banks of {number(bank.figures["power_mw"], 2)} mW. '
            f'Its clock tree takes {number(top.figures["clock_power_mw"], 2)} mW '
            f'({number(percent(top.figures["clock_power_mw"], top.own_mw), 0)}%), of which the '
            f'{ungated_cells} cells that feed only ungated registers and memories take '
            f'{number(ungated_mw, 2)} mW, and all delay buffers {number(top_delay_mw, 2)} mW. '
            f'Only {gated} of its {every} registers lie behind a gate.')
    if ungated:
        arrival = sum(e['arrival'] for e in ungated) / len(ungated)
        padding = sum(e['padding'] for e in ungated) / len(ungated)
        pins = [e for e in top.delays if e['sink'] in top.hard]
        text += (f' At the slow corner its ungated registers are clocked {number(arrival, 2)} ns after '
                 f'the port on average, {number(padding, 2)} ns ({number(percent(padding, arrival), 0)}%) '
                 f'of it in delay buffers')
        if pins:
            text += (f', while the bank clock pins are reached after '
                     f'{number(min(e["arrival"] for e in pins), 2)} to '
                     f'{number(max(e["arrival"] for e in pins), 2)} ns')
        text += '.'
    phase = {p.name: p for p in phases if p.level is top}
    if 'acquisition' in phase and 'tracking' in phase:
        text += (f' The top\'s own power is {number(phase["acquisition"].own_mw, 2)} mW during the search '
                 f'and {number(phase["tracking"].own_mw, 2)} mW while tracking.')
    record.put(text)
    record.put()
    record.put('Regenerate it with ``make power-table`` (variables in ``power.mk``); the figures also '
               'go to a csv that a later release gives back with ``--reference`` to get a comparison '
               'column beside each power column.')
    record.put()


def main():
    parser = argparse.ArgumentParser(description='Take sign-off\'s power of a build apart into a record.')
    parser.add_argument('--build', required=True, help='build folder that holds flow/ and signoff/')
    parser.add_argument('--bank', default='rch_bank', help='sign-off run of the bank')
    parser.add_argument('--top', default='rch_top', help='sign-off run of the top')
    parser.add_argument('--label', required=True, help='run label, such as R21')
    parser.add_argument('--source', default='', help='what gave the design, for the introduction')
    parser.add_argument('--phase', action='append', default=[],
                        help='LEVEL:NAME:CONFIG:FOLDER of a windowed power run (LEVEL bank or top)')
    parser.add_argument('--whole', action='append', default=[],
                        help='LEVEL:FOLDER of a power run of the level\'s own configuration like the windows')
    parser.add_argument('--reference', help='csv that this script wrote for another run')
    parser.add_argument('--target', action='append', default=[],
                        help='NAME:MAX, a power target in mW: bank (the bank\'s power_mw) or top_own')
    parser.add_argument('--out', required=True, help='record to write (.rst)')
    parser.add_argument('--csv', help='figures to write (.csv)')
    parser.add_argument('--scratch', default=os.path.join('build', 'power-table'),
                        help='folder for the clock arrival runs')
    args = parser.parse_args()
    try:
        bank = Level(args.build, args.bank, 'bank')
        bank.power_groups()
        top = Level(args.build, args.top, 'top')
        top.power_groups(bank)
        if len(top.hard) != 4:
            fail(f'the top holds {len(top.hard)} instances of {bank.report["top"]}, 4 expected')
        for level in (bank, top):
            level.clock_delays(args.build, args.scratch)
        phases = []
        for text in args.phase:
            parts = text.split(':')
            if len(parts) != 4 or parts[0] not in ('bank', 'top'):
                fail(f'--phase {text}: LEVEL:NAME:CONFIG:FOLDER expected')
            level = bank if parts[0] == 'bank' else top
            phases.append(Phase(level, parts[1], parts[2], parts[3]))
        wholes = []
        for text in args.whole:
            parts = text.split(':')
            if len(parts) != 2 or parts[0] not in ('bank', 'top'):
                fail(f'--whole {text}: LEVEL:FOLDER expected')
            wholes.append(whole_run(bank if parts[0] == 'bank' else top, parts[1]))

        record = Record(args.reference)
        record.put(f'.. Generated by scripts/power_table.py from the build at {args.build} (run {args.label}).')
        record.put('   Do not edit: make power-table writes it again.')
        record.put()
        record.heading(f'{args.label}: where the power goes', '=')
        section_intro(record, args, bank, top, phases)
        section_groups(record, bank, top)
        section_units(record, bank, bank.figures['power_mw'])
        section_units(record, top, top.own_mw)
        for level in (bank, top):
            section_clock(record, level)
            section_delays(record, level, bank if level is top else None)
        for level in (bank, top):
            section_gates(record, level)
            section_registers(record, level)
        for level in (bank, top):
            section_memories(record, level)
        if phases:
            section_phases(record, bank, top, phases, wholes)
        else:
            record.heading('Power in the phases of the workload', '-')
            record.put('No windowed power run was given, so this record has no phase table.')
            record.put()
        missed = []
        if args.target:
            values = {'bank': (bank.figures['power_mw'], 'the bank\'s ``power_mw``'),
                      'top_own': (top.own_mw, 'the top\'s own power')}
            record.heading('Targets', '-')
            record.put('Each target is a bound in mW on a figure of this record.')
            record.put()
            rows = []
            for text in args.target:
                name, _, bound = text.partition(':')
                if name not in values:
                    fail(f'--target {text}: NAME is bank or top_own')
                try:
                    bound = float(bound)
                except ValueError:
                    fail(f'--target {text}: MAX is no number')
                value, label = values[name]
                verdict = 'met' if value <= bound else 'missed'
                say(f'POWER TARGET {verdict.upper()} {name}: {value:.3f} mW, at most {bound:.3f} mW')
                if verdict == 'missed':
                    missed.append(name)
                rows.append([label, f'{value:.3f}', f'{bound:.3f}', verdict])
            record.table(['figure', 'mW', 'at most, mW', 'verdict'], rows)
        record.heading('What this record does not cover', '-')
        record.put('Power is sign-off\'s, on activity from a run without cell delays, so glitches are '
                   'left out. The bank\'s activity comes from the bench\'s first bank instance. The '
                   'memory access figures are estimates from the kit\'s Liberty. The insertion delays '
                   'are nominal at the slow corner, without the OCV derate that sign-off\'s timing adds.')
        record.put()
        record.write(args.out)
        say(f'wrote {args.out} ({len(record.figures)} figures)')
        if args.csv:
            record.write_csv(args.csv, args.label, f'the build at {args.build} (run {args.label})')
            say(f'wrote {args.csv}')
    except TableError as error:
        print(f'POWER TABLE FAIL: {error}', file=sys.stderr)
        return 1
    if missed:
        print(f'POWER TABLE FAIL: targets missed: {", ".join(missed)} (the record is written)')
        return 2
    print('POWER TABLE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
