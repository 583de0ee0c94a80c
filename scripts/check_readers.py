"""DEF, LEF, netlist and flow settings readers for the layout checks"""

import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", f"{FLOW_HOME}/platforms/asap7")


class CheckError(Exception):
    """An input that can't be read, so the check can't run"""


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None


# Tcl settings

def split_tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise CheckError(f"unbalanced braces in Tcl list: {text[:60]}")
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            items.append(text[start:index])
    return items


def read_settings(design):
    """Sources the kit file and a level's settings in tclsh and returns the variables as strings"""
    kit = ROOT / "flow/asap7.tcl"
    level = ROOT / f"flow/{design}.tcl"
    for path in (kit, level):
        if not path.is_file():
            raise CheckError(f"no settings file {path.relative_to(ROOT)}")
    script = (
        f"set ::env(PLATFORM_DIR) {{{PLATFORM_DIR}}}\n"
        f"cd {{{ROOT}}}\n"
        f"source {{{kit}}}\n"
        f"source {{{level}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name] && $name ni {env argv argv0 argc tcl_interactive}} {\n"
        "    puts [list $name [set $name]]\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings of {design} don't source: {result.stderr.strip()}")
    words = split_tcl_list(result.stdout)
    return dict(zip(words[0::2], words[1::2]))


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"the flow's settings have no {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise CheckError(f"setting {name} = {settings[name]!r} is not a {kind.__name__}") from None


# LEF

@dataclass
class Layer:
    name: str
    kind: str
    order: int
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing: float = 0.0
    spacing_table: list = field(default_factory=list)

    def spacing_beside(self, width):
        """Spacing that a wire of the given width asks of its neighbours, by the spacing table"""
        rows = [spacing for row_width, spacing in self.spacing_table if row_width <= width]
        return max(rows) if rows else self.spacing


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_physical(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "ENDCAP") or self.name.startswith(("FILLER", "DECAP", "TAPCELL"))


@dataclass
class Library:
    layers: dict = field(default_factory=dict)
    masters: dict = field(default_factory=dict)

    def routing_layers(self):
        ordered = sorted(self.layers.values(), key=lambda layer: layer.order)
        return [layer.name for layer in ordered if layer.kind == "ROUTING"]

    def layer_rank(self, name):
        names = self.routing_layers()
        if name not in names:
            raise CheckError(f"{name} is not a routing layer of the technology")
        return names.index(name) + 1

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF read has the cell {name}")
        return self.masters[name]


LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_BLOCKS = {"SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS"}


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    if index + 1 >= len(tokens):
        raise CheckError(f"LEF block {name} has no END")
    return index + 2


def parse_layer(tokens, index, library):
    name = tokens[index]
    layer = Layer(name, "", len(library.layers))
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "TYPE":
            layer.kind = tokens[index + 1]
        elif keyword == "DIRECTION":
            layer.direction = tokens[index + 1]
        elif keyword == "PITCH" and not layer.pitch:
            layer.pitch = float(tokens[index + 1])
        elif keyword == "WIDTH" and not layer.width:
            layer.width = float(tokens[index + 1])
        elif keyword == "SPACING" and not layer.spacing:
            layer.spacing = float(tokens[index + 1])
        elif keyword == "SPACINGTABLE":
            end = skip_statement(tokens, index)
            row = index + 1
            while row < end:
                if tokens[row] == "WIDTH":
                    layer.spacing_table.append((float(tokens[row + 1]), float(tokens[row + 2])))
                    row += 3
                else:
                    row += 1
            index = end
            continue
        index = skip_statement(tokens, index)
    library.layers[name] = layer
    return index + 2


def parse_macro(tokens, index, library):
    master = Master(tokens[index])
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == master.name):
        keyword = tokens[index]
        if keyword == "CLASS":
            end = skip_statement(tokens, index)
            master.kind = " ".join(tokens[index + 1:end - 1])
            index = end
        elif keyword == "SIZE":
            master.width = float(tokens[index + 1])
            master.height = float(tokens[index + 3])
            index = skip_statement(tokens, index)
        elif keyword == "PIN":
            index = parse_pin(tokens, index + 1, master)
        elif keyword == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            index = skip_statement(tokens, index)
    library.masters[master.name] = master
    return index + 2


