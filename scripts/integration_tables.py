#!/usr/bin/env python3
# ============================================================================
# integration_tables.py  Datasheet figures from one outline's hand-off views
# ============================================================================
#
# Reads the abstract, the two timing models, the func and shift constraints
# and the file sizes of a views folder (make views) and prints the figures of
# the Kannur-CSB Integration Datasheet, sections 3, 4, 5, 7 and 10, as text.
# It opens every file for reading only.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DESIGN = "kannur_csb"
LOAD_FF = 5.0
VIEW_FILES = [
    "kannur_csb.gds", "kannur_csb.lef", "kannur_csb_ss.lib",
    "kannur_csb_ff.lib", "kannur_csb.v", "kannur_csb_ss.spef",
    "kannur_csb_ff.spef", "kannur_csb.func.sdc", "kannur_csb.shift.sdc",
]
NAMED_PINS = ["clk_reg", "rst_reg_n", "clk_core", "rst_core_n", "scan_en"]

# Model rows of section 5
INPUT_GROUPS = [
    ("in_*", ["in_valid", "in_client", "in_data", "in_mask"], None),
    ("gmp_*", ["gmp_valid", "gmp_client", "gmp_count"], None),
    ("reg_* inputs", ["reg_req", "reg_we", "reg_addr", "reg_wdata"], None),
    ("scan_in[14:0]", ["scan_in"], range(0, 15)),
]
OUTPUT_GROUPS = [
    ("out_*", ["out_valid", "out_client", "out_data", "out_mask"], None),
    ("tx_*", ["tx_valid", "tx_client", "tx_phase"], None),
    ("reg_* outputs", ["reg_ack", "reg_rdata"], None),
    ("scan_out[14:0]", ["scan_out"], range(0, 15)),
]


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def in_group(name, bases, bits):
    base, bit = split_bit(name)
    if base not in bases:
        return False
    return bits is None or bit in bits


# Abstract

def read_lef(path):
    pins, order, size = {}, [], None
    current, layer = None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = []
            order.append(current)
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "LAYER" and current:
            layer = words[1]
        elif words[0] == "RECT" and current:
            box = tuple(float(value) for value in words[1:5])
            pins[current].append((layer, box))
    return size, pins, order


def pin_edge(box, size):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "West"
    if x1 == size[0]:
        return "East"
    if y1 == size[1]:
        return "North"
    if y0 == 0:
        return "South"
    return "inside"


def pin_table(size, pins, order):
    edges = defaultdict(list)
    shapes = set()
    for name in order:
        if name in ("VDD", "VSS"):
            continue
        layer, box = pins[name][0]
        x0, y0, x1, y1 = box
        edge = pin_edge(box, size)
        across = y1 - y0 if edge in ("West", "East") else x1 - x0
        depth = x1 - x0 if edge in ("West", "East") else y1 - y0
        shapes.add((round(across, 3), round(depth, 3)))
        centre = (y0 + y1) / 2 if edge in ("West", "East") else (x0 + x1) / 2
        edges[edge].append((centre, name, layer))
    print("Signal pin shapes (width, depth in um):", sorted(shapes))
    print()
    print(f"{'Edge':6} {'Layer':6} {'Pins':>5}  {'Span (um)':28} {'Mean pitch':11} Order")
    for edge in ("West", "East", "North", "South"):
        entries = edges[edge]
        descending = edge in ("West", "East")
        entries.sort(key=lambda entry: -entry[0] if descending else entry[0])
        layers = sorted({entry[2] for entry in entries})
        first, last = entries[0][0], entries[-1][0]
        pitch = abs(last - first) / (len(entries) - 1)
        axis = "y" if descending else "x"
        link = "down to" if descending else "to"
        bases = []
        for _, name, _ in entries:
            base = split_bit(name)[0]
            if base not in bases:
                bases.append(base)
        span = f"{axis} = {first:.3f} {link} {last:.3f}"
        print(f"{edge:6} {','.join(layers):6} {len(entries):5}  {span:28} "
              f"{pitch:.3f} um   {', '.join(bases)}")
    print()
    print("Clock, reset and scan enable pins (centre x on the north edge, um)")
    for name in NAMED_PINS:
        layer, (x0, y0, x1, y1) = pins[name][0]
        print(f"  {name:12} {(x0 + x1) / 2:.3f} ({pin_edge((x0, y0, x1, y1), size)}, {layer})")


def strap_table(pins):
    print()
    print("M9 supply straps")
    for net in ("VSS", "VDD"):
        boxes = sorted(box for layer, box in pins[net] if layer == "M9")
        lefts = [box[0] for box in boxes]
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        steps = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        extents = defaultdict(list)
        for index, box in enumerate(boxes):
            extents[(box[1], box[3])].append(index)
        print(f"  {net}: {len(boxes)} straps, widths {widths}, left edges "
              f"{lefts[0]:.2f} + {steps} k, k = 0 to {len(boxes) - 1}")
        for (bottom, top), ks in sorted(extents.items(), key=lambda item: item[1][0]):
            print(f"    y {bottom:.3f} to {top:.3f} for k = {ks[0]} to {ks[-1]}"
                  f" (left edges {lefts[ks[0]]:.2f} to {lefts[ks[-1]]:.2f})")


# Timing models

# The tables of a timing arc, whatever their template: a model may use more
# than one (the reduced outline's two scan outputs have a second one).
TABLE_KINDS = r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\)"


