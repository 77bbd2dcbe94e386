import re

from layout_db import LayoutError

_assignment = re.compile(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$")
_tcl_set = re.compile(r"^\s*set\s+(?:::env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.+)$")
_routing_layers = re.compile(r"set_routing_layers\b(.*)")


class Settings:
    def __init__(self):
        self.values = {}
        self.routing_layers = []
        self.files = []

    def number_list(self, name):
        text = self.values.get(name, "").strip().strip('"{}')
        if not text:
            return None
        try:
            return [float(value) for value in text.split()]
        except ValueError:
            raise LayoutError(f"cannot read {name} = {self.values[name]}")

    def box(self, name):
        numbers = self.number_list(name)
        if numbers is None:
            return None
        if len(numbers) != 4:
            raise LayoutError(f"{name} holds {len(numbers)} numbers, not 4")
        return tuple(numbers)

    def core_area(self):
        return self.box("CORE_AREA")

    def die_area(self):
        return self.box("DIE_AREA")

    def macro_halo(self):
        # the rows are cut this far from a macro, which is the keep-out that cells see
        across = self.number_list("MACRO_ROWS_HALO_X")
        up = self.number_list("MACRO_ROWS_HALO_Y")
        if across and up:
            return (across[0], up[0])
        for name in ("MACRO_BLOCKAGE_HALO", "MACRO_PLACE_HALO"):
            numbers = self.number_list(name)
            if numbers is not None:
                if len(numbers) == 1:
                    numbers = numbers * 2
                if len(numbers) != 2:
                    raise LayoutError(f"{name} holds {len(numbers)} numbers, not 1 or 2")
                return tuple(numbers)
        return None


def read_settings(paths):
    settings = Settings()
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LayoutError(f"cannot read the settings {path}: {error}")
        settings.files.append(path)
        text = text.replace("\\\n", " ")
        tcl = path.endswith(".tcl")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if tcl:
                match = _tcl_set.match(line)
                if match:
                    settings.values[match.group(1)] = match.group(2).strip()
                layers = _routing_layers.search(line)
                if layers:
                    for kind, low, high in re.findall(r"-(signal|clock)\s+\{?(\w+)-(\w+)\}?", layers.group(1)):
                        settings.routing_layers.append((kind, low, high))
                continue
            match = _assignment.match(line)
            if match:
                name, operator, value = match.groups()
                if operator == "?=" and name in settings.values:
                    continue
                if operator == "+=":
                    value = settings.values.get(name, "") + " " + value
                settings.values[name] = value.strip()
    return settings
