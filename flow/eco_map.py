#!/usr/bin/env python3
"""Map a metal-only change onto the spare cells of a routed level and write its connection edits."""

import argparse
import csv
import gzip
import json
import math
import random
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_map: {message}")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Liberty

LIBERTY_LINE = re.compile(
    r"^\s*(?:cell\s*\(\s*\"?([\w.]+)\"?\s*\)|pin\s*\(\s*\"?(\w+)\"?\s*\)|direction\s*:\s*(\w+)"
    r"|function\s*:\s*\"([^\"]*)\"|(ff|latch|statetable|ff_bank|latch_bank)\s*\(|(clock_gating_integrated_cell))",
    re.M)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!*+&|^]|[01])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.compiled = {}


def translate(text):
    """A Liberty function as a Python expression over p[pin] and the mask M, with its pins."""
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    words = []
    pins = []
    previous_operand = False
    for token in tokens:
        operand = token not in "()!*+&|^" or token == ")"
        starts_operand = token not in ")*+&|^"
        if previous_operand and starts_operand:
            raise ValueError(f"implicit AND in function '{text}'")
        if re.match(r"[A-Za-z_]", token):
            words.append(f"p['{token}']")
            if token not in pins:
                pins.append(token)
        elif token == "1":
            words.append("M")
        elif token == "0":
            words.append("0")
        else:
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous_operand = operand
    return "(" + " ".join(words) + ") & M", pins


