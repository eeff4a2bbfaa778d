#!/usr/bin/env python3
"""Metal polygons under the minimum-area markers of a DRC run, in the assembled, the judged and the partition's GDS."""

import argparse
import os
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from drc_markers import fail, marker_box, read_components

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")

# DEF orientation as KLayout rotation or mirror
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def read_rules(deck_path, lyp_path):
    """Minimum-area rules of the deck as rule -> (layer name, layer/datatype, minimum in um2)."""
    with open(deck_path) as handle:
        deck = handle.read()
    sources = dict(re.findall(r'^(\w+) = source\.polygons\("(\d+/\d+)"\)', deck, re.MULTILINE))
    drawn = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name, source = properties.findtext("name") or "", properties.findtext("source") or ""
        if name.endswith(".drawing"):
            drawn[name[:-len(".drawing")]] = source.split("@")[0].strip()
    rules = {}
    pattern = r'(\w+?)(?:_outside_EdgeSeal)?\.ext_with_area\(\[\["<", ([\d.]+)\.um2\]\]\)\s*end\.\(\)\.output\("([^"]+)"'
    for layer, minimum, rule in re.findall(pattern, deck):
        if layer not in sources:
            continue
        if drawn.get(layer) != sources[layer]:
            fail(f"{layer}: the deck reads {sources[layer]}, the layer properties give {drawn.get(layer)}")
        rules[rule] = (layer, sources[layer], float(minimum))
    if not rules:
        fail(f"{deck_path}: no minimum-area rule")
    return rules


def read_markers(paths, rules):
    markers = []
    for path in paths:
        try:
            items = ElementTree.parse(path).getroot().find("items")
        except (OSError, ElementTree.ParseError) as error:
            fail(f"{path}: {error}")
        if items is None:
            fail(f"{path}: no item list")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            values = [value.text or "" for value in item.iter("value") if ":" in (value.text or "")]
            if rule in rules:
                if len(values) != 1 or marker_box(values[0]) is None:
                    fail(f"{path}: a {rule} marker without one shape")
                markers.append((rule, marker_box(values[0])))
    return markers


def read_die(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units.group(1))
    return db.DBox(*(int(value) / scale for value in die.groups()))


def placements(top_def, master, die):
    """Partition instances as name -> transformation from partition to top coordinates."""
    found = {}
    for name, cell, x, y, orientation in read_components(top_def):
        if cell != master:
            continue
        if orientation not in ORIENTATIONS:
            fail(f"{name}: orientation {orientation}")
        turn = db.DTrans(ORIENTATIONS[orientation])
        corner = (turn * die).p1
        found[name] = db.DTrans(db.DVector(x - corner.x, y - corner.y)) * turn
    if not found:
        fail(f"{top_def}: no instance of {master}")
    return found


def load(path, cell_name, layers):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, source in enumerate(sorted(layers)):
        options.layer_map.map(db.LayerInfo(*map(int, source.split("/"))), number)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{path}: no cell {cell_name}")
    for source in layers:
        layer = layout.find_layer(db.LayerInfo(*map(int, source.split("/"))))
        if layer is None or cell.bbox(layer).empty():
            fail(f"{path}: no shape on layer {source} in {cell_name}")
    return layout, cell


def polygon_at(layout, cell, source, box, label):
    """The merged polygon of a layer under a marker box, in microns."""
    layer = layout.find_layer(db.LayerInfo(*map(int, source.split("/"))))
    target = db.Region(box.to_itype(layout.dbu))
    margin = 5.0
    # Widen the window until the polygon ends inside it.
    while margin < 2000:
        window = box.enlarged(margin, margin).to_itype(layout.dbu)
        found = db.Region(cell.begin_shapes_rec_touching(layer, window)).merged().overlapping(target)
        if found.is_empty():
            return None
        if found.bbox().inside(window.enlarged(-1, -1)):
            if found.count() != 1:
                fail(f"{label}: {found.count()} polygons under the marker")
            return next(iter(found.each())).to_dtype(layout.dbu)
        margin *= 4
    fail(f"{label}: polygon under the marker reaches past {margin} um")


