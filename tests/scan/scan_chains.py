#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain tracing and cell models for scan simulation
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 16
FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


# ============================================================================
# Netlist
# ============================================================================

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    def __init__(self, path):
        self.cells = {}      # instance -> master
        self.pins = {}       # instance -> {pin: net}
        self.loads = {}      # net -> [(instance, pin)]
        self.aliases = {}    # right side of an assign -> left sides
        self.ports = set()
        self.parse(Path(path).read_text())

    def parse(self, text):
        stream = tokens(text)
        statement = []
        for kind, value in stream:
            if kind == "symbol" and value == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append((kind, value))
        if not self.cells:
            raise ValueError("netlist holds no cells")

    # A bit select stays one name, so "scan_in[3]" matches the port bit.
    @staticmethod
    def net_name(items, start):
        kind, value = items[start]
        if kind == "constant":
            return value, start + 1
        if (start + 3 < len(items) and items[start + 1][1] == "["
                and items[start + 2][0] == "number" and items[start + 3][1] == "]"):
            return f"{value}[{items[start + 2][1]}]", start + 4
        return value, start + 1

    def statement(self, items):
        if not items or items[0][1] in ("module", "wire"):
            return
        head = items[0][1]
        if head in ("input", "output", "inout"):
            self.declare_ports(items)
        elif head == "assign":
            left, position = self.net_name(items, 1)
            right, _ = self.net_name(items, position + 1)
            self.aliases.setdefault(right, []).append(left)
        elif len(items) >= 3 and items[2][1] == "(":
            self.instance(items)

    def declare_ports(self, items):
        width = None
        position = 1
        if items[position][1] == "[":
            high, low = int(items[position + 1][1]), int(items[position + 3][1])
            width = range(min(high, low), max(high, low) + 1)
            position += 5
        for kind, value in items[position:]:
            if kind in ("name", "escaped"):
                if width is None:
                    self.ports.add(value)
                else:
                    self.ports.update(f"{value}[{bit}]" for bit in width)

    def instance(self, items):
        master, name = items[0][1], items[1][1]
        pins = {}
        position = 3
        while position < len(items):
            if items[position][1] == "." and position + 2 < len(items):
                pin = items[position + 1][1]
                if items[position + 3][1] == ")":
                    position += 4
                    continue
                net, position = self.net_name(items, position + 3)
                pins[pin] = net
            position += 1
        self.cells[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))


# ============================================================================
# Chain tracing
# ============================================================================

class TraceError(Exception):
    pass


# Scan input or scan_out port that a net reaches through buffers and
# inverters. Exactly one stop is allowed, and inverters must pair up.
def next_stop(netlist, net, chain):
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            stops.append(("port", current, inversions))
        elif current.startswith("scan_out["):
            stops.append(("wrong port", current, inversions))
        for left in netlist.aliases.get(current, []):
            pending.append((left, inversions))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.cells[instance]
            if FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif pin == "A" and BUFFER.match(master) and "Y" in netlist.pins[instance]:
                pending.append((netlist.pins[instance]["Y"], inversions))
            elif pin == "A" and INVERTER.match(master) and "Y" in netlist.pins[instance]:
                pending.append((netlist.pins[instance]["Y"], inversions + 1))
    if not stops:
        raise TraceError(f"net {net} reaches no scan input and no scan_out port")
    if len(stops) > 1:
        names = ", ".join(stop[1] for stop in stops[:4])
        raise TraceError(f"net {net} reaches {len(stops)} scan inputs or ports: {names}")
    kind, name, inversions = stops[0]
    if kind == "wrong port":
        raise TraceError(f"chain ends at {name}")
    if inversions % 2:
        raise TraceError(f"net {net} reaches {name} through an unpaired inverter")
    return kind, name