def parse_pin(tokens, index, master):
    pin = Pin(tokens[index])
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == pin.name):
        keyword = tokens[index]
        if keyword == "DIRECTION":
            pin.direction = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword == "USE":
            pin.use = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword == "PORT":
            index += 1
            layer = ""
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT":
                    values = [float(value) for value in tokens[index + 1:index + 5]]
                    pin.shapes.append((layer, *values))
                index = skip_statement(tokens, index)
            index += 1
        else:
            index = skip_statement(tokens, index)
    master.pins[pin.name] = pin
    return index + 2


def read_lefs(paths):
    library = Library()
    for path in paths:
        tokens = LEF_TOKEN.findall(re.sub(r"#[^\n]*", "", read_text(path)))
        index = 0
        try:
            while index < len(tokens):
                keyword = tokens[index]
                if keyword == "LAYER":
                    index = parse_layer(tokens, index + 1, library)
                elif keyword == "MACRO":
                    index = parse_macro(tokens, index + 1, library)
                elif keyword in LEF_BLOCKS:
                    name = keyword if keyword in ("UNITS", "PROPERTYDEFINITIONS") else tokens[index + 1]
                    index = skip_block(tokens, index + 1, name)
                elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                    break
                else:
                    index = skip_statement(tokens, index)
        except (IndexError, ValueError) as error:
            raise CheckError(f"cannot parse {path} near token {index}: {error}") from None
    return library


def kit_lefs(settings):
    """The LEF files that the flow reads, where they lie"""
    paths = [setting(settings, "tech_lef")]
    paths += split_tcl_list(setting(settings, "cell_lefs"))
    if "sram_lef" in settings:
        paths.append(settings["sram_lef"])
    return paths


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)


@dataclass
class Wire:
    net: str
    layer: str
    width: int
    points: list


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    tracks: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_wires: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    wires: list = field(default_factory=list)

    def um(self, value):
        return value / self.dbu


DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")


def def_statements(path):
    """Yields (section, tokens) for each statement of a DEF file"""
    section = ""
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END":
                section = ""
                continue
            if not tokens and not section and words[0] in DEF_SECTIONS:
                section = words[0]
                continue
            tokens.extend(words)
            if tokens[-1] == ";" or tokens[-1].endswith(";"):
                if tokens[-1] != ";":
                    tokens[-1] = tokens[-1][:-1]
                    tokens.append(";")
                yield section, tokens[:-1]
                tokens = []
    if tokens:
        raise CheckError(f"{path} ends inside a statement")


def parse_point(tokens, index, previous):
    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    index += 3
    while tokens[index] != ")":
        index += 1
    return (x, y), index + 1


def parse_component(tokens):
    component = Component(tokens[1], tokens[2])
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            component.status = token
            component.x = int(tokens[index + 2])
            component.y = int(tokens[index + 3])
            component.orient = tokens[index + 5]
    return component


def parse_def_pin(tokens):
    pin = DefPin(tokens[1])
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin.net = tokens[index + 1]
        elif token == "DIRECTION":
            pin.direction = tokens[index + 1]
        elif token == "USE":
            pin.use = tokens[index + 1]
        elif token == "SPECIAL":
            pin.special = True
        elif token == "PORT":
            shapes = []
        elif token == "LAYER":
            (x0, y0), after = parse_point(tokens, index + 2, (0, 0))
            (x1, y1), after = parse_point(tokens, after, (0, 0))
            shapes.append((tokens[index + 1], x0, y0, x1, y1))
            index = after - 1
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orient = tokens[index + 5]
            for layer, x0, y0, x1, y1 in shapes:
                pin.shapes.append((layer, *place_rect((x0, y0, x1, y1), (x, y), orient)))
        index += 1
    return pin


