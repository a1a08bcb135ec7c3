#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_hold_nets.py  DEF surgery for a route of the changed nets only
# -----------------------------------------------------------------------------
"""Steps of flow/route_changed.tcl, on DEF files written by OpenROAD.

hold     Every net but the changed ones and those named regular becomes a
         special net whose shapes are special wires, so that the router
         keeps them as they are.
wires    The routed changed nets, as dbWireEncoder calls for the database,
         with their shapes and the tiles that hold them for the rule check.
markers  The rule check's markers between a changed net and another net.
         Exits 1 if there are any.
crop     The design near some regions only, for the rule check.
compare  The output DEF against the input DEF: everything but the changed
         nets' wiring must be identical, and that wiring must equal the
         router's. Exits 1 on any difference.
"""
import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# =============================================================================
# Technology LEF
# =============================================================================

class Tech:
    """Routing layers and vias of the technology LEF, in DEF units."""

    def __init__(self, path):
        self.units = 1000
        self.widths = {}
        self.spacings = {}
        self.via_layers = {}
        self.via_extents = {}
        routing = set()
        layer = via = None
        layer_type = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "DATABASE" and len(words) > 2 and words[1] == "MICRONS":
                    self.units = int(float(words[2]))
                elif words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                    layer, layer_type = words[1], None
                elif layer is not None:
                    if words[0] == "TYPE":
                        layer_type = words[1]
                        if layer_type == "ROUTING":
                            routing.add(layer)
                    elif words[0] == "WIDTH" and layer_type == "ROUTING" and layer not in self.widths:
                        self.widths[layer] = round(float(words[1]) * self.units)
                    elif words[0] == "SPACING" and len(words) == 3 and layer_type == "ROUTING":
                        self.spacings.setdefault(layer, round(float(words[1]) * self.units))
                    elif words[0] == "END" and words[1:2] == [layer]:
                        layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.via_layers[via] = []
                    self.via_extents[via] = [0, 0, 0, 0]
                elif via is not None:
                    if words[0] == "LAYER":
                        self.via_layers[via].append(words[1])
                    elif words[0] == "RECT":
                        box = [round(float(word) * self.units) for word in words[1:5]]
                        self.via_extents[via] = grow_extent(self.via_extents[via], box)
                    elif words[0] == "END" and words[1:2] == [via]:
                        self.via_layers[via] = [name for name in self.via_layers[via] if name in routing]
                        via = None
        if not self.widths:
            raise DefError(f"{path}: no routing layer widths found")

    def add_design(self, design):
        self.via_layers.update(design.via_layers)
        self.via_extents.update(design.via_extents)


def grow_extent(extent, box):
    return [min(extent[0], box[0]), min(extent[1], box[1]), max(extent[2], box[2]), max(extent[3], box[3])]


