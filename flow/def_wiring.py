#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wiring.py  -  DEF wiring of a metal-only ECO: plan, splice, compare
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Layers of the ECO
# ----------------------------------------------------------------------------
ECO_METALS = ("M1", "M2", "M3", "M4")
FROZEN_METALS = ("M5", "M6", "M7", "M8", "M9")
FROZEN_CUTS = ("V4", "V5", "V6", "V7", "V8")
MOST_NETS_REROUTED = 40


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Library:
    """Routing and cut layers in order, via layers, cell sizes and pin shapes."""

    def __init__(self, paths):
        self.metals = []
        self.cuts = []
        self.via_layers = {}
        self.sizes = {}
        self.pins = {}
        self.outputs = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self.read_layer(words[1], lines, index)
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.read_via(words[1], lines, index)
            elif words[0] == "MACRO":
                index = self.read_macro(words[1], lines, index)

    def read_layer(self, name, lines, index):
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if words[:1] == ["TYPE"]:
                if words[1] == "ROUTING":
                    self.metals.append(name)
                elif words[1] == "CUT":
                    self.cuts.append(name)
            if words == ["END", name]:
                break
        return index

    def read_via(self, name, lines, index):
        layers = []
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if words[:1] == ["LAYER"]:
                layers.append(words[1].rstrip(";"))
            if words == ["END", name]:
                break
        self.add_via(name, layers)
        return index

    def add_via(self, name, layers):
        metals = sorted((layer for layer in layers if layer in self.metals), key=self.metals.index)
        cuts = [layer for layer in layers if layer in self.cuts]
        if len(metals) == 2 and cuts:
            self.via_layers[name] = (metals[0], metals[1], cuts[0])

    def read_macro(self, name, lines, index):
        pins = defaultdict(list)
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if not words:
                continue
            if words == ["END", name]:
                break
            if words[0] == "SIZE":
                self.sizes[name] = (microns(words[1]), microns(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1].rstrip(";") == "OUTPUT":
                self.outputs.add((name, pin))
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = tuple(microns(word) for word in words[1:5])
                pins[pin].append((layer, box))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
        self.pins[name] = dict(pins)
        return index

    def metal_index(self, layer):
        return self.metals.index(layer)

    def via_metals(self, via):
        if via not in self.via_layers:
            raise EcoError(f"via {via} is in no LEF or DEF VIAS section read")
        return self.via_layers[via]


def microns(word):
    return int(round(float(word.rstrip(";")) * 1000))


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------
class Def:
    """A DEF as text: sections kept verbatim, nets and special nets by name."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        self.order = []
        start = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and start is None:
                start = (words[0], number)
            elif words[0] == "END" and start is not None and len(words) == 2 and words[1] == start[0]:
                self.sections[start[0]] = (start[1], number)
                start = None
        self.nets = self.entries("NETS")
        self.special_nets = self.entries("SPECIALNETS")

    def entries(self, section):
        if section not in self.sections:
            return {}
        first, last = self.sections[section]
        entries = {}
        name = None
        text = []
        for line in self.lines[first + 1:last]:
            if line.startswith("    - "):
                name = line[6:].split()[0]
                text = [line]
            else:
                text.append(line)
            if line.endswith(";") and name is not None:
                entries[name] = "\n".join(text)
                name = None
        return entries

    def section_text(self, section):
        first, last = self.sections[section]
        return "\n".join(self.lines[first:last + 1])

    def components(self):
        places = {}
        first, last = self.sections["COMPONENTS"]
        text = " ".join(self.lines[first + 1:last])
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
            places[words[1]] = (words[2], place)
        return places

    def block_vias(self, library):
        if "VIAS" not in self.sections:
            return
        first, last = self.sections["VIAS"]
        text = " ".join(self.lines[first + 1:last])
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = []
            for position, word in enumerate(words):
                if word == "LAYERS":
                    layers += words[position + 1:position + 4]
                elif word == "RECT":
                    layers.append(words[position + 1])
            library.add_via(words[1], layers)

    def write(self, path, nets):
        """This DEF with the given net entries in place of its own, new ones last."""
        first, last = self.sections["NETS"]
        names = list(self.nets) + [name for name in nets if name not in self.nets]
        body = [nets.get(name, self.nets.get(name)) for name in names]
        lines = self.lines[:first] + [f"NETS {len(names)} ;"] + body + self.lines[last:]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------
def split_entry(text):
    """Header (name, pins, properties) and wiring text of a net entry."""
    body = text.rstrip()
    if body.endswith(";"):
        body = body[:-1].rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not match:
        return body, ""
    return body[:match.start()].rstrip(), body[match.start():]


def entry_pins(text):
    header = split_entry(text)[0]
    pins_text = header.split(" + ")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text)


def entry_use(text):
    match = re.search(r"\+ USE (\w+)", split_entry(text)[0])
    return match.group(1) if match else "SIGNAL"


def join_entry(header, paths):
    if not paths:
        return header + " ;"
    lines = [header]
    for number, path in enumerate(paths):
        lines.append("      " + ("+ ROUTED " if number == 0 else "NEW ") + path)
    return "\n".join(lines) + " ;"


class Element:
    """One segment, via or patch of a net's wiring."""

    def __init__(self, kind, layer, point, end=None, via=None, rect=None, extension=(None, None)):
        self.kind = kind
        self.layer = layer
        self.point = point
        self.end = end
        self.via = via
        self.rect = rect
        self.extension = extension

    def key(self):
        return (self.kind, self.layer, self.point, self.end, self.via, self.rect, self.extension)

    def metals(self, library):
        if self.kind == "via":
            low, high, cut = library.via_metals(self.via)
            return [low, high, cut]
        return [self.layer]

    def nodes(self, library):
        if self.kind == "via":
            low, high, _ = library.via_metals(self.via)
            return [(low, self.point), (high, self.point)]
        if self.kind == "segment":
            return [(self.layer, self.point), (self.layer, self.end)]
        return [(self.layer, self.point)]

    def text(self):
        def point_text(point, extension):
            return f"( {point[0]} {point[1]}" + (f" {extension}" if extension is not None else "") + " )"
        if self.kind == "segment":
            return f"{self.layer} {point_text(self.point, self.extension[0])} {point_text(self.end, self.extension[1])}"
        if self.kind == "via":
            return f"{self.layer} {point_text(self.point, None)} {self.via}"
        return f"{self.layer} {point_text(self.point, None)} RECT ( {' '.join(map(str, self.rect))} )"


def parse_paths(wiring):
    """The paths of a wiring text, each as its text and its elements."""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    paths = []
    position = 0
    while position < len(tokens):
        if tokens[position] in ("+", "NEW"):
            position += 1
            if tokens[position] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position += 1
            start = position
            position += 1
            while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                position += 1
            paths.append(tokens[start:position])
        else:
            raise EcoError(f"unexpected word {tokens[position]} in wiring")
    return [(" ".join(path), path) for path in paths]


def path_elements(words, library):
    layer = words[0]
    position = 1
    previous = None
    previous_extension = None
    elements = []
    while position < len(words):
        word = words[position]
        if word == "TAPER":
            position += 1
            continue
        if word in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            raise EcoError(f"wiring word {word} is not handled")
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y)
            if previous is not None:
                elements.append(Element("segment", layer, previous, point,
                                        extension=(previous_extension, extension)))
            previous = point
            previous_extension = extension
            position = close + 1
        elif word == "RECT":
            close = words.index(")", position)
            rect = tuple(int(value) for value in words[position + 2:close])
            elements.append(Element("patch", layer, previous, rect=rect))
            position = close + 1
        else:
            elements.append(Element("via", layer, previous, via=word))
            low, high, _ = library.via_metals(word)
            layer = high if layer == low else low
            previous_extension = None
            position += 1
    return elements


