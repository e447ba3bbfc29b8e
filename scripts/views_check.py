import argparse
import concurrent.futures
import fnmatch
import gzip
import itertools
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "seamark_tl"

# OUTLINE
# Coordinates in um, as in Seamark-TL integration notes (Outline, Pins)
WIDTH = 302.40
HEIGHT = 231.12
NOTCH = (151.20, 0.0, 302.40, 115.56)
NOTCH_X = NOTCH[0]
NOTCH_Y = NOTCH[3]
SCAN_Y = 173.34
SUPPLIES = {"VDD": "M9", "VSS": "M9"}
PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}

# PIN SIDES
# Name patterns, edge, stretch along the edge and layers. The first
# pattern that matches a port's name without its index applies.
PIN_SIDES = [
    (["tgt_*"], "top", 0.0, NOTCH_X, {"M5"}),
    (["clk_fab"], "top", NOTCH_X - 1.0, NOTCH_X + 1.0, {"M5"}),
    (["ini_*"], "top", NOTCH_X, WIDTH, {"M5"}),
    (["clk_lnk"], "notch top", NOTCH_X, NOTCH_X + 1.0, {"M5"}),
    (["lnk_tx_*"], "notch top", NOTCH_X, WIDTH, {"M5"}),
    (["lnk_rx_*"], "notch left", 0.0, NOTCH_Y, {"M4", "M6"}),
    (["clk_scan"], "left", SCAN_Y - 1.0, SCAN_Y + 1.0, {"M6"}),
    (["rst_fab_n", "scan_en", "scan_in", "test_*"], "left", SCAN_Y, HEIGHT, {"M4", "M6"}),
    (["rst_lnk_n", "scan_out"], "left", NOTCH_Y, SCAN_Y, {"M4", "M6"}),
    (["ring_*", "clk_ring", "rst_ring_n"], "left", 0.0, NOTCH_Y, {"M4", "M6"}),
]

# MODEL PORTS
# The timing models are written from the func constraints. In func the
# test pins are constant (test_occ_sel may take any value) and clk_scan
# reaches no register, so these need no arc. The resets and scan_in are
# bounded from the pin with no hold check, so they need a setup arc only.
MODEL_MODE = "func"
UNTIMED = ["clk_scan", "test_mode", "scan_en", "test_occ_go", "test_occ_sel"]
SETUP_ONLY = ["rst_*", "scan_in"]
SETUP_ROLES = {"setup", "recovery"}
HOLD_ROLES = {"hold", "removal"}
OUTPUT_ROLES = {"Reg Clk to Q"}

# Ports that the notes give as constant or unused need no arc
NOTES_TABLE = "Constant and unused ports"
NOTES_HEADER = ["Port", "Value", "Reason"]

failures = []


def fail(view, message):
    failures.append(view)
    print(f"FAIL {view}: {message}", flush=True)


def summary(view, message):
    print(f"views_check: {view} {message}", flush=True)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in patterns)


