#!/usr/bin/env python3
"""Checks of the scan test model, on small cases and on the die's netlists."""

import argparse
import itertools
import os
import re
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from atpg import liberty  # noqa: E402
from atpg import model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "atpg", "model")
BUILD = os.path.join(ROOT, "build", "atpg_model", "test")
DIE_TOP = os.path.join(ROOT, "build", "flow", "oce_top", "final.v")
DIE_PART = os.path.join(ROOT, "build", "flow", "oce_part", "final.v")
DIE_CONSTRAINTS = os.path.join(ROOT, "flow", "test", "oce_top_capture.txt")
DIE_SETUP = os.path.join(ROOT, "flow", "test", "oce_top_setup.txt")
PLACED_PART = os.path.join(ROOT, "build", "flow", "oce_part", "place.v")
PART_CONSTRAINTS = os.path.join(ROOT, "flow", "test", "oce_part_capture.txt")
SMALL_PARTITIONS = ("u_part_xi", "u_part_xq")
X = model.X

results = []


def check(name):
    def wrap(function):
        def run():
            begin = time.time()
            try:
                detail = function()
                results.append((name, True, detail or ""))
                print(f"pass  {name} ({time.time() - begin:.1f} s){': ' + detail if detail else ''}", flush=True)
            except Exception as error:
                results.append((name, False, str(error)))
                print(f"FAIL  {name}: {error}", flush=True)
                traceback.print_exc(limit=3)
        run.name = name
        return run
    return wrap


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Exhaustive comparison of a template with its Liberty expression
def template_problems(expression, shape):
    """Binary rows where the template differs, and three-valued rows where it claims a value
    that some completion of the X inputs contradicts."""
    names = list(shape[2])
    table = liberty.truth_table(expression, names)
    problems = []
    for row in range(1 << len(names)):
        values = [(row >> i) & 1 for i in range(len(names))]
        got = model.template_value(shape, values)
        if got != (table >> row) & 1:
            problems.append(f"row {values}: {got}, Liberty {(table >> row) & 1}")
    if len(names) <= 9:
        for values in itertools.product((0, 1, X), repeat=len(names)):
            if X not in values:
                continue
            got = model.template_value(shape, list(values))
            if got == X:
                continue
            free = [i for i, v in enumerate(values) if v == X]
            for fill in itertools.product((0, 1), repeat=len(free)):
                row = 0
                for i, v in enumerate(values):
                    bit = fill[free.index(i)] if v == X else v
                    row |= bit << i
                if (table >> row) & 1 != got:
                    problems.append(f"three-valued row {values}: {got}, but a completion gives {1 - got}")
                    break
            if len(problems) > 4:
                break
    return problems


def all_kit_cells():
    cells = liberty.read_cells(model.kit_liberty_files())
    return {name: cell for name, cell in cells.items() if name.endswith("_R")}


def small_design(top="top.v", constraints="capture.txt", check=True):
    return model.Design.read(os.path.join(CASES, top), os.path.join(CASES, "blk.v"),
                             partition_instances=SMALL_PARTITIONS,
                             constraints_file=os.path.join(CASES, constraints),
                             setup_file=os.path.join(CASES, "setup.txt"), check=check)


def simulate(graph, values_by_name, default=0):
    """Observed values for input values given by input name (others default)."""
    values = [X] * len(graph.op)
    op = graph.op.tolist()
    for node, code in enumerate(op):
        if code == model.CONST0:
            values[node] = 0
        elif code == model.CONST1:
            values[node] = 1
    for node, name, fixed in zip(graph.inputs.tolist(), graph.input_names, graph.input_fixed.tolist()):
        values[node] = fixed if fixed >= 0 else values_by_name.get(name, default)
    values = model.evaluate_nodes(op, graph.fanin_ptr.tolist(), graph.fanin.tolist(), values)
    return {name: values[node] for name, node in zip(graph.observe_names, graph.observe.tolist())}


def pin(design, instance, name):
    for candidate in design.pins:
        if candidate.instance == instance and candidate.name == name:
            return candidate
    raise KeyError(f"{instance}/{name}")


def expect_rule_error(function, pattern):
    try:
        function()
    except model.RuleError as error:
        expect(re.search(pattern, str(error)), f"rule error without {pattern!r}: {error}")
        return str(error)
    raise AssertionError(f"no rule error (wanted {pattern!r})")