def net_elements(text, library):
    _, wiring = split_entry(text)
    elements = []
    for _, words in parse_paths(wiring):
        elements += path_elements(words, library)
    return elements


# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
def placed_box(box, size, place):
    x0, y0, x1, y1 = box
    width, height = size
    x, y, orient = place
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise EcoError(f"orientation {orient} is not handled")


def pin_shapes(instance, pin, components, library):
    if instance == "PIN":
        return []
    if instance not in components:
        raise EcoError(f"instance {instance} is not in COMPONENTS")
    master, place = components[instance]
    if master not in library.pins or pin not in library.pins[master]:
        raise EcoError(f"{master} has no pin {pin} in the LEFs read")
    return [(layer, placed_box(box, library.sizes[master], place))
            for layer, box in library.pins[master][pin]]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_pins(node, shapes):
    layer, point = node
    return any(shape_layer == layer and inside(point, box) for shape_layer, box in shapes)


# ----------------------------------------------------------------------------
# Wiring graph
# ----------------------------------------------------------------------------
class Graph:
    """Elements of one net joined at shared points, T-joints on segments too."""

    def __init__(self, elements, library):
        self.elements = elements
        self.library = library
        self.at_node = defaultdict(set)
        self.segments = defaultdict(list)
        for index, element in enumerate(elements):
            for node in element.nodes(library):
                self.at_node[node].add(index)
            if element.kind == "segment":
                self.segments[element.layer].append(index)

    def touching(self, node, removed):
        found = set(self.at_node.get(node, ()))
        layer, point = node
        for index in self.segments.get(layer, ()):
            if on_segment(point, self.elements[index]):
                found.add(index)
        return {index for index in found if index not in removed}

    def interior_nodes(self, index, removed):
        """Nodes of other elements strictly inside segment index."""
        element = self.elements[index]
        points = set()
        for node, indexes in self.at_node.items():
            if node[0] != element.layer or node[1] in (element.point, element.end):
                continue
            if on_segment(node[1], element) and any(other not in removed and other != index
                                                   for other in indexes):
                points.add(node[1])
        return points

    def components(self):
        """Groups of element indexes that touch one another."""
        group = list(range(len(self.elements)))

        def find(index):
            while group[index] != index:
                group[index] = group[group[index]]
                index = group[index]
            return index

        for node, indexes in self.at_node.items():
            for index in self.touching(node, set()):
                group[find(index)] = find(next(iter(indexes)))
        members = defaultdict(set)
        for index in range(len(self.elements)):
            members[find(index)].add(index)
        return list(members.values())