def ranges(names):
    """Bits of one bus as msb:lsb runs, in name order."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    parts = []
    for bus in sorted(buses):
        if buses[bus] is None:
            parts.append(bus)
            continue
        indices = sorted(buses[bus], reverse=True)
        run = [indices[0]]
        for index in indices[1:] + [None]:
            if index is not None and index == run[-1] - 1:
                run.append(index)
                continue
            parts.append(f"{bus}[{run[0]}]" if len(run) == 1 else f"{bus}[{run[0]}:{run[-1]}]")
            if index is not None:
                run = [index]
    return ", ".join(parts)


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


# NETLIST
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_netlist(path):
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{DESIGN}\b", text)
    if not start:
        raise ValueError(f"no module {DESIGN}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        for name in (part.strip() for part in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
    cells = len(INSTANCE.findall(body))
    return ports, cells, body


def port_use(body, name, direction):
    """What the netlist does with a port that the model leaves untimed."""
    connection = body.find(f"({name})")
    assigned = re.search(rf"^\s*assign\s+{re.escape(name)}\s*=\s*([^;]+);", body, re.M)
    if direction == "input":
        if connection < 0 and not re.search(rf"=\s*{re.escape(name)}\s*;", body):
            return "unused in the netlist"
        return "connected in the netlist"
    if assigned and re.fullmatch(r"\d*'[bh][01]", assigned.group(1).strip()):
        return "tied off in the netlist"
    if connection >= 0:
        statement = body[body.rfind(";", 0, connection) + 1:connection].split()
        if statement and statement[0].startswith("TIE"):
            return "tied off in the netlist"
    return "driven by logic in the netlist"


TIE = re.compile(r"^\s*TIE(HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(\s*([^()\s]+)\s*\)\s*\)\s*;", re.M)
CONSTANT = re.compile(r"^\s*assign\s+(\S+)\s*=\s*1'b([01])\s*;", re.M)


def tie_values(body):
    """Nets that a tie cell or a constant assignment drives, with the value."""
    values = {name: 1 if level == "HI" else 0 for level, name in TIE.findall(body)}
    values.update({name: int(bit) for name, bit in CONSTANT.findall(body)})
    return values


def check_netlist(views):
    path = views / f"{DESIGN}.v"
    pg_path = views / f"{DESIGN}.pg.v"
    try:
        ports, cells, body = read_netlist(path)
    except (OSError, ValueError) as error:
        fail("netlist", f"cannot read {path}: {error}")
        return None, ""
    if not ports:
        fail("netlist", f"{path} declares no port")
        return None, ""
    inputs = sum(1 for direction in ports.values() if direction == "input")
    outputs = sum(1 for direction in ports.values() if direction == "output")
    buses = len({base_name(name) for name in ports})
    text = (f"{path.name}, {plural(buses, 'port')} ({inputs:,} input and {outputs:,} output bits), "
            f"{plural(cells, 'cell')}")
    try:
        pg_ports, pg_cells, _ = read_netlist(pg_path)
    except (OSError, ValueError) as error:
        fail("netlist", f"cannot read {pg_path}: {error}")
    else:
        added = {name: pg_ports[name] for name in set(pg_ports) - set(ports)}
        missing = set(ports) - set(pg_ports)
        turned = [name for name in ports if name in pg_ports and pg_ports[name] != ports[name]]
        if added != {name: "inout" for name in SUPPLIES} or missing or turned:
            fail("netlist", f"{pg_path.name} ports differ from {path.name} by more than inout {', '.join(SUPPLIES)}: "
                 f"added {ranges(added) or 'none'}, missing {ranges(missing) or 'none'}, "
                 f"turned {ranges(turned) or 'none'}")
        text += f"; {pg_path.name} with {', '.join(sorted(added))} and {plural(pg_cells, 'cell')}"
    summary("netlist", text)
    return ports, body


# NOTES TABLE
HEADING = re.compile(r"([=\-~^\"'`#*+])\1+")
PORT_CELL = re.compile(r"``([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?``")


def is_heading(lines, number):
    title = lines[number]
    return (number + 1 < len(lines) and title.strip() != "" and not title[0].isspace()
            and HEADING.fullmatch(lines[number + 1].strip() or " ") is not None
            and len(lines[number + 1].strip()) >= len(title.strip()))


def read_table(path):
    """Rows of the list-table under the notes' heading, as lists of cells."""
    lines = path.read_text().splitlines()
    start = next((number for number in range(len(lines)) if lines[number].strip() == NOTES_TABLE
                  and is_heading(lines, number)), None)
    if start is None:
        raise ValueError(f"no heading {NOTES_TABLE}")
    end = next((number for number in range(start + 2, len(lines)) if is_heading(lines, number)), len(lines))
    directive = next((number for number in range(start + 2, end)
                      if lines[number].strip() == ".. list-table::"), None)
    if directive is None:
        raise ValueError(f"no list-table under {NOTES_TABLE}")

    # Rows are '* - cell', further cells '- cell' two columns in, and
    # continuation lines deeper still.
    options = {}
    rows = []
    row_indent = None
    for number in range(directive + 1, end):
        line = lines[number]
        if not line.strip():
            continue
        indent = len(line) - len(line.lstrip())
        text = line.strip()
        if indent == 0:
            break
        if not rows and re.fullmatch(r":[\w-]+:.*", text):
            name, _, value = text[1:].partition(":")
            options[name] = value.strip()
        elif text.startswith("* - ") and (row_indent is None or indent == row_indent):
            row_indent = indent
            rows.append([text[4:].strip()])
        elif rows and text.startswith("- ") and indent == row_indent + 2:
            rows[-1].append(text[2:].strip())
        elif rows and indent >= row_indent + 4:
            rows[-1][-1] += " " + text
        else:
            raise ValueError(f"line {number + 1} is no row or cell of the list-table: {text}")
    if options.get("header-rows") != "1" or not rows or rows[0] != NOTES_HEADER:
        raise ValueError(f"the list-table needs :header-rows: 1 and the header {', '.join(NOTES_HEADER)}")
    for row in rows[1:]:
        if len(row) != len(NOTES_HEADER):
            raise ValueError(f"row '{' | '.join(row)}' has {len(row)} cells, not {len(NOTES_HEADER)}")
    return rows[1:]


