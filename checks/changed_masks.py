#!/usr/bin/env python3
# ============================================================================
# changed_masks.py  layers that differ between two GDS files
# ============================================================================
import argparse
from collections import Counter
import os
import sys
import time
import xml.etree.ElementTree as ElementTree


class Unable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
# Names come from the kit's layer properties, as Metal1.drawing for 8/0
def read_layer_names(path):
    if not os.path.isfile(path):
        raise Unable("layer properties %s not found" % path)
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Unable("no layers in %s" % path)
    return names


# An entry of the allowed list is a layer name (every datatype of its
# number), a name with its purpose (Metal1.pin), a number (8) or a pair (8/2).
# The result maps a layer number to its datatypes, or to None for all.
def parse_allowed(text, names):
    numbers = {}
    for name in set(names.values()):
        numbers.setdefault(name.split(".")[0], set()).add(name)
    by_name = {name: pair for pair, name in names.items()}
    allowed = {}
    for entry in text.replace(",", " ").split():
        if "/" in entry:
            layer, datatype = (int(part) for part in entry.split("/"))
            if allowed.get(layer, set()) is not None:
                allowed.setdefault(layer, set()).add(datatype)
        elif entry.isdigit():
            allowed[int(entry)] = None
        elif entry in by_name:
            layer, datatype = by_name[entry]
            if allowed.get(layer, set()) is not None:
                allowed.setdefault(layer, set()).add(datatype)
        elif entry in numbers:
            layers = {by_name[name][0] for name in numbers[entry]}
            if len(layers) != 1:
                raise Unable("layer %s has several numbers in the layer properties" % entry)
            allowed[layers.pop()] = None
        else:
            raise Unable("allowed layer %s is not in the layer properties" % entry)
    return allowed


def is_allowed(allowed, layer, datatype):
    return layer in allowed and (allowed[layer] is None or datatype in allowed[layer])


# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------
# The top cell is named, or else the only one of the file
def read_top(path, top_name):
    if not os.path.isfile(path):
        raise Unable(path + " not found")
    layout = db.Layout()
    layout.read(path)
    tops = [layout.cell(top_name)] if top_name else layout.top_cells()
    if tops == [None]:
        raise Unable("no cell %s in %s" % (top_name, path))
    if len(tops) != 1:
        raise Unable("%d top cells in %s, name one with --top" % (len(tops), path))
    return layout, tops[0]