def on_segment(point, element):
    (x0, y0), (x1, y1) = element.point, element.end
    return min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1) \
        and (x0 == x1 == point[0] or y0 == y1 == point[1])


def trim_stub(elements, pin_shapes_cut, other_shapes, library):
    """Takes off the wiring that served only the cut pin, up to the nearest
    branch point or other pin. Returns the kept and the removed elements."""
    graph = Graph(elements, library)
    removed = set()
    added = []
    starts = [node for node in graph.at_node if on_pins(node, pin_shapes_cut)]
    if not starts:
        raise EcoError("no wiring reaches the cut pin")
    for start in starts:
        if len([index for index in graph.touching(start, removed)
                if elements[index].kind != "patch"]) != 1:
            raise EcoError("the cut pin lies on a through path of its old net")
        node = start
        while True:
            if node != start and on_pins(node, other_shapes):
                break
            touching = {index for index in graph.touching(node, removed)
                        if elements[index].kind != "patch"}
            if len(touching) != 1:
                break
            index = touching.pop()
            element = elements[index]
            if element.kind == "segment" and node[1] not in (element.point, element.end):
                break
            if element.kind == "via":
                removed.add(index)
                other = [n for n in element.nodes(library) if n != node]
                node = other[0]
                continue
            far = element.end if node[1] == element.point else element.point
            joints = graph.interior_nodes(index, removed)
            removed.add(index)
            if joints:
                joint = min(joints, key=lambda p: abs(p[0] - node[1][0]) + abs(p[1] - node[1][1]))
                kept_end = (joint, far)
                added.append(Element("segment", element.layer, kept_end[0], kept_end[1]))
                break
            node = (element.layer, far)

    # Patches left on no wire of their layer
    kept_nodes = set()
    for index, element in enumerate(elements):
        if index not in removed and element.kind != "patch":
            kept_nodes.update(element.nodes(library))
    for element in added:
        kept_nodes.update(element.nodes(library))
    for index, element in enumerate(elements):
        if element.kind == "patch" and index not in removed:
            node = (element.layer, element.point)
            if node not in kept_nodes and not graph.touching(node, removed | {index}):
                removed.add(index)

    kept = [element for index, element in enumerate(elements) if index not in removed] + added
    if any(on_pins(node, pin_shapes_cut) for element in kept for node in element.nodes(library)):
        raise EcoError("wiring of the old net still reaches the cut pin")
    return kept, [elements[index] for index in sorted(removed)]


