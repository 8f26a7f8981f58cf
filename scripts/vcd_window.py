#!/usr/bin/env python3
import argparse
import json
import mmap
import re
import sys

IDLE_TYPE = 0
HEADER_TYPE = 1
CONFIG_TYPE = 4
LINKS = [f"strip{sector}_{side}" for sector in range(4) for side in "uv"]
PORTS = ["clk", "roi_valid", "roi_ready", "roi_data"] + [f"{link}_{field}" for link in LINKS
                                                         for field in ("valid", "ready", "data")]
TRAILER_TYPE = 0b10
SCALAR_VALUES = {b"0", b"1", b"x", b"z", b"X", b"Z"}
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_header(data, bench, name):
    end = data.find(b"$enddefinitions")
    if end < 0:
        fail("the VCD has no $enddefinitions")
    body = data.find(b"\n", end) + 1
    statements = [statement.split() for statement in data[:end].decode().split("$end")]

    # the design is the instance in the bench that has the strip links, the clock and the ROI port
    path = []
    children = {}
    timescale = None
    for words in statements:
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and len(path) == 2 and path[0] == bench:
            children.setdefault(path[1], set()).add(words[4])
        elif words[0] == "$timescale":
            timescale = "".join(words[1:])
    found = [child for child, names in children.items() if set(PORTS) <= names]
    if len(found) != 1:
        fail(f"{len(found)} instances in {bench} with the design's ports")
    prefix = [bench, found[0]]
    if timescale is None:
        fail("the VCD gives no timescale")

    # the design's scope becomes the root of the window, under the design's own name
    entries = [("scope", name)]
    path = []
    widths = {}
    ports = {}
    declarations = {}
    scalar_codes = set()
    inside = False
    for words in statements:
        if not words:
            continue
        if words[0] == "$var":
            code = words[3]
            if not inside:
                if words[2] == "1":
                    scalar_codes.add(code)
                continue
            if path == prefix:
                ports[words[4]] = code
                declarations[words[4]] = " ".join(words)
            if words[1] in ("parameter", "real", "realtime", "event"):
                continue
            high = low = None
            if len(words) > 5 and words[5].startswith("["):
                bounds = words[5][1:-1].split(":")
                high, low = int(bounds[0]), int(bounds[-1])
            widths[code] = int(words[2])
            entries.append(("var", (int(words[2]), code, words[4], high, low)))
        elif words[0] == "$scope":
            path.append(words[2])
            inside = path[: len(prefix)] == prefix
            if inside and len(path) > len(prefix):
                entries.append(("scope", words[2]))
        elif words[0] == "$upscope":
            if inside and len(path) > len(prefix):
                entries.append(("upscope", None))
            path.pop()
            inside = path[: len(prefix)] == prefix
    entries.append(("upscope", None))
    digits = "".join(c for c in timescale if c.isdigit())
    unit = timescale[len(digits):]
    if unit not in UNITS:
        fail(f"unknown timescale {timescale}")
    header = {"timescale": timescale, "prefix": prefix, "declarations": declarations}
    return body, entries, widths, ports, scalar_codes, header, int(digits) * UNITS[unit], ".".join(prefix)


def word_of(text):
    if text is None or text.strip(b"01"):
        return None
    return int(text, 2)


