#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the layout and flat timing
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_pins import SUPPLY_USES, DefError, edge_of, read_def  # noqa: E402

# The model is written by the same timer from the same netlist and
# libraries, and the flat run sets the model's own conditions (no derates,
# no driving cells, input slew 0, the table's load on the port). With the
# corner's own parasitics the two therefore agree to within 0.5 ps, the rest
# being the wire between an output's driver and its pin, which the model's
# load axis leaves out. The tolerance of 10 ps is a fifth of the
# specification's 50 ps hold uncertainty, which is where a chip-level
# analysis absorbs an error of the model.
TOLERANCE_NS = 0.010

# Clock-to-output arcs are read at the table's load point nearest the
# largest port load of the constraints (USB, 20 fF).
LOAD_TARGET_PF = 0.020

# corner  cells            SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAM_CELLS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
FLAT_TIMEOUT_S = 1800


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

@dataclass
class LefPin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    rects: set = field(default_factory=set)


@dataclass
class LefMacro:
    name: str
    size: tuple = None
    origin: tuple = (Fraction(0), Fraction(0))
    pins: dict = field(default_factory=dict)


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(tokens, position):
    """Tokens up to the next semicolon, and the position after it."""
    end = position
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise ViewError(f"LEF statement without ';': {' '.join(tokens[position:position + 6])}")
    return tokens[position:end], end + 1


def parse_port(tokens, position, pin):
    layer = None
    while position < len(tokens) and tokens[position] != "END":
        words, position = statement(tokens, position)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = words[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            if layer is None or len(numbers) != 4:
                raise ViewError(f"LEF pin {pin.name}: rectangle not understood: {' '.join(words)}")
            x1, y1, x2, y2 = (Fraction(value) for value in numbers)
            pin.rects.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "CLASS":
            pass
        else:
            raise ViewError(f"LEF pin {pin.name}: {keyword} in a port is not handled")
    return position + 1


def parse_pin(tokens, position):
    pin = LefPin(tokens[position].replace("\\", ""))
    position += 1
    while position < len(tokens):
        if tokens[position] == "END":
            if position + 1 >= len(tokens) or tokens[position + 1].replace("\\", "") != pin.name:
                raise ViewError(f"LEF pin {pin.name}: END without its name")
            return pin, position + 2
        if tokens[position] == "PORT":
            position = parse_port(tokens, position + 1, pin)
            continue
        words, position = statement(tokens, position)
        if words[0] == "DIRECTION":
            pin.direction = words[1]
        elif words[0] == "USE":
            pin.use = words[1]
    raise ViewError(f"LEF pin {pin.name} has no END")


def parse_macro(tokens, position):
    macro = LefMacro(tokens[position])
    position += 1
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and position + 1 < len(tokens) and tokens[position + 1] == macro.name:
            return macro, position + 2
        if token == "PIN":
            pin, position = parse_pin(tokens, position + 1)
            if pin.name in macro.pins:
                raise ViewError(f"LEF pin {pin.name} appears twice")
            macro.pins[pin.name] = pin
        elif token == "OBS":
            while position < len(tokens) and tokens[position] != "END":
                position += 1
            position += 1
        else:
            words, position = statement(tokens, position)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"LEF SIZE not understood: {' '.join(words)}")
                macro.size = (Fraction(words[1]), Fraction(words[3]))
            elif words[0] == "ORIGIN":
                macro.origin = (Fraction(words[1]), Fraction(words[2]))
    raise ViewError(f"LEF macro {macro.name} has no END")