def read_liberty(path):
    pins = {}
    current, arc, table = None, None, None
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            current = pins.setdefault(match.group(1), {"arcs": []})
            continue
        if current is None:
            continue
        if text.startswith("direction"):
            current["direction"] = text.split(":")[1].strip(" ;")
        elif text.startswith("timing()"):
            arc = {"tables": {}}
            table = None
            current["arcs"].append(arc)
        elif arc is not None and text.startswith("related_pin"):
            arc["related"] = text.split(":")[1].strip(' ";')
        elif arc is not None and text.startswith("timing_type"):
            arc["type"] = text.split(":")[1].strip(" ;")
        elif arc is not None and re.match(TABLE_KINDS, text):
            table = text.split("(")[0]
            arc["tables"][table] = {}
        elif arc is not None and text.startswith(("index_1", "values")):
            if table is None:
                sys.exit(f"integration_tables: {path}: {text[:40]} outside a table of a timing arc")
            key = text.split("(")[0]
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", text.split("(", 1)[1])]
            arc["tables"][table][key] = numbers
    return pins


def at_load(table, load):
    values = table["values"]
    index = table.get("index_1")
    if index is None:
        return values[0]
    for low, high, v_low, v_high in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return v_low + (v_high - v_low) * (load - low) / (high - low)
    # Outside the table, the line through its two nearest points, as a
    # timer reads such a table; the arcs so read are counted and printed.
    EXTRAPOLATED.append(load)
    low, high, v_low, v_high = (index[0], index[1], values[0], values[1]) if load < index[0] \
        else (index[-2], index[-1], values[-2], values[-1])
    return v_low + (v_high - v_low) * (load - low) / (high - low)


EXTRAPOLATED = []


def model_figures(models):
    print()
    print("Clock insertion from the clock-pin arcs, rising edge (ps)")
    for clock in ("clk_core", "clk_reg"):
        cells = []
        for corner, pins in models.items():
            arcs = {arc["type"]: arc for arc in pins[clock]["arcs"]}
            low = arcs["min_clock_tree_path"]["tables"]["cell_rise"]["values"][0]
            high = arcs["max_clock_tree_path"]["tables"]["cell_rise"]["values"][0]
            cells.append(f"{corner} {low:.1f} to {high:.1f}")
        print(f"  {clock:10} " + ", ".join(cells))
    print()
    print(f"Worst setup and hold by interface, clock to output at {LOAD_FF:g} fF (ps)")
    for label, bases, bits in INPUT_GROUPS:
        cells = []
        for corner, pins in models.items():
            worst = {}
            for name, pin in pins.items():
                if not in_group(name, bases, bits):
                    continue
                for arc in pin["arcs"]:
                    kind = arc["type"].split("_")[0]
                    value = max(table["values"][0] for table in arc["tables"].values())
                    worst[kind] = max(worst.get(kind, value), value)
            cells.append(f"{corner} {worst['setup']:.1f}, {worst['hold']:.1f}")
        print(f"  {label:16} setup and hold      " + " | ".join(cells))
    for label, bases, bits in OUTPUT_GROUPS:
        cells = []
        for corner, pins in models.items():
            delays = []
            for name, pin in pins.items():
                if not in_group(name, bases, bits):
                    continue
                for arc in pin["arcs"]:
                    if arc["type"] != "rising_edge":
                        continue
                    delays += [at_load(arc["tables"][edge], LOAD_FF)
                               for edge in ("cell_rise", "cell_fall")]
            cells.append(f"{corner} {min(delays):.1f} to {max(delays):.1f}")
        print(f"  {label:16} clock to output     " + " | ".join(cells))
    if EXTRAPOLATED:
        print(f"  ({len(EXTRAPOLATED)} clock-to-output tables read beyond their loads"
              f" by the line through their two nearest points)")


# Constraints

def budget_figures(folder):
    print()
    print("Port budgets (max delays of the mode constraints, ps)")
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max)"
                         r".*\[get_ports \{([^}]+)\}\]")
    for mode in ("func", "shift"):
        groups = defaultdict(set)
        for line in (folder / f"{DESIGN}.{mode}.sdc").read_text().splitlines():
            match = pattern.match(line)
            if not match:
                continue
            kind, value, clock, bound, port = match.groups()
            base, bit = split_bit(port)
            if base in ("scan_in", "scan_out"):
                base = f"{base}[15]" if bit == 15 else f"{base}[14:0]"
            groups[(base, kind, clock)].add(f"{bound} {float(value):g}")
        print(f"  mode {mode}")
        for (base, kind, clock), bounds in sorted(groups.items()):
            print(f"    {base:16} {kind:6} {clock:9} {', '.join(sorted(bounds))}")


def main():
    parser = argparse.ArgumentParser(description="Datasheet figures from a views folder")
    parser.add_argument("views", type=Path, help="views folder, e.g. build/views/full")
    folder = parser.parse_args().views
    missing = [name for name in VIEW_FILES if not (folder / name).is_file()]
    if missing:
        sys.exit(f"integration_tables: missing in {folder}: {' '.join(missing)}")
    size, pins, order = read_lef(folder / f"{DESIGN}.lef")
    print(f"Abstract size {size[0]} x {size[1]} um, {len(order) - 2} signal pins")
    print()
    pin_table(size, pins, order)
    strap_table(pins)
    models = {corner.upper(): read_liberty(folder / f"{DESIGN}_{corner}.lib")
              for corner in ("ss", "ff")}
    model_figures(models)
    budget_figures(folder)
    print()
    print("View sizes (bytes)")
    for name in VIEW_FILES:
        print(f"  {name:22} {(folder / name).stat().st_size:>13,}")


if __name__ == "__main__":
    main()
