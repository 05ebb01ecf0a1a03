# =============================================================================
# spare_sites.py
# Free sites beside held wires, and fillers
# =============================================================================

import math

import numpy
import odb

PAD_SITES = 1
OPEN_WIDTH = 12
FILLERS = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]


class PlanError(Exception):
    pass


def euclid(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def is_filler(master):
    return master.getName().startswith("sg13g2_fill_")


class Rows:
    """Sites of the standard-cell rows where only fillers stand, and those
    of them under a signal wire on Metal1 or Metal2. The router may not move
    those wires, so a new cell goes where they leave it open: the whole cell
    up to OPEN_WIDTH sites, and every column under a pin of a wider one."""

    def __init__(self, block):
        self.rows = {}
        self.site = None
        for row in block.getRows():
            origin = row.getOrigin()
            site = row.getSite()
            if self.site is None:
                self.site = site.getWidth()
                self.height = site.getHeight()
            if site.getWidth() != self.site:
                raise PlanError(f"row {row.getName()} has a site of another width")
            # Rows split by the memories share a y, and count sites from the
            # leftmost of them
            end = origin[0] + row.getSiteCount() * self.site
            entry = self.rows.setdefault(origin[1], {"x0": origin[0], "end": end, "orient": row.getOrient(),
                                                     "free": set(), "covered": set(), "filler": {}})
            if entry["orient"] != row.getOrient() or (origin[0] - entry["x0"]) % self.site:
                raise PlanError(f"row {row.getName()} is off the grid of its neighbours")
            entry["x0"] = min(entry["x0"], origin[0])
            entry["end"] = max(entry["end"], end)
        for entry in self.rows.values():
            entry["count"] = (entry["end"] - entry["x0"]) // self.site
        self.ys = sorted(self.rows)
        for inst in block.getInsts():
            if not is_filler(inst.getMaster()):
                continue
            x, y = inst.getLocation()
            row = self.rows.get(y)
            if row is None:
                raise PlanError(f"filler {inst.getName()} stands on no row")
            first = (x - row["x0"]) // self.site
            for index in range(first, first + inst.getMaster().getWidth() // self.site):
                row["free"].add(index)
                row["filler"][index] = inst
        for box in low_metal_shapes(block):
            self.cover_box(box)
        self.covered = sum(len(r["free"] & r["covered"]) for r in self.rows.values())
        self.cache = {}

    def cover_box(self, box):
        x0, y0, x1, y1 = box
        for y in self.ys:
            if y >= y1 or y + self.height <= y0:
                continue
            row = self.rows[y]
            first = max(0, (x0 - row["x0"]) // self.site)
            last = min(row["count"] - 1, (x1 - 1 - row["x0"]) // self.site)
            row["covered"].update(range(first, last + 1))

    def pin_columns(self, master):
        """Site columns under each signal pin's Metal1, from the cell's origin."""
        columns = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            sites = set()
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal1":
                        sites.update(range(box.xMin() // self.site, (box.xMax() - 1) // self.site + 1))
            if not sites:
                raise PlanError(f"{master.getName()}/{mterm.getName()} has no Metal1 pin")
            columns.append(sorted(sites))
        return columns

    def fits(self, y, first, width, columns):
        row = self.rows[y]
        if not all(index in row["free"] for index in range(first - PAD_SITES, first + width + PAD_SITES)):
            return False
        if width <= OPEN_WIDTH:
            return not any(index in row["covered"] for index in range(first, first + width))
        return not any(first + column in row["covered"] for pin in columns for column in pin)

    def take(self, y, first, width):
        for index in range(first, first + width):
            self.rows[y]["free"].discard(index)

    def starts(self, master):
        """Sites where a cell fits before any spare is placed, row by row."""
        key = master.getName()
        if key in self.cache:
            return self.cache[key]
        width = master.getWidth() // self.site
        columns = sorted({c for pin in self.pin_columns(master) for c in pin})
        result = {}
        for y, row in self.rows.items():
            free = numpy.zeros(row["count"] + 2 * PAD_SITES + width, dtype=bool)
            covered = numpy.ones_like(free)
            free[list(row["free"])] = True
            covered[:row["count"]] = False
            covered[list(row["covered"])] = True
            span = width + 2 * PAD_SITES
            sums = numpy.concatenate(([0], numpy.cumsum(free)))
            ok = sums[span:span + row["count"]] - sums[:row["count"]] == span
            ok = numpy.concatenate((numpy.zeros(PAD_SITES, dtype=bool), ok))[:row["count"]]
            if width <= OPEN_WIDTH:
                open_sums = numpy.concatenate(([0], numpy.cumsum(~covered)))
                ok &= open_sums[width:width + row["count"]] - open_sums[:row["count"]] == width
            else:
                for column in columns:
                    ok &= ~covered[column:column + row["count"]]
            result[y] = numpy.flatnonzero(ok)
        self.cache[key] = result
        return result

    def near(self, point, master, reach_rows):
        """Place for a cell closest to point, clear of the held wires."""
        width = master.getWidth() // self.site
        columns = self.pin_columns(master)
        starts = self.starts(master)
        best = None
        row_index = min(range(len(self.ys)), key=lambda i: abs(self.ys[i] + self.height / 2 - point[1]))
        for i in range(max(0, row_index - reach_rows), min(len(self.ys), row_index + reach_rows + 1)):
            y = self.ys[i]
            row = self.rows[y]
            ideal = (point[0] - row["x0"]) / self.site - width / 2.0
            for first in sorted(starts[y], key=lambda f: abs(f - ideal))[:200]:
                first = int(first)
                if self.fits(y, first, width, columns):
                    x = row["x0"] + first * self.site + width * self.site / 2.0
                    cost = euclid((x, y + self.height / 2.0), point)
                    if best is None or cost < best[0]:
                        best = (cost, y, first)
                    break
        if best is None:
            raise PlanError(f"no free place for {master.getName()} near {point}")
        return best[1], best[2]


def low_metal_shapes(block):
    """Metal1 and Metal2 boxes of every signal wire: segments and via
    enclosures. The decoder gives no size for a wire's patches, which hang
    from a via by up to 0.57 um along Metal2, so a Metal2 enclosure is
    stretched by that much."""
    tech = block.getDataBase().getTech()
    layers = {tech.findLayer("Metal1"), tech.findLayer("Metal2")}
    stretch = int(0.57 * block.getDbUnitsPerMicron())
    via_boxes = {}
    for via in tech.getVias():
        boxes = []
        for b in via.getBoxes():
            if b.getTechLayer() in layers:
                extra = stretch if b.getTechLayer().getName() == "Metal2" else 0
                boxes.append((b.xMin(), b.yMin() - extra, b.xMax(), b.yMax() + extra))
        via_boxes[via.getName()] = boxes
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder.begin(wire)
        layer = None
        width = 0
        previous = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                width = layer.getWidth()
                previous = None
            elif op == odb.dbWireDecoder.RULE:
                width = decoder.getRule().getWidth()
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None and layer in layers:
                    half = width // 2
                    yield (min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                           max(previous[0], point[0]) + half, max(previous[1], point[1]) + half)
                previous = point
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                for box in via_boxes.get(via.getName(), []):
                    yield (previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3])
                layer = decoder.getLayer()


def filler_edits(site_map, placed, prefix):
    """Edits that remove the fillers under the placed cells and fill the
    rest of their sites again, from the widest filler down."""
    removed = {}
    for cell in placed:
        row = site_map.rows[cell["y"]]
        for index in range(cell["first"], cell["first"] + cell["width"]):
            filler = row["filler"].get(index)
            if filler is None:
                raise PlanError(f"{cell['name']} covers a site that no filler held")
            removed[filler.getName()] = filler
    taken = {(c["y"], i) for c in placed for i in range(c["first"], c["first"] + c["width"])}
    edits = [f"odb::dbInst_destroy [spare_find {{{name}}}]" for name in sorted(removed)]
    refill = {}
    for filler in removed.values():
        x, y = filler.getLocation()
        row = site_map.rows[y]
        first = (x - row["x0"]) // site_map.site
        for index in range(first, first + filler.getMaster().getWidth() // site_map.site):
            if (y, index) not in taken:
                refill.setdefault(y, set()).add(index)
    count = 0
    for y in sorted(refill):
        row = site_map.rows[y]
        indices = sorted(refill[y])
        run_start = 0
        while run_start < len(indices):
            run_end = run_start
            while run_end + 1 < len(indices) and indices[run_end + 1] == indices[run_end] + 1:
                run_end += 1
            position, last = indices[run_start], indices[run_end]
            while position <= last:
                master, span = next((m, s) for m, s in FILLERS if position + s - 1 <= last)
                edits.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {prefix}_{count}]")
                edits.append(f"$inst setOrient {row['orient']}; $inst setLocation "
                             f"{row['x0'] + position * site_map.site} {y}; $inst setPlacementStatus PLACED")
                count += 1
                position += span
            run_start = run_end + 1
    return edits, len(removed), count
