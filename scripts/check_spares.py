#!/usr/bin/env python3
"""Checks the spare cells of a routed level against its spare map and the flow's settings."""

import argparse
import collections
import math
import re
import sys
import traceback

SETTINGS_KEYS = ("spare_cells", "spare_tie", "spare_pitch", "spare_distance", "spare_clock_gate", "spare_gate_flops",
                 "spare_region")
MAP_COLUMNS = ("instance", "master", "x", "y", "orient", "cluster", "kind", "status")
KINDS = ("spare", "tie", "clock_gate", "gate_enable", "gate_tie", "revision")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DATABASE_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
                         "MXR90": "FW"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MUX = re.compile(r"sg13g2_mux\w+$")
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")
LISTED = 20

ROUTE = re.compile(
    r"(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) \S+(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
    r"(?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)| MASK \d+| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
    r"| VIRTUAL \( -?\d+ -?\d+ \)| [A-Za-z_][^\s;()]*)*(?: ;)?")
NET_ATTRIBUTES = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
                  "ESTCAP": 1, "SHIELDNET": 1, "FREQUENCY": 1, "XTALK": 1, "PROPERTY": 2}
COMPONENT_ATTRIBUTES = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "PROPERTY": 2}


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def tcl_settings(path):
    values = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        values[name] = value[1:-1].split() if value.startswith("{") else value
    return values


