# ======================================================================
# images.py    placement, routing and clock tree pictures of the block
# ======================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------
BACKGROUND   = "#ffffff"
INK          = "#202020"
DIE_LINE     = "#404040"
MACRO_FILL   = "#f4f4f4"
MACRO_LINE   = "#303030"
FLOW_ADDED   = "#a8a8a8"

# One hue a unit, taken in the order that data passes the units. Slices
# of one unit share a hue and differ in lightness.
UNIT_HUES = ["#2f6db5", "#e8772e", "#d43d51", "#3a9e8f", "#6aa84f",
             "#d9b300", "#8e5cb5", "#e57fb0", "#8a5a3c", "#35b3d6",
             "#9aa32a", "#5b5b9e"]

LAYER_COLOURS = {
    "M1": "#7f7f7f",
    "M2": "#2f6db5",
    "M3": "#3a9e8f",
    "M4": "#6aa84f",
    "M5": "#d9b300",
    "M6": "#e8772e",
    "M7": "#d43d51",
    "M8": "#8e5cb5",
    "M9": "#8a5a3c",
}

# Synthesis names the gates and clock gates that it creates _N_ and
# clockgate$_N. They belong to a unit but carry no prefix, so each takes
# the unit of the nearest named cells on its nets.
SYNTH_NAME = re.compile(r"^(_\d+_|clockgate\$_\d+)$")

# The scan chain and the clock, reset and scan-enable nets join cells of
# different units, so scan pins and nets of more than WIDE_NET pins are
# left out of that search.
SCAN_PINS  = {"SI", "SE"}
WIDE_NET   = 100


# ----------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------
def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "outputs": set()}
                    pin = None
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def def_sections(path, wanted, wires=True):
    """Statements of the wanted DEF sections, split at semicolons. Without
    wires, the routing of each net is left out."""
    sections = {key: [] for key in wanted}
    header = {}
    current = None
    statement = []
    wiring = False
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                elif words[0] == "UNITS":
                    header["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    header["die"] = numbers
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            if not wires and current == "NETS" and (wiring or words[:2] == ["+", "ROUTED"]):
                wiring = words[-1] != ";"
                if wiring:
                    continue
                words = [";"]
            statement.extend(words)
            if words[-1] == ";":
                sections[current].append(statement)
                statement = []
    return header, sections


def read_components(statements, masters, dbu):
    components = []
    for words in statements:
        name, master = words[1], words[2]
        status = [word for word in ("PLACED", "FIXED", "COVER") if word in words]
        if not status:
            sys.exit(f"images: component {name} is not placed")
        at = words.index(status[0])
        x, y = int(words[at + 2]), int(words[at + 3])
        orient = words[at + 5]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        components.append((name.replace("\\", ""), master, box))
    return components


def read_nets(statements):
    nets = []
    for words in statements:
        if "+" in words:
            words = words[:words.index("+")]
        pins = []
        for at, word in enumerate(words):
            if word == "(":
                cell = "" if words[at + 1] == "PIN" else words[at + 1].replace("\\", "")
                pins.append((cell, words[at + 2]))
        nets.append(pins)
    return nets


def read_ports(statements):
    ports = {}
    for words in statements:
        if "DIRECTION" in words:
            ports[words[1]] = words[words.index("DIRECTION") + 1]
    return ports


def read_macro_columns(settings):
    text = open(settings).read()
    body = re.search(r"set macro_columns \{(.*?)\n\}", text, re.S)
    if not body:
        sys.exit(f"images: no macro_columns in {settings}")
    columns = []
    for line in body.group(1).splitlines():
        line = line.strip()
        if line.startswith("{"):
            columns.append(line.strip("{}").split())
    small = re.search(r"set small_wrapper\s+(\S+)", text)
    return columns, small.group(1) if small else None


# ----------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------
TEXT_GENERATOR = db.TextGenerator.default_generator()


def text_region(string, x, y, height, dbu, anchor="left"):
    """Text as polygons, its cap height given in microns."""
    glyphs = TEXT_GENERATOR.text(string, dbu, height / 0.7)
    box = glyphs.bbox()
    dx = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    return glyphs.moved(round(x / dbu) + dx, round(y / dbu) - round(height / dbu / 2))


# Drawing layers are numbered from here, clear of the layers of a DEF.
FIRST_LAYER = 1000


def add_layer(view, number, name, fill, frame, dither, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def render(layout, layers, path, width, box):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, dither, line_width) in enumerate(layers, FIRST_LAYER):
        add_layer(view, number, name, fill, frame, dither, line_width)
    view.max_hier()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, box.to_dtype(layout.dbu), False)
    return width, height


