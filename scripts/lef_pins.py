#!/usr/bin/env python3
# Pin and supply tables for the integration notes, from the hand-off LEF
import re
import sys
from collections import defaultdict

DEFAULT_LEF = "build/flow/handoff/dds_line.lef"
TOLERANCE = 0.001

# Interfaces in the order of the pin plan. The fabric chain's scan pins sit with the AHB pins,
# because chain 7 shifts on hclk.
INTERFACES = [
    ("request", r"req_(valid|ready|data\[\d+\])"),
    ("core clock, reset and test", r"clk|rst_n|test_mode|scan_en|scan_(in|out)\[[0-6]\]"),
    ("AHB-Lite slave", r"hclk|hresetn|scan_(in|out)\[7\]|h(sel|trans|write|size|addr|wdata|ready|readyout|resp|rdata)(\[\d+\])?"),
    ("DAC", r"dac_[iq][01]\[\d+\]"),
]


def fail(text):
    sys.exit(f"ERROR: lef_pins: {text}")


def statements(path):
    """LEF statements as (line number, words), split at semicolons and line ends."""
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.split("#", 1)[0]
        for part in line.split(";"):
            words = part.split()
            if words:
                yield number, words


def number(word, line):
    try:
        return float(word)
    except ValueError:
        fail(f"line {line}: '{word}' is not a number")


def parse(path):
    macro = None
    size = None
    pins = {}
    stream = iter(statements(path))

    for line, words in stream:
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if keyword == "UNITS":
            for line, words in stream:
                if words == ["END", "UNITS"]:
                    break
            continue
        if keyword == "END" and words[1:] == ["LIBRARY"]:
            break
        if keyword != "MACRO":
            fail(f"line {line}: unparsed statement '{' '.join(words)}' outside the macro")
        if macro is not None:
            fail(f"line {line}: second macro {words[1]}, the LEF must hold one block")
        macro = words[1]

        for line, words in stream:
            keyword = words[0]
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN":
                if [number(word, line) for word in words[1:3]] != [0.0, 0.0]:
                    fail(f"line {line}: ORIGIN {' '.join(words[1:])} is not at 0 0")
                continue
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"line {line}: unparsed SIZE '{' '.join(words)}'")
                size = (number(words[1], line), number(words[3], line))
                continue
            if keyword == "PIN":
                name = words[1]
                if name in pins:
                    fail(f"line {line}: pin {name} is defined twice")
                pins[name] = parse_pin(stream, name, line)
                continue
            if keyword == "OBS":
                for line, words in stream:
                    if words == ["END"]:
                        break
                continue
            if words == ["END", macro]:
                break
            fail(f"line {line}: unparsed statement '{' '.join(words)}' in macro {macro}")
        else:
            fail(f"macro {macro} has no END")

    if macro is None:
        fail(f"{path} holds no MACRO")
    if size is None:
        fail(f"macro {macro} has no SIZE")
    if not pins:
        fail(f"macro {macro} has no pins")
    return macro, size, pins


def parse_pin(stream, name, start):
    pin = {"direction": None, "use": "SIGNAL", "rects": [], "line": start}
    for line, words in stream:
        keyword = words[0]
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
            continue
        elif keyword == "PORT":
            layer = None
            for line, words in stream:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                    box = [number(word, line) for word in words[1:]]
                    pin["rects"].append((layer, min(box[0], box[2]), min(box[1], box[3]),
                                         max(box[0], box[2]), max(box[1], box[3])))
                elif words == ["END"]:
                    break
                else:
                    fail(f"line {line}: unparsed PORT statement '{' '.join(words)}' in pin {name}")
            else:
                fail(f"pin {name}: PORT has no END")
        elif words == ["END", name]:
            break
        else:
            fail(f"line {line}: unparsed statement '{' '.join(words)}' in pin {name}")
    else:
        fail(f"pin {name} (line {start}) has no END")
    if pin["direction"] is None:
        fail(f"pin {name} (line {start}) has no DIRECTION")
    if not pin["rects"]:
        fail(f"pin {name} (line {start}) has no PORT rectangle")
    return pin


def edge_of(name, rect, size):
    """The one die edge that a pin rectangle touches, and its centre along that edge."""
    layer, left, bottom, right, top = rect
    width, height = size
    touched = []
    if abs(left) < TOLERANCE:
        touched.append(("west", (bottom + top) / 2))
    if abs(right - width) < TOLERANCE:
        touched.append(("east", (bottom + top) / 2))
    if abs(bottom) < TOLERANCE:
        touched.append(("south", (left + right) / 2))
    if abs(top - height) < TOLERANCE:
        touched.append(("north", (left + right) / 2))
    if left < -TOLERANCE or bottom < -TOLERANCE or right > width + TOLERANCE or top > height + TOLERANCE:
        fail(f"pin {name}: {layer} rectangle {left} {bottom} {right} {top} lies outside the "
             f"{width} x {height} um outline")
    if len(touched) != 1:
        where = "no edge" if not touched else "a corner (" + ", ".join(edge for edge, _ in touched) + ")"
        fail(f"pin {name}: {layer} rectangle {left} {bottom} {right} {top} touches {where} of the "
             f"{width} x {height} um outline")
    return touched[0]