def spare_settings(path):
    values = tcl_settings(path)
    missing = [key for key in SETTINGS_KEYS if key not in values]
    if missing:
        raise InputError(f"{path} sets no {' '.join(missing)}")
    mix = values["spare_cells"]
    if isinstance(mix, str) or len(mix) % 2 or not all(count.isdigit() for count in mix[1::2]):
        raise InputError(f"spare_cells is not a list of master and count pairs ({mix})")
    plan = collections.Counter()
    for master, count in zip(mix[0::2], mix[1::2]):
        plan[master] += int(count)
    if values["spare_region"] not in ("core", "band"):
        raise InputError(f"spare_region is {values['spare_region']}, neither core nor band")
    if values["spare_region"] == "band" and "sector_master" not in values:
        raise InputError(f"{path} sets spare_region band but no sector_master")
    try:
        return {
            "region": values["spare_region"],
            "blocks": values.get("sector_master"),
            "plan": plan,
            "tie": values["spare_tie"],
            "pitch": float(values["spare_pitch"]),
            "distance": float(values["spare_distance"]),
            "clock_gate": values["spare_clock_gate"],
            "gate_flops": int(values["spare_gate_flops"]),
        }
    except (TypeError, ValueError) as error:
        raise InputError(f"a spare setting in {path} is not a number ({error})")


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            site = re.search(r"^\s*SITE\s+(\S+)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[unescape(pin.group(1))] = direction.group(1) if direction else None
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()) if kind else "",
                "site": site.group(1) if site else None,
                "pins": pins,
            }
    return macros, sites


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "use": {}}
    declared = {}
    counted = collections.Counter()
    section = None
    pending = None
    net = None
    phase = None
    finished = False

    def bad(number, text):
        raise InputError(f"{path}:{number}: unparsed line in {section or 'the header'}: {text[:120]}")

    def close_statement():
        kind, start, tokens = pending
        try:
            component(tokens, start) if kind == "COMPONENTS" else pin(tokens, start)
        except (IndexError, ValueError):
            bad(start, " ".join(tokens))
        counted[kind] += 1

    def component(tokens, number):
        if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
            bad(number, " ".join(tokens))
        name, master = unescape(tokens[1]), tokens[2]
        item = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+" or index + 1 >= len(tokens):
                bad(number, " ".join(tokens))
            key = tokens[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                shape = tokens[index:index + 5]
                if len(shape) < 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS:
                    bad(number, " ".join(tokens))
                item.update(status=key, x=int(shape[1]), y=int(shape[2]), orient=shape[4])
                index += 5
            elif key == "UNPLACED":
                pass
            elif key == "HALO":
                index += 5 if tokens[index] == "SOFT" else 4
            elif key == "ROUTEHALO":
                index += 3
            elif key in COMPONENT_ATTRIBUTES:
                index += COMPONENT_ATTRIBUTES[key]
            else:
                bad(number, " ".join(tokens))
            if index >= len(tokens):
                bad(number, " ".join(tokens))
        design["components"][name] = item

    def pin(tokens, number):
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            bad(number, " ".join(tokens))
        item = {"net": None, "direction": None, "use": "SIGNAL"}
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                bad(number, " ".join(tokens))
            key = tokens[index + 1]
            index += 2
            if key == "NET":
                item["net"] = unescape(tokens[index])
                index += 1
            elif key in ("DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
                item[key.lower()] = tokens[index]
                index += 1
            elif key in ("SPECIAL", "PORT"):
                pass
            elif key == "NETEXPR":
                start = index
                while not tokens[index].endswith('"') or (index == start and len(tokens[index]) < 2):
                    index += 1
                index += 1
            elif key.startswith("ANTENNA"):
                index += 1
                if tokens[index] == "LAYER":
                    index += 2
            elif key in ("LAYER", "POLYGON", "VIA"):
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                while tokens[index] == "(":
                    if tokens[index + 3] != ")":
                        bad(number, " ".join(tokens))
                    index += 4
            elif key in ("PLACED", "FIXED", "COVER"):
                if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTATIONS:
                    bad(number, " ".join(tokens))
                index += 5
            else:
                bad(number, " ".join(tokens))
        design["pins"][unescape(tokens[1])] = item

    def connections(tokens, number, line):
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index) if ")" in tokens[index:] else -1
            group = tokens[index + 1:end]
            if end < 0 or len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]):
                bad(number, line)
            instance = "PIN" if group[0] == "PIN" else unescape(group[0])
            design["nets"][net].append((instance, unescape(group[1])))
            index = end + 1
        return tokens[index:]

    def attributes(tokens, number, line):
        index = 0
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+" or index + 1 >= len(tokens):
                bad(number, line)
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if not ROUTE.fullmatch(" ".join(tokens[index:])):
                    bad(number, line)
                return "routes"
            if key not in NET_ATTRIBUTES or index + 2 + NET_ATTRIBUTES[key] > len(tokens):
                bad(number, line)
            if key == "USE":
                design["use"][net] = tokens[index + 2]
            index += 2 + NET_ATTRIBUTES[key]
        return "attributes"

    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;$", text)
                if match:
                    section = match.group(1)
                    if section in declared:
                        bad(number, text)
                    declared[section] = int(match.group(2))
                elif text.startswith("UNITS"):
                    units = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if not units:
                        bad(number, text)
                    design["units"] = int(units.group(1))
                elif text.startswith("DIEAREA"):
                    die = re.fullmatch(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
                    if not die:
                        bad(number, text)
                    design["die"] = tuple(int(value) for value in die.groups())
                elif text == "END DESIGN":
                    finished = True
                continue

            if text == f"END {section}":
                if pending or net is not None:
                    bad(number, text)
                section = None
                continue
            if section == "SPECIALNETS" or not text:
                continue

            if section in ("COMPONENTS", "PINS"):
                if text.startswith("- "):
                    if pending:
                        bad(number, text)
                    pending = (section, number, [])
                elif not text.startswith("+") or not pending:
                    bad(number, text)
                pending[2].extend(text.split())
                if text.endswith(";"):
                    close_statement()
                    pending = None
                continue

            tokens = text.split()
            if tokens[0] == "-":
                if net is not None or len(tokens) < 2:
                    bad(number, text)
                net = unescape(tokens[1])
                design["nets"][net] = []
                counted["NETS"] += 1
                rest = connections(tokens[2:], number, text)
                phase = attributes(rest, number, text) if rest and rest[0] != ";" else "connections"
            elif net is None:
                bad(number, text)
            elif tokens[0] == "(":
                if phase != "connections":
                    bad(number, text)
                rest = connections(tokens, number, text)
                if rest and rest[0] != ";":
                    phase = attributes(rest, number, text)
            elif tokens[0] == "NEW":
                if phase != "routes" or not ROUTE.fullmatch(" ".join(tokens)):
                    bad(number, text)
            elif tokens[0] == "+":
                phase = attributes(tokens, number, text)
            else:
                bad(number, text)
            if tokens[-1] == ";":
                net = None
                phase = None

    if section is not None or not finished:
        raise InputError(f"{path} ends inside {section or 'the design'}, with no END DESIGN")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if declared[name] != counted[name]:
            raise InputError(f"{path} declares {declared[name]} {name} and holds {counted[name]}")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    return design


def read_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    header = None
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if sorted(fields) != sorted(MAP_COLUMNS):
                raise InputError(f"{path}:{number}: header is not {' '.join(MAP_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        row = dict(zip(header, fields))
        row["name"] = unescape(row["instance"])
        row["line"] = number
        try:
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
        except ValueError:
            raise InputError(f"{path}:{number}: place is not a number")
        row["orient"] = DATABASE_ORIENTATIONS.get(row["orient"], row["orient"])
        if row["kind"] not in KINDS or row["orient"] not in ORIENTATIONS:
            raise InputError(f"{path}:{number}: unknown kind or orientation ({row['kind']} {row['orient']})")
        if row["kind"] in ("spare", "tie") and not row["cluster"].isdigit():
            raise InputError(f"{path}:{number}: cluster of a {row['kind']} row is not a number ({row['cluster']})")
        rows.append(row)
    if not rows:
        raise InputError(f"{path} holds no spare cell")
    return rows


class Report:
    def __init__(self):
        self.problems = 0

    def passed(self, text):
        print(f"PASS {text}")

    def failed(self, text, count=1):
        print(f"FAIL {text}")
        self.problems += count

    def listed(self, topic, faults, summary):
        if not faults:
            self.passed(f"{topic}: {summary}")
            return
        for fault in faults[:LISTED]:
            self.failed(f"{topic}: {fault}")
        if len(faults) > LISTED:
            self.failed(f"{topic}: {len(faults) - LISTED} more", len(faults) - LISTED)


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.components = design["components"]
        self.pin_net = {}
        for net, ends in design["nets"].items():
            for end in ends:
                self.pin_net[end] = net

    def master(self, instance):
        return self.components[instance]["master"] if instance in self.components else None

    def direction(self, end):
        instance, pin = end
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["pins"].get(pin, {}).get("direction"))
        macro = self.macros.get(self.master(instance))
        return macro["pins"].get(pin) if macro else None

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def drivers(self, net):
        return [end for end in self.design["nets"].get(net, []) if self.direction(end) in ("OUTPUT", "INOUT")]

    def others(self, net, end):
        return [other for other in self.design["nets"].get(net, []) if other != end]

    def single_input(self, instance):
        inputs = [pin for pin, direction in self.macros[self.master(instance)]["pins"].items() if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, instance, pin, inverters=False):
        """The driver behind a pin through buffers (and inverters if asked), with the count of inversions."""
        net = self.net(instance, pin)
        inversions = 0
        seen = set()
        while True:
            if net is None:
                return None, inversions, f"{instance} {pin} has no net"
            if net in seen:
                return None, inversions, f"loop at {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            driver = drivers[0]
            master = self.master(driver[0]) or ""
            if BUFFER.match(master) or (inverters and INVERTER.match(master)):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.net(driver[0], self.single_input(driver[0]))
                continue
            return driver, inversions, net

    def loads(self, net, inverters=False, inversions=0, seen=None):
        """Pins fed by a net through buffers (and inverters if asked), each with its count of inversions."""
        seen = seen if seen is not None else {net}
        found = []
        for end in self.design["nets"].get(net, []):
            if self.direction(end) in ("OUTPUT", "INOUT"):
                continue
            master = self.master(end[0]) or ""
            inverter = inverters and INVERTER.match(master)
            if end[0] != "PIN" and (BUFFER.match(master) or inverter):
                outputs = [pin for pin, direction in self.macros[master]["pins"].items() if direction == "OUTPUT"]
                after = self.net(end[0], outputs[0])
                if after is not None and after not in seen:
                    seen.add(after)
                    found.extend(self.loads(after, inverters, inversions + (1 if inverter else 0), seen))
                elif after is None:
                    found.append(((end[0], outputs[0]), inversions))
                continue
            found.append((end, inversions))
        return found


def name(end):
    return f"port {end[1]}" if end[0] == "PIN" else f"{end[0]} {end[1]}"


def centre(component, macro, units):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def is_tie(macro):
    return macro is not None and macro["pins"] and "INPUT" not in macro["pins"].values()


def is_flop(macro):
    return macro is not None and "CLK" in macro["pins"] and "Q" in macro["pins"]


def check_placement(report, rows, design):
    faults = []
    units = design["units"]
    seen = collections.Counter(row["name"] for row in rows)
    for instance, count in seen.items():
        if count > 1:
            faults.append(f"{instance} is in the map {count} times")
    for row in rows:
        item = design["components"].get(row["name"])
        if item is None:
            faults.append(f"{row['kind']} {row['instance']} ({row['master']}) is not in the DEF")
            continue
        if item["master"] != row["master"]:
            faults.append(f"{row['instance']} is {item['master']} in the DEF, {row['master']} in the map")
        if item["status"] != "FIXED":
            faults.append(f"{row['instance']} is {item['status']}, not FIXED")
        if item["x"] is None:
            continue
        x, y = item["x"] / units, item["y"] / units
        if abs(x - row["x"]) > 0.001 or abs(y - row["y"]) > 0.001:
            faults.append(f"{row['instance']} at ({x:.3f}, {y:.3f}) in the DEF, "
                          f"({row['x']:.3f}, {row['y']:.3f}) in the map")
        if item["orient"] != row["orient"]:
            faults.append(f"{row['instance']} is {item['orient']} in the DEF, {row['orient']} in the map")
    report.listed("placement", faults, f"{len(rows)} map cells in the DEF, FIXED, at their map place and orientation")


def check_mix(report, rows, design, settings):
    plan = settings["plan"]
    clusters = collections.defaultdict(collections.Counter)
    for row in rows:
        placed = design["components"].get(row["name"], {}).get("master") == row["master"]
        if row["kind"] == "spare" and placed:
            clusters[int(row["cluster"])][row["master"]] += 1
        elif row["kind"] == "spare":
            clusters.setdefault(int(row["cluster"]), collections.Counter())
    ties = {int(row["cluster"]) for row in rows if row["kind"] == "tie"}
    faults = []
    if not clusters:
        faults.append("the map has no cluster of spare cells")
    for cluster, counts in sorted(clusters.items()):
        if counts != plan:
            lacking = [f"{master} {counts[master]} of {plan[master]}" for master in sorted(plan)
                       if counts[master] != plan[master]]
            extra = [f"{master} {count} unplanned" for master, count in sorted(counts.items()) if master not in plan]
            faults.append(f"cluster {cluster} holds {', '.join(lacking + extra)}")
    for cluster in sorted(ties - set(clusters)):
        faults.append(f"cluster {cluster} has tie cells and no spare")
    statuses = collections.Counter(row["status"] for row in rows if row["kind"] == "spare")
    for row in rows:
        wanted = ("free", "used") if row["kind"] == "spare" else ("-",)
        if row["status"] not in wanted:
            faults.append(f"{row['instance']} ({row['kind']}) has status {row['status']}")
    if faults:
        report.listed("mix", faults, "")
        return clusters
    for master in sorted(plan):
        report.passed(f"mix: {master} {plan[master] * len(clusters)} in {len(clusters)} clusters, {plan[master]} each")
    report.passed(f"mix: {sum(statuses.values())} spare cells, {statuses['free']} free and {statuses['used']} used")
    return clusters


def check_inputs(report, rows, netlist, settings, flops):
    kinds = {row["name"]: row for row in rows}
    tie_rows = [row for row in rows if row["kind"] == "tie"]

    def tied(instance, pin):
        net = netlist.net(instance, pin)
        if net is None:
            return f"{instance} {pin} has no net"
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return f"{instance} {pin} is on net {net} with {len(drivers)} drivers"
        row = kinds.get(drivers[0][0])
        if row is None or row["kind"] != "tie":
            return f"{instance} {pin} is driven by {name(drivers[0])}, not a map tie cell"
        return None

    faults = []
    pins = 0
    spares = [row for row in rows if row["kind"] == "spare" and row["name"] in netlist.components]
    for row in spares:
        macro = netlist.macros[netlist.master(row["name"])]
        if row["name"] in flops:
            continue
        for pin, direction in sorted(macro["pins"].items()):
            if direction == "INPUT":
                pins += 1
                fault = tied(row["name"], pin)
                if fault:
                    faults.append(fault)
    for row in tie_rows:
        if row["master"] != settings["tie"]:
            faults.append(f"tie cell {row['instance']} is {row['master']}, not {settings['tie']}")
        for pin, direction in netlist.macros.get(row["master"], {"pins": {}})["pins"].items():
            net = netlist.net(row["name"], pin) if direction == "OUTPUT" else None
            for end in netlist.others(net, (row["name"], pin)) if net else []:
                if kinds.get(end[0], {}).get("kind") != "spare":
                    faults.append(f"tie cell {row['instance']} feeds {name(end)}, which is no spare cell")
    report.listed("inputs", faults, f"{pins} inputs of {len(spares) - len(flops)} non-flop spares on map tie cells "
                                    f"({len(tie_rows)} {settings['tie']})")
    return tied


def functional_reset(netlist, spare_names):
    sources = collections.Counter()
    for instance, item in netlist.components.items():
        macro = netlist.macros.get(item["master"])
        if instance in spare_names or not is_flop(macro) or "RESET_B" not in macro["pins"]:
            continue
        driver, _, _ = netlist.source(instance, "RESET_B")
        if driver is not None and not is_tie(netlist.macros.get(netlist.master(driver[0]))):
            sources[driver] += 1
    if not sources:
        return None, 0, 0
    driver, count = sources.most_common(1)[0]
    return driver, count, sum(sources.values())


def from_scan_enable(netlist, instance):
    driver, inversions, note = netlist.source(instance, "SCE", inverters=True)
    if driver == ("PIN", "scan_en") and not inversions % 2:
        return None
    odd = " through an odd count of inverters" if driver and inversions % 2 else ""
    return f"{instance} SCE traces to {name(driver) if driver else note}{odd}, not port scan_en"


def scan_faults(netlist, flop, reset):
    faults = [fault for fault in [from_scan_enable(netlist, flop)] if fault]

    driver, _, note = netlist.source(flop, "RESET_B")
    if reset is None or driver != reset:
        faults.append(f"{flop} RESET_B traces to {name(driver) if driver else note}, "
                      f"not the functional reset {name(reset) if reset else '(none found)'}")

    driver, inversions, note = netlist.source(flop, "SCD", inverters=True)
    chained = driver is not None and not inversions % 2 and (
        (driver[0] == "PIN" and driver[1].startswith("scan_in"))
        or (driver[0] != flop and driver[1] == "Q" and is_flop(netlist.macros.get(netlist.master(driver[0]))))
        or (driver[0] != "PIN" and SCAN_PORT.match(driver[1])
            and netlist.macros.get(netlist.master(driver[0]), {}).get("class") == "BLOCK"))
    if not chained:
        odd = " through an odd count of inverters" if driver and inversions % 2 else ""
        faults.append(f"{flop} SCD traces to {name(driver) if driver else note}{odd}, "
                      f"not another flop's Q or a scan input")
    return faults


def chain_faults(netlist, flop, allowed=()):
    net = netlist.net(flop, "Q")
    loads = netlist.loads(net, inverters=True) if net else []
    wrong = [end for end, inversions in loads if end not in allowed and (inversions % 2 or not (
        (end[0] == "PIN" and end[1].startswith("scan_out")) or end[1] == "SCD"
        or (end[0] != "PIN" and SCAN_PORT.match(end[1])
            and netlist.macros.get(netlist.master(end[0]), {}).get("class") == "BLOCK")))]
    if not any(end not in allowed for end, _ in loads):
        return [f"{flop} Q reaches no scan input"]
    if wrong:
        return [f"{flop} Q reaches {', '.join(name(end) for end in wrong[:4])} beside the scan chain"]
    return []


def on_clock_tree(netlist, instance):
    net = netlist.net(instance, "CLK")
    drivers = netlist.drivers(net) if net else []
    if len(drivers) == 1 and (drivers[0] == ("PIN", "clk") or (
            BUFFER.match(netlist.master(drivers[0][0]) or "") and netlist.design["use"].get(net) == "CLOCK")):
        return None
    return (f"{instance} CLK is on {net or 'no net'}, driven by "
            f"{name(drivers[0]) if len(drivers) == 1 else f'{len(drivers)} drivers'}, not the clock tree")


def check_flops(report, rows, netlist, flops, tied, reset):
    gates = {row["name"] for row in rows if row["kind"] == "clock_gate"}
    faults = []
    behind = {}
    for flop in sorted(flops):
        fault = tied(flop, "D")
        if fault:
            faults.append(fault)
        faults.extend(scan_faults(netlist, flop, reset[0]))

        driver, _, note = netlist.source(flop, "CLK")
        if driver is None or driver[0] not in gates or driver[1] != "GCLK":
            faults.append(f"{flop} CLK traces to {name(driver) if driver else note}, not a spare clock gate's GCLK")
        else:
            behind[flop] = driver[0]
    driver, count, total = reset
    source = f"{name(driver)} ({count} of {total} functional flops with a reset)" if driver else "none"
    report.listed("flops", faults, f"{len(flops)} spare flops: D tied, SCE from scan_en, RESET_B from {source}, "
                                   f"CLK from a spare clock gate, SCD from the scan chain (through buffers and "
                                   f"inverter pairs)")
    return behind


def check_outputs(report, rows, netlist, flops):
    faults = []
    count = 0
    for row in rows:
        if row["kind"] != "spare" or row["name"] not in netlist.components:
            continue
        macro = netlist.macros[netlist.master(row["name"])]
        outputs = [pin for pin, direction in sorted(macro["pins"].items()) if direction == "OUTPUT"]
        for pin in outputs:
            net = netlist.net(row["name"], pin)
            others = netlist.others(net, (row["name"], pin)) if net else []
            if row["name"] in flops and pin == "Q":
                faults.extend(chain_faults(netlist, row["name"]))
            elif others:
                faults.append(f"{row['instance']} {pin} drives net {net} with {len(others)} other pins "
                              f"({', '.join(name(end) for end in others[:3])})")
            count += 1
    report.listed("outputs", faults, f"{count} spare outputs open, {len(flops)} spare flops' Q on the scan chain alone "
                                     f"(through buffers and inverter pairs)")


def check_distance(report, rows, design, macros, settings):
    units = design["units"]
    limit = settings["distance"]
    own = {row["name"] for row in rows}
    clusters = collections.defaultdict(list)
    for row in rows:
        item = design["components"].get(row["name"])
        if row["kind"] in ("spare", "tie") and item is not None and item["x"] is not None:
            clusters[int(row["cluster"])].append(centre(item, macros[item["master"]], units))

    # the farthest cell of a cluster from a point is found from the four extremes of x + y and x - y
    extremes = {}
    buckets = collections.defaultdict(list)
    size = max(settings["pitch"], 1.0)
    for cluster, points in clusters.items():
        extremes[cluster] = [min(sx * x + sy * y for x, y in points) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        buckets[(math.floor(mean_x / size), math.floor(mean_y / size))].append(cluster)
    span = max((abs(i) for key in buckets for i in key), default=0) * 2 + 2

    def farthest(cluster, x, y):
        low = extremes[cluster]
        return max(x + y - low[0], x - y - low[1], -x + y - low[2], -x - y - low[3])

    def nearest(x, y):
        """A cluster centroid is never farther than the cluster's farthest cell, so rings stop at the best."""
        home = (math.floor(x / size), math.floor(y / size))
        best, best_cluster = math.inf, None
        for ring in range(span + 1):
            if (ring - 1) * size > best:
                break
            for i in range(home[0] - ring, home[0] + ring + 1):
                for j in range(home[1] - ring, home[1] + ring + 1):
                    if max(abs(i - home[0]), abs(j - home[1])) != ring:
                        continue
                    for cluster in buckets.get((i, j), ()):
                        distance = farthest(cluster, x, y)
                        if distance < best:
                            best, best_cluster = distance, cluster
        return best, best_cluster

    # with the band as the region, the port channel under the blocks is left out and counted
    floor = -math.inf
    if settings["region"] == "band":
        tops = [item["y"] / units + macros[item["master"]]["height"] for item in design["components"].values()
                if item["master"] == settings["blocks"] and item["y"] is not None]
        if not tops:
            report.failed(f"distance: no {settings['blocks']} placed, so the band has no floor")
            return math.inf
        floor = max(tops)
    worst = (-1.0, None, None)
    beyond = 0
    cells = 0
    outside = 0
    for instance, item in design["components"].items():
        macro = macros[item["master"]]
        if instance in own or macro["class"] != "CORE" or item["x"] is None:
            continue
        if is_tie(macro):
            continue
        point = centre(item, macro, units)
        if point[1] < floor:
            outside += 1
            continue
        cells += 1
        distance, cluster = nearest(*point)
        if distance > limit + 1e-6:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, instance, cluster)
    if not clusters or not cells:
        report.failed(f"distance: {len(clusters)} clusters placed, {cells} standard cells to cover")
        return math.inf
    distance, instance, cluster = worst
    text = f"worst {distance:.1f} um at {instance}, from cluster {cluster}"
    if settings["region"] == "band":
        text += f"; {outside} cells of the port channel below {floor:.2f} um not judged"
    if beyond:
        report.failed(f"distance: {beyond} of {cells} standard cells have no whole cluster within {limit:g} um, {text}",
                      beyond)
    else:
        report.passed(f"distance: {cells} standard cells have a whole cluster within {limit:g} um, {text}")
    return distance


def tie_output(netlist, instance):
    macro = netlist.macros.get(netlist.master(instance))
    if macro is None:
        return None, None
    outputs = [pin for pin, direction in macro["pins"].items() if direction == "OUTPUT"]
    if len(outputs) != 1:
        return None, None
    return outputs[0], netlist.net(instance, outputs[0])


def beside(first, second, macros, sites):
    """Same row, and the gap between the two cells at most two sites."""
    if first is None or second is None or first["x"] is None or second["x"] is None or first["y"] != second["y"]:
        return False, math.inf
    macro = macros[first["master"]]
    site = sites.get(macro["site"], (0.48, 0))[0]
    left, right = sorted((first, second), key=lambda item: item["x"])
    width = macros[left["master"]]["width"] * 1000
    gap = (right["x"] - left["x"] - width) / 1000
    return gap <= 2 * site + 1e-6, gap


def check_clock_gates(report, rows, netlist, sites, settings, flops, behind, reset):
    groups = collections.defaultdict(lambda: {"clock_gate": [], "gate_enable": [], "gate_tie": []})
    for row in rows:
        if row["kind"] in ("clock_gate", "gate_enable", "gate_tie"):
            groups[row["cluster"]][row["kind"]].append(row)
    faults = []
    if flops and not groups:
        faults.append(f"{len(flops)} spare flops and no spare clock gate in the map")
    counts = collections.Counter(behind.values())
    registers = 0
    for group, members in sorted(groups.items()):
        if not re.fullmatch(r"g\d+", group) or len(members["clock_gate"]) != 1 or len(members["gate_enable"]) > 1:
            faults.append(f"group {group} has {len(members['clock_gate'])} clock gates and "
                          f"{len(members['gate_enable'])} enable registers")
            continue
        gate = members["clock_gate"][0]["name"]
        if members["clock_gate"][0]["master"] != settings["clock_gate"]:
            faults.append(f"{gate} is {members['clock_gate'][0]['master']}, not {settings['clock_gate']}")
        if gate not in netlist.components:
            continue

        # the gate opens on a tie low, either at GATE or at the D of a register that drives GATE
        enable = members["gate_enable"][0]["name"] if members["gate_enable"] else None
        held = (enable, "D") if enable else (gate, "GATE")
        if enable and enable in netlist.components:
            registers += 1
            driver, _, note = netlist.source(gate, "GATE")
            if driver != (enable, "Q"):
                faults.append(f"{gate} GATE traces to {name(driver) if driver else note}, not {enable} Q")
            faults.extend(scan_faults(netlist, enable, reset[0]))
            faults.extend(fault for fault in [on_clock_tree(netlist, enable)] if fault)
            faults.extend(chain_faults(netlist, enable, allowed=[(gate, "GATE")]))
        elif enable:
            continue

        low = high = None
        for row in members["gate_tie"]:
            pin, net = tie_output(netlist, row["name"])
            if pin == "L_LO" and net is not None and held in netlist.design["nets"][net]:
                low = row
            elif pin == "L_HI":
                high = row
                others = netlist.others(net, (row["name"], pin)) if net else []
                if others:
                    faults.append(f"{group}: tie-high {row['instance']} drives "
                                  f"{', '.join(name(end) for end in others[:3])}")
        if low is None:
            net = netlist.net(*held)
            drivers = netlist.drivers(net) if net else []
            faults.append(f"{group}: {held[0]} {held[1]} is on {net or 'no net'}, driven by "
                          f"{name(drivers[0]) if drivers else 'nothing'}, not a gate_tie tie-low of its group")
        if high is None:
            faults.append(f"{group}: no gate_tie tie-high")
        if low and high:
            ok, gap = beside(netlist.components.get(low["name"]), netlist.components.get(high["name"]),
                             netlist.macros, sites)
            if not ok:
                faults.append(f"{group}: tie-high {high['instance']} is not beside tie-low {low['instance']} "
                              f"(gap {gap:.2f} um or another row)")

        faults.extend(fault for fault in [from_scan_enable(netlist, gate), on_clock_tree(netlist, gate)] if fault)

        loads = netlist.loads(netlist.net(gate, "GCLK")) if netlist.net(gate, "GCLK") else []
        strangers = [end for end, _ in loads if end[0] not in flops]
        if strangers:
            faults.append(f"{gate} GCLK reaches {', '.join(name(end) for end in strangers[:3])}, "
                          f"which are no spare flops")
        if counts[gate] > settings["gate_flops"]:
            faults.append(f"{gate} clocks {counts[gate]} spare flops, more than {settings['gate_flops']}")
        if counts[gate] == 0:
            faults.append(f"{gate} clocks no spare flop")
    lonely = sorted(set(flops) - set(behind))
    if lonely:
        faults.append(f"{len(lonely)} spare flops behind no spare clock gate ({', '.join(lonely[:3])})")
    most = max(counts.values(), default=0)
    opened = (f"GATE from an enable register ({registers} of {len(groups)}) whose D is"
              if registers else "GATE")
    report.listed("clock gates", faults, f"{len(groups)} spare clock gates, {opened} on a tie-low with a tie-high "
                                         f"beside it, SCE from scan_en, CLK on the clock tree, up to {most} of at "
                                         f"most {settings['gate_flops']} spare flops each")


def check_revision(report, rows, netlist, sites):
    faults = []
    revision = {row["name"]: row for row in rows if row["kind"] == "revision"}
    value = []
    expected = set()
    for bit in range(4):
        prefix = f"u_jtag_tap.u_revision.g_bit[{bit}]"
        high, low = f"{prefix}.u_high", f"{prefix}.u_low"
        expected.update((high, low))
        found = True
        for instance, master in ((high, "sg13g2_tiehi"), (low, "sg13g2_tielo")):
            item = netlist.components.get(instance)
            if item is None or item["master"] != master or item["status"] != "FIXED":
                found_as = "missing" if item is None else f"{item['master']} {item['status']}"
                faults.append(f"bit {bit}: {instance} is {found_as}, not a FIXED {master}")
                found = False
            elif instance not in revision:
                faults.append(f"bit {bit}: {instance} is not a revision row of the map")
        if not found:
            continue
        used = []
        for instance, pin in ((high, "L_HI"), (low, "L_LO")):
            net = netlist.net(instance, pin)
            if net and netlist.others(net, (instance, pin)):
                used.append((instance, pin, net))
        if len(used) != 1:
            faults.append(f"bit {bit}: the version net is on {len(used)} of its two ties "
                          f"({', '.join(f'{i} {p} on {n}' for i, p, n in used) or 'none'})")
        else:
            value.append("1" if used[0][1] == "L_HI" else "0")
        ok, gap = beside(netlist.components[high], netlist.components[low], netlist.macros, sites)
        if not ok:
            faults.append(f"bit {bit}: {high} and {low} are not side by side (gap {gap:.2f} um or another row)")
    for instance in sorted(set(revision) - expected):
        faults.append(f"{instance} is a revision row of the map outside the four pairs")
    field = "".join(reversed(value)) if len(value) == 4 else "?"
    report.listed("revision", faults,
                  f"four tie pairs side by side, each version bit on exactly one tie, field {field}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top-level", action="store_true")
    args = parser.parse_args()

    report = Report()
    try:
        settings = spare_settings(args.settings)
        macros, sites = read_lef(args.lef)
        rows = read_map(args.map)
        design = read_def(args.def_file)
        unknown = sorted({item["master"] for item in design["components"].values()} - set(macros))
        unknown += sorted({row["master"] for row in rows} - set(macros) - set(unknown))
        if unknown:
            raise InputError(f"no LEF for {' '.join(unknown[:8])}")
    except (InputError, OSError) as error:
        report.failed(f"input: {error}")
        print(f"spares: FAIL {report.problems} problems")
        return 2

    netlist = Netlist(design, macros)
    flops = {row["name"] for row in rows if row["kind"] == "spare" and row["name"] in design["components"]
             and is_flop(macros[design["components"][row["name"]]["master"]])}

    # a check that stops on an error leaves the run failed, never passed
    try:
        check_placement(report, rows, design)
        clusters = check_mix(report, rows, design, settings)
        tied = check_inputs(report, rows, netlist, settings, flops)
        reset = functional_reset(netlist, {row["name"] for row in rows})
        behind = check_flops(report, rows, netlist, flops, tied, reset)
        check_outputs(report, rows, netlist, flops)
        worst = check_distance(report, rows, design, macros, settings)
        check_clock_gates(report, rows, netlist, sites, settings, flops, behind, reset)
        if args.top_level:
            check_revision(report, rows, netlist, sites)
        elif any(row["kind"] == "revision" for row in rows):
            report.failed("revision: revision rows in the map of a level without --top-level")
    except Exception as error:
        traceback.print_exc()
        report.failed(f"crash: {type(error).__name__} {error}")
        print(f"spares: FAIL {report.problems} problems")
        return 2

    if report.problems:
        print(f"spares: FAIL {report.problems} problems")
        return 1
    print(f"spares: PASS {len(clusters)} clusters, {len(rows)} cells, worst distance {worst:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