def frozen_shapes(elements, library):
    found = []
    for element in elements:
        layers = element.metals(library)
        if any(layer in FROZEN_METALS or layer in FROZEN_CUTS for layer in layers):
            found.append(element)
    return found


def open_pins(entry, elements, components, library):
    """Pins of a net that its wiring does not join to the others."""
    pins = [pin for pin in entry_pins(entry) if pin[0] != "PIN"]
    if len(pins) < 2:
        return []
    groups = Graph(elements, library).components()
    parent = {pin: pin for pin in pins}
    parent.update({number: number for number in range(len(groups))})

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for pin in pins:
        shapes = pin_shapes(*pin, components, library)
        for number, group in enumerate(groups):
            if any(on_pins(node, shapes) for index in group for node in elements[index].nodes(library)):
                parent[find(pin)] = find(number)
    clusters = defaultdict(list)
    for pin in pins:
        clusters[find(pin)].append(pin)
    if len(clusters) == 1:
        return []
    largest = max(clusters.values(), key=len)
    return sorted(pin for cluster in clusters.values() if cluster is not largest for pin in cluster)


# ----------------------------------------------------------------------------
# plan: trimmed DEF and the nets to route
# ----------------------------------------------------------------------------
def centre(shapes):
    boxes = [box for _, box in shapes]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) // 2,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) // 2)