def read_sizes(paths):
    """Width and height of every cell in the LEFs, in DEF units."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    macro = None
    return sizes


# =============================================================================
# DEF reading
# =============================================================================

class Net:
    def __init__(self, lines):
        self.lines = lines
        tokens = " ".join(lines).split()
        if tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"net entry not understood: {lines[0].strip()}")
        self.name = tokens[1]
        tokens = tokens[2:-1]
        first = tokens.index("+") if "+" in tokens else len(tokens)
        self.connections = tokens[:first]
        self.attributes = []
        for token in tokens[first:]:
            if token == "+":
                self.attributes.append([])
            else:
                self.attributes[-1].append(token)
        self.use = "SIGNAL"
        self.rule = None
        self.routing = []
        for attribute in self.attributes:
            if attribute[0] == "USE":
                self.use = attribute[1]
            elif attribute[0] == "NONDEFAULTRULE":
                self.rule = attribute[1]
            elif attribute[0] in WIRE_TYPES:
                self.routing.append(attribute)

    def pin_count(self):
        return self.connections.count("(")


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        opened = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or line.startswith(" "):
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == opened:
                self.sections[opened] = (start, index)
                opened = None
            elif opened is None and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                opened, start = words[0], index
        if "NETS" not in self.sections:
            raise DefError(f"{path}: no NETS section")
        self.nets = self.read_nets("NETS")
        self.via_layers = self.read_vias()
        self.rules = self.read_rules()

    def section(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start:end + 1]

    def read_nets(self, section):
        nets = {}
        start, end = self.sections[section]
        entry = []
        for line in self.lines[start + 1:end]:
            if not entry and not line.lstrip().startswith("- "):
                raise DefError(f"{self.path}: unexpected line in {section}: {line.strip()}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                net = Net(entry)
                nets[net.name] = net
                entry = []
        if entry:
            raise DefError(f"{self.path}: unterminated entry in {section}")
        return nets

    def read_vias(self):
        layers = {}
        self.via_extents = {}
        for line in " ".join(self.section("VIAS")[1:-1]).split(";"):
            words = line.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = []
            extent = [0, 0, 0, 0]
            if "LAYERS" in words:
                where = words.index("LAYERS")
                found = [words[where + 1], words[where + 3]]
                if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                    raise DefError(f"via {words[1]}: ORIGIN, OFFSET and PATTERN are not supported")
                number = lambda key, index: int(words[words.index(key) + 1 + index])
                rows, columns = number("ROWCOL", 0), number("ROWCOL", 1)
                width = columns * number("CUTSIZE", 0) + (columns - 1) * number("CUTSPACING", 0)
                height = rows * number("CUTSIZE", 1) + (rows - 1) * number("CUTSPACING", 1)
                side = max(number("ENCLOSURE", 0), number("ENCLOSURE", 2))
                end = max(number("ENCLOSURE", 1), number("ENCLOSURE", 3))
                extent = [-(width // 2) - side, -(height // 2) - end, width - width // 2 + side,
                          height - height // 2 + end]
            else:
                for where, word in enumerate(words):
                    if word == "RECT":
                        if words[where + 1] not in found:
                            found.append(words[where + 1])
                        box = [int(words[where + index]) for index in (3, 4, 7, 8)]
                        extent = grow_extent(extent, box)
            layers[words[1]] = found
            self.via_extents[words[1]] = extent
        return layers

    def read_rules(self):
        rules = {}
        name = None
        for line in self.section("NONDEFAULTRULES")[1:-1]:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                rules[name] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                spacing = int(words[words.index("SPACING") + 1]) if "SPACING" in words else 0
                rules[name][words[2]] = (int(words[words.index("WIDTH") + 1]), spacing)
        return rules


def read_changed(path):
    with open(path) as handle:
        names = [line.strip() for line in handle]
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise DefError(f"{path}: no changed nets listed")
    return names


# =============================================================================
# Regular wiring
# =============================================================================

def parse_routing(attribute):
    """One ROUTED (or FIXED, COVER) statement as a list of paths."""
    tokens = attribute[1:]
    paths = []
    index = 0

    def point():
        nonlocal index
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        return values

    while index < len(tokens):
        path = {"type": attribute[0], "layer": tokens[index], "taper": None, "items": []}
        index += 1
        if index < len(tokens) and tokens[index] == "TAPER":
            path["taper"] = "TAPER"
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            path["taper"] = tokens[index + 1]
            index += 2
        if index < len(tokens) and tokens[index] in ("STYLE", "MASK"):
            raise DefError(f"{tokens[index]} in wiring is not supported")
        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                values = point()
                if len(values) not in (2, 3):
                    raise DefError(f"point not understood: {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                last = (x, y)
                path["items"].append(("point", x, y, extension))
            elif token == "RECT":
                index += 1
                values = [int(value) for value in point()]
                path["items"].append(("rect", *values))
            elif token == "VIRTUAL":
                index += 1
                values = point()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                path["items"].append(("virtual", x, y))
            elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE"):
                raise DefError(f"{token} inside a path is not supported")
            else:
                index += 1
                orient = None
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                path["items"].append(("via", token, orient))
                continue
        paths.append(path)
        if index < len(tokens):
            index += 1
    return paths


def path_shapes(path, width, via_layers):
    """Rectangles and vias of one regular path, as the DEF reader builds them."""
    rects = []
    vias = []
    layer = path["layer"]
    previous = None
    skip = False
    half = width // 2
    for item in path["items"]:
        kind = item[0]
        if kind == "point":
            x, y, extension = item[1:]
            if previous is not None and not skip:
                x0, y0, extension0 = previous
                begin = half if extension0 is None else extension0
                end = half if extension is None else extension
                if y0 == y and x0 != x:
                    low, high = (x0, x) if x0 < x else (x, x0)
                    low_ext, high_ext = (begin, end) if x0 < x else (end, begin)
                    rects.append((layer, low - low_ext, y - half, high + high_ext, y + half))
                elif x0 == x and y0 != y:
                    low, high = (y0, y) if y0 < y else (y, y0)
                    low_ext, high_ext = (begin, end) if y0 < y else (end, begin)
                    rects.append((layer, x - half, low - low_ext, x + half, high + high_ext))
                elif x0 == x and y0 == y:
                    rects.append((layer, x - half, y - half, x + half, y + half))
                else:
                    raise DefError(f"diagonal segment on {layer} at ({x0} {y0}) ({x} {y})")
            previous = (x, y, extension)
            skip = False
        elif kind == "virtual":
            previous = (item[1], item[2], None)
            skip = True
        elif kind == "rect":
            if previous is None:
                raise DefError(f"patch without a point on {layer}")
            x, y = previous[:2]
            dx1, dy1, dx2, dy2 = item[1:]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif kind == "via":
            name, orient = item[1:]
            if previous is None:
                raise DefError(f"via {name} without a point")
            vias.append((layer, name, orient, previous[0], previous[1]))
            layers = via_layers.get(name)
            if layers is None:
                raise DefError(f"via {name} is defined neither in the LEF nor in the DEF")
            others = [other for other in layers if other != layer]
            if others:
                layer = others[-1]
    return rects, vias


def path_length(path):
    length = 0
    previous = None
    for item in path["items"]:
        if item[0] == "point":
            if previous is not None:
                length += abs(item[1] - previous[0]) + abs(item[2] - previous[1])
            previous = item[1:3]
        elif item[0] == "virtual":
            previous = item[1:3]
    return length


def path_rule(net, path, rules):
    """Width and spacing of a path's non-default rule, or None under the default rule."""
    name = net.rule if path["taper"] is None else path["taper"]
    if name is None or name == "TAPER":
        return None
    return rules[name].get(path["layer"])