def read_liberty(folder):
    paths = sorted(p for p in Path(folder).iterdir()
                   if "_SS_" in p.name and re.search(r"_(RVT|LVT|SLVT)_", p.name) and
                   (p.name.endswith(".lib") or p.name.endswith(".lib.gz")))
    if not paths:
        fail(f"no SS Liberty files under {folder}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.name.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY_LINE.finditer(text):
            name, pin_name, direction, function, group, icg = match.groups()
            if name:
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                cell.direction[pin] = direction
            elif function is not None and pin:
                cell.function[pin] = function
            elif group or icg:
                cell.sequential = True
    for cell in cells.values():
        for pin, text in cell.function.items():
            try:
                expression, pins = translate(text)
            except ValueError as error:
                fail(f"{cell.name} pin {pin}: {error}")
            cell.compiled[pin] = (compile(expression, f"{cell.name}/{pin}", "eval"), pins)
    return cells, paths


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[(){}\[\]:,.;#=]")


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.loads = {}
        self.pins_of = {}


def net_reference(tokens, index):
    """One net of a connection: (DEF name or None for a constant, next index)."""
    token = tokens[index]
    if token.startswith("\\"):
        return def_name(token[1:]), index + 1
    if "'" in token:
        return None, index + 1
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{token}[{tokens[index + 2]}]", index + 4
    return token, index + 1


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    netlist = Netlist()
    top = None
    for statement in text.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            if top is not None:
                fail(f"{path} holds more than one module")
            top = tokens[1]
            continue
        if head in ("input", "output"):
            names = [t for t in tokens[1:] if re.match(r"[A-Za-z_\\]", t)]
            bits = None
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                bits = range(min(high, low), max(high, low) + 1)
            target = netlist.inputs if head == "input" else netlist.outputs
            for name in names:
                if bits is None:
                    target.add(name)
                else:
                    target.update(f"{name}[{bit}]" for bit in bits)
            continue
        if head in ("wire", "endmodule", "assign", "inout"):
            if head in ("assign", "inout"):
                fail(f"{path}: {head} statements are not read")
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: unparsed statement: {statement.strip()[:80]}")
        master = head
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    fail(f"{path}: unparsed connection of {name}")
                index += 3
                nets = []
                while tokens[index] != ")":
                    if tokens[index] in "{},":
                        index += 1
                        continue
                    net, index = net_reference(tokens, index)
                    nets.append(net)
                pins[pin] = nets
            index += 1
        netlist.instances[name] = (master, pins)
    if top is None:
        fail(f"{path} holds no module")
    return netlist


def index_nets(netlist, cells):
    """Driver and load pins of every net; pins of cells the Liberty lacks count as loads of unknown kind."""
    drivers = {}
    unknown = {}
    for port in netlist.inputs:
        drivers[port] = ("port", port)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                netlist.pins_of.setdefault(net, []).append((name, pin))
                if cell is None:
                    unknown.setdefault(net, []).append((name, pin))
                elif cell.direction.get(pin) == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers: {drivers[net]} and {(name, pin)}")
                    drivers[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))
    netlist.drivers = drivers
    netlist.unknown = unknown


def single_net(netlist, instance, pin):
    if instance not in netlist.instances:
        fail(f"no instance {instance} in the netlist")
    master, pins = netlist.instances[instance]
    nets = pins.get(pin)
    if not nets or len(nets) != 1 or nets[0] is None:
        return None
    return nets[0]


# Cones

def leaf_kind(netlist, cells, net):
    """None for a net driven by a combinational kit cell, else the kind of cone leaf it is."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven" if net not in netlist.unknown else "block output"
    if driver[0] == "port":
        return "port"
    master = netlist.instances[driver[0]][0]
    cell = cells[master]
    if cell.sequential:
        return "register"
    if driver[1] not in cell.compiled:
        return "no function"
    return None


def cone(netlist, cells, roots, cuts=frozenset()):
    """Nets of the fan-in cone of the root nets in evaluation order, and its leaves (cut nets count as leaves)."""
    order = []
    leaves = []
    state = {}
    stack = [(net, False) for net in roots]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            if state.get(net) != "done":
                state[net] = "done"
                order.append(net)
            continue
        if net in state:
            if state[net] == "open":
                fail(f"combinational loop through {net}")
            continue
        if net in cuts or leaf_kind(netlist, cells, net) is not None:
            state[net] = "done"
            leaves.append(net)
            continue
        state[net] = "open"
        stack.append((net, True))
        instance, pin = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        for input_pin in cells[master].compiled[pin][1]:
            source = single_net(netlist, instance, input_pin)
            if source is None:
                fail(f"{instance} {input_pin} is open or constant")
            stack.append((source, False))
    for net in order:
        state[net] = "done"
    return order, leaves


def simulate(netlist, cells, order, values, mask):
    """Values of the cone nets, given the leaves' values as bit vectors."""
    for net in order:
        if net in values:
            continue
        instance, pin = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        code, inputs = cells[master].compiled[pin]
        p = {name: values[pins[name][0]] for name in inputs}
        values[net] = eval(code, {"M": mask}, {"p": p})
    return values


def support(netlist, cells, net, memo):
    if net in memo:
        return memo[net]
    order, leaves = cone(netlist, cells, [net])
    memo[net] = frozenset(leaves)
    return memo[net]


# Logic file

KEYWORDS = {"and", "or", "not", "if", "else", "ones", "True", "False"}


class Signal:
    def __init__(self, name, expression, registers, cone_registers, defines, line):
        self.name = name
        self.expression = expression
        self.registers = registers
        self.cone_registers = cone_registers
        self.defines = defines
        self.line = line


class NewCell:
    def __init__(self, name, kind, inputs, line):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.line = line


class Logic:
    def __init__(self):
        self.registers = {}
        self.defines = []
        self.signals = {}
        self.nets = {}
        self.assumptions = []
        self.targets = []
        self.variants = {}
        self.moves = []


def expand(pattern):
    """u_x.y[0..2]$_DFF_P_ and u_x.y[3,7] name several instances, in bit order."""
    match = re.search(r"\[([\d.,]+)\]", pattern)
    if not match or (".." not in match.group(1) and "," not in match.group(1)):
        return [pattern]
    names = []
    for part in match.group(1).split(","):
        if ".." in part:
            low, high = (int(x) for x in part.split(".."))
            names += [str(n) for n in range(low, high + 1)]
        else:
            names.append(part)
    return [pattern[:match.start()] + f"[{n}]" + pattern[match.end():] for n in names]


def words_of(expression):
    return [word for word in re.findall(r"[A-Za-z_]\w*", expression) if word not in KEYWORDS]


def compile_expression(expression, where):
    try:
        return compile(expression, where, "eval")
    except SyntaxError as error:
        fail(f"{where}: cannot read expression '{expression}': {error.msg}")


def registers_of(logic, expression, where, others=()):
    """Registers an expression reads, directly or through defines; any other name must be in others."""
    defined = {name: text for name, text, _, _ in logic.defines}
    found = set()
    for word in words_of(expression):
        if word in logic.registers:
            found.add(word)
        elif word in defined:
            found |= registers_of(logic, defined[word], where)
        elif word not in others:
            fail(f"{where}: {word} is neither a register nor a define of the file")
    return found


def read_logic(path, skipped):
    logic = Logic()
    part = None
    variant = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.split()
        keyword = words[0]
        if keyword == "part":
            part = words[1]
            variant = None
            continue
        if part is None:
            fail(f"{where}: a statement ahead of the first part")
        if part in skipped:
            continue
        if keyword == "register" and len(words) == 3:
            logic.registers[words[1]] = expand(words[2])
        elif keyword == "define":
            found = re.match(r"define\s+(\w+)\s*=\s*(.+)$", line)
            if not found:
                fail(f"{where}: define NAME = EXPRESSION")
            name, expression = found.groups()
            used = registers_of(logic, expression, where)
            logic.defines.append((name, expression, compile_expression(expression, where), used))
        elif keyword == "signal":
            found = re.match(r"signal\s+(\w+)\s*=\s*(.+?)\s+cone\s+(.+)$", line)
            if not found:
                fail(f"{where}: signal NAME = EXPRESSION cone REGISTER...")
            name, expression, cone_words = found.groups()
            used = registers_of(logic, expression, where)
            cone_registers = [name for word in cone_words.split() for name in expand(word)]
            logic.signals[name] = Signal(name, compile_expression(expression, where), sorted(used), cone_registers,
                                         list(logic.defines), where)
            logic.signals[name].text = expression
        elif keyword == "net" and len(words) == 3 and ":" in words[2]:
            logic.nets[words[1]] = (words[2], where)
        elif keyword == "assume":
            found = re.match(r"assume\s+(.+?)\s+after\s+(.+)$", line)
            if not found:
                fail(f"{where}: assume EXPRESSION after EXPRESSION")
            held, entry = found.groups()
            logic.assumptions.append((held, entry, registers_of(logic, held, where),
                                      registers_of(logic, entry, where), where))
        elif keyword == "target":
            found = re.match(r"target\s+(\S+)\s+(\w+)\s*=\s*(.+)$", line)
            if not found:
                fail(f"{where}: target OWNER PIN = EXPRESSION")
            owner, pin, expression = found.groups()
            logic.targets.append((owner, pin, expression, where))
        elif keyword == "variant" and len(words) == 2:
            variant = logic.variants.setdefault(words[1], {"cells": [], "drives": [], "line": where})
        elif keyword == "cell":
            if variant is None:
                fail(f"{where}: a cell outside a variant")
            inputs = {}
            for word in words[3:]:
                if "=" not in word:
                    fail(f"{where}: input {word} is not PIN=SOURCE")
                pin, source = word.split("=", 1)
                inputs[pin] = source
            variant["cells"].append(NewCell(words[1], words[2], inputs, where))
        elif keyword == "drive" and len(words) == 4:
            if variant is None:
                fail(f"{where}: a drive outside a variant")
            variant["drives"].append((words[1], words[2], words[3], where))
        elif keyword == "move" and len(words) == 4:
            logic.moves.append((words[1], words[2], words[3], where))
        else:
            fail(f"{where}: unparsed line: {line}")
    return logic


# Matching

def register_value(netlist, cells, instance):
    """The net that carries a register's state and whether it is inverted (QN)."""
    if instance not in netlist.instances:
        fail(f"no register {instance} in the netlist")
    master, pins = netlist.instances[instance]
    cell = cells.get(master)
    if cell is None or not cell.sequential:
        fail(f"{instance} ({master}) is not a register of the kit")
    for pin, inverted in (("Q", False), ("QN", True)):
        net = single_net(netlist, instance, pin) if pin in pins else None
        if net is not None:
            return net, inverted
    fail(f"{instance} drives no net from Q or QN")


def ones(value):
    return bin(value).count("1")


def evaluate(expression, scope, defines):
    """An expression's value (0 or 1); scope holds register values and other names, defines are added in order."""
    scope = dict(scope, ones=ones)
    for name, _, code, registers in defines:
        if registers <= scope.keys():
            scope[name] = eval(code, {"__builtins__": {}}, scope)
    return 1 if eval(expression, {"__builtins__": {}}, scope) else 0


def evaluate_signal(signal, register_bits, assignment):
    """The signal's value for one assignment of register bits (name -> value)."""
    scope = {name: sum(assignment[bit] << position for position, bit in enumerate(bits))
             for name, bits in register_bits.items()}
    return evaluate(signal.expression, scope, signal.defines)


class Bdd:
    """Reduced ordered decision diagrams, enough to compare a net with a truth table."""

    def __init__(self, limit):
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise OverflowError
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def level(self, f):
        return self.nodes[f][0] if f > 1 else math.inf

    def apply(self, op, f, g):
        if f <= 1 and g <= 1:
            return {"and": f & g, "or": f | g, "xor": f ^ g}[op]
        key = (op, f, g)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(f), self.level(g))
        f0, f1 = (self.nodes[f][1], self.nodes[f][2]) if self.level(f) == top else (f, f)
        g0, g1 = (self.nodes[g][1], self.nodes[g][2]) if self.level(g) == top else (g, g)
        result = self.node(top, self.apply(op, f0, g0), self.apply(op, f1, g1))
        self.cache[key] = result
        return result

    def table(self, bits, level=0):
        """A diagram from a truth table whose bit k of the index is the variable at level k."""
        if len(bits) == 1:
            return bits[0]
        return self.node(level, self.table(bits[0::2], level + 1), self.table(bits[1::2], level + 1))


