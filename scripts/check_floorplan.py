#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan, spare-cell and scan targets."""

import argparse
import collections
import math
import os
import re
import sys

# The final layout is held to 54%. The trees, repair and hold buffers add about
# 3 points after stitching, so the stitched layout is judged at 51%.
UTILIZATION = 0.51
UTILIZATION_FINAL = 0.54
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
HIGHEST_LAYER = "M7"
LAYERS_ABOVE = {"M8", "M9", "Pad"}
FILLER_PREFIXES = ("FILLER", "DECAP")

# Port name patterns and the die edge each must sit on
PIN_SIDES = [
    (r"smp_data\[\d+\]|smp_marker", "west"),
    (r"trc_.*", "east"),
    (r"clk_ring|rst_ring_n|ring_.*", "north"),
    (r"clk_smp|clk_fab|rst_smp_n|rst_fab_n|scan_.*", "south"),
    (r"VDD|VSS", None),
]

# Macro instance patterns and the edge their signal pins must face
MACRO_FACES = [
    ("u_coef", "east"),
    ("u_trace_live", "west"),
    ("u_trace_hist", "west"),
]
FACING_PAIRS = [("u_hist0", "u_hist1"), ("u_hist2", "u_hist3")]

# Spare islands: the square that an island's cells must fit in, and the tile that must hold an island's centre wherever
# at least half of it is free rows (um)
TIE_OUTPUTS = {"tiehi": "H", "tielo": "L"}
ISLAND_SPAN = 6.0
SPARE_TILE = 30.0
TILE_ROW_SHARE = 0.5
SPARE_CELL = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
REVISION_TIE = re.compile(r"spare_revision_\d+")


class Fault(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("core_margin", "core_width", "core_height", "min_layer", "max_layer", "scan_chains",
                "clock_domains", "spare_area_share", "spare_mix", "spare_vt"):
        if key not in settings:
            raise Fault(f"{path} does not set {key}")
    return settings


def read_lefs(paths):
    """Size, pin directions and signal-pin edge (in R0) of every macro or cell,
    and the size of each site under its own name."""
    masters = {}
    name = pin = None
    pin_use = "SIGNAL"
    pin_direction = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "edges": collections.Counter(), "block": False,
                                 "inputs": set(), "outputs": set()}
            elif words[0] == "SITE" and len(words) == 2:
                # A site's SIZE must not land on the macro read before it
                name = words[1]
                masters[name] = {"size": None, "edges": collections.Counter(), "block": False,
                                 "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin, pin_use, pin_direction = words[1], "SIGNAL", None
            elif words[0] == "USE" and pin:
                pin_use = words[1].rstrip(";")
            elif words[0] == "DIRECTION" and pin:
                pin_direction = words[1].rstrip(";")
            elif words[0] == "RECT" and pin and pin_use == "SIGNAL" and masters[name]["size"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                width, height = masters[name]["size"]
                if x1 <= 0.001:
                    masters[name]["edges"]["west"] += 1
                elif x2 >= width - 0.001:
                    masters[name]["edges"]["east"] += 1
                elif y1 <= 0.001:
                    masters[name]["edges"]["south"] += 1
                elif y2 >= height - 0.001:
                    masters[name]["edges"]["north"] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if pin_use not in ("POWER", "GROUND"):
                    if pin_direction == "INPUT":
                        masters[name]["inputs"].add(pin)
                    elif pin_direction == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "ROW" and not section:
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
            if not match:
                raise Fault(f"unread row: {stripped[:100]}")
            site, x, y, columns, rows, step_x, step_y = match.groups()
            design["rows"].append({"site": site, "x": int(x), "y": int(y), "columns": int(columns),
                                   "rows": int(rows), "step": (int(step_x), int(step_y))})
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            statement = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    if "die" not in design:
        raise Fault(f"{path} has no DIEAREA")
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise Fault(f"unplaced or unread component: {text[:100]}")
        name, master, status, x, y, orientation = match.groups()
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
        design["components"][name] = {
            "master": master, "status": status, "x": int(x), "y": int(y), "orientation": orientation,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    elif section == "PINS":
        name = text.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layers": layers, "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    elif section == "BLOCKAGES":
        design["blockages"].append(text)
    elif section == "NETS":
        # Connections come before the first property; a routed net's wiring
        # follows and holds points of the same shape
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"\b(M\d+|Pad)\b", text))


def unescape(name):
    return name.replace("\\", "")


def named(name, instance):
    """True where one level of the hierarchical name is the instance."""
    return instance in unescape(name).split(".")


def check_outline(design, settings, masters, faults, figures, target=UTILIZATION):
    dbu = design["dbu"]
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    if core_width > die_width or core_height > die_height:
        faults.append(f"core {core_width} x {core_height} does not fit the die {die_width} x {die_height}")
    aspect = core_width / core_height
    figures["aspect"] = aspect
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"outline is {aspect:.2f}:1, not about {ASPECT}:1")

    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Fault(f"no LEF size for {component['master']}")
        if component["master"].startswith(FILLER_PREFIXES):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (core_width * core_height)
    figures["utilization"] = utilization
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization is {utilization:.1%}, not about {target:.0%}")


