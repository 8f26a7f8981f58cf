# runs inside yosys: yosys -q -y tests/survivors/miter.py -- ARGUMENTS

import argparse
import os
import re
import sys

from pyosys import libyosys as ys

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
UNRESET = {"$dff", "$dffe"}
GATE_CELL = "\\sg13g2_slgcp_1"


def identifier(name):
    return ys.IdString(name if name.startswith(("\\", "$")) else "\\" + name)


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


class Names:
    def __init__(self, prefix):
        self.prefix = prefix
        self.count = 0

    def __call__(self):
        self.count += 1
        return ys.IdString(f"${self.prefix}${self.count}")


def hold_unless(module, names, cell, enable):
    cell.setPort(identifier("D"), module.Mux(names(), cell.getPort(identifier("Q")), cell.getPort(identifier("D")),
                                             enable))


# the kit's gate latches its enable while the clock is low, so a register behind it loads with the enable as it
# stood just before the edge, as with a load enable on the ungated clock
def gates_as_enables(module, names):
    gates = {}
    for cell in list(module.selected_cells()):
        if cell.type.str() == GATE_CELL:
            enable = module.Or(names(), cell.getPort(identifier("GATE")), cell.getPort(identifier("SCE")))
            gates[ys.log_signal(cell.getPort(identifier("GCLK")))] = (cell, cell.getPort(identifier("CLK")), enable)

    converted = 0
    for cell in list(module.selected_cells()):
        if cell.type.str() not in FLIP_FLOPS:
            continue
        clock = cell.getPort(identifier("CLK"))
        enable = None
        while ys.log_signal(clock) in gates:
            _, clock, gate_enable = gates[ys.log_signal(clock)]
            enable = gate_enable if enable is None else module.And(names(), enable, gate_enable)
        if enable is None:
            continue
        if not cell.getParam(identifier("CLK_POLARITY")).as_bool():
            fail(f"{cell.name.str()} takes a gated clock at its falling edge")
        cell.setPort(identifier("CLK"), clock)
        hold_unless(module, names, cell, enable)
        converted += 1

    for cell, _, _ in gates.values():
        module.remove(cell)
    for cell in module.selected_cells():
        for port, signal in cell.connections().items():
            if ys.log_signal(signal) in gates:
                fail(f"{cell.name.str()} still takes a gated clock at {port.str()}")
    return converted


def elaborate(design, copy, top, files, stub):
    ys.run_pass(f"read_verilog -sv {stub}", design)
    ys.run_pass(f"read_slang {' '.join(files)} --top {top}", design)
    ys.run_pass(f"hierarchy -top {top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory_map", design)
    ys.run_pass("opt_clean", design)
    converted = gates_as_enables(design.module(identifier(top)), Names(f"gate_{copy}"))
    ys.run_pass("opt_clean", design)
    print(f"miter: {copy}: {converted} register cells behind clock gates")
    ys.run_pass(f"rename {top} {copy}", design)
    ys.run_pass(f"design -stash {copy}", design)


def ports(design, name):
    module = design.module(identifier(name))
    result = []
    for port in module.ports:
        wire = module.wire(port)
        result.append((port.str()[1:], "input" if wire.port_input else "output", wire.width))
    return result


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def wrapper(args, inputs, outputs, qualified, held, environment_ports):
    driven = {name for name in environment_ports if name in dict(inputs)}
    lines = ["module survivor ("]
    lines += [f"  input logic {declare(width)}{name}," for name, width in inputs if name not in driven]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # reset in the first steps, then free
    lines += [
        "  logic [3:0] step = 4'd0;",
        "  logic       reset_done;",
        "",
        "  always @($global_clock) begin",
        "    if (step != 4'd15) step <= step + 4'd1;",
        "  end",
        "",
        f"  assign reset_done = step >= 4'd{args.reset_steps};",
        "",
    ]

    lines += [f"  logic {declare(width)}{name};" for name, width in inputs if name in driven]
    for copy in ("original", "mutant"):
        lines += [f"  logic {declare(width)}{copy}_{name};" for name, width in outputs]
    lines.append("")

    drive = {name: f"{name} & reset_done" for name in args.reset}
    drive.update({name: value for name, value in held})
    for copy, module in (("original", "gold"), ("mutant", "gate")):
        connections = [f"    .{name}({drive.get(name, name)})" for name, _ in inputs]
        connections += [f"    .{name}({copy}_{name})" for name, _ in outputs]
        lines += [f"  {module} {copy} (", ",\n".join(connections), "  );", ""]

    if args.environment:
        output_names = {name for name, _ in outputs}
        connections = [f"    .{name}({'original_' + name if name in output_names else drive.get(name, name)})"
                       for name in environment_ports]
        lines += [f"  {args.environment} environment (", ",\n".join(connections), "  );", ""]

    lines.append("  always @* begin")
    for name, _ in outputs:
        check = f"original_{name} == mutant_{name}"
        if name in qualified:
            check = f"!({qualified[name]}) || {check}"
        lines.append(f"    {name}_equal: assert ({check});")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


