#!/usr/bin/env python3
"""Scan test model of a routed netlist: flattening, set-up, rule check, capture graphs and pin faults."""

import argparse
import glob
import heapq
import itertools
import os
import re
import sys
import time
from collections import namedtuple

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from atpg import liberty  # noqa: E402
from atpg import netlist  # noqa: E402

INPUT, XSRC, CONST0, CONST1, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX = range(13)
X = 2

PARTITIONS = ("u_part_xi", "u_part_xq", "u_part_yi", "u_part_yq")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PORT = "clk"
SCAN_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
SCAN_ENABLE = "scan_en"

# Port values before and during the set-up (tck, trst_n, tms and tdi come from its lines). The
# stopped clk is taken as low; the mux outputs then fall when test_mode rises, which clocks nothing.
SETUP_PORTS = {"clk": 0, "rst_n": 1, "reg_rst_n": 1, "scan_en": 0, "reg_req": 0, "tck": 0}
SETUP_COLUMNS = ("trst_n", "tms", "tdi")

POLARITIES = ("sa0", "sa1", "str", "stf")
CLASS_NAMES = (None, "chain", "tied", "unused", "clock")
CHAIN, TIED, UNUSED, CLOCK = 1, 2, 3, 4

Pin = namedtuple("Pin", "instance name direction cell unit index")
Flop = namedtuple("Flop", "name cell instance")


class RuleError(Exception):
    pass


def kit_folder():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def kit_liberty_files():
    folder = kit_folder()
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")))
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib")))
    if len(files) < 15:
        raise FileNotFoundError(f"{folder}: expected 15 Liberty files of the kit, found {len(files)}")
    return files


def kit_macro_liberty_files():
    folder = kit_folder()
    files = [os.path.join(folder, name) for name in ("fakeram_256x64.lib", "fakeregfile_64x64.lib")]
    for path in files:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    return files


def glob_regex(pattern):
    """Instance globs: * and ? are wildcards, brackets are literal."""
    parts = []
    for character in pattern:
        parts.append(".*" if character == "*" else "." if character == "?" else re.escape(character))
    return re.compile("^" + "".join(parts) + "$")


# Three-valued logic
def merge(a, b):
    return a if a == b else X


def evaluate_op(op, values):
    if op == AND or op == NAND:
        result = 0 if 0 in values else X if X in values else 1
        return result if op == AND or result == X else 1 - result
    if op == OR or op == NOR:
        result = 1 if 1 in values else X if X in values else 0
        return result if op == OR or result == X else 1 - result
    if op == BUF:
        return values[0]
    if op == NOT:
        return X if values[0] == X else 1 - values[0]
    if op == XOR or op == XNOR:
        if X in values:
            return X
        result = sum(values) & 1
        return result if op == XOR else 1 - result
    if op == MUX:
        select, low, high = values
        if select == 0:
            return low
        if select == 1:
            return high
        return merge(low, high)
    if op == CONST0:
        return 0
    if op == CONST1:
        return 1
    return X


def evaluate_nodes(op, fanin_ptr, fanin, values):
    """Fill values (list, sources already set) in node order. op, fanin_ptr, fanin are lists."""
    for node in range(len(op)):
        code = op[node]
        if code <= 1:
            continue
        start = fanin_ptr[node]
        end = fanin_ptr[node + 1]
        if code == BUF:
            values[node] = values[fanin[start]]
        elif code == NOT:
            v = values[fanin[start]]
            values[node] = X if v == X else 1 - v
        else:
            values[node] = evaluate_op(code, [values[f] for f in fanin[start:end]])
    return values


# Decomposition of cell functions into primitive nodes
def table_array(table, count):
    """Truth table as a bool array with axis i for variable i."""
    flat = np.array([(table >> row) & 1 for row in range(1 << count)], dtype=bool)
    if count == 0:
        return flat.reshape(())
    return flat.reshape([2] * count).transpose(list(range(count - 1, -1, -1)))


def parity_array(count):
    grid = np.indices([2] * count).sum(axis=0)
    return (grid & 1).astype(bool)


_FORMULAS = {}


def factor(array, names):
    """Formula of a function: ('const', v), ('lit', name, negated), ('and'|'or'|'xor', terms)
    or ('mux', name, low, high). Disjoint AND, OR and XOR splits first, so that read-once
    cells come out as their gates; other functions by Shannon expansion."""
    key = (array.tobytes(), array.shape, tuple(names))
    if key in _FORMULAS:
        return _FORMULAS[key]
    keep = [i for i in range(array.ndim)
            if not np.array_equal(np.take(array, 0, axis=i), np.take(array, 1, axis=i))]
    if len(keep) < array.ndim:
        array = array[tuple(slice(None) if i in keep else 0 for i in range(array.ndim))]
        names = [names[i] for i in keep]
    count = array.ndim
    if count == 0:
        result = ("const", int(array))
    elif count == 1:
        result = ("lit", names[0], bool(array[0]))
    else:
        result = split(array, names)
    _FORMULAS[key] = result
    return result


def split(array, names):
    count = array.ndim
    parity = parity_array(count)
    if np.array_equal(array, parity) or np.array_equal(array, ~parity):
        terms = [("lit", name, False) for name in names]
        if np.array_equal(array, ~parity):
            terms[0] = ("lit", names[0], True)
        return ("xor", tuple(terms))
    for size in range(1, count):
        for rest in itertools.combinations(range(1, count), size - 1):
            first = (0,) + rest
            second = tuple(i for i in range(count) if i not in first)
            matrix = array.transpose(first + second).reshape(1 << size, 1 << (count - size))
            first_names = [names[i] for i in first]
            second_names = [names[i] for i in second]
            shape_first = [2] * size
            shape_second = [2] * (count - size)
            nonzero = matrix.any(axis=1)
            rows = matrix[nonzero]
            if len(rows) and (rows == rows[0]).all():
                return join("and", factor(nonzero.reshape(shape_first), first_names),
                            factor(rows[0].reshape(shape_second), second_names))
            full = matrix.all(axis=1)
            rows = matrix[~full]
            if len(rows) and (rows == rows[0]).all():
                return join("or", factor(full.reshape(shape_first), first_names),
                            factor(rows[0].reshape(shape_second), second_names))
            base = matrix[0]
            same = (matrix == base).all(axis=1)
            opposite = (matrix == ~base).all(axis=1)
            if (same | opposite).all():
                return join("xor", factor(opposite.reshape(shape_first), first_names),
                            factor(base.reshape(shape_second), second_names))
    best = None
    for i in range(count):
        others = [names[j] for j in range(count) if j != i]
        low = factor(np.take(array, 0, axis=i), others)
        high = factor(np.take(array, 1, axis=i), others)
        formula = ("mux", names[i], low, high)
        if best is None or formula_size(formula) < formula_size(best):
            best = formula
    return best


def join(kind, left, right):
    terms = []
    for term in (left, right):
        terms.extend(term[1] if term[0] == kind else (term,))
    return (kind, tuple(terms))


def formula_size(formula):
    kind = formula[0]
    if kind in ("const", "lit"):
        return 1 if kind == "lit" and formula[2] else 0
    if kind == "mux":
        return 1 + formula_size(formula[2]) + formula_size(formula[3])
    return 1 + sum(formula_size(t) for t in formula[1])


class Emitter:
    """Nodes of one template: (op, refs), a ref below zero is variable -ref-1."""

    def __init__(self, names):
        self.index = {name: i for i, name in enumerate(names)}
        self.nodes = []
        self.inverted = {}

    def add(self, op, refs):
        self.nodes.append((op, tuple(refs)))
        return len(self.nodes) - 1

    def literal(self, name, negated):
        ref = -self.index[name] - 1
        if not negated:
            return ref
        if name not in self.inverted:
            self.inverted[name] = self.add(NOT, [ref])
        return self.inverted[name]

    def cost(self, formula, positive):
        kind = formula[0]
        if kind == "lit":
            return int(formula[2] == positive)
        if kind == "mux":
            return 0 if positive else 1
        return 0

    def emit(self, formula, positive=True):
        kind = formula[0]
        if kind == "const":
            return self.add(CONST1 if formula[1] == positive else CONST0, [])
        if kind == "lit":
            return self.literal(formula[1], formula[2] == positive)
        if kind in ("and", "or"):
            terms = formula[1]
            direct = sum(self.cost(t, True) for t in terms)
            dual = sum(self.cost(t, False) for t in terms)
            if direct <= dual:
                refs = [self.emit(t, True) for t in terms]
                op = {("and", True): AND, ("and", False): NAND, ("or", True): OR, ("or", False): NOR}[(kind, positive)]
            else:
                refs = [self.emit(t, False) for t in terms]
                op = {("and", True): NOR, ("and", False): OR, ("or", True): NAND, ("or", False): AND}[(kind, positive)]
            return self.add(op, refs)
        if kind == "xor":
            flips = 0 if positive else 1
            refs = []
            for term in formula[1]:
                if term[0] == "lit":
                    refs.append(self.literal(term[1], False))
                    flips ^= int(term[2])
                else:
                    refs.append(self.emit(term, True))
            return self.add(XNOR if flips else XOR, refs)
        _, select, low, high = formula
        keep = self.cost(low, positive) + self.cost(high, positive)
        flip = self.cost(low, not positive) + self.cost(high, not positive) + 1
        if keep <= flip:
            return self.add(MUX, [self.literal(select, False), self.emit(low, positive), self.emit(high, positive)])
        refs = [self.literal(select, False), self.emit(low, not positive), self.emit(high, not positive)]
        return self.add(NOT, [self.add(MUX, refs)])


_TEMPLATES = {}


def template(expression, names=None):
    """(nodes, output index, variable names) of an expression. The output is always a node of
    its own, so that a cell output never shares a node with an input pin."""
    if names is None:
        names = liberty.variables(expression)
    key = (repr(expression), tuple(names))
    if key not in _TEMPLATES:
        array = table_array(liberty.truth_table(expression, names), len(names))
        emitter = Emitter(names)
        out = emitter.emit(factor(array, list(names)))
        if out < 0:
            out = emitter.add(BUF, [out])
        _TEMPLATES[key] = (tuple(emitter.nodes), out, tuple(names))
    return _TEMPLATES[key]


