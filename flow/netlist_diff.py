# Netlist difference for a functional ECO

import argparse
import json
import random
import re
import sys
import time
from collections import defaultdict

from pysat.solvers import Solver

TIES = {'sg13g2_tiehi': '1', 'sg13g2_tielo': '0'}
WIDTH = 4096
MASK = (1 << WIDTH) - 1
CANDIDATES = 64


# Read the output functions of the kit's cells from Liberty
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell is not None:
            functions[cell][pin] = parse_function(match.group(1))
    return functions


# Parse a Liberty function into a tree of ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y), pins and constants
def parse_function(text):
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ('+', '^'):
            operator = 'or' if take() == '+' else 'xor'
            left = (operator, left, term())
        return left

    def term():
        left = factor()
        while peek() == '*':
            take()
            left = ('and', left, factor())
        return left

    def factor():
        token = take()
        if token == '!':
            return ('not', factor())
        if token == '(':
            inner = expression()
            take()
            return inner
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    tree = expression()
    if position != len(tokens):
        raise ValueError(f'unparsed function {text}')
    return tree


def simulate_width(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~simulate_width(tree[1], values, mask) & mask
    left = simulate_width(tree[1], values, mask)
    right = simulate_width(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def simulate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return MASK if tree[1] else 0
    if kind == 'not':
        return ~simulate(tree[1], values) & MASK
    left = simulate(tree[1], values)
    right = simulate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# Encode a tree as clauses, returning the literal of its value
def encode(tree, literals, solver, counter):
    kind = tree[0]
    if kind == 'pin':
        return literals[tree[1]]
    if kind == 'const':
        return counter.true if tree[1] else -counter.true
    if kind == 'not':
        return -encode(tree[1], literals, solver, counter)
    left = encode(tree[1], literals, solver, counter)
    right = encode(tree[2], literals, solver, counter)
    out = counter.fresh()
    if kind == 'and':
        solver.add_clause([-out, left])
        solver.add_clause([-out, right])
        solver.add_clause([out, -left, -right])
    elif kind == 'or':
        solver.add_clause([out, -left])
        solver.add_clause([out, -right])
        solver.add_clause([-out, left, right])
    else:
        solver.add_clause([-out, left, right])
        solver.add_clause([-out, -left, -right])
        solver.add_clause([out, -left, right])
        solver.add_clause([out, left, -right])
    return out


class Counter:
    def __init__(self, solver):
        self.last = 0
        self.true = self.fresh()
        solver.add_clause([self.true])

    def fresh(self):
        self.last += 1
        return self.last


# Read a flat netlist that Yosys wrote as JSON, one entry for each bit of each pin
def read_netlist(path, top):
    module = json.load(open(path))['modules'][top]
    ports = {}
    port_bits = {}
    for name, port in module['ports'].items():
        for index, bit in enumerate(port['bits']):
            pin = name if len(port['bits']) == 1 else f'{name}[{index}]'
            ports[pin] = port['direction']
            port_bits[pin] = bit
    cells = {}
    for name, cell in module['cells'].items():
        pins = {}
        outputs = []
        for port, bits in cell['connections'].items():
            for index, bit in enumerate(bits):
                pin = port if len(bits) == 1 else f'{port}[{index}]'
                pins[pin] = bit
                if cell['port_directions'][port] == 'output':
                    outputs.append(pin)
        cells[name] = {'master': cell['type'], 'pins': pins, 'outputs': outputs}
    bit_names = defaultdict(list)
    for name, net in module['netnames'].items():
        if not name.startswith(('_', '$')):
            for bit in net['bits']:
                bit_names[bit].append(name)
    return ports, port_bits, cells, bit_names


# Name a cell as the database does, and give new logic cells a name of the ECO's own
def database_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def new_cell_name(name, cell):
    if is_register(cell):
        return database_name(name)
    match = re.fullmatch(r'_(\d+)_', name)
    return f'eco_{match.group(1)}' if match else 'eco_' + re.sub(r'\W', '_', name)


def is_register(cell):
    return cell['master'].startswith(('sg13g2_dfr', 'sg13g2_sdfr', 'sg13g2_dll', 'sg13g2_dlh'))


# Registers, clock gates, macros and partitions keep their names and are sources of logic
def is_boundary(cell):
    return not cell['master'].startswith('sg13g2_') or 'gcp' in cell['master'] or is_register(cell)


class Netlist:
    def __init__(self, label, path, top, functions):
        self.label = label
        self.ports, self.port_bits, self.cells, self.bit_names = read_netlist(path, top)
        self.functions = functions
        self.driver = {}
        for pin, direction in self.ports.items():
            if direction == 'input':
                self.driver[self.port_bits[pin]] = ('port', pin)
        for name, cell in self.cells.items():
            for pin in cell['outputs']:
                self.driver[cell['pins'][pin]] = (name, pin)

    # Order the logic cells so that each comes after its drivers
    def logic_order(self):
        logic = [name for name, cell in self.cells.items() if not is_boundary(cell)]
        state = {}
        order = []
        for root in logic:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[name]
                for pin, bit in cell['pins'].items():
                    if pin in cell['outputs'] or isinstance(bit, str):
                        continue
                    source = self.driver.get(bit)
                    if source and source[0] != 'port' and not is_boundary(self.cells[source[0]]) \
                            and not state.get(source[0]):
                        stack.append((source[0], False))
        return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    start = time.time()

    def progress(text):
        print(f'netlist_diff: {text} ({time.time() - start:.0f} s)', flush=True)

    functions = read_functions(args.liberty)
    old = Netlist('old', args.old, args.top, functions)
    new = Netlist('new', args.new, args.top, functions)
    progress(f'read {len(old.cells)} and {len(new.cells)} cells')
    if old.ports != new.ports:
        sys.exit('netlist_diff: the two netlists have different ports')

    # Give each source of logic one variable, shared where both netlists have it by name
    solver = Solver(name='g3')
    counter = Counter(solver)
    rng = random.Random(1)
    source_literal = {}
    signature = {}

    def source(key):
        if key not in source_literal:
            source_literal[key] = counter.fresh()
            signature[key] = rng.getrandbits(WIDTH)
        return source_literal[key]

    def bit_value(netlist, bit, shared):
        # shared maps a new cell's name to the old one's
        if isinstance(bit, str):
            return ('const', 1 if bit == '1' else 0)
        driver = netlist.driver.get(bit)
        if driver is None:
            return ('const', 0)
        name, pin = driver
        if name == 'port':
            return ('source', ('port', pin))
        cell = netlist.cells[name]
        if cell['master'] in TIES:
            return ('const', 1 if cell['master'] == 'sg13g2_tiehi' else 0)
        if is_boundary(cell):
            if netlist is new and name in shared:
                return ('source', ('inst', shared[name], pin))
            if netlist is old and name in shared_old:
                return ('source', ('inst', name, pin))
            return ('source', (netlist.label, name, pin))
        return ('net', (netlist.label, bit))

    # Match boundary cells by name, and registers that synthesis left unnamed by the name of their input
    shared = {name: name for name, cell in new.cells.items()
              if is_boundary(cell) and name in old.cells and old.cells[name]['master'] == cell['master']}
    old_by_input = {}
    for name, cell in old.cells.items():
        if is_register(cell) and name not in shared:
            for net_name in old.bit_names.get(cell['pins']['D'], []):
                old_by_input[(cell['master'], net_name)] = name
    for name, cell in new.cells.items():
        if is_register(cell) and name not in shared:
            for net_name in new.bit_names.get(cell['pins']['D'], []):
                match = old_by_input.get((cell['master'], net_name))
                if match and match not in shared.values():
                    shared[name] = match
                    break
    shared_old = set(shared.values())
    progress(f'{len(shared)} registers, clock gates and macros matched by name')

    # Encode both netlists' logic, and simulate it on random patterns
    literal = {}
    value = {}
    gates = []
    for netlist in (old, new):
        for name in netlist.logic_order():
            cell = netlist.cells[name]
            if cell['master'] in TIES:
                continue
            inputs_literal = {}
            inputs_value = {}
            for pin, bit in cell['pins'].items():
                if pin in cell['outputs']:
                    continue
                kind, key = bit_value(netlist, bit, shared)
                if kind == 'const':
                    inputs_literal[pin] = counter.true if key else -counter.true
                    inputs_value[pin] = MASK if key else 0
                elif kind == 'source':
                    inputs_literal[pin] = source(key)
                    inputs_value[pin] = signature[key]
                else:
                    inputs_literal[pin] = literal[key]
                    inputs_value[pin] = value[key]
            for pin in cell['outputs']:
                tree = functions[cell['master']][pin]
                key = (netlist.label, cell['pins'][pin])
                literal[key] = encode(tree, inputs_literal, solver, counter)
                value[key] = simulate(tree, inputs_value)
                inputs = {p: bit_value(netlist, b, shared) for p, b in cell['pins'].items() if p not in cell['outputs']}
                gates.append((key, tree, inputs))
    progress(f'encoded {counter.last} variables')

    # Simulate given source patterns, each source's bits packed in one integer
    def resimulate(patterns, width):
        mask = (1 << width) - 1
        values = {}
        for key, tree, inputs in gates:
            inputs_value = {}
            for pin, (kind, ref) in inputs.items():
                if kind == 'const':
                    inputs_value[pin] = mask if ref else 0
                elif kind == 'source':
                    inputs_value[pin] = patterns.get(ref, 0)
                else:
                    inputs_value[pin] = values[ref]
            values[key] = simulate_width(tree, inputs_value, mask)
        return values

    # Prove each new logic net equal to an old one where the simulation allows it
    # Each refuted candidate gives a pattern that tells the two apart. The patterns are simulated in
    # batches and appended to every net's value, which splits classes of rarely active nets.
    source_keys = list(source_literal)
    new_keys = [key for key, tree, inputs in gates if key[0] == 'new']
    equal = {}
    proofs = refuted = 0
    total_width = WIDTH
    for round_number in range(1, 9):
        by_value = defaultdict(list)
        for key, bits in value.items():
            if key[0] == 'old':
                by_value[bits].append(key)
        patterns = []
        found = 0
        for key in new_keys:
            if key in equal:
                continue
            for candidate in by_value.get(value[key], [])[:CANDIDATES]:
                selector = counter.fresh()
                a, b = literal[key], literal[candidate]
                solver.add_clause([-selector, a, b])
                solver.add_clause([-selector, -a, -b])
                proofs += 1
                if not solver.solve(assumptions=[selector]):
                    solver.add_clause([-selector])
                    solver.add_clause([-a, b])
                    solver.add_clause([a, -b])
                    equal[key] = candidate
                    found += 1
                    break
                refuted += 1
                model = solver.get_model()
                patterns.append({ref: model[source_literal[ref] - 1] > 0 for ref in source_keys})
                solver.add_clause([-selector])
                if len(patterns) >= 512:
                    break
        progress(f'round {round_number}: {len(equal)} new nets proved equal to old ones, {proofs} proofs, {refuted} refuted')
        if not patterns:
            break
        packed = {ref: sum(1 << index for index, pattern in enumerate(patterns) if pattern[ref]) for ref in source_keys}
        extra = resimulate(packed, len(patterns))
        value = {key: (bits << len(patterns)) | extra[key] for key, bits in value.items()}
        total_width += len(patterns)

    # Prove the remaining new nets equal to the complement of an old net, which an inverter then gives
    inverted = {}
    by_value = defaultdict(list)
    for key, bits in value.items():
        if key[0] == 'old':
            by_value[bits].append(key)
    for key in new_keys:
        if key in equal:
            continue
        flipped = ~value[key] & ((1 << total_width) - 1)
        for candidate in by_value.get(flipped, [])[:CANDIDATES]:
            selector = counter.fresh()
            a, b = literal[key], literal[candidate]
            solver.add_clause([-selector, a, -b])
            solver.add_clause([-selector, -a, b])
            proofs += 1
            if not solver.solve(assumptions=[selector]):
                solver.add_clause([-selector])
                inverted[key] = candidate
                break
            solver.add_clause([-selector])
    progress(f'{len(inverted)} new nets proved equal to an old net inverted')

    # Describe where a new bit comes from in the old database
    # The flow may have removed a buffer of the old netlist, so each buffer's source follows as an
    # alternative.
    inverters = {}

    def old_driver(bit):
        name, pin = old.driver[bit]
        if name == 'port':
            return {'port': pin}
        ref = {'inst': database_name(name), 'pin': pin}
        if old.cells[name]['master'].startswith('sg13g2_buf_'):
            ref['alternative'] = old_driver(old.cells[name]['pins']['A'])
        return ref

    def reference(bit):
        kind, key = bit_value(new, bit, shared)
        if kind == 'const':
            return {'const': str(key)}
        if kind == 'source':
            if key[0] == 'port':
                return {'port': key[1]}
            if key[0] == 'inst':
                return {'inst': database_name(key[1]), 'pin': key[2]}
            return {'new': new_cell_name(key[1], new.cells[key[1]]), 'pin': key[2]}
        if key in equal:
            return old_driver(equal[key][1])
        if key in inverted:
            name = f'eco_inverter_{key[1]}'
            inverters[name] = {'A': old_driver(inverted[key][1])}
            return {'new': name, 'pin': 'Y'}
        driver = new.driver[key[1]]
        return {'new': new_cell_name(driver[0], new.cells[driver[0]]), 'pin': driver[1]}

    # Prove a sink's new source equal to its old one
    def sink_literal(netlist, bit):
        kind, key = bit_value(netlist, bit, shared)
        if kind == 'const':
            return counter.true if key else -counter.true
        if kind == 'source':
            return source(key)
        return literal[key]

    def unchanged(new_bit, old_bit):
        a = sink_literal(new, new_bit)
        b = sink_literal(old, old_bit)
        if a == b:
            return True
        selector = counter.fresh()
        solver.add_clause([-selector, a, b])
        solver.add_clause([-selector, -a, -b])
        result = solver.solve(assumptions=[selector])
        solver.add_clause([-selector])
        return not result

    # Reconnect the sinks whose source changed, and collect the new cells they need
    reconnect = []
    needed = []
    seen = set()
    new_names = {new_cell_name(name, cell): name for name, cell in new.cells.items()}

    def need(ref):
        if 'new' in ref and ref['new'] not in seen:
            seen.add(ref['new'])
            needed.append(ref['new'])

    for name, cell in new.cells.items():
        if name not in shared:
            continue
        target = shared[name]
        for pin, bit in cell['pins'].items():
            if pin in cell['outputs']:
                continue
            if unchanged(bit, old.cells[target]['pins'][pin]):
                continue
            ref = reference(bit)
            reconnect.append({'inst': database_name(target), 'pin': pin, 'source': ref})
            need(ref)
    for pin, direction in new.ports.items():
        if direction == 'output' and not unchanged(new.port_bits[pin], old.port_bits[pin]):
            ref = reference(new.port_bits[pin])
            reconnect.append({'port': pin, 'source': ref})
            need(ref)
    added = []
    position = 0
    while position < len(needed):
        name = needed[position]
        position += 1
        if name in inverters:
            added.append({'name': name, 'master': 'sg13g2_inv_1', 'inputs': inverters[name], 'outputs': ['Y'],
                          'register': False})
            continue
        cell = new.cells[new_names[name]]
        inputs = {}
        for pin, bit in cell['pins'].items():
            if pin not in cell['outputs']:
                inputs[pin] = reference(bit)
                need(inputs[pin])
        added.append({'name': name, 'master': cell['master'], 'inputs': inputs, 'outputs': cell['outputs'],
                      'register': is_register(cell)})
    for cell in added:
        cell['outputs'] = {pin: f'{cell["name"]}_{pin}' for pin in cell['outputs']}

    # Find the old logic that nothing reads any more
    reads = defaultdict(int)
    for name, cell in old.cells.items():
        for pin, bit in cell['pins'].items():
            if pin not in cell['outputs']:
                reads[bit] += 1
    for pin, direction in old.ports.items():
        if direction == 'output':
            reads[old.port_bits[pin]] += 1
    old_names = {database_name(name): name for name in old.cells}
    for item in reconnect:
        if 'inst' in item:
            reads[old.cells[old_names[item['inst']]]['pins'][item['pin']]] -= 1
        else:
            reads[old.port_bits[item['port']]] -= 1
    old_bit = {}
    for name, cell in old.cells.items():
        for pin in cell['outputs']:
            old_bit[(name, pin)] = cell['pins'][pin]
    for ref in [ref for cell in added for ref in cell['inputs'].values()] + [item['source'] for item in reconnect]:
        while 'inst' in ref:
            reads[old_bit[(old_names[ref['inst']], ref['pin'])]] += 1
            ref = ref.get('alternative', {})
    # Remove the registers that the patched netlist no longer has, then the logic that nothing reads
    removed = []
    registers_removed = [name for name, cell in old.cells.items() if is_register(cell) and name not in shared_old]
    for name in registers_removed:
        removed.append(name)
        for pin, bit in old.cells[name]['pins'].items():
            if pin not in old.cells[name]['outputs'] and not isinstance(bit, str):
                reads[bit] -= 1
    dead = [name for name, cell in old.cells.items()
            if not is_boundary(cell) and all(reads[cell['pins'][pin]] <= 0 for pin in cell['outputs'])]
    removed_set = set()
    while dead:
        name = dead.pop()
        if name in removed_set:
            continue
        removed_set.add(name)
        removed.append(name)
        cell = old.cells[name]
        for pin, bit in cell['pins'].items():
            if pin in cell['outputs'] or isinstance(bit, str):
                continue
            reads[bit] -= 1
            driver = old.driver.get(bit)
            if driver and driver[0] != 'port' and not is_boundary(old.cells[driver[0]]) and reads[bit] <= 0 \
                    and all(reads[old.cells[driver[0]]['pins'][p]] <= 0 for p in old.cells[driver[0]]['outputs']):
                dead.append(driver[0])

    registers_added = [cell['name'] for cell in added if cell['register']]
    result = {'added': added, 'removed': sorted(database_name(name) for name in removed), 'reconnect': reconnect,
              'registers_added': registers_added,
              'registers_removed': sorted(database_name(name) for name in registers_removed)}
    with open(args.out, 'w') as stream:
        json.dump(result, stream, indent=1)
    progress(f'add {len(added)} cells ({len(registers_added)} registers), remove {len(removed)} '
             f'({len(registers_removed)} registers), reconnect {len(reconnect)} pins')


if __name__ == '__main__':
    main()