@check("decomposition of every kit cell (RVT) against its Liberty function")
def check_decomposition():
    cells = all_kit_cells()
    counted = 0
    problems = []
    for name, cell in sorted(cells.items()):
        for pin_ in cell.pins.values():
            if pin_.direction == "output" and pin_.function is not None:
                shape = model.template(pin_.function)
                for problem in template_problems(pin_.function, shape):
                    problems.append(f"{name}/{pin_.name} {problem}")
                counted += 1
        if cell.sequential is not None:
            for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                expression = getattr(cell.sequential, key)
                if expression is not None:
                    shape = model.template(expression)
                    for problem in template_problems(expression, shape):
                        problems.append(f"{name} {key} {problem}")
                    counted += 1
    expect(not problems, "; ".join(problems[:5]))
    expect(counted > 150, f"only {counted} functions checked")
    return f"{counted} functions of {len(cells)} cells"


@check("the decomposition check catches a wrong template")
def check_decomposition_negative():
    expression = liberty.parse_function("(A1 * A2) + (B)")
    nodes, out, names = model.template(expression)
    wrong = tuple((model.OR if op == model.AND else op, refs) for op, refs in nodes)
    expect(wrong != nodes, "the template has no AND to break")
    problems = template_problems(expression, (wrong, out, names))
    expect(problems, "a template with OR for AND passed")
    return problems[0]


@check("Liberty readings: scan flop, clock gate, lockup latch, flop with set and reset")
def check_liberty():
    cells = liberty.read_cells(model.kit_liberty_files()[-3:], wanted={
        "SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R"})
    scan = cells["SDFHx1_ASAP7_75t_R"].sequential
    shape = model.template(scan.next_state)
    for d, se, si in itertools.product((0, 1), repeat=3):
        env = dict(D=d, SE=se, SI=si)
        expect(model.template_value(shape, [env[n] for n in shape[2]]) == 1 - (si if se else d), "SDFH next state")
    gate = cells["ICGx1_ASAP7_75t_R"]
    expect(gate.clock_gating == "latch_posedge_precontrol", "ICG kind")
    data = model.template(gate.sequential.data_in)
    expect(sorted(data[2]) == ["ENA", "SE"], f"ICG data_in over {data[2]}")
    enable = model.template(gate.sequential.enable)
    for values in itertools.product((0, 1), repeat=len(enable[2])):
        clock = values[list(enable[2]).index("CLK")]
        expect(model.template_value(enable, list(values)) == 1 - clock, "ICG transparent while CLK low")
    latch = cells["DLLx1_ASAP7_75t_R"].sequential
    expect(model.template_value(model.template(latch.enable), [0]) == 1, "DLL transparent while CLK low")
    asr = cells["DFFASRHQNx1_ASAP7_75t_R"].sequential
    expect(liberty.variables(asr.clear) == ["SETN"] and liberty.variables(asr.preset) == ["RESETN"],
           "DFFASRHQN clear and preset pins")
    expect(asr.clear_preset_var1 == "L", "DFFASRHQN with both active")


@check("small design: flattening, set-up, clock tracing, chains")
def check_small():
    design = small_design()
    names = design.inst_name
    expect(len(design.scan_flops) == 7, f"{len(design.scan_flops)} scan flops")
    expect([names[i] for i in design.spare_flops] == ["u_part_xi/spare_000_sdfh_0", "u_part_xq/spare_000_sdfh_0"],
           "spare flops")
    table = {row[0]: row[3] for row in design.setup_table()}
    expect(table == {"u_tap.mode$_DFF_P_": "0", "u_tap.hold$_DFF_PN1_": "0"}, f"set-up values {table}")
    chains = [[names[i] for i in chain["flops"]] for chain in design.chains]
    expect(chains[0][0] == "u_part_xi/r0_q$_DFF_P_" and chains[0][-1] == "u_part_xq/u_unit.r2_q$_DFF_P_"
           and len(chains[0]) == 6 and design.chains[0]["latches"] == 1, f"chain 0 {chains[0]}")
    expect(chains[1] == ["u_top.r_q$_DFF_P_"], f"chain 1 {chains[1]}")
    gates = {names[k]: [names[g] for g in v] for k, v in design.flop_gates.items()}
    expect(gates["u_part_xq/u_unit.r1_q$_DFF_P_"] == ["u_part_xq/u_unit.u_gate.u_cell"], "governing gate")
    expect(gates["u_part_xq/r0_q$_DFF_P_"] == [] and gates["u_top.r_q$_DFF_P_"] == [], "ungated flops")
    expect(len(design.carriers) == 2, f"{len(design.carriers)} carriers")
    expect(design.x_sources["unused spare flops"] == 2, "X sources")
    expect(design.unit_of(pin(design, "u_part_xq/u_unit.r2_q$_DFF_P_", "QN")) == ("u_part_xq", "u_unit"),
           "flop unit")
    expect(design.unit_of(pin(design, "u_part_xq/_103_", "Y")) == ("u_part_xq", "u_unit"), "logic unit")
    return f"{len(design.pins)} pins"