def read_constant_ports(path):
    """Bits of the notes' table, each with its value or None when unused."""
    bits = {}
    for port, value, reason in read_table(path):
        match = PORT_CELL.fullmatch(port)
        if not match:
            raise ValueError(f"port '{port}' is not one literal name, bit or range")
        if not re.fullmatch(r"unused|\d+", value) or not reason:
            raise ValueError(f"row of {port}: the value must be a number or 'unused', and a reason is needed")
        name, high, low = match.groups()
        if high is None:
            names = [name]
        else:
            low = high if low is None else low
            names = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if int(high) >= int(low) else []
        if not names:
            raise ValueError(f"port '{port}' has its range the wrong way round")
        if value != "unused" and int(value) >= 2 ** len(names):
            raise ValueError(f"value {value} of {port} does not fit in {plural(len(names), 'bit')}")
        for position, bit in enumerate(names):
            if bit in bits:
                raise ValueError(f"{bit} is listed twice")
            bits[bit] = None if value == "unused" else (int(value) >> position) & 1
    return bits


def check_notes(path, ports, body):
    try:
        bits = read_constant_ports(path)
    except (OSError, ValueError) as error:
        fail("notes", f"cannot parse the table {NOTES_TABLE} in {path}: {error}")
        return {}
    unknown = set(bits) - set(ports)
    if unknown:
        fail("notes", f"{NOTES_TABLE} names {plural(len(unknown), 'port')} that the block does not have: "
             f"{ranges(unknown)}")
    known = {name: value for name, value in bits.items() if name in ports}

    # Against the netlist
    ties = tie_values(body)
    wrong_kind = sorted(name for name, value in known.items()
                        if (value is None) != (ports[name] == "input"))
    if wrong_kind:
        fail("notes", f"{NOTES_TABLE} gives a value for an input or 'unused' for an output: {ranges(wrong_kind)}")
    used = [name for name, value in known.items() if value is None and ports[name] == "input"
            and port_use(body, name, "input") != "unused in the netlist"]
    if used:
        fail("notes", f"{plural(len(used), 'input')} listed as unused but connected in the netlist: {ranges(used)}")
    differ = [f"{name} {value} (netlist {ties.get(name, 'not tied')})" for name, value in sorted(known.items())
              if value is not None and ports[name] == "output" and ties.get(name) != value]
    if differ:
        fail("notes", f"{plural(len(differ), 'output')} tied otherwise in the netlist than {NOTES_TABLE} gives: "
             + ", ".join(differ[:10]))
    unused = sum(1 for value in known.values() if value is None)
    summary("notes", f"{path.name}, {NOTES_TABLE}: {plural(len(bits), 'port bit')}, {plural(unused, 'unused input')} "
            f"and {plural(len(known) - unused, 'constant output')}"
            + ("" if unknown or wrong_kind or used or differ else ", agreeing with the netlist"))
    return known


# ABSTRACT
def routing_layers(tech_lef):
    text = Path(tech_lef).read_text()
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)


