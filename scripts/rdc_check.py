#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# word-level flip-flops: clock pin, asynchronous pins, pins sampled at the clock edge
FLOPS = {
    '$dff': ('CLK', (), ('D',)),
    '$dffe': ('CLK', (), ('D', 'EN')),
    '$adff': ('CLK', ('ARST',), ('D',)),
    '$adffe': ('CLK', ('ARST',), ('D', 'EN')),
    '$sdff': ('CLK', (), ('D', 'SRST')),
    '$sdffe': ('CLK', (), ('D', 'EN', 'SRST')),
    '$sdffce': ('CLK', (), ('D', 'EN', 'SRST')),
    '$dffsr': ('CLK', ('SET', 'CLR'), ('D',)),
    '$dffsre': ('CLK', ('SET', 'CLR'), ('D', 'EN')),
    '$aldff': ('CLK', ('ALOAD', 'AD'), ('D',)),
    '$aldffe': ('CLK', ('ALOAD', 'AD'), ('D', 'EN')),
}
ASYNC_POLARITY = {'ARST': 'ARST_POLARITY', 'SET': 'SET_POLARITY', 'CLR': 'CLR_POLARITY',
                  'ALOAD': 'ALOAD_POLARITY'}

BITWISE = {'$and', '$or', '$xor', '$xnor', '$not', '$pos', '$buf'}
CARRY = {'$add', '$sub', '$neg'}
WHOLE = {'$mul', '$div', '$mod', '$divfloor', '$modfloor', '$pow', '$shl', '$shr', '$sshl', '$sshr',
         '$shift', '$shiftx', '$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge',
         '$reduce_and', '$reduce_or', '$reduce_xor', '$reduce_xnor', '$reduce_bool',
         '$logic_not', '$logic_and', '$logic_or', '$bmux', '$demux', '$lut', '$sop'}
SELECT = {'$mux', '$pmux', '$bwmux', '$concat', '$slice'}
COMBINATIONAL = BITWISE | CARRY | WHOLE | SELECT

# the kit cells that the RTL instantiates, any other cell stops the check
MUX_CELLS = 'sg13g2_mux2_'
GATE_CELLS = 'sg13g2_slgcp_'
MACRO_CELLS = 'RM_IHPSG13_'

SYNCHRONIZERS = ('rbc_sync', 'rbc_reset_sync', 'rbc_reset_sync_clocked')
CLOCK_WRAPPERS = ('rbc_clock_gate', 'rbc_clock_mux')


def is_net(bit):
    return isinstance(bit, int)


def parameter(cell, name, default=0):
    value = cell.get('parameters', {}).get(name, default)
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {'0', '1'}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"parameter {name} of a {cell['type']} cell reads {value!r}")