@check("small partition alone")
def check_small_alone():
    design = model.Design.read(os.path.join(CASES, "blk.v"),
                               constraints_file=os.path.join(CASES, "blk_capture.txt"))
    expect(len(design.scan_flops) == 3 and len(design.chains) == 1, "flops and chains")
    expect(design.unit_of(pin(design, "u_unit.r1_q$_DFF_P_", "D")) == ("top", "u_unit"), "unit")


@check("clock gate hold and two-frame unrolling")
def check_capture():
    design = small_design()
    graph = design.graph(frames=1, io="free")
    load = {name: 0 for name in graph.input_names}
    flops = "u_part_xi/"
    for q0, b, c, old in itertools.product((0, 1), repeat=4):
        values = dict(load)
        values.update({"b": b, "c": c, flops + "u_unit.r1_q$_DFF_P_": old})
        # r0 is a carrier, so its load is fixed at QN 1 whatever the value given here
        values[flops + "r0_q$_DFF_P_"] = q0
        for enable in (0, 1):
            values["en"] = enable
            got = simulate(graph, values)[flops + "u_unit.r1_q$_DFF_P_"]
            wanted = old if enable == 0 else int(1 + b + c >= 2)
            expect(got == wanted, f"r1 with en={enable} b={b} c={c} old={old}: {got}, wanted {wanted}")
    graph2 = design.graph(frames=2, io="free")
    for b, c in itertools.product((0, 1), repeat=2):
        values = dict(load)
        values.update({"b": b, "c": c, "en": 1})
        got = simulate(graph2, values)[flops + "u_unit.r1_q$_DFF_P_"]
        expect(got == (b | c), f"frame-2 r1 with b={b} c={c}: {got}")
    free = design.graph(frames=1, io="free", constraints=False)
    values = dict(load)
    values.update({"b": 0, "c": 0, "en": 1, flops + "r0_q$_DFF_P_": 0})
    expect(simulate(free, values)[flops + "u_unit.r1_q$_DFF_P_"] == 0, "carrier left free without constraints")
    return f"{len(graph.op)} and {len(graph2.op)} nodes"


@check("graph arrays: order, arities, inputs")
def check_arrays():
    design = small_design()
    for options in (dict(frames=1), dict(frames=2), dict(frames=1, io="free", macros="bypass",
                                                        constraints=False, setup="free")):
        graph = design.graph(**options)
        ptr = graph.fanin_ptr
        for node in range(len(graph.op)):
            fanins = graph.fanin[ptr[node]:ptr[node + 1]]
            expect((fanins < node).all(), f"node {node} has a fanin above it")
            op = graph.op[node]
            count = len(fanins)
            expect(count == 0 if op <= model.CONST1 else count == 1 if op in (model.BUF, model.NOT)
                   else count == 3 if op == model.MUX else count >= 1, f"node {node} op {op} arity {count}")
        expect(sorted(graph.inputs.tolist()) == [i for i, op in enumerate(graph.op) if op == model.INPUT],
               "inputs")


@check("fault sites: stems, branches, transition conditions")
def check_sites():
    design = small_design()
    one = design.graph(frames=1)
    two = design.graph(frames=2)
    sn = design.fault_site(pin(design, "u_part_xi/_102_", "SN"), "sa0", one)
    a = design.fault_site(pin(design, "u_part_xi/_103_", "A"), "sa0", one)
    expect(sn == a, "a pin on a one-load net shares the driver's node")
    qn = design.fault_site(pin(design, "u_part_xi/r0_q$_DFF_P_", "QN"), "sa1", one)
    branch = design.fault_site(pin(design, "u_part_xi/_104_", "A"), "sa1", one)
    expect(qn[0] != branch[0] and one.op[branch[0]] == model.BUF, "a pin on a net of several loads is a branch")
    rise = design.fault_site(pin(design, "u_part_xi/_103_", "B"), "str", two)
    fall = design.fault_site(pin(design, "u_part_xi/_103_", "B"), "stf", two)
    expect(rise[1:2] == (0,) and rise[3] == 0 and fall[1] == 1 and fall[3] == 1 and rise[0] > rise[2] >= 0,
           f"transition sites {rise} {fall}")
    try:
        design.fault_site(pin(design, "u_part_xi/_103_", "B"), "str", one)
    except ValueError:
        return
    raise AssertionError("a transition site on a one-frame graph was given")