def scan_ports(data, body, ports, header, ports_path):
    # clock edges, headers offered on the links and trailers taken at the ROI port, from the port lines alone
    for name in PORTS:
        if name not in ports:
            fail(f"no port {name} in the VCD")
    by_code = {}
    for name in PORTS:
        by_code.setdefault(ports[name].encode(), []).append(name)
    codes = b"|".join(re.escape(code) for code in sorted(by_code, key=len, reverse=True))
    pattern = re.compile(rb"^(?:#(\d+)|([01xzXZ])(" + codes + rb")|b([01xzXZ]+) (" + codes + rb"))\r?$", re.M)

    copy = []
    if ports_path:
        copy.append(f"$timescale {header['timescale']} $end\n".encode())
        copy += [f"$scope module {scope} $end\n".encode() for scope in header["prefix"]]
        copy += [f"{header['declarations'][name]} $end\n".encode() for name in PORTS]
        copy += [b"$upscope $end\n"] * len(header["prefix"])
        copy.append(b"$enddefinitions $end\n")
    pending_stamp = None

    now = {name: None for name in PORTS}
    before = dict(now)
    edges = []
    headers = []
    trailers = []
    busy = []
    config_data = set()
    time = 0
    for match in pattern.finditer(data, body):
        stamp, bit, bit_code, vector, vector_code = match.groups()
        if stamp is not None:
            before = dict(now)
            time = int(stamp)
            pending_stamp = match.group(0)
            continue
        if ports_path:
            if pending_stamp is not None:
                copy.append(pending_stamp.rstrip(b"\r") + b"\n")
                pending_stamp = None
            copy.append(match.group(0).rstrip(b"\r") + b"\n")
        value = bit if bit is not None else vector
        names = by_code[bit_code or vector_code]
        if "clk" in names and value == b"1" and before["clk"] == b"0":
            edges.append(time)
            cycle = len(edges) - 1
            active = before["roi_valid"] == b"1"
            if active and before["roi_ready"] == b"1":
                word = word_of(before["roi_data"])
                if word is not None and word >> 46 == TRAILER_TYPE:
                    trailers.append(((word >> 34) & 0xFFF, cycle))
            for link in LINKS:
                if before[f"{link}_valid"] != b"1":
                    continue
                word = word_of(before[f"{link}_data"])
                if word is None:
                    continue
                taken = before[f"{link}_ready"] == b"1"
                # the word after a configuration word is its data, whatever its type bits say
                if link in config_data:
                    active = True
                    if taken:
                        config_data.discard(link)
                    continue
                kind = word >> 28
                if kind != IDLE_TYPE:
                    active = True
                if kind == CONFIG_TYPE and taken:
                    config_data.add(link)
                if kind == HEADER_TYPE:
                    headers.append((word & 0xFFF, cycle))
            if active:
                busy.append(cycle)
        for name in names:
            now[name] = value
    if ports_path:
        with open(ports_path, "wb") as out:
            out.writelines(copy)

    # an event starts with the first offer of its header and leaves with the next trailer of its number
    events = []
    for number, cycle in headers:
        if any(event["number"] == number and (event["trailer"] is None or event["trailer"] > cycle)
               for event in events):
            continue
        out = [taken for taken_number, taken in trailers if taken_number == number and taken > cycle]
        events.append({"number": number, "header": cycle, "trailer": min(out) if out else None})
    return edges, events, busy


def describe(event):
    left = f"left at cycle {event['trailer']}" if event["trailer"] is not None else "never left"
    return f"event {event['number']} (header at cycle {event['header']}, {left})"


def check_window(kind, start, length, cycles, events, busy, interval):
    # A steady window with events has a header every trigger interval from the train's first event to the first
    # header at or after its end, and that event and every earlier one have left before it starts. A quiet window
    # holds no word on any port and follows the last event out.
    end = start + length
    faults = []
    if start < 0 or end >= cycles:
        faults.append(f"the window, cycles {start} to {end}, is not inside the run's {cycles} cycles")
    if not events:
        return faults + ["no event went through the run"], None
    if kind == "quiet":
        first = events[0]
        inside = [cycle for cycle in busy if start <= cycle <= end]
        if inside:
            faults.append(f"{len(inside)} busy cycles in the quiet window, the first at cycle {inside[0]}")
        for event in events:
            if event["header"] >= start:
                faults.append(f"{describe(event)} does not come before the quiet window")
            elif event["trailer"] is None or event["trailer"] >= start:
                faults.append(f"{describe(event)} has not left before the quiet window at cycle {start}")
        return faults, first

    before = [k for k, event in enumerate(events) if event["header"] <= start]
    after = [k for k, event in enumerate(events) if event["header"] >= end]
    if not before:
        return faults + [f"no event header at or before the window's start at cycle {start}"], None
    if not after:
        return faults + [f"no event header at or after the window's end at cycle {end}"], None
    first_index = before[-1]
    while first_index > 0 and events[first_index]["header"] - events[first_index - 1]["header"] == interval:
        first_index -= 1
    first = events[first_index]
    train = events[before[-1]:after[0] + 1]
    spacings = [b["header"] - a["header"] for a, b in zip(train, train[1:])]
    if any(spacing != interval for spacing in spacings):
        faults.append(f"event headers at cycles {[event['header'] for event in train]}, spacings {spacings}, "
                      f"not every {interval} cycles through the window")
    for event in events[:first_index + 1]:
        if event["trailer"] is None or event["trailer"] >= start:
            which = "the first event of the train" if event is first else "an event before the train"
            faults.append(f"{which}, {describe(event)}, has not left by the window's start at cycle {start}")
    for event in events:
        if event["header"] < end and event["trailer"] is None:
            faults.append(f"{describe(event)}")
    return faults, first


