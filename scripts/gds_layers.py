#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
FILL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")
TILE_SIZE = 30.0  # um
MAX_THREADS = 4
MAX_LISTED = 500
NAME_PROPERTY = 1  # instance names from the DEF


class CompareError(Exception):
    pass


# KIT LAYER NAMES AND STACK

def kit_name(label):
    words = label.split()
    purpose = "drawing"
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        purpose = words.pop().lower()
    name = "_".join(words).upper()
    return name if purpose == "drawing" else f"{name}.{purpose.upper()}"


def read_kit(tech_path):
    if tech_path is None:
        if not os.environ.get("FLOW_HOME"):
            raise CompareError("FLOW_HOME is unset and no --tech is given")
        tech_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    if not os.path.isfile(tech_path):
        raise CompareError(f"no technology file {tech_path}")
    tech = ElementTree.parse(tech_path).getroot()

    names = {}
    properties_file = tech.findtext("layer-properties_file")
    if properties_file:
        path = os.path.join(os.path.dirname(tech_path), properties_file)
        if not os.path.isfile(path):
            raise CompareError(f"no layer properties file {path}")
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                names[(int(source[1]), int(source[2]))] = kit_name(label)

    # The LEF/DEF map names a few layers that the properties leave out (the die area, for one).
    for entry in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry.text or ""):
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise CompareError("the kit names no layers")

    above = collections.defaultdict(list)
    for connection in tech.iter("connection"):
        chain = [part.strip() for part in (connection.text or "").split(",")]
        for lower, upper in zip(chain, chain[1:]):
            above[lower].append(upper)
    symbols = {}
    for symbol in tech.iter("symbols"):
        name, _, expression = (symbol.text or "").partition("=")
        symbols[name.strip()] = expression.strip().strip("'")
    return names, above, symbols


def metal_stack(names, above, symbols, first_metal):
    if first_metal not in above:
        raise CompareError(f"{first_metal} is not a layer of the kit's stack")

    stack = []
    queue = [first_metal]
    while queue:
        name = queue.pop(0)
        if name not in stack:
            stack.append(name)
            queue.extend(above.get(name, []))

    # Layer numbers come from the connectivity symbols, or else from the layer names.
    numbers = {}
    for position, name in enumerate(stack):
        match = re.fullmatch(r"(\d+)/(\d+)", symbols.get(name, ""))
        if match:
            numbers[int(match[1])] = (position, name)
            continue
        for (layer, datatype), kit in names.items():
            if kit == name:
                numbers[layer] = (position, name)
    if not any(name == first_metal for _, name in numbers.values()):
        raise CompareError(f"the kit gives no layer number for {first_metal}")
    return numbers


def place_layer(layer, datatype, names, stack_numbers, left_out, notes):
    if (layer, datatype) in left_out:
        if any(number == layer for number, _ in names):
            raise CompareError(f"layer {layer}/{datatype} belongs to a layer of the kit and cannot be left out")
        return f"{layer}/{datatype}", "left out", (2, layer, datatype)

    name = names.get((layer, datatype))
    if name is None:
        family = sorted(kit for (number, _), kit in names.items() if number == layer)
        if not family:
            raise CompareError(f"layer {layer}/{datatype} is not named by the kit and cannot be placed in the stack")
        name = f"{family[0].split('.')[0]}.{datatype}"
        notes.append(f"note: {layer}/{datatype} is not named by the kit and is placed by its layer number as {name}")
    if layer in stack_numbers:
        return name, "metal", (1, stack_numbers[layer][0], datatype)
    return name, "below", (0, layer, datatype)


# LAYOUTS

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"no cell {top_name} in {path}")
    return layout, top


