#!/usr/bin/env python3
"""Gate-level patch that takes a routed netlist to a changed RTL.

eco_patch.py BASE_SYNTH NEW_SYNTH ROUTED OUT_TCL REPORT WORK LIBERTY...

BASE_SYNTH is the synthesis netlist that the routed one grew from, NEW_SYNTH the
synthesis of the changed RTL, ROUTED the routed netlist of the base. Registers,
macros and ports keep their names through the flow, so the next-state cone of
each register (and the cone of each macro input and output port) is compared
between the two synthesis netlists by a proof. Cones that differ are rebuilt
in the routed netlist from the new synthesis, back to registers, macros and
ports, and the cells that no longer drive anything are removed. OUT_TCL holds
the edits as calls of the ECO stage's procedures, and WORK/removed.txt the
removed cells.
"""

import collections
import hashlib
import re
import subprocess
import sys

# Liberty pin directions

def read_liberty(path, directions):
    cell = None
    pin = None
    bus = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r'bus\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                bus = match.group(1)
                pin = bus
                continue
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                if bus and pin == bus:
                    directions[cell][bus + '[]'] = match.group(1)


def direction(directions, cell, pin):
    pins = directions.get(cell)
    if pins is None:
        raise SystemExit(f'no Liberty view of cell {cell}')
    if pin in pins:
        return pins[pin]
    base = re.sub(r'\[\d+\]$', '', pin)
    if base in pins:
        return pins[base]
    raise SystemExit(f'no direction for {cell}/{pin}')


# Netlist

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;]|\S")


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.cells = {}                          # instance -> master
        self.pins = collections.defaultdict(dict)  # instance -> pin -> net
        self.inputs = []
        self.outputs = []
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(');') + 2:]
        port_widths = {}
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule':
                continue
            words = statement.split()
            if words[0] in ('input', 'output', 'inout'):
                match = re.match(r'(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)', statement)
                kind, high, low, name = match.groups()
                name = clean(name)
                bits = [name] if high is None else \
                    [f'{name}[{i}]' for i in range(int(high), int(low) - 1, -1)]
                port_widths[name] = bits
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
                continue
            if words[0] == 'wire':
                if '[' in words[1] and ':' in words[1]:
                    raise SystemExit(f'vector wire not handled: {statement}')
                continue
            if words[0] == 'assign':
                raise SystemExit(f'assign not handled: {statement}')
            self.instance(statement + ';', port_widths)

    def instance(self, statement, port_widths):
        tokens = [t.strip() for t in TOKEN.findall(statement + ' ')]
        master = clean(tokens[0])
        name = clean(tokens[1])
        self.cells[name] = master
        position = 3
        while position < len(tokens) and tokens[position] != ';':
            if tokens[position] == '.':
                pin = tokens[position + 1]
                assert tokens[position + 2] == '('
                position += 3
                nets = []
                depth = 0
                concatenated = False
                while True:
                    token = tokens[position]
                    position += 1
                    if token == '{':
                        depth += 1
                        concatenated = True
                    elif token == '}':
                        depth -= 1
                    elif token == ',':
                        continue
                    elif token == ')' and depth == 0:
                        break
                    else:
                        nets.append(clean(token))
                if len(nets) == 1 and nets[0] in port_widths and len(port_widths[nets[0]]) > 1:
                    nets = port_widths[nets[0]]
                    concatenated = True
                if not concatenated:
                    self.pins[name][pin] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        self.pins[name][f'{pin}[{width - 1 - index}]'] = net
            else:
                position += 1


def constant(net):
    return re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) is not None


REGISTER = re.compile(r'sg13g2_s?dfrbp|sg13g2_dllrq|sg13g2_dlhq|sg13g2_dfrbpq|sg13g2_sdfrbpq')
MACRO = re.compile(r'^RM_IHPSG13|^d2d_stripe$|^sg13g2_s?lgcp')


def register_name(instance):
    return instance.split('$_', 1)[0]