class Design:
    def __init__(self, data, top, ties):
        modules = data.get('modules')
        if not isinstance(modules, dict) or top not in modules:
            raise Unreadable(f'no module {top} in the netlist')
        if 'instances' not in data:
            raise Unreadable('the netlist carries no instance list')
        self.instances = data['instances']
        self.module = modules[top]
        self.cells = self.module.get('cells', {})
        self.ports = self.module.get('ports', {})
        self.ties = ties
        self.driver = {}
        self.value = {}
        self.names = defaultdict(list)
        self.read_names()
        self.read_ports()
        self.read_cells()

    # names

    def read_names(self):
        for name, net in self.module.get('netnames', {}).items():
            for index, bit in enumerate(net.get('bits', [])):
                if is_net(bit):
                    self.names[bit].append((name, index))

    def bit_name(self, bit):
        choices = self.names.get(bit)
        if not choices:
            return None
        public = [c for c in choices if not c[0].startswith(('_', '$'))] or choices
        return min(public, key=lambda c: '.' not in c[0])

    def word_name(self, bits):
        # the fewest names that cover the bits, where a wire of the top is only an alias
        left = [b for b in bits if is_net(b) and b in self.names]
        order = {name: n for n, name in enumerate(self.module.get('netnames', {}))}
        chosen = []
        while left:
            counts = defaultdict(int)
            for bit in left:
                for name, _ in self.names[bit]:
                    counts[name] += 1
            public = [n for n in counts if not n.startswith(('_', '$'))] or list(counts)
            best = min(public, key=lambda n: (-counts[n], '.' not in n, n in self.ports, order.get(n, 0)))
            chosen.append(best)
            left = [b for b in left if best not in (n for n, _ in self.names[b])]
        text = []
        for name in chosen:
            width = len(self.module['netnames'][name]['bits'])
            indexes = sorted(i for b in bits if is_net(b) for n, i in self.names.get(b, []) if n == name)
            if len(indexes) == width:
                text.append(name)
            elif len(indexes) == 1:
                text.append(f'{name}[{indexes[0]}]')
            else:
                text.append(f'{name}[{indexes[-1]}:{indexes[0]}]')
        return ', '.join(text) or None

    def instance_of(self, name, modules):
        parts = name.split('.')
        for length in range(len(parts) - 1, 0, -1):
            path = '.'.join(parts[:length])
            if self.instances.get(path) in modules:
                return path
        return None

    # structure

    def read_ports(self):
        for name, port in self.ports.items():
            if port.get('direction') != 'input':
                continue
            for bit in port['bits']:
                if is_net(bit):
                    self.driver[bit] = ('port', name)
                    if name in self.ties:
                        self.value[bit] = self.ties[name]

    def read_cells(self):
        self.flops = []
        self.macros = []
        self.comb = []
        for name, cell in self.cells.items():
            kind = cell.get('type', '')
            if kind in FLOPS:
                self.flops.append(name)
            elif kind.startswith(MACRO_CELLS):
                self.macros.append(name)
            elif kind in COMBINATIONAL or kind.startswith(MUX_CELLS):
                self.comb.append(name)
            elif not kind.startswith(GATE_CELLS):
                raise Unreadable(f'cell {name} has the unknown type {kind}')
            if kind.startswith('$'):
                outputs = [pin for pin in ('Y', 'Q') if pin in cell['connections']]
            else:
                outputs = [pin for pin, way in cell.get('port_directions', {}).items() if way == 'output']
                if not outputs:
                    raise Unreadable(f'cell {name} ({kind}) has no pin directions')
            for pin in outputs:
                for index, bit in enumerate(cell['connections'][pin]):
                    if is_net(bit):
                        self.driver[bit] = ('cell', name, pin, index)

    def pin(self, cell, name):
        return cell['connections'].get(name, [])

    # constants from the tied ports

    def known(self, bit):
        if is_net(bit):
            return self.value.get(bit)
        return bit if bit in ('0', '1') else None

    def evaluate(self):
        changed = True
        while changed:
            changed = False
            for name in self.comb:
                cell = self.cells[name]
                for pin, index, bit in self.outputs(cell):
                    if bit in self.value:
                        continue
                    result = self.evaluate_bit(cell, pin, index)
                    if result is not None:
                        self.value[bit] = result
                        changed = True

    def outputs(self, cell):
        pin = 'X' if cell['type'].startswith(MUX_CELLS) else 'Y'
        return [(pin, i, b) for i, b in enumerate(self.pin(cell, pin)) if is_net(b)]

    def extended(self, cell, pin, index):
        bits = self.pin(cell, pin)
        if index < len(bits):
            return bits[index]
        signed = parameter(cell, pin + '_SIGNED') and parameter(cell, 'B_SIGNED' if pin == 'A' else 'A_SIGNED', 1)
        return bits[-1] if signed and bits else '0'

    def evaluate_bit(self, cell, pin, index):
        kind = cell['type']
        if kind.startswith(MUX_CELLS):
            select = self.known(self.pin(cell, 'S')[0])
            if select is not None:
                return self.known(self.pin(cell, 'A1' if select == '1' else 'A0')[0])
            return None
        if kind in ('$not', '$pos', '$buf'):
            a = self.known(self.extended(cell, 'A', index))
            if a is None:
                return None
            return ('1' if a == '0' else '0') if kind == '$not' else a
        if kind in ('$and', '$or', '$xor', '$xnor'):
            a = self.known(self.extended(cell, 'A', index))
            b = self.known(self.extended(cell, 'B', index))
            if kind == '$and' and '0' in (a, b):
                return '0'
            if kind == '$or' and '1' in (a, b):
                return '1'
            if a is None or b is None:
                return None
            x, y = a == '1', b == '1'
            result = {'$and': x and y, '$or': x or y, '$xor': x != y, '$xnor': x == y}[kind]
            return '1' if result else '0'
        if kind == '$mux':
            select = self.known(self.pin(cell, 'S')[0])
            if select is None:
                return None
            return self.known(self.pin(cell, 'B' if select == '1' else 'A')[index])
        if kind in ('$logic_not', '$reduce_or', '$reduce_bool', '$reduce_and') and index == 0:
            values = [self.known(b) for b in self.pin(cell, 'A')]
            if kind == '$reduce_and':
                return '0' if '0' in values else ('1' if None not in values else None)
            if '1' in values:
                return '0' if kind == '$logic_not' else '1'
            if None in values:
                return None
            return '1' if kind == '$logic_not' else '0'
        return None

    # combinational fan-in of one output bit

    def fanin(self, cell, pin, index):
        kind = cell['type']
        if kind.startswith(MUX_CELLS):
            select = self.known(self.pin(cell, 'S')[0])
            if select is not None:
                return self.pin(cell, 'A1' if select == '1' else 'A0')
            return self.pin(cell, 'A0') + self.pin(cell, 'A1') + self.pin(cell, 'S')
        if kind in BITWISE:
            bits = [self.extended(cell, 'A', index)]
            if 'B' in cell['connections']:
                bits.append(self.extended(cell, 'B', index))
            return bits
        if kind in CARRY:
            bits = []
            for side in ('A', 'B'):
                if side in cell['connections']:
                    bits += [self.extended(cell, side, i) for i in range(index + 1)]
            return bits
        if kind == '$mux':
            select = self.known(self.pin(cell, 'S')[0])
            if select is not None:
                return [self.pin(cell, 'B' if select == '1' else 'A')[index]]
            return [self.pin(cell, 'A')[index], self.pin(cell, 'B')[index]] + self.pin(cell, 'S')
        if kind == '$bwmux':
            return [self.pin(cell, side)[index] for side in ('A', 'B', 'S')]
        if kind == '$pmux':
            width = parameter(cell, 'WIDTH')
            choices = self.pin(cell, 'B')
            bits = [self.pin(cell, 'A')[index]] + self.pin(cell, 'S')
            return bits + [choices[k * width + index] for k in range(len(choices) // width)]
        if kind == '$concat':
            joined = self.pin(cell, 'A') + self.pin(cell, 'B')
            return [joined[index]]
        if kind == '$slice':
            return [self.pin(cell, 'A')[parameter(cell, 'OFFSET') + index]]
        return [b for p, way in cell['port_directions'].items() if way == 'input' for b in self.pin(cell, p)]


class Check:
    def __init__(self, design):
        self.design = design
        self.sources = []
        self.source_of = {}
        self.unknown = self.add_source({'kind': 'unknown', 'name': 'x'})
        self.widths = {}

    def add_source(self, source):
        self.sources.append(source)
        return len(self.sources) - 1

    def run(self):
        d = self.design
        d.evaluate()
        self.read_sources()
        self.cones()
        self.resolve_clocks()
        self.resolve_resets()
        self.read_receivers()
        self.storage_resets()
        return self.crossings()

    # sources: flip-flops, macro outputs and input ports

    def read_sources(self):
        d = self.design
        self.flop_source = {}
        for name in d.flops:
            cell = d.cells[name]
            bits = d.pin(cell, 'Q')
            label = d.word_name(bits) or name
            first = next((d.bit_name(b) for b in bits if is_net(b) and d.bit_name(b)), None)
            index = self.add_source({'kind': 'flop', 'cell': name, 'name': label,
                                     'path': first[0] if first else name})
            self.flop_source[name] = index
            for bit in bits:
                if is_net(bit):
                    self.source_of[bit] = index
        for name in d.macros:
            cell = d.cells[name]
            for pin, way in cell['port_directions'].items():
                if way != 'output':
                    continue
                index = self.add_source({'kind': 'macro', 'cell': name, 'name': f'{name} {pin}',
                                         'clock_pin': self.macro_clock_pin(cell, pin)})
                for bit in d.pin(cell, pin):
                    if is_net(bit):
                        self.source_of[bit] = index
        self.port_source = {}
        for name, port in d.ports.items():
            if port.get('direction') != 'input' or name in d.ties:
                continue
            index = self.add_source({'kind': 'port', 'name': name})
            self.port_source[name] = index
            for bit in port['bits']:
                if is_net(bit):
                    self.source_of[bit] = index

    def macro_clock_pin(self, cell, pin):
        clocks = [p for p in cell['port_directions'] if p.endswith('_CLK')]
        owners = [c for c in clocks if pin.startswith(c[:-3])]
        if not owners:
            raise Unreadable(f'no clock pin of macro {cell["type"]} owns pin {pin}')
        return max(owners, key=len)

    # cones: the sources that reach each net through combinational logic

    def cones(self):
        d = self.design
        self.edges = {}
        clock_cells = {n for n in d.cells if d.instance_of(n, CLOCK_WRAPPERS)}
        for name in d.comb:
            if name in clock_cells:
                continue
            cell = d.cells[name]
            for pin, index, bit in d.outputs(cell):
                if bit not in d.value:
                    self.edges[bit] = d.fanin(cell, pin, index)
        self.cone = {}
        index_of = {}
        low = {}
        stack = []
        on_stack = set()
        counter = 0
        for root in list(self.edges):
            if root in index_of:
                continue
            work = [(root, 0)]
            while work:
                node, position = work.pop()
                if position == 0:
                    index_of[node] = low[node] = counter
                    counter += 1
                    stack.append(node)
                    on_stack.add(node)
                children = [b for b in self.edges[node] if is_net(b) and b in self.edges and b not in d.value]
                advanced = False
                while position < len(children):
                    child = children[position]
                    position += 1
                    if child not in index_of:
                        work.append((node, position))
                        work.append((child, 0))
                        advanced = True
                        break
                    if child in on_stack:
                        low[node] = min(low[node], index_of[child])
                if advanced:
                    continue
                if low[node] == index_of[node]:
                    members = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        members.append(member)
                        if member == node:
                            break
                    mask = 0
                    inside = set(members)
                    for member in members:
                        for bit in self.edges[member]:
                            mask |= self.leaf(bit, inside)
                    for member in members:
                        self.cone[member] = mask
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])

    def leaf(self, bit, members=()):
        d = self.design
        if not is_net(bit):
            return 1 << self.unknown if bit in ('x', 'z') else 0
        if bit in d.value or bit in members:
            return 0
        if bit in self.cone:
            return self.cone[bit]
        if bit in self.source_of:
            return 1 << self.source_of[bit]
        if bit in self.edges:
            raise Unreadable(f'net {bit} was left out of the cone search')
        driver = d.driver.get(bit)
        if driver and driver[0] == 'cell':
            return 0
        return 1 << self.unknown

    def members(self, mask):
        index = 0
        while mask:
            if mask & 1:
                yield index
            mask >>= 1
            index += 1

    # clocks, traced back to a port through clock muxes and gates

    def trace_clock(self, bit, what):
        d = self.design
        gates = []
        while True:
            if not is_net(bit) or bit in d.value:
                raise Unreadable(f'the clock of {what} is constant')
            driver = d.driver.get(bit)
            if driver is None:
                raise Unreadable(f'the clock of {what} has no driver')
            if driver[0] == 'port':
                return driver[1], gates
            _, name, pin, index = driver
            cell = d.cells[name]
            kind = cell['type']
            if kind.startswith(GATE_CELLS):
                gates.append(name)
                bit = d.pin(cell, 'CLK')[0]
            elif kind.startswith(MUX_CELLS) or kind == '$mux':
                select = d.known(d.pin(cell, 'S')[0])
                if select is None:
                    raise Unreadable(f'the clock of {what} passes {name}, whose select is not tied')
                if kind == '$mux':
                    bit = d.pin(cell, 'B' if select == '1' else 'A')[index]
                else:
                    bit = d.pin(cell, 'A1' if select == '1' else 'A0')[0]
            elif kind in ('$pos', '$buf', '$not'):
                bit = d.pin(cell, 'A')[index]
            else:
                raise Unreadable(f'the clock of {what} comes from {name} ({kind})')

    def resolve_clocks(self):
        d = self.design
        self.clock = {}
        self.gates_of = {}
        for name in d.flops:
            cell = d.cells[name]
            what = self.sources[self.flop_source[name]]['name']
            self.clock[name], self.gates_of[name] = self.trace_clock(d.pin(cell, 'CLK')[0], what)
        for index, source in enumerate(self.sources):
            if source['kind'] == 'macro':
                cell = d.cells[source['cell']]
                bit = d.pin(cell, source['clock_pin'])[0]
                source['clock'] = self.trace_clock(bit, source['name'])[0] if d.known(bit) is None else None

    # resets: the ports that can change a flip-flop between its clock edges

    def async_mask(self, name):
        d = self.design
        cell = d.cells[name]
        mask = 0
        for pin in FLOPS[cell['type']][1]:
            polarity = ASYNC_POLARITY.get(pin)
            for bit in d.pin(cell, pin):
                value = d.known(bit)
                if value is not None and polarity:
                    continue
                mask |= self.leaf(bit)
        return mask

    def resolve_resets(self):
        d = self.design
        self.resets = {}
        direct = {}
        for name in d.flops:
            mask = self.async_mask(name)
            label = self.sources[self.flop_source[name]]['name']
            if mask >> self.unknown & 1:
                raise Unreadable(f'the reset of {label} cannot be resolved')
            ports = set()
            flops = set()
            for index in self.members(mask):
                source = self.sources[index]
                if source['kind'] == 'port':
                    ports.add(source['name'])
                elif source['kind'] == 'flop':
                    flops.add(source['cell'])
            direct[name] = (ports, flops)
            self.resets[name] = set(ports)
        changed = True
        while changed:
            changed = False
            for name, (ports, flops) in direct.items():
                merged = set(ports)
                for other in flops:
                    merged |= self.resets[other]
                if merged != self.resets[name]:
                    self.resets[name] = merged
                    changed = True
        self.reset_inputs = sorted(set().union(*self.resets.values())) if self.resets else []
        for name, index in self.flop_source.items():
            self.sources[index]['resets'] = frozenset(self.resets[name])
            self.sources[index]['clock'] = self.clock[name]
        for name, index in self.port_source.items():
            source = self.sources[index]
            source['resets'] = frozenset([name]) if name in self.reset_inputs else frozenset()
            source['clock'] = None
        for source in self.sources:
            source.setdefault('resets', frozenset())

    # receivers: flip-flops and macro ports, with the nets that they sample

    def read_receivers(self):
        d = self.design
        self.receivers = []
        for name in d.flops:
            cell = d.cells[name]
            bits = [b for pin in FLOPS[cell['type']][2] for b in d.pin(cell, pin)]
            for gate in self.gates_of[name]:
                gate_cell = d.cells[gate]
                bits += d.pin(gate_cell, 'GATE') + d.pin(gate_cell, 'SCE')
            source = self.sources[self.flop_source[name]]
            self.receivers.append({'name': source['name'], 'path': source['path'], 'cell': name,
                                   'clock': self.clock[name],
                                   'resets': frozenset(self.resets[name]), 'bits': bits,
                                   'source': self.flop_source[name]})
        for name in d.macros:
            cell = d.cells[name]
            groups = defaultdict(list)
            for pin, way in cell['port_directions'].items():
                if way == 'input' and not pin.endswith('_CLK'):
                    groups[self.macro_clock_pin(cell, pin)].append(pin)
            for clock_pin, pins in sorted(groups.items()):
                if d.known(d.pin(cell, clock_pin)[0]) is not None:
                    continue
                clock = self.trace_clock(d.pin(cell, clock_pin)[0], f'{name} {clock_pin}')[0]
                for pin in pins:
                    self.receivers.append({'name': f'{name} {pin}', 'cell': name, 'clock': clock,
                                           'resets': frozenset(), 'bits': d.pin(cell, pin),
                                           'source': None, 'storage': True})
        for receiver in self.receivers:
            mask = 0
            for bit in receiver['bits']:
                mask |= self.leaf(bit)
            receiver['mask'] = mask & ~(1 << self.unknown)
            if receiver['source'] is not None and not receiver['resets']:
                receiver['storage'] = True

    def storage_resets(self):
        # a register or macro without reset counts as cleared by the resets that all of its readers
        # share, because a reader that the same reset clears takes nothing written before it
        readers = defaultdict(list)
        for receiver in self.receivers:
            for index in self.members(receiver['mask']):
                readers[index].append(receiver)
        everything = frozenset(self.reset_inputs)
        storage = [r for r in self.receivers if r.get('storage')]
        for receiver in storage:
            receiver['resets'] = everything
        changed = True
        while changed:
            changed = False
            for receiver in storage:
                shared = everything
                for index in self.storage_outputs(receiver):
                    for reader in readers[index]:
                        if reader is not receiver and reader['cell'] != receiver['cell']:
                            shared = shared & reader['resets']
                if shared != receiver['resets']:
                    receiver['resets'] = shared
                    changed = True

    def storage_outputs(self, receiver):
        if receiver['source'] is not None:
            return [receiver['source']]
        return [i for i, s in enumerate(self.sources) if s['kind'] == 'macro' and s['cell'] == receiver['cell']]

    # crossings

    def crossings(self):
        d = self.design
        found = []
        for receiver in self.receivers:
            sync = d.instance_of(receiver['path'], SYNCHRONIZERS) if receiver['source'] is not None else None
            for index in self.members(receiver['mask']):
                source = self.sources[index]
                missing = source['resets'] - receiver['resets']
                if not missing or index == receiver['source']:
                    continue
                # a reset moves several bits of a Gray word at once, which only a synchronizer of
                # one bit takes safely
                if sync:
                    inside = source['kind'] == 'flop' and d.instance_of(source['path'], SYNCHRONIZERS) == sync
                    if inside or self.sync_width(sync) <= 1:
                        continue
                found.append((source, receiver, frozenset(missing), sync))
        return found

    def sync_width(self, path):
        if path in self.widths:
            return self.widths[path]
        d = self.design
        first = 0
        for receiver in self.receivers:
            if receiver['source'] is None or d.instance_of(receiver['path'], SYNCHRONIZERS) != path:
                continue
            for index in self.members(receiver['mask']):
                source = self.sources[index]
                if source['kind'] != 'flop' or d.instance_of(source['path'], SYNCHRONIZERS) != path:
                    first += sum(1 for b in d.pin(d.cells[receiver['cell']], 'Q') if is_net(b))
                    break
        self.widths[path] = first
        return first


