#!/usr/bin/env python3
"""Functional patch of an ECO: the registers whose next state differs and the gates that feed them."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;')


def plain(name):
    """A Verilog name without its escape."""
    name = name.strip()
    if name.startswith('\\'):
        return name[1:]
    return name


def net_name(text):
    """A net as written: a name, or an escaped name with a bit select after it."""
    text = text.strip()
    match = re.match(r'^\\(\S+)\s+(\[\d+\])$', text)
    if match:
        return match.group(1) + match.group(2)
    return plain(text)


def read_lef_directions(files):
    directions = defaultdict(dict)
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """A flat gate-level netlist: each instance's master and pins, and the driver of each net."""

    def __init__(self, path, directions):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.directions = directions
        with open(path) as text:
            statements = text.read().split(';')
        for statement in statements:
            statement = statement.strip()
            match = PORT.match(statement + ';')
            if match:
                if match.group(1) == 'input':
                    name = plain(match.group(4))
                    if match.group(2) is not None:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.inputs.add(f'{name}[{bit}]')
                    else:
                        self.inputs.add(name)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ('module', 'wire', 'input', 'output', 'inout', 'assign'):
                continue
            inst = plain(match.group(2))
            self.master[inst] = match.group(1)
            self.pins[inst] = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith('{'):
                    bits = [plain(bit) for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[inst][f'{pin}[{index}]'] = bit
                elif net:
                    self.pins[inst][pin] = net_name(net)
        for inst, pins in self.pins.items():
            table = directions.get(self.master[inst])
            if table is None:
                raise SystemExit(f'no LEF view of {self.master[inst]} ({inst})')
            for pin, net in pins.items():
                direction = table.get(pin)
                if direction is None:
                    raise SystemExit(f'{self.master[inst]} has no pin {pin} ({inst})')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'net {net} has two drivers')
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def kind(self, inst):
        master = self.master[inst]
        if master.startswith('RM_') or 'IOPad' in master or master.startswith('bondpad'):
            return 'macro'
        if re.match(r'sg13g2_s?df|sg13g2_dl(?!ygate)', master):
            return 'register'
        if 'gcp' in master:
            return 'gate'
        if master.startswith('sg13g2_tie'):
            return 'tie'
        if re.match(r'sg13g2_buf_\d+$', master):
            return 'buffer'
        return 'logic'