def bdd_of_net(bdd, netlist, cells, net, memo):
    order, _ = cone(netlist, cells, [net])
    for name in order:
        if name in memo:
            continue
        instance, pin = netlist.drivers[name]
        master, pins = netlist.instances[instance]
        code, inputs = cells[master].compiled[pin]
        # The kit functions are evaluated on 0/1 vectors of every input combination.
        values = [memo[pins[i][0]] for i in inputs]
        combos = []
        for index in range(1 << len(inputs)):
            p = {i: (index >> k) & 1 for k, i in enumerate(inputs)}
            combos.append(eval(code, {"M": 1}, {"p": p}))
        result = 0
        for index, value in enumerate(combos):
            if not value:
                continue
            term = 1
            for k, operand in enumerate(values):
                literal = operand if (index >> k) & 1 else bdd.apply("xor", operand, 1)
                term = bdd.apply("and", term, literal)
            result = bdd.apply("or", result, term)
        memo[name] = result
    return memo[net]


def patterns(count):
    """Leaf values over all 2**count cases as bit vectors: in case i, leaf k has the value of bit k of i."""
    size = 1 << count
    mask = (1 << size) - 1
    vectors = []
    for k in range(count):
        block = 1 << k
        pattern = ((1 << block) - 1) << block
        width = 2 * block
        while width < size:
            pattern |= pattern << width
            width *= 2
        vectors.append(pattern)
    return vectors, mask, size


def prove(netlist, cells, signal, net, register_bits, state_nets, limit, node_limit):
    """Exhaustive proof that net equals the signal (True) or its inverse (False); None when it equals neither."""
    function_leaves = []
    for name in signal.registers:
        function_leaves += register_bits[name]
    net_leaves = sorted(support(netlist, cells, net, {}) - set(state_nets[b][0] for b in function_leaves))
    count = len(function_leaves) + len(net_leaves)
    table = [evaluate_signal(signal, {n: register_bits[n] for n in signal.registers},
                             {bit: (index >> k) & 1 for k, bit in enumerate(function_leaves)})
             for index in range(1 << len(function_leaves))]

    if count <= limit:
        vectors, mask, size = patterns(count)
        values = {}
        for k, pattern in enumerate(vectors):
            if k < len(function_leaves):
                name, inverted = state_nets[function_leaves[k]]
            else:
                name, inverted = net_leaves[k - len(function_leaves)], False
            values[name] = pattern ^ mask if inverted else pattern
        order, _ = cone(netlist, cells, [net])
        simulate(netlist, cells, order, values, mask)
        wanted = sum(bit << index for index, bit in enumerate(table))
        width = len(table)
        while width < size:
            wanted |= wanted << width
            width *= 2
        if values[net] == wanted:
            return True, f"{count} leaves, {size} cases"
        if values[net] == wanted ^ mask:
            return False, f"{count} leaves, {size} cases"
        return None, f"{count} leaves, {size} cases"

    bdd = Bdd(node_limit)
    try:
        memo = {}
        for k, bit in enumerate(function_leaves):
            net_name, inverted = state_nets[bit]
            variable = bdd.node(k, 0, 1)
            memo[net_name] = bdd.apply("xor", variable, 1) if inverted else variable
        for k, name in enumerate(net_leaves):
            memo[name] = bdd.node(len(function_leaves) + k, 0, 1)
        wanted = bdd.table(table)
        found = bdd_of_net(bdd, netlist, cells, net, memo)
    except OverflowError:
        fail(f"{signal.name}: the proof of {net} over {count} leaves passed {node_limit} diagram nodes, undecided")
    proof = f"{count} leaves, decision diagram of {len(bdd.nodes)} nodes"
    if found == wanted:
        return True, proof
    if found == bdd.apply("xor", wanted, 1):
        return False, proof
    return None, proof