def missing_pieces(layout, cell, source, polygon, judged):
    """Cells whose shapes belong to the partition's polygon but not to the judged one."""
    layer = layout.find_layer(db.LayerInfo(*map(int, source.split("/"))))
    keep = db.Region(judged.to_itype(layout.dbu))
    whole = db.Region(polygon.to_itype(layout.dbu))
    names = set()
    shapes = cell.begin_shapes_rec_touching(layer, polygon.bbox().to_itype(layout.dbu))
    while not shapes.at_end():
        piece = db.Region(shapes.shape().polygon.transformed(shapes.trans()))
        if not (piece & whole).is_empty() and not (piece - keep).is_empty():
            names.add(shapes.cell().name)
        shapes.next()
    return sorted(names)


def owner_of(instances, die, box):
    for name, place in instances.items():
        outline = place * die
        if outline.contains(box.p1) and outline.contains(box.p2):
            return name
    return None


def corners_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f})"


def describe(polygon):
    return f"{polygon.area():.6f} {corners_text(polygon.bbox())}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--merged", required=True, help="GDS of the top with the partition's content")
    parser.add_argument("--judged", required=True, help="GDS that the DRC run read")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-cell", default="smap")
    parser.add_argument("--partition-cell", default="smap_chain")
    parser.add_argument("--lyrdb", nargs="*", default=[], help="marker files of the run")
    parser.add_argument("--marker", nargs=5, action="append", default=[], metavar=("RULE", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--deck", default=os.path.join(KIT, "drc", "rule_decks", "sg13g2_maximal.drc"))
    parser.add_argument("--lyp", default=os.path.join(KIT, "sg13g2.lyp"))
    args = parser.parse_args()

    # rules and markers
    for path in [args.deck, args.lyp, args.top_def, args.partition_def, *args.lyrdb]:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    rules = read_rules(args.deck, args.lyp)
    markers = read_markers(args.lyrdb, rules)
    for rule, *corners in args.marker:
        if rule not in rules:
            fail(f"{rule}: not a minimum-area rule of {args.deck}")
        x0, y0, x1, y1 = map(float, corners)
        markers.append((rule, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if not markers:
        fail("no minimum-area marker given")

    # placements and layouts
    die = read_die(args.partition_def)
    instances = placements(args.top_def, args.partition_cell, die)
    layers = {rules[rule][1] for rule, _ in markers}
    merged = load(args.merged, args.top_cell, layers)
    judged = load(args.judged, args.top_cell, layers)
    partition = load(args.partition, args.partition_cell, layers)

    # one row a marker
    print(f"{'rule':<6} {'min um2':>7}  {'marker (um)':<38} {'instance':<9} "
          f"{'merged um2 and box':<52} {'judged um2 and box':<52} {'partition um2 and local box':<50} "
          f"{'lost from judged':<28} verdict")
    for rule, corners in markers:
        layer, source, minimum = rules[rule]
        box = db.DBox(*corners)
        owner = owner_of(instances, die, box)
        if owner is None:
            fail(f"{rule} marker at {corners}: outside every {args.partition_cell} instance")
        local = instances[owner].inverted() * box

        found = polygon_at(*merged, source, box, f"{args.merged} {rule} {corners}")
        seen = polygon_at(*judged, source, box, f"{args.judged} {rule} {corners}")
        own = polygon_at(*partition, source, local, f"{args.partition} {rule} {corners}")
        if found is None or own is None:
            fail(f"{rule} marker at {corners}: no {layer} under it in the merged or the partition's GDS")
        if seen is None:
            fail(f"{rule} marker at {corners}: no {layer} under it in the judged GDS")

        lost = missing_pieces(*partition, source, own, instances[owner].inverted() * seen)
        if found.area() < minimum:
            verdict = "real: the assembled polygon is under the minimum"
        elif seen.area() < minimum:
            verdict = "judged copy only: the assembled polygon meets the minimum"
        else:
            verdict = "no fault: the judged polygon meets the minimum"
        print(f"{rule:<6} {minimum:>7.3f}  {corners_text(box):<38} {owner:<9} "
              f"{describe(found):<52} {describe(seen):<52} {describe(own):<50} "
              f"{', '.join(lost) or '-':<28} {verdict}")


if __name__ == "__main__":
    main()