def read_lef(path, top):
    tokens = lef_tokens(Path(path).read_text())
    macros = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            macro, position = parse_macro(tokens, position + 1)
            macros[macro.name] = macro
        elif token == "UNITS":
            while position < len(tokens) and tokens[position:position + 2] != ["END", "UNITS"]:
                position += 1
            position += 2
        elif token == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            break
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            _, position = statement(tokens, position)
        else:
            raise ViewError(f"{path}: LEF statement {token} is not handled")
    if top not in macros:
        raise ViewError(f"{path}: no MACRO {top}")
    if macros[top].size is None:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    return macros[top]


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def def_units(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ViewError("DEF has no UNITS DISTANCE MICRONS")
    return int(units.group(1))


def def_directions(text):
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise ViewError("DEF has no PINS section")
    directions = {}
    for pin in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", pin)
        if not name:
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", pin)
        directions[name.group(1).replace("\\", "")] = direction.group(1) if direction else ""
    return directions


@dataclass
class Layout:
    units: int
    die: tuple
    pins: dict
    directions: dict


def read_layout(path):
    text = Path(path).read_text()
    die, pins = read_def(path)
    return Layout(def_units(text), die, pins, def_directions(text))


def to_dbu(value, units, what):
    scaled = Fraction(value) * units
    if scaled.denominator != 1:
        raise ViewError(f"{what}: {float(value)} um is off the {units} per um grid")
    return int(scaled)


def def_rects(pin, layout):
    """DEF rectangles of a pin in database units from the die's corner."""
    rects = set()
    for kind, layer, corners in pin.shapes():
        if kind != "rect":
            raise ViewError(f"DEF pin {pin.name}: {kind} shapes are not compared")
        (x1, y1), (x2, y2) = corners
        x1, x2 = x1 - layout.die[0], x2 - layout.die[0]
        y1, y2 = y1 - layout.die[1], y2 - layout.die[1]
        rects.add((layer, *(to_dbu(value, layout.units, pin.name) for value in (x1, y1, x2, y2))))
    return rects


def describe(rects, units, shown=2):
    if not rects:
        return "no shape"
    text = " ".join(f"{layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})"
                    for layer, x1, y1, x2, y2 in sorted(rects)[:shown])
    return text + (f" and {len(rects) - shown} more" if len(rects) > shown else "")


# ----------------------------------------------------------------------------
# Abstract against the layout
# ----------------------------------------------------------------------------

def check_lef(macro, layout):
    problems = []
    units = layout.units
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    if macro.size != (width, height):
        problems.append(f"SIZE {float(macro.size[0]):.3f} x {float(macro.size[1]):.3f} um, "
                        f"die {float(width):.3f} x {float(height):.3f} um")
    if macro.origin != (0, 0):
        problems.append(f"ORIGIN {float(macro.origin[0])} {float(macro.origin[1])}, not 0 0")

    for name in sorted(set(layout.pins) - set(macro.pins)):
        problems.append(f"DEF pin {name} is not in the LEF")
    for name in sorted(set(macro.pins) - set(layout.pins)):
        problems.append(f"LEF pin {name} is not in the DEF")
    for name in sorted(set(macro.pins) & set(layout.pins)):
        lef_pin = macro.pins[name]
        lef_rects = {(layer, *(to_dbu(value, units, f"LEF pin {name}") for value in box))
                     for layer, *box in lef_pin.rects}
        layout_rects = def_rects(layout.pins[name], layout)
        if lef_rects != layout_rects:
            problems.append(f"pin {name}: LEF {describe(lef_rects - layout_rects, units)}, "
                            f"DEF {describe(layout_rects - lef_rects, units)}")
        direction = layout.directions.get(name, "")
        if lef_pin.direction.upper() != direction.upper():
            problems.append(f"pin {name}: LEF direction {lef_pin.direction or 'none'}, DEF {direction or 'none'}")
    return problems


# ----------------------------------------------------------------------------
# Pin file against the layout
# ----------------------------------------------------------------------------

PIN_FILE_HEADER = ["name", "edge", "layer", "x", "y", "width", "height"]


def read_pin_file(path):
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != PIN_FILE_HEADER:
        raise ViewError(f"{path}: header is not {','.join(PIN_FILE_HEADER)}")
    pins = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(PIN_FILE_HEADER):
            raise ViewError(f"{path} line {number}: {len(row)} fields")
        name, edge, layer, *numbers = row
        if name in pins:
            raise ViewError(f"{path} line {number}: pin {name} appears twice")
        try:
            pins[name] = (edge, layer, *(Fraction(value) for value in numbers))
        except ValueError:
            raise ViewError(f"{path} line {number}: not a number in {','.join(numbers)}")
    return pins


def check_pin_file(rows, layout):
    problems = []
    units = layout.units
    signals = {name: pin for name, pin in layout.pins.items() if pin.use not in SUPPLY_USES}
    for name in sorted(set(signals) - set(rows)):
        problems.append(f"DEF pin {name} is not in the pin file")
    for name in sorted(set(rows) - set(signals)):
        problems.append(f"pin file row {name} is not a DEF signal pin")
    for name in sorted(set(rows) & set(signals)):
        pin = signals[name]
        edge = edge_of(pin, layout.die)
        rects = def_rects(pin, layout)
        if len(rects) != 1:
            problems.append(f"DEF pin {name} has {len(rects)} shapes")
            continue
        layer, x1, y1, x2, y2 = next(iter(rects))
        row_edge, row_layer, x, y, width, height = rows[name]
        row = (to_dbu(x, units, name), to_dbu(y, units, name),
               to_dbu(width, units, name), to_dbu(height, units, name))
        if (row_edge, row_layer, *row) != (edge, layer, x1, y1, x2 - x1, y2 - y1):
            problems.append(f"pin {name}: file {row_edge} {row_layer} "
                            f"{' '.join(f'{float(value):.3f}' for value in rows[name][2:])}, "
                            f"DEF {edge} {layer} {x1 / units:.3f} {y1 / units:.3f} "
                            f"{(x2 - x1) / units:.3f} {(y2 - y1) / units:.3f}")
    return problems


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\r"]
    root = Group("file", [])
    stack = [root]
    position = 0

    def skip_newlines(position):
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return position

    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise ViewError("Liberty has an unbalanced '}'")
            stack.pop()
            position += 1
            continue
        if token in "(){:,":
            raise ViewError(f"Liberty token {token!r} not expected")
        name = token
        position = skip_newlines(position + 1)
        following = tokens[position] if position < len(tokens) else ""
        if following == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            if not value:
                raise ViewError(f"Liberty attribute {name} has no value")
            stack[-1].attributes[name] = " ".join(value)
        elif following == "(":
            args = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in ("\n", ","):
                    args.append(unquote(tokens[position]))
                position += 1
            if position == len(tokens):
                raise ViewError(f"Liberty {name}( is not closed")
            position = skip_newlines(position + 1)
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[name] = args
        else:
            raise ViewError(f"Liberty statement {name} {following} not understood")
    if len(stack) != 1:
        raise ViewError(f"Liberty group {stack[-1].kind} is not closed")
    return root


def numbers(args, what):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{what}: table values not understood")


@dataclass
class LibertyPin:
    name: str
    direction: str
    clock: bool
    timings: list


def liberty_pins(root, top):
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{len(libraries)} library groups, one expected")
    cells = [group for group in libraries[0].groups if group.kind == "cell" and group.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"no cell {top}")
    pins = {}

    def add(group, inherited):
        name = group.args[0] if group.args else ""
        if name in pins:
            raise ViewError(f"Liberty pin {name} appears twice")
        pins[name] = LibertyPin(name, group.attributes.get("direction", inherited),
                                group.attributes.get("clock", "false") == "true",
                                [timing for timing in group.groups if timing.kind == "timing"])

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group, "")
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    add(member, group.attributes.get("direction", ""))
    return pins