def layer_width(net, path, widths, rules):
    rule = path_rule(net, path, rules)
    return widths[path["layer"]] if rule is None else rule[0]


# =============================================================================
# hold: every other net as a special net
# =============================================================================

def hold(arguments):
    tech = Tech(arguments.lef)
    design = Design(arguments.input)
    tech.add_design(design)
    widths, spacings, via_layers = tech.widths, tech.spacings, tech.via_layers
    changed = read_changed(arguments.changed)
    missing = [name for name in changed if name not in design.nets]
    if missing:
        raise DefError(f"changed nets missing from {arguments.input}: {' '.join(missing)}")
    changed = set(changed)
    regular = set()
    if arguments.regular:
        with open(arguments.regular) as handle:
            regular = {line.strip() for line in handle if line.strip()}
    routed = [name for name in changed if design.nets[name].routing]
    if routed:
        raise DefError(f"changed nets still have wires: {' '.join(sorted(routed))}")

    # A held net keeps its wires but loses its non-default rule, since a
    # special net has none. Each of its wires under a rule with a wider
    # spacing than the layer's gets a routing blockage grown by the
    # difference, so that the router still keeps the rule's distance.
    special = []
    keepouts = []
    counts = {"nets": 0, "rects": 0, "vias": 0, "rules": 0, "bare": 0}
    for net in design.nets.values():
        if net.name in changed or net.name in regular:
            continue
        rects = []
        vias = []
        for attribute in net.routing:
            for path in parse_routing(attribute):
                width = layer_width(net, path, widths, design.rules)
                shapes = path_shapes(path, width, via_layers)
                rects += shapes[0]
                vias += [(attribute[0],) + via for via in shapes[1]]
                rule = path_rule(net, path, design.rules)
                grow = 0 if rule is None else rule[1] - spacings.get(path["layer"], rule[1])
                if grow > 0:
                    keepouts += [(layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow)
                                 for layer, x1, y1, x2, y2 in shapes[0]]
        text = [f"    - {net.name} {' '.join(net.connections)} + USE {net.use}"]
        for layer, x1, y1, x2, y2 in rects:
            text.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for number, (wire_type, layer, name, orient, x, y) in enumerate(vias):
            lead = f"+ {wire_type}" if number == 0 or wire_type != vias[number - 1][0] else "NEW"
            text.append(f"      {lead} {layer} 0 ( {x} {y} ) {name}{' ' + orient if orient else ''}")
        text[-1] += " ;"
        special += text
        counts["nets"] += 1
        counts["rects"] += len(rects)
        counts["vias"] += len(vias)
        counts["rules"] += net.rule is not None
        counts["bare"] += not net.routing

    if "BLOCKAGES" in design.sections:
        raise DefError(f"{arguments.input}: a BLOCKAGES section is not supported")
    start, end = design.sections["SPECIALNETS"]
    count = int(design.lines[start].split()[1]) + counts["nets"]
    output = design.lines[:start]
    if keepouts:
        output.append(f"BLOCKAGES {len(keepouts)} ;")
        output += [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;"
                   for layer, x1, y1, x2, y2 in keepouts]
        output.append("END BLOCKAGES")
    output += [f"SPECIALNETS {count} ;"] + design.lines[start + 1:end]
    output += special + [design.lines[end]]
    net_start, net_end = design.sections["NETS"]
    kept = [name for name in design.nets if name in changed or name in regular]
    output += design.lines[end + 1:net_start] + [f"NETS {len(kept)} ;"]
    for name in kept:
        output += design.nets[name].lines
    output += design.lines[net_end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"hold: {counts['nets']} nets held as special nets ({counts['rects']} rectangles, "
          f"{counts['vias']} vias, {counts['bare']} without wires, {counts['rules']} with a "
          f"non-default rule and {len(keepouts)} blockages for its spacing), "
          f"{len(kept) - len(changed)} held as regular nets, {len(changed)} nets left to route")