def check_lef(views, ports, routing):
    path = views / f"{DESIGN}.lef"
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.pin_property_name = "pin"
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail("lef", f"cannot read {path}: {error}")
        return
    if layout.cell(DESIGN) is None:
        fail("lef", f"{path} holds no macro {DESIGN}")
        return
    macro = layout.cell(DESIGN)
    dbu = layout.dbu
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    notch = db.DBox(*NOTCH).to_itype(dbu)

    # Size
    outline = db.Region(macro.shapes(layers["OUTLINE"])).bbox().to_dtype(dbu) if "OUTLINE" in layers else db.DBox()
    if abs(outline.left) > 1e-3 or abs(outline.bottom) > 1e-3 or abs(outline.width() - WIDTH) > 1e-3 \
            or abs(outline.height() - HEIGHT) > 1e-3:
        fail("lef", f"macro size {outline.width():.3f} x {outline.height():.3f} um at ({outline.left:.3f}, "
             f"{outline.bottom:.3f}), expected {WIDTH:.2f} x {HEIGHT:.2f} at the origin")

    # Notch obstruction
    # An obstruction over the whole box would hide the L shape, as in a
    # bloated abstract.
    whole = db.DBox(0, 0, WIDTH, HEIGHT).to_itype(dbu)
    open_layers = []
    covered_layers = []
    for layer in routing:
        obstruction = db.Region(macro.shapes(layers[f"{layer}.OBS"])) if f"{layer}.OBS" in layers else db.Region()
        if not (db.Region(notch) - obstruction).is_empty():
            open_layers.append(layer)
        if (db.Region(whole) - obstruction).is_empty():
            covered_layers.append(layer)
    if open_layers:
        fail("lef", f"notch not wholly obstructed on {', '.join(open_layers)}")
    if covered_layers:
        fail("lef", f"obstruction covers the whole macro on {', '.join(covered_layers)}")

    # Shapes in the notch
    intruders = []
    for name, index in layers.items():
        if name == "OUTLINE" or name.endswith(".OBS"):
            continue
        for shape in macro.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                if notch.left < point.x < notch.right and notch.bottom < point.y < notch.top:
                    intruders.append(f"{shape.text.string} label on {name}")
            elif not (db.Region(shape.polygon) & db.Region(notch)).is_empty():
                intruders.append(f"{shape.property('pin') or 'shape'} on {name}")
    if intruders:
        fail("lef", f"notch holds {len(intruders)} pin shapes or labels: {', '.join(intruders[:10])}")

    # Pins
    pins = {}
    for name, index in layers.items():
        if not name.endswith(".PIN"):
            continue
        for shape in macro.shapes(index).each():
            box = shape.bbox().to_dtype(dbu)
            layer = name[:-len(".PIN")]
            known = pins.setdefault(shape.property("pin") or "?", [db.DBox(), set()])
            known[0] += box
            known[1].add(layer)
    misplaced = []
    unruled = []
    for name, (box, used) in sorted(pins.items()):
        if name in SUPPLIES:
            if used != {SUPPLIES[name]}:
                misplaced.append(f"{name} on {', '.join(sorted(used))}")
            continue
        rule = next((rule for rule in PIN_SIDES if matches(name, rule[0])), None)
        if rule is None:
            unruled.append(name)
            continue
        _, edge, low, high, allowed = rule
        on_edge = {
            "top": abs(box.top - HEIGHT) < 1e-3,
            "notch top": abs(box.bottom - NOTCH_Y) < 1e-3,
            "notch left": abs(box.right - NOTCH_X) < 1e-3,
            "left": abs(box.left) < 1e-3,
        }[edge]
        along = (box.left, box.right) if edge in ("top", "notch top") else (box.bottom, box.top)
        if not on_edge or along[0] < low - 1e-3 or along[1] > high + 1e-3 or not used <= allowed:
            misplaced.append(f"{name} at ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}) "
                             f"on {', '.join(sorted(used))}, expected {edge} {low:.2f} to {high:.2f} "
                             f"on {'/'.join(sorted(allowed))}")
    if misplaced:
        fail("lef", f"{plural(len(misplaced), 'pin')} outside the edge and stretch of the group: "
             + "; ".join(misplaced[:5]))
    if unruled:
        fail("lef", f"{plural(len(unruled), 'pin')} under no side rule: {ranges(unruled)}")

    signal = set(pins) - set(SUPPLIES)
    missing_supplies = sorted(set(SUPPLIES) - set(pins))
    if missing_supplies:
        fail("lef", f"no supply pin {', '.join(missing_supplies)}")
    if ports is not None:
        missing = set(ports) - signal
        extra = signal - set(ports)
        if missing:
            fail("lef", f"{plural(len(missing), 'netlist port')} without a pin: {ranges(missing)}")
        if extra:
            fail("lef", f"{plural(len(extra), 'pin')} not in the netlist: {ranges(extra)}")
    port_count = f"{len(ports):,}" if ports is not None else "unknown"
    summary("lef", f"{path.name}, macro {outline.width():.2f} x {outline.height():.2f} um, notch obstructed on "
            f"{len(routing) - len(open_layers)} of {len(routing)} routing layers, {len(signal):,} signal pins for "
            f"{port_count} netlist ports, supplies {', '.join(sorted(set(SUPPLIES) & set(pins)))}")