def template_value(shape, values):
    """Three-valued output of a template for variable values in name order."""
    nodes, out, _ = shape
    results = []
    for op, refs in nodes:
        results.append(evaluate_op(op, [values[-r - 1] if r < 0 else results[r] for r in refs]))
    return results[out]


class Builder:
    def __init__(self):
        self.op = []
        self.fanin = []
        self.ptr = [0]

    def add(self, op, fanin=()):
        self.op.append(op)
        self.fanin.extend(fanin)
        self.ptr.append(len(self.fanin))
        return len(self.op) - 1

    def place(self, shape, var_nodes, direct=False):
        """Instantiate a template; direct lets a plain buffer return its input node."""
        nodes, out, _ = shape
        if direct and len(nodes) == 1 and nodes[0][0] == BUF:
            return var_nodes[-nodes[0][1][0] - 1]
        base = len(self.op)
        add = self.add
        for op, refs in nodes:
            add(op, [var_nodes[-r - 1] if r < 0 else base + r for r in refs])
        return base + out


class Graph:
    """Arrays for the core, and the maps back to flops, pins and names."""

    def __repr__(self):
        return (f"Graph(frames={self.frames}, nodes={len(self.op)}, inputs={len(self.inputs)}, "
                f"observe={len(self.observe)})")


class CellModel:
    """Templates of one Liberty cell."""

    def __init__(self, cell, kind):
        self.cell = cell
        self.kind = kind
        self.pins = [p for p in cell.pins.values() if p.direction in ("input", "output")]
        self.pin_index = {p.name: i for i, p in enumerate(self.pins)}
        self.outputs = {}
        self.sequential = {}
        if cell.macro:
            return
        sequential = cell.sequential
        state_names = set()
        if sequential is not None:
            state_names = {sequential.state, sequential.state_inverse} - {None}
        for pin in self.pins:
            if pin.direction == "output":
                if pin.function is None:
                    raise RuleError(f"cell {cell.name}: output {pin.name} has no function")
                self.outputs[pin.name] = template(pin.function)
        if sequential is not None:
            for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                expression = getattr(sequential, key)
                if expression is not None:
                    used = set(liberty.variables(expression))
                    if used & state_names:
                        raise RuleError(f"cell {cell.name}: {key} depends on the state")
                    self.sequential[key] = template(expression)
        self.state_names = state_names