# every register takes one prover step and loads only in the steps in which its clock ticks, so two clocks may
# tick in any order or together
def clocks_as_ticks(module, clocks):
    names = Names("tick")
    wires = {ys.log_signal(ys.SigSpec(module.wire(identifier(clock)))): clock for clock in clocks}
    for left, right in module.connections():
        for one, other in ((left, right), (right, left)):
            if ys.log_signal(other) in wires:
                wires[ys.log_signal(one)] = wires[ys.log_signal(other)]
    for cell in list(module.selected_cells()):
        if cell.type.str() not in FLIP_FLOPS:
            continue
        clock = ys.log_signal(cell.getPort(identifier("CLK")))
        if clock not in wires:
            fail(f"{cell.name.str()} takes {clock}, which is no clock named")
        if not cell.getParam(identifier("CLK_POLARITY")).as_bool():
            fail(f"{cell.name.str()} takes {clock} at its falling edge")
        hold_unless(module, names, cell, ys.SigSpec(module.wire(identifier(wires[clock]))))


# a register that no reset sets starts at one free value in both copies, except where the mutant dropped its reset
def couple(module, first):
    names = Names("couple")
    registers = {}
    for cell in module.selected_cells():
        if cell.type.str() not in FLIP_FLOPS:
            continue
        key = ys.log_signal(cell.getPort(identifier("Q")))
        for copy in ("original", "mutant"):
            prefix = f"\\{copy}."
            if prefix in key:
                registers.setdefault(key.replace(prefix, "\\"), {})[copy] = cell

    coupled = 0
    for key, pair in sorted(registers.items()):
        if len(pair) != 2:
            print(f"miter: register {key} is in one copy only")
            continue
        unreset = [pair[copy].type.str() in UNRESET for copy in ("original", "mutant")]
        if unreset[0] != unreset[1]:
            print(f"miter: register {key} has a reset in one copy only and starts free in the mutant")
            continue
        if not unreset[0]:
            continue
        width = pair["original"].getPort(identifier("Q")).size()
        start = module.addWire(names(), width)
        start.port_input = True
        for copy in ("original", "mutant"):
            cell = pair[copy]
            held = module.addWire(names(), width)
            visible = cell.getPort(identifier("Q"))
            cell.setPort(identifier("Q"), ys.SigSpec(held))
            module.addMux(names(), ys.SigSpec(held), ys.SigSpec(start), first, visible)
        coupled += 1
    module.fixup_ports()
    print(f"miter: {coupled} registers without reset start alike in both copies")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--original", nargs="+", required=True)
    parser.add_argument("--mutant", nargs="+", required=True)
    parser.add_argument("--stub", required=True, help="the gate cell as a black box")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="active-low reset, held in the first steps")
    parser.add_argument("--reset-steps", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], metavar="INPUT=VALUE", help="input held at a value")
    parser.add_argument("--when", action="append", default=[], metavar="OUTPUT=CONDITION",
                        help="compare OUTPUT only while CONDITION, over the original's ports, holds")
    parser.add_argument("--environment", help="module that drives inputs, its ports named as the top's ports")
    parser.add_argument("--environment-file", action="append", default=[])
    parser.add_argument("out")
    args = parser.parse_args()

    design = ys.Design()
    stub = os.path.abspath(args.stub)
    elaborate(design, "gold", args.top, [os.path.abspath(name) for name in args.original], stub)
    elaborate(design, "gate", args.top, [os.path.abspath(name) for name in args.mutant], stub)
    ys.run_pass("design -copy-from gold -as gold gold", design)
    ys.run_pass("design -copy-from gate -as gate gate", design)

    gold_ports = ports(design, "gold")
    if sorted(gold_ports) != sorted(ports(design, "gate")):
        fail("the copies have different ports")
    names = {name for name, _, _ in gold_ports}
    inputs = [(name, width) for name, direction, width in gold_ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in gold_ports if direction == "output"]
    output_names = {name for name, _ in outputs}

    qualified = {}
    for rule in args.when:
        output, condition = rule.split("=", 1)
        words = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", condition))
        if output not in output_names or not words <= names:
            fail(f"{rule} names no port of {args.top}")
        qualified[output] = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                                   lambda word: ("original_" if word[0] in output_names else "") + word[0], condition)
    held = [rule.split("=") for rule in args.hold]
    for name in args.reset + args.clock + [name for name, _ in held]:
        if name not in names:
            fail(f"{name} is no port of {args.top}")

    environment_ports = []
    if args.environment:
        for name in args.environment_file:
            ys.run_pass(f"read_verilog -formal -sv {os.path.abspath(name)}", design)
        environment_ports = [name for name, _, _ in ports(design, args.environment)]
        unknown = [name for name in environment_ports if name not in names]
        if unknown:
            fail(f"environment ports {unknown} are no ports of {args.top}")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "survivor.sv"), "w") as handle:
        handle.write(wrapper(args, inputs, outputs, qualified, held, environment_ports))

    ys.run_pass(f"read_verilog -formal -sv {os.path.join(out, 'survivor.sv')}", design)
    ys.run_pass("hierarchy -top survivor", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    module = design.module(identifier("survivor"))
    clocks_as_ticks(module, args.clock)
    couple(module, module.Eq(Names("first")(), ys.SigSpec(module.wire(identifier("step"))),
                             ys.SigSpec(ys.Const(0, 4))))
    ys.run_pass(f"write_rtlil {os.path.join(out, 'survivor.il')}", design)

    # an x of the RTL, as in an unreachable case or a read past the end of an array, is 0 in both copies
    for command in ("async2sync", "formalff -clk2ff", "setundef -undriven -expose", "opt -full", "setundef -zero",
                    "techmap",
                    "opt -fast", "simplemap", "dffunmap", "aigmap", "opt_clean", "stat",
                    f"write_aiger -zinit -ywmap {os.path.join(out, 'survivor.ywa')} {os.path.join(out, 'survivor.aig')}"):
        ys.run_pass(command, design)


main()
