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
    wanted = {"clk", "roi_valid"} | {f"{link}_{field}" for link in LINKS for field in ("valid", "ready", "data")}
    found = [child for child, names in children.items() if wanted <= names]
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
    return body, entries, widths, ports, scalar_codes, timescale, int(digits) * UNITS[unit], ".".join(prefix)


def word_of(text):
    if text is None or text.strip(b"01"):
        return None
    return int(text, 2)


def scan_ports(data, body, ports):
    # the clock's rising edges, and the port words offered at each, from the port lines alone
    names = ["clk", "roi_valid"] + [f"{link}_{field}" for link in LINKS for field in ("valid", "ready", "data")]
    for name in names:
        if name not in ports:
            fail(f"no port {name} in the VCD")
    by_code = {ports[name].encode(): name for name in names}
    codes = b"|".join(re.escape(code) for code in sorted(by_code, key=len, reverse=True))
    pattern = re.compile(rb"^(?:#(\d+)|([01xzXZ])(" + codes + rb")|b([01xzXZ]+) (" + codes + rb"))\r?$", re.M)

    now = {name: None for name in names}
    before = dict(now)
    edges = []
    headers = {}
    busy = []
    config_data = set()
    time = 0
    for match in pattern.finditer(data, body):
        stamp, bit, bit_code, vector, vector_code = match.groups()
        if stamp is not None:
            before = dict(now)
            time = int(stamp)
            continue
        name = by_code[bit_code or vector_code]
        value = bit if bit is not None else vector
        if name == "clk" and value == b"1" and before["clk"] == b"0":
            edges.append(time)
            cycle = len(edges) - 1
            active = before["roi_valid"] == b"1"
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
                if kind == HEADER_TYPE and (word & 0xFFF) not in headers:
                    headers[word & 0xFFF] = cycle
            if active:
                busy.append(cycle)
        now[name] = value
    return edges, sorted(headers.values()), busy


def choose_window(edges, offers, busy, interval, intervals):
    # A window starts at an event header whose interval before it and the intervals inside it all have the
    # trigger spacing, so the tail of the event before comes in as the tail of the last one goes out. Without
    # events it starts one interval after the last word on any port.
    length = interval * intervals
    if len(offers) >= 2:
        spacings = [b - a for a, b in zip(offers, offers[1:])]
        for k in range(1, len(offers) - intervals):
            if all(spacings[k - 1 + j] == interval for j in range(intervals + 1)):
                return "events", offers[k]
        fail(f"no {intervals + 2} event headers in a row at {interval} cycles: spacings {spacings}")
    quiet_from = busy[-1] + 1 if busy else 0
    start = quiet_from + interval
    if start + length >= len(edges):
        fail(f"the run ends {len(edges) - quiet_from} cycles after its last word, short of {interval + length}")
    return "quiet", start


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
    parser.add_argument("--interval", type=int, required=True, help="trigger interval in core cycles")
    parser.add_argument("--intervals", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.vcd, "rb") as stream:
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        body, entries, widths, ports, scalar_codes, timescale, unit, scope = read_header(data, args.bench, args.name)
        edges, offers, busy = scan_ports(data, body, ports)
        if len(edges) < 10:
            fail("the core clock hardly runs in the VCD")
        periods = sorted(b - a for a, b in zip(edges, edges[1:]))
        period_ns = periods[len(periods) // 2] * unit

        kind, start = choose_window(edges, offers, busy, args.interval, args.intervals)
        length = args.interval * args.intervals
        if start + length >= len(edges):
            fail("the VCD ends before the window")
        first_time, last_time = edges[start], edges[start + length]
        write_window(data, body, entries, widths, scalar_codes, timescale, first_time, last_time, args.out)

    inside = [cycle for cycle in offers if start <= cycle < start + length]
    spacing = [b - a for a, b in zip(inside, inside[1:] + [start + length])] if kind == "events" else []
    summary = {
        "scope": scope,
        "kind": kind,
        "period_ns": round(period_ns, 4),
        "start_cycle": start,
        "cycles": length,
        "start_ns": round(first_time * unit, 3),
        "end_ns": round(last_time * unit, 3),
        "window_ns": round((last_time - first_time) * unit, 3),
        "event_cycles": offers,
        "events_in_window": len(inside),
        "spacing_in_window": spacing,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"window: {kind}, cycles {start} to {start + length}, {summary['window_ns']} ns, "
          f"{len(inside)} events inside, spacing {spacing or 'none'}")


if __name__ == "__main__":
    main()