# LAYOUT
def check_gds(views):
    path = views / f"{DESIGN}.gds"
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail("gds", f"cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail("gds", f"top cells {', '.join(tops) or 'none'}, expected {DESIGN} alone")
        if layout.cell(DESIGN) is None:
            return
    top = layout.cell(DESIGN)
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - WIDTH) > 1e-3 \
            or abs(box.height() - HEIGHT) > 1e-3:
        fail("gds", f"top cell spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
             f"expected {WIDTH:.2f} x {HEIGHT:.2f} at the origin")

    # Every layer, flattened, with texts
    notch = db.DBox(*NOTCH).to_itype(layout.dbu)
    intruders = []
    used_layers = 0
    for index in layout.layer_indexes():
        if top.bbox_per_layer(index).empty():
            continue
        used_layers += 1
        inside = db.Region(top.begin_shapes_rec_overlapping(index, notch)) & db.Region(notch)
        texts = 0
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            point = shapes.trans() * shapes.shape().text.trans.disp
            if notch.left < point.x < notch.right and notch.bottom < point.y < notch.top:
                texts += 1
            shapes.next()
        if not inside.is_empty() or texts:
            area = inside.area() * layout.dbu ** 2
            intruders.append(f"{layout.get_info(index)} ({area:,.2f} um2 of shapes, {plural(texts, 'text')})")
    if intruders:
        fail("gds", f"notch holds shapes on {plural(len(intruders), 'layer')}: {'; '.join(intruders)}")
    summary("gds", f"{path.name}, top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, "
            f"{plural(layout.cells(), 'cell')}, {plural(used_layers, 'layer')}, "
            f"notch {'free of shapes' if not intruders else 'holds shapes'}")


# OPENSTA SESSIONS
def run_sta(script, log, environment, limit):
    command = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / script)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=limit,
                                env={**os.environ, **environment})
    except FileNotFoundError:
        return -1, [f"FAIL cannot run {command[0]}"]
    except subprocess.TimeoutExpired:
        return -1, [f"FAIL sta timed out after {limit} s"]
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


def section(lines, name):
    """Tool messages between the session's begin and end lines of a step."""
    inside = False
    found = []
    for line in lines:
        if line == f"begin {name}":
            inside = True
        elif line == f"end {name}":
            inside = False
        elif inside and re.match(r"(Warning|Error)\b", line):
            found.append(line)
    return found


def session_failures(view, code, lines, log):
    for line in lines:
        if line.startswith("FAIL "):
            fail(view, line[len("FAIL "):])
    if code != 0:
        fail(view, f"sta ended with exit {code}, see {log}")


def cell_voltage(libraries):
    """Nominal voltages of the cell libraries that map their supplies."""
    voltages = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            head = file.read(20000)
        nominal = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
        if re.search(r"voltage_map\s*\(", head) and nominal:
            voltages.add(float(nominal.group(1)))
    return voltages