def check_liberty(pins, macro, clocks):
    problems = []
    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES}
    supplies = set(macro.pins) - set(signals)
    for name in sorted(set(signals) - set(pins)):
        problems.append(f"LEF pin {name} is not in the model")
    for name in sorted(set(pins) - set(macro.pins)):
        problems.append(f"model pin {name} is not in the LEF")
    # A supply may be left out of a timing model, but never be a signal pin.
    for name in sorted(supplies & set(pins)):
        problems.append(f"supply pin {name} ({macro.pins[name].use} in the LEF) is a signal "
                        f"{pins[name].direction or 'pin'} in the model")
    for name in sorted(set(pins) & set(signals)):
        if pins[name].direction.upper() != signals[name].direction.upper():
            problems.append(f"pin {name}: model direction {pins[name].direction or 'none'}, "
                            f"LEF {signals[name].direction or 'none'}")
    marked = {name for name, pin in pins.items() if pin.clock}
    for name in sorted(set(clocks) - marked):
        problems.append(f"clock port {name} is not a clock in the model")
    for name in sorted(marked - set(clocks)):
        problems.append(f"model pin {name} is a clock, but the constraints make no clock on it")
    return problems


def sdc_clock_ports(path):
    ports = []
    for line in Path(path).read_text().splitlines():
        if line.lstrip().startswith("create_clock"):
            found = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\s*\]", line)
            if not found:
                raise ViewError(f"{path}: clock source not understood: {line.strip()}")
            ports.extend(found.group(1).split())
    if not ports:
        raise ViewError(f"{path}: no create_clock on a port")
    return ports