def choose_window(kind, cycles, events, busy, interval, length):
    # earliest steady window, at an event header or an interval after the last word on any port
    if kind == "quiet":
        start = (busy[-1] + 1 if busy else 0) + interval
        faults, _ = check_window(kind, start, length, cycles, events, busy, interval)
        if faults:
            fail(f"no quiet window of {length} cycles: {faults[0]}")
        return start
    for event in events:
        faults, _ = check_window(kind, event["header"], length, cycles, events, busy, interval)
        if not faults:
            return event["header"]
    spacings = [b["header"] - a["header"] for a, b in zip(events, events[1:])]
    fail(f"no steady window of {length} cycles at {interval} cycles an event: "
         f"{', '.join(describe(event) for event in events) or 'no events'}; spacings {spacings}")


def find_time(data, body, time):
    # offset of the first timestamp at or after the given time
    match = re.compile(rb"^#(\d+)\r?$", re.M)
    low, high = body, len(data)
    while high - low > 1 << 16:
        middle = (low + high) // 2
        found = match.search(data, middle)
        if found is None or int(found.group(1)) >= time:
            high = middle
        else:
            low = middle
    for found in match.finditer(data, low):
        if int(found.group(1)) >= time:
            return found.start()
    return len(data)


def write_window(data, body, entries, widths, scalar_codes, timescale, first_time, last_time, out_path):
    start = find_time(data, body, first_time)
    stop = find_time(data, body, last_time)
    if start >= len(data) or stop <= start:
        fail("the VCD ends before the window")

    # values at the window's start: the last change of each signal before it
    current = {}
    step = 1 << 24
    head = body
    while head < start:
        tail = min(head + step, start)
        if tail < start:
            tail = data.rfind(b"\n", head, tail) + 1
        lines = data[head:tail].split(b"\n")
        current.update({line[1:].rstrip(b"\r"): line[:1] for line in lines if line[:1] in SCALAR_VALUES})
        current.update(line[1:].split()[::-1] for line in lines if line[:1] == b"b")
        head = tail

    # scalars keep their codes, and the bits of a vector get codes longer than any in the file
    longest = max(len(code) for code in widths)
    counter = 0

    def new_code():
        nonlocal counter
        number = counter
        counter += 1
        text = ""
        for _ in range(longest + 1):
            text += chr(33 + number % 94)
            number //= 94
        return text

    codes = {}
    for kind, item in entries:
        if kind == "var":
            width, code = item[0], item[1]
            if code not in codes:
                codes[code] = [code] if width == 1 else [new_code() for _ in range(width)]

    def bits(code, value):
        width = widths[code]
        value = value.decode().lower()
        if len(value) < width:
            value = ("0" if value[0] == "1" else value[0]) * (width - len(value)) + value
        return value[-width:]

    state = {}
    for code, width in widths.items():
        raw = current.get(code.encode())
        if width == 1:
            state[code] = raw.decode().lower() if raw is not None else "x"
        else:
            state[code] = bits(code, raw) if raw is not None else "x" * width

    with open(out_path, "wb") as out:
        text = [f"$timescale {timescale} $end"]
        for kind, item in entries:
            if kind == "scope":
                text.append(f"$scope module {item} $end")
            elif kind == "upscope":
                text.append("$upscope $end")
            else:
                width, code, name, high, low = item
                if width == 1:
                    suffix = "" if high is None else f" [{high}]"
                    text.append(f"$var wire 1 {code} {name}{suffix} $end")
                    continue
                direction = -1 if high >= low else 1
                for i, index in enumerate(range(high, low + direction, direction)):
                    text.append(f"$var wire 1 {codes[code][i]} {name} [{index}] $end")
        text += ["$enddefinitions $end", "#0", "$dumpvars"]
        for code, value in state.items():
            text += [f"{bit}{codes[code][i]}" for i, bit in enumerate(value)]
        text.append("$end")
        out.write(("\n".join(text) + "\n").encode())

        def stamp(match):
            return b"#%d\n" % (int(match.group(1)) - first_time)

        def vector_bits(match):
            code = match.group(2).decode()
            if code not in widths:
                return b""
            new = bits(code, match.group(1))
            changed = [f"{bit}{codes[code][i]}\n" for i, (bit, was) in enumerate(zip(new, state[code])) if bit != was]
            state[code] = new
            return "".join(changed).encode()

        dropped = [code for code in scalar_codes if code not in widths]
        lines_out = [
            (re.compile(rb"^#(\d+)\r?\n", re.M), stamp),
            (re.compile(rb"^b(\S+) (\S+)\r?\n", re.M), vector_bits),
            (re.compile(rb"^r\S+ \S+\r?\n", re.M), b""),
            (re.compile(rb"^\$\w+\s*\n", re.M), b""),
        ]
        if dropped:
            alternatives = b"|".join(re.escape(code.encode()) for code in sorted(dropped, key=len, reverse=True))
            lines_out.append((re.compile(rb"^[01xzXZ](?:" + alternatives + rb")\r?\n", re.M), b""))
        head = start
        while head < stop:
            tail = min(head + step, stop)
            if tail < stop:
                tail = data.rfind(b"\n", head, tail) + 1
            piece = data[head:tail]
            for pattern, replacement in lines_out:
                piece = pattern.sub(replacement, piece)
            out.write(piece)
            head = tail
        out.write(b"#%d\n" % (last_time - first_time))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--bench", required=True, help="top module of the bench")
    parser.add_argument("--name", required=True, help="name of the design's scope in the window")
    parser.add_argument("--kind", required=True, choices=("events", "quiet"), help="what the window must hold")
    parser.add_argument("--interval", type=int, required=True, help="trigger interval in core cycles")
    parser.add_argument("--intervals", type=int, required=True, help="window length in trigger intervals")
    parser.add_argument("--start", type=int, help="window start in core cycles, else the earliest steady one")
    parser.add_argument("--ports", help="copy of the bench's ports over the whole run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    length = args.interval * args.intervals
    with open(args.vcd, "rb") as stream:
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        body, entries, widths, ports, scalar_codes, header, unit, scope = read_header(data, args.bench, args.name)
        edges, events, busy = scan_ports(data, body, ports, header, args.ports)
        if len(edges) < 10:
            fail("the core clock hardly runs in the VCD")
        periods = sorted(b - a for a, b in zip(edges, edges[1:]))
        period_ns = periods[len(periods) // 2] * unit

        if args.start is None:
            start = choose_window(args.kind, len(edges), events, busy, args.interval, length)
        else:
            start = args.start
        faults, first = check_window(args.kind, start, length, len(edges), events, busy, args.interval)
        if faults:
            print("\n".join(f"FAIL {fault}" for fault in faults))
            fail(f"{args.kind} window at cycles {start} to {start + length} is not steady")
        first_time, last_time = edges[start], edges[start + length]
        write_window(data, body, entries, widths, scalar_codes, header["timescale"], first_time, last_time, args.out)

    inside = [event["header"] for event in events if start <= event["header"] < start + length]
    spacing = [b - a for a, b in zip(inside, inside[1:] + [start + length])] if args.kind == "events" else []
    in_flight = [event["number"] for event in events
                 if event["header"] < start and event["trailer"] is not None and start < event["trailer"]]
    summary = {
        "scope": scope,
        "kind": args.kind,
        "period_ns": round(period_ns, 4),
        "interval": args.interval,
        "start_cycle": start,
        "cycles": length,
        "start_ns": round(first_time * unit, 3),
        "end_ns": round(last_time * unit, 3),
        "window_ns": round((last_time - first_time) * unit, 3),
        "events": events,
        "event_cycles": [event["header"] for event in events],
        "first_event": first,
        "in_flight_at_start": in_flight,
        "events_in_window": len(inside),
        "header_cycles_in_window": inside,
        "spacing_in_window": spacing,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"window: {args.kind}, cycles {start} to {start + length}, {summary['window_ns']} ns, "
          f"{len(inside)} events inside at {inside or 'none'}, spacing {spacing or 'none'}, "
          f"first event out at cycle {first['trailer']}, in flight at the start {in_flight or 'none'}")


if __name__ == "__main__":
    main()