def plan(args):
    shut = set(read_names(args.shut)) if args.shut and os.path.exists(args.shut) else set()
    library = Library(args.lef)
    base = Def(args.base)
    edited = Def(args.edited)
    base.block_vias(library)
    components = edited.components()
    if components != base.components():
        raise EcoError("the edited DEF's cells or places differ from the base")

    routes = []
    report = []
    entries = {}
    for name, entry in edited.nets.items():
        before = base.nets.get(name)
        if before is not None and entry == before:
            continue
        pins = entry_pins(entry)
        old_pins = entry_pins(before) if before is not None else []
        if entry_use(entry) == "CLOCK" or (before is not None and entry_use(before) == "CLOCK"):
            raise EcoError(f"net {name} is a clock net")
        if before is not None and split_entry(entry)[1] != split_entry(before)[1]:
            raise EcoError(f"net {name} has wiring that differs from the base")
        gained = [pin for pin in pins if pin not in old_pins]
        lost = [pin for pin in old_pins if pin not in pins]
        for pin in gained + lost:
            if pin[0] == "PIN":
                raise EcoError(f"net {name}: block pin {pin[1]} is not handled")

        header, wiring = split_entry(entry)
        elements = net_elements(entry, library) if wiring else []

        # Cut: a net that loses a pin and lies wholly on M1 to M4, such as a
        # spare island's tie net, is routed again whole, because the wiring
        # left to its other pins would crowd the new connections. Any other
        # net loses only the stub of each lost pin, and stops here where a
        # lost pin carries the net through.
        rerouted = False
        if lost and elements and not frozen_shapes(elements, library):
            report.append(f"cut    {name:40s} {', '.join('/'.join(pin) for pin in lost)}: "
                          f"{len(elements)} shapes on M1 to M4 taken off to route again")
            elements = []
            rerouted = True
        for pin in lost:
            if not elements:
                break
            others = [shape for other in pins for shape in pin_shapes(*other, components, library)]
            cut_shapes = pin_shapes(*pin, components, library)
            try:
                elements, removed = trim_stub(elements, cut_shapes, others, library)
            except EcoError as error:
                if "through path" not in str(error) or frozen_shapes(elements, library):
                    raise EcoError(f"net {name}, pin {pin[0]}/{pin[1]}: {error}")
                report.append(f"cut    {name:40s} {pin[0]}/{pin[1]}: carries the net through, "
                              f"{len(elements)} shapes on M1 to M4 taken off to route again")
                elements = []
                rerouted = True
                break
            frozen = frozen_shapes(removed, library)
            if frozen:
                raise EcoError(f"net {name}: the stub of {pin[0]}/{pin[1]} holds "
                               + ", ".join(sorted({layer for element in frozen
                                                   for layer in element.metals(library)
                                                   if layer in FROZEN_METALS + FROZEN_CUTS})))
            report.append(f"cut    {name:40s} {pin[0]}/{pin[1]}: {len(removed)} shapes taken off")
        if lost:
            entries[name] = join_entry(header, [element.text() for element in elements])

        # Tap or new net: the pins to route in the scratch session
        if rerouted:
            routes.append((name, "new", pins))
            report.append(f"whole  {name:40s} {len(pins)} pins")
        elif before is None:
            routes.append((name, "new", pins))
            report.append(f"new    {name:40s} {len(pins)} pins")
        elif gained:
            kept = [pin for pin in pins if pin not in gained and pin[0] != "PIN"]
            if not kept:
                routes.append((name, "new", pins))
                report.append(f"new    {name:40s} {len(pins)} pins, none kept")
                continue
            points = [centre(pin_shapes(*pin, components, library)) for pin in gained]
            target = (sum(point[0] for point in points) // len(points),
                      sum(point[1] for point in points) // len(points))

            def distance(other):
                point = centre(pin_shapes(*other, components, library))
                return abs(point[0] - target[0]) + abs(point[1] - target[1])
            # The branch starts from the net's driver, whose output pin has
            # room for a second access where a small input pin often has
            # none left beside the net's own via. A pin that the router found
            # shut in on an earlier try is passed over for the nearest other.
            open_pins = [pin for pin in kept if "/".join(pin) not in shut] or kept
            drivers = [pin for pin in open_pins if (components[pin[0]][0], pin[1]) in library.outputs]
            anchor = min(drivers or open_pins, key=distance)
            routes.append((name, "tap", gained + [anchor]))
            report.append(f"tap    {name:40s} {', '.join('/'.join(pin) for pin in gained)}"
                          f" from {anchor[0]}/{anchor[1]}, {distance(anchor) / 1000:.2f} um")

    for name, entry in edited.nets.items():
        if name not in entries and (name not in base.nets or entry != base.nets[name]):
            entries[name] = entry
    edited.write(args.out_def, entries)
    with open(args.touched, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(entries)))
    with open(args.routes, "w") as handle:
        for name, kind, pins in routes:
            handle.write("\t".join([name, kind] + [word for pin in pins for word in pin]) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


# ----------------------------------------------------------------------------
# splice: routed wiring into the patched DEF
# ----------------------------------------------------------------------------
def read_routes(path):
    routes = []
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 2:
                routes.append((words[0], words[1], list(zip(words[2::2], words[3::2]))))
    return routes


def splice(args):
    library = Library(args.lef)
    patched = Def(args.patched)
    routed = Def(args.routed)
    patched.block_vias(library)
    routed.block_vias(library)
    entries = {}
    report = []
    for name, kind, _ in read_routes(args.routes):
        if name not in routed.nets:
            raise EcoError(f"net {name} is not in the routed DEF")
        new_paths = [text for text, _ in parse_paths(split_entry(routed.nets[name])[1])]
        if not new_paths:
            raise EcoError(f"net {name} has no wiring in the routed DEF")
        new_elements = net_elements(routed.nets[name], library)
        for element in new_elements:
            for layer in element.metals(library):
                if layer.startswith("M") and layer not in ECO_METALS:
                    raise EcoError(f"net {name}: new wiring on {layer}")
        header, wiring = split_entry(entries.get(name, patched.nets[name]))
        old_paths = [text for text, _ in parse_paths(wiring)] if wiring else []
        if kind == "new":
            old_paths = []
        entries[name] = join_entry(header, old_paths + new_paths)
        report.append(f"{kind:6s} {name:40s} {len(new_elements)} shapes routed")
    patched.write(args.out_def, entries)

    # Wiring of each touched net for the database, as paths of the encoder
    touched = set(entries)
    base = Def(args.base)
    final_nets = Def(args.out_def).nets
    for name, entry in final_nets.items():
        if name not in base.nets or split_entry(entry)[1] != split_entry(base.nets[name])[1]:
            touched.add(name)
    with open(args.out_tcl, "w") as handle:
        handle.write("# Wiring of the nets that the ECO changed, written by flow/def_wiring.py\n")
        for name in sorted(touched):
            paths = []
            for _, words in parse_paths(split_entry(final_nets[name])[1]):
                paths.append(tcl_path(words))
            handle.write(f"dict set eco_wiring {{{name}}} {{{' '.join(paths)}}}\n")
    print("\n".join(report))


def tcl_path(words):
    """One path as {LAYER {point x y ?ext?} {via NAME} {rect x0 y0 x1 y1} ...}"""
    items = [words[0]]
    position = 1
    previous = None
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = previous[0] if values[0] == "*" else values[0]
            y = previous[1] if values[1] == "*" else values[1]
            items.append("{point " + " ".join([x, y] + values[2:]) + "}")
            previous = (x, y)
            position = close + 1
        elif word == "RECT":
            close = words.index(")", position)
            items.append("{rect " + " ".join(words[position + 2:close]) + "}")
            position = close + 1
        else:
            items.append("{via " + word + "}")
            position += 1
    return "{" + " ".join(items) + "}"


# ----------------------------------------------------------------------------
# compare: the result against the base
# ----------------------------------------------------------------------------
def layer_keys(entry, library):
    keys = defaultdict(set)
    if not entry or not split_entry(entry)[1]:
        return keys
    for element in net_elements(entry, library):
        for layer in element.metals(library):
            keys[layer].add(element.key())
    return keys


def read_names(path):
    with open(path) as handle:
        return {line.rstrip("\n") for line in handle if line.strip()}


def compare(args):
    library = Library(args.lef)
    base = Def(args.base)
    result = Def(args.result)
    spliced = Def(args.spliced) if args.spliced else None
    touched = read_names(args.touched)
    base.block_vias(library)
    result.block_vias(library)
    layer_order = library.metals + library.cuts
    failures = []
    lines = []

    # Cells, places, pins and supply wiring
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = base.section_text(section) == result.section_text(section)
        lines.append(f"{section:24s} {'identical' if same else 'DIFFERENT'}")
        if not same:
            failures.append(f"{section} differs from the base")

    # Nets that differ from the base
    names = sorted(set(base.nets) | set(result.nets))
    changed = [name for name in names if base.nets.get(name) != result.nets.get(name)]
    stray = [name for name in changed if name not in touched]
    missing = [name for name in touched if name not in result.nets]
    if stray:
        failures.append(f"{len(stray)} nets outside the ECO differ from the base: {', '.join(stray[:5])}")
    if missing:
        failures.append(f"nets of the ECO missing from the result: {', '.join(sorted(missing)[:5])}")
    lines.append(f"{'untouched nets':24s} {len(names) - len(changed)} byte-identical,"
                 f" {len(stray)} differ")

    # Rerouted nets, the layers they changed on, and frozen layers net by net
    rerouted = []
    layers_changed = set()
    frozen_nets = []
    for name in changed:
        before = base.nets.get(name, "")
        after = result.nets.get(name, "")
        if before and after and split_entry(before)[1] == split_entry(after)[1]:
            continue
        rerouted.append(name)
        old_keys = layer_keys(before, library)
        new_keys = layer_keys(after, library)
        differing = {layer for layer in set(old_keys) | set(new_keys)
                     if old_keys.get(layer, set()) != new_keys.get(layer, set())}
        layers_changed |= differing
        if differing & set(FROZEN_METALS + FROZEN_CUTS):
            frozen_nets.append(name)
    for name in sorted(set(base.special_nets) | set(result.special_nets)):
        if base.special_nets.get(name) != result.special_nets.get(name):
            frozen_nets.append(name)
    lines.append(f"{'nets rerouted':24s} {len(rerouted)} (limit {MOST_NETS_REROUTED})")
    if len(rerouted) > MOST_NETS_REROUTED:
        failures.append(f"{len(rerouted)} nets rerouted, over {MOST_NETS_REROUTED}")
    ordered = sorted(layers_changed, key=layer_order.index)
    lines.append(f"{'layers changed':24s} {' '.join(ordered) if ordered else 'none'}")
    lines.append(f"{'M5-M9, V4-V8 by net':24s} {len(frozen_nets)} nets differ"
                 + (f": {', '.join(frozen_nets[:10])}" if frozen_nets else ""))
    if frozen_nets:
        failures.append(f"M5-M9 or V4-V8 differ on {len(frozen_nets)} nets")

    # Opens on the rerouted nets, and their wiring against the spliced DEF
    components = result.components()
    lines.append("")
    lines.append(f"{'net':44s} {'pins':>5s} {'shapes':>7s} {'open pins':>10s}  layers")
    for name in rerouted:
        after = result.nets.get(name)
        if after is None:
            continue
        elements = net_elements(after, library) if split_entry(after)[1] else []
        opens = open_pins(after, elements, components, library)
        if opens:
            failures.append(f"net {name}: open at {', '.join('/'.join(pin) for pin in opens)}")
        if spliced is not None:
            expected = spliced.nets.get(name, "")
            expected_keys = {element.key() for element in net_elements(expected, library)} \
                if split_entry(expected)[1] else set()
            if expected_keys != {element.key() for element in elements}:
                failures.append(f"net {name}: wiring differs from the spliced DEF")
        layers = sorted({layer for element in elements for layer in element.metals(library)},
                        key=layer_order.index)
        lines.append(f"{name:44s} {len(entry_pins(after)):5d} {len(elements):7d}"
                     f" {len(opens):10d}  {' '.join(layers)}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS metal-only ECO against the base"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="DEF wiring of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plan", help="trim cut stubs and list the nets to route")
    command.add_argument("--base", required=True)
    command.add_argument("--edited", required=True)
    command.add_argument("--out-def", required=True)
    command.add_argument("--routes", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--shut", help="pins that the router found shut in, one a line")
    command.add_argument("--lef", nargs="+", required=True)

    command = commands.add_parser("splice", help="add the routed wiring to the patched DEF")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--routes", required=True)
    command.add_argument("--out-def", required=True)
    command.add_argument("--out-tcl", required=True)
    command.add_argument("--lef", nargs="+", required=True)

    command = commands.add_parser("compare", help="check the result against the base")
    command.add_argument("--base", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--spliced")
    command.add_argument("--touched", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--lef", nargs="+", required=True)

    args = parser.parse_args()
    try:
        {"plan": plan, "splice": splice, "compare": compare}[args.command](args)
    except EcoError as error:
        print(f"metal ECO: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