def place_rect(rect, origin, orient):
    x0, y0, x1, y1 = rect
    corners = [turn_point(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def turn_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def parse_wires(tokens, net, start, wires):
    index = start
    layer = ""
    width = 0
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            if points:
                wires.append(Wire(net, layer, width, points))
            layer = tokens[index + 1]
            index += 2
            width = 0
            if tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            points = []
            continue
        elif token == "RECT" and tokens[index + 1] == "(":
            while tokens[index] != ")":
                index += 1
        elif token == "(":
            previous = points[-1] if points else (0, 0)
            point, index = parse_point(tokens, index, previous)
            points.append(point)
            continue
        elif token == "+" and tokens[index + 1] == "RECT":
            if points:
                wires.append(Wire(net, layer, width, points))
            layer = tokens[index + 2]
            width = 0
            points = []
            index += 3
            continue
        elif token == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "SHIELDNET", "VOLTAGE", "POLYGON", "VIA"):
            if points:
                wires.append(Wire(net, layer, width, points))
            points = []
            layer = ""
        index += 1
    if points:
        wires.append(Wire(net, layer, width, points))


def read_def(path, wire_layers=()):
    """Reads a DEF, with the signal wires of the layers named"""
    if not Path(path).is_file():
        raise CheckError(f"no DEF at {path}")
    design = Design()
    try:
        for section, tokens in def_statements(path):
            keyword = tokens[0]
            if not section:
                if keyword == "DESIGN":
                    design.name = tokens[1]
                elif keyword == "UNITS":
                    design.dbu = int(tokens[3])
                elif keyword == "DIEAREA":
                    points = [int(value) for value in tokens if value.lstrip("-").isdigit()]
                    xs, ys = points[0::2], points[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    design.rows.append(tokens)
                elif keyword == "TRACKS":
                    design.tracks.append((tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6]), tokens[8:]))
            elif keyword != "-":
                continue
            elif section == "COMPONENTS":
                component = parse_component(tokens)
                design.components[component.name] = component
            elif section == "PINS":
                pin = parse_def_pin(tokens)
                design.pins[pin.name] = pin
            elif section == "BLOCKAGES":
                parse_blockage(tokens, design)
            elif section == "SPECIALNETS":
                start = tokens.index("+") if "+" in tokens else len(tokens)
                parse_wires(tokens, tokens[1], start, design.special_wires)
            elif section == "NETS":
                parse_net(tokens, design, wire_layers)
    except (IndexError, ValueError, KeyError) as error:
        raise CheckError(f"cannot parse {path}: {type(error).__name__} {error}") from None
    if not design.dbu or not design.die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def parse_blockage(tokens, design):
    kind = tokens[1]
    layer = tokens[2] if kind == "LAYER" else ""
    except_pg = "EXCEPTPGNET" in tokens
    index = tokens.index("RECT") if "RECT" in tokens else -1
    while index >= 0 and index < len(tokens) and tokens[index] == "RECT":
        (x0, y0), after = parse_point(tokens, index + 1, (0, 0))
        (x1, y1), after = parse_point(tokens, after, (0, 0))
        design.blockages.append((kind, layer, except_pg, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        index = after
    if index < 0:
        raise CheckError(f"blockage {' '.join(tokens[:6])} has no RECT")


def parse_net(tokens, design, wire_layers):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 3
        while tokens[index] != ")":
            index += 1
        index += 1
    design.nets[name] = connections
    layers = set()
    for position in range(index, len(tokens) - 1):
        if tokens[position] in ("ROUTED", "FIXED", "COVER", "NEW") and tokens[position + 1] != "(":
            layers.add(tokens[position + 1])
    if layers:
        design.net_layers[name] = layers
    if layers & set(wire_layers):
        wires = []
        parse_wires(tokens, name, index, wires)
        design.wires += [wire for wire in wires if wire.layer in wire_layers]


def core_area(design):
    """The core as the bounding box of the rows, in DEF units"""
    if not design.rows:
        raise CheckError("the DEF has no rows")
    starts = []
    for row in design.rows:
        x, y = int(row[3]), int(row[4])
        count_x = int(row[7])
        step_x = int(row[11]) if len(row) > 11 else 0
        starts.append((x, y, x + count_x * step_x))
    heights = sorted({y for _, y, _ in starts})
    if len(heights) < 2:
        raise CheckError("the DEF has a single row height")
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in starts), heights[0],
            max(row[2] for row in starts), heights[-1] + height)


def component_rect(component, master, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


# Verilog netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist_cells(path):
    """Yields (master, instance) for every cell or module instance in a structural netlist"""
    text = read_text(path)
    if "module" not in text:
        raise CheckError(f"{path} holds no Verilog module")
    for match in INSTANCE.finditer(text):
        master, instance = match.groups()
        if master not in KEYWORDS:
            yield master, instance
