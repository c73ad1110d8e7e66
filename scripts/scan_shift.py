#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced by connection and then shifted in the simulator."""
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
BLOCK = "gsu_slice"
BENCH = "scan_shift_tb"
MARGIN = 256
PERIOD_NS = 10.0


class NetlistError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""\s*(?:(//[^\n]*|/\*.*?\*/)
                      |\\(\S+)
                      |([A-Za-z_][A-Za-z0-9_$]*)
                      |(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+)
                      |(\d+)
                      |(\S))""", re.S | re.X)


def statements(text, path):
    statement = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        comment, escaped, name, constant, number, mark = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            statement.append(("id", escaped))
        elif name is not None:
            if name == "endmodule" and not statement:
                yield [("id", name)]
                continue
            statement.append(("id", name))
        elif constant is not None:
            statement.append(("const", constant))
        elif number is not None:
            statement.append(("num", number))
        elif mark == ";":
            yield statement
            statement = []
        else:
            statement.append(("mark", mark))
    if statement:
        raise NetlistError(f"{path}: text ends inside a statement")


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    radix = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if radix != "b":
        if any(digit in "xz" for digit in digits):
            raise NetlistError(f"constant {text} is not supported")
        digits = format(int(digits, {"d": 10, "h": 16, "o": 8}[radix]), "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, port_direction in self.ports.items() if port_direction == direction
                for bit in self.bits(name)]


class Reader:
    def __init__(self, tokens, module, where):
        self.tokens = tokens
        self.index = 0
        self.module = module
        self.where = where

    def fail(self, what):
        text = " ".join(value for _, value in self.tokens[:12])
        raise NetlistError(f"{self.where}: {what} in '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.index += 1
        return token[1]

    def range(self):
        self.take("mark", "[")
        first = int(self.take("num"))
        second = first
        if self.peek() == ("mark", ":"):
            self.take()
            second = int(self.take("num"))
        self.take("mark", "]")
        return first, second

    def expression(self):
        kind, value = self.peek()
        if (kind, value) == ("mark", "{"):
            self.take()
            bits = self.expression()
            while self.peek() == ("mark", ","):
                self.take()
                bits += self.expression()
            self.take("mark", "}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek() == ("mark", "["):
                msb, lsb = self.range()
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return self.module.bits(value)
        self.fail("expected a net")

    def done(self):
        if self.index != len(self.tokens):
            self.fail("unexpected text")


def read_netlist(path, top=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = {}
    module = None
    for tokens in statements(text, path):
        reader = Reader(tokens, module, path)
        word = reader.take("id")
        if word == "module":
            module = Module(reader.take("id"))
            modules[module.name] = module
            continue
        if module is None:
            reader.fail("statement outside a module")
        reader.module = module
        if word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if reader.peek() == ("mark", "["):
                span = reader.range()
            while True:
                name = reader.take("id")
                if span:
                    module.ranges[name] = span
                if word != "wire":
                    module.ports[name] = word
                if reader.peek() != ("mark", ","):
                    break
                reader.take()
            reader.done()
        elif word == "assign":
            left = reader.expression()
            reader.take("mark", "=")
            right = reader.expression()
            reader.done()
            if len(left) != len(right):
                reader.fail("widths differ")
            module.assigns += list(zip(left, right))
        else:
            name = reader.take("id")
            reader.take("mark", "(")
            pins = {}
            while reader.peek() == ("mark", "."):
                reader.take()
                pin = reader.take("id")
                reader.take("mark", "(")
                pins[pin] = [] if reader.peek() == ("mark", ")") else reader.expression()
                reader.take("mark", ")")
                if reader.peek() == ("mark", ","):
                    reader.take()
            reader.take("mark", ")")
            reader.done()
            module.instances[name] = (word, pins)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if top:
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        return modules[top]
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, name the top")
    return next(iter(modules.values()))


# cell models

def model_blocks(path):
    with open(path) as handle:
        text = handle.read()
    blocks = {}
    for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", text, re.S | re.M):
        blocks.setdefault((match.group(1), match.group(2)), match.group(0))
    return blocks


def pin_directions(block):
    header = re.match(r"\s*\w+\s+\w+\s*\((.*?)\)\s*;", block, re.S)
    if header and re.search(r"\b(input|output|inout)\b", header.group(1)):
        declarations = header.group(1).split(",")
    else:
        declarations = re.findall(r"\b(?:input|output|inout)\b[^;]*", block)
    directions = {}
    direction = None
    for declaration in declarations:
        for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", declaration)):
            if word in ("input", "output", "inout"):
                direction = word
            elif word not in ("wire", "reg", "logic", "signed"):
                directions[word] = direction
    return directions


class Library:
    def __init__(self, kit_dir, model_dir):
        self.kit = {}
        self.primitives = {}
        for name in KIT_MODELS:
            path = os.path.join(kit_dir, name)
            if not os.path.isfile(path):
                raise NetlistError(f"cell models not found: {path}")
            for (kind, block_name), text in model_blocks(path).items():
                if kind == "primitive":
                    self.primitives.setdefault(block_name, text)
                else:
                    self.kit.setdefault(block_name, text)
        self.local = {}
        for name in sorted(os.listdir(model_dir)):
            if name.startswith(("fakeram", "BUMP_")) and name.endswith(".v"):
                path = os.path.join(model_dir, name)
                for (kind, block_name), text in model_blocks(path).items():
                    self.local[block_name] = (path, text)
        self.blocks = {}
        self.pins = {}

    def kit_name(self, cell):
        match = KIT_CELL.match(cell)
        if match and f"{match.group(1)}_ASAP7_75t_R" in self.kit:
            return f"{match.group(1)}_ASAP7_75t_R"
        return None

    def directions(self, cell):
        if cell in self.blocks:
            return self.blocks[cell].ports
        if cell not in self.pins:
            kit = self.kit_name(cell)
            if kit:
                self.pins[cell] = pin_directions(self.kit[kit])
            elif cell in self.local:
                self.pins[cell] = pin_directions(self.local[cell][1])
            else:
                self.pins[cell] = None
        return self.pins[cell]


def kind_of(cell):
    base = KIT_CELL.match(cell)
    base = base.group(1) if base else cell
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if cell == BLOCK:
        return "block"
    return "logic"


# connectivity

class Graph:
    def __init__(self, module, library):
        self.module = module
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in module.assigns:
            left_root, right_root = find(left), find(right)
            if left_root != right_root:
                parent[left_root] = right_root
        self.canon = find
        self.drivers = {}
        self.sinks = {}
        self.outputs = {}
        self.unknown = set()
        for bit in module.port_bits("input"):
            self.drivers.setdefault(find(bit), []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.outputs.setdefault(find(bit), []).append(bit)
        for name, (cell, pins) in module.instances.items():
            directions = library.directions(cell)
            if directions is None:
                self.unknown.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({cell}) has no pin {pin}")
                labels = self.labels(library, cell, pin, len(bits))
                if len(labels) != len(bits):
                    raise NetlistError(f"{name} ({cell}) pin {pin}: {len(bits)} bits for {len(labels)}")
                for label, bit in zip(labels, bits):
                    net = find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, label))
                    else:
                        self.sinks.setdefault(net, []).append((name, label))
        self.sources = {}
        self.library = library

    @staticmethod
    def labels(library, cell, pin, width):
        if cell in library.blocks and pin in library.blocks[cell].ranges:
            return library.blocks[cell].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def net(self, instance, label):
        cell, pins = self.module.instances[instance]
        pin = bit_index(label)[0]
        bits = pins.get(pin, [])
        labels = self.labels(self.library, cell, pin, len(bits))
        if label in labels:
            return self.canon(bits[labels.index(label)])
        return None

    def source(self, net):
        """Port behind a net through buffers, inverters and clock gates, with the inversion count."""
        trail = []
        inversions = 0
        walked = set()
        while net not in self.sources:
            if net in walked:
                result = (None, f"loop through {net}")
                break
            walked.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, f"{len(drivers)} drivers on {net}")
                break
            instance, label = drivers[0]
            if instance == "port":
                result = (label, 0)
                break
            cell = self.module.instances[instance][0]
            kind = kind_of(cell)
            if kind in ("buffer", "inverter") and label == "Y":
                trail.append((net, inversions))
                inversions += kind == "inverter"
                net = self.net(instance, "A")
            elif kind == "gate" and label == "GCLK":
                trail.append((net, inversions))
                net = self.net(instance, "CLK")
            else:
                result = (None, f"{cell} {instance}")
                break
            if net is None:
                result = (None, f"open input of {instance}")
                break
        else:
            result = self.sources[net]
        port, count = result
        for seen, before in trail:
            self.sources[seen] = (port, count + inversions - before) if port else result
        if port:
            return port, count + inversions
        return result

    def reach(self, net, scan_in, scan_out):
        """Scan inputs and scan outputs that a net feeds through buffers and inverters."""
        ends = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, inversions = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.outputs.get(net, []):
                if bit_index(port)[0] == scan_out:
                    ends.append(("port", port, inversions))
            for instance, label in self.sinks.get(net, []):
                kind = kind_of(self.module.instances[instance][0])
                if kind == "scan" and label == "SI":
                    ends.append(("flop", instance, inversions))
                elif kind == "block" and bit_index(label)[0] == scan_in:
                    ends.append(("block", (instance, bit_index(label)[1]), inversions))
                elif kind in ("buffer", "inverter") and label == "A":
                    output = self.net(instance, "Y")
                    if output is not None:
                        stack.append((output, inversions + (kind == "inverter")))
        return ends


# structural trace

def bit_index(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def trace(module, library, args, block_chains=None):
    graph = Graph(module, library)
    errors = []
    if graph.unknown:
        hint = f" (give the {BLOCK} netlist with --block)" if BLOCK in graph.unknown else ""
        errors.append(f"no model for cells {', '.join(sorted(graph.unknown))}{hint}")
        return [], errors
    for port in (args.scan_in, args.scan_out, args.scan_enable):
        if port not in module.ports:
            errors.append(f"{module.name} has no port {port}")
    if errors:
        return [], errors

    def check_enable(net, where):
        port, inversions = graph.source(net) if net else (None, "open pin")
        if port != args.scan_enable or inversions % 2:
            errors.append(f"{where}: scan enable comes from {port or inversions}"
                          f"{' inverted' if port and inversions % 2 else ''}")

    def clock_of(net, where):
        port, inversions = graph.source(net) if net else (None, "open pin")
        if port is None:
            errors.append(f"{where}: clock not traced to a port ({inversions})")
            return "?"
        if inversions % 2:
            errors.append(f"{where}: clock {port} arrives inverted")
        return port

    chains = []
    on_chain = {}
    for bit in sorted(module.bits(args.scan_in), key=lambda name: bit_index(name)[1] or 0):
        index = bit_index(bit)[1]
        chain = {"bit": index, "scan_in": bit, "scan_out": None, "flops": 0, "length": 0,
                 "inversions": 0, "clocks": [], "segments": [], "first": None, "last": None, "error": None}
        chains.append(chain)
        net = graph.canon(bit)
        inversions = 0
        clocks = set()
        where = bit
        while True:
            ends = graph.reach(net, args.scan_in, args.scan_out)
            if len(ends) != 1:
                listed = ", ".join(end[1] if end[0] != "block" else f"{end[1][0]}.{args.scan_in}[{end[1][1]}]"
                                   for end in ends[:4])
                listed = f" ({listed})" if listed else ""
                chain["error"] = f"after {where}: net {net} reaches {len(ends)} scan pins{listed}"
                break
            kind, target, path_inversions = ends[0]
            inversions += path_inversions
            if kind == "port":
                if target != (args.scan_out if index is None else f"{args.scan_out}[{index}]"):
                    chain["error"] = f"ends on {target}"
                chain["scan_out"] = target
                break
            if kind == "flop":
                if target in on_chain:
                    chain["error"] = f"{target} reached again (already on {on_chain[target]})"
                    break
                on_chain[target] = bit
                chain["flops"] += 1
                chain["length"] += 1
                chain["first"] = chain["first"] or target
                chain["last"] = target
                inversions += 1
                clocks.add(clock_of(graph.net(target, "CLK"), target))
                check_enable(graph.net(target, "SE"), target)
                where = target
                net = graph.net(target, "QN")
                if net is None:
                    chain["error"] = f"{target} has an open QN"
                    break
                continue
            instance, lane = target
            key = f"{instance}.{args.scan_in}[{lane}]"
            if key in on_chain:
                chain["error"] = f"{key} reached again"
                break
            on_chain[key] = bit
            inner = (block_chains or {}).get(lane)
            if inner is None:
                chain["error"] = f"passes {key}, whose chain {lane} is unknown"
                break
            chain["segments"].append(f"{instance}[{lane}]")
            chain["length"] += inner["length"]
            inversions += inner["inversions"]
            clocks.add(clock_of(graph.net(instance, inner["clocks"][0]), instance))
            check_enable(graph.net(instance, args.scan_enable), instance)
            where = f"{instance}.{args.scan_out}[{lane}]"
            net = graph.net(instance, f"{args.scan_out}[{lane}]")
            if net is None:
                chain["error"] = f"{where} is open"
                break
        chain["inversions"] = inversions
        chain["clocks"] = sorted(clocks)

    for chain in chains:
        name = chain["scan_in"]
        if chain["error"]:
            errors.append(f"chain {name}: {chain['error']}")
            continue
        if len(chain["clocks"]) != 1:
            errors.append(f"chain {name}: clocked by {', '.join(chain['clocks']) or 'nothing'}")
        expected = args.clock.get(chain["bit"], args.default_clock)
        if expected and chain["clocks"] != [expected]:
            errors.append(f"chain {name}: clocked by {', '.join(chain['clocks'])}, expected {expected}")
        if args.max_length and chain["length"] > args.max_length:
            errors.append(f"chain {name}: {chain['length']} flops, over {args.max_length}")
        if chain["length"] == 0:
            errors.append(f"chain {name}: no flops")

    ends = [chain["scan_out"] for chain in chains if chain["scan_out"]]
    for bit in module.bits(args.scan_out):
        if bit not in ends:
            errors.append(f"{bit} ends no chain")
    if args.chains is not None and len(chains) != args.chains:
        errors.append(f"{len(chains)} chains on {args.scan_in}, expected {args.chains}")

    stray = []
    for name, (cell, pins) in module.instances.items():
        if kind_of(cell) == "scan" and name not in on_chain:
            stray.append(name)
        if kind_of(cell) == "block":
            stray += [f"{name}.{lane}" for lane in library.blocks[cell].bits(args.scan_in)
                      if f"{name}.{lane}" not in on_chain]
    if stray:
        errors.append(f"{len(stray)} scan flops or block chains on no chain, first {', '.join(sorted(stray)[:5])}")
    return chains, errors


def chain_line(chain, status=""):
    ends = f"{chain['scan_in']} -> {chain['scan_out'] or '?'}"
    through = f" through {','.join(chain['segments'])}" if chain["segments"] else ""
    return (f"{ends:34} {'/'.join(chain['clocks']) or '?':5} {chain['length']:5} flops "
            f"{chain['inversions']:5} inversions{through} {status}").rstrip()


# simulation files

# The shift runs without delays, so the models lose their specify blocks. The timing checks in them
# drove the delayed copies of the pins, which now follow the pins directly.
def write_cells(path, cells, library):
    modules = []
    for cell in sorted(cells):
        kit = library.kit_name(cell)
        flavor = KIT_CELL.match(cell).group(2)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", library.kit[kit], flags=re.S)
        pins = library.directions(cell)
        delayed = sorted({name for name in re.findall(r"\bdelayed_(\w+)", text) if pins.get(name) == "input"})
        follow = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        text = re.sub(r"endmodule$", follow + "endmodule", text)
        modules.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in library.primitives.values():
            handle.write(text + "\n")
        for text in modules:
            handle.write(text + "\n")


def write_stub(path, block, block_chains, scan_in, scan_out, scan_enable):
    lines = [f"module {BLOCK} ({', '.join(block.ports)});"]
    for name, direction in block.ports.items():
        span = block.ranges.get(name)
        lines.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{name};")
    lines.append("")
    # a shift register of each chain's length, with the chain's inversions at its end
    for lane, chain in sorted(block_chains.items()):
        length = chain["length"]
        shifted = f"{{chain_{lane}[{length - 2}:0], {scan_in}[{lane}]}}" if length > 1 else f"{scan_in}[{lane}]"
        lines += [
            f"  reg [{length - 1}:0] chain_{lane};",
            "",
            f"  always @(posedge {chain['clocks'][0]})",
            f"    chain_{lane} <= {scan_enable} === 1'b1 ? {shifted} : {{{length}{{1'bx}}}};",
            "",
            f"  assign {scan_out}[{lane}] = chain_{lane}[{length - 1}] ^ 1'b{chain['inversions'] % 2};",
            "",
        ]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(path, module, chains, settings, cycles, scan_in, scan_out):
    clocks = sorted({chain["clocks"][0] for chain in chains})
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", f"module {BENCH};", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    columns = {
        "int BIT": [chain["bit"] for chain in chains],
        "int CLOCK": [clocks.index(chain["clocks"][0]) for chain in chains],
        "int LENGTH": [chain["length"] for chain in chains],
        "bit INVERT": [chain["inversions"] % 2 for chain in chains],
    }
    for name, values in columns.items():
        lines.append(f"  localparam {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")
    lines.append("")
    for name, direction in module.ports.items():
        span = module.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            value = settings.get(name, 0)
            size = abs(span[0] - span[1]) + 1 if span else 1
            lines.append(f"  logic {width}{name} = {size}'d{value};")
        else:
            lines.append(f"  wire {width}{name};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in module.ports))
    lines += ["  );", ""]

    # each further clock starts a quarter period later, so that no two clocks switch together
    for index, clock in enumerate(clocks):
        lines += [
            "  initial begin",
            f"    #{index * PERIOD_NS / 4:g};",
            f"    forever #{PERIOD_NS / 2:g} {clock} = ~{clock};",
            "  end",
            "",
        ]
    lines += [
        "  bit pattern [CHAINS][CYCLES];",
        "  int edges [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int unknown [CHAINS];",
        "  bit done [CHAINS];",
        "  int finished;",
        "",
        "  // after n shifts the output carries input n - length, through the chain inversions",
        "  task automatic shift_edge(int clock);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (CLOCK[chain] == clock && !done[chain]) begin",
        "        int shifts;",
        "        logic observed;",
        "        logic expected;",
        "        shifts = edges[chain];",
        f"        observed = {scan_out}[BIT[chain]];",
        "        if (shifts >= LENGTH[chain]) begin",
        "          expected = pattern[chain][shifts - LENGTH[chain]] ^ INVERT[chain];",
        "          compared[chain]++;",
        "          if ($isunknown(observed))",
        "            unknown[chain]++;",
        "          if (observed !== expected) begin",
        "            mismatches[chain]++;",
        "            if (mismatches[chain] <= 3)",
        f"              $display(\"mismatch {scan_out}[%0d] shift %0d: expected %b, observed %b\",",
        "                       BIT[chain], shifts, expected, observed);",
        "          end",
        "        end",
        "        if (shifts < CYCLES)",
        f"          {scan_in}[BIT[chain]] = pattern[chain][shifts];",
        "        else begin",
        "          done[chain] = 1;",
        "          finished++;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
    ]
    for index, clock in enumerate(clocks):
        lines += [
            f"  always @(posedge {clock})",
            "    for (int chain = 0; chain < CHAINS; chain++)",
            f"      if (CLOCK[chain] == {index} && !done[chain])",
            "        edges[chain]++;",
            "",
            f"  always @(negedge {clock})",
            f"    shift_edge({index});",
            "",
        ]
    lines += [
        "  initial begin",
        "    int failed;",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int cycle = 0; cycle < CYCLES; cycle++)",
        "        pattern[chain][cycle] = $urandom_range(1, 0);",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        f"      {scan_in}[BIT[chain]] = pattern[chain][0];",
        "    wait (finished == CHAINS);",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (mismatches[chain] || unknown[chain] || compared[chain] != CYCLES - LENGTH[chain] + 1)",
        "        failed++;",
        f"      $display(\"chain {scan_in}[%0d] shifts %0d compared %0d mismatches %0d unknown %0d\",",
        "               BIT[chain], edges[chain], compared[chain], mismatches[chain], unknown[chain]);",
        "    end",
        "    if (failed) begin",
        "      $error(\"%0d chains failed\", failed);",
        "      $display(\"SCAN FAIL\");",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# simulation run

RESULT = re.compile(r"chain (\S+) shifts (\d+) compared (\d+) mismatches (\d+) unknown (\d+)")


def simulate(command, directory, timeout):
    log_path = os.path.join(directory, "sim.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=directory,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None, log_path
    return status, log_path


def judge(log_path, status, chains, cycles):
    problems = []
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    results = {}
    for line in text.splitlines():
        match = RESULT.fullmatch(line.strip())
        if match:
            results[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif line.strip() not in ("", "SCAN PASS", "SCAN FAIL") and not line.startswith("mismatch "):
            problems.append(f"simulator output: {line.strip()[:200]}")
    verdicts = {}
    for chain in chains:
        name = chain["scan_in"]
        if name not in results:
            verdicts[name] = "FAIL no result"
            continue
        shifts, compared, mismatches, unknown = results[name]
        expected = cycles - chain["length"] + 1
        if shifts != cycles or compared != expected or mismatches or unknown:
            verdicts[name] = (f"FAIL {mismatches} of {compared} bits wrong, {unknown} unknown"
                              f"{'' if compared == expected else f', {expected} expected'}")
        else:
            verdicts[name] = f"pass {compared} bits"
    if len(results) != len(chains):
        problems.append(f"{len(results)} results for {len(chains)} chains")
    if "SCAN PASS" not in text.splitlines():
        problems.append("no SCAN PASS line")
    if status != 0:
        problems.append(f"simulator exit status {status}")
    problems += [line for line in text.splitlines() if line.startswith("mismatch ")]
    return verdicts, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module of the netlist, when it holds more than one")
    parser.add_argument("--out", required=True, help="folder for the generated files and the log")
    parser.add_argument("--block", help=f"routed netlist of {BLOCK}, for chains that pass through its instances")
    parser.add_argument("--flat", action="store_true", help=f"simulate the {BLOCK} netlist in place of its model")
    parser.add_argument("--sim", help="simulator command with {files} and {top} in place of the file list and bench")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="value held on an input during shift")
    parser.add_argument("--chains", type=int, help="chains expected on the scan ports")
    parser.add_argument("--max-length", type=int)
    parser.add_argument("--default-clock", help="clock port expected for every chain")
    parser.add_argument("--clock", action="append", default=[], metavar="BIT=PORT",
                        help="clock port expected for the chain on one scan bit")
    parser.add_argument("--cycles", type=int, help=f"shifts; default the longest chain plus {MARGIN}")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--models", default=os.path.join(repository, "tb", "models"))
    args = parser.parse_args()
    args.clock = {int(bit): port for bit, port in (item.split("=", 1) for item in args.clock)}
    settings = {}
    for item in args.set:
        port, value = item.split("=", 1)
        settings[port] = int(value, 0)

    started = time.time()
    try:
        library = Library(args.kit_models, args.models)
        block_chains = None
        block = None
        if args.block:
            block = read_netlist(args.block, BLOCK)
            library.blocks[BLOCK] = block
            block_args = argparse.Namespace(**{**vars(args), "chains": None, "clock": {}, "default_clock": None})
            inner, block_errors = trace(block, library, block_args)
            for error in block_errors:
                print(f"{BLOCK}: {error}")
            if block_errors:
                print(f"scan shift: FAIL, {args.block} has broken chains")
                return 1
            block_chains = {chain["bit"]: chain for chain in inner}
        module = read_netlist(args.netlist, args.top)
        chains, errors = trace(module, library, args, block_chains)
    except NetlistError as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    traced = time.time() - started

    flops = sum(chain["flops"] for chain in chains)
    plain = sum(bool(re.match(r"DFF|DHL|DLL", cell)) for cell, _ in module.instances.values())
    print(f"{module.name}: {len(chains)} chains in {args.netlist}, {flops} scan flops on them at this level, "
          f"{plain} flops and latches without scan")
    for port in settings:
        if module.ports.get(port) != "input":
            errors.append(f"{module.name} has no input {port}")
    if args.scan_enable in module.ports and settings.get(args.scan_enable) != 1:
        errors.append(f"shift needs --set {args.scan_enable}=1")
    if errors:
        for chain in chains:
            print(chain_line(chain, "FAIL" if chain["error"] else ""))
        for error in errors[:40]:
            print(f"error: {error}")
        if len(errors) > 40:
            print(f"error: {len(errors) - 40} more")
        print(f"scan shift: FAIL, {len(errors)} errors in the trace of {module.name}")
        return 1
    if not args.sim:
        print("scan shift: FAIL, no simulator command given")
        return 1

    # simulation files
    directory = os.path.abspath(args.out)
    os.makedirs(directory, exist_ok=True)
    cells = {cell for cell, _ in module.instances.values()}
    if args.flat and block:
        cells |= {cell for cell, _ in block.instances.values()}
    sources = []
    kit_cells = {cell for cell in cells if library.kit_name(cell)}
    missing = sorted(cell for cell in cells - kit_cells if cell not in library.local and cell != BLOCK)
    if BLOCK in cells and not block:
        missing.append(f"{BLOCK} (give --block)")
    if missing:
        print(f"scan shift: FAIL, no model for {', '.join(missing)}")
        return 1
    write_cells(os.path.join(directory, "cells.v"), kit_cells, library)
    sources.append(os.path.join(directory, "cells.v"))
    sources += sorted({os.path.abspath(library.local[cell][0]) for cell in cells if cell in library.local})
    if BLOCK in cells:
        if args.flat:
            sources.append(os.path.abspath(args.block))
        else:
            write_stub(os.path.join(directory, f"{BLOCK}_scan.v"), block, block_chains,
                       args.scan_in, args.scan_out, args.scan_enable)
            sources.append(os.path.join(directory, f"{BLOCK}_scan.v"))
    sources.append(os.path.abspath(args.netlist))
    cycles = args.cycles or max(chain["length"] for chain in chains) + MARGIN
    if cycles <= max(chain["length"] for chain in chains):
        print(f"scan shift: FAIL, {cycles} shifts do not flush the longest chain")
        return 1
    write_bench(os.path.join(directory, f"{BENCH}.sv"), module, chains, settings, cycles, args.scan_in, args.scan_out)
    sources.append(os.path.join(directory, f"{BENCH}.sv"))
    files = os.path.join(directory, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(directory, "chains.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "cycles": cycles, "chains": chains}, handle, indent=1)

    command = [word.format(files=files, top=BENCH) for word in shlex.split(args.sim)]
    try:
        status, log_path = simulate(command, directory, args.timeout)
    except OSError as error:
        print(f"scan shift: FAIL, simulator did not start: {error}")
        return 1
    simulated = time.time() - started - traced
    if status is None:
        print(f"scan shift: FAIL, simulation stopped after {args.timeout} s (log {log_path})")
        return 1
    verdicts, problems = judge(log_path, status, chains, cycles)
    print(f"{module.name}: {cycles} shifts, log in {log_path}")
    for chain in chains:
        print(chain_line(chain, verdicts[chain["scan_in"]]))
    failed = [name for name, verdict in verdicts.items() if not verdict.startswith("pass")]
    for problem in problems[:20]:
        print(f"error: {problem}")
    if len(problems) > 20:
        print(f"error: {len(problems) - 20} more")
    summary = f"{len(chains)} chains, trace {traced:.0f} s, simulation {simulated:.0f} s"
    if failed or problems:
        print(f"scan shift: FAIL, {len(failed)} failed of {summary}")
        return 1
    print(f"scan shift: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
