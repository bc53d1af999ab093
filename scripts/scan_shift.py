#!/usr/bin/env python3
"""Scan shift through every chain of a placed or routed netlist, after tracing the chains."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        result.append((kind, match.group()))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}            # name -> (direction, msb, lsb) or (direction, None, None)
        self.wires = {}            # name -> (msb, lsb)
        self.assigns = []          # (left bits, right bits)
        self.instances = []        # (cell, name, {pin: [bits, msb first]})

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, token_list):
        self.tokens = token_list
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout", "wire", "logic"):
                    continue
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, self.take())
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("reg", "always", "initial", "specify", "parameter", "localparam"):
                raise NetlistError(f"module {module.name} is not structural ({word})")
            else:
                self.instance(module)

    def declaration(self, module, direction):
        msb = lsb = None
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        if self.peek() == "[":
            msb, lsb = self.range()
        while True:
            name = self.take()
            if direction:
                module.ports[name] = (direction, msb, lsb)
            else:
                module.wires[name] = (msb, lsb)
            if self.take() == ";":
                return

    def reference(self):
        word = self.take()
        if word[0].isdigit() or word[0] == "'":
            return [constant_bits(word)]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{word}[{first}]"]
        return [("whole", word)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        return self.reference()

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(word):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", word)
    if not match:
        return ("const", word)
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    if width == 1 and digits in ("0", "1"):
        return ("const", digits)
    return ("const", word)


def expand(module, bits):
    """Whole-net references become their bits, using the declared ranges."""
    result = []
    for bit in bits:
        if isinstance(bit, tuple) and bit[0] == "whole":
            name = bit[1]
            if name in module.ports and module.ports[name][1] is not None:
                result.extend(module.port_bits(name))
            elif name in module.wires and module.wires[name][0] is not None:
                msb, lsb = module.wires[name]
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                result.append(name)
        else:
            result.append(bit)
    return result


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens(handle.read())).modules())
    return modules


# Cell pins

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def cell_pins(path):
    """Pin directions and ranges of every module in a behavioural cell file."""
    result = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        pins = {}
        body = match.group(2)
        for declaration in DECLARATION.finditer(body):
            direction = declaration.group(1)
            msb = int(declaration.group(3)) if declaration.group(2) else None
            lsb = int(declaration.group(4)) if declaration.group(2) else None
            for name in declaration.group(5).split(","):
                pins[name.strip()] = (direction, msb, lsb)
        # ANSI headers
        for declaration in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", body.split(";")[0]):
            pins.setdefault(declaration.group(5), (declaration.group(1),
                            int(declaration.group(3)) if declaration.group(2) else None,
                            int(declaration.group(4)) if declaration.group(2) else None))
        result[match.group(1)] = pins
    return result


def pin_bit_names(pin, msb, lsb, count):
    if msb is None:
        return [pin] * count
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


# Chain tracing

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlygate4sd\w*)_\d+$|sg13g2_dlygate\w+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0              # this level's own scan flops
        self.partition_flops = 0
        self.inverted = False
        self.partitions = []
        self.error = None

    @property
    def length(self):
        return self.flops + self.partition_flops


class Tracer:
    def __init__(self, module, library, partition_chains):
        self.module = module
        self.library = library
        self.partition_chains = partition_chains
        self.drivers = {}
        for left, right in module.assigns:
            left = expand(module, left)
            right = expand(module, right)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)
        self.instances = {}
        for cell, name, pins in module.instances:
            if cell not in library:
                raise NetlistError(f"no model for cell {cell} ({name})")
            self.instances[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin not in library[cell]:
                    raise NetlistError(f"{cell} has no pin {pin} ({name})")
                direction, msb, lsb = library[cell][pin]
                if direction != "output":
                    continue
                bits = expand(module, bits)
                for bit, pin_bit in zip(bits, pin_bit_names(pin, msb, lsb, len(bits))):
                    if isinstance(bit, tuple):
                        continue
                    self.drivers[bit] = ("instance", name, pin_bit)

    def input_port(self, net):
        base = net.split("[")[0]
        return base in self.module.ports and self.module.ports[base][0] == "input"

    def pin_net(self, name, pin_bit):
        cell, pins = self.instances[name]
        pin = pin_bit.split("[")[0]
        direction, msb, lsb = self.library[cell][pin]
        bits = expand(self.module, pins.get(pin, []))
        if msb is None:
            return bits[0] if bits else None
        index = int(pin_bit.split("[")[1].rstrip("]"))
        position = msb - index if msb >= lsb else index - msb
        return bits[position] if position < len(bits) else None

    def back_through_buffers(self, net):
        """Source of a net behind buffers and inverters, with the inversion."""
        inverted = False
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return net, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.instances[driver[1]][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pin_net(driver[1], "A")
                continue
            return net, inverted
        return net, inverted

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        for _ in range(100000):
            if isinstance(net, tuple):
                chain.error = f"runs into the constant {net[1]}"
                return chain
            if net is None:
                chain.error = "runs into an unconnected pin"
                return chain
            if self.input_port(net):
                if net != f"scan_in[{index}]":
                    chain.error = f"starts at {net}"
                return chain
            driver = self.drivers.get(net)
            if driver is None:
                chain.error = f"net {net} has no driver"
                return chain
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin_bit = driver[1], driver[2]
            cell = self.instances[name][0]
            pins = self.library[cell]
            if "SCD" in pins and "SCE" in pins and pin_bit in ("Q", "Q_N"):
                chain.flops += 1
                chain.inverted ^= pin_bit == "Q_N"
                enable, enable_inverted = self.back_through_buffers(self.pin_net(name, "SCE"))
                if enable != "scan_en" or enable_inverted:
                    chain.error = f"flop {name} has its scan enable from {enable}"
                    return chain
                net = self.pin_net(name, "SCD")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                chain.inverted ^= bool(INVERTER.match(cell))
                net = self.pin_net(name, "A")
            elif cell in self.partition_chains and pin_bit.startswith("scan_out["):
                inner = int(pin_bit[len("scan_out["):-1])
                inner_chain = self.partition_chains[cell].get(inner)
                if inner_chain is None or inner_chain.error:
                    chain.error = f"runs through chain {inner} of {name}, which is not traced"
                    return chain
                chain.partition_flops += inner_chain.length
                chain.inverted ^= inner_chain.inverted
                chain.partitions.append(f"{name}:{inner}")
                net = self.pin_net(name, f"scan_in[{inner}]")
            else:
                chain.error = f"runs into {cell} {name} pin {pin_bit}"
                return chain
        chain.error = "does not end"
        return chain


def scan_port_count(module):
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise NetlistError(f"{module.name} has no scan ports")
    return len(module.port_bits("scan_out"))


def flow_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Scan chain scan_in\[(\d+)\] to scan_out\[\d+\]: (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# Generated simulation files

def write_models(build, cell_names):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_dir {cell_lib}"]
    for name in sorted(cell_names):
        if name.startswith("RM_IHPSG13"):
            commands.append(f"read_liberty -lib {kit}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib")
    # The macros come out as empty modules: their outputs stay 0, which shifting does not read.
    models = os.path.join(build, "cells.v")
    macros = os.path.join(build, "macros.v")
    commands.append(f"write_verilog -noattr {models}")
    commands.append(f"write_verilog -noattr -blackboxes {macros}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(build, "cells.log"))
    return [models, macros]


def write_wrapper(build, module, chains):
    lines = ["module scan_dut (",
             "  input logic clk_shift,",
             "  input logic clk_forwarded,",
             "  input logic clk_apb,",
             "  input logic scan_mode,",
             "  input logic scan_en,",
             f"  input logic [{chains - 1}:0] scan_in,",
             f"  output wire [{chains - 1}:0] scan_out",
             ");",
             "",
             f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port == "clk_core":
            value = "clk_shift"
        elif re.fullmatch(r"phy\d*_rx_clk", port):
            value = "clk_forwarded"
        elif port == "apb_pclk":
            value = "clk_apb"
        elif port in ("rst_core_n", "apb_presetn"):
            value = "1'b1"
        elif port in ("scan_mode", "scan_en", "scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path = os.path.join(build, "scan_dut.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def write_chain_table(build, chains, count, checked):
    longest = max(chains[index].length for index in checked)
    cycles = longest + max(longest, 1024)
    lengths = ", ".join(str(chains[index].length if index in checked else 0) for index in range(count))
    inverted = ", ".join(str(int(chains[index].inverted) if index in checked else 0) for index in range(count))
    used = ", ".join(str(int(index in checked)) for index in range(count))
    path = os.path.join(build, "scan_chains.svh")
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {cycles};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"localparam bit CHAIN_CHECKED [CHAINS] = '{{{used}}};\n")
    return path


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-30:]
        sys.stdout.write("".join(tail))
        raise SystemExit(f"scan shift: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist of the level under test")
    parser.add_argument("--partition", help="netlist of d2d_stripe, simulated inside the top")
    parser.add_argument("--top", help="module under test (default: the last module of the netlist)")
    parser.add_argument("--report", help="flow log with the stitched chain lengths, compared when given")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--clock-gate", required=True, help="behavioural model of the clock gate cell")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--spares", default="spare_*",
                        help="names of spare scan flops, which stay off the chains (default spare_*)")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    # netlists
    try:
        modules = read([arguments.netlist])
        partition_modules = read([arguments.partition]) if arguments.partition else {}
    except (NetlistError, OSError, ValueError) as error:
        raise SystemExit(f"scan shift: cannot read the netlist: {error}")
    top_name = arguments.top or list(modules)[-1]
    module = modules[top_name]

    # cell models
    used_cells = {cell for item in list(modules.values()) + list(partition_modules.values())
                  for cell, _, _ in item.instances}
    models = write_models(arguments.build, used_cells)
    library = {}
    for path in models + [arguments.clock_gate]:
        library.update(cell_pins(path))
    for item in partition_modules.values():
        library[item.name] = item.ports

    # chains
    partition_chains = {}
    failed = 0
    for item in partition_modules.values():
        tracer = Tracer(item, library, {})
        partition_chains[item.name] = {index: tracer.trace(index) for index in range(scan_port_count(item))}
    count = scan_port_count(module)
    try:
        tracer = Tracer(module, library, partition_chains)
    except NetlistError as error:
        raise SystemExit(f"scan shift: {error} (a top netlist needs --partition)")
    chains = {index: tracer.trace(index) for index in range(count)}
    reported = flow_report(arguments.report) if arguments.report else {}
    if arguments.report and not reported:
        print(f"scan shift: no chain lengths in {arguments.report}")
        failed += 1

    checked = []
    print(f"{'chain':>5} {'flops':>6} {'own':>6} {'inverted':>8}  through")
    for index in range(count):
        chain = chains[index]
        if chain.error:
            print(f"{index:>5} FAIL: chain {chain.error}")
            failed += 1
            continue
        print(f"{index:>5} {chain.length:>6} {chain.flops:>6} {'yes' if chain.inverted else 'no':>8}  "
              f"{' '.join(chain.partitions) or '-'}")
        if index in reported and reported[index] != chain.flops:
            print(f"{index:>5} FAIL: the flow reported {reported[index]} flops, {chain.flops} traced")
            failed += 1
            continue
        if chain.length == 0:
            print(f"{index:>5} FAIL: chain holds no flop")
            failed += 1
            continue
        checked.append(index)
    # every scan flop of this level on some chain
    if len(checked) == count:
        flops = [name for cell, name, _ in module.instances
                 if "SCD" in library[cell] and "SCE" in library[cell]]
        spares = [name for name in flops if fnmatch.fnmatchcase(name, arguments.spares)]
        scan_flops = len(flops) - len(spares)
        chained = sum(chains[index].flops for index in range(count))
        print(f"scan flops: {scan_flops} in {module.name} and {len(spares)} spare ones, {chained} on its chains")
        if scan_flops != chained:
            print(f"scan shift: FAIL, {scan_flops - chained} scan flops are on no chain")
            failed += 1

    if arguments.trace_only or not checked:
        print(f"scan shift: {len(checked)} chains traced, {failed} failed")
        return 1 if failed or not checked else 0

    # simulation
    wrapper = write_wrapper(arguments.build, module, count)
    write_chain_table(arguments.build, chains, count, checked)
    sources = models + [arguments.clock_gate]
    if arguments.partition:
        sources.append(arguments.partition)
    sources += [arguments.netlist, wrapper, arguments.testbench]
    objects = os.path.join(arguments.build, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
         "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--output-split", "20000",
         "-I" + arguments.build, "--Mdir", objects] + sources,
        os.path.join(arguments.build, "compile.log"))
    log = os.path.join(arguments.build, "shift.log")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}"], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    passed = set()
    for line in lines:
        match = re.match(r"chain (\d+): (pass|FAIL)", line)
        if match:
            print(line)
            if match.group(2) == "pass":
                passed.add(int(match.group(1)))
    for index in checked:
        if index not in passed:
            failed += 1
    if result.returncode != 0 and failed == 0:
        failed = 1
        print(f"scan shift: the simulation exited with {result.returncode}, see {log}")
    print(f"scan shift: {len(passed)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