def match_signal(netlist, cells, signal, register_bits, state_nets, limit, node_limit, samples=256):
    roots = []
    for register in signal.cone_registers:
        net = single_net(netlist, register, "D") if register in netlist.instances else None
        if register not in netlist.instances:
            fail(f"{signal.line}: no register {register} in the netlist")
        if net is None:
            fail(f"{signal.line}: {register} has no D net")
        roots.append(net)
    order, leaves = cone(netlist, cells, roots)
    function_nets = {state_nets[bit][0] for name in signal.registers for bit in register_bits[name]}
    missing = function_nets - set(leaves)
    mask = (1 << samples) - 1
    generator = random.Random(1)
    values = {leaf: generator.getrandbits(samples) for leaf in set(leaves) | function_nets}
    simulate(netlist, cells, order, values, mask)

    wanted = 0
    bits = [bit for name in signal.registers for bit in register_bits[name]]
    for index in range(samples):
        assignment = {}
        for bit in bits:
            net, inverted = state_nets[bit]
            assignment[bit] = ((values[net] >> index) & 1) ^ inverted
        wanted |= evaluate_signal(signal, {n: register_bits[n] for n in signal.registers}, assignment) << index
    if wanted in (0, mask):
        fail(f"{signal.line}: {signal.name} is constant on {samples} random patterns, which cannot tell nets apart")

    candidates = [net for net in list(order) + leaves if values[net] in (wanted, wanted ^ mask)]
    proven = {True: [], False: []}
    refuted = []
    for net in candidates:
        polarity, proof = prove(netlist, cells, signal, net, register_bits, state_nets, limit, node_limit)
        if polarity is None:
            refuted.append(net)
        else:
            proven[polarity].append((net, proof))
    return proven, refuted, len(order), len(leaves), missing


def one_input_source(netlist, cells, net):
    """The input net of a buffer or inverter that drives net, or None."""
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == "port":
        return None
    master, pins = netlist.instances[driver[0]]
    if cells[master].sequential:
        return None
    compiled = cells[master].compiled.get(driver[1])
    if not compiled or len(compiled[1]) != 1:
        return None
    return pins[compiled[1][0]][0]


def buffer_root(netlist, cells, nets):
    """The one net of a group of equal nets that the others are copied from through buffers and inverters."""
    names = {net for net, _ in nets}
    roots = []
    for net, proof in nets:
        source = one_input_source(netlist, cells, net)
        seen = {net}
        while source is not None and source not in names and source not in seen:
            seen.add(source)
            source = one_input_source(netlist, cells, source)
        if source is None or source not in names:
            roots.append((net, proof))
    return roots[0] if len(roots) == 1 else None


# Proofs of built logic

def bit_strings(vectors, size):
    """Bit vectors as strings indexed by case, to read single cases fast."""
    return [format(vector, f"0{size}b")[::-1] for vector in vectors]


def expression_table(expression, variables, defines, size):
    """An expression over every case as a bit vector; variables map a name to the bit strings of its bits."""
    names = list(variables.items())
    bits = []
    for index in range(size):
        scope = {name: sum((strings[position][index] == "1") << position for position in range(len(strings)))
                 for name, strings in names}
        bits.append("1" if evaluate(expression, scope, defines) else "0")
    return int("".join(reversed(bits)), 2)


def case_text(index, variables):
    values = []
    for name, strings in sorted(variables.items()):
        value = sum((strings[position][index] == "1") << position for position in range(len(strings)))
        values.append(f"{name}={value}")
    return ", ".join(values)