def read_liberty_functions(path):
    """Output functions of the kit's combinational cells, as Python expressions over integers."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                text = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions[cell][pin] = compile(re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text), cell, 'eval')
    return functions


class Signatures:
    """Each net's values over the same random patterns of the leaves: registers, macros, pads, clock gates and
    inputs. Equal signatures mark nets that the layout can share; unequal ones are surely different."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def source(self, net):
        """The net's driver, through synthesis buffers."""
        netlist = self.netlist
        while net in netlist.driver:
            inst, pin = netlist.driver[net]
            if netlist.kind(inst) != 'buffer':
                return inst, pin
            net = netlist.pins[inst]['A']
        return None, net

    def random(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
        return random.Random(seed).getrandbits(self.width)

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            inst, pin = self.source(top)
            if inst is None and pin in ("1'b0", "1'b1"):
                self.memo[top] = self.mask if pin == "1'b1" else 0
                stack.pop()
                continue
            if inst is None:
                self.memo[top] = self.random('input ' + pin)
                stack.pop()
                continue
            kind = self.netlist.kind(inst)
            master = self.netlist.master[inst]
            if kind in ('register', 'macro', 'gate'):
                self.memo[top] = self.random(f'leaf {inst}/{pin}')
                stack.pop()
                continue
            if kind == 'tie':
                self.memo[top] = self.mask if 'tiehi' in master else 0
                stack.pop()
                continue
            inputs = {name: other for name, other in self.netlist.pins[inst].items() if name != pin}
            missing = [other for other in inputs.values() if other not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f'no function for {master}/{pin} ({inst})')
            values = {name: self.memo[other] for name, other in inputs.items()}
            self.memo[top] = eval(expression, {}, {'v': values}) & self.mask
            stack.pop()
        return self.memo[net]

    def plain_value(self, value):
        """A value that is nearly constant over the patterns can't tell two signals apart."""
        ones = bin(value).count('1')
        return ones < 64 or ones > self.width - 64


def endpoints(netlist):
    """Every input pin of a register, clock gate, macro or pad, by instance and pin."""
    table = {}
    for inst, pins in netlist.pins.items():
        if netlist.kind(inst) not in ('register', 'macro', 'gate'):
            continue
        for pin, net in pins.items():
            if netlist.directions[netlist.master[inst]][pin] == 'OUTPUT':
                continue
            table[(inst, pin)] = net
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='netlist that the frozen layout was built from')
    parser.add_argument('--patched', required=True, help='netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist written from the frozen layout')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', required=True, help="the cells' Liberty, for their functions")
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--share-gates', action='store_true',
                        help="take signals from the layout's gates too, not only from registers, macros and ports")
    parser.add_argument('--tcl', required=True, help='the patch, as Tcl lists for the layout script')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    built = Netlist(args.layout, directions)
    layout = set(built.pins)
    functions = read_liberty_functions(args.liberty)
    built_cones = Signatures(built, functions, args.patterns)
    frozen_cones = Signatures(frozen, functions, args.patterns)
    patched_cones = Signatures(patched, functions, args.patterns)

    # The layout's own signals, by value. Its repair has resized, buffered
    # and rebuilt logic since synthesis, so the gates of the frozen netlist
    # are no guide to what a net of the layout carries.
    reusable = {}
    for net in built.driver:
        inst, pin = built_cones.source(net)
        if inst is None:
            continue
        value = built_cones.value(net)
        if not built_cones.plain_value(value):
            reusable.setdefault(value, (inst, pin))
    for name in built.inputs:
        reusable.setdefault(built_cones.value(name), ('port', name))

    frozen_ends = endpoints(frozen)
    built_ends = endpoints(built)
    patched_ends = endpoints(patched)
    removed = sorted(set(frozen_ends) - set(patched_ends))
    if removed:
        raise SystemExit(f'the patch removes endpoints, which this script does not handle: {removed[:5]}')

    new_registers = sorted({inst for inst, _ in patched_ends if inst not in frozen.pins})
    for inst in new_registers:
        if patched.kind(inst) != 'register':
            raise SystemExit(f'the patch adds {inst} ({patched.master[inst]}), which is not a register')
    changed = []
    for (inst, pin), net in sorted(patched_ends.items()):
        if inst in new_registers:
            continue
        if inst not in layout:
            raise SystemExit(f'patched register {inst} is not in the layout')
        if (inst, pin) not in built_ends:
            raise SystemExit(f'pin {inst}/{pin} of the patched netlist is not connected in the layout')
        value = patched_cones.value(net)
        # A pin that the layout drives otherwise than synthesis did (the scan
        # outputs) is judged against the frozen netlist.
        reference = built_cones.value(built_ends[(inst, pin)])
        if (inst, pin) in frozen_ends and reference != frozen_cones.value(frozen_ends[(inst, pin)]):
            reference = frozen_cones.value(frozen_ends[(inst, pin)])
        if value != reference:
            if pin in ('CLK', 'RESET_B') and patched.kind(inst) == 'register':
                raise SystemExit(f'the patch changes the {pin} of {inst}, which this script does not handle')
            changed.append((inst, pin, net))

    # Walk back from each changed pin, and from each pin of a new register, copying every cell whose output
    # the layout cannot already give.
    copied = {}
    order = []
    tokens = {}

    def token(net):
        if net in tokens:
            return tokens[net]
        inst, pin = patched_cones.source(net)
        if inst in new_registers:
            value = f'new {plain(inst)}/{pin}'
        elif inst is None:
            if pin not in built.inputs:
                raise SystemExit(f'input {pin} of the patched netlist is not in the layout')
            value = f'port {pin}'
        elif patched.kind(inst) in ('register', 'macro', 'gate'):
            if inst not in layout:
                raise SystemExit(f'patched register {inst} is not in the layout')
            value = f'old {inst}/{pin}'
        else:
            # With --share-gates a gate's output is taken from the layout where
            # a net there carries the same values; otherwise the gate is copied.
            found = None
            if args.share_gates:
                signature = patched_cones.value(net)
                if not patched_cones.plain_value(signature):
                    found = reusable.get(signature)
            if found is not None:
                value = f'old {found[0]}/{found[1]}' if found[0] != 'port' else f'port {found[1]}'
            else:
                if inst not in copied:
                    copied[inst] = None
                    connections = []
                    for other_pin, other in sorted(patched.pins[inst].items()):
                        if other_pin == pin:
                            continue
                        connections.append((other_pin, token(other)))
                    copied[inst] = connections
                    order.append(inst)
                value = f'new {inst}/{pin}'
        tokens[net] = value
        return value

    for inst, pin, net in changed:
        token(net)
    new_register_pins = {}
    for inst in new_registers:
        connections = []
        for pin, net in sorted(patched.pins[inst].items()):
            if (inst, pin) == patched.driver.get(net):
                continue
            if pin == 'CLK':
                # The registers that the new one joins: the other bits of its own word if the layout has them,
                # else those of its module, on the same clock net of the patched netlist.
                clocked = sorted(other for other, other_pin in patched.loads[net]
                                 if other_pin == 'CLK' and other in layout and patched.kind(other) == 'register')
                word = re.sub(r'(\[\d+\])?\$.*$', '', inst)
                module = inst.rsplit('.', 1)[0]
                # A slash divides the two, since a leaf net of the word may have no room left.
                siblings = [other for other in clocked if re.sub(r'(\[\d+\])?\$.*$', '', other) == word]
                others = [other for other in clocked if other.rsplit('.', 1)[0] == module and other not in siblings]
                if not siblings and not others:
                    raise SystemExit(f'new register {inst} shares its clock with no register of its module in the layout')
                connections.append((pin, 'clock ' + ' '.join(siblings + ['/'] + others)))
            else:
                connections.append((pin, token(net)))
        new_register_pins[inst] = connections

    def tcl_word(text):
        return '{' + text + '}'

    with open(args.tcl, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from the frozen and the patched netlist\n')
        out.write('set eco_changed_pins {\n')
        for inst, pin, net in changed:
            out.write(f'  {{{tcl_word(inst)} {pin} {tcl_word(tokens[net])}}}\n')
        out.write('}\nset eco_new_registers {\n')
        for inst in new_registers:
            pins = ' '.join(f'{pin} {tcl_word(value)}' for pin, value in new_register_pins[inst])
            output = patched.pins[inst]['Q']
            out.write(f'  {{{tcl_word(inst)} {patched.master[inst]} {{{pins}}} {tcl_word(output)}}}\n')
        out.write('}\nset eco_new_cells {\n')
        for inst in order:
            pins = ' '.join(f'{pin} {tcl_word(value)}' for pin, value in copied[inst])
            out.write(f'  {{{tcl_word(inst)} {patched.master[inst]} {{{pins}}}}}\n')
        out.write('}\n')

    # The layout's cells that feed only the changed pins: the gates that the ECO leaves dead
    ends = {(inst, pin) for inst, pin, _ in changed}
    cone = set()
    stack = [built_ends[end] for end in ends]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in built.driver:
            continue
        seen.add(net)
        inst, _ = built.driver[net]
        if built.kind(inst) in ('logic', 'buffer', 'tie'):
            cone.add(inst)
            stack.extend(other for name, other in built.pins[inst].items()
                         if built.directions[built.master[inst]][name] != 'OUTPUT')
    dead = set()
    grew = True
    while grew:
        grew = False
        for inst in cone - dead:
            loads = [load for name, net in built.pins[inst].items()
                     if built.directions[built.master[inst]][name] == 'OUTPUT' for load in built.loads[net]]
            if loads and all(load in ends or load[0] in dead for load in loads):
                dead.add(inst)
                grew = True

    reused = sorted({value for value in tokens.values() if value.startswith(('old', 'port'))})
    with open(args.report, 'w') as out:
        out.write(f'changed register pins {len(changed)}\n')
        for inst, pin, _ in changed:
            out.write(f'  {inst}/{pin}\n')
        out.write(f'new registers {len(new_registers)}\n')
        for inst in new_registers:
            out.write(f'  {inst} {patched.master[inst]}\n')
        out.write(f'copied cells {len(order)}\n')
        masters = defaultdict(int)
        for inst in order:
            masters[patched.master[inst]] += 1
        for master, count in sorted(masters.items()):
            out.write(f'  {master} {count}\n')
        out.write(f'layout cells that feed only the changed pins {len(dead)} (of a fan-in of {len(cone)} gates)\n')
        out.write(f'nets that the patch touches {len(order) + len(new_registers) + len(reused) + 4 * len(changed) + 4 * len(new_registers)}'
                  f' (new outputs, signals taken, and per changed pin or new flop four more: old net, scan, enable, clock or reset)\n')
        out.write(f'signals taken from the layout {len(reused)}\n')
        for value in reused:
            out.write(f'  {value}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