# ----------------------------------------------------------------------------
# Arcs of the model
# ----------------------------------------------------------------------------

@dataclass
class Arc:
    kind: str       # input (setup) or output (clock to output)
    group: str
    port: str
    clock: str
    load: float     # pF, outputs only
    model: dict     # ns by data edge


def port_group(name):
    return name.split("_")[0]


def table(timing, kind, what):
    for group in timing.groups:
        if group.kind == kind:
            if "values" not in group.complex:
                raise ViewError(f"{what} {kind} has no values")
            index = numbers(group.complex["index_1"], what) if "index_1" in group.complex else None
            return index, numbers(group.complex["values"], what)
    return None


def model_arcs(pins, load_target=LOAD_TARGET_PF):
    """The worst setup and clock-to-output arc of each port group."""
    worst = {}
    for name, pin in sorted(pins.items()):
        if pin.clock:
            continue
        for timing in pin.timings:
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin", "")
            what = f"model pin {name}"
            values = {}
            load = None
            if pin.direction == "input" and kind == "setup_rising":
                for edge in ("rise", "fall"):
                    found = table(timing, f"{edge}_constraint", what)
                    if found:
                        index, data = found
                        if index is not None or len(data) != 1:
                            raise ViewError(f"{what}: setup table with an index is not handled")
                        values[edge] = data[0]
                arc_kind = "input"
            elif pin.direction == "output" and kind == "rising_edge":
                for edge in ("rise", "fall"):
                    found = table(timing, f"cell_{edge}", what)
                    if found:
                        index, data = found
                        if not index or len(index) != len(data):
                            raise ViewError(f"{what}: clock-to-output table without a load index")
                        point = min(range(len(index)), key=lambda position: abs(index[position] - load_target))
                        load = index[point]
                        values[edge] = data[point]
                arc_kind = "output"
            else:
                continue
            if not values:
                raise ViewError(f"{what}: {kind} arc without tables")
            arc = Arc(arc_kind, port_group(name), name, clock, load, values)
            key = (arc.group, arc_kind)
            if key not in worst or max(values.values()) > max(worst[key].model.values()):
                worst[key] = arc
    return [worst[key] for key in sorted(worst)]


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The model is written with port delays, loads and derates set aside, and
# the views are written without driving cells. The flat session takes the
# same conditions. A setup arc is the largest data arrival less clock
# latency plus setup time over the registers of its clock, an output arc
# the arrival at the port from the clock edge.
FLAT_TCL = r"""
set platform $::env(FLAT_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $::env(FLAT_SRAMS) {
  read_lef $platform/lef/$cell.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$::env(FLAT_CELL_VIEW).lib
foreach cell $::env(FLAT_SRAMS) {
  read_liberty $::env(FLAT_KIT)/${cell}_$::env(FLAT_SRAM_VIEW).lib
}
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_SPEF)

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLAT_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
set_input_transition 0 [all_inputs]
set_load -pin_load 0 [all_outputs]

foreach arc $::env(FLAT_ARCS) {
  lassign $arc kind name clock load
  set port [get_ports $name]
  if {$kind eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      set worst none
      foreach end [find_timing_paths -${edge}_from $port -rise_to [get_clocks $clock] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set margin [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e9}]
        if {$worst eq "none" || $margin > $worst} {
          set worst $margin
        }
      }
      puts "flat $kind $name $clock $edge $worst"
    }
  } else {
    set_load -pin_load $load $port
    foreach edge {rise fall} {
      set worst none
      foreach end [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port -path_delay max] {
        set worst [expr {[$end data_arrival_time] * 1e9}]
      }
      puts "flat $kind $name $clock $edge $worst"
    }
    set_load -pin_load 0 $port
  }
}
puts "flat done"
"""