def prove_assumptions(netlist, cells, logic, state_nets, limit):
    """Every assumption must hold after its entry condition and be kept by the registers' own next state."""
    lines = []
    for held, entry, held_registers, entry_registers, where in logic.assumptions:
        code = compile_expression(held, where)
        entry_code = compile_expression(entry, where)
        roots = []
        for name in sorted(held_registers):
            for bit in logic.registers[name]:
                net = single_net(netlist, bit, "D")
                if net is None:
                    fail(f"{where}: {bit} has no D net")
                roots.append(net)
        order, leaves = cone(netlist, cells, roots)
        used = held_registers | entry_registers
        leaves = sorted(set(leaves) | {state_nets[bit][0] for name in used for bit in logic.registers[name]})
        if len(leaves) > limit:
            fail(f"{where}: the assumption's cone has {len(leaves)} leaves, more than {limit}; undecided")
        vectors, mask, size = patterns(len(leaves))
        values = dict(zip(leaves, vectors))
        simulate(netlist, cells, order, values, mask)
        now = {}
        for name in sorted(used):
            now[name] = bit_strings([values[state_nets[bit][0]] ^ (mask if state_nets[bit][1] else 0)
                                     for bit in logic.registers[name]], size)
        after = dict(now)
        for name in held_registers:
            after[name] = bit_strings([values[single_net(netlist, bit, "D")] for bit in logic.registers[name]], size)
        held_now = expression_table(code, now, logic.defines, size)
        entered = expression_table(entry_code, now, logic.defines, size)
        held_next = expression_table(code, after, logic.defines, size)
        broken = (held_now | entered) & ~held_next & mask
        if broken:
            index = (broken & -broken).bit_length() - 1
            shown = dict(now)
            for name, bits in logic.registers.items():
                if name not in shown and all(state_nets[bit][0] in values for bit in bits):
                    shown[name] = bit_strings([values[state_nets[bit][0]] ^ (mask if state_nets[bit][1] else 0)
                                               for bit in bits], size)
            fail(f"{where}: '{held}' does not hold on the next state in case {case_text(index, shown)}")
        lines.append(f"  {held} after {entry}: kept by the next state in all {size} cases of {len(leaves)} leaves"
                     f" ({bin(held_now).count('1')} cases in it, {bin(entered & ~held_now & mask).count('1')}"
                     f" entering it)")
    return lines


def prove_targets(netlist, cells, logic, targets, state_nets, names, limit):
    """Each target net against its expression, in every case of its cone's leaves that the assumptions allow.

    targets: (net, expression, label, where). names: nets of the non-register names (cut points and flop
    outputs), which count as free leaves."""
    lines = []
    cuts = frozenset(names.values())
    care_codes = [(compile_expression(held, where), held_registers)
                  for held, _, held_registers, _, where in logic.assumptions]
    for net, expression, label, where in targets:
        code = compile_expression(expression, where)
        used = registers_of(logic, expression, where, names)
        for _, held_registers in care_codes:
            used |= held_registers
        order, leaves = cone(netlist, cells, [net], cuts)
        wanted_names = [word for word in words_of(expression) if word in names]
        leaves = sorted(set(leaves) | {state_nets[bit][0] for name in used for bit in logic.registers[name]}
                        | {names[word] for word in wanted_names})
        if len(leaves) > limit:
            fail(f"{where}: {label} has {len(leaves)} leaves, more than {limit}; undecided")
        vectors, mask, size = patterns(len(leaves))
        values = dict(zip(leaves, vectors))
        simulate(netlist, cells, order, values, mask)
        variables = {}
        for name in sorted(used):
            variables[name] = bit_strings([values[state_nets[bit][0]] ^ (mask if state_nets[bit][1] else 0)
                                           for bit in logic.registers[name]], size)
        for word in wanted_names:
            variables[word] = bit_strings([values[names[word]]], size)
        wanted = expression_table(code, variables, logic.defines, size)
        care = mask
        for care_code, _ in care_codes:
            care &= expression_table(care_code, variables, logic.defines, size)
        differ = values[net] ^ wanted
        if differ & care:
            index = (differ & care & -(differ & care)).bit_length() - 1
            fail(f"{where}: {label} is {(values[net] >> index) & 1}, the target {(wanted >> index) & 1}, in case"
                 f" {case_text(index, variables)}")
        outside = bin(differ & ~care & mask).count("1")
        lines.append(f"  {label}: equal in all {bin(care).count('1')} allowed cases of {len(leaves)} leaves"
                     f" ({size} cases; {outside} of the {size - bin(care).count('1')} others differ)")
    return lines


def apply_edits(netlist, cells, edits):
    """A copy of the netlist with the connection edits made, indexed again."""
    edited = Netlist()
    edited.inputs = netlist.inputs
    edited.outputs = netlist.outputs
    edited.instances = dict(netlist.instances)
    for edit in edits:
        if edit[0] == "create_net":
            continue
        instance, pin = edit[1], edit[2]
        master, pins = edited.instances[instance]
        pins = dict(pins)
        if edit[0] == "disconnect":
            pins.pop(pin, None)
        else:
            if pins.get(pin):
                fail(f"edit {' '.join(edit)}: the pin is on {pins[pin]}")
            pins[pin] = [edit[3]]
        edited.instances[instance] = (master, pins)
    index_nets(edited, cells)
    return edited


def edit_text(edit):
    return " ".join([edit[0]] + [def_name(word) for word in edit[1:]])


# Placement

def read_positions(path, wanted):
    positions = {}
    units = None
    inside = False
    targets = {def_name(name) for name in wanted}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = component.match(line)
                if found and found.group(1) in targets:
                    positions[found.group(1).replace("\\", "")] = (int(found.group(2)) / units,
                                                                  int(found.group(3)) / units)
    if units is None:
        fail(f"{path} has no units")
    return positions


def read_spares(path):
    spares = []
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            try:
                spares.append({"group": row["group"], "kind": row["kind"], "instance": row["instance"],
                               "master": row["master"], "x": float(row["x_um"]), "y": float(row["y_um"])})
            except (KeyError, ValueError):
                fail(f"{path}: unparsed row {row}")
    if not spares:
        fail(f"{path} lists no spare")
    return spares


def output_pin(cells, master):
    outputs = [p for p, d in cells[master].direction.items() if d == "output"]
    if len(outputs) != 1:
        fail(f"{master} has {len(outputs)} outputs")
    return outputs[0]


def input_pins(cells, master):
    return sorted(p for p, d in cells[master].direction.items() if d == "input")


