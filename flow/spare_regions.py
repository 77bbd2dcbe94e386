#!/usr/bin/env python3
import math
import sys
from collections import defaultdict

KINDS = ("loop", "lnk", "cfg", "core")


class Sites:
    def __init__(self):
        self.rows = []
        self.macros = []
        self.fixed = []
        self.pins = []
        self.registers = []
        self.clusters = {}
        self.cells = defaultdict(list)
        self.pairs = {}
        self.region = {}
        self.settings = {}


def read_sites(path):
    sites = Sites()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key == "core":
                sites.core = tuple(int(v) for v in values[:4])
                sites.unit = float(values[4])
            elif key == "die":
                sites.die = tuple(int(v) for v in values)
            elif key == "row":
                x, y, count, spacing, height = (int(v) for v in values[:5])
                sites.rows.append((x, y, count, spacing, height, values[5]))
            elif key == "macro":
                sites.macros.append((tuple(int(v) for v in values[:4]), int(values[4]), int(values[5]), values[6]))
            elif key == "fixed":
                sites.fixed.append(tuple(int(v) for v in values))
            elif key == "pin":
                sites.pins.append((int(values[0]), int(values[1])))
            elif key == "register":
                sites.registers.append((int(values[0]), int(values[1]), values[2]))
            elif key == "cluster":
                sites.clusters[values[0]] = values[1]
            elif key == "pair":
                sites.pairs[values[0]] = (int(values[1]), int(values[2]), values[3])
            elif key == "cell":
                sites.cells[values[0]].append((values[1], int(values[2])))
            elif key == "region":
                sites.region[values[0]] = float(values[1])
            elif key == "setting":
                sites.settings[values[0]] = float(values[1])
            else:
                raise ValueError(f"cannot read the line: {line.strip()}")
    return sites