def pin_edge(master, orientation):
    """Edge that the signal pins of a macro face after its orientation."""
    edges = master["edges"]
    if not edges:
        return None
    edge = edges.most_common(1)[0][0]
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"north": "south", "south": "north"}
    if orientation in ("FN", "S"):
        edge = flip_x.get(edge, edge)
    if orientation in ("FS", "S"):
        edge = flip_y.get(edge, edge)
    return edge


def check_macros(design, masters, faults, figures):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["block"]}
    figures["macros"] = len(macros)
    if not macros:
        faults.append("no macro found")
    faces = {}
    for name, component in macros.items():
        clean = unescape(name)
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            faults.append(f"{clean} has orientation {component['orientation']}")
        if not component["halo"] or min(component["halo"]) <= 0:
            faults.append(f"{clean} has no halo on every side")
        faces[clean] = pin_edge(masters[component["master"]], component["orientation"])

    for instance, wanted in MACRO_FACES:
        found = [name for name in faces if named(name, instance)]
        if len(found) != 1:
            faults.append(f"expected one macro {instance}, found {len(found)}")
        elif faces[found[0]] != wanted:
            faults.append(f"{found[0]} pins face {faces[found[0]]}, not {wanted}")

    for left, right in FACING_PAIRS:
        first = [name for name in faces if named(name, left)]
        second = [name for name in faces if named(name, right)]
        if len(first) != 1 or len(second) != 1:
            faults.append(f"history pair {left} {right} not found")
            continue
        first_x = macros[next(key for key in macros if unescape(key) == first[0])]["x"]
        second_x = macros[next(key for key in macros if unescape(key) == second[0])]["x"]
        if not (first_x < second_x and faces[first[0]] == "east" and faces[second[0]] == "west"):
            faults.append(f"{first[0]} and {second[0]} do not face each other across a channel")

    soft = [text for text in design["blockages"] if "PLACEMENT" in text and "SOFT" in text]
    figures["soft_blockages"] = len(soft)
    if not soft:
        faults.append("no soft placement blockage on the channels")