def read_waivers(path):
    waivers = []
    with open(path) as handle:
        lines = handle.read().split('\n')
    entry = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            entry = None
            continue
        if line.startswith('  ') and entry is not None:
            entry['reason'] += ' ' + line.strip()
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise Unreadable(f'{path}:{number}: a waiver needs a source, a receiver and a reason')
        entry = {'source': fields[0], 'receiver': fields[1], 'reason': fields[2], 'pairs': 0}
        waivers.append(entry)
    return waivers


def apply_waivers(found, waivers):
    kept = []
    for item in found:
        source, receiver = item[0], item[1]
        for waiver in waivers:
            if fnmatch.fnmatchcase(source['name'], waiver['source']) and \
                    fnmatch.fnmatchcase(receiver['name'], waiver['receiver']):
                waiver['pairs'] += 1
                break
        else:
            kept.append(item)
    for waiver in waivers:
        print(f"waived {counted(waiver['pairs'], 'register pair')}: {waiver['source']} -> {waiver['receiver']}, "
              f"{waiver['reason']}")
    unused = [w for w in waivers if w['pairs'] == 0]
    if unused:
        raise Unreadable(f"waiver {unused[0]['source']} -> {unused[0]['receiver']} matches no crossing")
    return kept


def counted(number, noun):
    return f'{number} {noun}' if number == 1 else f'{number} {noun}s'


