# ============================================================================
# lyrdb_markers.py : markers of a KLayout DRC report
# ============================================================================

# Usage: $PYTHON_EXE lyrdb_markers.py REPORT TOP [--need RULE]... [--show N]
#            [--list FILE] [--layout GDS]
# Exit 0 with no marker, 1 with markers, 2 when the report cannot be read,
# is not on TOP or lacks a rule named by --need.

import argparse
import re
import sys

import klayout.db  # binds the shape types of the report's values
import klayout.rdb as rdb

# Cumulative ratio that each antenna rule compares with its limit
RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYERS = {
    "Ant.a": "GatPoly", "Ant.c": "Cont", "Ant.g": "Activ", "Ant.h": "Activ", "Ant.i": "Activ",
    "M1": "Metal1", "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5",
    "TM1": "TopMetal1", "TM2": "TopMetal2", "Pad": "TopMetal2", "MIM": "MIM",
}


class Unreadable(Exception):
    pass


def layer_of(rule):
    if "_" in rule:
        suffix = rule.rsplit("_", 1)[1]
        return LAYERS.get(suffix, suffix)
    return LAYERS.get(rule, LAYERS.get(rule.split(".")[0], "-"))


def limit_of(category):
    found = re.search(r"[=:]\s*([0-9][0-9.]*?)\.?\s*$", " ".join(category.description.split()))
    return found.group(1) if found else None


def shape_box(value):
    for kind in ("polygon", "box", "edge_pair", "edge", "path"):
        if getattr(value, "is_" + kind)():
            shape = getattr(value, kind)()
            return shape if kind == "box" else shape.bbox()
    return None


# A report keeps one placement of each cell below the top. The others are
# read from the layout, except for a variant, which holds only some of them.
class Placements:
    def __init__(self, database, top, layout_path):
        self.database, self.top, self.layout_path = database, top, layout_path
        self.layout, self.found = None, {}

    def of(self, cell):
        if cell.rdb_id() not in self.found:
            if cell.name() == self.top:
                found = [None]
            elif self.layout_path and not cell.variant():
                found = self.from_layout(cell.name()) or self.from_report(cell)
            else:
                found = self.from_report(cell)
            self.found[cell.rdb_id()] = found
        return self.found[cell.rdb_id()]

    def from_report(self, cell, depth=0):
        if cell.name() == self.top or depth > 50:
            return [None]
        found = []
        for reference in cell.each_reference():
            for outer in self.from_report(self.database.cell_by_id(reference.parent_cell_id), depth + 1):
                found.append(reference.trans if outer is None else outer * reference.trans)
        return found or [None]

    def from_layout(self, name):
        if self.layout is None:
            self.layout = klayout.db.Layout()
            self.layout.read(self.layout_path)
        if not self.layout.has_cell(name) or not self.layout.has_cell(self.top):
            return []
        walk = self.layout.cell(self.top).begin_instances_rec()
        walk.targets = [self.layout.cell(name).cell_index()]
        found = []
        while not walk.at_end():
            found.append(walk.dtrans() * walk.inst_dtrans())
            walk.next()
        return found


def read_markers(path, top, needed, layout_path):
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise Unreadable(str(error).splitlines()[0])
    if database.top_cell_name != top:
        raise Unreadable("report on '%s', not on %s" % (database.top_cell_name, top))

    categories = {category.rdb_id(): category for category in database.each_category()}
    missing = [rule for rule in needed if rule not in {category.name() for category in categories.values()}]
    if missing:
        raise Unreadable("no rule %s in the report" % ", ".join(missing))

    placements = Placements(database, top, layout_path)
    markers = {}
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            raise Unreadable("an item without a rule")
        box, ratios = None, {}
        for value in item.each_value():
            if value.is_float() and value.tag_id > 0:
                ratios[database.tag_name(value.tag_id).lstrip("#")] = value.float()
            elif box is None:
                box = shape_box(value)
        if box is None:
            raise Unreadable("a %s item without a shape" % category.name())
        cell = database.cell_by_id(item.cell_id())
        for trans in placements.of(cell):
            where = box.center() if trans is None else (trans * box).center()
            place = "(%.2f, %.2f)" % (where.x, where.y)
            if cell.name() != top:
                place += " in " + cell.qname()
            markers.setdefault(category.name(), []).append((where.y, where.x, place, ratios))
    return markers, {category.name(): limit_of(category) for category in categories.values()}


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("top")
parser.add_argument("--need", action="append", default=[])
parser.add_argument("--show", type=int, default=0)
parser.add_argument("--list")
parser.add_argument("--layout")
options = parser.parse_args()

try:
    markers, limits = read_markers(options.report, options.top, options.need, options.layout)
except (Unreadable, RuntimeError, ValueError) as error:
    print("lyrdb_markers: %s: %s" % (options.report, error))
    sys.exit(2)

# ----------------------------------------------------------------------------
# One line per marker, from the bottom of the layout up
# ----------------------------------------------------------------------------

listed = {}
places = set()
for rule in sorted(markers):
    limit = limits[rule]
    key = RATIOS.get(rule.rsplit("_", 1)[-1])
    listed[rule] = []
    for _, _, place, ratios in sorted(markers[rule], key=lambda marker: marker[:3]):
        places.add(place)
        line = "  %-16s %-9s %s" % (rule, layer_of(rule), place)
        if key in ratios:
            line += "  ratio %.1f" % ratios[key]
            if limit is not None:
                line += " against " + limit
        listed[rule].append(line)

if options.list:
    with open(options.list, "w") as listing:
        for rule, found in listed.items():
            listing.write("%s: %d marker%s\n" % (rule, len(found), "s"[:len(found) > 1]))
            listing.write("".join(line + "\n" for line in found))

for rule, found in listed.items():
    print("%s: %d marker%s" % (rule, len(found), "s"[:len(found) > 1]))
    shown = found if options.show == 0 else found[:options.show]
    for line in shown:
        print(line)
    if len(found) > len(shown):
        print("  ... %d more" % (len(found) - len(shown)))

count = sum(len(found) for found in listed.values())
print("markers %d in %d rules at %d places" % (count, len(listed), len(places)))
sys.exit(1 if count else 0)