def check_supplies(view, path, voltage):
    """The model's pg_pin groups and voltage map, from its text."""
    text = path.read_text()
    groups = dict(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}', text))
    voltages = {name: float(value) for name, value in
                re.findall(r'\bvoltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)', text)}
    found = []
    for name, pg_type in PG_TYPES.items():
        if name not in groups:
            fail(view, f"no pg_pin {name}")
            continue
        attributes = dict(re.findall(r'(\w+)\s*:\s*"?(\w+)"?\s*;', groups[name]))
        level = voltage if pg_type == "primary_power" else 0.0
        supply = attributes.get("voltage_name")
        if attributes.get("pg_type") != pg_type:
            fail(view, f"pg_pin {name} has pg_type {attributes.get('pg_type', 'none')}, expected {pg_type}")
        elif supply not in voltages:
            fail(view, f"pg_pin {name} has voltage_name {supply or 'none'}, which no voltage_map gives")
        elif abs(voltages[supply] - level) > 1e-6:
            fail(view, f"pg_pin {name} at {voltages[supply]:g} V, the cell libraries of the corner give {level:g} V")
        else:
            found.append(f"{name} {voltages[supply]:g} V")
    related = set(re.findall(r"\brelated_(?:power|ground)_pin\s*:\s*\"?(\w+)\"?", text)) - set(groups)
    if related:
        fail(view, f"related supply pins without a pg_pin: {', '.join(sorted(related))}")
    return found


def check_model(corner, model, code, lines, log, ports, body, constant, voltage):
    view = f"liberty {corner}"
    session_failures(view, code, lines, log)
    if code != 0:
        return
    cells = next((int(line.split()[1]) for line in lines if line.startswith("cells ")), 0)
    if cells != 1:
        fail(view, f"{plural(cells, 'cell')} {DESIGN} in the model, expected one")
        return
    messages = section(lines, "liberty")
    if messages:
        fail(view, f"{plural(len(messages), 'message')} while reading: {'; '.join(messages[:3])}")
    pins = {}
    arcs = {}
    for line in lines:
        if line.startswith("pin "):
            _, direction, clock, name = line.split(maxsplit=3)
            pins[name] = (direction, clock == "1")
        elif line.startswith("arc "):
            _, source, target, role = line.split(maxsplit=3)
            arcs.setdefault(target, []).append((role, source))

    # Pins and directions
    missing = {name for name in ports if name not in pins}
    turned = {name for name in ports if name in pins and pins[name][0] != ports[name]}
    extra = set(pins) - set(ports) - set(SUPPLIES)
    plain_supplies = sorted(set(pins) & set(SUPPLIES))
    if plain_supplies:
        fail(view, f"supplies {', '.join(plain_supplies)} declared as signal pins "
             f"({', '.join(pins[name][0] for name in plain_supplies)}), not as pg_pin")
    if missing:
        fail(view, f"{plural(len(missing), 'netlist port')} missing from the model: {ranges(missing)}")
    if turned:
        fail(view, f"{plural(len(turned), 'pin')} with another direction than in the netlist: "
             + ", ".join(f"{name} {pins[name][0]}" for name in sorted(turned)[:10]))
    if extra:
        fail(view, f"{plural(len(extra), 'pin')} not in the netlist: {ranges(extra)}")

    # Clocks
    clocks = [name for name, _, _ in mode_clocks(MODEL_MODE)]
    related = {source for target in arcs for role, source in arcs[target]
               if role in SETUP_ROLES | HOLD_ROLES | OUTPUT_ROLES}
    for clock in clocks:
        if clock in pins and not pins[clock][1] and clock not in related:
            fail(view, f"clock {clock} has no clock attribute and relates no arc")

    # Arcs of each port
    # A port of the notes' table that has an arc means a stale table.
    touched = set(arcs) | {source for target in arcs for _, source in arcs[target]}
    stale = sorted(name for name in constant if name in touched)
    if stale:
        fail(view, f"{plural(len(stale), 'port')} of {NOTES_TABLE} with timing arcs: {ranges(stale)}")
    lacking = {}
    counts = dict.fromkeys(("setup", "hold", "output"), 0)
    for name, direction in sorted(ports.items()):
        if name not in pins or name in clocks or matches(name, UNTIMED) or name in constant:
            continue
        roles = {role for role, source in arcs.get(name, []) if source in clocks}
        if direction == "input":
            needed = {"setup"} if matches(name, SETUP_ONLY) else {"setup", "hold"}
            found = {"setup"} if roles & SETUP_ROLES else set()
            found |= {"hold"} if roles & HOLD_ROLES else set()
        else:
            needed = {"clock-to-output"}
            found = {"clock-to-output"} if roles & OUTPUT_ROLES else set()
        for kind in found:
            counts["output" if kind == "clock-to-output" else kind] += 1
        if needed - found:
            kinds = " and ".join(sorted(needed - found, reverse=True))
            lacking.setdefault((direction, kinds, port_use(body, name, direction)), []).append(name)
    for (direction, kinds, use), names in sorted(lacking.items()):
        fail(view, f"{plural(len(names), direction)} without {kinds} arcs to a clock, {use}: {ranges(names)}")

    clock_text = ", ".join(clock if clock in pins and pins[clock][1] else f"{clock} (no clock attribute)"
                           for clock in clocks)
    supplies = check_supplies(view, model, voltage)
    summary(view, f"{DESIGN}.{corner}.lib, {len(pins):,} pins, pg_pin {', '.join(supplies) or 'none'}, "
            f"clocks {clock_text}, {counts['setup']:,} inputs with setup and {counts['hold']:,} with hold arcs, "
            f"{counts['output']:,} outputs with clock-to-output arcs, "
            f"{plural(len(constant) - len(stale), 'listed constant or unused port')} without arcs")


