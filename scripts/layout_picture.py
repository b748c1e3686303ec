# Picture of the final layout: standard cells, registers coloured by unit,
# and the macros with their names. Run in the layout viewer:
#   klayout -zz -rd def=DEF -rd out=PNG -r scripts/layout_picture.py
# With -rd mark=PREFIX, the cells whose names start with PREFIX (an ECO's
# new cells) are ringed, and with -rd used=FILE the cells listed there (a
# metal-only change's spare cells in use) are ringed in cyan.
import os
import re

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Registers keep their hierarchical names through synthesis, so they show
# where each unit was placed.
UNITS = [
    ("u_channelizer.u_commutator", "commutator", 0x1f77b4),
    ("u_channelizer.u_coef_store", "coefficients", 0x17becf),
    ("u_channelizer.u_polyphase_mac", "MAC", 0xff7f0e),
    ("u_channelizer.u_fft16", "DFT", 0x2ca02c),
    ("u_channelizer.u_cordic", "CORDIC", 0xd62728),
    ("u_channelizer.u_", "discriminator, arbiter", 0xbcbd22),
    ("u_hop_tracker", "tracker", 0x9467bd),
    ("u_history_recorder", "history", 0x8c564b),
    ("u_trace", "trace", 0xe377c2),
    ("u_config", "configuration", 0x7f7f7f),
]


def lef_sizes():
    sizes = {}
    for name in sorted(os.listdir(PLATFORM)):
        if not name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile")):
            continue
        macro = None
        for line in open(os.path.join(PLATFORM, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    dbu, die, found, inside = 1000.0, None, [], False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        if line.startswith("UNITS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / dbu for value in numbers]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                found.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    return die, found


def main():
    sizes = lef_sizes()
    die, placed = components(DEF)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tsa")
    die_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    name_layer = layout.layer(4, 0)
    unit_name_layer = layout.layer(5, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    mark_layer = layout.layer(6, 0)
    used_layer = layout.layer(7, 0)
    centres = {}
    marked = []
    used = set(open(USED).read().split()) if USED else set()
    found = []

    def box(x, y, width, height):
        return pya.DBox(x, y, x + width, y + height)

    top.shapes(die_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))
    for name, master, x, y, orient in placed:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        shape = box(x, y, width, height)
        if master.startswith(("fakeram", "fakeregfile")):
            top.shapes(macro_layer).insert(shape)
            label = name.split(".")[-2]
            size = 4.0
            fits = len(label) * size * 0.5 < width
            anchor = shape.center() if fits else pya.DPoint(shape.left - 1.0, shape.center().y)
            text = pya.DText(label, pya.DTrans(anchor.x, anchor.y))
            text.size = size
            text.halign = pya.HAlign.HAlignCenter if fits else pya.HAlign.HAlignRight
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(name_layer if fits else unit_name_layer).insert(text)
            continue
        if name in used:
            centre = shape.center()
            found.append(name)
            top.shapes(used_layer).insert(pya.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5))
        elif MARK and name.startswith(MARK):
            centre = shape.center()
            marked.append(centre)
            top.shapes(mark_layer).insert(pya.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))
        layer = cell_layer
        if master.startswith(("SDF", "DLL", "DFF")):
            for index, (prefix, _, _) in enumerate(UNITS):
                if name.startswith(prefix):
                    layer = unit_layers[index]
                    centres.setdefault(index, []).append(shape.center())
                    break
        top.shapes(layer).insert(shape)

    for index, points in centres.items():
        x = sum(point.x for point in points) / len(points)
        y = sum(point.y for point in points) / len(points)
        text = pya.DText(UNITS[index][1], pya.DTrans(x, y))
        text.size = 4.0
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(unit_name_layer).insert(text)

    if MARK and not marked:
        raise SystemExit(f"layout_picture: no cell starts with {MARK}")
    if len(found) != len(used):
        raise SystemExit(f"layout_picture: {len(used) - len(found)} cells of {USED} are not in the layout")

    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("tsa").cell_index(), index)

    def style(layer_index, colour, fill=True, frame=None):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = frame if frame is not None else colour
        properties.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), properties)

    style(die_layer, 0x000000, fill=False, frame=0xffffff)
    style(cell_layer, 0x505050)
    for layer_index, (_, _, colour) in zip(unit_layers, UNITS):
        style(layer_index, colour)
    style(macro_layer, 0xc8e6a0, frame=0x000000)
    style(name_layer, 0x000000)
    style(unit_name_layer, 0xffffff)
    style(mark_layer, 0xffff00, fill=False, frame=0xffff00)
    style(used_layer, 0x00ffff, fill=False, frame=0x00ffff)
    view.set_config("background-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(OUT, 900, int(900 * (die[3] - die[1]) / (die[2] - die[0])))


DEF = globals().get("def")
OUT = globals().get("out")
MARK = globals().get("mark")
USED = globals().get("used")
if not DEF or not OUT:
    raise SystemExit("layout_picture: give -rd def=DEF -rd out=PNG")
main()