def trace(netlist, chain):
    members = []
    visited = set()
    net = f"scan_in[{chain}]"
    if net not in netlist.ports:
        raise TraceError(f"no port {net}")
    while True:
        kind, name = next_stop(netlist, net, chain)
        if kind == "port":
            break
        if name in visited:
            raise TraceError(f"loop back to {name} after {len(members)} flops")
        visited.add(name)
        members.append(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            raise TraceError(f"QN of {name} is open")
    if not members:
        raise TraceError("scan_in reaches scan_out with no flop")
    return members


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    flops = [name for name, master in netlist.cells.items() if FLOP.match(master)]
    report = {"flops": len(flops), "chains": {}}
    failed = 0
    in_chains = 0
    for chain in range(CHAINS):
        try:
            members = trace(netlist, chain)
            report["chains"][chain] = {"length": len(members), "first": members[0], "last": members[-1]}
            in_chains += len(members)
            print(f"chain {chain:2d}: {len(members)} flops, {members[0]} to {members[-1]}")
        except TraceError as error:
            report["chains"][chain] = {"error": str(error)}
            failed += 1
            print(f"chain {chain:2d}: cannot be traced: {error}")
    report["in_chains"] = in_chains
    print(f"{len(flops)} scan flops, {in_chains} of them in chains")
    Path(arguments.out).write_text(json.dumps(report, indent=1) + "\n")
    if arguments.plusargs:
        lengths = [f"+chain_length_{chain}={entry['length']}\n"
                   for chain, entry in report["chains"].items() if "length" in entry]
        Path(arguments.plusargs).write_text("".join(lengths))
    if in_chains != len(flops):
        failed += 1
    return 1 if failed else 0


# ============================================================================
# Broken link
# ============================================================================

# The scan input of the middle flop of a chain is tied low in a copy of the
# netlist, which cuts the chain in two.
def command_cut(arguments):
    netlist = Netlist(arguments.netlist)
    members = trace(netlist, arguments.chain)
    victim = members[len(members) // 2]
    text = Path(arguments.netlist).read_text()
    name = victim if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else "\\" + victim + " "
    found = re.search(re.escape(netlist.cells[victim]) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"cut: instance {victim} not found in the netlist text")
    start = found.start()
    end = text.index(";", start)
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"cut: no SI connection on {victim}")
    Path(arguments.out).write_text(text[:start] + body + text[end:])
    print(f"cut: SI of {victim}, flop {len(members) // 2 + 1} of {len(members)} in chain {arguments.chain}, tied low")
    return 0


# ============================================================================
# Shifted state
# ============================================================================

# A state file names flops by their RTL register, one per line, with the
# value that the shift leaves in it. A bus takes one value for all its bits.
# The flops are found in the traced chains, and each comes out as its chain,
# its place counted from scan_in and its value. Synthesis maps a register to
# a flop that holds the register's value and drives its inverse on QN, so the
# value given is the flop's state.
def read_state(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"state: {path}:{number}: expected a register and a value")
        try:
            value = int(fields[1], 0)
        except ValueError:
            raise SystemExit(f"state: {path}:{number}: value {fields[1]} is not a number")
        entries.append((fields[0], value))
    if not entries:
        raise SystemExit(f"state: {path} names no flop")
    return entries


def command_state(arguments):
    netlist = Netlist(arguments.netlist)
    places = {}
    for chain in range(CHAINS):
        try:
            members = trace(netlist, chain)
        except TraceError as error:
            raise SystemExit(f"state: chain {chain} cannot be traced: {error}")
        for position, flop in enumerate(members):
            places[flop.split("$", 1)[0]] = (chain, position)

    lines = []
    for register, value in read_state(arguments.state):
        if register in places:
            bits = [places[register]]
        else:
            bits = []
            while f"{register}[{len(bits)}]" in places:
                bits.append(places[f"{register}[{len(bits)}]"])
            if not bits:
                raise SystemExit(f"state: no flop of {register} in the chains")
        if value < 0 or value >> len(bits):
            raise SystemExit(f"state: {value:#x} does not fit the {len(bits)} bits of {register}")
        for bit_index, (chain, position) in enumerate(bits):
            lines.append(f"{chain} {position} {(value >> bit_index) & 1}\n")
        print(f"state: {register:<28s} {value:#x} in {len(bits)} flop{'s' if len(bits) > 1 else ''}")

    Path(arguments.out).write_text("".join(lines))
    return 0


# ============================================================================
# Cell models
# ============================================================================

# The timing section holds only specify paths, timing checks and the gates
# that form their conditions, about twenty gates in each scan flop, which
# Verilator would carry through elaboration for nothing. It is dropped, and
# the delayed copies that the timing checks would drive follow their pins.
def drop_timing(body):
    start = body.find("// Timing")
    if start < 0:
        return body
    end = body.index("endspecify", start) + len("endspecify")
    pins = re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1).replace(",", " ").split()
    delayed = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", body[:start])]
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return body[:start].rstrip("\t") + assigns + body[end:].lstrip("\n")


# Verilator evaluates the kit's sequential UDPs as if they were transparent,
# so each UDP instance gets a name and binds to a module of the same name
# (tests/scan/asap7_udp.v). The kit ships RVT models only, and the LVT and
# SLVT cells are the same logic under another suffix.
def command_cells(arguments):
    netlist = Netlist(arguments.netlist)
    needed = {}
    for master in set(netlist.cells.values()):
        match = CELL.match(master)
        if match:
            needed.setdefault(f"{match.group(1)}_ASAP7_75t_R", set()).add(match.group(2))

    models = {}
    for path in sorted(Path(arguments.models).glob("*.v")):
        text = path.read_text()
        for match in re.finditer(r"(?ms)^module\s+(\w+)\b.*?^endmodule", text):
            models.setdefault(match.group(1), match.group(0))

    missing = sorted(name for name in needed if name not in models)
    if missing:
        raise SystemExit(f"cells: no model for {', '.join(missing)}")

    output = ["`timescale 1ns/10ps"]
    for name in sorted(needed):
        body = re.sub(r"(?m)^(\s+)(altos_\w+)\s*\(", r"\1\2 udp_\2 (", models[name])
        body = drop_timing(body)
        for suffix in sorted(needed[name]):
            output.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    Path(arguments.out).write_text("\n\n".join(output) + "\n")
    print(f"cells: {sum(len(suffixes) for suffixes in needed.values())} cell models written")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--plusargs")

    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("netlist")
    cut_parser.add_argument("--chain", type=int, required=True)
    cut_parser.add_argument("--out", required=True)

    state_parser = commands.add_parser("state")
    state_parser.add_argument("netlist")
    state_parser.add_argument("--state", required=True)
    state_parser.add_argument("--out", required=True)

    cells_parser = commands.add_parser("cells")
    cells_parser.add_argument("netlist")
    cells_parser.add_argument("--models", required=True)
    cells_parser.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"trace": command_trace, "cut": command_cut, "state": command_state,
               "cells": command_cells}[arguments.command]
    return handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
