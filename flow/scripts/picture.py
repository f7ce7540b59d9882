# ============================================================================
# picture.py : placed and routed pictures of a level
# ============================================================================

import os
import re
import sys
from collections import Counter, defaultdict

import odb
import klayout.db as kdb
import klayout.lay as klay

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNITS = {
    "gsu_top": [
        ("u_link_ingress",      0x1f77b4),
        ("u_descriptor_queue",  0x17becf),
        ("u_descriptor_engine", 0x9467bd),
        ("u_config_regs",       0x8c564b),
        ("u_index_buffer",      0xe377c2),
        ("u_address_gen",       0xbcbd22),
        ("u_steer_xbar",        0xff7f0e),
        ("u_pack_xbar",         0x6a3d9a),
        ("u_staging",           0x2ca02c),
        ("u_link_egress",       0xd62728),
        ("u_dsw_pipe",          0x393b79),
        ("u_clock_reset",       0xf2c200),
    ],
    "gsu_channel": [
        ("u_request_queue",     0x1f77b4),
        ("u_issue_pick",        0xff7f0e),
        ("u_bank_table",        0x2ca02c),
        ("u_vault_gearbox",     0xd62728),
        ("u_return_buffer",     0x9467bd),
        ("u_vault_clock",       0xf2c200),
    ],
}
SUPPORT_COLOUR  = 0xb4b4b4
FAINT_COLOUR    = 0xdcdcdc
MACRO_COLOUR    = 0xf4f4f4
WHITE           = 0xffffff
LINE_COLOUR     = 0x202020
BUS_COLOUR      = 0xf39c52
BUS_CELL_COLOUR = 0x8c2d04
TRUNK_COLOUR    = 0x0b3d91

# Cells that the flow adds: clock tree, repair, hold and port buffers, and the
# clock trunk, which only the routed picture shows apart
SUPPORT_CELL = re.compile(
    r"(hold|place|input|output|wire|load_slew|rebuffer|clone|split|clkload)\d+$"
    r"|(clkbuf|delaybuf|clk_trunk)_|ANTENNA")

# The die-switch bus's east stage carries its port's name after synthesis, and
# its repeaters and first drivers come from dsw_repeaters.tcl
BUS_CELL = re.compile(r"u_dsw_pipe\.|dsw_out\\\[\d+\\\]_reg$|dsw_(repeater|driver)_")
BUS_PORT = "dsw_in"

# Nets and buffers of the top's clock trunk (clock_trunk.tcl)
TRUNK_ROOT   = "clk_core"
TRUNK_PREFIX = "clk_trunk_"

LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
SCAN_PINS = {"SI", "SE"}
# A net with more pins is a control or broadcast net, which says nothing of
# the unit that a cell belongs to
FANOUT_LIMIT = 24

# Picture sizes in pixels
IMAGE_WIDTH    = 1600
MARGIN         = 12
LEGEND_TEXT    = 14
LEGEND_GAP     = 24
LEGEND_ROW     = 24
LEGEND_SPACE   = 28
PARTITION_TEXT = 26
MACRO_TEXT     = 12
# Advance and line pitch of the stroke font, as fractions of its size
CHAR_WIDTH     = 0.82
LINE_PITCH     = 1.65


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_of(inst):
    box = inst.getBBox()
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def collect_cells(block):
    cells = {}
    macros = []
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in LEFT_OUT:
            continue
        if master.isBlock():
            if master.getName().startswith("gsu_"):
                partitions.append(inst)
            else:
                macros.append(inst)
            continue
        cells[inst.getId()] = inst
    return cells, macros, partitions


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Synthesis keeps the hierarchy only in register and macro names, so the
# combinational cells take the unit that most of their neighbours on small
# signal nets have, one ring of neighbours at a time out from the registers.
def assign_units(block, cells, macros, units):
    unit_of = {}
    for inst in list(cells.values()) + macros:
        name = inst.getName()
        if BUS_CELL.match(name) and "u_dsw_pipe" in units:
            unit_of[inst.getId()] = "u_dsw_pipe"
            continue
        head = re.split(r"[./]", name, maxsplit=1)
        if len(head) == 2 and head[0] in units:
            unit_of[inst.getId()] = head[0]

    neighbours = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = net.getITerms()
        if len(iterms) > FANOUT_LIMIT:
            continue
        members = [iterm.getInst().getId() for iterm in iterms
                   if iterm.getMTerm().getName() not in SCAN_PINS]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    frontier = set(unit_of)
    while frontier:
        candidates = {other for member in frontier for other in neighbours[member]
                      if other not in unit_of and other in cells}
        found = {}
        for candidate in candidates:
            votes = Counter(unit_of[other] for other in neighbours[candidate] if other in unit_of)
            found[candidate] = votes.most_common(1)[0][0]
        unit_of.update(found)
        frontier = set(found)
    return unit_of


# ----------------------------------------------------------------------------
# Highlighted nets
# ----------------------------------------------------------------------------
def draw_wires(shapes, net, grow):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            shapes.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()).enlarged(grow))