def routing_cells(layout, stack_numbers):
    metal = {index for index in layout.layer_indexes() if layout.get_info(index).layer in stack_numbers}
    layers = {}
    routing = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        used = {layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            used |= layers[child]
        layers[index] = used
        routing[index] = bool(used) and used <= metal
    return routing


def text_keys(texts):
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def shapes_differ(shapes_a, shapes_b):
    if shapes_a.is_empty() and shapes_b.is_empty():
        return False
    if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
        return True
    return text_keys(db.Texts(shapes_a)) != text_keys(db.Texts(shapes_b))


def changed_cells(layout_a, top_a, layout_b, layer_keys):
    cells_b = {cell.name: cell for cell in layout_b.each_cell()}
    changed = set()
    for index in layout_a.each_cell_bottom_up():
        cell_a = layout_a.cell(index)
        cell_b = cells_b.get(cell_a.name)
        if cell_b is None or index == top_a.cell_index():
            continue
        children = [collections.Counter((instance.cell.name, instance.cplx_trans, instance.size())
                                        for instance in cell.each_inst()) for cell in (cell_a, cell_b)]
        if children[0] != children[1] or any(name in changed for name, _, _ in children[0]) \
                or any(shapes_differ(cell_a.shapes(layout_a.layer(*key)), cell_b.shapes(layout_b.layer(*key)))
                       for key in layer_keys):
            changed.add(cell_a.name)
    return changed


def flat_counts(layout, uses, key):
    layer = layout.layer(*key)
    shapes = texts = 0
    for index, count in uses.items():
        cell_shapes = layout.cell(index).shapes(layer)
        if count and not cell_shapes.is_empty():
            shapes += count * db.Region(cell_shapes).count()
            texts += count * db.Texts(cell_shapes).count()
    return shapes, texts


# INSTANCES

def placement(instance):
    return str(instance.dcplx_trans).replace(" *1 ", " ")


def top_instances(layout, top, routing):
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    every = collections.Counter()
    uses = collections.Counter({top.cell_index(): 1})
    named = {}
    unnamed = collections.Counter()
    vias = collections.Counter()
    shown = {}
    duplicates = set()
    for instance in top.each_inst():
        index = instance.cell_index
        key = (cell_names[index], instance.cplx_trans)
        if instance.is_regular_array():
            key += (instance.a, instance.b, instance.na, instance.nb)
        every[key] += 1
        uses[index] += instance.size() if len(key) > 2 else 1
        if routing[index]:
            vias[key] += 1
            continue
        shown[key] = placement(instance)
        name = instance.property(NAME_PROPERTY) if instance.has_prop_id() else None
        if name is None or name in duplicates:
            unnamed[key] += 1
        elif name in named:
            duplicates.add(name)
            unnamed[named.pop(name)] += 1
            unnamed[key] += 1
        else:
            named[str(name)] = key

    # Cells below the top cell's children
    for index in layout.each_cell_top_down():
        if index != top.cell_index() and uses[index]:
            for instance in layout.cell(index).each_inst():
                uses[instance.cell_index] += uses[index] * instance.size()
    return {"every": every, "uses": uses, "named": named, "unnamed": unnamed, "vias": vias, "shown": shown}


def compare_instances(side_a, side_b):
    named_a, named_b = side_a["named"], side_b["named"]
    shown_a, shown_b = side_a["shown"], side_b["shown"]
    changes = {"added": [], "removed": [], "moved": [], "replaced": []}

    for name in sorted(set(named_a) | set(named_b)):
        before, after = named_a.get(name), named_b.get(name)
        if before == after:
            continue
        if before is None:
            changes["added"].append((after[0], f"{name} {after[0]} {shown_b[after]}"))
        elif after is None:
            changes["removed"].append((before[0], f"{name} {before[0]} {shown_a[before]}"))
        elif before[0] == after[0]:
            changes["moved"].append((before[0], f"{name} {before[0]} {shown_a[before]} to {shown_b[after]}"))
        else:
            changes["replaced"].append(
                (before[0], f"{name} {before[0]} {shown_a[before]} by {after[0]} {shown_b[after]}"))

    for key, count in sorted((side_b["unnamed"] - side_a["unnamed"]).items(), key=lambda item: shown_b[item[0]]):
        changes["added"].extend([(key[0], f"(unnamed) {key[0]} {shown_b[key]}")] * count)
    for key, count in sorted((side_a["unnamed"] - side_b["unnamed"]).items(), key=lambda item: shown_a[item[0]]):
        changes["removed"].extend([(key[0], f"(unnamed) {key[0]} {shown_a[key]}")] * count)
    return changes


def instance_windows(layout, keys, layer_keys, windows):
    cells = {cell.name: cell for cell in layout.each_cell()}
    boxes = {}
    for key in keys:
        name, trans = key[:2]
        if name not in boxes:
            layer_boxes = [(layer_key, cells[name].bbox(layout.layer(*layer_key))) for layer_key in layer_keys]
            boxes[name] = [(layer_key, box) for layer_key, box in layer_boxes if not box.empty()]
        # A cell holding only labels on a layer has a box of no area there, which a region drops, so
        # every box is grown by one database unit.
        for layer_key, box in boxes[name]:
            placed = box.transformed(trans)
            if len(key) > 2:
                a, b, na, nb = key[2:]
                placed += placed.moved(a * (na - 1) + b * (nb - 1))
            windows[layer_key].insert(placed.enlarged(1, 1))


# LAYER COMPARISON
# A flat XOR of every layer over the whole die takes minutes, so it is confined to a window per layer.
# Outside the top cell's own differing shapes and the boxes of the instances that are not placed alike in
# both layouts, both flat layers are made of the same shapes and cannot differ.

def top_shape_xor(layout_a, top_a, layout_b, top_b, layer_keys, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    xors = {}
    script = []
    for number, key in enumerate(layer_keys):
        for side, layout, top in (("a", layout_a, top_a), ("b", layout_b, top_b)):
            shapes = top.begin_shapes_rec(layout.layer(*key))
            shapes.max_depth = 0
            processor.input(f"{side}{number}", shapes)
        xors[key] = db.Region()
        processor.output(f"x{number}", xors[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("top cell xor")
    return xors


def in_window(layout, top, key, window, collection):
    shapes = top.begin_shapes_rec(layout.layer(*key))
    shapes.region = window
    result = collection()
    result.insert(shapes)
    return result


def window_xor(layout_a, top_a, layout_b, top_b, key, window):
    if window.is_empty():
        return db.Region()
    region_a = in_window(layout_a, top_a, key, window, db.Region)
    region_b = in_window(layout_b, top_b, key, window, db.Region)
    return (region_a ^ region_b) & window


def labels_differ(layout_a, top_a, layout_b, top_b, key, window):
    top_labels = [text_keys(db.Texts(top.shapes(layout.layer(*key)))) for layout, top in
                  ((layout_a, top_a), (layout_b, top_b))]
    window = window.dup()
    for _, x, y in (top_labels[0] - top_labels[1]) + (top_labels[1] - top_labels[0]):
        window.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
    if window.is_empty():
        return False
    return text_keys(in_window(layout_a, top_a, key, window, db.Texts)) != \
        text_keys(in_window(layout_b, top_b, key, window, db.Texts))


# REPORT

def run(args, lines):
    if not 1 <= args.threads <= MAX_THREADS:
        raise CompareError(f"--threads must be 1 to {MAX_THREADS}")
    names, above, symbols = read_kit(args.tech)
    stack_numbers = metal_stack(names, above, symbols, args.first_metal)
    left_out = set()
    for entry in args.not_mask:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if not match:
            raise CompareError(f"--not-mask takes LAYER/DATATYPE, not {entry}")
        left_out.add((int(match[1]), int(match[2])))

    layout_a, top_a = read_layout(args.a, args.top)
    layout_b, top_b = read_layout(args.b, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CompareError(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    dbu = layout_a.dbu

    # Layers in either file
    notes = []
    layer_keys = sorted({(info.layer, info.datatype)
                         for layout in (layout_a, layout_b)
                         for info in (layout.get_info(index) for index in layout.layer_indexes())})
    placed = {key: place_layer(*key, names, stack_numbers, left_out, notes) for key in layer_keys}
    layer_keys.sort(key=lambda key: placed[key][2])

    # Instances and windows
    side_a = top_instances(layout_a, top_a, routing_cells(layout_a, stack_numbers))
    side_b = top_instances(layout_b, top_b, routing_cells(layout_b, stack_numbers))
    changes = compare_instances(side_a, side_b)
    changed = changed_cells(layout_a, top_a, layout_b, layer_keys)
    windows = {key: db.Region() for key in layer_keys}
    for side, other, layout in ((side_a, side_b, layout_a), (side_b, side_a, layout_b)):
        uncommon = side["every"] - other["every"]
        uncommon.update({key: count for key, count in side["every"].items() if key[0] in changed})
        instance_windows(layout, uncommon, layer_keys, windows)
    top_xors = top_shape_xor(layout_a, top_a, layout_b, top_b, layer_keys, args.threads)

    lines.append(f"Mask layers of {args.top}")
    lines.append(f"A  {args.a}")
    lines.append(f"B  {args.b}")
    lines.append(f"first metal {args.first_metal}, layers are flattened from {args.top} and compared by XOR")
    lines.append("")
    header = ("layer", "gds", "stack", "shapes A", "shapes B", "labels A", "labels B", "XOR um2", "result",
              "XOR extent um")
    rows = [header]
    differing = []
    for key in layer_keys:
        name, stack, _ = placed[key]
        window = windows[key].merged()
        xor = window_xor(layout_a, top_a, layout_b, top_b, key, (window + top_xors[key]).merged())
        result = "same"
        extent = ""
        if not xor.is_empty():
            result = "differs"
            box = xor.bbox()
            extent = f"{box.left * dbu:.3f},{box.bottom * dbu:.3f} {box.right * dbu:.3f},{box.top * dbu:.3f}"
        elif labels_differ(layout_a, top_a, layout_b, top_b, key, window):
            result = "differs (labels)"
        if stack == "left out":
            notes.append(f"note: {name} is not named by the kit and is left out of the verdict ({result})")
        elif result != "same":
            differing.append((name, stack))
        shapes_a, labels_a = flat_counts(layout_a, side_a["uses"], key)
        shapes_b, labels_b = flat_counts(layout_b, side_b["uses"], key)
        rows.append((name, f"{key[0]}/{key[1]}", stack, str(shapes_a), str(shapes_b), str(labels_a), str(labels_b),
                     f"{xor.area() * dbu * dbu:.4f}", result, extent))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    # Instances
    vias_a, vias_b = side_a["vias"], side_b["vias"]
    cells_a = len(side_a["named"]) + sum(side_a["unnamed"].values())
    cells_b = len(side_b["named"]) + sum(side_b["unnamed"].values())
    lines.append(f"Instances in {args.top}")
    lines.append(f"cells      A {cells_a}, B {cells_b}")
    lines.append(f"vias       A {sum(vias_a.values())}, B {sum(vias_b.values())}, "
                 f"{sum((vias_b - vias_a).values())} added and {sum((vias_a - vias_b).values())} removed in B")
    lines.append("Vias hold metal and cut layers from the first metal up only, so their changes are judged by the "
                 "layer table.")
    if changed:
        lines.append("cells whose layout differs between A and B: " + " ".join(sorted(changed)))
    for kind, entries in changes.items():
        fill = sum(1 for cell, _ in entries if FILL_CELL.search(cell))
        lines.append(f"{kind:<10} {len(entries)}" + (f", {fill} of them fill, decap or tap cells" if entries else ""))
    for kind, entries in changes.items():
        for _, entry in entries[:MAX_LISTED]:
            lines.append(f"  {kind} {entry}")
        if len(entries) > MAX_LISTED:
            lines.append(f"  {kind} ... {len(entries) - MAX_LISTED} more")
    lines.append("")
    lines.extend(notes)

    # Verdict
    lines.append("differs: " + (" ".join(name for name, _ in differing) or "none"))
    failures = [f"FAIL: layer {name} below the first metal differs" for name, stack in differing if stack == "below"]
    wording = {"added": "added to", "removed": "removed from", "moved": "moved in",
               "replaced": "replaced by another cell in"}
    for kind, entries in changes.items():
        if entries:
            noun = "instance" if len(entries) == 1 else "instances"
            failures.append(f"FAIL: {len(entries)} cell {noun} {wording[kind]} the top cell")
    if failures:
        lines.extend(failures)
        return 1
    metals = " ".join(name for name, _ in differing) or "none"
    lines.append(f"PASS: only metal layers differ: {metals}")
    return 0


# MOVED-CELL CASE

def move_one_cell(args):
    source, target = args.move_one_cell
    names, above, symbols = read_kit(args.tech)
    stack_numbers = metal_stack(names, above, symbols, args.first_metal)
    layout, top = read_layout(source, args.top)
    routing = routing_cells(layout, stack_numbers)

    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if routing[cell.cell_index()] or cell.is_empty() or FILL_CELL.search(cell.name):
            continue
        name = instance.property(NAME_PROPERTY) if instance.has_prop_id() else None
        if name is not None:
            candidates.append((str(name), instance))
    if not candidates:
        raise CompareError(f"no named logic cell in {args.top}")
    name, instance = min(candidates, key=lambda candidate: candidate[0])

    before = placement(instance)
    instance.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
    layout.write(target)
    print(f"moved {name} ({instance.cell.name}) by {args.shift} um in x, from {before} to {placement(instance)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", help="revision A, the base")
    parser.add_argument("--b", help="revision B")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--first-metal", default="M1")
    parser.add_argument("--tech", help="KLayout technology file of the kit (default under FLOW_HOME)")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--not-mask", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that the kit does not name and no mask is made from, reported but not judged")
    parser.add_argument("--move-one-cell", nargs=2, metavar=("IN", "OUT"),
                        help="write a copy of IN with one logic cell moved in x")
    parser.add_argument("--shift", type=float, default=1.08, help="um, for --move-one-cell")
    args = parser.parse_args()

    if args.move_one_cell:
        try:
            move_one_cell(args)
        except Exception as error:
            print(f"ERROR: {error}", file=sys.stderr)
            return 2
        return 0

    # A report from an earlier run is removed first, so that an error never leaves a pass behind.
    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    if not (args.a and args.b and args.report):
        print("ERROR: --a, --b and --report are needed", file=sys.stderr)
        return 2

    lines = []
    try:
        status = run(args, lines)
    except Exception as error:
        lines = [f"ERROR: {error}"]
        status = 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