class Design:
    """The flat netlist, its rule check and its models."""

    @classmethod
    def read(cls, top_netlist, partition_netlist=None, partition_instances=PARTITIONS, liberty_files=None,
             macro_liberty_files=None, constraints_file=None, setup_file=None, top_name=None, check=True):
        design = cls()
        design.files = dict(top=top_netlist, partition=partition_netlist, constraints=constraints_file,
                            setup=setup_file)
        design.partition_instances = tuple(partition_instances)
        design.timing = {}
        design.failures = []
        design.notes = []
        stamp = time.time()
        design.load(top_netlist, partition_netlist, top_name,
                    liberty_files if liberty_files is not None else kit_liberty_files(),
                    macro_liberty_files if macro_liberty_files is not None else kit_macro_liberty_files())
        design.timing["read"] = time.time() - stamp
        stamp = time.time()
        design.connect()
        found = tuple(design.levels[1:])
        if found and sorted(found) != sorted(design.partition_instances):
            design.fail(f"partition instances {', '.join(found)}, expected {', '.join(design.partition_instances)}")
        design.order_elements()
        design.timing["flatten"] = time.time() - stamp
        if design.failures:
            raise RuleError("; ".join(design.failures))
        design.constraints = read_constraints(constraints_file) if constraints_file else []
        stamp = time.time()
        design.build_state_model()
        design.run_setup(setup_file)
        design.timing["setup"] = time.time() - stamp
        stamp = time.time()
        design.rule_check()
        design.timing["rules"] = time.time() - stamp
        if check and design.failures:
            raise RuleError("; ".join(design.failures))
        return design

    # Reading and flattening
    def load(self, top_netlist, partition_netlist, top_name, liberty_files, macro_files):
        modules = netlist.read(top_netlist)
        if top_name is None:
            used = {cell for m in modules.values() for cell, _, _ in m.instances}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise RuleError(f"{top_netlist}: cannot tell the top module among {sorted(modules)}")
            top_name = roots[0]
        if top_name not in modules:
            raise RuleError(f"{top_netlist}: no module {top_name}")
        self.top = modules[top_name]
        self.partition = None
        if partition_netlist:
            inner = netlist.read(partition_netlist)
            instantiated = {cell for cell, _, _ in self.top.instances}
            matches = [m for name, m in inner.items() if name in instantiated]
            if len(matches) != 1:
                raise RuleError(f"{partition_netlist}: no single module that {top_name} instantiates")
            self.partition = matches[0]
        wanted = {cell for cell, _, _ in self.top.instances}
        if self.partition:
            wanted |= {cell for cell, _, _ in self.partition.instances}
        self.cells = liberty.read_cells(liberty_files, wanted=wanted)
        self.cells.update(liberty.read_cells(macro_files, wanted=wanted, macro=True))
        self.models = {}
        for name, cell in self.cells.items():
            self.models[name] = CellModel(cell, self.kind_of(cell))

    def kind_of(self, cell):
        if cell.macro:
            return "macro"
        sequential = cell.sequential
        if sequential is None:
            inputs = [p for p in cell.pins.values() if p.direction == "input"]
            if not inputs and all(p.function and p.function[0] == "const" for p in cell.pins.values()
                                  if p.direction == "output"):
                return "tie"
            return "logic"
        if sequential.kind == "ff":
            return "scan" if {"SE", "SI"} <= set(cell.pins) else "nonscan"
        return "icg" if cell.clock_gating else "latch"

    def connect(self):
        self.net_index = {}
        self.net_names = []
        parent = []
        self.inst_name = []
        self.inst_cell = []
        self.inst_kind = []
        self.inst_level = []
        self.inst_first = []
        self.levels = ["top"]
        self.physical = {}
        self.unknown = {}
        term_inst = []
        term_pin = []
        term_out = []
        term_net = []
        self.ports = []

        def net(name):
            index = self.net_index.get(name)
            if index is None:
                index = len(self.net_names)
                self.net_index[name] = index
                self.net_names.append(name)
                parent.append(index)
            return index

        def find(i):
            root = i
            while parent[root] != root:
                root = parent[root]
            while parent[i] != root:
                parent[i], i = root, parent[i]
            return root

        def union(a, b):
            ra, rb = find(a), find(b)
            if ra != rb:
                if ra < rb:
                    parent[rb] = ra
                else:
                    parent[ra] = rb

        floating = [0]

        def bit_net(bit, resolve):
            if bit == netlist.ZERO or bit == netlist.ONE:
                return net(bit)
            if bit == netlist.FLOATING:
                floating[0] += 1
                return net(f"<floating {floating[0]}>")
            return resolve(bit)

        def add_term(inst, pin, out, index):
            term_inst.append(inst)
            term_pin.append(pin)
            term_out.append(out)
            term_net.append(index)

        for constant in (netlist.ZERO, netlist.ONE):
            add_term(-2, constant, 1, net(constant))
        for bit, direction in self.top.port_bits():
            if direction == "inout":
                raise RuleError(f"port {bit} is inout")
            index = net(bit)
            self.ports.append((bit, direction, index))
            add_term(-1, bit, 1 if direction == "input" else 0, index)

        plain = re.compile(r"^[A-Za-z_][\w$]*$")

        def add_instances(module, prefix, level, resolve):
            for cell, name, connections in module.instances:
                if self.partition is not None and cell == self.partition.name and module is self.top:
                    continue
                if PHYSICAL.match(cell) and not connections:
                    self.physical[cell] = self.physical.get(cell, 0) + 1
                    continue
                model = self.models.get(cell)
                inst = len(self.inst_name)
                self.inst_name.append(prefix + name)
                self.inst_cell.append(cell)
                self.inst_level.append(level)
                self.inst_first.append(len(term_inst))
                connections = connections or {}
                if model is None:
                    self.inst_kind.append("unknown")
                    self.unknown[cell] = self.unknown.get(cell, 0) + 1
                    continue
                self.inst_kind.append(model.kind)
                for pin in connections:
                    if pin not in model.pin_index:
                        raise RuleError(f"{prefix}{name}: cell {cell} has no pin {pin}")
                for pin in model.pins:
                    out = 1 if pin.direction == "output" else 0
                    text = connections.get(pin.name)
                    if not pin.bus:
                        if not text:
                            add_term(inst, pin.name, out, -1)
                        elif plain.match(text):
                            add_term(inst, pin.name, out, resolve(text))
                        else:
                            bits = module.expand(text)
                            if len(bits) != 1:
                                raise RuleError(f"{prefix}{name}: pin {pin.name} takes {len(bits)} bits")
                            add_term(inst, pin.name, out, bit_net(bits[0], resolve))
                    else:
                        bits = module.expand(text) if text else []
                        for k, bit in enumerate(bits):
                            add_term(inst, f"{pin.name}[{len(bits) - 1 - k}]", out, bit_net(bit, resolve))

        add_instances(self.top, "", 0, net)
        for lhs, rhs in self.top.assigns:
            if len(lhs) != len(rhs):
                raise RuleError(f"assign of {len(rhs)} bits to {len(lhs)}")
            for a, b in zip(lhs, rhs):
                union(bit_net(a, net), bit_net(b, net))

        if self.partition is not None:
            for cell, name, connections in self.top.instances:
                if cell != self.partition.name:
                    continue
                level = len(self.levels)
                self.levels.append(name)
                prefix = name + "/"
                portmap = {}
                connections = connections or {}
                for port in self.partition.port_order:
                    bits = self.partition.bit_names(port)
                    text = connections.get(port)
                    outer = self.top.expand(text) if text else []
                    if outer and len(outer) != len(bits):
                        raise RuleError(f"{name}: port {port} has {len(bits)} bits, connected to {len(outer)}")
                    for k, bit in enumerate(bits):
                        portmap[bit] = bit_net(outer[k], net) if outer else net(prefix + bit)

                def resolve(bit, portmap=portmap, prefix=prefix):
                    index = portmap.get(bit)
                    return index if index is not None else net(prefix + bit)

                add_instances(self.partition, prefix, level, resolve)
                for lhs, rhs in self.partition.assigns:
                    if len(lhs) != len(rhs):
                        raise RuleError(f"{name}: assign of {len(rhs)} bits to {len(lhs)}")
                    for a, b in zip(lhs, rhs):
                        union(bit_net(a, resolve), bit_net(b, resolve))

        # Compact the nets to their roots
        roots = np.array([find(i) for i in range(len(parent))], dtype=np.int64)
        unique, compact = np.unique(roots, return_inverse=True)
        self.net_names = [self.net_names[i] for i in unique]
        self.net_count = len(unique)
        net_of = compact.astype(np.int32)
        self.net_index = {name: int(net_of[i]) for name, i in self.net_index.items()}
        self.ports = [(bit, direction, int(net_of[i])) for bit, direction, i in self.ports]

        self.term_inst = np.array(term_inst, dtype=np.int32)
        self.term_pin = term_pin
        self.term_out = np.array(term_out, dtype=np.int8)
        raw = np.array(term_net, dtype=np.int64)
        self.term_net = np.where(raw >= 0, net_of[np.maximum(raw, 0)], -1).astype(np.int32)
        self.inst_first.append(len(term_inst))
        self.inst_first = np.array(self.inst_first, dtype=np.int64)
        self.inst_count = len(self.inst_name)

        # Drivers and loads
        connected = self.term_net >= 0
        driving = np.flatnonzero(connected & (self.term_out == 1))
        counts = np.bincount(self.term_net[driving], minlength=self.net_count)
        multiple = np.flatnonzero(counts > 1)
        for index in multiple[:10]:
            names = [self.term_label(t) for t in driving[self.term_net[driving] == index]]
            self.fail(f"net {self.net_names[index]} has {counts[index]} drivers: {', '.join(names)}")
        self.net_driver = np.full(self.net_count, -1, dtype=np.int64)
        self.net_driver[self.term_net[driving]] = driving
        loads = np.flatnonzero(connected & (self.term_out == 0))
        order = loads[np.argsort(self.term_net[loads], kind="stable")]
        self.load_terms = order
        self.load_ptr = np.zeros(self.net_count + 1, dtype=np.int64)
        np.cumsum(np.bincount(self.term_net[order], minlength=self.net_count), out=self.load_ptr[1:])
        self.load_count = np.diff(self.load_ptr)
        self.term_branch = np.zeros(len(self.term_net), dtype=bool)
        self.term_branch[loads] = self.load_count[self.term_net[loads]] > 1
        self.term_net_list = self.term_net.tolist()
        self.term_branch_list = self.term_branch.tolist()

        self.port_net = {bit: index for bit, _, index in self.ports}
        self.port_direction = {bit: direction for bit, direction, _ in self.ports}
        self.kinds = {}
        for inst, kind in enumerate(self.inst_kind):
            self.kinds.setdefault(kind, []).append(inst)
        self.instance_index = {name: i for i, name in enumerate(self.inst_name)}
        for cell, count in sorted(self.unknown.items()):
            self.fail(f"{count} instances of cell {cell}, which no Liberty file describes")

    def fail(self, message):
        self.failures.append(message)

    def term(self, inst, pin):
        model = self.models[self.inst_cell[inst]]
        index = model.pin_index.get(pin)
        if index is None:
            return -1
        return int(self.inst_first[inst]) + index

    def terms_of(self, inst):
        return range(int(self.inst_first[inst]), int(self.inst_first[inst + 1]))

    def term_label(self, term):
        inst = int(self.term_inst[term])
        if inst == -1:
            return f"port {self.term_pin[term]}"
        if inst == -2:
            return f"constant {self.term_pin[term]}"
        return f"{self.inst_name[inst]}/{self.term_pin[term]}"

    def loads(self, net):
        return self.load_terms[self.load_ptr[net]:self.load_ptr[net + 1]]

    def driver_inst(self, net):
        term = int(self.net_driver[net])
        return (-3, -1) if term < 0 else (int(self.term_inst[term]), term)

    def order_elements(self):
        """Topological order of the combinational elements (logic and tie cells, latches from D
        to Q, clock gates from CLK to GCLK); a remainder is a combinational loop."""
        elements = [i for i, kind in enumerate(self.inst_kind) if kind in ("logic", "tie", "latch", "icg")]
        inputs = []
        for inst in elements:
            model = self.models[self.inst_cell[inst]]
            if model.kind in ("logic", "tie"):
                names = [p.name for p in model.pins if p.direction == "input"]
            elif model.kind == "latch":
                names = list(model.sequential["data_in"][2])
            else:
                names = [n for shape in model.outputs.values() for n in shape[2] if n not in model.state_names]
            nets = []
            for name in names:
                term = self.term(inst, name)
                net = int(self.term_net[term])
                if net >= 0:
                    nets.append(net)
            inputs.append(nets)
        producer = {}
        for k, inst in enumerate(elements):
            for term in self.terms_of(inst):
                if self.term_out[term] == 1 and self.term_net[term] >= 0:
                    producer[int(self.term_net[term])] = k
        waiting = [0] * len(elements)
        consumers = [[] for _ in elements]
        for k, nets in enumerate(inputs):
            for net in nets:
                source = producer.get(net)
                if source is not None:
                    waiting[k] += 1
                    consumers[source].append(k)
        ready = [k for k in range(len(elements)) if waiting[k] == 0]
        order = []
        while ready:
            k = ready.pop()
            order.append(k)
            for consumer in consumers[k]:
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
        self.element_order = [elements[k] for k in order]
        self.loop = None
        if len(order) < len(elements):
            left = {k for k in range(len(elements)) if waiting[k] > 0}
            start = min(left)
            path = [start]
            seen = {start: 0}
            while True:
                k = path[-1]
                step = next(producer[n] for n in inputs[k] if producer.get(n) in left)
                if step in seen:
                    cycle = path[seen[step]:]
                    break
                seen[step] = len(path)
                path.append(step)
            names = [self.inst_name[elements[k]] for k in reversed(cycle)]
            self.loop = names
            self.fail(f"combinational loop through {len(left)} elements, for example "
                      + " -> ".join(names[:12]) + (" -> ..." if len(names) > 12 else ""))

    # The state model: every net one node, sequential cells as state nodes
    def build_state_model(self):
        builder = Builder()
        net_node = [-1] * self.net_count
        self.port_node = {}
        for bit, direction, net in self.ports:
            if direction == "input":
                node = builder.add(INPUT)
                net_node[net] = node
                self.port_node[bit] = node
        const = {}
        for value, name in ((0, netlist.ZERO), (1, netlist.ONE)):
            index = self.net_index.get(name)
            if index is not None:
                const[value] = builder.add(CONST1 if value else CONST0)
                net_node[index] = const[value]
        for inst in self.kinds.get("macro", []):
            for term in self.terms_of(inst):
                if self.term_out[term] == 1 and self.term_net[term] >= 0:
                    net_node[self.term_net[term]] = builder.add(XSRC)

        elements = [i for i, kind in enumerate(self.inst_kind) if kind in ("scan", "nonscan", "latch", "icg")]
        self.state_node = {}
        for inst in elements:
            model = self.models[self.inst_cell[inst]]
            state = builder.add(INPUT)
            self.state_node[inst] = state
            if model.kind == "icg":
                continue
            sequential = model.cell.sequential
            variables = {sequential.state: state}
            if sequential.state_inverse:
                variables[sequential.state_inverse] = builder.add(NOT, [state])
            for pin, shape in model.outputs.items():
                term = self.term(inst, pin)
                node = builder.place(shape, [variables[n] for n in shape[2]], direct=True)
                if self.term_net[term] >= 0:
                    net_node[self.term_net[term]] = node

        undriven = np.flatnonzero((self.net_driver < 0) & (self.load_count > 0))
        for net in undriven:
            if net_node[net] < 0:
                net_node[net] = builder.add(XSRC)
        self.undriven_nets = [int(n) for n in undriven if not self.net_names[n].startswith("1'b")]

        def pin_node(inst, name):
            term = self.term(inst, name)
            net = int(self.term_net[term])
            if net < 0:
                return builder.add(XSRC)
            if net_node[net] < 0:
                raise RuleError(f"{self.inst_name[inst]}/{name}: net {self.net_names[net]} used before its driver")
            return net_node[net]

        for inst in self.element_order:
            model = self.models[self.inst_cell[inst]]
            if model.kind == "latch":
                continue
            variables = {}
            if model.kind == "icg":
                variables[model.cell.sequential.state] = self.state_node[inst]
            for pin, shape in model.outputs.items():
                nodes = [variables[n] if n in variables else pin_node(inst, n) for n in shape[2]]
                node = builder.place(shape, nodes, direct=True)
                term = self.term(inst, pin)
                if self.term_net[term] >= 0:
                    net_node[self.term_net[term]] = node

        # Sequential expressions after every net has its node
        self.seq_inst = elements
        self.seq_kind = []
        self.seq_clock = []
        self.seq_next = []
        self.seq_clear = []
        self.seq_preset = []
        self.seq_both = []
        for inst in elements:
            model = self.models[self.inst_cell[inst]]
            sequential = model.cell.sequential
            nodes = {}
            for key, shape in model.sequential.items():
                nodes[key] = builder.place(shape, [pin_node(inst, n) for n in shape[2]], direct=True)
            if sequential.kind == "ff":
                self.seq_kind.append(0)
                self.seq_clock.append(nodes["clocked_on"])
                self.seq_next.append(nodes["next_state"])
            else:
                self.seq_kind.append(1)
                self.seq_clock.append(nodes["enable"])
                self.seq_next.append(nodes["data_in"])
            self.seq_clear.append(nodes.get("clear", -1))
            self.seq_preset.append(nodes.get("preset", -1))
            both = {"L": 0, "H": 1, "N": -1}.get(sequential.clear_preset_var1 or "X", X)
            self.seq_both.append(both)

        self.state_op = builder.op
        self.state_ptr = builder.ptr
        self.state_fanin = builder.fanin
        self.net_state_node = net_node

    def state_values(self, port_values, state_values):
        """One full three-valued evaluation of the state model."""
        values = [X] * len(self.state_op)
        for node, code in enumerate(self.state_op):
            if code == CONST0:
                values[node] = 0
            elif code == CONST1:
                values[node] = 1
        for bit, node in self.port_node.items():
            values[node] = port_values.get(bit, X)
        for inst, value in state_values.items():
            values[self.state_node[inst]] = value
        return evaluate_nodes(self.state_op, self.state_ptr, self.state_fanin, values)

    def run_setup(self, setup_file):
        """Simulate the TAP set-up cycle by cycle; every register starts at X."""
        self.setup_lines = []
        self.setup_value = None
        self.nonscan_value = {inst: X for inst in self.kinds.get("nonscan", [])}
        if setup_file:
            self.setup_lines = read_setup(setup_file)
            for name in SETUP_COLUMNS + ("tck",):
                if name not in self.port_node:
                    raise RuleError(f"the set-up drives port {name}, which the top does not have")
            ports = {bit: SETUP_PORTS.get(bit, X) for bit in self.port_node}
            simulator = StateSimulator(self, ports)
            for line in self.setup_lines:
                simulator.apply(dict(zip(SETUP_COLUMNS, line)))
                simulator.apply({"tck": 1})
                simulator.apply({"tck": 0})
            self.setup_value = [simulator.values[n] if n >= 0 else X for n in self.net_state_node]
            for inst in self.nonscan_value:
                self.nonscan_value[inst] = simulator.values[self.state_node[inst]]
            self.setup_cycles = len(self.setup_lines)
            self.setup_events = simulator.events

        # Values in capture: held ports, the set-up's registers, all else X
        ports = {}
        for kind, pattern, pin, value in self.constraints:
            if kind == "port":
                for bit in self.port_bits_of(pattern):
                    ports[bit] = value
        self.held_ports = dict(ports)
        values = self.state_values(ports, {inst: v for inst, v in self.nonscan_value.items()})
        self.capture_value = [values[n] if n >= 0 else X for n in self.net_state_node]
        values = self.state_values({}, {})
        self.tie_value = [values[n] if n >= 0 else X for n in self.net_state_node]

    def port_bits_of(self, name):
        if name in self.port_net:
            return [name]
        return [bit for bit in self.port_net if bit.startswith(name + "[")]

    # Rule check
    def rule_check(self):
        self.check_constraints_syntax()
        self.classify_flops()
        self.trace_clocks()
        self.check_nonscan()
        self.trace_chains()
        self.check_latches()
        self.check_constraints()
        self.trace_scan_enable()
        self.count_x_sources()

    def check_constraints_syntax(self):
        for kind, pattern, pin, value in self.constraints:
            if kind == "port" and not self.port_bits_of(pattern):
                self.fail(f"constraint port {pattern}: no such port")

    def classify_flops(self):
        """Scan cells whose clock pin is constant from tie cells never clock: X sources."""
        scan = []
        spare = []
        for inst in self.kinds.get("scan", []):
            net = int(self.term_net[self.term(inst, "CLK")])
            if net >= 0 and self.tie_value[net] != X:
                spare.append(inst)
            else:
                scan.append(inst)
        scan.sort(key=lambda i: self.inst_name[i])
        self.scan_flops = scan
        self.spare_flops = sorted(spare, key=lambda i: self.inst_name[i])
        self.flop_position = {inst: k for k, inst in enumerate(scan)}
        self.flops = [Flop(self.inst_name[i], self.inst_cell[i], i) for i in scan]

    def pass_pin(self, inst, out_pin):
        """The one input through which a logic cell passes a clock with its other inputs at
        their capture values: (term, inverted, side terms with the stuck value that holds the
        output constant whatever the unknown inputs do)."""
        model = self.models[self.inst_cell[inst]]
        shape = model.outputs[out_pin]
        names = shape[2]
        values = []
        for name in names:
            net = int(self.term_net[self.term(inst, name)])
            values.append(self.capture_value[net] if net >= 0 else X)
        found = []
        for k, name in enumerate(names):
            trial = list(values)
            trial[k] = 0
            low = template_value(shape, trial)
            trial[k] = 1
            high = template_value(shape, trial)
            if (low, high) in ((0, 1), (1, 0)):
                found.append((k, low == 1))
        if len(found) != 1:
            return None
        k, inverted = found[0]
        sides = []
        for j, name in enumerate(names):
            if j == k or values[j] == X:
                continue
            trial = list(values)
            trial[j] = 1 - values[j]
            trial[k] = 0
            low = template_value(shape, trial)
            trial[k] = 1
            high = template_value(shape, trial)
            if low == high != X:
                sides.append((self.term(inst, name), 1 - values[j]))
        return self.term(inst, names[k]), inverted, sides

    def trace_clock_net(self, net, memo):
        """(error, parity, gates, path terms) from a net back to the clock port."""
        steps = []
        result = None
        while True:
            if net in memo:
                result = memo[net]
                break
            inst, term = self.driver_inst(net)
            if inst == -3:
                result = (f"undriven net {self.net_names[net]}", 0, (), ())
                break
            if inst == -1:
                name = self.term_pin[term]
                result = (None if name == CLOCK_PORT else f"port {name}", 0, (), ())
                break
            kind = self.inst_kind[inst]
            if kind == "logic":
                passed = self.pass_pin(inst, self.term_pin[term])
                if passed is None:
                    result = (f"{self.inst_name[inst]} ({self.inst_cell[inst]}), which passes no clock", 0, (), ())
                    break
                through, inverted, sides = passed
                steps.append((net, int(inverted), None, (term, through), tuple(sides)))
                net = int(self.term_net[through])
                if net < 0:
                    result = (f"{self.term_label(through)} unconnected", 0, (), ())
                    break
            elif kind == "icg":
                through = self.term(inst, "CLK")
                steps.append((net, 0, inst, (term, through), ()))
                net = int(self.term_net[through])
                if net < 0:
                    result = (f"{self.term_label(through)} unconnected", 0, (), ())
                    break
            else:
                result = (f"{self.inst_name[inst]} ({kind} {self.inst_cell[inst]})", 0, (), ())
                break
        error, parity, gates, path = result
        for net, inverted, gate, terms, sides in reversed(steps):
            self.clock_term_parity[terms[1]] = parity
            parity ^= inverted
            self.clock_term_parity[terms[0]] = parity
            if gate is not None:
                gates = (gate,) + gates
            path = terms + path
            if error is None:
                self.clock_sides.update(sides)
            result = (error, parity, gates, path)
            memo[net] = result
        return result

    def trace_clocks(self):
        memo = {}
        self.clock_sides = set()
        self.flop_gates = {}
        self.clock_path = set()
        self.clock_term_parity = {}
        problems = []
        gated = 0
        nested = 0
        for inst in self.scan_flops:
            term = self.term(inst, "CLK")
            net = int(self.term_net[term])
            if net < 0:
                problems.append(f"{self.inst_name[inst]}: CLK unconnected")
                continue
            error, parity, gates, path = self.trace_clock_net(net, memo)
            if error:
                problems.append(f"{self.inst_name[inst]}: CLK traced to {error}, not to the {CLOCK_PORT} port")
            elif parity:
                problems.append(f"{self.inst_name[inst]}: CLK is the inverted {CLOCK_PORT}")
            else:
                self.clock_path.add(term)
                self.clock_path.update(path)
                self.flop_gates[inst] = gates
                gated += bool(gates)
                nested += len(gates) > 1
        if problems:
            self.fail(f"{len(problems)} scan flops not clocked from {CLOCK_PORT}: " + "; ".join(problems[:8])
                      + ("; ..." if len(problems) > 8 else ""))
        self.clock_summary = dict(gated=gated, nested=nested,
                                  gates=len({g for gates in self.flop_gates.values() for g in gates}))
        if nested:
            self.notes.append(f"{nested} scan flops sit behind nested clock gates; capture takes the AND "
                              "of their enables")
        self.clock_memo = memo

    def check_nonscan(self):
        """Non-scan flops hold in capture: no clock edge and no asynchronous pin active."""
        bad = []
        for inst in self.kinds.get("nonscan", []):
            model = self.models[self.inst_cell[inst]]
            values = {}
            for name in {n for shape in model.sequential.values() for n in shape[2]}:
                net = int(self.term_net[self.term(inst, name)])
                values[name] = self.capture_value[net] if net >= 0 else X
            clock = model.sequential["clocked_on"]
            if template_value(clock, [values[n] for n in clock[2]]) == X:
                bad.append(f"{self.inst_name[inst]} (clock not held)")
            for key in ("clear", "preset"):
                shape = model.sequential.get(key)
                if shape and template_value(shape, [values[n] for n in shape[2]]) != 0:
                    bad.append(f"{self.inst_name[inst]} ({key} not held off)")
        if bad:
            self.fail(f"{len(bad)} non-scan flops may change in capture: " + ", ".join(bad[:8]))

    def trace_chains(self):
        """Chains from each scan_out back through buffers, inverters and lockup latches to a
        scan_in; the pins on the way carry every shifted bit."""
        self.chains = []
        self.chain_path = set()
        self.chain_links = {}
        problems = []
        outs = [(bit, net) for bit, direction, net in self.ports if direction == "output" and SCAN_OUT.match(bit)]
        port_terms = {self.term_pin[t]: t for t in np.flatnonzero(self.term_inst == -1)}

        def order_key(item):
            match = re.search(r"\[(\d+)\]$", item[0])
            return int(match.group(1)) if match else 0

        for bit, net in sorted(outs, key=order_key):
            flops = []
            load = port_terms[bit]
            latches = 0
            inversions = 0
            seen = set()
            while True:
                if net in seen:
                    problems.append(f"{bit}: the chain closes on itself")
                    break
                seen.add(net)
                self.chain_path.add(int(load))
                inst, term = self.driver_inst(net)
                if inst == -3:
                    problems.append(f"{bit}: net {self.net_names[net]} undriven")
                    break
                self.chain_path.add(int(term))
                if inst == -1:
                    name = self.term_pin[term]
                    if not SCAN_IN.match(name):
                        problems.append(f"{bit}: reaches port {name}")
                    start = name
                    break
                kind = self.inst_kind[inst]
                model = self.models[self.inst_cell[inst]]
                if kind == "scan" and inst in self.flop_position:
                    flops.append(inst)
                    load = self.term(inst, "SI")
                elif kind == "latch":
                    latches += 1
                    load = self.term(inst, "D")
                elif kind == "logic" and len(model.cell.inputs) == 1:
                    shape = model.outputs[self.term_pin[term]]
                    if template_value(shape, [0]) == 1:
                        inversions += 1
                    load = self.term(inst, model.cell.inputs[0])
                else:
                    problems.append(f"{bit}: broken at {self.inst_name[inst]} ({self.inst_cell[inst]})")
                    break
                net = int(self.term_net[load])
                if net < 0:
                    problems.append(f"{bit}: {self.term_label(load)} unconnected")
                    break
            else:
                continue
            if problems and problems[-1].startswith(bit + ":"):
                continue
            flops.reverse()
            for k, inst in enumerate(flops):
                if inst in self.chain_links:
                    problems.append(f"{self.inst_name[inst]} sits on two chains")
                self.chain_links[inst] = (len(self.chains), k)
            self.chains.append(dict(out=bit, start=start, flops=flops, latches=latches, inversions=inversions))
        missing = [self.inst_name[i] for i in self.scan_flops if i not in self.chain_links]
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, for example {', '.join(missing[:5])}")
        if not self.chains:
            problems.append("no scan_out port")
        if problems:
            self.fail("scan chains: " + "; ".join(problems[:8]))

    def check_latches(self):
        """Every latch is a lockup latch: its output reaches only SI pins, through buffers."""
        self.lockups = []
        bad = []
        memo = {}
        for inst in self.kinds.get("latch", []):
            out = self.term(inst, self.models[self.inst_cell[inst]].cell.outputs[0])
            net = int(self.term_net[out])
            reason = self.scan_only_reason(net, memo) if net >= 0 else "Q unconnected"
            if reason:
                bad.append(f"{self.inst_name[inst]} feeds {reason}")
            else:
                self.lockups.append(inst)
        if bad:
            self.fail(f"{len(bad)} latches are not lockup latches: " + "; ".join(bad[:8]))

        # Lockup clocks: the stuck value that keeps a latch shut blocks the shift
        memo = self.clock_memo
        self.lockup_clock = {}
        self.lockup_only_clock = set()
        for inst in self.lockups:
            model = self.models[self.inst_cell[inst]]
            enable = model.sequential["enable"]
            if len(enable[2]) != 1:
                self.notes.append(f"lockup latch {self.inst_name[inst]}: enable of {len(enable[2])} pins")
                continue
            term = self.term(inst, enable[2][0])
            net = int(self.term_net[term])
            if net < 0:
                continue
            error, parity, gates, path = self.trace_clock_net(net, memo)
            shut = [v for v in (0, 1) if template_value(enable, [v]) == 0]
            if error or parity or len(shut) != 1:
                self.notes.append(f"lockup latch {self.inst_name[inst]}: clock {error or 'inverted'}")
                continue
            self.lockup_clock[term] = shut[0]

            # Clock cells that serve lockup latches alone, back to the shared tree
            parity = 0
            while True:
                source, out = self.driver_inst(net)
                if source < 0 or out in self.clock_path or self.inst_kind[source] != "logic":
                    break
                passed = self.pass_pin(source, self.term_pin[out])
                if passed is None:
                    break
                through, inverted, _ = passed
                self.lockup_clock.setdefault(out, shut[0] ^ parity)
                parity ^= int(inverted)
                self.lockup_clock.setdefault(through, shut[0] ^ parity)
                self.lockup_only_clock.add(out)
                net = int(self.term_net[through])
                if net < 0:
                    break

    def scan_only_reason(self, net, memo):
        """None if every load of the net is an SI pin, a scan_out port, or a buffer whose
        output is scan-only again; else what else it feeds."""
        if net in memo:
            return memo[net]
        memo[net] = "a loop"
        reason = None
        loads = self.loads(net)
        if len(loads) == 0:
            reason = "nothing"
        for term in loads:
            inst = int(self.term_inst[term])
            pin = self.term_pin[term]
            if inst == -1:
                if not SCAN_OUT.match(pin):
                    reason = f"port {pin}"
                continue
            kind = self.inst_kind[inst]
            if kind == "scan" and pin == "SI":
                continue
            model = self.models.get(self.inst_cell[inst])
            if kind == "logic" and len(model.cell.inputs) == 1 and len(model.outputs) == 1:
                out = self.term(inst, model.cell.outputs[0])
                out_net = int(self.term_net[out])
                inner = self.scan_only_reason(out_net, memo) if out_net >= 0 else "nothing"
                if inner:
                    reason = inner
                continue
            reason = f"{self.inst_name[inst]}/{pin}"
        memo[net] = reason
        return reason

    def check_constraints(self):
        self.carriers = {}
        self.load_lines = []
        names = self.inst_name
        for kind, pattern, pin, value in self.constraints:
            regex = glob_regex(pattern)
            if kind == "load":
                matched = [i for i in self.scan_flops if regex.match(names[i])]
                if not matched:
                    self.fail(f"constraint load {pattern}: matches no scan flop")
                for inst in matched:
                    if self.term(inst, pin) < 0 or self.term_out[self.term(inst, pin)] != 1:
                        self.fail(f"constraint load {pattern} {pin}: {names[inst]} has no output {pin}")
                        continue
                    self.carriers[inst] = (pin, value)
                self.load_lines.append((pattern, pin, value, len(matched)))
            elif kind == "setup":
                matched = [i for i in range(self.inst_count) if regex.match(names[i])]
                if not matched:
                    self.fail(f"constraint setup {pattern}: matches no instance")
                    continue
                if self.setup_value is None:
                    self.fail(f"constraint setup {pattern} {pin}: needs a set-up file")
                    continue
                for inst in matched:
                    term = self.term(inst, pin) if self.inst_kind[inst] not in ("unknown", "macro") else -1
                    if term < 0:
                        self.fail(f"constraint setup {pattern} {pin}: {names[inst]} has no pin {pin}")
                        continue
                    net = int(self.term_net[term])
                    got = self.setup_value[net] if net >= 0 else X
                    if got != value:
                        self.fail(f"after the set-up {names[inst]}/{pin} is {'01X'[got]}, not {value}")
        self.setup_checks = [(p, pin, v) for k, p, pin, v in self.constraints if k == "setup"]

    def trace_scan_enable(self):
        """The scan_en tree through buffers and inverters: for each pin on it, the stuck values
        that force some scan flop's SE to 0."""
        self.enable_forcing = {}
        net = self.port_net.get(SCAN_ENABLE)
        if net is None:
            self.notes.append(f"no {SCAN_ENABLE} port")
            return
        reach = {}

        def parities(net):
            if net in reach:
                return reach[net]
            reach[net] = set()
            found = set()
            for term in self.loads(net):
                inst = int(self.term_inst[term])
                if inst < 0:
                    continue
                kind = self.inst_kind[inst]
                if kind == "scan" and self.term_pin[term] == "SE" and inst in self.flop_position:
                    found.add(0)
                    self.enable_forcing.setdefault(int(term), set()).add(0)
                    continue
                model = self.models.get(self.inst_cell[inst])
                if kind == "logic" and len(model.cell.inputs) == 1 and len(model.outputs) == 1:
                    out = self.term(inst, model.cell.outputs[0])
                    out_net = int(self.term_net[out])
                    if out_net < 0:
                        continue
                    inverted = template_value(model.outputs[model.cell.outputs[0]], [0]) == 1
                    below = parities(out_net)
                    through = {p ^ int(inverted) for p in below}
                    found |= through
                    if below:
                        self.enable_forcing.setdefault(int(term), set()).update(through)
                        self.enable_forcing.setdefault(int(out), set()).update(below)
            reach[net] = found
            return found

        parities(net)

    def count_x_sources(self):
        sources = {}
        macro_outputs = 0
        for inst in self.kinds.get("macro", []):
            for term in self.terms_of(inst):
                net = int(self.term_net[term])
                if self.term_out[term] == 1 and net >= 0 and self.load_count[net] > 0:
                    macro_outputs += 1
        sources["macro outputs"] = macro_outputs
        functional = [bit for bit, direction, _ in self.ports
                      if direction == "input" and bit != CLOCK_PORT and bit not in self.held_ports]
        sources["functional inputs"] = len(functional)
        self.functional_inputs = functional
        setup_x = [i for i, v in self.nonscan_value.items() if v == X]
        sources["set-up X registers"] = len(setup_x)
        sources["unused spare flops"] = len(self.spare_flops)
        floating = 0
        for kind in ("logic", "tie", "scan", "nonscan", "latch", "icg"):
            for inst in self.kinds.get(kind, []):
                for term in self.terms_of(inst):
                    if self.term_out[term] == 0 and self.term_net[term] < 0:
                        floating += 1
        sources["undriven nets"] = len(self.undriven_nets) + floating
        self.x_sources = sources
        self.setup_x_registers = setup_x
        self.floating_pins = floating

    # Capture models
    def graph(self, frames=1, io="x", macros="x", constraints=True, setup="held"):
        if frames not in (1, 2) or io not in ("x", "free") or macros not in ("x", "bypass") \
                or setup not in ("held", "free"):
            raise ValueError("graph: frames 1 or 2, io x or free, macros x or bypass, setup held or free")
        self.build_pins()
        builder = Builder()
        add = builder.add
        term_net = self.term_net_list
        net_node = [-1] * self.net_count
        term_nodes = [[-1] * len(term_net) for _ in range(frames)]
        nodes = term_nodes[0]
        inputs = []
        input_names = []
        input_fixed = []
        held_terms = []

        def source(term, node):
            nodes[term] = node
            held_terms.append(term)
            if term_net[term] >= 0:
                net_node[term_net[term]] = node

        def free_input(name):
            node = add(INPUT)
            inputs.append(node)
            input_names.append(name)
            input_fixed.append(-1)
            return node

        # Pattern inputs: the scan flops' loads, in flop order
        carriers = self.carriers if constraints else {}
        flop_state = []
        for inst in self.scan_flops:
            node = add(INPUT)
            inputs.append(node)
            input_names.append(self.inst_name[inst])
            fixed = carriers.get(inst)
            input_fixed.append(-1 if fixed is None else self.state_of_output(inst, fixed[0], fixed[1]))
            flop_state.append(node)

        # Ports, constants, macros, the set-up's registers and other sources, held in both frames
        # Lifting the constraints frees the carriers; the held ports stay held unless the ports are
        # free as well, or scan_en would turn unknown and block every capture.
        held_ports = self.held_ports if constraints or io != "free" else {}
        for bit, direction, net in self.ports:
            if direction != "input":
                continue
            if bit == CLOCK_PORT:
                node = add(XSRC)
            elif bit in held_ports:
                node = add(CONST1 if held_ports[bit] else CONST0)
            elif io == "free":
                node = free_input(bit)
            else:
                node = add(XSRC)
            net_node[net] = node
        for value, name in ((0, netlist.ZERO), (1, netlist.ONE)):
            index = self.net_index.get(name)
            if index is not None:
                net_node[index] = add(CONST1 if value else CONST0)
        for inst in self.kinds.get("macro", []):
            for term in self.terms_of(inst):
                if self.term_out[term] == 1 and term_net[term] >= 0:
                    source(term, free_input(self.term_label(term)) if macros == "bypass" else add(XSRC))
        for inst in self.kinds.get("nonscan", []):
            if setup == "free":
                node = free_input(self.inst_name[inst])
            else:
                value = self.nonscan_value.get(inst, X)
                node = add(XSRC if value == X else CONST1 if value else CONST0)
            held_terms.extend(self.place_outputs(builder, inst, node, net_node, nodes))
        for inst in self.spare_flops:
            held_terms.extend(self.place_outputs(builder, inst, add(XSRC), net_node, nodes))
        for inst in self.kinds.get("icg", []):
            for term in self.terms_of(inst):
                if self.term_out[term] == 1:
                    source(term, add(XSRC))
        for net in self.undriven_nets:
            if net_node[net] < 0:
                net_node[net] = add(XSRC)
        held = [node >= 0 for node in net_node]

        observe = []
        observe_names = []
        captures = None
        states = flop_state
        for frame in range(frames):
            if frame == 1:
                net_node = [node if keep else -1 for node, keep in zip(net_node, held)]
                nodes = term_nodes[1]
                for term in held_terms:
                    nodes[term] = term_nodes[0][term]
                states = [flop_state[k] if inst in carriers else captures[k]
                          for k, inst in enumerate(self.scan_flops)]
            for k, inst in enumerate(self.scan_flops):
                self.place_outputs(builder, inst, states[k], net_node, nodes)
            self.place_logic(builder, net_node, nodes)
            captures = self.place_captures(builder, net_node, nodes, states)
            extras = []
            for inst in self.kinds.get("nonscan", []):
                for name in self.models[self.inst_cell[inst]].sequential["next_state"][2]:
                    term = self.term(inst, name)
                    nodes[term] = self.input_node(builder, term, net_node)
                    if setup == "free":
                        extras.append((self.term_label(term), nodes[term]))
            for inst in self.spare_flops:
                for term in self.terms_of(inst):
                    if self.term_out[term] == 0 and self.term_pin[term] != "CLK":
                        nodes[term] = self.input_node(builder, term, net_node)
            if macros == "bypass":
                for inst in self.kinds.get("macro", []):
                    for term in self.terms_of(inst):
                        if self.term_out[term] == 0 and term_net[term] >= 0:
                            extras.append((self.term_label(term), net_node[term_net[term]]))
            if io == "free" and frames == 1:
                for bit, direction, net in self.ports:
                    if direction == "output":
                        extras.append((bit, net_node[net]))
            if frame == frames - 1:
                observe = [self.output_of_capture(builder, inst, captures[k]) for k, inst in enumerate(self.scan_flops)]
                observe_names = [self.inst_name[i] for i in self.scan_flops]
                for name, node in extras:
                    observe.append(node)
                    observe_names.append(name)

        graph = Graph()
        graph.frames = frames
        graph.options = dict(io=io, macros=macros, constraints=constraints, setup=setup)
        graph.op = np.array(builder.op, dtype=np.uint8)
        graph.fanin_ptr = np.array(builder.ptr, dtype=np.int32)
        graph.fanin = np.array(builder.fanin, dtype=np.int32)
        graph.inputs = np.array(inputs, dtype=np.int32)
        graph.input_fixed = np.array(input_fixed, dtype=np.int8)
        graph.observe = np.array(observe, dtype=np.int32)
        graph.flop_input = np.arange(len(self.scan_flops), dtype=np.int32)
        graph.flop_observe = np.arange(len(self.scan_flops), dtype=np.int32)
        graph.input_names = input_names
        graph.observe_names = observe_names
        graph.term_node = [np.array(t, dtype=np.int64) for t in term_nodes]
        graph.pin_node = [t[self.pin_term].astype(np.int32) for t in graph.term_node]
        return graph

    def state_of_output(self, inst, pin, value):
        """The state variable that shows value at an output pin."""
        model = self.models[self.inst_cell[inst]]
        shape = model.outputs[pin]
        sequential = model.cell.sequential
        for state in (0, 1):
            env = {sequential.state: state}
            if sequential.state_inverse:
                env[sequential.state_inverse] = 1 - state
            if template_value(shape, [env.get(n, X) for n in shape[2]]) == value:
                return state
        raise RuleError(f"{self.inst_name[inst]}/{pin} cannot show {value}")

    def place_outputs(self, builder, inst, state, net_node, nodes):
        model = self.models[self.inst_cell[inst]]
        sequential = model.cell.sequential
        variables = {sequential.state: state}
        placed = []
        for pin, shape in model.outputs.items():
            if sequential.state_inverse in shape[2] and sequential.state_inverse not in variables:
                variables[sequential.state_inverse] = builder.add(NOT, [state])
            node = builder.place(shape, [variables[n] for n in shape[2]], direct=True)
            term = self.term(inst, pin)
            nodes[term] = node
            placed.append(term)
            net = self.term_net_list[term]
            if net >= 0:
                net_node[net] = node
        return placed

    def output_of_capture(self, builder, inst, state):
        """The observed pin (the flop's only output) as a function of the captured state."""
        model = self.models[self.inst_cell[inst]]
        sequential = model.cell.sequential
        pin = model.cell.outputs[0]
        shape = model.outputs[pin]
        variables = {sequential.state: state}
        if sequential.state_inverse in shape[2]:
            variables[sequential.state_inverse] = builder.add(NOT, [state])
        return builder.place(shape, [variables[n] for n in shape[2]], direct=True)

    def input_node(self, builder, term, net_node):
        net = self.term_net_list[term]
        if net < 0:
            return builder.add(XSRC)
        stem = net_node[net]
        if stem < 0:
            raise RuleError(f"{self.term_label(term)}: net {self.net_names[net]} has no node")
        if self.term_branch_list[term]:
            return builder.add(BUF, [stem])
        return stem

    def place_logic(self, builder, net_node, nodes):
        term_net = self.term_net_list
        for inst in self.element_order:
            kind = self.inst_kind[inst]
            if kind == "icg":
                continue
            model = self.models[self.inst_cell[inst]]
            first = int(self.inst_first[inst])
            index = model.pin_index
            if kind == "latch":
                shape = model.sequential["data_in"]
                variables = []
                for name in shape[2]:
                    term = first + index[name]
                    nodes[term] = self.input_node(builder, term, net_node)
                    variables.append(nodes[term])
                node = builder.place(shape, variables)
                term = first + index[model.cell.outputs[0]]
                nodes[term] = node
                if term_net[term] >= 0:
                    net_node[term_net[term]] = node
                continue
            for pin in model.pins:
                if pin.direction == "input":
                    term = first + index[pin.name]
                    nodes[term] = self.input_node(builder, term, net_node)
            for pin, shape in model.outputs.items():
                node = builder.place(shape, [nodes[first + index[n]] for n in shape[2]])
                term = first + index[pin]
                nodes[term] = node
                if term_net[term] >= 0:
                    net_node[term_net[term]] = node

    def place_captures(self, builder, net_node, nodes, states):
        """Clock-gate enables, then each scan flop's captured state (held where its gate is off)."""
        enables = {}
        for inst in self.kinds.get("icg", []):
            model = self.models[self.inst_cell[inst]]
            shape = model.sequential["data_in"]
            variables = []
            for name in shape[2]:
                term = self.term(inst, name)
                nodes[term] = self.input_node(builder, term, net_node)
                variables.append(nodes[term])
            enables[inst] = builder.place(shape, variables, direct=True)
        captures = []
        for k, inst in enumerate(self.scan_flops):
            model = self.models[self.inst_cell[inst]]
            shape = model.sequential["next_state"]
            variables = []
            for name in shape[2]:
                term = self.term(inst, name)
                nodes[term] = self.input_node(builder, term, net_node)
                variables.append(nodes[term])
            captured = builder.place(shape, variables)
            gates = self.flop_gates.get(inst, ())
            if gates:
                enable = enables[gates[0]] if len(gates) == 1 else builder.add(AND, [enables[g] for g in gates])
                captured = builder.add(MUX, [enable, states[k], captured])
            captures.append(captured)
        return captures

    # Pins, units and classes
    @property
    def pins(self):
        """Every pin fault site: the connected pins of logic cells, flops, latches, clock gates
        and tie cells."""
        self.build_pins()
        return self._pins

    def build_pins(self):
        if hasattr(self, "_pins"):
            return
        fault_kinds = {"logic", "tie", "scan", "nonscan", "latch", "icg"}
        self.assign_units()
        terms = []
        pins = []
        open_pins = 0
        for inst in range(self.inst_count):
            kind = self.inst_kind[inst]
            if kind not in fault_kinds:
                continue
            unit = self.inst_unit[inst]
            cell = self.inst_cell[inst]
            name = self.inst_name[inst]
            for term in self.terms_of(inst):
                # A pin that the netlist leaves out (a spare cell's output) has no fault site
                if self.term_net_list[term] < 0:
                    open_pins += 1
                    continue
                pins.append(Pin(name, self.term_pin[term], "output" if self.term_out[term] else "input", cell,
                                unit, len(pins)))
                terms.append(term)
        self.open_pins = open_pins
        self._pins = pins
        self.pin_term = np.array(terms, dtype=np.int64)

    def level_name(self, inst):
        return self.levels[self.inst_level[inst]]

    def unit_from_name(self, name):
        local = name.split("/", 1)[1] if "/" in name else name
        parts = split_hierarchy(local)
        for part in parts[:-1]:
            if not re.match(r"^g\w*\[\d+\]$", part):
                return part
        return "own"

    def assign_units(self):
        """Flops and clock gates take the first hierarchy component of their name (generate
        scopes skipped); every other cell takes the unit of the nearest flop, gate or macro in its
        fanout on the same level, searched breadth first; cells that reach none are glue."""
        unit = [None] * self.inst_count
        queue = []
        for kind in ("scan", "nonscan", "icg"):
            for inst in self.kinds.get(kind, []):
                unit[inst] = self.unit_from_name(self.inst_name[inst])
                queue.append(inst)
        # Macros seed the search too, so that the logic of their address and data inputs counts in
        # the unit that owns the memory rather than as glue
        for inst in self.kinds.get("macro", []):
            unit[inst] = self.unit_from_name(self.inst_name[inst])
            queue.append(inst)
        queue.sort(key=lambda i: self.inst_name[i])
        head = 0
        while head < len(queue):
            inst = queue[head]
            head += 1
            level = self.inst_level[inst]
            for term in self.terms_of(inst):
                if self.term_out[term] == 1:
                    continue
                net = int(self.term_net[term])
                if net < 0:
                    continue
                source, _ = self.driver_inst(net)
                if source >= 0 and unit[source] is None and self.inst_level[source] == level \
                        and self.inst_kind[source] in ("logic", "tie", "latch"):
                    unit[source] = unit[inst]
                    queue.append(source)
        self.inst_unit = [(self.levels[self.inst_level[i]], u if u is not None else "glue")
                          for i, u in enumerate(unit)]

    def unit_of(self, pin):
        return self._pins[self.pin_index(pin)].unit

    def pin_index(self, pin):
        self.build_pins()
        if isinstance(pin, Pin):
            return pin.index
        if isinstance(pin, (int, np.integer)):
            return int(pin)
        instance, name = pin
        inst = self.instance_index[instance]
        term = self.term(inst, name)
        found = np.flatnonzero(self.pin_term == term)
        if len(found) != 1:
            raise KeyError(pin)
        return int(found[0])

    def fault_site(self, pin, polarity, graph):
        index = self.pin_index(pin)
        if polarity in ("sa0", "sa1"):
            if graph.frames != 1:
                raise ValueError("stuck-at sites need a one-frame graph")
            node = int(graph.pin_node[0][index])
            return None if node < 0 else (node, int(polarity == "sa1"), -1, 0)
        if polarity in ("str", "stf"):
            if graph.frames != 2:
                raise ValueError("transition sites need a two-frame graph")
            node = int(graph.pin_node[1][index])
            cond = int(graph.pin_node[0][index])
            if node < 0 or cond < 0:
                return None
            value = int(polarity == "stf")
            return (node, value, cond, value)
        raise ValueError(f"polarity {polarity}")

    def pin_class(self, pin, polarity):
        if not hasattr(self, "classes"):
            self.classify_pins()
        return CLASS_NAMES[self.classes[polarity][self.pin_index(pin)]]

    def classify_pins(self):
        self.build_pins()
        count = len(self.pins)
        classes = {p: np.zeros(count, dtype=np.int8) for p in POLARITIES}
        term_pin = {int(t): i for i, t in enumerate(self.pin_term)}

        def mark(term, polarities):
            index = term_pin.get(int(term))
            if index is not None:
                for polarity in polarities:
                    if classes[polarity][index] == 0:
                        classes[polarity][index] = CHAIN

        # The scan path: every pin that shifted data passes (QN, link buffers and inverters,
        # lockup latch D and Q, SI), in both polarities of both models
        for term in self.chain_path:
            mark(term, POLARITIES)

        # The clock network up to the scan flops: a stuck clock stops the shift, and so does a slow
        # edge in the direction that clocks the flops (rising at a pin an even number of inversions
        # from clk). A slow edge the other way holds a clock high or low for one cycle after the
        # edge that does not clock, which neither the chain test nor a capture can see, so it is
        # untestable (class clock) and stays in the count.
        for term in self.clock_path:
            active = "stf" if self.clock_term_parity.get(term, 0) else "str"
            mark(term, ("sa0", "sa1", active))
            index = term_pin.get(int(term))
            other = "str" if active == "stf" else "stf"
            if index is not None and classes[other][index] == 0:
                classes[other][index] = CLOCK

        # A clock cell's side input that blocks the clock when stuck (the mux select, held
        # by the set-up, stuck at the other value)
        for term, value in self.clock_sides:
            mark(term, ("sa0",) if value == 0 else ("sa1",))

        # Lockup latch clocks: only the value that keeps the latch shut breaks the shift
        for term, value in self.lockup_clock.items():
            mark(term, ("sa0", "str") if value == 0 else ("sa1", "stf"))

        # SE pins and the scan_en buffers: SE stuck at 0 leaves the flop capturing D in shift.
        # A slow SE edge only corrupts the first shift after scan_en rises, and only where D
        # differs from SI, so its transitions are left to the generator.
        for term, parities in self.enable_forcing.items():
            for parity in parities:
                mark(term, ("sa0",) if parity == 0 else ("sa1",))

        # Tied and unused in the fully permissive model
        permissive = self.graph(frames=1, io="free", macros="bypass", constraints=False, setup="free")
        values = [X] * len(permissive.op)
        op = permissive.op.tolist()
        for node, code in enumerate(op):
            if code == CONST0:
                values[node] = 0
            elif code == CONST1:
                values[node] = 1
        values = evaluate_nodes(op, permissive.fanin_ptr.tolist(), permissive.fanin.tolist(), values)
        reach = observed_cone(permissive)
        term_nodes = permissive.term_node[0]

        # A net held by tie cells never switches, so both transitions are tied with the stuck
        # value that equals it. Pins with no path to an observe point (or no node, as clock
        # pins off the scan clock tree) are unused.
        for index, term in enumerate(self.pin_term):
            node = int(term_nodes[term])
            if node >= 0:
                value = values[node]
            else:
                net = int(self.term_net[term])
                value = self.tie_value[net] if net >= 0 else X
            if value != X:
                for polarity in ("str", "stf", f"sa{value}"):
                    if classes[polarity][index] == 0:
                        classes[polarity][index] = TIED
            if node < 0 or not reach[node]:
                for polarity in POLARITIES:
                    if classes[polarity][index] == 0:
                        classes[polarity][index] = UNUSED
        self.classes = classes
        self.permissive_nodes = len(permissive.op)

    def chain_order(self):
        return [[self.flop_position[i] for i in chain["flops"]] for chain in self.chains]

    def load_constraints(self):
        ordered = sorted(self.carriers.items(), key=lambda item: self.inst_name[item[0]])
        return [(self.inst_name[inst], pin, value) for inst, (pin, value) in ordered]

    def setup_table(self):
        rows = []
        for inst in sorted(self.nonscan_value, key=lambda i: self.inst_name[i]):
            model = self.models[self.inst_cell[inst]]
            pin = model.cell.outputs[0]
            net = int(self.term_net[self.term(inst, pin)])
            shown = self.setup_value[net] if self.setup_value is not None and net >= 0 else X
            rows.append((self.inst_name[inst], self.inst_cell[inst], pin, "01X"[shown]))
        return rows