def check_pins(design, faults):
    dbu = design["dbu"]
    die = design["die"]
    for name, pin in design["pins"].items():
        side_wanted = None
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, name):
                side_wanted = side
                break
        else:
            faults.append(f"port {name} has no planned side")
            continue
        if side_wanted is None:
            continue
        if pin["at"] is None:
            faults.append(f"port {name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != side_wanted or distances[side] > dbu:
            faults.append(f"port {name} is on the {side} edge, not {side_wanted}")


def check_layers(design, settings, faults):
    if settings["max_layer"] != HIGHEST_LAYER:
        faults.append(f"routing stops at {settings['max_layer']}, not {HIGHEST_LAYER}")
    if settings["min_layer"] not in ("M1", "M2"):
        faults.append(f"routing starts at {settings['min_layer']}")
    above = design["special_layers"] & LAYERS_ABOVE
    for pin in design["pins"].values():
        above |= set(pin["layers"]) & LAYERS_ABOVE
    if above:
        faults.append(f"shapes above {HIGHEST_LAYER}: {sorted(above)}")
    for supply in ("VDD", "VSS"):
        layers = set(design["pins"].get(supply, {}).get("layers", []))
        if layers != {HIGHEST_LAYER}:
            faults.append(f"{supply} pins are on {sorted(layers) or 'nothing'}, not {HIGHEST_LAYER} straps")


def check_chains(design, settings, faults, figures):
    components = design["components"]
    loads = collections.defaultdict(list)
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                pin_nets[pin] = net
            else:
                loads[net].append((instance, pin))
    outputs = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance != "PIN":
                outputs[(instance, pin)] = net

    def master_of(instance):
        return components[instance]["master"]

    def next_links(net):
        """Scan inputs reached from a net through buffers, and ports reached."""
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                master = master_of(instance)
                if master.startswith("SDF") and pin == "SI":
                    found.append(instance)
                elif master.startswith("DLL") and pin == "D":
                    found.append(instance)
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    queue.append(outputs.get((instance, "Y")))
        return found, ports

    chain_count = int(settings["scan_chains"])
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    lengths = []
    stitched = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = pin_nets.get(port)
        if net is None:
            faults.append(f"{port} drives no net")
            continue
        length = 0
        last = None
        for _ in range(len(components) + 1):
            found, ports = next_links(net)
            if found and ports:
                faults.append(f"chain {chain} branches to {found[0]} and {ports[0]}")
                break
            if ports:
                if ports != [f"scan_out[{chain}]"]:
                    faults.append(f"chain {chain} ends at {ports}")
                break
            if len(found) != 1:
                faults.append(f"chain {chain} breaks after {length} flops ({len(found)} next links)")
                break
            instance = found[0]
            if master_of(instance).startswith("SDF"):
                if instance in stitched:
                    faults.append(f"chain {chain} loops at {unescape(instance)}")
                    break
                stitched.add(instance)
                length += 1
                last = instance
                net = outputs.get((instance, "QN"))
            else:
                if last and "stage1" in last:
                    faults.append(f"chain {chain} leads a synchronizer first stage {unescape(last)} into a lockup latch")
                net = outputs.get((instance, "Q"))
            if net is None:
                faults.append(f"chain {chain} stops at an open output of {unescape(instance)}")
                break
        lengths.append(length)
        if last and "stage1" in last:
            faults.append(f"chain {chain} ends on a synchronizer first stage {unescape(last)}")

    figures["chains"] = lengths
    if len(lengths) == chain_count and lengths:
        spread = max(lengths) - min(lengths)
        if spread > max(2, 0.01 * sum(lengths) / len(lengths)):
            faults.append(f"chains are not balanced: {lengths}")
    missing = scan_flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")


def setting_list(settings, key):
    return settings[key].strip("{}").split()


def outline(component, masters, dbu, grow=(0, 0, 0, 0)):
    """Placed box of a component in um, grown by a halo in database units."""
    # Edges are summed in database units before the division, so that boxes
    # that only abut never overlap by a rounding error.
    width, height = (round(value * dbu) for value in masters[component["master"]]["size"])
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom, right, top = grow
    x, y = component["x"], component["y"]
    return ((x - left) / dbu, (y - bottom) / dbu, (x + width + right) / dbu, (y + height + top) / dbu)


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def keepouts(design, masters):
    """Macro halos and placement blockages in um, each with a name for messages."""
    dbu = design["dbu"]
    boxes = []
    for name, component in design["components"].items():
        if component["halo"]:
            boxes.append((outline(component, masters, dbu, component["halo"]), f"the halo of {unescape(name)}"))
    for text in design["blockages"]:
        if "PLACEMENT" not in text or "PARTIAL" in text:
            continue
        kind = "soft blockage" if "SOFT" in text else "placement blockage"
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x1, y1, x2, y2 = (int(value) / dbu for value in rect)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            boxes.append((box, f"the {kind} at {box[0]:.2f}, {box[1]:.2f} (um, die)"))
    return boxes


def row_boxes(design, masters):
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        site = masters.get(row["site"])
        if site is None or site["size"] is None:
            raise Fault(f"no LEF size for site {row['site']}")
        width, height = (round(value * dbu) for value in site["size"])
        step_x, step_y = row["step"]
        x, y = row["x"], row["y"]
        boxes.append((x / dbu, y / dbu, (x + (row["columns"] - 1) * step_x + width) / dbu,
                      (y + (row["rows"] - 1) * step_y + height) / dbu))
    if not boxes:
        raise Fault("the DEF has no rows")
    return boxes


def free_area(box, rows, blocked):
    """Area of the rows inside a box that no keep-out covers."""
    area = 0.0
    for row in rows:
        x1, y1 = max(row[0], box[0]), max(row[1], box[1])
        x2, y2 = min(row[2], box[2]), min(row[3], box[3])
        if x1 >= x2 or y1 >= y2:
            continue
        covering = [other for other in blocked if overlap((x1, y1, x2, y2), other)]
        # Keep-out edges need not lie on the row grid, so the piece is cut
        # into bands at each edge that crosses it.
        levels = sorted({y1, y2} | {value for other in covering for value in (other[1], other[3]) if y1 < value < y2})
        for low, high in zip(levels, levels[1:]):
            spans = sorted((max(other[0], x1), min(other[2], x2)) for other in covering
                           if other[1] < high and low < other[3])
            covered, reach = 0.0, x1
            for start, end in spans:
                start = max(start, reach)
                if end > start:
                    covered += end - start
                    reach = end
            area += (x2 - x1 - covered) * (high - low)
    return area


def spare_tiles(design, settings, masters):
    """Tiles of the core from its lower left corner, cut at its far edges,
    with the share of each that is free rows."""
    dbu = design["dbu"]
    margin = float(settings["core_margin"])
    core_x = design["die"][0] / dbu + margin
    core_y = design["die"][1] / dbu + margin
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    rows = row_boxes(design, masters)
    blocked = [box for box, _ in keepouts(design, masters)]
    tiles = {}
    for column in range(math.ceil(core_width / SPARE_TILE - 1e-6)):
        for row in range(math.ceil(core_height / SPARE_TILE - 1e-6)):
            span = (column * SPARE_TILE, row * SPARE_TILE,
                    min((column + 1) * SPARE_TILE, core_width), min((row + 1) * SPARE_TILE, core_height))
            box = (core_x + span[0], core_y + span[1], core_x + span[2], core_y + span[3])
            share = free_area(box, rows, blocked) / ((box[2] - box[0]) * (box[3] - box[1]))
            tiles[(column, row)] = {"box": box, "span": span, "share": share,
                                    "counts": share >= TILE_ROW_SHARE, "islands": []}
    return tiles


def describe_tile(key, tile):
    x1, y1, x2, y2 = tile["span"]
    return f"tile {key[0]},{key[1]} ({x1:g} to {x2:g}, {y1:g} to {y2:g} um, core)"


def find_spares(design):
    """Island cells by island number, the revision's spare ties, and any
    other spare_* name."""
    islands = collections.defaultdict(dict)
    revision, others = [], []
    for name in design["components"]:
        clean = unescape(name)
        if not clean.startswith("spare_"):
            continue
        match = SPARE_CELL.fullmatch(clean)
        if match:
            islands[int(match.group(1))][name] = (match.group(2), int(match.group(3)))
        elif REVISION_TIE.fullmatch(clean):
            revision.append(name)
        else:
            others.append(name)
    return islands, revision, others


def island_outline(design, masters, names):
    boxes = [outline(design["components"][name], masters, design["dbu"]) for name in names]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def sort_into_tiles(tiles, centres):
    for number, (x, y) in sorted(centres.items()):
        for tile in tiles.values():
            box = tile["box"]
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                tile["islands"].append(number)
                break


def drop_island(design, settings, masters, which):
    """Take one island out of what was read, for a run that must fail."""
    islands, _, _ = find_spares(design)
    tiles = spare_tiles(design, settings, masters)
    centres = {}
    for number, cells in islands.items():
        x1, y1, x2, y2 = island_outline(design, masters, cells)
        centres[number] = ((x1 + x2) / 2, (y1 + y2) / 2)
    sort_into_tiles(tiles, centres)
    if which == "auto":
        alone = [tile["islands"][0] for tile in tiles.values() if tile["counts"] and len(tile["islands"]) == 1]
        if not alone:
            raise Fault("no island is the only one of a tile that needs one, so dropping one shows nothing")
        number = min(alone)
    elif which.isdigit() and int(which) in islands:
        number = int(which)
    else:
        raise Fault(f"there is no island {which} to drop")
    key, tile = next((key, tile) for key, tile in tiles.items() if number in tile["islands"])
    names = set(islands[number])
    for name in names:
        del design["components"][name]
    for net, terminals in design["nets"].items():
        design["nets"][net] = [terminal for terminal in terminals if terminal[0] not in names]
    return (f"island {number} dropped ({len(names)} cells) from {describe_tile(key, tile)}, "
            f"which held {len(tile['islands'])}")


def check_spares(design, settings, masters, faults, figures, allow_used=False):
    dbu = design["dbu"]
    components = design["components"]
    clock_ports = set(setting_list(settings, "clock_domains"))
    band = [float(value) for value in setting_list(settings, "spare_area_share")]
    if len(band) != 2:
        raise Fault(f"spare_area_share is {settings['spare_area_share']}, not a lowest and a highest percentage")

    mix = setting_list(settings, "spare_mix")
    if len(mix) % 3:
        raise Fault(f"spare_mix is {settings['spare_mix']}, not triples of function, cell and count")
    vt = settings["spare_vt"]
    spare_mix = {function: (f"{cell}_ASAP7_75t_{vt}", int(count))
                 for function, cell, count in zip(mix[0::3], mix[1::3], mix[2::3])}
    spare_mix["tiehi"] = (f"TIEHIx1_ASAP7_75t_{vt}", 1)
    spare_mix["tielo"] = (f"TIELOx1_ASAP7_75t_{vt}", 1)

    islands, revision, others = find_spares(design)
    for name in others:
        faults.append(f"{unescape(name)} is named as a spare but is neither an island cell nor a revision tie")
    for name in revision:
        if not components[name]["master"].startswith(("TIEHIx1_", "TIELOx1_")):
            faults.append(f"{unescape(name)} is {components[name]['master']}, not a tie cell")
    if not islands:
        faults.append("no spare island found")

    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def sources(net):
        """Ports and cell outputs on a net."""
        return [(instance, pin) for instance, pin in design["nets"][net]
                if instance == "PIN" or pin in masters[components[instance]["master"]]["outputs"]]

    def clock_port(net):
        """Clock port that drives a net through buffers and clock gates."""
        for _ in range(64):
            found = sources(net)
            if len(found) != 1:
                return None
            instance, pin = found[0]
            if instance == "PIN":
                return pin if pin in clock_ports else None
            master = components[instance]["master"]
            if master.startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|HB|INV)", master):
                net = net_of.get((instance, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    blocked = keepouts(design, masters)
    centres = {}
    spare_area = 0.0
    loose, untied, unclocked, driving, used = [], [], [], [], []
    for number, cells in sorted(islands.items()):
        label = f"island {number}"

        # Mix
        indices = collections.defaultdict(list)
        for name, (function, index) in cells.items():
            indices[function].append(index)
            if function in spare_mix and components[name]["master"] != spare_mix[function][0]:
                faults.append(f"{unescape(name)} is {components[name]['master']}, not {spare_mix[function][0]}")
        for function in sorted(set(indices) | set(spare_mix)):
            wanted = list(range(spare_mix.get(function, ("", 0))[1]))
            if sorted(indices[function]) != wanted:
                faults.append(f"{label} holds {function} cells {sorted(indices[function])}, not {wanted}")

        # Placement
        loose += [f"{unescape(name)} ({components[name]['status']})" for name in sorted(cells)
                  if components[name]["status"] != "FIXED"]
        x1, y1, x2, y2 = island_outline(design, masters, cells)
        centres[number] = ((x1 + x2) / 2, (y1 + y2) / 2)
        if x2 - x1 > ISLAND_SPAN or y2 - y1 > ISLAND_SPAN:
            faults.append(f"{label} spreads over {x2 - x1:.2f} x {y2 - y1:.2f} um, more than {ISLAND_SPAN:g} um")
        boxes = [outline(components[name], masters, dbu) for name in cells]
        spare_area += sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        for where in sorted({where for box in boxes for keepout, where in blocked if overlap(box, keepout)}):
            faults.append(f"{label} has cells in {where}")

        # Ties, clock and open outputs
        # After a metal-only change a cell whose output drives a load is in
        # use: its inputs are then the change's, not the island's ties.
        ties = {(name, TIE_OUTPUTS[function]) for name, (function, _) in cells.items() if function in TIE_OUTPUTS}
        for name, (function, _) in sorted(cells.items()):
            if function in TIE_OUTPUTS:
                continue
            master = masters[components[name]["master"]]
            loaded = [pin for pin in sorted(master["outputs"])
                      if net_of.get((name, pin)) is not None and len(design["nets"][net_of[(name, pin)]]) > 1]
            if loaded and allow_used:
                used.append(name)
                if function == "dff":
                    net = net_of.get((name, "CLK"))
                    if net is None or clock_port(net) is None:
                        unclocked.append(f"{unescape(name)}/CLK on {unescape(net) if net else 'no net'}")
                continue
            for pin in sorted(master["inputs"]):
                net = net_of.get((name, pin))
                where = f"{unescape(name)}/{pin} on {unescape(net) if net else 'no net'}"
                if function == "dff" and pin == "CLK":
                    if net is None or clock_port(net) is None:
                        unclocked.append(where)
                elif net is None or len(sources(net)) != 1 or sources(net)[0] not in ties:
                    untied.append(where)
            for pin in sorted(master["outputs"]):
                net = net_of.get((name, pin))
                if net is not None and len(design["nets"][net]) > 1:
                    driving.append(f"{unescape(name)}/{pin} on {unescape(net)}")

    if loose:
        faults.append(f"{len(loose)} island cells are not FIXED, such as {loose[0]}")
    if untied:
        faults.append(f"{len(untied)} island inputs are not driven by their own island's tie cell alone, "
                      f"such as {untied[0]}")
    if unclocked:
        faults.append(f"{len(unclocked)} spare registers have no clock port behind their clock pin, "
                      f"such as {unclocked[0]}")
    if driving:
        faults.append(f"{len(driving)} spare outputs are in use, such as {driving[0]}")

    # Share of the standard-cell area
    cell_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if master["block"] or component["master"].startswith(FILLER_PREFIXES + ("TAPCELL",)):
            continue
        cell_area += master["size"][0] * master["size"][1]
    share = 100 * spare_area / cell_area if cell_area else 0.0
    if not band[0] <= share <= band[1]:
        faults.append(f"spare islands take {share:.2f}% of the standard-cell area, not {band[0]:g} to {band[1]:g}%")

    # Spread
    tiles = spare_tiles(design, settings, masters)
    sort_into_tiles(tiles, centres)
    counted = {key: tile for key, tile in tiles.items() if tile["counts"]}
    for key, tile in sorted(counted.items()):
        if not tile["islands"]:
            faults.append(f"{describe_tile(key, tile)} holds no island, with {tile['share']:.0%} of it in free rows")

    figures["islands"] = len(islands)
    figures["spare_cells"] = sum(len(cells) for cells in islands.values())
    figures["spare_area"] = spare_area
    figures["spare_share"] = share
    figures["revision_ties"] = len(revision)
    figures["spares_used"] = len(used)
    figures["tiles"] = (len(tiles), len(counted), sum(1 for tile in counted.values() if tile["islands"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files; default: the ASAP7 platform's cell and macro LEFs")
    parser.add_argument("--drop-island", metavar="NUMBER",
                        help="leave out one spare island, by number or 'auto' for one that is alone in its tile, "
                             "so that the spread check must fail")
    parser.add_argument("--allow-used", action="store_true",
                        help="after a metal-only change: count island cells that drive loads as used")
    parser.add_argument("--final", action="store_true",
                        help="a routed layout, held to the final utilization instead of the stitched one")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]

    faults = []
    figures = {}
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
        if args.drop_island:
            print(drop_island(design, settings, masters, args.drop_island))
        check_outline(design, settings, masters, faults, figures,
                      UTILIZATION_FINAL if args.final else UTILIZATION)
        check_macros(design, masters, faults, figures)
        check_pins(design, faults)
        check_layers(design, settings, faults)
        check_chains(design, settings, faults, figures)
        check_spares(design, settings, masters, faults, figures, args.allow_used)
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 1

    print(f"utilization {figures['utilization']:.1%}, outline {figures['aspect']:.2f}:1, "
          f"{figures['macros']} macros, {figures['soft_blockages']} soft blockages, chains {figures['chains']}")
    tiles, counted, covered = figures["tiles"]
    print(f"spare islands {figures['islands']}, {figures['spare_cells']} cells, {figures['spare_area']:.1f} um2 "
          f"or {figures['spare_share']:.2f}% of the standard-cell area, {figures['revision_ties']} revision ties, "
          f"{covered} of {counted} tiles covered ({tiles} in the core)"
          + (f", {figures['spares_used']} island cells in use" if args.allow_used else ""))
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    print("PASS  floorplan, spare-cell and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