def interface_of(name):
    for interface, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return interface
    fail(f"pin {name} belongs to no interface of the pin plan")


def bit_ranges(bits):
    """Descending runs of bit numbers, as '11:0' or '7'."""
    bits = sorted(bits, reverse=True)
    runs = []
    high = low = bits[0]
    for bit in bits[1:]:
        if bit == low - 1:
            low = bit
            continue
        runs.append((high, low))
        high = low = bit
    runs.append((high, low))
    return ",".join(f"{a}:{b}" if a != b else f"{a}" for a, b in runs)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if high - low < TOLERANCE else f"{low:.2f} to {high:.2f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def signal_tables(pins, size):
    groups = defaultdict(lambda: {"bits": [], "positions": [], "layers": set(), "directions": set()})
    interfaces = defaultdict(lambda: {"count": 0, "positions": [], "layers": set(), "edges": set()})
    order = [interface for interface, _ in INTERFACES]

    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            fail(f"pin {name} has {len(pin['rects'])} rectangles, a signal pin should have one")
        rect = pin["rects"][0]
        edge, position = edge_of(name, rect, size)
        interface = interface_of(name)
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups[(order.index(interface), base, edge)]
        group["interface"] = interface
        group["base"] = base
        group["edge"] = edge
        if bit is not None:
            group["bits"].append(bit)
        group["positions"].append(position)
        group["layers"].add(rect[0])
        group["directions"].add(pin["direction"].lower())
        summary = interfaces[interface]
        summary["count"] += 1
        summary["positions"].append(position)
        summary["layers"].add(rect[0])
        summary["edges"].add(edge)

    by_interface = []
    for interface in order:
        if interface not in interfaces:
            fail(f"no pin of the {interface} interface in the LEF")
        summary = interfaces[interface]
        by_interface.append([interface, str(summary["count"]), ", ".join(sorted(summary["edges"])),
                             ", ".join(sorted(summary["layers"])), span(summary["positions"])])

    by_group = []
    for key in sorted(groups, key=lambda key: (key[0], -max(groups[key]["positions"]))):
        group = groups[key]
        label = f"``{group['base']}[{bit_ranges(group['bits'])}]``" if group["bits"] else f"``{group['base']}``"
        by_group.append([label, group["interface"], ", ".join(sorted(group["directions"])),
                         str(len(group["positions"])), group["edge"], ", ".join(sorted(group["layers"])),
                         span(group["positions"])])
    return by_interface, by_group


def supply_table(pins, size):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {rect[0] for rect in pin["rects"]}
        if len(layers) != 1:
            fail(f"supply pin {name} lies on several layers: {sorted(layers)}")
        widths = {round(right - left, 3) for _, left, _, right, _ in pin["rects"]}
        if len(widths) != 1:
            fail(f"supply pin {name} has straps of several widths: {sorted(widths)}")
        for _, left, bottom, right, top in pin["rects"]:
            if top - bottom <= right - left:
                fail(f"supply pin {name}: strap {left} {bottom} {right} {top} is not vertical")
        centres = sorted((left + right) / 2 for _, left, _, right, _ in pin["rects"])
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            fail(f"supply pin {name}: straps are not evenly spaced, pitches {sorted(pitches)}")
        common = (max(rect[2] for rect in pin["rects"]), min(rect[4] for rect in pin["rects"]))
        rows.append([name, pin["use"].lower(), layers.pop(), str(len(centres)), f"{widths.pop():.2f}",
                     f"{pitches.pop():.2f}" if pitches else "", f"{centres[0]:.2f} to {centres[-1]:.2f}",
                     f"{common[0]:.2f} to {common[1]:.2f}"])
    if {row[0] for row in rows} != {"VDD", "VSS"}:
        fail(f"supply pins are {[row[0] for row in rows]}, not VDD and VSS")
    return rows


def main():
    if len(sys.argv) > 3 or (len(sys.argv) > 1 and sys.argv[1].startswith("-")):
        sys.exit("usage: scripts/lef_pins.py [LEF] [OUTPUT]")
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_LEF
    macro, size, pins = parse(path)
    by_interface, by_group = signal_tables(pins, size)
    supplies = supply_table(pins, size)

    lines = [f".. Generated by scripts/lef_pins.py from the hand-off LEF ({macro}.lef); do not edit.", ""]
    lines.append(f"Outline of ``{macro}`` in the LEF: {size[0]:.2f} x {size[1]:.2f} um.")
    lines.append("")
    lines += table(["Interface", "Pins", "Edge", "Layer", "Position along the edge (um)"], by_interface)
    lines += table(["Pins", "Interface", "Direction", "Count", "Edge", "Layer", "Position along the edge (um)"],
                   by_group)
    lines += table(["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centre lines x (um)",
                    "Every strap spans y (um)"], supplies)
    text = "\n".join(lines).rstrip() + "\n"

    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"lef_pins: {macro} {size[0]:.2f} x {size[1]:.2f} um, {signals} signal pins in {len(by_group)} groups, "
          f"supplies {', '.join(row[0] for row in supplies)}", file=sys.stderr)


if __name__ == "__main__":
    main()
