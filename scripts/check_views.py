#!/usr/bin/env python3
# ============================================================================
# check_views.py  Contents of the hand-off views of one outline
# ============================================================================

import argparse
import mmap
import re
import sys
from pathlib import Path

DESIGN = "kannur_csb"
CORNERS = {"ss": 0.63, "ff": 0.77}
MODES = {"func": (941.0, 4000.0, 0), "shift": (10000.0, 10000.0, 1)}
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_USES = ("POWER", "GROUND")
CLOCKS = {"clk_core", "clk_reg"}
UNTIMED_INPUTS = {"scan_en"}

failures = 0


def verdict(rule, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    if not ok:
        failures += 1


def listed(names, count=5):
    names = sorted(names)
    return " ".join(names[:count]) + (" ..." if len(names) > count else "")


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def corners(box):
    return " ".join(f"{value:.3f}" for value in box)


def overlaps(first, second, margin=1e-4):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def config_value(name):
    text = Path(__file__).resolve().parent.parent.joinpath("flow", "config.mk").read_text()
    match = re.search(rf"^export {name}\s*\??=\s*(\S+)", text, re.M)
    if not match:
        raise SystemExit(f"check_views: {name} not found in flow/config.mk")
    return float(match.group(1))


# ============================================================================
# Readers
# ============================================================================

def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module {DESIGN}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {DESIGN}")
    ports = {}
    for kind, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", module.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    return ports


def read_lef(path):
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": [], "unread": []}
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        geometry = in_obs or (pin is not None and pin["use"] in SUPPLY_USES)
        if geometry and words[0] in ("POLYGON", "PATH", "VIA", "ITERATE"):
            lef["unread"].append(line.strip())
        elif words[0] == "MACRO":
            lef["macro"] = words[1]
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                if geometry:
                    lef["unread"].append(line.strip())
                continue
            if in_obs:
                lef["obstructions"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif pin is not None and words[0] in ("USE", "DIRECTION"):
            pin[words[0].lower()] = words[1]
    return lef


def read_liberty(path):
    library = {"name": None, "cell": None, "voltage": None, "pins": {}}
    pin = None
    for line in path.read_text().splitlines():
        if match := re.match(r"\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", line):
            library["name"] = match.group(1)
        elif match := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
            library["cell"] = match.group(1)
        elif match := re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line):
            library["voltage"] = float(match.group(1))
        elif match := re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
            pin = library["pins"].setdefault(match.group(1), set())
        elif (match := re.match(r"\s*timing_type\s*:\s*(\w+)", line)) and pin is not None:
            pin.add(match.group(1))
    return library


def read_spef(path):
    design, ports, nets = None, set(), set()
    names = {}
    section = None
    with path.open() as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                nets.add(names.get(words[1], words[1]).replace("\\", ""))
                section = None
            elif nets:
                continue
            elif words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports.add(words[0].replace("\\", ""))
    return design, ports, nets


# ============================================================================
# Checks
# ============================================================================

def check_gds(path):
    with path.open("rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == b"\x00\x06\x00\x02"
        ended = data[-4:] == b"\x00\x04\x04\x00"
        named = data.find(b"\x06\x06" + DESIGN.encode()) >= 0
    verdict("gds", header and ended and named,
            f"{path.stat().st_size} bytes, structure {DESIGN} "
            f"{'found' if named else 'missing'}, header {'and end ' if ended else 'without end '}"
            f"{'read' if header else 'unreadable'}")


def check_lef(path, ports, outline, keepout):
    lef = read_lef(path)
    bottom = config_value("STRIP_HEIGHT") if outline == "reduced" else 0.0
    width = config_value("BLOCK_WIDTH")
    height = config_value("BLOCK_HEIGHT") - bottom
    size_ok = lef["size"] is not None and all(abs(a - b) < 1e-3 for a, b in zip(lef["size"], (width, height)))
    verdict("lef_macro", lef["macro"] == DESIGN and size_ok,
            f"macro {lef['macro']}, size {lef['size']} against {width:.2f} x {height:.2f}")

    signal = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    missing, extra = set(ports) - signal, signal - set(ports)
    verdict("lef_pins", not missing and not extra,
            f"{len(signal)} signal pins" + (f", missing {listed(missing)}" if missing else "")
            + (f", not in the netlist {listed(extra)}" if extra else ""))

    off_edge = []
    for name in signal & set(ports):
        shapes = lef["pins"][name]["shapes"]
        on_edge = any(layer in ("M4", "M5") and (box[0] <= 1e-3 or box[1] <= 1e-3
                      or abs(box[2] - width) < 1e-3 or abs(box[3] - height) < 1e-3)
                      for layer, box in shapes)
        if not on_edge:
            off_edge.append(name)
    verdict("lef_pin_edges", not off_edge,
            "every signal pin on M4 or M5 at the outline" if not off_edge else f"{len(off_edge)} not: {listed(off_edge)}")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        straps = [box for layer, box in pin["shapes"] if layer == "M9"] if pin else []
        verdict(f"lef_{net.lower()}", pin is not None and pin["use"] == use and len(straps) > 0,
                f"{len(straps)} M9 straps, use {pin['use'] if pin else 'none'}")

    obstructed = {layer for layer, box in lef["obstructions"]}
    bare = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    verdict("lef_obstructions", not bare,
            f"obstructions on {' '.join(SIGNAL_LAYERS)}" if not bare else f"none on {' '.join(bare)}")

    verdict("lef_geometry", not lef["unread"],
            "every obstruction and supply pin shape is a rectangle" if not lef["unread"]
            else f"{counted(len(lef['unread']), 'statement')} other than a rectangle, first {lef['unread'][0]}")

    # The keep-out is given in the frame, and the reduced outline's abstract
    # has its origin at the die's corner, the strip above the frame's
    if keepout is None:
        verdict("lef_keepout", False, "no keep-out given, so the obstructions cannot be judged")
    else:
        box = (keepout[0], keepout[1] - bottom, keepout[2], keepout[3] - bottom)
        inside = box[0] >= -1e-3 and box[1] >= -1e-3 and box[2] <= width + 1e-3 and box[3] <= height + 1e-3
        intruders = [(layer, shape) for layer, shape in lef["obstructions"] if overlaps(shape, box)]
        if not inside or box[0] >= box[2] or box[1] >= box[3]:
            verdict("lef_keepout", False, f"keep-out {corners(box)} does not lie in the {width:.2f} x {height:.2f} outline")
        elif intruders:
            layers = dict.fromkeys(layer for layer, shape in intruders)
            verdict("lef_keepout", False, f"{counted(len(intruders), 'obstruction')} inside the keep-out "
                    f"{corners(box)}, on {' '.join(layers)}")
        else:
            verdict("lef_keepout", True, f"no obstruction inside the keep-out {corners(box)}, "
                    f"{len(lef['obstructions'])} outside it")

    supply = [(name, layer, box) for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES
              for layer, box in pin["shapes"]]
    covered = [(name, layer, box) for name, layer, box in supply
               if any(layer == other and overlaps(box, shape) for other, shape in lef["obstructions"])]
    if not supply:
        verdict("lef_supply_pins", False, "no supply pin shape")
    elif covered:
        name, layer, box = covered[0]
        verdict("lef_supply_pins", False, f"{len(covered)} of {len(supply)} supply pin shapes under an obstruction "
                f"on their layer, first {name} on {layer} at {corners(box)}")
    else:
        verdict("lef_supply_pins", True, f"{len(supply)} supply pin shapes, none under an obstruction")


def check_liberty(path, corner, ports):
    library = read_liberty(path)
    voltage = CORNERS[corner]
    verdict(f"lib_{corner}_library",
            library["name"] == f"{DESIGN}_{corner}" and library["cell"] == DESIGN and library["voltage"] == voltage,
            f"library {library['name']}, cell {library['cell']}, {library['voltage']} V against {voltage} V")

    pins = library["pins"]
    missing = set(ports) - set(pins)
    verdict(f"lib_{corner}_pins", not missing,
            f"{len(set(ports) & set(pins))} of {len(ports)} ports" + (f", missing {listed(missing)}" if missing else ""))

    untimed = []
    for name, kind in ports.items():
        types = pins.get(name, set())
        base = name.split("[")[0]
        if base in CLOCKS:
            ok = "max_clock_tree_path" in types
        elif base in UNTIMED_INPUTS:
            ok = True
        elif kind == "output":
            ok = "rising_edge" in types
        else:
            ok = "setup_rising" in types
        if not ok:
            untimed.append(name)
    verdict(f"lib_{corner}_arcs", not untimed,
            "every port but scan_en has its arc" if not untimed else f"{len(untimed)} without: {listed(untimed)}")


def check_spef(path, corner, ports):
    design, named, nets = read_spef(path)
    missing = set(ports) - named
    unwired = set(ports) - nets
    verdict(f"spef_{corner}", design == DESIGN and nets and not missing and not unwired,
            f"design {design}, {len(nets)} nets, {len(set(ports) & named)} of {len(ports)} ports"
            + (f", not listed {listed(missing)}" if missing else "")
            + (f", without a net {listed(unwired)}" if unwired else ""))


def check_sdc(path, mode, ports):
    text = path.read_text()
    core, reg, scan_en = MODES[mode]
    periods = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text))
    clocks_ok = (abs(float(periods.get("clk_core", -1)) - core) < 0.01
                 and abs(float(periods.get("clk_reg", -1)) - reg) < 0.01)
    verdict(f"sdc_{mode}_clocks", clocks_ok, f"periods {periods} against clk_core {core:g}, clk_reg {reg:g}")

    case = re.search(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", text)
    verdict(f"sdc_{mode}_case", case is not None and int(case.group(1)) == scan_en,
            f"scan_en held at {case.group(1) if case else 'nothing'} against {scan_en}")

    bound = set()
    for command in text.replace("\\\n", " ").splitlines():
        if re.match(r"set_(input_delay|output_delay|max_delay) ", command):
            bound |= set(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
    loose = {name for name in ports if name.split("[")[0] not in CLOCKS | UNTIMED_INPUTS and name not in bound}
    outside = re.findall(r"^\s*(source|at_mean_arrival|mean_clock_arrival)\b", text, re.M)
    verdict(f"sdc_{mode}_ports", not loose and not outside,
            ("every data port bounded" if not loose else f"{len(loose)} unbounded: {listed(loose)}")
            + (f", calls {' '.join(sorted(set(outside)))}" if outside else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    files = {
        "gds": f"{DESIGN}.gds", "lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v",
        **{f"lib_{corner}": f"{DESIGN}_{corner}.lib" for corner in CORNERS},
        **{f"spef_{corner}": f"{DESIGN}_{corner}.spef" for corner in CORNERS},
        **{f"sdc_{mode}": f"{DESIGN}.{mode}.sdc" for mode in MODES},
    }

    parser = argparse.ArgumentParser(description="Check the hand-off views of one outline")
    parser.add_argument("views", type=Path)
    parser.add_argument("--outline", choices=("full", "reduced"), default="full")
    parser.add_argument("--keepout", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out in the frame's microns, as flow/outline.tcl defines it")
    parser.add_argument("--only", nargs="+", choices=sorted(set(files) - {"netlist"}),
                        help="check these views and the netlist alone")
    args = parser.parse_args()
    if args.only:
        files = {view: name for view, name in files.items() if view == "netlist" or view in args.only}

    present = {}
    for view, name in files.items():
        path = args.views / name
        present[view] = path.is_file() and path.stat().st_size > 0
        if not present[view]:
            verdict(f"{view}_file", False, f"{path} is missing or empty")

    ports = {}
    if present["netlist"]:
        try:
            ports = netlist_ports(args.views / files["netlist"])
        except ValueError as error:
            verdict("netlist", False, str(error))
        else:
            verdict("netlist", len(ports) > 0, f"module {DESIGN}, {len(ports)} port bits")
    if not ports:
        verdict("ports", False, "no port list, so the other views cannot be compared")
    else:
        checks = [("gds", check_gds, ()), ("lef", check_lef, (ports, args.outline, args.keepout))]
        checks += [(f"lib_{corner}", check_liberty, (corner, ports)) for corner in CORNERS]
        checks += [(f"spef_{corner}", check_spef, (corner, ports)) for corner in CORNERS]
        checks += [(f"sdc_{mode}", check_sdc, (mode, ports)) for mode in MODES]
        for view, check, extra in checks:
            if present.get(view):
                check(args.views / files[view], *extra)

    scope = f", {' '.join(args.only)} and the netlist alone" if args.only else ""
    print(f"VIEWS {'FAIL' if failures else 'PASS'}  {failures} checks failed in {args.views}{scope}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