def layer_pairs(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# Texts carry no area, so they are compared as a multiset of string and
# position
def text_counts(layout, top, index):
    if index is None:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="layer by layer XOR of two GDS files")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--output", required=True, help="table to write")
    parser.add_argument("--allowed", required=True, help="layers that may differ")
    parser.add_argument("--top", help="top cell, needed when a file has several")
    parser.add_argument("--lyp", default=os.path.join(platform, "sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size, um")
    arguments = parser.parse_args()

    start = time.time()
    names = read_layer_names(arguments.lyp)
    allowed = parse_allowed(arguments.allowed, names)
    old_layout, old_top = read_top(arguments.old, arguments.top)
    new_layout, new_top = read_top(arguments.new, arguments.top)
    if old_top.name != new_top.name:
        raise Unable("top cells differ: %s in %s, %s in %s"
                     % (old_top.name, arguments.old, new_top.name, arguments.new))
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise Unable("database units differ: %g and %g um" % (old_layout.dbu, new_layout.dbu))
    print("changed_masks: %s and %s, top cell %s, read in %.1f s"
          % (arguments.old, arguments.new, old_top.name, time.time() - start))

    # XOR of every layer in one tiled pass
    old_pairs = layer_pairs(old_layout)
    new_pairs = layer_pairs(new_layout)
    pairs = sorted(set(old_pairs) | set(new_pairs))
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    differences = {}
    for number, pair in enumerate(pairs):
        for side, layout, top, indexes in (("old", old_layout, old_top, old_pairs),
                                           ("new", new_layout, new_top, new_pairs)):
            index = indexes.get(pair)
            if index is None:
                index = layout.insert_layer(db.LayerInfo(*pair))
                indexes[pair] = index
            processor.input("%s%d" % (side, number), layout, top.cell_index(), index)
        differences[pair] = db.Region()
        processor.output("xor%d" % number, differences[pair])
        processor.queue("_output(xor%d, old%d ^ new%d)" % (number, number, number))
    xor_start = time.time()
    processor.execute("changed masks")
    print("changed_masks: %d layers compared in %.1f s (threads %d)"
          % (len(pairs), time.time() - xor_start, arguments.threads))

    rows = []
    for pair in pairs:
        region = differences[pair]
        region.merge()
        area = region.area() * old_layout.dbu ** 2
        old_texts = text_counts(old_layout, old_top, old_pairs.get(pair))
        new_texts = text_counts(new_layout, new_top, new_pairs.get(pair))
        texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        changed = not region.is_empty() or texts > 0
        box = region.bbox().to_dtype(old_layout.dbu)
        rows.append({
            "layer": "%d/%d" % pair,
            "name": names.get(pair, "-"),
            "old": "yes" if pair in old_pairs and not old_top.bbox_per_layer(old_pairs[pair]).empty() else "no",
            "new": "yes" if pair in new_pairs and not new_top.bbox_per_layer(new_pairs[pair]).empty() else "no",
            "area": "%.3f" % area,
            "texts": str(texts),
            "changed": "yes" if changed else "no",
            "allowed": "yes" if is_allowed(allowed, *pair) else "no",
            "extent": "%.2f,%.2f %.2f,%.2f" % (box.left, box.bottom, box.right, box.top) if changed and not region.is_empty() else "-",
        })

    # Table
    columns = [("layer", "layer"), ("name", "name"), ("old", "in old"), ("new", "in new"),
               ("area", "xor um2"), ("texts", "texts"), ("changed", "changed"),
               ("allowed", "allowed"), ("extent", "xor extent um")]
    widths = {key: max(len(title), *(len(row[key]) for row in rows)) for key, title in columns}
    line = lambda values: "  ".join(value.ljust(widths[key]) for (key, _), value in zip(columns, values)).rstrip()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as table:
        table.write("# Generated by checks/changed_masks.py from %s (old) and %s (new), top cell %s\n"
                    % (arguments.old, arguments.new, old_top.name))
        table.write("# Allowed to change: %s\n" % " ".join(arguments.allowed.replace(",", " ").split()))
        table.write(line([title for _, title in columns]) + "\n")
        for row in rows:
            table.write(line([row[key] for key, _ in columns]) + "\n")

    changed = [row for row in rows if row["changed"] == "yes"]
    refused = [row for row in changed if row["allowed"] == "no"]
    for row in changed:
        print("changed %-6s %-22s xor %12s um2, %s texts%s"
              % (row["layer"], row["name"], row["area"], row["texts"],
                 "" if row["allowed"] == "yes" else ", not allowed"))
    print("changed_masks: %d layers, %d changed, %d not allowed, table %s, %.1f s in all"
          % (len(rows), len(changed), len(refused), arguments.output, time.time() - start))
    if refused:
        print("changed_masks: layers outside the allowed list differ: "
              + " ".join("%s (%s)" % (row["name"], row["layer"]) for row in refused))
        print("CHANGED MASKS FAIL")
        return 1
    print("CHANGED MASKS PASS")
    return 0


# A check that cannot run fails with status 2
if __name__ == "__main__":
    try:
        import klayout.db as db
        status = main()
    except Exception as error:
        reason = str(error) if isinstance(error, Unable) else "%s: %s" % (type(error).__name__, error)
        print("changed_masks: " + reason)
        print("CHANGED MASKS FAIL")
        status = 2
    sys.exit(status)