def tcl_arcs(arcs):
    return " ".join(f"{{{arc.kind} {{{arc.port}}} {arc.clock} {arc.load if arc.load is not None else 0}}}"
                    for arc in arcs)


def parse_flat(output, arcs):
    """Flat values by (kind, port, edge); every asked arc must be there."""
    values = {}
    done = False
    for line in output.splitlines():
        if line.strip() == "flat done":
            done = True
            continue
        if not line.startswith("flat "):
            continue
        words = line.split()
        if len(words) != 6:
            raise ViewError(f"flat line not understood: {line}")
        _, kind, port, clock, edge, value = words
        if value != "none":
            try:
                values[(kind, port, edge)] = float(value)
            except ValueError:
                raise ViewError(f"flat line not understood: {line}")
    if not done:
        raise ViewError("flat run did not finish")
    missing = [f"{arc.kind} {arc.port} {edge}" for arc in arcs for edge in arc.model
               if (arc.kind, arc.port, edge) not in values]
    if missing:
        raise ViewError(f"no flat path for {', '.join(missing)}")
    return values


def run_flat(corner, arcs, options):
    cell_view, sram_view = CORNERS[corner]
    work = options.work.resolve()
    script = work / "flat_timing.tcl"
    script.write_text(FLAT_TCL)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ViewError("FLOW_HOME is not set")
    spef = getattr(options, f"spef_{corner}") or options.views / f"{options.top}_{corner}.spef"
    inputs = {"netlist": options.netlist, "SDC": options.sdc, "SPEF": spef}
    for what, path in inputs.items():
        if not Path(path).is_file():
            raise ViewError(f"{what} {path} not found")
    environment = dict(os.environ,
                       FLAT_PLATFORM=str(Path(flow_home) / "platforms" / "ihp-sg13g2"),
                       FLAT_SRAMS=" ".join(SRAM_CELLS), FLAT_KIT=str(options.kit.resolve()),
                       FLAT_CELL_VIEW=cell_view, FLAT_SRAM_VIEW=sram_view,
                       FLAT_NETLIST=str(Path(options.netlist).resolve()), FLAT_TOP=options.top,
                       FLAT_SPEF=str(Path(spef).resolve()), FLAT_SDC=str(Path(options.sdc).resolve()),
                       FLAT_ARCS=tcl_arcs(arcs))
    log = work / f"flat_{corner}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(options.threads),
                                 str(script)], env=environment, cwd=work, capture_output=True, text=True,
                                timeout=FLAT_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ViewError(f"flat run timed out after {FLAT_TIMEOUT_S} s")
    except OSError as error:
        raise ViewError(f"openroad did not start: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ViewError(f"openroad ended with {result.returncode}, see {log}")
    # The timer warns of constraints and parasitics that match nothing, which
    # would change the flat figures without an error, so a warning fails too.
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[(ERROR|WARNING STA-)|Error:", line)]
    if errors:
        raise ViewError(f"{errors[0]}, see {log}")
    return parse_flat(result.stdout, arcs), spef


def compare_arc(model, flat, tolerance=TOLERANCE_NS):
    """Difference of model and flat value, and whether it is within tolerance."""
    difference = model - flat
    return difference, abs(difference) <= tolerance + 1e-9


def compare_timing(arcs, flat):
    lines = []
    for arc in arcs:
        parts = []
        passed = True
        for edge, model in arc.model.items():
            difference, within = compare_arc(model, flat[(arc.kind, arc.port, edge)])
            passed &= within
            parts.append(f"{edge} model {model:.5f} flat {flat[(arc.kind, arc.port, edge)]:.5f} "
                         f"({difference * 1000:+.2f} ps)")
        what = "setup" if arc.kind == "input" else f"clock to output at {arc.load * 1000:g} fF"
        lines.append((passed, f"{arc.group} {arc.port} {what} to {arc.clock}: {', '.join(parts)}"))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

READ_ERRORS = (ViewError, DefError, OSError, ValueError, IndexError, KeyError)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the layout and flat timing")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
    parser.add_argument("--work", type=Path, required=True, help="folder for the flat runs")
    parser.add_argument("--top", default="satl")
    parser.add_argument("--pins", type=Path, help="pin file, default VIEWS/TOP_pins.csv")
    parser.add_argument("--netlist", type=Path, help="default VIEWS/TOP.v")
    parser.add_argument("--sdc", type=Path, help="functional constraints, default VIEWS/TOP_func.sdc")
    parser.add_argument("--kit", type=Path, help="SRAM Liberty views of the flow, default DEF folder/kit")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}", type=Path, help=f"default VIEWS/TOP_{corner}.spef")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    options.pins = options.pins or options.views / f"{options.top}_pins.csv"
    options.netlist = options.netlist or options.views / f"{options.top}.v"
    options.sdc = options.sdc or options.views / f"{options.top}_func.sdc"
    options.kit = options.kit or options.def_file.parent / "kit"
    options.work.mkdir(parents=True, exist_ok=True)

    failures = 0

    def report(passed, check, detail, problems=()):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {check}: {detail}", flush=True)
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")

    def checked(check, action):
        try:
            problems, detail = action()
        except READ_ERRORS as error:
            report(False, check, str(error))
            return False
        report(not problems, check, detail if not problems else f"{len(problems)} problems", problems)
        return not problems

    layout = macro = None
    try:
        layout = read_layout(options.def_file)
    except READ_ERRORS as error:
        report(False, "def", f"{options.def_file}: {error}")
    try:
        macro = read_lef(options.views / f"{options.top}.lef", options.top)
    except READ_ERRORS as error:
        report(False, "lef", str(error))

    if layout and macro:
        checked("lef_abstract", lambda: (check_lef(macro, layout),
                f"SIZE {float(macro.size[0]):.3f} x {float(macro.size[1]):.3f} um, {len(macro.pins)} pins "
                f"match the DEF in layer, rectangle and direction"))
    if layout:
        checked("pin_file", lambda: (check_pin_file(read_pin_file(options.pins), layout),
                f"{options.pins.name} matches the DEF in every pin's edge, layer and rectangle"))

    clocks = None
    try:
        clocks = sdc_clock_ports(options.sdc)
    except READ_ERRORS as error:
        report(False, "sdc", str(error))

    for corner in CORNERS:
        path = options.views / f"{options.top}_{corner}.lib"
        try:
            pins = liberty_pins(parse_liberty(path.read_text()), options.top)
        except READ_ERRORS as error:
            report(False, f"liberty_{corner}", f"{path}: {error}")
            continue
        if macro and clocks:
            checked(f"liberty_{corner}", lambda: (check_liberty(pins, macro, clocks),
                    f"{len(pins)} pins as in the LEF, clocks {' '.join(clocks)}"))
        try:
            arcs = model_arcs(pins)
            if not arcs:
                raise ViewError("no setup or clock-to-output arc in the model")
            flat, spef = run_flat(corner, arcs, options)
        except READ_ERRORS as error:
            report(False, f"timing_{corner}", str(error))
            continue
        for passed, line in compare_timing(arcs, flat):
            report(passed, f"timing_{corner}", f"{line}, ns, SPEF {Path(spef).name}")

    if failures:
        print(f"FAIL check_views: {failures} checks failed")
        return 1
    print("PASS check_views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