def resets_text(resets):
    return ' '.join(sorted(resets)) or 'none'


def receiver_kind(receiver, sync):
    resets = resets_text(receiver['resets'])
    if sync:
        return 'receiving register', f'of multi-bit synchronizer {sync} on {resets}'
    if receiver['source'] is None:
        return 'receiving macro pin', f'read by registers on {resets},'
    if receiver.get('storage'):
        return 'receiving register', f'without reset, read by registers on {resets},'
    return 'receiving register', f'on {resets}'


def report(check, found, top, pairs):
    d = check.design
    registers = len(d.flops)
    tied = ''.join(f'; {k} tied to {v}' for k, v in sorted(d.ties.items()))
    print(f'rdc {top}: reset inputs {resets_text(check.reset_inputs)}; {registers} flip-flop cells, '
          f'{len(d.macros)} macros{tied}')
    groups = defaultdict(lambda: defaultdict(set))
    for source, receiver, missing, sync in found:
        key = (resets_text(missing), receiver['clock'], source.get('clock') or 'no clock',
               resets_text(source['resets']), receiver_kind(receiver, sync))
        groups[key][source['name']].add(receiver['name'])
    total = 0
    for number, key in enumerate(sorted(groups), 1):
        missing, receiver_clock, source_clock, source_resets, kind = key
        members = groups[key]
        targets = sorted(set().union(*members.values()))
        count = sum(len(t) for t in members.values())
        total += count
        print()
        print(f'crossing {number}: {missing} into {receiver_clock}')
        print(f'  {counted(len(members), "source register")} on {source_resets} in {source_clock}')
        for name in sorted(members):
            print(f'    {name}')
        print(f'  {counted(len(targets), kind[0])} {kind[1]} in {receiver_clock}')
        for name in targets:
            print(f'    {name}')
        print(f'  {counted(count, "register pair")}')
        if pairs:
            for name in sorted(members):
                for target in sorted(members[name]):
                    print(f'    {name} -> {target}')
    sources = {s['name'] for s, _, _, _ in found}
    receivers = {r['name'] for _, r, _, _ in found}
    print()
    if found:
        print(f'FAIL rdc {top}: {counted(len(groups), "crossing")}, {counted(total, "register pair")}, '
              f'{counted(len(sources), "source register")}, {counted(len(receivers), "receiving register")}')
    else:
        print(f'PASS rdc {top}: no crossing among {registers} flip-flop cells and {len(d.macros)} macros')


