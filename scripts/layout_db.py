import gzip
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, "r", errors="replace")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")


def plain_name(name):
    return name.replace("\\", "")


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    cell_class: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.cell_class.startswith("BLOCK")

    def is_physical_only(self):
        return self.cell_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP",
                                   "ENDCAP PRE", "ENDCAP POST", "CORE ANTENNACELL")


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)
    sites: dict = field(default_factory=dict)

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise LayoutError(f"layer {layer} is not a routing layer of the technology LEF")
        return self.routing_layers.index(layer)


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        _read_one_lef(path, library)
    if not library.macros:
        raise LayoutError("no MACRO found in the LEF files")
    return library


def _read_one_lef(path, library):
    macro = None
    pin = None
    layer_name = None
    layer_type = None
    site = None
    in_port = False
    port_layer = None
    skip_until = None
    with open_text(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]

            # technology part
            if skip_until is not None:
                if key == "END" and len(words) >= 2 and words[1] == skip_until:
                    skip_until = None
                continue
            if macro is None and layer_name is None and site is None:
                if key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip_until = key
                    continue
                if key in ("VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                    skip_until = words[1]
                    continue
            if macro is None:
                if key == "LAYER" and len(words) >= 2 and layer_name is None and site is None:
                    layer_name = words[1]
                    layer_type = None
                    continue
                if layer_name is not None:
                    if key == "TYPE" and layer_type is None:
                        layer_type = words[1]
                        if layer_type == "ROUTING" and layer_name not in library.routing_layers:
                            library.routing_layers.append(layer_name)
                    elif key == "END" and len(words) >= 2 and words[1] == layer_name:
                        layer_name = None
                    continue
                if key == "SITE" and len(words) >= 2:
                    site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE":
                        library.sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and len(words) >= 2 and words[1] == site:
                        site = None
                    continue
                if key == "MACRO":
                    macro = Macro(words[1])
                    library.macros[macro.name] = macro
                continue

            # cell part
            if pin is not None:
                if key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key == "PORT":
                    in_port = True
                elif in_port and key == "LAYER":
                    port_layer = words[1]
                elif in_port and key == "RECT" and port_layer is not None:
                    numbers = [float(value) for value in words[1:5] if value != "MASK"]
                    if len(words) > 5 and words[1] == "MASK":
                        numbers = [float(value) for value in words[3:7]]
                    pin.rects.append((port_layer, *numbers[:4]))
                elif in_port and key == "END" and len(words) == 1:
                    in_port = False
                    port_layer = None
                elif key == "END" and len(words) >= 2 and words[1] == pin.name:
                    pin = None
                    in_port = False
                continue
            if key == "CLASS":
                macro.cell_class = " ".join(words[1:])
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif key == "END" and len(words) >= 2 and words[1] == macro.name:
                macro = None


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None


@dataclass
class PortPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    rects: list = field(default_factory=list)
    x: float = None
    y: float = None


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    use: str = "SIGNAL"
    layers: set = field(default_factory=set)


@dataclass
class Design:
    name: str = ""
    dbu: float = 0.0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_nets: dict = field(default_factory=dict)
    sections: set = field(default_factory=set)

    def core_box(self):
        if not self.rows:
            raise LayoutError("the DEF has no ROW")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


_point = re.compile(r"\(\s*(-?[\d.]+|\*)\s+(-?[\d.]+|\*)\s*(-?[\d.]+)?\s*\)")
_connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\+\s*SYNTHESIZED\s*)?\)")


_sections = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS",
             "GROUPS", "NONDEFAULTRULES", "SCANCHAINS", "PROPERTYDEFINITIONS", "FILLS",
             "STYLES", "PINPROPERTIES", "SLOTS"}


def _statements(handle, skip=()):
    section = None
    buffer = []
    for raw in handle:
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if section in skip:
            if line.split()[:2] == ["END", section]:
                yield section, "END"
                section = None
            continue
        if buffer:
            buffer.append(line)
            if line.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []
            continue
        if section is not None:
            if line.startswith("- "):
                if line.endswith(";"):
                    yield section, line
                else:
                    buffer = [line]
            elif line.split()[:2] == ["END", section]:
                yield section, "END"
                section = None
            continue
        words = line.split()
        if words[0] in _sections:
            section = words[0]
            yield section, "BEGIN"
        elif words[0] != "END":
            yield None, line
    if buffer or section is not None:
        raise LayoutError("the DEF ends inside a statement or section")


def read_def(path, want_nets=True, want_special=True):
    design = Design()
    with open_text(path) as handle:
        skip = (() if want_nets else ("NETS",)) + (() if want_special else ("SPECIALNETS",))
        for section, text in _statements(handle, skip):
            if text == "BEGIN":
                design.sections.add(section)
                continue
            if text == "END":
                continue
            if section is None:
                _header(design, text)
            elif section == "COMPONENTS":
                _component(design, text)
            elif section == "PINS":
                _port(design, text)
            elif section == "NETS" and want_nets:
                _net(text, design.nets, False)
            elif section == "SPECIALNETS":
                _net(text, design.special_nets, True)
    if design.dbu <= 0:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise LayoutError(f"{path} has no DIEAREA")
    for wanted in ("COMPONENTS", "PINS") + (("NETS",) if want_nets else ()):
        if wanted not in design.sections:
            raise LayoutError(f"{path} has no {wanted} section")
    return design