class Graph:
    """Drivers and loads of one netlist."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, master in netlist.cells.items():
            for pin, net in netlist.pins[instance].items():
                if constant(net):
                    continue
                if direction(directions, master, pin) == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in netlist.inputs:
            self.driver[port] = ('', port)

    def sequential(self, instance):
        master = self.netlist.cells[instance]
        return REGISTER.match(master) is not None or MACRO.match(master) is not None


def targets(graph):
    """Every pin whose cone is judged: inputs of registers and macros, and output ports."""
    result = {}
    netlist = graph.netlist
    for instance, master in netlist.cells.items():
        if not graph.sequential(instance):
            continue
        name = register_name(instance) if REGISTER.match(master) else instance
        for pin, net in netlist.pins[instance].items():
            if graph.driver.get(net) == (instance, pin):
                continue
            if pin in ('CLK', 'GATE') or pin.startswith('A_CLK') or pin in ('clk_core',) or pin.endswith('_clk'):
                continue
            result[(name, pin)] = net
    for port in netlist.outputs:
        result[('port', port)] = port
    return result


def write_cut(graph, path, module):
    """A combinational view: register outputs and macro outputs become inputs, their inputs outputs."""
    netlist = graph.netlist
    inputs = {}
    outputs = {}
    for port in netlist.inputs:
        inputs[port] = 'port ' + port
    for net, (instance, pin) in graph.driver.items():
        if instance and graph.sequential(instance):
            master = netlist.cells[instance]
            name = register_name(instance) if REGISTER.match(master) else instance
            inputs[net] = f'leaf {name} {pin}'
    for (name, pin), net in targets(graph).items():
        outputs[f'target {name} {pin}'] = net
    names = {}

    # Internal nets get names of their own side, so that only the ports pair up
    def escape(name):
        return '\\' + module + '/' + name + ' '

    def port_name(text):
        if text not in names:
            names[text] = 'p' + hashlib.sha1(text.encode()).hexdigest()[:16]
        return names[text]

    with open(path, 'w') as handle:
        handle.write(f'module {module} (\n')
        ports = [port_name(t) for t in inputs.values()] + [port_name(t) for t in outputs]
        handle.write(',\n'.join(ports) + ');\n')
        for net, text in inputs.items():
            handle.write(f'  input {port_name(text)};\n')
        for text in outputs:
            handle.write(f'  output {port_name(text)};\n')
        for net, text in inputs.items():
            handle.write(f'  wire {escape(net)};\n  assign {escape(net)} = {port_name(text)};\n')
        for text, net in outputs.items():
            value = net if constant(net) else escape(net)
            handle.write(f'  assign {port_name(text)} = {value};\n')
        declared = set(inputs)
        for instance, master in netlist.cells.items():
            if graph.sequential(instance):
                continue
            connections = []
            for pin, net in netlist.pins[instance].items():
                if not constant(net) and net not in declared:
                    declared.add(net)
                    handle.write(f'  wire {escape(net)};\n')
                connections.append(f'.{pin}({net if constant(net) else escape(net)})')
            handle.write(f'  {master} {escape("c_" + instance)} ({", ".join(connections)});\n')
        handle.write('endmodule\n')
    return {port_name(t): t for t in list(inputs.values()) + list(outputs)}


def constant_one_outputs(path):
    """Outputs of a BLIF model that are the constant 1."""
    text = open(path).read().replace('\\\n', ' ')
    one = set()
    blocks = re.split(r'^\.', text, flags=re.M)
    for block in blocks:
        lines = block.strip().split('\n')
        words = lines[0].split()
        if words and words[0] == 'names' and len(words) == 2:
            cover = [line.strip() for line in lines[1:] if line.strip()]
            if cover == ['1']:
                one.add(words[1])
    return one


def changed_targets(base, new, work, libraries):
    """Targets whose combinational function differs.

    The two views go into one miter with a compare output for each target, and
    SAT sweeping reduces every compare output that it proves to the constant
    1. An output left over is either changed or beyond the sweep's conflict
    limit, and is patched in either case.
    """
    base_names = write_cut(base, f'{work}/base_cut.v', 'base_cut')
    new_names = write_cut(new, f'{work}/new_cut.v', 'new_cut')
    if set(base_names) != set(new_names):
        raise SystemExit('the two syntheses differ in registers, macros or ports')
    script = [f'read_liberty -ignore_miss_func {lib}' for lib in libraries if 'stdcell' in lib]
    script += [f'read_verilog {work}/base_cut.v', f'read_verilog {work}/new_cut.v',
               'hierarchy', 'flatten', 'opt_clean',
               'miter -equiv -flatten -make_outcmp base_cut new_cut miter', 'hierarchy -top miter',
               'techmap', 'opt -fast', 'aigmap', 'opt_clean',
               f'write_blif {work}/miter.blif']
    with open(f'{work}/compare.ys', 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    subprocess.run(['yosys', '-q', '-l', f'{work}/miter.log', '-s', f'{work}/compare.ys'], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    subprocess.run(['yosys-abc', '-c', f'read_blif {work}/miter.blif; strash; fraig -C 20000; '
                    f'write_blif {work}/swept.blif'], check=True, stdout=open(f'{work}/sweep.log', 'w'))
    outputs = []
    for line in open(f'{work}/swept.blif').read().replace('\\\n', ' ').split('\n'):
        if line.startswith('.outputs'):
            outputs += line.split()[1:]
    expected = sorted('cmp_' + name for name, text in base_names.items() if text.startswith('target '))
    if sorted(o for o in outputs if o.startswith('cmp_')) != expected:
        raise SystemExit('the swept miter does not hold one compare output for each target')
    # A compare output is 1 where the two sides agree
    equal = constant_one_outputs(f'{work}/swept.blif')
    changed = set()
    for name in expected:
        if name in equal:
            continue
        _, target, pin = base_names[name[len('cmp_'):]].split(' ')
        changed.add((target, pin))
    return sorted(changed)


def main():
    base_path, new_path, routed_path, out_path, report_path, work = sys.argv[1:7]
    directions = {}
    for path in sys.argv[7:]:
        read_liberty(path, directions)

    base = Graph(Netlist(base_path), directions)
    new = Graph(Netlist(new_path), directions)
    routed = Graph(Netlist(routed_path), directions)

    # Changed cones
    base_targets = targets(base)
    new_targets = targets(new)
    if set(base_targets) != set(new_targets):
        missing = sorted(set(base_targets) ^ set(new_targets))[:20]
        raise SystemExit(f'the two syntheses differ in registers or pins: {missing}')
    changed = changed_targets(base, new, work, sys.argv[7:])

    # Cones are rebuilt back to registers, macros and ports. A routed net that
    # keeps a synthesis net's name need not keep its function: the layout's
    # repair moves inverters across cells (one such net of the partition is
    # the complement of its namesake), so no inner net is reused.
    registers = {}
    for instance, master in routed.netlist.cells.items():
        if REGISTER.match(master):
            registers[register_name(instance)] = instance

    edits = []
    added = {}
    counter = [0]

    def routed_net(net):
        """The routed net that carries the function of a net of the new synthesis."""
        if constant(net):
            return None
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'undriven net in the new synthesis: {net}')
        instance, pin = driver
        if instance == '':
            # an input port: its input buffer's output, or the port where there is none
            for load, load_pin in routed.loads.get(net, []):
                if load.startswith('input') and routed.netlist.cells[load].startswith('sg13g2_buf'):
                    return routed.netlist.pins[load]['X']
            return net
        master = new.netlist.cells[instance]
        if REGISTER.match(master):
            return routed.netlist.pins[registers[register_name(instance)]][pin]
        if MACRO.match(master):
            return routed.netlist.pins[instance][pin]
        if net in added:
            return added[net]
        counter[0] += 1
        cell = f'eco_cell_{counter[0]}'
        output = f'eco_net_{counter[0]}'
        added[net] = output
        edits.append(('net', output))
        edits.append(('cell', cell, master))
        edits.append(('connect', cell, pin, output))
        for input_pin, input_net in sorted(new.netlist.pins[instance].items()):
            if input_pin == pin:
                continue
            if constant(input_net):
                tie = 'sg13g2_tiehi' if input_net.endswith('1') else 'sg13g2_tielo'
                counter[0] += 1
                tie_cell = f'eco_tie_{counter[0]}'
                tie_net = f'eco_net_{counter[0]}'
                edits.append(('net', tie_net))
                edits.append(('cell', tie_cell, tie))
                edits.append(('connect', tie_cell, 'L_HI' if tie.endswith('hi') else 'L_LO', tie_net))
                edits.append(('connect', cell, input_pin, tie_net))
            else:
                edits.append(('connect', cell, input_pin, routed_net(input_net)))
        return output

    # Reconnect each changed pin in the routed netlist
    reconnected = []
    for target in changed:
        name, pin = target
        net = new_targets[target]
        if name == 'port':
            # the output buffer's input
            drivers = [d for d in [routed.driver.get(pin)] if d]
            instance, _ = drivers[0]
            routed_pin = 'A'
        else:
            instance = registers.get(name, name)
            routed_pin = pin
        source = routed_net(net)
        if source is None:
            raise SystemExit(f'constant target not handled: {target}')
        old = routed.netlist.pins[instance][routed_pin]
        if old != source:
            edits.append(('disconnect', instance, routed_pin))
            edits.append(('connect', instance, routed_pin, source))
            reconnected.append((instance, routed_pin, old, source))

    # Cells left without loads
    loads = collections.defaultdict(set)
    for net, pins in routed.loads.items():
        loads[net] = set(pins)
    for instance, pin, old, source in reconnected:
        loads[old].discard((instance, pin))
    for edit in edits:
        if edit[0] == 'connect' and edit[3] in loads:
            loads[edit[3]].add((edit[1], edit[2]))
    outputs = set(routed.netlist.outputs)
    removed = []
    queue = [old for _, _, old, _ in reconnected]
    while queue:
        net = queue.pop()
        if loads[net] or net in outputs or net not in routed.driver:
            continue
        instance, pin = routed.driver[net]
        if instance == '' or instance in removed or routed.sequential(instance):
            continue
        removed.append(instance)
        for input_pin, input_net in routed.netlist.pins[instance].items():
            if input_pin == pin or constant(input_net):
                continue
            loads[input_net].discard((instance, input_pin))
            queue.append(input_net)
    for instance in removed:
        edits.append(('remove', instance))
    with open(f'{work}/removed.txt', 'w') as handle:
        for instance in sorted(removed):
            handle.write(instance + '\n')

    def odb(name):
        return name.replace('[', '\\[').replace(']', '\\]')

    with open(out_path, 'w') as handle:
        handle.write('# Generated by scripts/eco_patch.py from the base and new synthesis and the routed netlist\n')
        for edit in edits:
            kind = edit[0]
            if kind == 'net':
                handle.write(f'eco_net {{{odb(edit[1])}}}\n')
            elif kind == 'cell':
                handle.write(f'eco_cell {{{odb(edit[1])}}} {edit[2]}\n')
            elif kind == 'connect':
                handle.write(f'eco_connect {{{odb(edit[1])}}} {{{edit[2]}}} {{{odb(edit[3])}}}\n')
            elif kind == 'disconnect':
                handle.write(f'eco_disconnect {{{odb(edit[1])}}} {{{edit[2]}}}\n')
            elif kind == 'remove':
                handle.write(f'eco_remove {{{odb(edit[1])}}}\n')

    masters = collections.Counter(e[2] for e in edits if e[0] == 'cell')
    removed_masters = collections.Counter(routed.netlist.cells[i] for i in removed)
    with open(report_path, 'w') as handle:
        handle.write(f'changed pins: {len(changed)}\n')
        for target in changed:
            handle.write(f'  {target[0]}/{target[1]}\n')
        handle.write(f'pins reconnected: {len(reconnected)}\n')
        handle.write(f'cells added: {sum(masters.values())}\n')
        for master, count in sorted(masters.items()):
            handle.write(f'  {master} {count}\n')
        handle.write(f'cells removed: {len(removed)}\n')
        for master, count in sorted(removed_masters.items()):
            handle.write(f'  {master} {count}\n')


if __name__ == '__main__':
    main()