def split_hierarchy(name):
    """Components of a flat name at dots outside brackets."""
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def observed_cone(graph):
    """Nodes with a path to an observe point; every fanin sits below its node, so one pass
    from the top down suffices."""
    count = len(graph.op)
    reach = bytearray(count)
    for node in graph.observe.tolist():
        reach[node] = 1
    ptr = graph.fanin_ptr.tolist()
    fanin = graph.fanin.tolist()
    for node in range(count - 1, -1, -1):
        if reach[node]:
            for k in range(ptr[node], ptr[node + 1]):
                reach[fanin[k]] = 1
    return np.frombuffer(bytes(reach), dtype=np.uint8).astype(bool)


class StateSimulator:
    """Event-driven three-valued simulation of the state model: combinational nodes settle in
    node order, then flops see clock edges and latches follow their data while enabled."""

    def __init__(self, design, ports):
        self.design = design
        self.op = design.state_op
        self.ptr = design.state_ptr
        self.fanin = design.state_fanin
        count = len(self.op)
        fanout = [[] for _ in range(count)]
        for node in range(count):
            for k in range(self.ptr[node], self.ptr[node + 1]):
                fanout[self.fanin[k]].append(node)
        self.fanout = fanout
        self.watch = {}
        self.state = [design.state_node[i] for i in design.seq_inst]
        for k in range(len(design.seq_inst)):
            for node in (design.seq_clock[k], design.seq_next[k] if design.seq_kind[k] else -1,
                         design.seq_clear[k], design.seq_preset[k]):
                if node >= 0:
                    self.watch.setdefault(node, []).append(k)
        values = [X] * count
        for node, code in enumerate(self.op):
            if code == CONST0:
                values[node] = 0
            elif code == CONST1:
                values[node] = 1
        for bit, node in design.port_node.items():
            values[node] = ports.get(bit, X)
        self.values = evaluate_nodes(self.op, self.ptr, self.fanin, values)
        self.previous = [self.values[c] for c in design.seq_clock]
        self.events = 0
        self.settle(list(range(len(design.seq_inst))))

    def apply(self, ports):
        changed = []
        for bit, value in ports.items():
            node = self.design.port_node[bit]
            if self.values[node] != value:
                self.values[node] = value
                changed.append(node)
        self.settle(self.propagate(changed))

    def propagate(self, changed):
        """Re-evaluate the fanout of the changed nodes; the elements whose watched nodes moved."""
        values = self.values
        op, ptr, fanin, fanout = self.op, self.ptr, self.fanin, self.fanout
        heap = []
        queued = set()
        touched = set()
        for node in changed:
            touched.update(self.watch.get(node, ()))
            for target in fanout[node]:
                if target not in queued:
                    queued.add(target)
                    heapq.heappush(heap, target)
        while heap:
            node = heapq.heappop(heap)
            self.events += 1
            code = op[node]
            value = evaluate_op(code, [values[f] for f in fanin[ptr[node]:ptr[node + 1]]])
            if value != values[node]:
                values[node] = value
                touched.update(self.watch.get(node, ()))
                for target in fanout[node]:
                    if target not in queued:
                        queued.add(target)
                        heapq.heappush(heap, target)
        return touched

    def settle(self, touched):
        design = self.design
        values = self.values
        for _ in range(1000):
            if not touched:
                return
            changed = []
            for k in sorted(touched):
                state = values[self.state[k]]
                clock = values[design.seq_clock[k]]
                data = values[design.seq_next[k]]
                if design.seq_kind[k] == 0:
                    before = self.previous[k]
                    self.previous[k] = clock
                    if before == 0 and clock == 1:
                        new = data
                    elif before != 1 and clock != 0 and not (before == X and clock == X):
                        new = merge(state, data)
                    else:
                        new = state
                else:
                    new = data if clock == 1 else merge(state, data) if clock == X else state
                clear = values[design.seq_clear[k]] if design.seq_clear[k] >= 0 else 0
                preset = values[design.seq_preset[k]] if design.seq_preset[k] >= 0 else 0
                if clear != 0 or preset != 0:
                    outcomes = set()
                    for c in ((0, 1) if clear == X else (clear,)):
                        for p in ((0, 1) if preset == X else (preset,)):
                            if c and p:
                                both = design.seq_both[k]
                                outcomes.add(state if both == -1 else both)
                            elif c:
                                outcomes.add(0)
                            elif p:
                                outcomes.add(1)
                            else:
                                outcomes.add(new)
                    new = outcomes.pop() if len(outcomes) == 1 else X
                if new != state:
                    values[self.state[k]] = new
                    changed.append(self.state[k])
            touched = self.propagate(changed)
        raise RuleError("the set-up simulation does not settle (an oscillating loop through latches)")