class Grid:
    """Free sites by row level and column, counted from the lowest row and the core's left edge."""

    def __init__(self, sites):
        spacings = {row[3] for row in sites.rows}
        heights = {row[4] for row in sites.rows}
        if len(spacings) != 1 or len(heights) != 1:
            raise ValueError(f"rows of several sites: widths {spacings}, heights {heights}")
        self.width = spacings.pop()
        self.height = heights.pop()
        self.x0 = sites.core[0]
        self.y0 = min(row[1] for row in sites.rows)
        top = max(row[1] for row in sites.rows)
        self.levels = (top - self.y0) // self.height + 1
        self.columns = (sites.core[2] - self.x0) // self.width
        self.free = [bytearray(self.columns) for _ in range(self.levels)]
        self.orient = [None] * self.levels
        for x, y, count, _, _, orient in sites.rows:
            if (y - self.y0) % self.height or (x - self.x0) % self.width:
                raise ValueError(f"row at ({x}, {y}) is off the site grid")
            level = (y - self.y0) // self.height
            if self.orient[level] not in (None, orient):
                raise ValueError(f"rows of level {level} differ in orientation")
            self.orient[level] = orient
            first = (x - self.x0) // self.width
            self.free[level][first:first + count] = b"\x01" * count

    def block(self, box):
        x1, y1, x2, y2 = box
        low = max(0, int((y1 - self.y0) // self.height))
        high = min(self.levels, int(-(-(y2 - self.y0) // self.height)))
        first = max(0, int((x1 - self.x0) // self.width))
        last = min(self.columns, int(-(-(x2 - self.x0) // self.width)))
        for level in range(low, high):
            if self.y0 + level * self.height < y2 and self.y0 + (level + 1) * self.height > y1 and last > first:
                self.free[level][first:last] = bytes(last - first)

    def site_area(self):
        return self.width * self.height


def keep_outs(sites, depth):
    """Macro halos, the channel that each macro's pins face, and the channels under the die's pins."""
    boxes = []
    for (x1, y1, x2, y2), halo_x, halo_y, edge in sites.macros:
        boxes.append(("halo", (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)))
        channel = {
            "west": (x1 - depth, y1 - halo_y, x1, y2 + halo_y),
            "east": (x2, y1 - halo_y, x2 + depth, y2 + halo_y),
            "south": (x1 - halo_x, y1 - depth, x2 + halo_x, y1),
            "north": (x1 - halo_x, y2, x2 + halo_x, y2 + depth),
        }.get(edge)
        if channel:
            boxes.append(("macro pins", channel))

    core_x1, core_y1, core_x2, core_y2 = sites.core
    die_x1, die_y1, die_x2, die_y2 = sites.die
    edges = defaultdict(list)
    for x, y in sites.pins:
        distance = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(distance, key=distance.get)
        edges[edge].append(x if edge in ("north", "south") else y)
    for edge, positions in edges.items():
        positions.sort()
        stretches = [[positions[0], positions[0]]]
        for position in positions[1:]:
            if position - stretches[-1][1] > 2 * depth:
                stretches.append([position, position])
            else:
                stretches[-1][1] = position
        for first, last in stretches:
            box = {
                "north": (first - depth, core_y2 - depth, last + depth, core_y2),
                "south": (first - depth, core_y1, last + depth, core_y1 + depth),
                "west": (core_x1, first - depth, core_x1 + depth, last + depth),
                "east": (core_x2 - depth, first - depth, core_x2, last + depth),
            }[edge]
            boxes.append(("die pins", box))
    return boxes


class Bins:
    """Free site area on a coarse grid."""

    def __init__(self, grid, size):
        self.grid = grid
        self.levels = max(1, round(size / grid.height))
        self.columns = max(1, round(size / grid.width))
        self.rows = -(-grid.levels // self.levels)
        self.cols = -(-grid.columns // self.columns)
        self.area = [[0.0] * self.cols for _ in range(self.rows)]
        site = grid.site_area()
        for level in range(grid.levels):
            row = level // self.levels
            free = grid.free[level]
            for col in range(self.cols):
                count = free[col * self.columns:(col + 1) * self.columns].count(1)
                if count:
                    self.area[row][col] += count * site

    def centre(self, row, col):
        grid = self.grid
        x = grid.x0 + (col + 0.5) * self.columns * grid.width
        y = grid.y0 + (row + 0.5) * self.levels * grid.height
        return x, y

    def index(self, x, y):
        grid = self.grid
        row = min(self.rows - 1, max(0, int((y - grid.y0) // (self.levels * grid.height))))
        col = min(self.cols - 1, max(0, int((x - grid.x0) // (self.columns * grid.width))))
        return row, col

    def near(self, registers, radius):
        """Bins with free rows that have one of the registers within the radius."""
        marked = set()
        for x, y in registers:
            low = self.index(x, y - radius)[0]
            high = self.index(x, y + radius)[0]
            for row in range(low, high + 1):
                dy = self.centre(row, 0)[1] - y
                if abs(dy) > radius:
                    continue
                reach = math.sqrt(radius * radius - dy * dy)
                for col in range(self.index(x - reach, y)[1], self.index(x + reach, y)[1] + 1):
                    if self.area[row][col] > 0 and abs(self.centre(row, col)[0] - x) <= reach:
                        marked.add((row, col))
        return marked


def bisect(points, count):
    """Seeds for count regions: cut the points along the longer side at the share of free area."""
    if count == 1:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    share = (count // 2) / count
    total = sum(p[2] for p in ordered)
    running = 0.0
    cut = len(ordered) - 1
    for index, point in enumerate(ordered):
        running += point[2]
        if running >= share * total:
            cut = index + 1
            break
    cut = min(max(cut, 1), len(ordered) - 1)
    return bisect(ordered[:cut], count // 2) + bisect(ordered[cut:], count - count // 2)


def centroid(points):
    total = sum(p[2] for p in points)
    return (sum(p[0] * p[2] for p in points) / total, sum(p[1] * p[2] for p in points) / total)


def regions(points, count, rounds=40):
    """Regions of about equal free area: seeds by bisection, then rounds of nearest-centre assignment;
    a centre left without points restarts at the far end of the largest region."""
    if count >= len(points):
        return [[point] for point in points]
    parts = bisect(points, count)
    centres = [centroid(part) for part in parts]
    for _ in range(rounds):
        parts = [[] for _ in centres]
        for point in points:
            best = min(range(len(centres)),
                       key=lambda i: (point[0] - centres[i][0]) ** 2 + (point[1] - centres[i][1]) ** 2)
            parts[best].append(point)
        for index, part in enumerate(parts):
            if not part:
                largest = max(range(len(parts)), key=lambda i: sum(p[2] for p in parts[i]))
                centre = centres[largest]
                far = max(parts[largest], key=lambda p: (p[0] - centre[0]) ** 2 + (p[1] - centre[1]) ** 2)
                parts[largest].remove(far)
                parts[index] = [far]
        moved = [centroid(part) for part in parts]
        if all(abs(a[0] - b[0]) + abs(a[1] - b[1]) < 1 for a, b in zip(moved, centres)):
            break
        centres = moved
    return parts


def middle(points, rounds=200):
    """The point nearest to the farthest part of a region: a step towards the farthest point each round,
    shorter each time."""
    x, y = centroid(points)
    for step in range(1, rounds + 1):
        far = max(points, key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)
        x += (far[0] - x) / (step + 1)
        y += (far[1] - y) / (step + 1)
    return x, y


def fitting(grid, bins, depth, width):
    """For each bin, the centre nearest the bin's own of a free block of depth levels and width columns,
    where one has its centre in the bin."""
    best = {}
    for level in range(grid.levels - depth + 1):
        if any(grid.orient[level + j] is None for j in range(depth)):
            continue
        mask = int.from_bytes(grid.free[level], "big")
        for j in range(1, depth):
            mask &= int.from_bytes(grid.free[level + j], "big")
        if not mask:
            continue
        free = mask.to_bytes(grid.columns, "big")
        y = grid.y0 + (level + depth / 2) * grid.height
        start = free.find(1)
        while start >= 0:
            end = free.find(0, start)
            end = grid.columns if end < 0 else end
            if end - start >= width:
                x1 = grid.x0 + (start + width / 2) * grid.width
                x2 = grid.x0 + (end - width / 2) * grid.width
                row, first = bins.index(x1, y)
                last = bins.index(x2, y)[1]
                for col in range(first, last + 1):
                    cx, cy = bins.centre(row, col)
                    centre = (min(max(cx, x1), x2), y)
                    offset = (centre[0] - cx) ** 2 + (centre[1] - cy) ** 2
                    if (row, col) not in best or offset < best[(row, col)][0]:
                        best[(row, col)] = (offset, centre)
            start = free.find(1, end)
    return {key: centre for key, (_, centre) in best.items()}


def hull(points):
    """Corners of the convex hull, which hold the farthest point from any place."""
    ordered = sorted(set((p[0], p[1]) for p in points))
    if len(ordered) < 3:
        return ordered

    def turn(o, a, b):
        return (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])

    lower = []
    upper = []
    for point in ordered:
        while len(lower) >= 2 and turn(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(ordered):
        while len(upper) >= 2 and turn(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


def reach(place, corners):
    return max((x - place[0]) ** 2 + (y - place[1]) ** 2 for x, y in corners)


def assign(points, places, fixed):
    """Each point's nearest place, where no fixed place lies nearer; the regions and the largest squared
    distance."""
    parts = [[] for _ in places]
    worst = 0.0
    for point in points:
        index, distance = min(((i, (point[0] - c[0]) ** 2 + (point[1] - c[1]) ** 2) for i, c in enumerate(places)),
                              key=lambda pair: pair[1])
        held = min(((point[0] - c[0]) ** 2 + (point[1] - c[1]) ** 2 for c in fixed), default=distance + 1)
        if held < distance:
            distance = held
        else:
            parts[index].append(point)
        worst = max(worst, distance)
    return parts, worst


def refine(points, places, fixed, candidates, rounds=40):
    """Each place moves to the candidate in its region's box that lies nearest the region's farthest
    point, and every point then joins its nearest place, until the farthest point comes no nearer."""
    parts, worst = assign(points, places, fixed)
    for _ in range(rounds):
        moved = []
        for part, place in zip(parts, places):
            if not part:
                moved.append(place)
                continue
            corners = hull(part)
            x1 = min(p[0] for p in corners)
            x2 = max(p[0] for p in corners)
            y1 = min(p[1] for p in corners)
            y2 = max(p[1] for p in corners)
            inside = [c for c in candidates if x1 <= c[0] <= x2 and y1 <= c[1] <= y2] or [place]
            cx, cy = centroid(part)
            moved.append(min(inside, key=lambda c: (reach(c, corners), (c[0] - cx) ** 2 + (c[1] - cy) ** 2)))
        moved_parts, moved_worst = assign(points, moved, fixed)
        if moved_worst > worst or moved == places:
            break
        places, parts, worst = moved, moved_parts, moved_worst
    return places, parts, worst


def settle(points, parts, fixed, candidates, moves=60):
    """Places for the clusters on sites where a cluster fits, so that the farthest point of the rows lies
    as near its place as can be found: the regions' centres moved onto such sites and refined, then, while
    that helps, the place whose points its neighbours can best take over moves next to the farthest point."""
    def nearest(x, y):
        return min(candidates, key=lambda c: (c[0] - x) ** 2 + (c[1] - y) ** 2)

    places, parts, worst = refine(points, [nearest(*middle(part)) for part in parts], fixed, candidates)
    for _ in range(moves):
        far = max(points, key=lambda p: min((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2 for c in places + fixed))
        serving = min(range(len(places)), key=lambda i: (far[0] - places[i][0]) ** 2 + (far[1] - places[i][1]) ** 2)

        def cost(index):
            others = [c for i, c in enumerate(places) if i != index] + fixed
            return max((min((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2 for c in others) for p in parts[index]),
                       default=0.0)

        spare = min((i for i in range(len(places)) if i != serving), key=cost)
        trial = list(places)
        trial[spare] = nearest(far[0], far[1])
        trial, trial_parts, trial_worst = refine(points, trial, fixed, candidates)
        if trial_worst >= worst:
            break
        places, parts, worst = trial, trial_parts, trial_worst
    return places, parts


def shape(cells, grid):
    """Cells in k rows of about equal width, k chosen for the squarest block."""
    best = None
    for count in range(1, min(8, len(cells)) + 1):
        rows = [[] for _ in range(count)]
        fill = [0] * count
        for name, width in sorted(cells, key=lambda cell: (-cell[1], cell[0])):
            index = fill.index(min(fill))
            rows[index].append((name, width))
            fill[index] += width
        width = max(fill)
        aspect = abs(math.log(width * grid.width / (count * grid.height)))
        key = (round(aspect, 1), width * count)
        if best is None or key < best[0]:
            best = (key, rows, width)
    return best[1], best[2]


def place(grid, rows, width, target):
    """The free block of len(rows) levels and width columns whose centre lies nearest the target; the
    search window grows until the best block found lies inside it."""
    depth = len(rows)
    tx, ty = target
    reach = 8 * grid.height
    while True:
        best = None
        low = max(0, int((ty - reach - grid.y0) // grid.height) - depth)
        high = min(grid.levels - depth, int((ty + reach - grid.y0) // grid.height) + 1)
        first_col = max(0, int((tx - reach - grid.x0) // grid.width) - width)
        last_col = min(grid.columns, int((tx + reach - grid.x0) // grid.width) + width + 1)
        for level in range(low, high + 1):
            if any(grid.orient[level + j] is None for j in range(depth)):
                continue
            free = grid.free[level][first_col:last_col]
            for j in range(1, depth):
                free = bytes(a & b for a, b in zip(free, grid.free[level + j][first_col:last_col]))
            dy = grid.y0 + (level + depth / 2) * grid.height - ty
            run = 0
            for offset, value in enumerate(free):
                run = run + 1 if value else 0
                if run >= width:
                    col = first_col + offset - width + 1
                    dx = grid.x0 + (col + width / 2) * grid.width - tx
                    distance = math.hypot(dx, dy)
                    if best is None or distance < best[0]:
                        best = (distance, level, col)
        if best is not None and best[0] <= reach:
            break
        if reach > 2 * max(grid.levels * grid.height, grid.columns * grid.width):
            raise ValueError(f"no free block of {depth} x {width} sites")
        reach *= 2
    distance, level, col = best
    placed = []
    for j, row in enumerate(rows):
        x = col
        for name, cell_width in row:
            placed.append((name, grid.x0 + x * grid.width, grid.y0 + (level + j) * grid.height, grid.orient[level + j]))
            x += cell_width
    for j in range(depth):
        grid.free[level + j][col:col + width] = bytes(width)
    box = (grid.x0 + col * grid.width, grid.y0 + level * grid.height,
           grid.x0 + (col + width) * grid.width, grid.y0 + (level + depth) * grid.height)
    return placed, box, distance


def region_count(area, side, present):
    """Regions of the side's square in the area; the netlist's count stands where it gives regions within
    5% of the side, so that a rough placement that moves a little does not ask for another count."""
    needed = max(1, round(area / side / side)) if area > 0 else 0
    if present and area > 0 and abs(math.sqrt(area / present) / side - 1) <= 0.05:
        return needed, present
    return needed, needed


def main():
    if len(sys.argv) != 4:
        print("usage: spare_regions.py SITES PLACES REPORT", file=sys.stderr)
        return 2
    sites = read_sites(sys.argv[1])
    unit = sites.unit
    grid = Grid(sites)
    depth = sites.settings["channel_um"] * unit

    # regions are cut from the rows that the macros and their halos leave, the channels included, so that
    # the registers there count; the clusters then go on sites outside the channels
    channels = []
    for kind, box in keep_outs(sites, depth):
        if kind == "halo":
            grid.block(box)
        else:
            channels.append(box)
    for box in sites.fixed:
        grid.block(box)
    bins = Bins(grid, sites.settings["bin_um"] * unit)
    for box in channels:
        grid.block(box)

    # the loop's rows lie within half a loop region of a tracker or arbiter register; the others are cut
    # into regions of the larger side, each of the clock domain that holds most of its registers
    loop_side = sites.region["loop"]
    side = sites.region["core"]
    loop_bins = bins.near([(x, y) for x, y, kind in sites.registers if kind == "loop"], loop_side / 2 * unit)
    loop_points = []
    other_points = []
    for row in range(bins.rows):
        for col in range(bins.cols):
            if bins.area[row][col] > 0:
                x, y = bins.centre(row, col)
                (loop_points if (row, col) in loop_bins else other_points).append((x, y, bins.area[row][col]))

    # places where the largest cluster of the other kinds fits, one for each bin outside the loop's rows
    shapes = [shape(sites.cells[name], grid) for name, kind in sites.clusters.items() if kind != "loop"]
    fits = fitting(grid, bins, max((len(rows) for rows, _ in shapes), default=1),
                   max((width for _, width in shapes), default=1))
    candidates = [centre for key, centre in sorted(fits.items()) if key not in loop_bins]

    present = defaultdict(list)
    for name, kind in sites.clusters.items():
        present[kind].append(name)
    loop_area = sum(p[2] for p in loop_points) / unit / unit
    other_area = sum(p[2] for p in other_points) / unit / unit
    loop_needed, loop_count = region_count(loop_area, loop_side, len(present["loop"]))
    other_needed, other_count = region_count(other_area, side,
                                             sum(len(present[kind]) for kind in ("lnk", "cfg", "core")))
    parts = {"loop": regions(loop_points, loop_count) if loop_count else []}
    other_parts = regions(other_points, other_count) if other_count else []

    # a region's centre can fall on a macro, whose nearest free block may lie far from the region's other
    # side, so the regions are drawn again around places where a cluster fits
    if not candidates and other_parts:
        raise ValueError("no free bin outside the channels takes a cluster")
    loop_places = [middle(part) for part in parts["loop"]]
    centres, other_parts = settle(other_points, other_parts, loop_places, candidates) if other_parts else ([], [])
    held = [defaultdict(int) for _ in other_parts]
    for x, y, kind in sites.registers:
        if kind == "loop" or not centres:
            continue
        nearest = min(range(len(centres)), key=lambda i: (x - centres[i][0]) ** 2 + (y - centres[i][1]) ** 2)
        held[nearest][kind] += 1
    # a region whose registers are mostly of one domain is that domain's, and one where a domain holds
    # between a third and two thirds of them may be either, so that the count stays as the placement moves
    # a little; a domain with registers gets at least the region that holds most of them
    share = [{kind: counts.get(kind, 0) / max(1, sum(counts.values())) for kind in ("lnk", "cfg")}
             for counts in held]
    kinds = ["core"] * len(other_parts)
    for kind in ("lnk", "cfg"):
        free = [i for i in range(len(kinds)) if kinds[i] == "core"]
        ranked = sorted(free, key=lambda i: -share[i][kind])
        majority = sum(1 for i in free if share[i][kind] > 0.5)
        if not majority and any(counts.get(kind) for counts in held):
            majority = 1
        low = max(min(majority, 1), min(majority, sum(1 for i in free if share[i][kind] >= 2 / 3)))
        high = max(majority, sum(1 for i in free if share[i][kind] >= 1 / 3))
        count = len(present[kind]) if low <= len(present[kind]) <= high else majority
        for i in ranked[:count]:
            kinds[i] = kind
    for kind in ("lnk", "cfg", "core"):
        parts[kind] = [part for part, label in zip(other_parts, kinds) if label == kind]
    targets = {id(part): centre for part, centre in zip(other_parts, centres)}
    targets.update((id(part), middle(part)) for part in parts["loop"])

    report = open(sys.argv[3], "w")
    places = open(sys.argv[2], "w")
    report.write(f"rows for regions {loop_area:.1f} um2 among the tracker and arbiter (regions of {loop_side:.0f} um, "
                 f"{loop_needed} needed), {other_area:.1f} um2 elsewhere (regions of {side:.0f} um, {other_needed} needed)\n\n")
    report.write(f"{'kind':6s} {'rows_um2':>10s} {'regions':>8s} {'clusters':>9s} {'region_um':>10s}\n")
    for kind in KINDS:
        area = sum(p[2] for part in parts[kind] for p in part) / unit / unit
        count = len(parts[kind])
        report.write(f"{kind:6s} {area:10.1f} {count:8d} {len(present[kind]):9d} "
                     f"{math.sqrt(area / count) if count else 0.0:10.1f}\n")
        places.write(f"count {kind} {count} {len(present[kind])}\n")
    if any(len(parts[kind]) != len(present[kind]) for kind in KINDS):
        report.close()
        places.close()
        return 3

    def index(name):
        return int(name.split("[")[1].split("\\")[0].split("]")[0])

    report.write(f"\n{'cluster':28s} {'target_x':>9s} {'target_y':>9s} {'x1':>8s} {'y1':>8s} {'x2':>8s} {'y2':>8s} "
                 f"{'off_um':>7s} {'region_um2':>10s}\n")
    for kind in KINDS:
        # regions from south to north in bands of one region side, west to east in each band
        band = (loop_side if kind == "loop" else side) * unit
        spot = centroid if kind == "loop" else lambda part: targets[id(part)]
        ordered = sorted(parts[kind], key=lambda part: (int(spot(part)[1] // band), spot(part)[0]))
        for name, part in zip(sorted(present[kind], key=index), ordered):
            target = targets[id(part)]
            rows, width = shape(sites.cells[name], grid)
            placed, box, distance = place(grid, rows, width, target)
            for cell in placed:
                places.write("place {} {} {} {}\n".format(*cell))
            report.write(f"{name:28s} {target[0] / unit:9.2f} {target[1] / unit:9.2f} "
                         + " ".join(f"{v / unit:8.2f}" for v in box)
                         + f" {distance / unit:7.2f} {sum(p[2] for p in part) / unit / unit:10.1f}\n")

    report.write(f"\n{'revision bit':28s} {'target_x':>9s} {'target_y':>9s} {'x1':>8s} {'y1':>8s} {'x2':>8s} {'y2':>8s} "
                 f"{'off_um':>7s}  register\n")
    for name in sorted(sites.pairs, key=int):
        x, y, register = sites.pairs[name]
        placed, box, distance = place(grid, [sites.cells[name]], sum(w for _, w in sites.cells[name]), (x, y))
        for cell in placed:
            places.write("place {} {} {} {}\n".format(*cell))
        report.write(f"{name:28s} {x / unit:9.2f} {y / unit:9.2f} "
                     + " ".join(f"{v / unit:8.2f}" for v in box) + f" {distance / unit:7.2f}  {register.replace(chr(92), '')}\n")
    report.close()
    places.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
