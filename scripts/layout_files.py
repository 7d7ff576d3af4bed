import re
from pathlib import Path


class LayoutError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing file {path}")
    return path.read_text()


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


# LEF
def read_lef_macros(paths):
    """Size and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body, re.M)
            if not size or not kind:
                raise LayoutError(f"macro {match.group(1)} in {path} has no SIZE or CLASS")
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part),
            }
    if not macros:
        raise LayoutError("no macros in the LEF files")
    return macros


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            raise LayoutError(f"no UNITS or DIEAREA in {path}")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.text = text
        self.rows = self._rows()
        self.components = self._components()

    def _rows(self):
        rows = []
        pattern = r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for match in re.finditer(pattern, self.text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        if not rows:
            raise LayoutError(f"no ROW in {self.path}")
        return rows

    def _components(self):
        count, body = section(self.text, "COMPONENTS", self.path)
        components = {}
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry:
                continue
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
            if not match:
                raise LayoutError(f"unparsed component line in {self.path}: {entry[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        if len(components) != count:
            raise LayoutError(f"{len(components)} components read from {self.path}, its header says {count}")
        return components

    def um(self, value):
        return value / self.dbu

    def core_box(self, row_height):
        """Bounding box of the rows, in database units; row_height in database units."""
        x0 = min(row[1] for row in self.rows)
        y0 = min(row[2] for row in self.rows)
        x1 = max(row[1] + row[3] * row[5] for row in self.rows)
        y1 = max(row[2] + row_height for row in self.rows)
        return x0, y0, x1, y1

    def wires(self, layer, default_width):
        """Wire segments and rectangles on one layer, in both net sections, as
        (net, x0, y0, x1, y1, width) in database units. Regular wires take default_width."""
        shapes = []
        for name in ("SPECIALNETS", "NETS"):
            if not re.search(rf"^{name}\s+\d+\s*;", self.text, re.M):
                if name == "SPECIALNETS":
                    raise LayoutError(f"no SPECIALNETS section in {self.path}")
                continue
            _, body = section(self.text, name, self.path)
            shapes.extend(_net_wires(body, layer, name == "SPECIALNETS", default_width, self.path))
        return shapes


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def _net_wires(body, layer, special, default_width, path):
    shapes = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            raise LayoutError(f"unparsed net in {path}: {entry[:80]}")
        net = head.group(1)
        for part in re.split(r"(?<=\s)(?:ROUTED|FIXED|COVER|NEW)(?=\s)", entry)[1:]:
            tokens = part.split()
            if not tokens or tokens[0] != layer:
                continue
            if special:
                if len(tokens) < 2 or not re.fullmatch(r"\d+", tokens[1]):
                    raise LayoutError(f"special wire without width on net {net} in {path}")
                width = int(tokens[1])
            else:
                width = None
            if special:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            else:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
            if rect:
                # a regular net's RECT is relative to the point before it, a special one is absolute
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                if not special:
                    points = re.findall(POINT, part[:rect.start()])
                    if not points:
                        raise LayoutError(f"RECT without a point on net {net} in {path}")
                    px, py = int(points[-1][0]), int(points[-1][1])
                    x0, y0, x1, y1 = x0 + px, y0 + py, x1 + px, y1 + py
                shapes.append((net, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1),
                               min(abs(x1 - x0), abs(y1 - y0))))
                continue
            if "POLYGON" in part:
                raise LayoutError(f"POLYGON on {layer} of net {net} is not read")
            points = []
            for x, y, _extension in re.findall(POINT, part):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            if width is None:
                width = default_width
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax != bx and ay != by:
                    raise LayoutError(f"diagonal wire on net {net} in {path}")
                half = width // 2
                if ay == by:
                    shapes.append((net, min(ax, bx), ay - half, max(ax, bx), ay + half, width))
                else:
                    shapes.append((net, ax - half, min(ay, by), ax + half, max(ay, by), width))
    return shapes


# TABLE OF USED SPARES
def read_spares_used(path):
    """Lines of a table of spare cells taken into use: tab-separated instance, master, group and function,
    '#' lines being comments. Returns [(line number, instance, master, group, function)]."""
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 4 or not all(fields):
            raise LayoutError(f"unparsed line {number} of {path} (not four tab-separated fields): {line[:80]}")
        entries.append((number, *fields))
    return entries