def mode_clocks(mode):
    """Clocks that the mode's constraints create, as name, period and port."""
    text = (ROOT / "constraints" / f"{mode}.sdc").read_text()
    return re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", text, re.M)


def check_sdc(mode, lines):
    view = f"sdc {mode}"
    messages = section(lines, "sdc")
    if messages:
        fail(view, f"{plural(len(messages), 'message')} while reading: {'; '.join(messages[:3])}")
    read = {}
    for line in lines:
        if line.startswith("clock "):
            _, name, period, *sources = line.split()
            read[name] = (float(period), sources)
    expected = {name: (float(period), [port]) for name, period, port in mode_clocks(mode)}
    for name in sorted(set(expected) | set(read)):
        if name not in read:
            fail(view, f"clock {name} of the {mode} constraints is not defined")
        elif name not in expected:
            fail(view, f"clock {name} is not in the {mode} constraints")
        elif abs(read[name][0] - expected[name][0]) > 1e-3 or read[name][1] != expected[name][1]:
            fail(view, f"clock {name} has period {read[name][0]} on {' '.join(read[name][1])}, the constraints "
                 f"give {expected[name][0]} on {expected[name][1][0]}")
    linked = next((line.split()[1:] for line in lines if line.startswith("netlist ")), ["0", "0"])
    summary(view, f"{DESIGN}.{mode}.sdc, read on the netlist ({int(linked[0]):,} cells), clocks "
            + ", ".join(f"{name} {period:g}" for name, (period, _) in sorted(read.items())))


def check_spef(corner, lines):
    view = f"spef {corner}"
    messages = section(lines, "spef")
    if messages:
        fail(view, f"{plural(len(messages), 'message')} while reading: {'; '.join(messages[:3])}")
    figures = next((line.split()[1:] for line in lines if line.startswith("parasitics ")), None)
    if figures is None:
        fail(view, "no parasitics report")
        return
    nets, unannotated, partial = (int(value) for value in figures)
    loaded = [line.split(maxsplit=1)[1] for line in lines if line.startswith("loaded ")]
    if loaded:
        fail(view, f"{plural(len(loaded), 'driver')} without parasitics on nets with loads: {', '.join(loaded[:10])}")
    if partial:
        fail(view, f"{plural(partial, 'driver')} with partial parasitics")
    summary(view, f"{DESIGN}.{corner}.spef, read on the netlist ({nets:,} nets), {unannotated:,} drivers without "
            f"parasitics, {len(loaded):,} of them with loads, {partial:,} partial")


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the views")
parser.add_argument("--tech-lef", help="technology LEF, for the routing layers")
parser.add_argument("--modes", default="func shift capture")
parser.add_argument("--corners", default="slow typical fast")
parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                    help="the cell libraries of one corner, separated by spaces")
parser.add_argument("--only", default="lef gds liberty sdc spef", help="views to check besides the netlist")
parser.add_argument("--notes", default=str(ROOT / "doc" / "integration.rst"), help="integration notes")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
args = parser.parse_args()