def main():
    parser = argparse.ArgumentParser(description='reset-domain crossings of a flat word-level netlist')
    parser.add_argument('netlist')
    parser.add_argument('--top', default='afyon_rbc')
    parser.add_argument('--tie', action='append', default=[], metavar='PORT=VALUE',
                        help='an input held at 0 or 1, such as scan_mode=0')
    parser.add_argument('--pairs', action='store_true', help='list every source and receiving register pair')
    parser.add_argument('--waive', metavar='FILE', help='crossings taken as safe, each with its reason')
    args = parser.parse_args()

    # any failure here means that the design was not checked, so it never ends as a pass
    try:
        ties = {}
        for item in args.tie:
            port, _, value = item.partition('=')
            if value not in ('0', '1'):
                raise Unreadable(f'--tie {item} needs a value of 0 or 1')
            ties[port] = value
        with open(args.netlist) as handle:
            data = json.load(handle)
        design = Design(data, args.top, ties)
        missing = [p for p in ties if p not in design.ports]
        if missing:
            raise Unreadable(f'no input {missing[0]} to tie')
        check = Check(design)
        found = check.run()
        if args.waive:
            found = apply_waivers(found, read_waivers(args.waive))
        report(check, found, args.top, args.pairs)
    except Exception as error:
        kind = '' if isinstance(error, Unreadable) else f'{type(error).__name__}: '
        print(f'ERROR rdc {args.top}: {kind}{error}')
        return 2
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())