def read_constraints(path):
    """Lines: load GLOB PIN VALUE, port NAME - VALUE, setup GLOB PIN VALUE."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or fields[0] not in ("load", "port", "setup") or fields[3] not in ("0", "1"):
                raise RuleError(f"{path}:{number}: unparsed constraint {text!r}")
            rows.append((fields[0], fields[1], fields[2], int(fields[3])))
    return rows


def read_setup(path):
    """One tck cycle a line: trst_n tms tdi tdo (the tdo column is the tester's)."""
    cycles = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or any(f not in ("0", "1", "x", "X") for f in fields[:3]):
                raise RuleError(f"{path}:{number}: unparsed set-up line {text!r}")
            cycles.append(tuple(X if f in "xX" else int(f) for f in fields[:3]))
    if not cycles:
        raise RuleError(f"{path}: no set-up cycles")
    return cycles


# Report
def write_report(design, out, timings, graphs, failure=None):
    lines = []
    put = lines.append
    put("Scan test model")
    put("")
    for key in ("top", "partition", "constraints", "setup"):
        put(f"{key:12s} {design.files.get(key) or '-'}")
    put("")
    if failure:
        put(f"RULE CHECK FAILED: {failure}")
        put("")
    if hasattr(design, "inst_kind"):
        put("Instances")
        for kind in ("logic", "tie", "scan", "nonscan", "latch", "icg", "macro", "unknown"):
            put(f"  {kind:10s} {len(design.kinds.get(kind, [])):8d}")
        put(f"  {'physical':10s} {sum(design.physical.values()):8d}")
        put(f"  levels: {', '.join(design.levels)}")
        put(f"  nets: {design.net_count}, terminals: {len(design.term_net)}")
        put("")
    if hasattr(design, "chains"):
        put("Rule check")
        lengths = [len(c["flops"]) for c in design.chains]
        rules = [
            ("scan flops clocked from clk", f"{len(design.flop_gates)} of {len(design.scan_flops)}, "
             f"{design.clock_summary['gated']} behind {design.clock_summary['gates']} clock gates, "
             f"{design.clock_summary['nested']} behind nested gates"),
            ("unclocked scan cells (tie on CLK)", f"{len(design.spare_flops)}"),
            ("combinational loops", "none" if design.loop is None else " -> ".join(design.loop[:6])),
            ("latches", f"{len(design.kinds.get('latch', []))}, lockup latches feeding SI only: {len(design.lockups)}"),
            ("scan chains", f"{len(design.chains)}, lengths {min(lengths) if lengths else 0} to "
             f"{max(lengths) if lengths else 0}, {sum(c['latches'] for c in design.chains)} lockup latches on them"),
            ("load constraints", ", ".join(f"{p} {pin}={v}: {n}" for p, pin, v, n in design.load_lines) or "none"),
            ("carriers", f"{len(design.carriers)}"),
            ("port constraints", ", ".join(f"{b}={v}" for b, v in sorted(design.held_ports.items())) or "none"),
            ("set-up constraints", f"{len(design.setup_checks)} lines"),
        ]
        for name, text in rules:
            put(f"  {name:36s} {text}")
        for note in design.notes:
            put(f"  note: {note}")
        if design.failures:
            for message in design.failures:
                put(f"  FAIL {message}")
        else:
            put("  every rule holds")
        put("")
        put("X sources")
        for kind, count in design.x_sources.items():
            put(f"  {kind:24s} {count:6d}")
        if design.setup_x_registers:
            put("  set-up X registers: " + ", ".join(design.inst_name[i] for i in design.setup_x_registers))
        put("")
    if getattr(design, "setup_value", None) is not None:
        put(f"Set-up: {design.setup_cycles} tck cycles, {design.setup_events} node events")
        put(f"  {'register':48s} {'cell':26s} pin value")
        for name, cell, pin, value in design.setup_table():
            put(f"  {name:48s} {cell:26s} {pin:3s} {value}")
        for pattern, pin, value in design.setup_checks:
            put(f"  check {pattern} {pin} = {value}")
        put("")
    if hasattr(design, "classes"):
        put("Pins and faults")
        put(f"  pins {len(design.pins)}, faults {2 * len(design.pins)} per model, "
            f"{design.open_pins} unconnected pins left out")
        by_kind = {}
        for pin in design.pins:
            kind = design.inst_kind[design.instance_index[pin.instance]]
            by_kind[kind] = by_kind.get(kind, 0) + 1
        put("  pins by cell kind: " + ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items())))
        put(f"  {'class':10s} {'sa0':>8s} {'sa1':>8s} {'str':>8s} {'stf':>8s}")
        for code, name in enumerate(CLASS_NAMES):
            counts = [int((design.classes[p] == code).sum()) for p in POLARITIES]
            put(f"  {str(name) if name else 'generator':10s} " + " ".join(f"{c:8d}" for c in counts))
        units = {}
        for pin in design.pins:
            units[pin.unit] = units.get(pin.unit, 0) + 1
        put("  pins by unit:")
        for (level, unit), count in sorted(units.items()):
            put(f"    {level:10s} {unit:28s} {count:7d}")
        put("")
    if graphs:
        put("Graphs")
        put(f"  {'variant':64s} {'nodes':>9s} {'inputs':>7s} {'fixed':>6s} {'observe':>8s} {'seconds':>8s}")
        for name, graph, seconds in graphs:
            fixed = int((graph.input_fixed >= 0).sum())
            put(f"  {name:64s} {len(graph.op):9d} {len(graph.inputs):7d} {fixed:6d} {len(graph.observe):8d} "
                f"{seconds:8.1f}")
        put("")
    put("Timing (s)")
    for key, value in timings.items():
        put(f"  {key:24s} {value:7.1f}")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Build and check the scan test model of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--setup")
    parser.add_argument("--partition-instances", nargs="+", default=list(PARTITIONS))
    parser.add_argument("--top-name")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    begin = time.time()
    timings = {}
    graphs = []
    design = Design()
    design.files = dict(top=args.top, partition=args.partition, constraints=args.constraints, setup=args.setup)
    try:
        design = Design.read(args.top, partition_netlist=args.partition, constraints_file=args.constraints,
                             setup_file=args.setup, top_name=args.top_name, check=False,
                             partition_instances=args.partition_instances)
        timings.update(design.timing)
        if design.failures:
            raise RuleError("; ".join(design.failures))
        stamp = time.time()
        design.classify_pins()
        timings["pins and classes"] = time.time() - stamp
        variants = [
            dict(frames=1, io="x", macros="x", constraints=True, setup="held"),
            dict(frames=2, io="x", macros="x", constraints=True, setup="held"),
            dict(frames=1, io="free", macros="x", constraints=True, setup="held"),
            dict(frames=1, io="x", macros="bypass", constraints=True, setup="held"),
            dict(frames=1, io="free", macros="bypass", constraints=False, setup="free"),
            dict(frames=2, io="free", macros="bypass", constraints=False, setup="free"),
        ]
        for options in variants:
            stamp = time.time()
            graph = design.graph(**options)
            name = ", ".join(f"{k}={v}" for k, v in options.items())
            graphs.append((name, graph, time.time() - stamp))
            del graph.term_node
        timings["total"] = time.time() - begin
        text = write_report(design, args.report, timings, graphs)
    except RuleError as error:
        timings["total"] = time.time() - begin
        text = write_report(design, args.report, timings, graphs, failure=str(error))
        sys.stdout.write(text)
        print(f"FAIL: test rule check: {error}")
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