# Nets and cells from the bus's input ports through its buffers and both
# stages to its output ports; scan and clock pins end the walk
def walk_bus(block):
    nets = []
    cells = set()
    todo = [bterm.getNet() for bterm in block.getBTerms()
            if bterm.getName().startswith(BUS_PORT + "[")]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or iterm.getMTerm().getName() in SCAN_PINS | {"CLK"}:
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            cells.add(inst.getId())
            todo.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
    return nets, cells


def trunk_nets(block):
    return [net for net in block.getNets()
            if net.getName() == TRUNK_ROOT or net.getName().startswith(TRUNK_PREFIX)]


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Sizes of the drawing are in pixels of the image and are turned into microns
# by the picture's scale, so that both levels get the same text and lines.
class Picture:
    def __init__(self, block):
        area = block.getDieArea()
        self.die = kdb.Box(area.xMin(), area.yMin(), area.xMax(), area.yMax())
        self.scale = (IMAGE_WIDTH - 2 * MARGIN) / self.die.width()
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.colours = []

    def size(self, pixels):
        return round(pixels / self.scale)

    # Layers are drawn in the order they are made, each later one on top
    def layer(self, colour, frame=None):
        self.colours.append((colour, colour if frame is None else frame))
        return self.top.shapes(self.layout.layer(len(self.colours), 0))

    # Layers of the block outlines, tags and names over a layer of block
    # backgrounds. The viewer marks a text's origin in the frame colour, so
    # the text layer takes a white frame.
    def blocks(self, background):
        return [background, self.layer(WHITE), self.layer(LINE_COLOUR),
                self.layer(LINE_COLOUR, WHITE)]

    def outline(self, shapes, box, pixels=2):
        inner = box.enlarged(-self.size(pixels))
        shapes.insert(kdb.Region(box) - kdb.Region(inner))

    def label(self, shapes, text, point, pixels, vertical=False, centred=True):
        label = kdb.Text(text, kdb.Trans(1 if vertical else 0, False, point.x, point.y))
        label.halign = kdb.Text.HAlignCenter if centred else kdb.Text.HAlignLeft
        label.valign = kdb.Text.VAlignCenter
        label.size = self.size(pixels)
        shapes.insert(label)

    def text_length(self, text, pixels):
        return self.size(pixels * CHAR_WIDTH * max(len(line) for line in text.split("\n")))

    def save(self, path, extent):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        for index, (fill, frame) in enumerate(self.colours, 1):
            properties = klay.LayerPropertiesNode()
            properties.source = "%d/0@1" % index
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.max_hier()
        width = IMAGE_WIDTH
        height = round(width * extent.height() / extent.width())
        # At half resolution the stroke font is drawn two pixels wide
        view.save_image_with_options(path, width, height, 0, 1, 0.5,
                                     kdb.DBox(extent) * self.layout.dbu, False)


