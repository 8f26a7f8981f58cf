#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(found.start(), found.group(1)) for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        starts.append((len(text), None))
        for (start, name), (end, _) in zip(starts, starts[1:]):
            body = text[start:end]
            pins = {}
            for found in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                rest = body[found.end():found.end() + 2000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', rest)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', rest.split("timing")[0])
                pins[found.group(1)] = (direction.group(1) if direction else "input",
                                        function.group(1).strip() if function else None)
            buses = {}
            for found in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[found.end():found.end() + 2000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', rest)
                buses[found.group(1)] = direction.group(1) if direction else "input"
            cells[name] = {"pins": pins, "buses": buses}
    return cells


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(items, position, module):
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = parse_expression(items, position, module)
            bits.extend(more)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in item:
        width, value = item.split("'")
        digits = bin(int(value[1:].replace("_", ""), 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return [f"1'b{digit}" for digit in digits], position + 1
    name = net_name(item)
    position += 1
    if items[position] == "[":
        high = int(items[position + 1])
        if items[position + 2] == ":":
            low = int(items[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        items = tokens(path)
        position = 0
        while position < len(items):
            if items[position] != "module":
                position += 1
                continue
            module = Module(net_name(items[position + 1]))
            position += 2
            if items[position] == "(":
                while items[position] != ")":
                    if items[position] not in "(,":
                        module.ports.append(net_name(items[position]))
                    position += 1
            while items[position] != ";":
                position += 1
            position += 1
            while items[position] != "endmodule":
                statement = []
                while items[position] != ";":
                    statement.append(items[position])
                    position += 1
                position += 1
                parse_statement(statement, module)
            modules[module.name] = module
            position += 1
    return modules


def parse_statement(statement, module):
    keyword = statement[0]
    if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri", "supply0", "supply1"):
        position = 1
        bounds = None
        if statement[position] == "[":
            bounds = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for item in statement[position:]:
            if item == ",":
                continue
            name = net_name(item)
            if bounds:
                module.ranges[name] = bounds
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equals = statement.index("=")
        left, _ = parse_expression(statement + [";"], 1, module)
        right, _ = parse_expression(statement + [";"], equals + 1, module)
        if len(left) != len(right):
            raise NetlistError(f"{module.name}: assign of unequal widths")
        module.assigns.extend(zip(left, right))
        return
    master = net_name(keyword)
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += statement[position] == "("
            depth -= statement[position] == ")"
            if depth == 0:
                break
        position += 1
    name = net_name(statement[position])
    position += 2
    pins = {}
    while position < len(statement) and statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise NetlistError(f"{module.name}.{name}: ordered connections are not read")
        pin = net_name(statement[position + 1])
        position += 3
        if statement[position] == ")":
            pins[pin] = []
            position += 1
            continue
        bits, position = parse_expression(statement + [";"], position, module)
        pins[pin] = bits
        position += 1
    module.instances.append((master, name, pins))


class Design:
    def __init__(self, module, modules, liberty):
        self.module = module
        self.drivers = {}
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    direction = pin_direction(master, pin, modules, liberty)
                    pin_bit = pin if len(bits) == 1 and not is_bus(master, pin, modules, liberty) else \
                        bus_bit(master, pin, index, len(bits), modules)
                    if direction == "output":
                        if bit in self.drivers and not bit.startswith("1'b"):
                            raise NetlistError(f"{module.name}: net {bit} has two drivers")
                        self.drivers[bit] = ("cell", master, name, pin_bit)


def is_bus(master, pin, modules, liberty):
    if master in modules:
        return pin in modules[master].ranges
    return master in liberty and pin in liberty[master]["buses"]


def bus_bit(master, pin, index, width, modules):
    if master in modules:
        return modules[master].bits(pin)[index]
    return f"{pin}[{width - 1 - index}]"


def pin_direction(master, pin, modules, liberty):
    if master in modules:
        return modules[master].directions.get(pin, "input")
    if master not in liberty:
        raise NetlistError(f"cell {master} is in no Liberty file and no netlist")
    cell = liberty[master]
    if pin in cell["pins"]:
        return cell["pins"][pin][0]
    return cell["buses"].get(pin, "input")


class Tracer:
    def __init__(self, modules, liberty, top):
        self.modules = modules
        self.liberty = liberty
        self.designs = {}
        self.top = top

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules, self.liberty)
        return self.designs[name]

    def single_input(self, master):
        cell = self.liberty.get(master)
        if not cell:
            return None
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1]:
            return None
        function = outputs[0][1].replace(" ", "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], True
        return None

    # back through buffers, inverters and levels of hierarchy to a scan flop or an input of the top
    def source(self, stack, bit):
        inverted = False
        for _ in range(100000):
            if bit.startswith("1'b"):
                return ("broken", f"a net in {stack[-1][0]} is tied to {bit}"), inverted
            design = self.design(stack[-1][0])
            driver = design.drivers.get(bit)
            if driver is None:
                if design.module.directions.get(bit.split("[")[0]) == "input" and len(stack) > 1:
                    module, instance, parent_pins = stack.pop()
                    port_bit = bit
                    bit = instance_pin_net(parent_pins, port_bit, self.modules[module])
                    if bit is None:
                        return ("broken", f"port {path(stack, instance)}.{port_bit} is not connected"), inverted
                    continue
                if design.module.directions.get(bit.split("[")[0]) == "input":
                    return ("port", bit), inverted
                return ("broken", f"net {path(stack, bit)} has no driver"), inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, master, name, pin = driver
            if master in self.modules:
                stack.append((master, name, self.instance(design, name)[2]))
                bit = pin
                continue
            single = self.single_input(master)
            if single:
                input_pin, flips = single
                inverted ^= flips
                bit = self.cell_pin(design, name, input_pin)
                if bit is None:
                    return ("broken", f"{path(stack, name)}.{input_pin} is not connected"), inverted
                continue
            if self.is_scan_flop(master) and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                return ("flop", tuple(stack), name, master), inverted
            return ("broken", f"{path(stack, bit)} is driven by {master} {path(stack, name)}.{pin}"), inverted
        return ("broken", "no end after 100000 steps"), inverted

    def is_scan_flop(self, master):
        cell = self.liberty.get(master, {"pins": {}})
        return "SCD" in cell["pins"] and "SCE" in cell["pins"]

    def cell_pin(self, design, name, pin):
        instance = self.instance(design, name)
        bits = instance[2].get(pin)
        return bits[0] if bits else None

    def instance(self, design, name):
        if not hasattr(design, "by_name"):
            design.by_name = {instance[1]: instance for instance in design.module.instances}
        return design.by_name[name]


def instance_pin_net(pins, port_bit, child):
    name = port_bit.split("[")[0]
    bits = pins.get(name)
    if not bits:
        return None
    if len(bits) == 1 and name not in child.ranges:
        return bits[0]
    return bits[child.bits(name).index(port_bit)]


def path(stack, name):
    return ".".join([entry[1] for entry in stack[1:]] + [name])


def trace(tracer, scan_in, scan_out, chains):
    lengths = {}
    members = {}
    failures = []
    owner = {}
    for chain in chains:
        out_bit = f"{scan_out}[{chain}]"
        bit = out_bit
        stack = [(tracer.top, tracer.top, {})]
        flops = []
        polarity = False
        while True:
            end, inverted = tracer.source(list(stack), bit)
            polarity ^= inverted
            if end[0] == "port":
                expected = f"{scan_in}[{chain}]"
                if end[1] != expected:
                    failures.append(f"chain {chain} starts at {end[1]}, not at {expected}")
                break
            if end[0] == "broken":
                failures.append(f"chain {chain} is broken after {len(flops)} flops: {end[1]}")
                break
            _, flop_stack, name, master = end
            key = path(flop_stack, name)
            if key in owner:
                if owner[key] == chain:
                    failures.append(f"chain {chain} closes a loop at {key}")
                else:
                    failures.append(f"chain {chain} crosses into chain {owner[key]} at {key}")
                break
            owner[key] = chain
            flops.append(key)
            stack = list(flop_stack)
            design = tracer.design(stack[-1][0])
            bit = tracer.cell_pin(design, name, "SCD")
            if bit is None:
                failures.append(f"chain {chain}: {key}.SCD is not connected")
                break
        if polarity:
            failures.append(f"chain {chain} inverts between {scan_in}[{chain}] and {out_bit}")
        lengths[chain] = len(flops)
        members[chain] = flops[::-1]
    return lengths, members, owner, failures


def scan_flops(tracer, module_name, prefix=""):
    found = []
    for master, name, pins in tracer.modules[module_name].instances:
        if master in tracer.modules:
            found.extend(scan_flops(tracer, master, f"{prefix}{name}."))
        elif tracer.is_scan_flop(master):
            found.append(f"{prefix}{name}")
    return found


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, traced from each scan output back "
                                                 "to its scan input")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then any level it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", help="file for the chain lengths as +chainN=LENGTH")
    parser.add_argument("--order", help="file for the flops of each chain, from the scan input on")
    arguments = parser.parse_args()

    try:
        liberty = read_liberty(arguments.liberty)
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        tracer = Tracer(modules, liberty, arguments.top)
        top = modules[arguments.top]
        if arguments.scan_out not in top.ranges or arguments.scan_in not in top.ranges:
            raise NetlistError(f"{arguments.top} has no {arguments.scan_in} and {arguments.scan_out} buses")
        chains = sorted(int(bit.split("[")[1][:-1]) for bit in top.bits(arguments.scan_out))
        lengths, members, owner, failures = trace(tracer, arguments.scan_in, arguments.scan_out, chains)
        unchained = [flop for flop in scan_flops(tracer, arguments.top) if flop not in owner]
    except (OSError, NetlistError, ValueError, IndexError, KeyError) as problem:
        print(f"FAIL {arguments.netlists[0]}: {type(problem).__name__} {problem}")
        return 1

    for chain in chains:
        print(f"chain {chain}: {lengths[chain]} flops")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    for failure in failures:
        print(f"FAIL {failure}")
    total = sum(lengths.values())
    if failures:
        print(f"FAIL {arguments.netlists[0]}: {len(failures)} faults in {len(chains)} chains")
        return 1
    if arguments.order:
        with open(arguments.order, "w") as output:
            for chain in chains:
                for position, flop in enumerate(members[chain], 1):
                    output.write(f"{chain} {position} {flop}\n")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write(f"+chains={len(chains)}\n")
            for chain in chains:
                output.write(f"+chain{chain}={lengths[chain]}\n")
    print(f"PASS {arguments.netlists[0]}: {len(chains)} chains, {total} flops, {min(lengths.values())} to "
          f"{max(lengths.values())} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