def low_net(group):
    return f"spare_{group}_lo"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--def", dest="layout", help="routed DEF of the level, for placements")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--spares", help="spare table (CSV) of flow/spare_table.py")
    parser.add_argument("--logic", required=True, help="the change's logic")
    parser.add_argument("--out", help="folder for the edits, the report and the mapping")
    parser.add_argument("--changes", help="where to write the edits (default: eco_changes.txt in --out)")
    parser.add_argument("--verify", metavar="MAPPING",
                        help="prove the targets on --netlist, an edited netlist, with the mapping of an earlier run")
    parser.add_argument("--skip", action="append", default=[], help="a part of the logic file to leave out")
    parser.add_argument("--enumerate-limit", type=int, default=22, help="most leaves proven by enumeration")
    parser.add_argument("--target-limit", type=int, default=24, help="most leaves of a target or assumption proof")
    parser.add_argument("--node-limit", type=int, default=500000, help="most decision diagram nodes of a proof")
    args = parser.parse_args()
    if not args.verify and not (args.layout and args.spares and args.out):
        parser.error("--def, --spares and --out are needed unless --verify is given")

    logic = read_logic(args.logic, set(args.skip))
    signals = logic.signals
    cells, liberty_paths = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    index_nets(netlist, cells)
    report = []

    def note(line):
        report.append(line)
        print(line, flush=True)

    note(f"netlist {args.netlist}")
    note(f"logic {args.logic}, parts left out: {', '.join(args.skip) or 'none'}")
    note(f"Liberty: {len(liberty_paths)} files, {len(cells)} cells")
    note("")

    # registers
    register_bits = logic.registers
    state_nets = {}
    for instances in register_bits.values():
        for instance in instances:
            state_nets[instance] = register_value(netlist, cells, instance)

    # assumptions
    if logic.assumptions:
        note("Assumptions")
        for line in prove_assumptions(netlist, cells, logic, state_nets, args.target_limit):
            note(line)
        note("")

    # edited netlist of an earlier run
    if args.verify:
        mapping = json.loads(Path(args.verify).read_text())
        names = dict(mapping["nets"])
        names.update(mapping["outputs"])
        targets = []
        for owner, pin, expression, where in logic.targets:
            instance = mapping["cells"].get(owner, owner)
            net = single_net(netlist, instance, pin)
            if net is None:
                fail(f"{where}: {instance} {pin} is not on a net")
            targets.append((net, expression, f"{owner} {pin} ({instance})", where))
        note(f"Targets of variant {mapping['variant']} on the edited netlist")
        for line in prove_targets(netlist, cells, logic, targets, state_nets, names, args.target_limit):
            note(line)
        if args.out:
            Path(args.out).mkdir(parents=True, exist_ok=True)
            (Path(args.out) / "eco_verify_report.txt").write_text("\n".join(report) + "\n")
        return

    # existing signals
    chosen = {}
    note("Matched signals")
    for signal in signals.values():
        proven, refuted, cone_size, leaf_count, missing = match_signal(
            netlist, cells, signal, register_bits, state_nets, args.enumerate_limit, args.node_limit)
        if missing:
            note(f"  {signal.name}: registers outside the cone: {', '.join(sorted(missing))}")
        if refuted:
            note(f"  {signal.name}: {len(refuted)} nets agreed on the random patterns and failed the proof:"
                 f" {', '.join(refuted[:5])}")
        if not proven[True] and not proven[False]:
            fail(f"{signal.line}: no net of the cone ({cone_size} nets, {leaf_count} leaves) matches {signal.name}"
                 f" = {signal.text}")
        for polarity in (True, False):
            if not proven[polarity]:
                continue
            root = buffer_root(netlist, cells, proven[polarity])
            if root is None:
                fail(f"{signal.line}: {signal.name} ({'true' if polarity else 'inverted'}) is ambiguous: "
                     f"{', '.join(net for net, _ in proven[polarity])}")
            chosen[(signal.name, polarity)] = root[0]
            copies = len(proven[polarity]) - 1
            note(f"  {signal.name} {'true' if polarity else 'inverted'}: {root[0]}, proven over "
                 f"{root[1]}" + (f", {copies} buffered copies" if copies else ""))
    note("")

    # named nets
    aliases = {}
    for name, (reference, where) in logic.nets.items():
        instance, pin = reference.rsplit(":", 1)
        net = single_net(netlist, instance, pin)
        if net is None:
            fail(f"{where}: {reference} is not on a net")
        aliases[name] = net

    # spares of the netlist
    spares = read_spares(args.spares)
    by_instance = {spare["instance"]: spare for spare in spares}
    for spare in spares:
        if spare["instance"] not in netlist.instances:
            fail(f"spare {spare['instance']} is not in the netlist")
        if netlist.instances[spare["instance"]][0] != spare["master"]:
            fail(f"spare {spare['instance']} is {netlist.instances[spare['instance']][0]}, the table says"
                 f" {spare['master']}")

    def is_free(spare):
        master, pins = netlist.instances[spare["instance"]]
        if spare["kind"] in ("tiehi", "tielo"):
            return True
        if spare["kind"] == "flop":
            return pins.get("D") == [low_net(spare["group"])]
        out = single_net(netlist, spare["instance"], output_pin(cells, master))
        if out is not None and netlist.loads.get(out):
            return False
        return all(pins.get(p) == [low_net(spare["group"])] for p in input_pins(cells, master))

    # clock of the spare flops
    def clock_root(net):
        seen = set()
        while True:
            source = one_input_source(netlist, cells, net)
            if source is None:
                return net
            if source in seen:
                fail(f"clock loop through {net}")
            seen.add(source)
            net = source

    first = next(iter(state_nets))
    reference_clock = clock_root(single_net(netlist, first, "CLK"))

    positions = read_positions(args.layout, set(netlist.instances) - set(by_instance))
    for spare in spares:
        positions[spare["instance"]] = (spare["x"], spare["y"])

    def signal_needs(variant):
        wanted = set()
        sources = [source for cell in variant["cells"] for source in cell.inputs.values()]
        sources += [source for *_, source, _ in variant["drives"]]
        for source in sources:
            base = source.lstrip("!")
            if base in signals:
                wanted.add((base, not source.startswith("!")))
        return wanted

    def build(variant):
        """Spares for the variant's cells, its edits, the revision moves, and the report lines of the mapping."""
        lines = []
        new_cells = {cell.name: cell for cell in variant["cells"]}

        def source_net(source, where):
            if source in ("0", "1"):
                return None
            base = source.lstrip("!")
            if base in signals:
                return chosen[(base, not source.startswith("!"))]
            if source in aliases:
                return aliases[source]
            if ":" in source:
                instance, pin = source.rsplit(":", 1)
                net = single_net(netlist, instance, pin)
                if net is None:
                    fail(f"{where}: {source} is not on a net")
                return net
            return None

        for cell in variant["cells"]:
            if not any(spare["kind"] == cell.kind for spare in spares):
                fail(f"{cell.line}: the spare table has no {cell.kind}")
            for pin, source in cell.inputs.items():
                if source not in ("0", "1") and source not in new_cells and source_net(source, cell.line) is None:
                    fail(f"{cell.line}: source {source} is neither a signal, a named net, a pin, a tie nor a new cell")

        moved_pins = set()
        for instance, pin, source, where in variant["drives"]:
            if single_net(netlist, instance, pin) is None:
                fail(f"{where}: {instance} {pin} is not on a net")
            moved_pins.add((instance, pin))

        def pin_places(net):
            return [positions[i] for i, p in netlist.pins_of.get(net, [])
                    if (i, p) not in moved_pins and i in positions]

        # The part's centre: the centres of the existing nets that its cells read, and of the pins it re-drives,
        # each counted once. Every cell is taken from the free spares of its kind nearest that centre, so that the
        # part's cells stand together, in the nearest groups, and its chain does not run back and forth.
        centres = []
        for cell in variant["cells"]:
            for source in cell.inputs.values():
                if source in new_cells:
                    continue
                net = source_net(source, cell.line)
                if net is not None and pin_places(net):
                    pins = pin_places(net)
                    centres.append((sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins)))
        for instance, pin, source, _ in variant["drives"]:
            if instance in positions:
                centres.append(positions[instance])
        if not centres:
            fail("the variant's cells join no placed pin")
        part_centre = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))

        # spare choice, the cell with the most placed pins first
        mapped = {}
        while len(mapped) < len(new_cells):
            best = None
            for cell in variant["cells"]:
                if cell.name in mapped:
                    continue
                places = []
                for source in cell.inputs.values():
                    if source in mapped:
                        places.append(positions[mapped[source]["instance"]])
                    elif source in new_cells:
                        continue
                    else:
                        # an existing net counts once, at the centre of its pins, so that a net of many pins
                        # does not outweigh the new cells that the chain runs through
                        net = source_net(source, cell.line)
                        if net is not None and pin_places(net):
                            pins = pin_places(net)
                            places.append((sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins)))
                for other in variant["cells"]:
                    if cell.name in other.inputs.values() and other.name in mapped:
                        places.append(positions[mapped[other.name]["instance"]])
                for instance, pin, source, _ in variant["drives"]:
                    if source == cell.name:
                        places.append(positions[instance])
                if best is None or len(places) > len(best[1]):
                    best = (cell, places)
            cell, places = best
            if not places:
                fail(f"{cell.line}: cell {cell.name} joins no placed pin")
            centre = part_centre
            taken = {spare["instance"] for spare in mapped.values()}
            free = [spare for spare in spares if spare["kind"] == cell.kind and spare["instance"] not in taken
                    and is_free(spare)]
            if cell.kind == "flop":
                free = [spare for spare in free
                        if clock_root(single_net(netlist, spare["instance"], "CLK")) == reference_clock]
            if not free:
                fail(f"{cell.line}: no free {cell.kind} spare left")
            spare = min(free, key=lambda s: (abs(s["x"] - centre[0]) + abs(s["y"] - centre[1]), s["instance"]))
            mapped[cell.name] = spare
            distance = abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1])
            lines.append(f"  {cell.name:16} {cell.kind:6} {spare['instance']:22} at ({spare['x']:.3f},"
                         f" {spare['y']:.3f}), {distance:.1f} um from the part's centre")

        edits = []

        def new_net(name):
            if name in netlist.pins_of or name in netlist.drivers:
                fail(f"net {name} exists already")
            edits.append(("create_net", name))
            return name

        # A tie-high spare keeps its output net once opened, so later needs share it.
        tie_nets = {}
        tie_uses = []

        def tie(level, near, what):
            kind = "tiehi" if level == "1" else "tielo"
            options = [spare for spare in spares if spare["kind"] == kind]
            if not options:
                fail(f"the spare table has no {kind}")
            spare = min(options, key=lambda s: (abs(s["x"] - near[0]) + abs(s["y"] - near[1]), s["instance"]))
            distance = abs(spare["x"] - near[0]) + abs(spare["y"] - near[1])
            if kind == "tielo":
                net = low_net(spare["group"])
                if single_net(netlist, spare["instance"], "L") != net:
                    fail(f"{spare['instance']} does not drive {net}")
            elif spare["instance"] in tie_nets:
                net = tie_nets[spare["instance"]]
            else:
                net = single_net(netlist, spare["instance"], "H")
                if net is None:
                    net = new_net(f"eco_{spare['group']}_hi")
                    edits.append(("connect", spare["instance"], "H", net))
                tie_nets[spare["instance"]] = net
            tie_uses.append((kind, spare["instance"]))
            lines.append(f"  tie {level} for {what}: {spare['instance']} ({net}), {distance:.1f} um")
            return net

        outputs = {}
        for cell in variant["cells"]:
            spare = mapped[cell.name]
            existing = single_net(netlist, spare["instance"], output_pin(cells, spare["master"]))
            outputs[cell.name] = existing if existing else new_net(f"eco_{cell.name}")

        for cell in variant["cells"]:
            spare = mapped[cell.name]
            master = spare["master"]
            wanted_pins = ["D"] if cell.kind == "flop" else input_pins(cells, master)
            if sorted(cell.inputs) != sorted(wanted_pins):
                fail(f"{cell.line}: {cell.kind} takes {', '.join(wanted_pins)}, the file gives"
                     f" {', '.join(cell.inputs)}")
            if single_net(netlist, spare["instance"], output_pin(cells, master)) is None:
                edits.append(("connect", spare["instance"], output_pin(cells, master), outputs[cell.name]))
            for pin in wanted_pins:
                source = cell.inputs[pin]
                if source in new_cells:
                    net = outputs[source]
                elif source in ("0", "1"):
                    net = tie(source, positions[spare["instance"]], f"{spare['instance']} {pin}")
                else:
                    net = source_net(source, cell.line)
                edits.append(("disconnect", spare["instance"], pin))
                edits.append(("connect", spare["instance"], pin, net))

        for instance, pin, source, where in variant["drives"]:
            net = outputs[source] if source in new_cells else source_net(source, where)
            if net is None:
                fail(f"{where}: source {source} has no net")
            edits.append(("disconnect", instance, pin))
            edits.append(("connect", instance, pin, net))

        for instance, pin, level, where in logic.moves:
            net = single_net(netlist, instance, pin)
            if net is None:
                fail(f"{where}: {instance} {pin} is not on a net")
            loads = netlist.loads.get(net, []) + netlist.unknown.get(net, [])
            if not loads:
                fail(f"{where}: {instance} {pin} drives no load")
            for load, load_pin in loads:
                if load not in positions:
                    fail(f"{where}: {load} has no placement")
                target = tie(level, positions[load], f"{load} {load_pin}, from {instance}")
                edits.append(("disconnect", load, load_pin))
                edits.append(("connect", load, load_pin, target))

        tie_cells = len({instance for kind, instance in tie_uses if kind == "tiehi"})
        return mapped, outputs, edits, lines, tie_cells

    # variants, each mapped and proven on its own edited netlist
    results = {}
    for name, variant in logic.variants.items():
        lacking = signal_needs(variant) - set(chosen)
        if lacking:
            note(f"variant {name}: {len(variant['cells'])} cells, lacks " +
                 ", ".join(f"{'' if p else '!'}{s}" for s, p in sorted(lacking)))
            continue
        mapped, outputs, edits, lines, tie_cells = build(variant)
        edited = apply_edits(netlist, cells, edits)
        names = dict(aliases)
        names.update({cell: net for cell, net in outputs.items() if mapped[cell]["kind"] == "flop"})
        targets = []
        for owner, pin, expression, where in logic.targets:
            instance = mapped[owner]["instance"] if owner in mapped else owner
            net = single_net(edited, instance, pin)
            if net is None:
                fail(f"{where}: {instance} {pin} is not on a net in variant {name}")
            targets.append((net, expression, f"{owner} {pin}", where))
        proof = prove_targets(edited, cells, logic, targets, state_nets, names, args.target_limit)
        count = len(variant["cells"]) + tie_cells
        note(f"variant {name}: {len(variant['cells'])} cells and {tie_cells} tie-high spares, proven")
        for line in proof:
            note(line)
        results[name] = (count, len(results), mapped, outputs, edits, lines, names)
    if logic.variants and not results:
        fail("no variant of the logic file can be built from the nets found")
    if not logic.variants:
        mapped, outputs, edits, lines, _ = build({"cells": [], "drives": []})
        results[None] = (0, 0, mapped, outputs, edits, lines, dict(aliases))
    best = min(results, key=lambda name: results[name][:2])
    count, _, mapped, outputs, edits, lines, names = results[best]
    note(f"variant {best} is used, {count} spare cells")
    note("")
    note("Spares used")
    for line in lines:
        note(line)

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    changes = Path(args.changes) if args.changes else out / "eco_changes.txt"
    changes.parent.mkdir(parents=True, exist_ok=True)
    heading = [f"# Connection edits of variant {best}, written by flow/eco_map.py from {Path(args.logic).name};"
               " do not edit"]
    changes.write_text("\n".join(heading + [edit_text(edit) for edit in edits]) + "\n")
    mapping = {"variant": best, "cells": {cell: spare["instance"] for cell, spare in mapped.items()},
               "outputs": {cell: net for cell, net in names.items() if cell in mapped}, "nets": aliases}
    (out / "eco_mapping.json").write_text(json.dumps(mapping, indent=1) + "\n")
    note("")
    note(f"{len(edits)} edits in {changes}")
    (out / "eco_map_report.txt").write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