# Rows of colour swatches and names under the die
def draw_legend(picture, entries, text_layer):
    die = picture.die
    x = die.left
    y = die.bottom - picture.size(LEGEND_GAP)
    swatch = picture.size(LEGEND_TEXT)
    for shapes, text in entries:
        width = swatch + picture.size(8) + picture.text_length(text, LEGEND_TEXT)
        if x + width > die.right:
            x = die.left
            y -= picture.size(LEGEND_ROW)
        shapes.insert(kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        picture.label(text_layer, text, kdb.Point(x + swatch + picture.size(8), y),
                      LEGEND_TEXT, centred=False)
        x += width + picture.size(LEGEND_SPACE)
    margin = picture.size(MARGIN)
    return kdb.Box(die.left - margin, y - picture.size(LEGEND_ROW), die.right + margin, die.top + margin)


# A name on a white tag, which stays readable over cells and wires. The tag
# is centred on the anchor, or hangs from it to the west or east (side -1, 1)
# and then moves down clear of the other SRAMs.
def draw_tag(picture, layers, text, anchor, pixels, side=0, keep_clear=()):
    _, tag, outline, text_layer = layers
    lines = text.count("\n") + 1
    width = picture.text_length(text, pixels) + picture.size(1.5 * pixels)
    height = picture.size((lines * LINE_PITCH + 0.5) * pixels)
    if side == 0:
        box = kdb.Box(anchor.x - width // 2, anchor.y - height // 2,
                      anchor.x + width // 2, anchor.y + height // 2)
    else:
        gap = picture.size(3)
        left = anchor.x + gap if side > 0 else anchor.x - gap - width
        box = kdb.Box(left, anchor.y - height, left + width, anchor.y)
        for other in keep_clear:
            if box.overlaps(other):
                box.move(0, other.bottom - gap - box.top)
    tag.insert(box)
    picture.outline(outline, box, 1)
    picture.label(text_layer, text, box.center(), pixels)


# Partitions and SRAMs as outlines with their instance names. A name that
# does not fit in its SRAM goes on a tag beside it, on the side of the nearer
# die edge.
def draw_blocks(picture, macros, partitions, layers):
    background, _, outline, text_layer = layers
    for inst in partitions + macros:
        background.insert(box_of(inst))
    for inst in partitions:
        box = box_of(inst)
        picture.outline(outline, box)
        draw_tag(picture, layers, inst.getName(), box.center(), PARTITION_TEXT)
    for inst in macros:
        box = box_of(inst)
        others = [box_of(other) for other in macros if other != inst]
        picture.outline(outline, box, 1)
        parts = inst.getName().replace("\\", "").split(".")
        text = ".".join(parts[:2]) + "\n" + ".".join(parts[2:])
        length = picture.text_length(text, MACRO_TEXT) + picture.size(MACRO_TEXT / 2)
        depth = picture.size(2 * LINE_PITCH * MACRO_TEXT)
        if length < box.width() and depth < box.height():
            picture.label(text_layer, text, box.center(), MACRO_TEXT)
        elif length < box.height() and depth < box.width():
            picture.label(text_layer, text, box.center(), MACRO_TEXT, vertical=True)
        elif box.center().x < picture.die.center().x:
            edge = kdb.Point(box.left, box.top)
            draw_tag(picture, layers, "\n".join(parts), edge, MACRO_TEXT, -1, others)
        else:
            edge = kdb.Point(box.right, box.top)
            draw_tag(picture, layers, "\n".join(parts), edge, MACRO_TEXT, 1, others)


def placed_picture(design, block, path):
    units = [name for name, _ in UNITS[design]]
    cells, macros, partitions = collect_cells(block)
    unit_of = assign_units(block, cells, macros, units)

    picture = Picture(block)
    support = picture.layer(SUPPORT_COLOUR)
    unit_layers = {name: picture.layer(colour) for name, colour in UNITS[design]}
    layers = picture.blocks(picture.layer(MACRO_COLOUR))

    counts = Counter()
    for identifier, inst in cells.items():
        if SUPPORT_CELL.match(inst.getName()):
            unit = "support"
            support.insert(box_of(inst))
        elif identifier in unit_of:
            unit = unit_of[identifier]
            unit_layers[unit].insert(box_of(inst))
        else:
            unit = "unassigned"
            support.insert(box_of(inst))
        counts[unit] += 1
    picture.outline(layers[2], picture.die, 1)
    draw_blocks(picture, macros, partitions, layers)

    entries = [(unit_layers[name], name) for name in units]
    entries.append((support, "clock tree, repair, hold and port buffers"))
    picture.save(path, draw_legend(picture, entries, layers[3]))
    for unit, count in counts.most_common():
        print("picture: %-24s %7d cells" % (unit, count))


def routed_picture(design, block, path):
    cells, macros, partitions = collect_cells(block)
    bus_nets, bus_cells = walk_bus(block)
    trunk = trunk_nets(block)
    if not bus_nets or not trunk:
        sys.exit("picture: %s has no die-switch bus or clock trunk" % design)

    picture = Picture(block)
    faint = picture.layer(FAINT_COLOUR)
    background = picture.layer(MACRO_COLOUR)
    bus_layer = picture.layer(BUS_COLOUR)
    bus_cell_layer = picture.layer(BUS_CELL_COLOUR)
    trunk_layer = picture.layer(TRUNK_COLOUR)
    layers = picture.blocks(background)

    for identifier, inst in cells.items():
        if inst.getName().startswith(TRUNK_PREFIX):
            trunk_layer.insert(box_of(inst).enlarged(picture.size(2)))
        elif identifier in bus_cells:
            bus_cell_layer.insert(box_of(inst).enlarged(picture.size(0.5)))
        else:
            faint.insert(box_of(inst))
    for net in bus_nets:
        draw_wires(bus_layer, net, 0)
    for net in trunk:
        draw_wires(trunk_layer, net, picture.size(1.5))
    picture.outline(layers[2], picture.die, 1)
    draw_blocks(picture, macros, partitions, layers)

    entries = [(bus_layer, "die-switch bus wires, dsw_in to dsw_out"),
               (bus_cell_layer, "die-switch bus cells: u_dsw_pipe stages, repeaters, buffers"),
               (trunk_layer, "clock trunk: clk_core root, clk_trunk_* buffers and nets"),
               (faint, "other standard cells")]
    picture.save(path, draw_legend(picture, entries, layers[3]))
    print("picture: die-switch bus %d nets and %d cells, clock trunk %d nets"
          % (len(bus_nets), len(bus_cells), len(trunk)))


def main():
    design = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) > 2 else "placed"
    results = os.path.join(ROOT, "build", design)
    source = {"placed": "8_detail_place.odb", "final": "12_finish.odb"}[stage]
    block = read_block(os.path.join(results, source))
    output = os.path.join(results, stage + ".png")
    if stage == "placed":
        placed_picture(design, block, output)
    else:
        routed_picture(design, block, output)
    print(output)


main()