def _header(design, text):
    words = text.replace(";", " ").split()
    if not words:
        return
    if words[0] == "DESIGN" and len(words) > 1:
        design.name = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design.dbu = float(words[3])
    elif words[0] == "DIEAREA":
        points = [(float(x), float(y)) for x, y, _ in _point.findall(text)]
        if len(points) < 2:
            raise LayoutError(f"cannot read the DIEAREA line: {text}")
        xs = [p[0] / design.dbu for p in points]
        ys = [p[1] / design.dbu for p in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif words[0] == "ROW":
        # ROW name site x y orient DO nx BY ny STEP sx sy
        try:
            x = float(words[3]) / design.dbu
            y = float(words[4]) / design.dbu
            count_x = int(words[7])
            count_y = int(words[9])
            step_x = float(words[12]) / design.dbu if len(words) > 12 else 0.0
            step_y = float(words[13]) / design.dbu if len(words) > 13 else 0.0
        except (IndexError, ValueError):
            raise LayoutError(f"cannot read the ROW line: {text}")
        design.rows.append([x, y, count_x, count_y, step_x, step_y, words[2]])


def finish_rows(design, library):
    """turns rows into boxes once the site sizes are known"""
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        if site not in library.sites:
            raise LayoutError(f"row site {site} is not in the LEF files")
        site_width, site_height = library.sites[site]
        width = count_x * (step_x or site_width) if count_x > 1 else site_width
        height = count_y * (step_y or site_height) if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    design.rows = boxes


def _component(design, text):
    words = text.rstrip(";").split()
    if len(words) < 3:
        raise LayoutError(f"cannot read the component: {text[:120]}")
    component = Component(plain_name(words[1]), words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                try:
                    component.status = key
                    component.x = float(words[index + 3]) / design.dbu
                    component.y = float(words[index + 4]) / design.dbu
                    component.orient = words[index + 6]
                except (IndexError, ValueError):
                    raise LayoutError(f"cannot read the placement of {component.name}")
                index += 7
                continue
            if key == "HALO":
                offset = index + 2
                if words[offset] == "SOFT":
                    offset += 1
                try:
                    component.halo = tuple(float(value) / design.dbu for value in words[offset:offset + 4])
                except ValueError:
                    raise LayoutError(f"cannot read the halo of {component.name}")
                index = offset + 4
                continue
        index += 1
    design.components[component.name] = component


def _port(design, text):
    words = text.rstrip(";").split()
    pin = PortPin(plain_name(words[1]))
    index = 2
    layer = None
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin.net = plain_name(words[index + 2])
            elif key == "DIRECTION":
                pin.direction = words[index + 2]
            elif key == "USE":
                pin.use = words[index + 2]
            elif key == "LAYER":
                layer = words[index + 2]
                pin.layers.append(layer)
                tail = " ".join(words[index + 3:index + 16])
                points = _point.findall(tail)
                if len(points) >= 2:
                    (x1, y1, _), (x2, y2, _) = points[:2]
                    pin.rects.append((layer, float(x1) / design.dbu, float(y1) / design.dbu,
                                      float(x2) / design.dbu, float(y2) / design.dbu))
            elif key in ("PLACED", "FIXED", "COVER"):
                try:
                    pin.x = float(words[index + 3]) / design.dbu
                    pin.y = float(words[index + 4]) / design.dbu
                except (IndexError, ValueError):
                    raise LayoutError(f"cannot read the placement of pin {pin.name}")
        index += 1
    design.pins[pin.name] = pin


_route_layer = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")
_net_options = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY|SHAPE|"
                          r"ORIGINAL|PATTERN|NONDEFAULTRULE|ESTCAP|FIXEDBUMP|FREQUENCY|XTALK|"
                          r"SHIELDNET|VPIN|SUBNET|VOLTAGE|WIDTH)\b")


def _net(text, table, with_layers):
    words = text.split(None, 2)
    if len(words) < 2:
        raise LayoutError(f"cannot read the net: {text[:120]}")
    net = Net(plain_name(words[1]))
    body = words[2] if len(words) > 2 else ""
    option = _net_options.search(body)
    head = body[:option.start()] if option else body
    routing = body[option.start():] if option else ""
    for instance, pin, _ in _connection.findall(head):
        net.connections.append((plain_name(instance), plain_name(pin)))
    use = re.search(r"\+\s*USE\s+(\w+)", routing)
    if use:
        net.use = use.group(1)
    if routing and with_layers:
        net.layers.update(_route_layer.findall(routing))
    table[net.name] = net


_orient_maps = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (h - y, w - x),
    "FE": lambda x, y, w, h: (y, x),
}


def placed_box(component, macro):
    if component.orient not in _orient_maps:
        raise LayoutError(f"unknown orientation {component.orient} of {component.name}")
    if component.orient in ("N", "S", "FN", "FS"):
        return (component.x, component.y, component.x + macro.width, component.y + macro.height)
    return (component.x, component.y, component.x + macro.height, component.y + macro.width)


def placed_rect(component, macro, rect):
    transform = _orient_maps[component.orient]
    x1, y1 = transform(rect[0], rect[1], macro.width, macro.height)
    x2, y2 = transform(rect[2], rect[3], macro.width, macro.height)
    return (component.x + min(x1, x2), component.y + min(y1, y2),
            component.x + max(x1, x2), component.y + max(y1, y2))


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else None
