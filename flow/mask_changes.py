# ==============================================================================
# mask_changes.py
# Mask layers that an ECO's GDS changed
# ==============================================================================

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    # A message given to sys.exit leaves KLayout's exit status at 0, so the
    # status is set on its own.
    print(f"CHECK FAILED: {message}")
    sys.stdout.flush()
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"no {name} given (klayout -rd {name}=...)")
    return value


base_gds = setting("base_gds")
eco_gds = setting("eco_gds")
eco_def = setting("eco_def")
report_file = setting("report")
kit = setting("kit")
threads = int(globals().get("threads") or 4)
tile_um = float(globals().get("tile") or 10.0)

for path in (base_gds, eco_gds, eco_def):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")

# ------------------------------------------------------------------------------
# Kit layer names and stack
# ------------------------------------------------------------------------------
# The display names of the layer properties come first. The DEF layer map of
# the technology file names the routing layers and gives the GDS layer of
# each DEF layer, and its connections give the order of the stack.
properties_file = os.path.join(kit, "KLayout", "asap7.lyp")
technology_file = os.path.join(kit, "KLayout", "asap7.lyt")
try:
    properties = ElementTree.parse(properties_file).getroot()
    technology = ElementTree.parse(technology_file).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the kit's layer files: {error}")

kit_names = {}
for entry in properties.iter("properties"):
    source = entry.findtext("source") or ""
    name = entry.findtext("name") or ""
    match = re.match(r"^(\d+)/(\d+)@", source)
    if match and name.strip():
        key = (int(match.group(1)), int(match.group(2)))
        kit_names.setdefault(key, re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip())

def_layers = {}
layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
    def_layers[name] = (int(layer), int(datatype))
    kit_names.setdefault((int(layer), int(datatype)), name)
if not def_layers:
    fail(f"no DEF layer map in {technology_file}")

symbols = {}
for text in technology.findall("connectivity/symbols"):
    match = re.match(r"^(\w+)='(\d+)/\d+(?:\s*-\s*(\d+)/\d+)?'$", (text.text or "").strip())
    if match:
        low = int(match.group(2))
        high = int(match.group(3) or low)
        symbols[match.group(1)] = range(low, high + 1)
for name, (layer, datatype) in def_layers.items():
    symbols.setdefault(name, range(layer, layer + 1))

# Rank in the stack is the length of the longest chain of connections below
# a layer, so DrainSource and poly come first, then V0, M1, V1, M2 and on.
above = {}
for text in technology.findall("connectivity/connection"):
    chain = [name.strip() for name in (text.text or "").split(",")]
    for lower, upper in zip(chain, chain[1:]):
        above.setdefault(lower, set()).add(upper)
rank = {name: 0 for name in above}
for step in range(len(above) + 1):
    for lower, uppers in above.items():
        for upper in uppers:
            rank[upper] = max(rank.get(upper, 0), rank[lower] + 1)

first_metal = "M1"
if first_metal not in rank or first_metal not in symbols:
    fail(f"{first_metal} is not in the connections of {technology_file}")
stack = {}
for name, position in rank.items():
    if position >= rank[first_metal] and name in symbols:
        for layer in symbols[name]:
            stack[layer] = (position, name)
below_names = sorted((name for name, position in rank.items() if position < rank[first_metal]),
                     key=lambda name: rank[name])


def kit_name(key):
    return kit_names.get(key, "not in the kit's layer map")


def is_metal(key):
    return key[0] in stack


def stack_order(key):
    return (stack[key[0]][0], key[1]) if is_metal(key) else (-1, key[0], key[1])


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


base = read_layout(base_gds)
eco = read_layout(eco_gds)
base_top = base.top_cell()
eco_top = eco.top_cell()
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} in {base_gds}, {eco_top.name} in {eco_gds}")
if abs(base.dbu - eco.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {eco.dbu}")
dbu = eco.dbu

keys = set()
for layout in (base, eco):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys, key=stack_order)


# Flat shape counts from the number of placements of each cell
def placements(layout):
    counts = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts.get(index, 0) * instance.size()
    return counts