views = Path(args.views)
logs = views / "logs"
logs.mkdir(parents=True, exist_ok=True)
only = args.only.split()
modes = args.modes.split()
corners = args.corners.split()
libraries = dict(entry.split("=", 1) for entry in args.libs)
if "lef" in only and not args.tech_lef:
    fail("setup", "no technology LEF")
for corner in corners:
    if not libraries.get(corner, "").split() and {"liberty", "sdc", "spef"} & set(only):
        fail("setup", f"no cell libraries for the {corner} corner")
if failures:
    sys.exit(1)

ports, body = check_netlist(views)
if "lef" in only:
    check_lef(views, ports, routing_layers(args.tech_lef))
if "gds" in only:
    check_gds(views)

# Each netlist session links the netlist once and reads one mode's
# constraints and one corner's parasitics, so that three sessions read
# every constraint and parasitic view.
if ports is None:
    for view in ("liberty", "sdc", "spef"):
        if view in only:
            summary(view, "not checked without the netlist's ports")
    only = []
sessions = {}
models = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    if "sdc" in only or "spef" in only:
        for mode, corner in itertools.zip_longest(modes if "sdc" in only else [], corners if "spef" in only else []):
            name = "_".join(part for part in (mode, corner) if part)
            environment = {
                "CHECK_LIBS": libraries[corner or corners[0]],
                "CHECK_NETLIST": str(views / f"{DESIGN}.v"),
                "CHECK_SDC": str(views / f"{DESIGN}.{mode}.sdc") if mode else "",
                "CHECK_SPEF": str(views / f"{DESIGN}.{corner}.spef") if corner else "",
            }
            log = logs / f"check_{name}.log"
            sessions[(mode, corner)] = (log, pool.submit(run_sta, "views_check.tcl", log, environment, args.timeout))
    if "liberty" in only:
        for corner in corners:
            log = logs / f"check_model_{corner}.log"
            environment = {"CHECK_MODEL": str(views / f"{DESIGN}.{corner}.lib")}
            models[corner] = (log, pool.submit(run_sta, "views_model.tcl", log, environment, args.timeout))

    constant = check_notes(Path(args.notes), ports, body) if models else {}
    for corner, (log, job) in models.items():
        model = views / f"{DESIGN}.{corner}.lib"
        voltages = cell_voltage(libraries[corner].split())
        if len(voltages) != 1:
            fail(f"liberty {corner}", f"the cell libraries of the corner give nominal voltages "
                 f"{', '.join(f'{value:g}' for value in sorted(voltages)) or 'none'}, expected one")
            continue
        code, lines = job.result()
        check_model(corner, model, code, lines, log, ports, body, constant, voltages.pop())
    link_reported = False
    for (mode, corner), (log, job) in sessions.items():
        code, lines = job.result()
        name = " and ".join(f"{kind} {part}" for kind, part in (("sdc", mode), ("spef", corner)) if part)
        session_failures(name, code, lines, log)
        messages = section(lines, "netlist")
        if messages and not link_reported:
            fail("netlist", f"{plural(len(messages), 'message')} while linking in sta: {'; '.join(messages[:3])}")
            link_reported = True
        if code != 0:
            continue
        if mode:
            check_sdc(mode, lines)
        if corner:
            check_spef(corner, lines)

if failures:
    print(f"views_check: FAIL in {', '.join(dict.fromkeys(failures))}")
    sys.exit(1)
print("views_check: pass")
