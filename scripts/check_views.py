#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# Hand-off views against the final database
# ----------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SESSION = os.path.join(ROOT, "scripts", "check_views.tcl")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
METALS = ["M%d" % level for level in range(1, 10)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2"]

# Liberty figures may differ from the database's by rounding alone
TOLERANCE_PS = 0.5

# An obstruction may leave this much clear around each pin
CLEARANCE_UM = 0.2

# Ports whose Liberty timing is held to the database, by mode
PORTS = {
    "func": [
        ("input", "in0_cell_valid", "clk_n"),
        ("input", "in2_cell_data[64]", "clk_s"),
        ("input", "out1_credit[1]", "clk_n"),
        ("input", "apb_pwdata[7]", "clk_apb"),
        ("output", "out0_cell_valid", "clk_n"),
        ("output", "out2_cell_data[100]", "clk_s"),
        ("output", "in1_credit[2]", "clk_n"),
        ("output", "apb_prdata[3]", "clk_apb"),
        ("clock", "clk_n", ""),
        ("clock", "clk_s", ""),
        ("clock", "clk_apb", ""),
    ],
    "shift": [
        ("input", "scan_in[0]", "scan_clk"),
        ("input", "in3_cell_valid", "scan_clk"),
        ("input", "apb_psel", "scan_clk"),
        ("output", "scan_out[0]", "scan_clk"),
        ("output", "out1_cell_valid", "scan_clk"),
        ("output", "apb_prdata[0]", "scan_clk"),
        ("clock", "scan_clk", ""),
    ],
}


# Ports without timing arcs: the inputs that the register file ignores
# (interface datasheet, section 2.4), the other mode's clocks, and in
# shift the resets, which scan_mode holds off
UNREAD = {"apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"}
UNTIMED = {
    "func": UNREAD | {"scan_clk"},
    "shift": UNREAD | {"clk_n", "clk_s", "clk_apb", "rst_north_n", "rst_south_n", "rst_apb_n"},
}


def view_files(views):
    names = ["rxb.gds", "rxb.lef", "rxb.v", "rxb.spef", "rxb_func.sdc", "rxb_shift.sdc"]
    names += ["rxb_%s_%s.lib" % (mode, corner) for mode in MODES for corner in CORNERS]
    return names


# ======================================================================
# Report
# ======================================================================

class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print("%-5s %-34s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]


def listing(names, limit=6):
    names = sorted(names)
    text = " ".join(names[:limit])
    if len(names) > limit:
        text += " and %d more" % (len(names) - limit)
    return text


# ======================================================================
# Database figures
# ======================================================================

def stamp(*paths):
    digest = hashlib.sha256()
    for path in paths:
        if os.path.isfile(path):
            info = os.stat(path)
            digest.update(("%s %d %d\n" % (os.path.abspath(path), info.st_size, info.st_mtime_ns)).encode())
        else:
            digest.update(("%s missing\n" % path).encode())
    return digest.hexdigest()


def run_session(environment, out, log):
    """Run check_views.tcl once; the figures file it writes, or None."""
    env = dict(os.environ)
    env.update(environment)
    env["CHECK_OUT"] = out
    with open(log, "w") as handle:
        status = subprocess.call(OPENROAD + [SESSION],
                                 env=env, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(out):
        return None
    return out


def cached(work, name, key, make):
    """Figures file NAME in WORK, made again when KEY differs."""
    path = os.path.join(work, name)
    key_path = path + ".key"
    if os.path.isfile(path) and os.path.isfile(key_path) and open(key_path).read() == key:
        return path
    for old in (path, key_path):
        if os.path.exists(old):
            os.remove(old)
    made = make(path)
    if made:
        with open(key_path, "w") as handle:
            handle.write(key)
    return made


def read_figures(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[-1] != ["end"]:
        return None
    return lines[:-1]


def layout_figures(work, odb):
    key = stamp(odb, SESSION)
    path = cached(work, "layout.txt", key, lambda out: run_session(
        {"CHECK_STEP": "layout", "CHECK_ODB": odb}, out, os.path.join(work, "layout.log")))
    return read_figures(path) if path else None


def view_sdc(work, mode):
    """The mode's sign-off SDC without its driving cells, as the views read it."""
    source = os.path.join(ROOT, "constraints", "rxb_%s.sdc" % mode)
    path = os.path.join(work, "rxb_%s_views.sdc" % mode)
    with open(source) as handle:
        text = "".join(line for line in handle if not line.startswith("set_driving_cell"))
    if not os.path.isfile(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)
    return path


def timing_figures(work, odb, spef, mode, corner, ports):
    sdc = view_sdc(work, mode)
    words = " ".join("%s {%s} {%s}" % port for port in ports)
    key = stamp(odb, spef, sdc, SESSION) + words
    name = "timing_%s_%s.txt" % (mode, corner)
    path = cached(work, name, key, lambda out: run_session(
        {"CHECK_STEP": "timing", "CHECK_ODB": odb, "CHECK_SPEF": spef, "CHECK_SDC": sdc,
         "CHECK_CORNER": corner, "CHECK_PORTS": words},
        out, os.path.join(work, "timing_%s_%s.log" % (mode, corner))))
    return read_figures(path) if path else None


class Layout:
    def __init__(self, lines):
        self.dbu = 1000
        self.die = None
        self.pins = {}
        self.straps = []
        self.wire_layers = set()
        self.cell_layers = set()
        for words in lines:
            if words[0] == "dbu":
                self.dbu = int(words[1])
            elif words[0] == "die":
                self.die = self.box(words[1:5])
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                entry = self.pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                entry["shapes"].append((layer, self.box(words[5:9])))
            elif words[0] == "strap":
                self.straps.append((words[1], words[2], self.box(words[3:7])))
            elif words[0] == "wires":
                self.wire_layers.add(words[1])
            elif words[0] == "cells":
                self.cell_layers.add(words[1])

    def box(self, words):
        return tuple(round(int(word) / self.dbu, 4) for word in words)

    def used_layers(self):
        """Metal that the block draws on, pins included."""
        used = self.wire_layers | self.cell_layers
        used |= {layer for _, layer, _ in self.straps}
        used |= {layer for pin in self.pins.values() for layer, _ in pin["shapes"]}
        return used & set(METALS)


# ======================================================================
# LEF
# ======================================================================

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                entry = macro["pins"].setdefault(pin, {"direction": None, "use": None, "shapes": []})
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "DIRECTION" and pin:
                entry["direction"] = words[1]
            elif words[0] == "USE" and pin:
                entry["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(word), 4) for word in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin:
                    entry["shapes"].append((layer, rect))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macro


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(y1 - height) < 1e-3:
        sides.append("north")
    if abs(y0) < 1e-3:
        sides.append("south")
    if abs(x0) < 1e-3:
        sides.append("west")
    if abs(x1 - width) < 1e-3:
        sides.append("east")
    return "/".join(sides) or "inside"


def union_area(rects):
    """Area covered by a set of rectangles that may overlap."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, outline):
    x0, y0, x1, y1 = (max(rect[0], outline[0]), max(rect[1], outline[1]),
                      min(rect[2], outline[2]), min(rect[3], outline[3]))
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(report, path, layout):
    lef = read_lef(path)
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    size = lef["size"]
    report.item("lef outline", size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                "%s against the die's %.3f x %.3f um" % ("%.3f x %.3f um" % size if size else "no SIZE", width, height))

    signals = {name: pin for name, pin in layout.pins.items() if name not in SUPPLIES}
    lef_signals = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    missing = set(signals) - set(lef_signals)
    extra = set(lef_signals) - set(signals)
    report.item("lef pin names", not missing and not extra, "%d pins; missing %s; extra %s" % (
        len(lef_signals), listing(missing) or "none", listing(extra) or "none"))

    wrong = {"directions": [], "layers": [], "sides": [], "shapes": []}
    for name in sorted(set(signals) & set(lef_signals)):
        pin = signals[name]
        lef_pin = lef_signals[name]
        if (lef_pin["direction"] or "").upper() != pin["direction"].upper():
            wrong["directions"].append("%s %s/%s" % (name, lef_pin["direction"], pin["direction"]))
        layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        if layers != lef_layers:
            wrong["layers"].append("%s %s/%s" % (name, ",".join(lef_layers) or "none", ",".join(layers)))
        sides = sorted({side_of(rect, width, height) for _, rect in pin["shapes"]})
        lef_sides = sorted({side_of(rect, width, height) for _, rect in lef_pin["shapes"]})
        if sides != lef_sides:
            wrong["sides"].append("%s %s/%s" % (name, ",".join(lef_sides) or "none", ",".join(sides)))
        if sorted(rect for _, rect in pin["shapes"]) != sorted(rect for _, rect in lef_pin["shapes"]):
            wrong["shapes"].append(name)
    for what, names in wrong.items():
        report.item("lef pin %s" % what, not names, "%d of %d differ (LEF/database) %s" % (
            len(names), len(set(signals) & set(lef_signals)), listing(names, 4)))

    # Supply pins: the database's M9 pin shapes, each on a strap of its net
    problems = []
    for net, use in SUPPLIES.items():
        lef_pin = lef["pins"].get(net)
        if lef_pin is None:
            problems.append("%s absent" % net)
            continue
        if (lef_pin["use"] or "").upper() != use:
            problems.append("%s USE %s" % (net, lef_pin["use"]))
        shapes = sorted(lef_pin["shapes"])
        database = sorted(layout.pins.get(net, {"shapes": []})["shapes"])
        straps = {(layer, rect) for strap_net, layer, rect in layout.straps if strap_net == net}
        if not shapes:
            problems.append("%s has no shape" % net)
        if any(layer != "M9" for layer, _ in shapes):
            problems.append("%s off M9" % net)
        if shapes != database:
            problems.append("%s %d shapes against %d" % (net, len(shapes), len(database)))
        if any(shape not in straps for shape in shapes):
            problems.append("%s off its straps" % net)
    report.item("lef supply pins", not problems, "; ".join(problems) or "VDD and VSS on the M9 straps (%d and %d)" % (
        len(lef["pins"].get("VDD", {"shapes": []})["shapes"]), len(lef["pins"].get("VSS", {"shapes": []})["shapes"])))

    # Obstructions: every metal that the block uses, clear of its pins
    outline = (0.0, 0.0, width, height)
    used = layout.used_layers()
    obstructed = set(lef["obs"]) & set(METALS)
    report.item("lef obstruction layers", used == obstructed, "%s obstructed; the block uses %s" % (
        " ".join(sorted(obstructed)) or "none", " ".join(sorted(used)) or "none"))

    pin_shapes = {}
    for pin in layout.pins.values():
        for layer, rect in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(rect)
    covered = []
    for layer in sorted(obstructed):
        for rect in pin_shapes.get(layer, []):
            if any(overlaps(rect, obstruction) for obstruction in lef["obs"][layer]):
                covered.append(layer)
                break
    report.item("lef obstructions clear of pins", not covered, "pins covered on %s" % (" ".join(covered) or "no layer"))

    short = []
    for layer in sorted(used & obstructed):
        rects = [clipped for clipped in (clip(rect, outline) for rect in lef["obs"][layer]) if clipped]
        open_area = width * height - union_area(rects)
        allowed = sum(union_area([clip((rect[0] - CLEARANCE_UM, rect[1] - CLEARANCE_UM,
                                        rect[2] + CLEARANCE_UM, rect[3] + CLEARANCE_UM), outline)])
                      for rect in pin_shapes.get(layer, []))
        if open_area > allowed + 1e-3:
            short.append("%s %.2f um2 open" % (layer, open_area))
    report.item("lef obstruction cover", not short, "; ".join(short) or
                "the outline is covered on every used layer but near the pins")


# ======================================================================
# Netlist, SPEF and SDC
# ======================================================================

def signal_pins(layout):
    return {name: pin["direction"].upper() for name, pin in layout.pins.items() if name not in SUPPLIES}


def check_netlist(report, path, layout):
    ports = {}
    module = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+rxb\b", line):
                module = True
            elif module and re.match(r"\s*endmodule\b", line):
                break
            elif module:
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
                if match:
                    kind, high, low, names = match.groups()
                    for name in names.replace(",", " ").split():
                        if high is None:
                            ports[name] = kind.upper()
                        else:
                            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                                ports["%s[%d]" % (name, bit)] = kind.upper()
    expected = signal_pins(layout)
    differ = [name for name in set(ports) | set(expected) if ports.get(name) != expected.get(name)]
    report.item("netlist ports", ports and not differ, "%d ports; %d differ from the database %s" % (
        len(ports), len(differ), listing(differ, 4)))


def check_spef(report, path, layout):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                section = None
            elif words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET"):
                break
            elif section == "*NAME_MAP" and len(words) >= 2:
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2:
                ports[words[0]] = words[1]
    resolved = {names.get(key, key).replace("\\", ""): kind for key, kind in ports.items()}
    kinds = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    expected = {name: kinds.get(direction) for name, direction in signal_pins(layout).items()}
    differ = [name for name in set(resolved) | set(expected) if resolved.get(name) != expected.get(name)]
    report.item("spef ports", design == "rxb" and resolved and not differ, "design %s, %d ports; %d differ %s" % (
        design, len(resolved), len(differ), listing(differ, 4)))


def sdc_facts(path):
    text = open(path).read()
    clocks = {}
    for line in text.splitlines():
        if line.lstrip().startswith("create_clock"):
            name = re.search(r"-name\s+\{?(\w+)\}?", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            # write_sdc gives 941 ps as 940.9999
            if name and period:
                clocks[name.group(1)] = round(float(period.group(1)), 2)
    cases = set()
    for value, port in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text):
        cases.add((port, value))
    return clocks, cases


def check_sdc(report, path, mode):
    clocks, cases = sdc_facts(path)
    signed_clocks, signed_cases = sdc_facts(os.path.join(ROOT, "constraints", "rxb_%s.sdc" % mode))
    passed = clocks == signed_clocks and cases == signed_cases and bool(clocks)
    report.item("sdc %s" % mode, passed, "clocks %s; case analysis %s; sign-off SDC: %s; %s" % (
        " ".join("%s/%g" % item for item in sorted(clocks.items())) or "none",
        " ".join("%s=%s" % item for item in sorted(cases)) or "none",
        " ".join("%s/%g" % item for item in sorted(signed_clocks.items())),
        " ".join("%s=%s" % item for item in sorted(signed_cases))))


# ======================================================================
# Liberty
# ======================================================================

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    """Nested groups as {'type', 'args', 'attrs', 'groups'}."""
    tokens = liberty_tokens(open(path).read())
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] not in (";", "}"):
                # A missing semicolon leaves the next attribute on the line
                if index + 1 < len(tokens) and tokens[index + 1] in (":", "(") and value:
                    break
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1]["attrs"][name] = " ".join(value)
        elif following == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"][name] = args
        else:
            index += 1
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def liberty_pins(path):
    """Pins of cell rxb, each with its timing groups."""
    library = read_liberty(path)
    libraries = groups(library, "library")
    cells = [cell for cell in groups(libraries[0], "cell") if cell["args"] == ["rxb"]] if libraries else []
    if not cells:
        return None
    pins = {}
    for pin in groups(cells[0], "pin") + [bit for bus in groups(cells[0], "bus") for bit in groups(bus, "pin")]:
        pins[pin["args"][0]] = pin
    return pins


def table_value(table, load):
    values = numbers(table["attrs"].get("values", []))
    if "index_1" not in table["attrs"]:
        return values[0] if values else None
    loads = numbers(table["attrs"]["index_1"])
    if len(loads) < 2 or len(loads) != len(values):
        return None
    upper = 1
    while upper < len(loads) - 1 and loads[upper] < load:
        upper += 1
    slope = (values[upper] - values[upper - 1]) / (loads[upper] - loads[upper - 1])
    return values[upper - 1] + slope * (load - loads[upper - 1])


def arc_value(pin, related, timing_type, table_name):
    for timing in groups(pin, "timing"):
        if timing["attrs"].get("timing_type") != timing_type:
            continue
        if related and timing["attrs"].get("related_pin") != related:
            continue
        tables = groups(timing, table_name)
        if tables:
            load = float(pin["attrs"].get("capacitance", "0") or 0)
            return table_value(tables[0], load)
    return None


def constant_ports(mode):
    text = open(os.path.join(ROOT, "constraints", "rxb_%s.sdc" % mode)).read()
    return {port for _, port in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text)}


def check_liberty(report, path, mode, corner, layout, figures):
    label = "liberty %s %s" % (mode, corner)
    pins = liberty_pins(path)
    if pins is None:
        report.item(label, False, "no cell rxb in %s" % os.path.basename(path))
        return
    expected = signal_pins(layout)
    directions = {name: pin["attrs"].get("direction", "").upper() for name, pin in pins.items()
                  if name not in SUPPLIES}
    differ = [name for name in set(directions) | set(expected) if directions.get(name) != expected.get(name)]
    report.item(label + " ports", not differ, "%d pins; %d differ from the database %s" % (
        len(directions), len(differ), listing(differ, 4)))

    # Every output and every timed input has an arc
    clocks = {name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"}
    constants = constant_ports(mode) | UNTIMED[mode]
    bare = []
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        kinds = {timing["attrs"].get("timing_type", "combinational") for timing in groups(pin, "timing")}
        if directions[name] == "OUTPUT" and not kinds:
            bare.append(name)
        elif directions[name] == "INPUT" and name not in clocks and name not in constants and \
                not ({"setup_rising", "setup_falling"} & kinds or "combinational" in kinds):
            bare.append(name)
    report.item(label + " arcs", not bare, "%d ports without a timing arc %s" % (len(bare), listing(bare, 4)))

    if figures is None:
        report.item(label + " timing", False, "no database timing at %s (session failed)" % corner)
        return
    wrong = []
    compared = 0
    for words in figures:
        if words[0] == "absent":
            wrong.append("%s absent from the database" % words[1])
            continue
        if words[0] in ("setup", "hold"):
            kind, port, clock, edge, value = words
            timing_type = "%s_rising" % kind
            table = "%s_constraint" % edge
            liberty = arc_value(pins[port], clock, timing_type, table) if port in pins else None
        elif words[0] == "output":
            kind, port, clock, edge, value = words
            liberty = arc_value(pins[port], clock, "rising_edge", "cell_%s" % edge) if port in pins else None
        elif words[0] == "latency":
            kind, port, side, edge, value = words
            liberty = arc_value(pins[port], "", "%s_clock_tree_path" % side, "cell_%s" % edge) if port in pins else None
            kind = "%s_latency" % side
        else:
            continue
        if value == "none" and liberty is None:
            continue
        compared += 1
        if value == "none" or liberty is None or abs(float(value) - liberty) > TOLERANCE_PS:
            wrong.append("%s %s %s: %s ps in Liberty, %s ps in the database" % (
                kind, port, edge, "none" if liberty is None else "%.2f" % liberty, value))
    if not compared:
        wrong.append("no figure measured")
    report.item(label + " timing", not wrong, "%d figures, %d differ%s" % (
        compared, len(wrong), (": " + "; ".join(wrong[:4])) if wrong else ""))


# ======================================================================
# Whole check
# ======================================================================

def run(views, odb, spef, work):
    report = Report()
    os.makedirs(work, exist_ok=True)
    names = view_files(views)
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    shift_views = [name for name in names if name.startswith("rxb_shift_") and name not in missing]
    report.item("files", not missing, "%d views in %s; missing or empty: %s" % (
        len(names) - len(missing), views, " ".join(missing) or "none"))

    for path, what in ((odb, "database"), (spef, "SPEF")):
        if not os.path.isfile(path):
            report.item(what, False, "no %s at %s" % (what, path))
            return report

    lines = layout_figures(work, odb)
    layout = Layout(lines) if lines else None
    if layout is None or layout.die is None:
        report.item("database", False, "no layout figures (see %s)" % os.path.join(work, "layout.log"))
        return report

    def present(name):
        return os.path.isfile(os.path.join(views, name)) and os.path.getsize(os.path.join(views, name)) > 0

    if present("rxb.lef"):
        check_lef(report, os.path.join(views, "rxb.lef"), layout)
    else:
        report.item("lef", False, "no rxb.lef")
    if present("rxb.v"):
        check_netlist(report, os.path.join(views, "rxb.v"), layout)
    else:
        report.item("netlist ports", False, "no rxb.v")
    if present("rxb.spef"):
        check_spef(report, os.path.join(views, "rxb.spef"), layout)
    else:
        report.item("spef ports", False, "no rxb.spef")
    for mode in MODES:
        if present("rxb_%s.sdc" % mode):
            check_sdc(report, os.path.join(views, "rxb_%s.sdc" % mode), mode)
        else:
            report.item("sdc %s" % mode, False, "no rxb_%s.sdc" % mode)

    # Models of both modes at every corner, among them the shift model at
    # the corner where shift hold binds
    worst_hold = {}
    for mode in MODES:
        for corner in CORNERS:
            name = "rxb_%s_%s.lib" % (mode, corner)
            figures = timing_figures(work, odb, spef, mode, corner, PORTS[mode])
            if figures:
                for words in figures:
                    if words[0] == "worst_hold" and words[1] != "none":
                        worst_hold[(mode, corner)] = float(words[1])
            if present(name):
                check_liberty(report, os.path.join(views, name), mode, corner, layout, figures)
            else:
                report.item("liberty %s %s" % (mode, corner), False, "no %s" % name)

    shift_slack = {corner: worst_hold.get(("shift", corner)) for corner in CORNERS}
    if None in shift_slack.values() or not shift_views:
        report.item("liberty shift corner", False, "shift hold at %s; shift views %s" % (
            " ".join("%s %s" % item for item in shift_slack.items()), " ".join(shift_views) or "none"))
    else:
        binding = min(CORNERS, key=lambda corner: shift_slack[corner])
        chosen = " ".join(name[len("rxb_shift_"):-len(".lib")] for name in shift_views)
        report.item("liberty shift corner", "rxb_shift_%s.lib" % binding in shift_views,
                    "views at %s; shift hold %s ps, binding at %s" % (
                        chosen, ", ".join("%.1f at %s" % (shift_slack[corner], corner) for corner in CORNERS), binding))
    return report


# ======================================================================
# Self-test on bad views
# ======================================================================

def own_copy(path):
    """The views of a case link to the built ones; an edited view becomes a file of its own."""
    text = open(path).read()
    os.remove(path)
    return text


def edit_views(views, edit):
    """Apply one edit line of a case to a copy of the views."""
    words = edit.split()
    if words[0] == "delete":
        os.remove(os.path.join(views, words[1]))
        return

    if words[0] == "rename":
        source = glob.glob(os.path.join(views, words[1]))
        if len(source) != 1:
            raise ValueError("rename: '%s' matches %d views" % (words[1], len(source)))
        os.rename(source[0], os.path.join(views, words[2]))
        return

    if words[0] == "drop_pin":
        path = os.path.join(views, "rxb.lef")
        text = own_copy(path)
        text = re.sub(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(words[1]), re.escape(words[1])), "", text,
                      count=1, flags=re.S | re.M)
        open(path, "w").write(text)
        return

    if words[0] in ("mirror_pin", "pin_layer"):
        path = os.path.join(views, "rxb.lef")
        text = own_copy(path)
        match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(words[1]), re.escape(words[1])), text, re.S | re.M)
        block = match.group(0)
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
        height = float(size.group(2))
        if words[0] == "pin_layer":
            changed = re.sub(r"LAYER \S+ ;", "LAYER %s ;" % words[2], block)
        else:
            def mirror(rect):
                x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
                return "RECT  %g %g %g %g ;" % (x0, height - y1, x1, height - y0)
            changed = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", mirror, block)
        open(path, "w").write(text.replace(block, changed))
        return

    if words[0] == "obs_whole_block":
        path = os.path.join(views, "rxb.lef")
        text = own_copy(path)
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
        whole = "".join("    LAYER %s ;\n     RECT  0 0 %s %s ;\n" % (layer, size.group(1), size.group(2))
                        for layer in METALS)
        text = re.sub(r"^  OBS\n.*?^  END\n", "  OBS\n" + whole + "  END\n", text, flags=re.S | re.M)
        open(path, "w").write(text)
        return

    if words[0] == "arc_shift":
        # arc_shift FILE PIN TIMING_TYPE TABLE PS
        name, pin, timing_type, table, delta = words[1:6]
        path = os.path.join(views, name)
        text = own_copy(path)
        start = text.index('pin("%s")' % pin)
        kind = text.index("timing_type : %s;" % timing_type, start)
        values = text.index("%s(" % table, kind)
        match = re.compile(r'values\("([^"]*)"\)').search(text, values)

        def shifted(found):
            return 'values("%s")' % ",".join("%.5f" % (float(value) + float(delta))
                                              for value in found.group(1).replace(" ", "").split(","))
        text = text[:match.start()] + shifted(match) + text[match.end():]
        open(path, "w").write(text)
        return

    raise ValueError("unknown edit '%s'" % edit)


def selftest(directory, views, odb, spef, work):
    """Each case holds edit.txt, applied to a copy of the views, and expect.txt, the items it must fail."""
    cases = sorted(path for path in glob.glob(os.path.join(directory, "*")) if os.path.isdir(path))
    if not cases:
        print("FAIL  selftest: no cases in %s" % directory)
        return 1
    if not os.path.isdir(views):
        print("FAIL  selftest: no views in %s; run make views first" % views)
        return 1
    bad = 0
    for case in cases:
        name = os.path.basename(case)
        copy = os.path.join(work, "selftest", name)
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for view in os.listdir(views):
            os.symlink(os.path.abspath(os.path.join(views, view)), os.path.join(copy, view))
        with open(os.path.join(case, "edit.txt")) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    edit_views(copy, line.strip())
        with open(os.path.join(case, "expect.txt")) as handle:
            expected = sorted(line.strip() for line in handle if line.strip() and not line.startswith("#"))
        print("== %s" % name)
        report = run(copy, odb, spef, work)
        failed = sorted(report.failed())
        verdict = failed == expected
        print("%s  case %s: failed %s, expected %s" % (
            "PASS" if verdict else "FAIL", name, failed or "nothing", expected or "nothing"))
        bad += 0 if verdict else 1
    print("%d passed, %d failed" % (len(cases) - bad, bad))
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views of rxb to its final database.")
    parser.add_argument("--views", required=True, help="folder that make views fills")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="parasitics of the final database")
    parser.add_argument("--work", required=True, help="folder for the database figures and logs")
    parser.add_argument("--selftest", metavar="DIR", help="run the bad-view cases in DIR")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.selftest, args.views, args.odb, args.spef, args.work)
    report = run(args.views, args.odb, args.spef, args.work)
    failed = report.failed()
    print("CHECK views %s" % ("FAIL: %d items missed" % len(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