def flat_counts(layout):
    counts = placements(layout)
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        result[(info.layer, info.datatype)] = sum(layout.cell(cell).shapes(index).size() * count
                                                  for cell, count in counts.items())
    return result


base_counts = flat_counts(base)
eco_counts = flat_counts(eco)


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None else layout.layer(key[0], key[1])


# ------------------------------------------------------------------------------
# Tiled comparison of the polygons
# ------------------------------------------------------------------------------
# Each tile takes every shape that reaches into it, so a shape found in one
# side only is counted by the tile that holds the centre of its box alone.
class OneSide(pya.TileOutputReceiver):
    def __init__(self):
        self.count = 0
        self.boxes = []

    def put(self, ix, iy, tile, result, dbu, clip):
        for polygon in result.each():
            box = polygon.bbox()
            centre_x = box.left + box.right
            centre_y = box.bottom + box.top
            if 2 * tile.left <= centre_x < 2 * tile.right and 2 * tile.bottom <= centre_y < 2 * tile.top:
                self.count += 1
                if len(self.boxes) < 3:
                    self.boxes.append(box.to_dtype(dbu))


processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(tile_um, tile_um)
differences = {}
script = []
for number, key in enumerate(keys):
    processor.input(f"a{number}", base, base_top.cell_index(), layer_index(base, key))
    processor.input(f"b{number}", eco, eco_top.cell_index(), layer_index(eco, key))
    xor = pya.Region()
    only_base = OneSide()
    only_eco = OneSide()
    differences[key] = (xor, only_base, only_eco)
    processor.output(f"x{number}", xor)
    processor.output(f"p{number}", only_base)
    processor.output(f"q{number}", only_eco)
    script.append(f"_output(x{number}, a{number} ^ b{number}, true);"
                  f" a{number}.merged_semantics = false; b{number}.merged_semantics = false;"
                  f" _output(p{number}, a{number}.not_in(b{number}), false);"
                  f" _output(q{number}, b{number}.not_in(a{number}), false);")
processor.queue("\n".join(script))
processor.execute("mask layer comparison")


# Texts are no polygons and are compared flat, by string and place
def flat_texts(layout, key):
    index = layout.find_layer(key[0], key[1])
    texts = set()
    if index is None or not any(True for cell in layout.each_cell()
                                for shape in cell.shapes(index).each(pya.Shapes.STexts)):
        return texts
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


rows = []
for key in keys:
    xor, only_base, only_eco = differences[key]
    merged = xor.merged()
    base_texts = flat_texts(base, key)
    eco_texts = flat_texts(eco, key)
    text_changes = len(base_texts ^ eco_texts)
    if merged.count() > 0:
        change = "geometry"
    elif (only_base.count > 0 or only_eco.count > 0 or text_changes > 0
          or base_counts.get(key) != eco_counts.get(key)):
        change = "shapes"
    else:
        change = "none"
    rows.append({
        "key": key,
        "name": kit_name(key),
        "group": stack[key[0]][1] if is_metal(key) else f"below {first_metal}",
        "base": base_counts.get(key),
        "eco": eco_counts.get(key),
        "xor": merged.count(),
        "area": merged.area() * dbu * dbu,
        "only_base": only_base.count + len(base_texts - eco_texts),
        "only_eco": only_eco.count + len(eco_texts - base_texts),
        "change": change,
        "changed": change != "none",
        "where": (only_base.boxes + only_eco.boxes + [box.to_dtype(dbu) for box in merged.each()][:3])[:3],
    })

changed_rows = [row for row in rows if row["changed"]]
front_end_changes = [row for row in changed_rows if not is_metal(row["key"])]

