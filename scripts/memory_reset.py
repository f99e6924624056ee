#!/usr/bin/env python3
"""Asynchronously cleared registers in the fan-in of the SRAM pins, from a flat Yosys JSON netlist"""

import argparse
import json
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")
MACRO_CLOCKS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}

# Yosys register cells, and those of them with an asynchronous clear, set or load
YOSYS_REGISTERS = re.compile(r"^\$_?(s?dff|dffe|sdff|sdffe|sdffce|adff|adffe|dffsr|dffsre|aldff|aldffe|dlatch|adlatch|dlatchsr|ff)")
YOSYS_ASYNC = re.compile(r"^\$_?(adff|adffe|dffsr|dffsre|aldff|aldffe|adlatch|dlatchsr|DFF_[NP][NP][01]|DFFE_[NP][NP][01]|DFFSR|DFFSRE|ALDFF|SR_)")
YOSYS_ASYNC_PORTS = ("ARST", "SET", "CLR", "AD", "ALOAD", "R", "S")

# Kit cells: flip-flops, latches and clock gates have a clock pin, and the
# asynchronous pins of the flip-flops are RESET_B and SET_B
KIT_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
KIT_ASYNC_PINS = ("RESET_B", "SET_B")
KIT_TIE = re.compile(r"^sg13g2_tie(hi|lo)")


def fail(message):
    print(f"FAIL memory reset: {message}")
    sys.exit(1)


def load(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top not in modules:
        fail(f"{path} has no module {top}")
    return modules[top]


def is_register(cell):
    kind = cell["type"]
    if kind.startswith("$"):
        return bool(YOSYS_REGISTERS.match(kind))
    return any(pin in cell["connections"] for pin in KIT_CLOCK_PINS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened Yosys JSON")
    parser.add_argument("--top", default="dds_line")
    parser.add_argument("--expect-macros", type=int, required=True,
                        help="number of SRAM instances that the design holds")
    parser.add_argument("--verbose", action="store_true", help="list every register in the fan-in")
    parser.add_argument("--enable-register", required=True,
                        help="pattern of the register that must reach every A_MEN pin")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    cells = module.get("cells", {})

    # Drivers of every bit, and the bits that tie cells hold constant
    driver = {}
    constant = set()
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)
                    if KIT_TIE.match(cell["type"]):
                        constant.add(bit)

    def live(bits):
        return [bit for bit in bits if isinstance(bit, int) and bit not in constant]

    def async_pins(cell):
        kind = cell["type"]
        if kind.startswith("$"):
            if not YOSYS_ASYNC.match(kind):
                return []
            return [port for port in YOSYS_ASYNC_PORTS if live(cell["connections"].get(port, []))]
        return [pin for pin in KIT_ASYNC_PINS if live(cell["connections"].get(pin, []))]

    macros = sorted(name for name, cell in cells.items() if MACRO.match(cell["type"]))
    if len(macros) != args.expect_macros:
        fail(f"found {len(macros)} SRAM instances, expected {args.expect_macros}")

    # Walk back through combinational cells to the registers
    def fan_in(start):
        seen = set()
        registers = {}
        stack = list(start)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in driver:
                continue
            name, _ = driver[bit]
            source = cells[name]
            if MACRO.match(source["type"]):
                continue
            if is_register(source):
                registers[name.removeprefix("$driver$")] = (source["type"], async_pins(source))
                continue
            for port, bits in source["connections"].items():
                if source["port_directions"].get(port) == "input":
                    stack += live(bits)
        return registers

    enable_register = re.compile(args.enable_register)
    offenders = 0
    for macro in macros:
        cell = cells[macro]
        start = []
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and port not in MACRO_CLOCKS:
                start += live(bits)
        registers = fan_in(start)
        if not registers:
            fail(f"no register found in the fan-in of {macro}")

        # The enable must also be forced off by the memory reset
        if "A_MEN" not in cell["connections"]:
            fail(f"{macro} has no A_MEN pin")
        enable_sources = fan_in(live(cell["connections"]["A_MEN"]))
        gated = any(enable_register.search(name) for name in enable_sources)

        cleared = sorted(name for name, (_, pins) in registers.items() if pins)
        status = "FAIL" if cleared or not gated else "PASS"
        print(f"{status} memory reset {macro}: {len(registers)} registers in the pins' fan-in, "
              f"{len(cleared)} cleared asynchronously, enable {'behind' if gated else 'not behind'} "
              f"{args.enable_register}")
        offenders += not gated
        for name in sorted(registers) if args.verbose else cleared:
            kind, pins = registers[name]
            print(f"  {name} ({kind}{', ' if pins else ''}{' '.join(pins)})")
        offenders += len(cleared)

    if offenders:
        fail(f"{offenders} faults in the SRAM pins' fan-in")
    print(f"PASS memory reset: {len(macros)} SRAMs, no asynchronously cleared register in their pins' fan-in, "
          f"every enable behind {args.enable_register}")


if __name__ == "__main__":
    main()