# =============================================================================
# wires: the routed changed nets as encoder calls
# =============================================================================

def wires(arguments):
    tech = Tech(arguments.lef)
    tech_vias = set(tech.via_layers)
    design = Design(arguments.routed)
    tech.add_design(design)
    units, widths, via_layers = tech.units, tech.widths, tech.via_layers
    changed = read_changed(arguments.changed)
    out = ["# Generated by scripts/def_hold_nets.py wires from " + arguments.routed,
           "# Needs block, tech and encoder (a dbWireEncoder) in the caller.", ""]
    summary = []
    boxes = []
    for name in changed:
        net = design.nets.get(name)
        if net is None:
            raise DefError(f"{name} is missing from {arguments.routed}")
        if not net.routing:
            if net.pin_count() > 1:
                raise DefError(f"{name} has {net.pin_count()} pins and no wires in {arguments.routed}")
            summary.append((name, 0, 0))
            continue
        out.append(f"set net [$block findNet {{{name}}}]")
        out.append("$encoder begin [odb::dbWire_create $net]")
        length = 0
        vias = 0
        rule = f"[$block findNonDefaultRule {net.rule}]" if net.rule else None
        for attribute in net.routing:
            for path in parse_routing(attribute):
                layer = f"[$tech findLayer {path['layer']}]"
                if path["taper"] not in (None, "TAPER"):
                    raise DefError(f"{name}: TAPERRULE is not supported")
                if rule is not None and path["taper"] is None:
                    out.append(f"$encoder newPath {layer} {path['type']} [{rule} getLayerRule {layer}]")
                else:
                    out.append(f"$encoder newPath {layer} {path['type']}")
                for item in path["items"]:
                    if item[0] == "point":
                        extension = "" if item[3] is None else f" {item[3]}"
                        out.append(f"$encoder addPoint {item[1]} {item[2]}{extension}")
                    elif item[0] == "rect":
                        out.append(f"$encoder addRect {item[1]} {item[2]} {item[3]} {item[4]}")
                    elif item[0] == "via":
                        if item[2] is not None:
                            raise DefError(f"{name}: via orientation is not supported")
                        if item[1] in tech_vias:
                            out.append(f"$encoder addTechVia [$tech findVia {item[1]}]")
                        else:
                            out.append(f"$encoder addVia [$block findVia {item[1]}]")
                        vias += 1
                    else:
                        raise DefError(f"{name}: VIRTUAL points are not supported")
                length += path_length(path)
        out.append("$encoder end")
        out.append("")
        summary.append((name, length, vias))
        boxes += regular_shapes(net, statement_list(net), tech, design.rules)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    with open(arguments.shapes, "w") as handle:
        for box in boxes:
            handle.write(" ".join(str(value) for value in box) + "\n")
    if arguments.tiles:
        tiles = set()
        size = arguments.tile
        for x1, y1, x2, y2 in boxes:
            for column in range(x1 // size, x2 // size + 1):
                for row in range(y1 // size, y2 // size + 1):
                    tiles.add((column * size, row * size, (column + 1) * size, (row + 1) * size))
        with open(arguments.tiles, "w") as handle:
            for tile in sorted(tiles):
                handle.write(" ".join(str(value) for value in tile) + "\n")
    for name, length, vias in summary:
        print(f"wires: {name} {length / units:.2f} um, {vias} vias")
    print(f"wires: {len(summary)} nets, {sum(item[1] for item in summary) / units:.2f} um in all, "
          f"{len(boxes)} shapes")


def statement_list(net):
    """A net's routing as one statement, for regular_shapes."""
    statement = []
    for attribute in net.routing:
        statement += (["NEW"] if statement else [attribute[0]]) + attribute[1:]
    return statement


# =============================================================================
# markers: the rule check on the database
# =============================================================================

def read_markers(path):
    markers = []
    marker = None
    with open(path) as handle:
        for line in handle:
            words = line.strip()
            if words.startswith("violation type:"):
                marker = {"rule": words.split(":", 1)[1].strip()}
            elif words.startswith("srcs:") and marker is not None:
                marker["nets"] = [source[4:] for source in words.split()[1:] if source.startswith("net:")]
                marker["sources"] = words.split()[1:]
            elif words.startswith("bbox =") and marker is not None:
                found = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", words)
                if not found:
                    raise DefError(f"{path}: marker not understood: {words}")
                marker["box"] = [float(value) for value in found.groups()[:4]]
                marker["layer"] = found.group(5)
                markers.append(marker)
                marker = None
            elif words:
                raise DefError(f"{path}: line not understood: {words}")
    return markers


def markers(arguments):
    """Markers with a changed net and a second source are the router's misses.

    The checker also reports markers on a single net where its tiles cut a
    wire, on held nets and changed nets alike; those are counted and left to
    the scratch route, which checks each changed net's own shapes in full.
    """
    changed = set(read_changed(arguments.changed))
    found = []
    single = 0
    for path in arguments.reports:
        for marker in read_markers(path):
            if not changed & set(marker["nets"]):
                continue
            if len(marker["sources"]) < 2:
                single += 1
                continue
            found.append(marker)
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            for name in sorted({name for marker in found for name in marker["nets"] if name in changed}):
                handle.write(name + "\n")
    if arguments.partners:
        with open(arguments.partners, "a") as handle:
            for name in sorted({name for marker in found for name in marker["nets"] if name not in changed}):
                handle.write(name + "\n")
    for marker in found:
        print(f"markers: {marker['rule']} on {marker['layer']} between {' '.join(marker['sources'])} "
              f"at ({marker['box'][0]:.4f} {marker['box'][1]:.4f})")
    print(f"markers: {len(found)} between a changed net and another source, {single} on a changed "
          f"net alone, in {len(arguments.reports)} tiles")
    return 1 if found else 0


# =============================================================================
# compare: held nets unchanged, changed nets as routed
# =============================================================================

def routing_tokens(net):
    return [token for attribute in net.routing for token in ["+"] + attribute]


def compare(arguments):
    before = Design(arguments.input)
    after = Design(arguments.output)
    changed = set(read_changed(arguments.changed))
    routed = None
    if arguments.routed:
        routed = {}
        for path in arguments.routed:
            for name, net in Design(path).nets.items():
                if name in changed and (net.routing or name not in routed):
                    routed[name] = net
    misses = []

    # Sections other than the nets
    for name in sorted(set(before.sections) | set(after.sections)):
        if name == "NETS" or name in arguments.skip:
            continue
        if before.section(name) != after.section(name):
            misses.append(f"section {name} differs")
    head_before = before.lines[:min(start for start, end in before.sections.values())]
    head_after = after.lines[:min(start for start, end in after.sections.values())]
    if "HEADER" not in arguments.skip and head_before != head_after:
        misses.append("header (die, rows, tracks) differs")

    # Held nets
    held = 0
    for name, net in before.nets.items():
        if name in changed:
            continue
        held += 1
        other = after.nets.get(name)
        if other is None:
            misses.append(f"held net {name} is missing from the output")
        elif other.lines != net.lines:
            what = "wiring" if other.connections == net.connections else "connections"
            misses.append(f"held net {name}: {what} differs")
    for name in after.nets:
        if name not in before.nets and name not in changed:
            misses.append(f"net {name} is new and not listed as changed")

    # Changed nets
    for name in sorted(changed):
        net = after.nets.get(name)
        if net is None:
            misses.append(f"changed net {name} is missing from the output")
            continue
        if routed is not None:
            if name in before.nets and before.nets[name].connections != net.connections:
                misses.append(f"changed net {name}: connections differ from the input")
            source = routed.get(name)
            if source is None:
                misses.append(f"changed net {name} is missing from the routed DEF")
            elif routing_tokens(source) != routing_tokens(net):
                misses.append(f"changed net {name}: wiring differs from the router's")
            elif source.connections != net.connections:
                misses.append(f"changed net {name}: connections differ from the routed DEF")

    for miss in misses[:20]:
        print(f"compare: {miss}")
    if len(misses) > 20:
        print(f"compare: ... and {len(misses) - 20} more")
    identical = held - sum(1 for miss in misses if miss.startswith("held net"))
    print(f"compare: {identical} of {held} held nets identical, {len(changed)} changed nets "
          f"{'checked against the router' if routed else 'left out'}, "
          f"{len(misses)} differences")
    if misses:
        print("compare: FAIL")
        return 1
    print("compare: PASS")
    return 0


# =============================================================================
# crop: the design near some regions only
# =============================================================================

class Regions:
    """Rectangles with a bucket index, for the question whether a box comes near one."""

    def __init__(self, boxes, halo, bucket=10000):
        self.boxes = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in boxes]
        self.bucket = bucket
        self.index = {}
        for number, (x1, y1, x2, y2) in enumerate(self.boxes):
            for column in range(x1 // bucket, x2 // bucket + 1):
                for row in range(y1 // bucket, y2 // bucket + 1):
                    self.index.setdefault((column, row), []).append(number)

    def near(self, x1, y1, x2, y2):
        bucket = self.bucket
        for column in range(x1 // bucket, x2 // bucket + 1):
            for row in range(y1 // bucket, y2 // bucket + 1):
                for number in self.index.get((column, row), ()):
                    a1, b1, a2, b2 = self.boxes[number]
                    if x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
                        return True
        return False


def split_statements(tokens):
    """An entry's tokens after its name: head tokens and routing statements.

    A statement is [type, token, ...]; NEW continues the type before it, and
    + SHAPE, + MASK and + STYLE stay inside their statement.
    """
    head = []
    statements = []
    kind = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "+" and following in WIRE_TYPES | {"SHIELD", "RECT", "POLYGON", "VIA"}:
            kind = following
            statements.append([kind])
            index += 2
            continue
        if token == "NEW" and kind is not None:
            statements.append([kind])
            index += 1
            continue
        if token == "+" and following in ("SHAPE", "MASK", "STYLE") and statements:
            statements[-1] += [token, following]
            index += 2
            continue
        if token == "+":
            kind = None
        if kind is None:
            head.append(token)
        else:
            statements[-1].append(token)
        index += 1
    return head, statements


def special_shapes(statement, tech):
    """Boxes of one special wiring statement: wires without extension, and vias."""
    kind = statement[0]
    tokens = [token for token in statement[1:]]
    boxes = []
    if kind == "RECT":
        values = [int(token) for token in tokens[1:] if token not in ("(", ")")]
        return [tuple(values[:4])]
    if kind not in WIRE_TYPES | {"SHIELD"}:
        raise DefError(f"special wiring {kind} is not supported")
    index = 2 if kind != "SHIELD" else 3
    width = int(tokens[index - 1])
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 3
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else 0
            if previous is not None:
                half = width // 2
                x0, y0 = previous
                if y0 == y:
                    boxes.append((min(x0, x) - extension, y - half, max(x0, x) + extension, y + half))
                else:
                    boxes.append((x - half, min(y0, y) - extension, x + half, max(y0, y) + extension))
            previous = (x, y)
            index = end + 1
        elif token in ORIENTS or token in ("DO", "BY", "STEP") or token.lstrip("-").isdigit():
            if token == "DO":
                raise DefError("via arrays (DO BY STEP) in special wiring are not supported")
            index += 1
        else:
            extent = tech.via_extents.get(token)
            if extent is None or previous is None:
                raise DefError(f"via {token} not understood in special wiring")
            x, y = previous
            boxes.append((x + extent[0], y + extent[1], x + extent[2], y + extent[3]))
            index += 1
    return boxes


def regular_shapes(net, statement, tech, rules):
    boxes = []
    for path in parse_routing(statement):
        rects, vias = path_shapes(path, layer_width(net, path, tech.widths, rules), tech.via_layers)
        boxes += [rect[1:] for rect in rects]
        for layer, name, orient, x, y in vias:
            extent = tech.via_extents[name]
            boxes.append((x + extent[0], y + extent[1], x + extent[2], y + extent[3]))
    return boxes


def join_statements(statements):
    lines = []
    kind = None
    for statement in statements:
        if statement[0] == kind and kind not in ("RECT", "POLYGON", "VIA"):
            lines.append("      NEW " + " ".join(statement[1:]))
        else:
            lines.append(f"      + {statement[0]} " + " ".join(statement[1:]))
        kind = statement[0]
    return lines


def filter_connections(tokens, components, pins):
    kept = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            kept.append(tokens[index])
            index += 1
            continue
        end = tokens.index(")", index)
        owner = tokens[index + 1]
        if owner == "*" or (owner == "PIN" and tokens[index + 2] in pins) or owner in components:
            kept += tokens[index:end + 1]
        index = end + 1
    return kept


def entries(lines):
    entry = []
    for line in lines:
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        raise DefError("unterminated entry")


def crop(arguments):
    """The design near the regions: components, pins, wiring statements and blockages.

    Wiring is kept or dropped a whole statement at a time, so what is kept
    stays exactly as written. A held net's wires are cut only where they lie
    farther than the halo from every region, so the cut ends are seen by the
    checker only as markers of that net alone or between held nets.
    """
    tech = Tech(arguments.lef)
    sizes = read_sizes(arguments.cells)
    design = Design(arguments.input)
    tech.add_design(design)
    changed = set(read_changed(arguments.changed))
    with open(arguments.regions) as handle:
        boxes = [tuple(int(word) for word in line.split()[:4]) for line in handle if line.strip()]
    if not boxes:
        raise DefError(f"{arguments.regions}: no regions")
    near = Regions(boxes, arguments.halo)
    output = []
    counts = {}
    position = 0
    order = sorted(design.sections.items(), key=lambda item: item[1][0])

    for name, (start, end) in order:
        output += design.lines[position:start]
        body = design.lines[start + 1:end]
        kept = []
        if name == "COMPONENTS":
            components = set()
            for entry in entries(body):
                words = " ".join(entry).split()
                where = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                if not where:
                    continue
                x, y, orient = int(words[where[0] + 2]), int(words[where[0] + 3]), words[where[0] + 5]
                width, height = sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                if near.near(x, y, x + width, y + height):
                    kept += entry
                    components.add(words[1])
            counts["components"] = len(components)
        elif name == "PINS":
            pins = set()
            for entry in entries(body):
                words = " ".join(entry).split()
                special = "SPECIAL" in words
                where = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                if special or (where and near.near(int(words[where[0] + 2]), int(words[where[0] + 3]),
                                                   int(words[where[0] + 2]), int(words[where[0] + 3]))):
                    kept += entry
                    pins.add(words[1])
            counts["pins"] = len(pins)
        elif name == "BLOCKAGES":
            for entry in entries(body):
                words = " ".join(entry).split()
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                if near.near(*values[-4:]):
                    kept += entry
        elif name in ("SPECIALNETS", "NETS"):
            statements_kept = 0
            for entry in entries(body):
                tokens = " ".join(entry).split()
                net_name = tokens[1]
                head, statements = split_statements(tokens[2:-1])
                if name == "NETS" and net_name in changed:
                    kept += entry
                    continue
                if name == "SPECIALNETS":
                    chosen = [statement for statement in statements
                              if any(near.near(*box) for box in special_shapes(statement, tech))]
                else:
                    net = Net(entry)
                    chosen = [statement for statement in statements
                              if any(near.near(*box) for box in regular_shapes(net, statement, tech, design.rules))]
                head = filter_connections(head, components, pins)
                if not chosen and "(" not in head:
                    continue
                statements_kept += len(chosen)
                kept.append(f"    - {net_name} " + " ".join(head))
                kept += join_statements(chosen)
                kept[-1] += " ;"
            counts[name.lower()] = statements_kept
        else:
            kept = body
        count = sum(1 for line in kept if line.lstrip().startswith("- "))
        output.append(f"{name} {count} ;" if name != "BLOCKAGES" or count else "")
        output += kept
        output.append(design.lines[end] if name != "BLOCKAGES" or count else "")
        position = end + 1
    output += design.lines[position:]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(line for line in output if line != ""))
    print("crop: kept " + ", ".join(f"{value} {key}" for key, value in counts.items()) +
          f" near {len(boxes)} regions")


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="DEF surgery for a route of the changed nets only")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("hold", help="every net but the changed ones as special wires")
    step.add_argument("--lef", required=True, help="technology LEF")
    step.add_argument("--changed", required=True, help="changed nets, one a line")
    step.add_argument("--regular", help="held nets that keep their regular wires, one a line")
    step.add_argument("input")
    step.add_argument("output")
    step.set_defaults(run=hold)

    step = commands.add_parser("wires", help="the routed changed nets as encoder calls")
    step.add_argument("--lef", required=True, help="technology LEF")
    step.add_argument("--changed", required=True, help="changed nets, one a line")
    step.add_argument("--shapes", required=True, help="boxes of the routed shapes, written")
    step.add_argument("--tiles", help="tiles of a grid that hold routed shapes, written")
    step.add_argument("--tile", type=int, default=50000, help="tile size in DEF units")
    step.add_argument("routed")
    step.add_argument("output")
    step.set_defaults(run=wires)

    step = commands.add_parser("markers", help="the rule check's markers on changed nets")
    step.add_argument("--changed", required=True, help="changed nets, one a line")
    step.add_argument("--nets", help="the changed nets with markers, written")
    step.add_argument("--partners", help="the other nets of those markers, appended")
    step.add_argument("reports", nargs="+")
    step.set_defaults(run=markers)

    step = commands.add_parser("crop", help="the design near some regions only")
    step.add_argument("--lef", required=True, help="technology LEF")
    step.add_argument("--cells", required=True, action="append", help="a cell or macro LEF, for sizes")
    step.add_argument("--changed", required=True, help="changed nets, one a line, kept whole")
    step.add_argument("--regions", required=True, help="regions, one 'x1 y1 x2 y2' a line")
    step.add_argument("--halo", type=int, default=1000, help="what lies this near a region is kept")
    step.add_argument("input")
    step.add_argument("output")
    step.set_defaults(run=crop)

    step = commands.add_parser("compare", help="held nets and the changed nets' wiring")
    step.add_argument("--changed", required=True, help="changed nets, one a line")
    step.add_argument("--routed", action="append", help="a DEF of a scratch route, for the changed nets")
    step.add_argument("--skip", action="append", default=[],
                      help="a section left out, HEADER for the lines ahead of the first")
    step.add_argument("input")
    step.add_argument("output")
    step.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments) or 0
    except (DefError, OSError, ValueError, KeyError) as error:
        print(f"def_hold_nets {arguments.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