# ------------------------------------------------------------------------------
# Router patches of the ECO's DEF
# ------------------------------------------------------------------------------
# Patches are the RECT parts of the routing statements of the NETS section,
# each a box relative to the point before it. Every one must be drawn as a
# shape of its own on its layer in the ECO's GDS. A patch that lies inside
# other shapes is counted apart, because coverage alone would not show that
# the patch itself was streamed.
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
patch_pattern = re.compile(r"(?:\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\+\s*NOSHIELD|NEW)\s+(\w+)"
                           r"(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(?:MASK\s+\d+\s+)?"
                           r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
units = None
design = None
patches = {}
virtual = 0
inside = False
try:
    with open(eco_def) as deffile:
        for line in deffile:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            virtual += line.count(" VIRTUAL ")
            if "RECT" not in line:
                continue
            found = patch_pattern.findall(line)
            if len(found) != line.count("RECT"):
                fail(f"unparsed patch in {eco_def}: {line.strip()}")
            for name, x, y, left, bottom, right, top in found:
                patches.setdefault(name, []).append((int(x), int(y), int(left), int(bottom), int(right), int(top)))
except OSError as error:
    fail(f"cannot read {eco_def}: {error}")
if units is None or not inside:
    fail(f"no UNITS or no NETS section in {eco_def}")
if design != eco_top.name:
    fail(f"{eco_def} holds design {design}, {eco_gds} holds {eco_top.name}")
if not patches:
    fail(f"no patch in the NETS section of {eco_def}")
scale = 1.0 / (units * dbu)
if abs(scale - round(scale)) > 1e-9:
    fail(f"DEF units {units} do not map onto the GDS grid of {dbu} um")
scale = int(round(scale))

patch_rows = []
for name in sorted(patches, key=lambda name: stack_order(def_layers.get(name, (0, 0)))):
    if name not in def_layers:
        fail(f"DEF layer {name} is not in the kit's DEF layer map")
    key = def_layers[name]
    wanted = pya.Region()
    wanted.merged_semantics = False
    for x, y, left, bottom, right, top in patches[name]:
        wanted.insert(pya.Box((x + left) * scale, (y + bottom) * scale, (x + right) * scale, (y + top) * scale))
    index = eco.find_layer(key[0], key[1])
    drawn = pya.Region(eco_top.begin_shapes_rec(index)) if index is not None else pya.Region()
    drawn.merged_semantics = False
    missing = wanted.not_in(drawn)
    drawn.merged_semantics = True
    patch_rows.append({
        "name": name,
        "key": key,
        "count": wanted.count(),
        "found": wanted.count() - missing.count(),
        "covered": wanted.count() - wanted.not_inside(drawn).count(),
        "where": [box.to_dtype(dbu) for box in (polygon.bbox() for polygon in missing.each())][:3],
    })
patch_total = sum(row["count"] for row in patch_rows)
patch_found = sum(row["found"] for row in patch_rows)
patch_covered = sum(row["covered"] for row in patch_rows)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def layer_text(key):
    return f"{key[0]}/{key[1]}"


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return text + [rule]


def layer_label(row):
    label = f"{row['name']} ({layer_text(row['key'])}"
    return label + (", shapes only)" if row["change"] == "shapes" else ")")


lowest = min(changed_rows, key=lambda row: stack_order(row["key"])) if changed_rows else None
geometry_rows = [row for row in changed_rows if row["change"] == "geometry"]
lowest_geometry = min(geometry_rows, key=lambda row: stack_order(row["key"])) if geometry_rows else None
changed_list = ", ".join(layer_label(row) for row in changed_rows) or "none"
title = f"Mask changes of {eco_top.name}"
lines = ["=" * len(title), title, "=" * len(title), ""]
lines += [f"The ECO's GDS ``{eco_gds}`` is compared with the base GDS ``{base_gds}``, "
          f"flattened, layer by layer, in tiles of {tile_um:g} um on {threads} threads. "
          f"The router's patches are read from ``{eco_def}``. Layer names are those of the kit's "
          f"layer properties and DEF layer map.", ""]

heading = "1. Layers"
lines += [heading, "=" * len(heading), ""]
lines += ["The table below gives each GDS layer of either file with its flat shape count. XOR counts the "
          "polygons and area of the XOR of the merged layers, and the last two columns count the shapes "
          "(polygons, paths and texts) that the other side lacks exactly.", ""]
lines += table(
    ["Layer", "Name", "Stack", "Base", "ECO", "XOR", "XOR um2", "Base only", "ECO only", "Change"],
    [[layer_text(row["key"]), row["name"], row["group"],
      "absent" if row["base"] is None else row["base"], "absent" if row["eco"] is None else row["eco"],
      row["xor"], f"{row['area']:.4f}", row["only_base"], row["only_eco"], row["change"]]
     for row in rows])
lines += [""]

heading = "2. Result"
lines += [heading, "=" * len(heading), ""]
below_text = ", ".join(below_names[:-1]) + " and " + below_names[-1] if len(below_names) > 1 else "".join(below_names)
if lowest is None:
    lines += ["No layer differs.", ""]
else:
    lines += [f"The lowest layer with a changed shape is {lowest['name']} ({layer_text(lowest['key'])}), "
              f"and the lowest layer whose merged geometry changed is "
              + (f"{lowest_geometry['name']} ({layer_text(lowest_geometry['key'])})." if lowest_geometry
                 else "none.")
              + f" The changed layers are {changed_list}.", ""]
    shape_only = [row for row in changed_rows if row["change"] == "shapes"]
    if shape_only:
        lines += ["On " + ", ".join(f"{row['name']} ({layer_text(row['key'])})" for row in shape_only)
                  + " shapes were added or removed, but the merged geometry is the same in both files, "
                  "so that mask is drawn alike.", ""]
frozen_count = sum(1 for row in rows if not is_metal(row["key"]))
if front_end_changes:
    lines += [f"Of the {frozen_count} layers below {first_metal} ({below_text} in the connections of the kit's "
              f"technology file, and every layer outside its metal stack), {len(front_end_changes)} differ: "
              + ", ".join(layer_label(row) for row in front_end_changes) + ".", ""]
    where = [(row, box) for row in front_end_changes for box in row["where"]][:6]
    if where:
        lines += ["Differences were found at the places below (um).", ""]
        lines += [f"- {row['name']}: {box}" for row, box in where] + [""]
else:
    lines += [f"Every one of the {frozen_count} layers below {first_metal} ({below_text} in the connections of "
              f"the kit's technology file, and every layer outside its metal stack) is unchanged, by XOR, by "
              f"shape and by shape count.", ""]

heading = "3. Router patches"
lines += [heading, "=" * len(heading), ""]
lines += [f"The NETS section of the ECO's DEF holds {patch_total} patches (RECT) and {virtual} VIRTUAL "
          f"points, which draw no shape. A patch is found when the ECO's GDS holds a shape of exactly its box "
          f"on its layer, and covered when its box lies inside the merged shapes of that layer.", ""]
lines += table(["DEF layer", "GDS layer", "Patches", "Found", "Covered"],
               [[row["name"], layer_text(row["key"]), row["count"], row["found"], row["covered"]]
                for row in patch_rows])
lines += [""]
missing_rows = [row for row in patch_rows if row["found"] != row["count"]]
for row in missing_rows:
    lines += [f"Missing on {row['name']}: {len(row['where'])} of {row['count'] - row['found']} shown, "
              + ", ".join(str(box) for box in row["where"]), ""]

failures = []
if front_end_changes:
    failures.append(f"layers below {first_metal} differ: " + ", ".join(layer_label(row) for row in front_end_changes))
if patch_found != patch_total:
    failures.append(f"{patch_total - patch_found} of {patch_total} router patches missing from {eco_gds}")

verdict = f"CHECK FAILED: {'; '.join(failures)}" if failures else f"CHECK PASSED: changed layers {changed_list}"
lines += ["::", "", "    " + verdict, ""]
try:
    with open(report_file, "w") as report:
        report.write("\n".join(lines))
except OSError as error:
    fail(f"cannot write {report_file}: {error}")

for row in rows:
    if row["changed"]:
        print(f"Changed {layer_text(row['key']):7} {row['name']:16} {row['change']:8} xor {row['xor']:6} polygons "
              f"{row['area']:.4f} um2, base only {row['only_base']}, ECO only {row['only_eco']}")
print(f"Layers {len(rows)}, changed {len(changed_rows)}, below {first_metal} {frozen_count}, "
      f"of them changed {len(front_end_changes)}")
print(f"Lowest changed layer: {lowest['name'] if lowest else 'none'}, lowest changed geometry: "
      f"{lowest_geometry['name'] if lowest_geometry else 'none'}")
print(f"Router patches found {patch_found} of {patch_total}, covered {patch_covered}")
print(f"Report {report_file}")
print(verdict)
sys.stdout.flush()
sys.exit(1 if failures else 0)
