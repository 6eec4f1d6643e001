# Labelled layout picture of one level: macros by instance, unit areas by
# instance-name prefix, optional new cells of an ECO, and pins.
# usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE WIDTH [NEW_CELLS ...]
# NEW_CELLS: instance names or glob patterns (eco_dir_mask_*), @FILE with one
# name a line, or BASE.odb, whose instances are then the old ones.
# MARKED_LABEL names them in the legend (default ECO CELLS).
import fnmatch
import os
import re
import sys

import odb
import pya

if len(sys.argv) < 4:
    sys.exit("usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE WIDTH [NAME|GLOB|@FILE|BASE.odb ...]")
database, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

AREAS = ["u_engine", "u_tracker", "u_regs", "g_pair[[]*[]]"]
AREA_COLOURS = [0xe8710a, 0x2a9d3c, 0x8e5bc2, 0xd1a20f, 0x1f8fb4, 0xc2477a, 0x6f8f1c]
LOGIC_COLOUR = 0xaaaaaa
NEW_COLOUR = 0xe6007e


def plain(name):
    return name.replace("\\", "")


def first(name):
    return name.split(".")[0] if "." in name else ""


def short(component):
    return re.sub(r"[\[\]]", "", re.sub(r"^[ug]_", "", component)).upper()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_block(path):
    handle = odb.dbDatabase.create()
    odb.read_db(handle, path)
    return handle.getChip().getBlock()


# new cells by name, glob or absence from a base database
new_names = set()
new_globs = []
old_names = None
for argument in sys.argv[4:]:
    if argument.startswith("@"):
        with open(argument[1:]) as handle:
            new_names.update(plain(name) for name in handle.read().split())
    elif argument.endswith(".odb"):
        old_names = {plain(inst.getName()) for inst in read_block(argument).getInsts()}
    else:
        new_names.add(plain(argument))
        if re.search(r"[*?[]", argument):
            new_globs.append(plain(argument))


matched = set()


def is_new(name):
    if name in new_names:
        matched.add(name)
        return True
    for pattern in new_globs:
        if fnmatch.fnmatchcase(name, pattern):
            matched.add(pattern)
            return True
    return old_names is not None and name not in old_names


block = read_block(database)
layout = pya.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
layers = {}