def shade(colour, step, steps):
    """Lighter tints of a hue, for the slices of one unit."""
    if steps <= 1:
        return colour
    mix = 0.5 * step / (steps - 1)
    channels = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(c + (255 - c) * mix):02x}" for c in channels)


# ----------------------------------------------------------------------
# Macros and their columns
# ----------------------------------------------------------------------
def macro_columns_found(components, masters, columns, small_wrapper):
    """Macros grouped by the x extent that they share, west to east."""
    macros = [c for c in components if masters[c[1]]["class"] == "BLOCK"]
    macros.sort(key=lambda c: c[2].left)
    groups = []
    for macro in macros:
        if groups and macro[2].left < max(m[2].right for m in groups[-1]):
            groups[-1].append(macro)
        else:
            groups.append([macro])
    if len(groups) != len(columns):
        sys.exit(f"images: {len(groups)} macro columns in the layout, "
                 f"{len(columns)} in macro_columns")
    for group, (label, wrapper, _) in zip(groups, columns):
        for name, _, _ in group:
            owner = name.split(".")[0]
            if owner not in (wrapper, small_wrapper):
                sys.exit(f"images: macro {name} stands in column {label} of {wrapper}")
    return [(column[0], group) for column, group in zip(columns, groups)]


# ----------------------------------------------------------------------
# Units of the standard cells
# ----------------------------------------------------------------------
def unit_of_cells(components, nets, masters):
    unit = {}
    unnamed = set()
    for name, master, _ in components:
        if "." in name:
            unit[name] = name.split(".")[0]
        elif masters[master]["class"] != "BLOCK":
            unnamed.add(name)

    neighbours = defaultdict(set)
    for pins in nets:
        cells = [cell for cell, pin in pins if cell and pin not in SCAN_PINS]
        if len(cells) > WIDE_NET:
            continue
        for cell in cells:
            neighbours[cell].update(cells)

    # Breadth-first from the named cells. Buffers that the flow added are
    # passed through but keep their neutral colour.
    reached = dict(unit)
    frontier = list(unit)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other in unnamed and other not in reached:
                    votes[other][reached[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            best = max(counter.values())
            reached[cell] = min(u for u, n in counter.items() if n == best)
            frontier.append(cell)

    for cell in unnamed:
        if SYNTH_NAME.match(cell) and cell in reached:
            unit[cell] = reached[cell]
    unreached = sorted(c for c in unnamed if SYNTH_NAME.match(c) and c not in reached)
    return unit, unreached


def flow_order(components, nets, masters, ports, unit):
    """Units by their place between the widest input and output buses."""
    master_of = {name: master for name, master, _ in components}

    def widest(direction):
        buses = Counter(re.sub(r"\[\d+\]$", "", port)
                        for port, way in ports.items() if way == direction)
        return max(sorted(buses), key=buses.get)

    def depths(start, edges):
        depth = dict.fromkeys(start, 0)
        frontier = list(depth)
        while frontier:
            following = []
            for cell in frontier:
                for other in edges[cell]:
                    if other not in depth:
                        depth[other] = depth[cell] + 1
                        following.append(other)
            frontier = following
        return depth

    source, sink = widest("INPUT"), widest("OUTPUT")
    forward, backward = defaultdict(list), defaultdict(list)
    first, last = [], []
    for pins in nets:
        drivers = [c for c, p in pins if c and p in masters[master_of[c]]["outputs"]]
        loads = [c for c, p in pins if c and p not in masters[master_of[c]]["outputs"]]
        for driver in drivers:
            forward[driver].extend(loads)
            for load in loads:
                backward[load].append(driver)
        buses = {re.sub(r"\[\d+\]$", "", p) for c, p in pins if not c}
        if source in buses:
            first += loads
        if sink in buses:
            last += drivers
    from_source = depths(first, forward)
    to_sink = depths(last, backward)

    # Cells that one of the two searches does not reach are left out.
    place = defaultdict(list)
    for cell, name in unit.items():
        if cell in from_source and cell in to_sink:
            place[name].append(from_source[cell] / (from_source[cell] + to_sink[cell] + 1))
    position = {name: sorted(values)[len(values) // 2] for name, values in place.items()}
    for name in set(unit.values()) - set(position):
        position[name] = 1.0
    print(f"images: units from {source} to {sink}: "
          + ", ".join(f"{name} {position[name]:.2f}" for name in sorted(position, key=position.get)))
    return position


def unit_colours(position):
    """Colours of the units; slices of one unit share a hue."""
    families = defaultdict(list)
    for name in position:
        families[re.sub(r"\[\d+\]$", "", name)].append(name)
    if len(families) > len(UNIT_HUES):
        sys.exit(f"images: {len(families)} units, {len(UNIT_HUES)} colours")
    middle = {family: sum(position[m] for m in members) / len(members)
              for family, members in families.items()}
    order, colours = [], {}
    for family, hue in zip(sorted(families, key=lambda f: (middle[f], f)), UNIT_HUES):
        members = sorted(families[family])
        for step, member in enumerate(members):
            colours[member] = shade(hue, step, len(members))
        order += members
    return order, colours


# ----------------------------------------------------------------------
# Placement view
# ----------------------------------------------------------------------
def placement_view(args):
    masters = read_masters(args.lef)
    header, sections = def_sections(args.def_file, ("COMPONENTS", "PINS", "NETS"))
    dbu = header["dbu"]
    components = read_components(sections["COMPONENTS"], masters, dbu)
    nets = read_nets(sections["NETS"])
    ports = read_ports(sections["PINS"])
    columns, small_wrapper = read_macro_columns(args.settings)
    macro_groups = macro_columns_found(components, masters, columns, small_wrapper)
    unit, unreached = unit_of_cells(components, nets, masters)
    legend_units, colours = unit_colours(flow_order(components, nets, masters, ports, unit))

    named = sum(1 for n, _, _ in components if "." in n)
    inferred = sum(1 for n in unit if "." not in n)
    print(f"images: {len(components)} components, {named} named by unit, "
          f"{inferred} synthesized cells given the unit of their neighbours, "
          f"{len(unreached)} not reached")
    # The scan_out port buffers are driven by the RTL's tie cells until
    # the chains are stitched after the tree, so at placement they reach
    # no named cell. Such cells are drawn as added by the flow and listed.
    if unreached:
        print(f"images: drawn as added by the flow, no path to a named cell: {' '.join(sorted(unreached))}")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("placement")
    layers = []

    def layer(name, fill, frame=None, dither=0, width=1):
        layers.append((name, fill, frame, dither, width))
        return layout.layer(db.LayerInfo(FIRST_LAYER + len(layers) - 1, 0))

    # Standard cells by unit
    flow_layer = layer("flow_added", FLOW_ADDED)
    unit_layers = {u: layer(u, colours[u]) for u in legend_units}
    for name, master, box in components:
        if masters[master]["class"] == "BLOCK":
            continue
        target = unit_layers[unit[name]] if name in unit else flow_layer
        top.shapes(target).insert(box)

    # Die, macros and labels
    x0, y0, x1, y1 = header["die"]
    die = db.Box(x0, y0, x1, y1)
    die_layer = layer("die", BACKGROUND, DIE_LINE, 1, 2)
    top.shapes(die_layer).insert(die)
    macro_layer = layer("macros", MACRO_FILL, MACRO_LINE, 0, 1)
    texts = db.Region()
    for label, group in macro_groups:
        for _, _, box in group:
            top.shapes(macro_layer).insert(box)
            width_um = box.width() / dbu
            height = min(5.5, 0.8 * width_um / (0.6 / 0.7 * len(label)))
            centre = box.center()
            texts += text_region(label, centre.x / dbu, centre.y / dbu, height, layout.dbu, "centre")

    # Legend below the die, four entries a row
    entries = [(u, colours[u]) for u in legend_units] + [("added by the flow", FLOW_ADDED)]
    text_height = 6.0
    row_pitch = 11.0
    column_pitch = (x1 - x0) / dbu / 4
    top_y = y0 / dbu - 14.0
    for at, (name, colour) in enumerate(entries):
        row, column = divmod(at, 4)
        x = x0 / dbu + column * column_pitch
        y = top_y - row * row_pitch
        swatch = layer(f"swatch_{at}", colour, INK, 0, 1)
        top.shapes(swatch).insert(db.DBox(x, y - 3.5, x + 7.0, y + 3.5).to_itype(layout.dbu))
        texts += text_region(name, x + 10.0, y, text_height, layout.dbu)
    rows = (len(entries) + 3) // 4
    note_y = top_y - rows * row_pitch - 2.0
    note = (f"Die {(x1 - x0) / dbu:.1f} x {(y1 - y0) / dbu:.1f} um. Gates that synthesis "
            "left unnamed take the unit of their nearest named cells.")
    texts += text_region(note, x0 / dbu, note_y, 5.0, layout.dbu)
    top.shapes(layer("text", INK)).insert(texts)
    margin = round(8.0 * dbu)
    frame = db.Box(x0 - margin, round((note_y - 6.0) * dbu), x1 + margin, y1 + margin)
    size = render(layout, layers, args.out, args.width, frame)
    print(f"images: wrote {args.out}, {size[0]} x {size[1]} px")


# ----------------------------------------------------------------------
# Routed view
# ----------------------------------------------------------------------
def layer_directions(lef_files):
    directions = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["DIRECTION"] and name not in directions:
                    directions[name] = words[1].lower()
                elif words[:1] == ["MACRO"]:
                    break
    return directions


def corner_sum(shapes, shift):
    """Sum of the lower-left corners of the shapes, each moved back by shift."""
    x = y = 0
    for shape in shapes.each():
        box = shape.bbox()
        x += box.left - shift.x
        y += box.bottom - shift.y
    return x, y


def wire_length(shapes):
    """Centre-line length of the wires on one layer, in database units."""
    total = 0
    for shape in shapes.each(db.Shapes.SPaths):
        path = shape.path
        total += path.length() - path.bgn_ext - path.end_ext
    return total


def routed_view(args):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = False
    config.produce_fills = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.create_other_layers = True
    routed = db.Layout()
    routed.read(args.def_file, options)
    source = routed.top_cell()
    source.clear_insts()

    masters = read_masters(args.lef)
    header, sections = def_sections(args.def_file, ("COMPONENTS",))
    dbu = header["dbu"]
    components = read_components(sections["COMPONENTS"], masters, dbu)
    macros = [box for _, master, box in components if masters[master]["class"] == "BLOCK"]
    directions = layer_directions(args.lef)

    metals = []
    for index in routed.layer_indexes():
        name = routed.get_info(index).name
        if name in LAYER_COLOURS and not source.shapes(index).is_empty():
            metals.append((int(name[1:]), name, index))
    metals.sort()
    if not metals:
        sys.exit(f"images: no signal wires in {args.def_file}")

    # The panels are drawn into the layout read from the DEF, and each copy
    # of a layer is checked against its source. Wires copied by way of a
    # Region into a second layout came out partly duplicated here with
    # KLayout 0.30.12, and the panels then drew a fraction of the wires.
    layout = routed
    top = source
    layers = []

    def layer(name, fill, frame=None, dither=0, width=1):
        layers.append((name, fill, frame, dither, width))
        return layout.layer(db.LayerInfo(FIRST_LAYER + len(layers) - 1, 0))

    # One panel a layer, three panels a row
    x0, y0, x1, y1 = header["die"]
    die = db.Box(x0, y0, x1, y1)
    gap = round(12.0 * dbu)
    title_space = round(16.0 * dbu)
    step_x = die.width() + gap
    step_y = die.height() + gap + title_space
    outline_layer = layer("die", BACKGROUND, DIE_LINE, 1, 1)
    wire_layers = {name: layer(name, LAYER_COLOURS[name]) for _, name, _ in metals}
    macro_layer = layer("macros", BACKGROUND, INK, 1, 1)
    texts = db.Region()
    for at, (_, name, index) in enumerate(metals):
        row, column = divmod(at, 3)
        shift = db.Vector(column * step_x, -row * step_y)
        wires = source.shapes(index)
        copy = top.shapes(wire_layers[name])
        copy.insert(wires, db.Trans(shift))
        length = wire_length(wires)
        if (copy.size() != wires.size() or wire_length(copy) != length
                or corner_sum(copy, shift) != corner_sum(wires, db.Vector())):
            sys.exit(f"images: the {name} panel differs from the {name} wires")
        length = length / dbu / 1000.0
        print(f"images: {name} {wires.size()} wire shapes, {length:.1f} mm")
        top.shapes(outline_layer).insert(die.moved(shift))
        for box in macros:
            top.shapes(macro_layer).insert(box.moved(shift))
        title = f"{name} {directions.get(name, '')}, {length:.0f} mm"
        texts += text_region(title, (x0 + shift.x) / dbu, (y1 + shift.y) / dbu + 8.0, 9.0, layout.dbu)

    rows = (len(metals) + 2) // 3
    bottom = y0 / dbu - (rows - 1) * step_y / dbu
    note = ("Signal wires of the final DEF by layer. The power grid and the vias are "
            "not drawn, macros are outlined.")
    texts += text_region(note, x0 / dbu, bottom - 11.0, 8.0, layout.dbu)
    top.shapes(layer("text", INK)).insert(texts)

    margin = round(8.0 * dbu)
    frame = db.Box(x0 - margin, round((bottom - 20.0) * dbu),
                   x0 + min(3, len(metals)) * step_x - gap + margin, y1 + title_space + margin)
    size = render(layout, layers, args.out, args.width, frame)
    print(f"images: wrote {args.out}, {size[0]} x {size[1]} px")


# ----------------------------------------------------------------------
# Clock view
# ----------------------------------------------------------------------
TRUNK_CELL    = re.compile(r"^clock_(root|centre|branch_\d+|tap_\d+|balance_\d+)$")
MACRO_CLOCK   = re.compile(r"^macro_clock_buffer_\d+$")
TRUNK_LINE    = INK
INGRESS_LINE  = "#b0b0b0"
MACRO_LINE    = "#505050"
STRAY_LINE    = "#e00000"

# Cells that pass a clock on, by master prefix: input and output pin
CLOCK_STAGES = {"BUF": ("A", "Y"), "ICG": ("CLK", "GCLK")}

# Line widths and marker sizes in microns
TRUNK_WIDTH   = 1.6
LOCAL_WIDTH   = 0.35
MACRO_WIDTH   = 0.9
MARKER_SIZES  = {"root": 9.0, "centre": 7.5, "branch": 6.0, "tap": 5.0, "balance": 2.4}

DEF_ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
               "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}


def pin_centres(lef_files, pin_name):
    """Centre of the first port rectangle of one pin of each master, in microns."""
    centres = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin == pin_name and words[0] == "RECT" and macro not in centres:
                    x0, y0, x1, y1 = (float(w) for w in words[-5:-1])
                    centres[macro] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
    return centres


def placed_pin_points(statements, masters, centres, dbu):
    """Pin centres of the placed instances of masters that have the pin."""
    points = {}
    for words in statements:
        name, master = words[1].replace("\\", ""), words[2]
        if master not in centres:
            continue
        status = [word for word in ("PLACED", "FIXED") if word in words]
        at = words.index(status[0])
        corner = db.Point(int(words[at + 2]), int(words[at + 3]))
        orient = DEF_ORIENTS[words[at + 5]]
        width, height = masters[master]["size"]
        outline = orient * db.Box(0, 0, round(width * dbu), round(height * dbu))
        x, y = centres[master]
        pin = orient * db.Point(round(x * dbu), round(y * dbu))
        points[name] = corner + (pin - outline.p1)
    return points


def port_points(statements):
    points = {}
    for words in statements:
        status = [word for word in ("PLACED", "FIXED") if word in words]
        if status:
            at = words.index(status[0])
            points[words[1]] = db.Point(int(words[at + 2]), int(words[at + 3]))
    return points


def clock_walk(start, loads_of, output_net, master_of, trunk=frozenset()):
    """Nets below a clock net through buffers and clock gates, the start
    net first. Trunk cells and macro clock buffers end the walk."""
    reached = [start]
    seen = {start}
    at = 0
    while at < len(reached):
        for cell, pin in loads_of[reached[at]]:
            if cell in trunk or MACRO_CLOCK.match(cell):
                continue
            stage = CLOCK_STAGES.get(master_of[cell][:3])
            if not stage or pin != stage[0]:
                continue
            net = output_net.get((cell, stage[1]))
            if net is not None and net not in seen:
                seen.add(net)
                reached.append(net)
        at += 1
    return reached


def clock_view(args):
    masters = read_masters(args.lef)
    header, sections = def_sections(args.def_file, ("COMPONENTS", "PINS", "NETS"), wires=False)
    dbu = header["dbu"]
    components = read_components(sections["COMPONENTS"], masters, dbu)
    master_of = {name: master for name, master, _ in components}
    centre_of = {name: box.center() for name, _, box in components}
    ports = port_points(sections["PINS"])
    centre_of.update({"PIN " + name: point for name, point in ports.items()})
    macro_pins = placed_pin_points(sections["COMPONENTS"], masters,
                                   pin_centres(args.lef, "clk"), dbu)

    # Nets by driver
    names = [words[1] for words in sections["NETS"]]
    clock_use = {at for at, words in enumerate(sections["NETS"])
                 if "USE" in words and words[words.index("USE") + 1] == "CLOCK"}
    driver_of, loads_of, output_net, port_net = {}, {}, {}, {}
    for at, pins in enumerate(read_nets(sections["NETS"])):
        loads_of[at] = []
        for cell, pin in pins:
            if not cell:
                driver_of[at] = "PIN " + pin
                port_net[pin] = at
            elif pin in masters[master_of[cell]]["outputs"]:
                driver_of[at] = cell
                output_net[(cell, pin)] = at
            else:
                loads_of[at].append((cell, pin))
    del sections

    def number(name):
        return int(name.rsplit("_", 1)[1])

    taps = sorted((name for name in master_of if re.match(r"^clock_tap_\d+$", name)), key=number)
    branches = sorted(name for name in master_of if re.match(r"^clock_branch_\d+$", name))
    # A balance buffer is part of the trunk when it delays a tap; one that
    # delays a gate belongs to its local tree.
    balances = []
    ahead = set(taps)
    while True:
        more = [name for name in master_of if re.match(r"^clock_balance_\d+$", name)
                and name not in ahead
                and any(cell in ahead for cell, _ in loads_of[output_net[(name, "Y")]])]
        if not more:
            break
        balances += more
        ahead.update(more)
    trunk_cells = ["clock_root", "clock_centre"] + branches + taps + balances
    trunk = frozenset(trunk_cells)
    trunk_nets = [port_net["clk_core"]] + [output_net[(cell, "Y")] for cell in trunk_cells]

    # Local trees by tap
    rounds = (len(taps) - 1) // len(UNIT_HUES) + 1
    tap_colours = [shade(UNIT_HUES[at % len(UNIT_HUES)], at // len(UNIT_HUES), rounds + 1)
                   for at in range(len(taps))]
    local_nets = []
    for at, tap in enumerate(taps):
        local_nets.append(clock_walk(output_net[(tap, "Y")], loads_of, output_net, master_of, trunk)[1:])
    ingress_nets = clock_walk(port_net["clk_ingress"], loads_of, output_net, master_of, trunk)
    macro_nets = {output_net[(cell, "Y")] for cell in master_of if MACRO_CLOCK.match(cell)}

    # Clock buffers and gates that no walk reached are drawn in red
    walked = set(trunk_nets) | set(ingress_nets) | set(macro_nets)
    for nets in local_nets:
        walked.update(nets)
    stray_nets = []
    for (cell, pin), net in output_net.items():
        master = master_of[cell]
        clock_buffer = (cell.startswith(("clkbuf_", "clock_balance_"))
                        and (net in clock_use or master.startswith("BUF")))
        if (clock_buffer or master.startswith("ICG")) and net not in walked:
            stray_nets.append(net)
    gates = {driver_of[net] for nets in local_nets for net in nets
             if master_of[driver_of[net]].startswith("ICG")}
    ingress_gates = {driver_of[net] for net in ingress_nets
                     if not driver_of[net].startswith("PIN ")
                     and master_of[driver_of[net]].startswith("ICG")}
    local_count = sum(len(nets) for nets in local_nets)
    print(f"images: {len(taps)} taps, {len(trunk_nets)} trunk nets, "
          f"{local_count} local clock nets drawn, {len(gates)} gates")
    print(f"images: clk_ingress {len(ingress_nets)} nets and {len(ingress_gates)} gates, "
          f"{len(macro_nets)} macro clock nets, {len(stray_nets)} clock nets under neither port")
    if stray_nets:
        print(f"images: drawn in red: {' '.join(sorted(names[net] for net in stray_nets))}")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("clock")
    layers = []

    def layer(name, fill, frame=None, dither=0, width=1):
        layers.append((name, fill, frame, dither, width))
        return layout.layer(db.LayerInfo(FIRST_LAYER + len(layers) - 1, 0))

    def draw(target, net, width, bend=False):
        start = centre_of[driver_of[net]]
        for cell, pin in loads_of[net]:
            end = macro_pins.get(cell, centre_of[cell]) if net in macro_nets else centre_of[cell]
            if end == start:
                continue
            points = [start, db.Point(end.x, start.y), end] if bend else [start, end]
            top.shapes(target).insert(db.Path(points, round(width * dbu)))

    def marker(target, cell, size):
        centre = centre_of[cell]
        half = round(size * dbu / 2)
        top.shapes(target).insert(db.Box(centre.x - half, centre.y - half,
                                         centre.x + half, centre.y + half))

    # Die and macros
    x0, y0, x1, y1 = header["die"]
    die_layer = layer("die", BACKGROUND, DIE_LINE, 1, 2)
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
    macro_layer = layer("macros", MACRO_FILL, MACRO_LINE, 0, 1)
    for _, master, box in components:
        if masters[master]["class"] == "BLOCK":
            top.shapes(macro_layer).insert(box)

    # Local trees, then the trunk over them
    ingress_layer = layer("clk_ingress", INGRESS_LINE)
    for net in ingress_nets:
        draw(ingress_layer, net, LOCAL_WIDTH)
    for at, nets in enumerate(local_nets):
        tap_layer = layer(taps[at], tap_colours[at])
        for net in nets:
            draw(tap_layer, net, LOCAL_WIDTH)
    stray_layer = layer("unreached", STRAY_LINE)
    for net in stray_nets:
        draw(stray_layer, net, LOCAL_WIDTH)
    macro_clock_layer = layer("macro_clock", MACRO_LINE)
    for net in macro_nets:
        draw(macro_clock_layer, net, MACRO_WIDTH)
    trunk_layer = layer("trunk", TRUNK_LINE)
    for net in trunk_nets:
        draw(trunk_layer, net, TRUNK_WIDTH, bend=True)

    # Markers and tap numbers
    ink_layer = layer("trunk_buffers", INK)
    marker(ink_layer, "clock_root", MARKER_SIZES["root"])
    marker(ink_layer, "clock_centre", MARKER_SIZES["centre"])
    for cell in branches:
        marker(ink_layer, cell, MARKER_SIZES["branch"])
    for cell in balances:
        marker(ink_layer, cell, MARKER_SIZES["balance"])
    labels = db.Region()
    for at, tap in enumerate(taps):
        marker(layer(f"{tap}_marker", tap_colours[at], INK, 0, 2), tap, MARKER_SIZES["tap"])
        centre = centre_of[tap]
        labels += text_region(str(number(tap)), centre.x / dbu + 4.5, centre.y / dbu + 4.5,
                              5.0, layout.dbu)

    # The tap numbers sit on the local trees, so each gets a white halo
    top.shapes(layer("halo", BACKGROUND)).insert(labels.sized(round(0.8 * dbu)))
    note = (f"clk_core: {len(taps)} taps, trunk in black, local trees coloured by tap, "
            "clk_ingress in grey")
    note_y = y0 / dbu - 9.0
    labels += text_region(note, x0 / dbu, note_y, 5.0, layout.dbu)
    top.shapes(layer("text", INK)).insert(labels)
    margin = round(8.0 * dbu)
    frame = db.Box(x0 - margin, round((note_y - 7.0) * dbu), x1 + margin, y1 + margin)
    size = render(layout, layers, args.out, args.width, frame)
    print(f"images: wrote {args.out}, {size[0]} x {size[1]} px")


# ----------------------------------------------------------------------
# ECO view
# ----------------------------------------------------------------------
# Every cell grey and the cells that an ECO added in colour, over the
# whole die or zoomed to the added cells.
def eco_view(args):
    masters = read_masters(args.lef)
    header, sections = def_sections(args.def_file, ("COMPONENTS",))
    dbu = header["dbu"]
    components = read_components(sections["COMPONENTS"], masters, dbu)
    added = {line.split()[0] for line in open(args.added) if line.strip()}
    flops = {line.strip() for line in open(args.flops) if line.strip()} if args.flops else set()

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco")
    layers = []

    def layer(name, fill, frame=None, dither=0, width=1):
        layers.append((name, fill, frame, dither, width))
        return layout.layer(db.LayerInfo(FIRST_LAYER + len(layers) - 1, 0))

    x0, y0, x1, y1 = header["die"]
    top.shapes(layer("die", BACKGROUND, DIE_LINE, 1, 2)).insert(db.Box(x0, y0, x1, y1))
    cell_layer = layer("cells", "#c8c8c8")
    macro_layer = layer("macros", MACRO_FILL, MACRO_LINE, 0, 1)
    added_layer = layer("added", "#d62728", "#7f0000", 0, 1)
    flop_layer = layer("flops", "#2ca02c", "#0b4d0b", 0, 2)
    marked = db.Region()
    found = 0
    for name, master, box in components:
        kind = masters[master]["class"]
        if kind == "BLOCK":
            top.shapes(macro_layer).insert(box)
        elif name in flops:
            top.shapes(flop_layer).insert(box)
            marked.insert(box)
            found += 1
        elif name in added:
            top.shapes(added_layer).insert(box)
            marked.insert(box)
            found += 1
        elif not master.startswith("FILLER"):
            top.shapes(cell_layer).insert(box)
    if found != len(added | flops):
        raise SystemExit(f"images: {len(added | flops) - found} added cells are not in {args.def_file}")

    if args.zoom:
        margin = round(15.0 * dbu)
        bbox = marked.bbox()
        frame = db.Box(bbox.left - margin, bbox.bottom - margin, bbox.right + margin, bbox.top + margin)
    else:
        margin = round(8.0 * dbu)
        frame = db.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    size = render(layout, layers, args.out, args.width, frame)
    print(f"images: {found} added cells marked, {len(flops)} of them flops; wrote {args.out}, "
          f"{size[0]} x {size[1]} px")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("view", choices=("placement", "routed", "clock", "eco"))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
parser.add_argument("--added", help="eco: cells added, one a line, name first")
parser.add_argument("--flops", help="eco: new flops, one a line")
parser.add_argument("--zoom", action="store_true", help="eco: frame the added cells")
arguments = parser.parse_args()

if arguments.view == "placement":
    placement_view(arguments)
elif arguments.view == "clock":
    clock_view(arguments)
elif arguments.view == "eco":
    eco_view(arguments)
else:
    routed_view(arguments)