@check("structural classes of the small design")
def check_classes():
    design = small_design()
    wanted = [
        ("u_part_xq/u_unit.r1_q$_DFF_P_", "SI", "chain chain chain chain"),
        ("u_part_xq/u_unit.r1_q$_DFF_P_", "SE", "chain None None None"),
        ("u_part_xq/u_unit.r1_q$_DFF_P_", "CLK", "chain chain chain clock"),
        ("u_part_xq/u_unit.r1_q$_DFF_P_", "D", "None None None None"),
        ("u_part_xi/link_buffer", "A", "chain chain chain chain"),
        ("scan_lockup_0", "D", "chain chain chain chain"),
        ("scan_lockup_0", "Q", "chain chain chain chain"),
        ("scan_lockup_0", "CLK", "unused chain unused chain"),
        ("clkbuf_0", "Y", "chain chain clock chain"),
        ("u_part_xi/u_unit.u_gate.u_cell", "GCLK", "chain chain chain clock"),
        ("u_part_xi/u_unit.u_gate.u_cell", "ENA", "None None None None"),
        ("u_mux.u_cell", "A1", "chain chain chain clock"),
        ("u_mux.u_cell", "A2", "chain unused unused unused"),
        ("u_mux.u_cell", "B2", "unused unused unused unused"),
        ("out_buffer", "Y", "chain chain chain chain"),
        ("u_part_xi/_106_", "A", "None tied tied tied"),
        ("u_part_xi/spare_000_inv_0", "A", "tied unused tied tied"),
        ("u_part_xi/spare_000_sdfh_0", "D", "tied unused tied tied"),
        ("u_part_xi/_104_", "Y", "None None None None"),
    ]
    wrong = []
    for instance, name, classes in wanted:
        got = " ".join(str(design.pin_class(pin(design, instance, name), p)) for p in model.POLARITIES)
        if got != classes:
            wrong.append(f"{instance}/{name}: {got}, wanted {classes}")
    expect(not wrong, "; ".join(wrong))


@check("rule failure: a scan flop clocked from a data net")
def check_bad_clock():
    return expect_rule_error(lambda: small_design("bad_clock.v"),
                             r"u_top\.r_q.*CLK traced to _201_ .*not to the clk port")


@check("rule failure: a combinational loop")
def check_bad_loop():
    return expect_rule_error(lambda: small_design("bad_loop.v"), r"combinational loop .*_20[134]_")


@check("rule failure: a latch that feeds logic")
def check_bad_latch():
    return expect_rule_error(lambda: small_design("bad_latch.v"), r"stray_latch feeds _201_/B")


@check("rule failure: a set-up constraint that the set-up does not meet")
def check_bad_setup():
    os.makedirs(BUILD, exist_ok=True)
    text = open(os.path.join(CASES, "capture.txt")).read().replace("setup u_tap.mode$*            QN  0",
                                                                   "setup u_tap.mode$*            QN  1")
    expect("QN  1" in text, "constraint not changed")
    path = os.path.join(BUILD, "capture_wrong_setup.txt")
    with open(path, "w") as handle:
        handle.write(text)
    return expect_rule_error(lambda: small_design(constraints=path), r"u_tap\.mode\$_DFF_P_/QN is 0, not 1")


@check("command line: exit 0 on the small design, 1 on a rule failure")
def check_cli():
    os.makedirs(BUILD, exist_ok=True)
    script = os.path.join(ROOT, "scripts", "atpg", "model.py")
    codes = []
    for top in ("top.v", "bad_loop.v"):
        run = subprocess.run([sys.executable, script, "--top", os.path.join(CASES, top), "--partition",
                              os.path.join(CASES, "blk.v"), "--constraints", os.path.join(CASES, "capture.txt"),
                              "--setup", os.path.join(CASES, "setup.txt"), "--partition-instances", *SMALL_PARTITIONS,
                              "--report", os.path.join(BUILD, top.replace(".v", ".txt"))],
                             capture_output=True, text=True)
        codes.append(run.returncode)
    expect(codes == [0, 1], f"exit codes {codes}")


def require(*paths):
    for path in paths:
        if not os.path.exists(path):
            raise FileNotFoundError(f"{path} is missing, so this check cannot run")