def shapes(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


def box(rect):
    return pya.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# outline and rows
die = pya.Polygon([pya.Point(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()])
extent = die.bbox()
scale = extent.width() / (width - 4)
shapes("core").insert(pya.Region([box(row.getBBox()) for row in block.getRows()]).merged())
shapes("die").insert(die)

# macros
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shapes("sram" if "sram" in master.getName() else "partition").insert(box(inst.getBBox()))
        macros.append((first(plain(inst.getName())) or plain(inst.getName()), box(inst.getBBox())))

# standard cells, without taps, fill, decaps and diodes
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST")
area_cells = {}
new_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = plain(inst.getName())
    component = first(name)
    new = is_new(name)
    if master.getType() in PHYSICAL or re.search(r"decap|fill|tap", master.getName()):
        continue
    if new:
        new_cells.append(box(inst.getBBox()))
    elif component and any(fnmatch.fnmatchcase(component, pattern) for pattern in AREAS):
        area_cells.setdefault(component, []).append(box(inst.getBBox()))
    else:
        shapes("logic").insert(box(inst.getBBox()))

# A new-cell name or pattern that matches nothing is an error, since the
# picture would then show an ECO without its cells.
missing = sorted((new_names | set(new_globs)) - matched)
if missing:
    sys.exit(f"no instance matches {len(missing)} of the new-cell names: " + " ".join(missing[:10]))


def convex_hull(points):
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def cross(origin, a, b):
        return (a[0] - origin[0]) * (b[1] - origin[1]) - (a[1] - origin[1]) * (b[0] - origin[0])

    lower, upper = [], []
    for point in points:
        while len(lower) >= 2 and cross(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and cross(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


# A unit's outline is the convex hull of each cluster that holds at least a
# tenth of its named cells, so stray registers beside a macro or a port do
# not stretch it across the die. Macros are cut out of the hulls.
blocked = pya.Region([outline for _, outline in macros])
outlines = {}
anchors = {}
for index, component in enumerate(sorted(area_cells, key=natural)):
    cells = area_cells[component]
    clusters = list(pya.Region(cells).sized(int(6 * scale)).merged().each())
    groups = [[] for _ in clusters]
    for cell in cells:
        centre = cell.center()
        for cluster, group in zip(clusters, groups):
            if cluster.bbox().contains(centre) and cluster.inside(centre):
                group.append(cell)
                break
    groups = [group for group in groups if len(group) * 10 >= len(cells)]
    outlines[component] = pya.Region()
    for group in groups:
        corners = [(x, y) for cell in group for x in (cell.left, cell.right) for y in (cell.bottom, cell.top)]
        outlines[component].insert(pya.Polygon([pya.Point(x, y) for x, y in convex_hull(corners)]))
    outlines[component] -= blocked
    if groups:
        largest = max(groups, key=len)
        anchors[component] = pya.Point(sum(cell.center().x for cell in largest) // len(largest),
                                       sum(cell.center().y for cell in largest) // len(largest))
    shapes(("cells", index)).insert(pya.Region(cells))
    shapes(("outline", index)).insert(outlines[component])

# pins
reach = int(2 * scale)
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            shapes("pin").insert(box(bpin.getBBox()).enlarged(reach, reach))

# new cells, grown to four pixels so that a single cell shows
for cell in new_cells:
    centre = cell.center()
    shapes("new").insert(cell + pya.Box(centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach))

# labels
generator = pya.TextGenerator.default_generator()
text_height = 12 * scale
placed = []


def glyphs_of(text, height):
    return generator.text(text, layout.dbu, height * layout.dbu)


def write(text, centre, key, height=text_height, backing=True):
    glyphs = glyphs_of(text, height)
    margin = int(0.3 * height)
    frame = glyphs.bbox().enlarged(margin, margin)
    shift = centre - frame.center()
    while backing and any(frame.moved(shift).overlaps(other) for other in placed):
        shift += pya.Vector(0, -int(1.7 * height))
    glyphs.move(shift)
    if backing:
        placed.append(frame.moved(shift))
        shapes("backing").insert(frame.moved(shift))
    shapes(key).insert(glyphs)


for name, outline in macros:
    height = min(text_height, 0.8 * outline.height())
    text_width = glyphs_of(short(name), height).bbox().width()
    height *= min(1.0, 0.9 * outline.width() / text_width)
    write(short(name), outline.center(), "text_light", height, backing=False)

for component, anchor in anchors.items():
    write(short(component), anchor, "text")

# legend in the notch, where the die leaves one
entries = [(short(component), ("cells", index)) for index, component in enumerate(outlines)]
entries.append(("OTHER CELLS", "logic"))
if new_cells:
    entries.append((f"{os.environ.get('MARKED_LABEL', 'ECO CELLS')} ({len(new_cells)})", "new"))
notch = pya.Region(extent) - pya.Region(die)
if not notch.is_empty():
    space = max(notch.each(), key=lambda piece: piece.area()).bbox()
    row = int(1.8 * text_height)
    x = space.left + int(3 * text_height)
    y = space.top - int(3 * text_height)
    title = f"{block.getName()} {os.path.splitext(os.path.basename(database))[0]}".upper()
    write(title, pya.Point(space.center().x, y), "text", backing=False)
    y -= 2 * row
    for text, key in entries:
        shapes(key).insert(pya.Box(x, y - int(text_height / 2), x + int(text_height), y + int(text_height / 2)))
        glyphs = glyphs_of(text, text_height)
        glyphs.move(pya.Vector(x + int(2 * text_height) - glyphs.bbox().left, y - glyphs.bbox().center().y))
        shapes("text").insert(glyphs)
        y -= row

# styles, from the bottom of the picture to the top
styles = [
    ("core", 0xf0f0f0, None, 0),
    ("die", None, 0x505050, 1),
    ("logic", LOGIC_COLOUR, None, 0),
]
styles += [(("cells", index), AREA_COLOURS[index % len(AREA_COLOURS)], None, 0) for index in range(len(outlines))]
styles += [
    ("partition", 0x4d6b8f, 0x2a3f59, 1),
    ("sram", 0x3b3b45, 0x202028, 1),
    ("pin", 0xd0402b, None, 0),
]
styles += [(("outline", index), None, AREA_COLOURS[index % len(AREA_COLOURS)], 2) for index in range(len(outlines))]
styles += [
    ("new", NEW_COLOUR, 0x7a0043, 1),
    ("backing", 0xffffff, 0x909090, 1),
    ("text", 0x202020, None, 0),
    ("text_light", 0xffffff, None, 0),
]

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for key, fill, frame, line_width in styles:
    if key in layers:
        info = layout.get_info(layers[key])
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.dither_pattern = 1 if fill is None else 0
        node.fill_color = fill or 0
        node.frame_color = frame if frame is not None else fill
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

height = int(round(width * extent.height() / extent.width()))
view.save_image_with_options(picture, width, height, 0, 1, 0, extent.enlarged(reach, reach).to_dtype(layout.dbu), False)
print(f"picture: {picture} {width} x {height}, macros {len(macros)}, new cells {len(new_cells)}, areas "
      + ", ".join(f"{component} {len(area_cells[component])} cells in {outlines[component].count()} outlines" for component in outlines))