@check("die, revision 3: rule check, carriers, set-up, pins")
def check_die():
    require(DIE_TOP, DIE_PART, DIE_CONSTRAINTS, DIE_SETUP)
    design = model.Design.read(DIE_TOP, DIE_PART, constraints_file=DIE_CONSTRAINTS, setup_file=DIE_SETUP)
    expect(len(design.carriers) == 12, f"{len(design.carriers)} carriers")
    expect(len(design.chains) == 32 and len(design.scan_flops) == 22418, "chains and flops")
    expect(len(design.setup_checks) == 9, "set-up lines")
    expect(len(design.lockups) == 36, "lockup latches")
    design.build_pins()
    expect(440000 < len(design.pins) < 460000, f"{len(design.pins)} pins")
    return f"{len(design.pins)} pins, {len(design.scan_flops)} scan flops"


@check("partition alone: pin count")
def check_partition():
    require(DIE_PART, PART_CONSTRAINTS)
    design = model.Design.read(DIE_PART, constraints_file=PART_CONSTRAINTS)
    design.build_pins()
    expect(2 * len(design.pins) == 175678, f"{2 * len(design.pins)} faults")
    return f"{len(design.pins)} pins"


@check("placed partition: rule check, and a copy with one scan flop clocked from a data net")
def check_placed():
    require(PLACED_PART, PART_CONSTRAINTS)
    design = model.Design.read(PLACED_PART, constraints_file=PART_CONSTRAINTS)
    design.build_pins()
    os.makedirs(BUILD, exist_ok=True)
    text = open(PLACED_PART).read()
    flop = re.search(r"(?m)^ SDFHx\d_ASAP7_75t_\w+ (\\u_ls_accum\.\S+ ) \(\.CLK\(([^()]+)\),\n    \.QN\([^()]+\),\n"
                     r"    \.D\(([^()]+)\)", text)
    expect(flop, "no scan flop of u_ls_accum found to break")
    broken = text[:flop.start(2)] + flop.group(3) + text[flop.end(2):]
    path = os.path.join(BUILD, "oce_part_place_data_clock.v")
    with open(path, "w") as handle:
        handle.write(broken)
    name = re.escape(flop.group(1)[1:].strip())
    error = expect_rule_error(lambda: model.Design.read(path, constraints_file=PART_CONSTRAINTS),
                              name + r": CLK traced to .* not to the clk port")
    return f"{len(design.pins)} pins; the copy stops: {error[:120]}"


@check("die copy with one scan flop clocked from a data net stops the rule check")
def check_die_broken():
    require(DIE_TOP, DIE_PART, DIE_CONSTRAINTS, DIE_SETUP)
    os.makedirs(BUILD, exist_ok=True)
    text = open(DIE_TOP).read()
    flop = re.search(r"(?m)^ SDFHx1_ASAP7_75t_R (\\u_solver\.\S+ ) \(\.CLK\(([^()]+)\),\n    \.QN\([^()]+\),\n"
                     r"    \.D\(([^()]+)\)", text)
    expect(flop, "no top scan flop of u_solver found to break")
    broken = text[:flop.start(2)] + flop.group(3) + text[flop.end(2):]
    path = os.path.join(BUILD, "oce_top_data_clock.v")
    with open(path, "w") as handle:
        handle.write(broken)
    name = re.escape(flop.group(1)[1:].strip())
    return expect_rule_error(
        lambda: model.Design.read(path, DIE_PART, constraints_file=DIE_CONSTRAINTS, setup_file=DIE_SETUP),
        name + r": CLK traced to .* not to the clk port")[:160]


DIE_CHECKS = ("die, revision 3: rule check, carriers, set-up, pins", "partition alone: pin count",
              "die copy with one scan flop clocked from a data net stops the rule check")


def main():
    parser = argparse.ArgumentParser(description="Checks of the test model on small designs and on the die.")
    parser.add_argument("--placed-only", action="store_true",
                        help="leave out the checks on the die's final netlists, for a build that has only the "
                             "partition's placement (CI); the placed partition's checks run instead")
    args = parser.parse_args()
    checks = [value for value in globals().values() if callable(value) and hasattr(value, "name")]
    for run in checks:
        if args.placed_only and run.name in DIE_CHECKS:
            print(f"not run  {run.name}: --placed-only (no final netlists in this build)")
            continue
        if not args.placed_only and run.name.startswith("placed partition"):
            continue
        run()
    failed = [name for name, ok, _ in results if not ok]
    print(f"{len(results) - len(failed)} of {len(results)} checks passed")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
