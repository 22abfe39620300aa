#!/usr/bin/env python3
"""Streams a level's DEF to GDS with KLayout and merges in the cell and block layouts."""

import argparse
import collections
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class Findings:
    def __init__(self):
        self.faults = []

    def fail(self, message):
        self.faults.append(message)
        print(f"FAIL gds: {message}")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--layer-properties", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layout", action="append", default=[], help="GDS whose cells replace the LEF views")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro with no layout, written as an empty cell")
    return parser.parse_args()


# DEF
def statements(lines):
    tokens = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        for token in TOKEN.findall(line):
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


class DefContents:
    """Everything in the DEF that must come out in the GDS."""

    def __init__(self, path, routing_layers, vias):
        self.path = path
        self.routing_layers = routing_layers
        self.vias = dict(vias)
        self.units = None
        self.masters = collections.Counter()
        self.pins = set()
        self.pin_shapes = collections.Counter()
        self.segments = collections.defaultdict(list)
        self.shapes = collections.defaultdict(list)
        self.via_places = collections.Counter()
        self.unparsed = []
        self.read()

    def read(self):
        section = None
        with open(self.path) as text:
            lines = iter(text)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        self.read_section(section, lines)
                        section = None

    def read_section(self, section, lines):
        def body():
            for line in lines:
                if line.split()[:2] == ["END", section]:
                    return
                yield line
            raise ValueError(f"{self.path}: no END {section}")

        for tokens in statements(body()):
            if not tokens or tokens[0] != "-":
                continue
            if section == "COMPONENTS":
                self.masters[tokens[2]] += 1
            elif section == "PINS":
                self.read_pin(tokens)
            elif section == "VIAS":
                self.vias[tokens[1]] = self.via_layers(tokens)
            else:
                self.read_net(tokens, special=section == "SPECIALNETS")

    @staticmethod
    def via_layers(tokens):
        layers = []
        for index, word in enumerate(tokens[:-1]):
            if word == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
        return layers

    def read_pin(self, tokens):
        self.pins.add(tokens[1])
        for index, word in enumerate(tokens):
            if word in ("LAYER", "POLYGON") and tokens[index - 1] == "+":
                self.pin_shapes[tokens[index + 1]] += 1

    def via_other_layer(self, via, layer):
        metals = [name for name in self.vias.get(via, []) if name in self.routing_layers]
        metals = list(dict.fromkeys(metals))
        if len(metals) != 2 or layer not in metals:
            return None
        return metals[1] if metals[0] == layer else metals[0]

    def read_net(self, tokens, special):
        net = tokens[1]
        index = 2
        layer = None
        previous = None
        virtual = False
        in_route = False

        def number(position):
            return int(float(tokens[position]))

        while index < len(tokens):
            word = tokens[index]
            if word == "+":
                keyword = tokens[index + 1]
                if keyword in ROUTE_STARTS or keyword == "SHIELD":
                    index += 3 if keyword == "SHIELD" else 2
                    layer = tokens[index]
                    index += 2 if special else 1
                    previous = None
                    in_route = True
                    continue
                if in_route and keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if special and keyword == "RECT":
                    corners = [number(index + 4), number(index + 5), number(index + 8), number(index + 9)]
                    self.shapes[tokens[index + 2]].append(corners)
                    index += 11
                    in_route = False
                    continue
                if special and keyword == "POLYGON":
                    index += 3
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        points.append((number(index + 1), number(index + 2)))
                        index += 4
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    self.shapes[tokens[index]].append([min(xs), min(ys), max(xs), max(ys)])
                    in_route = False
                    continue
                in_route = False
                index += 2
                continue
            if not in_route:
                index += 1
                continue
            if word == "NEW":
                layer = tokens[index + 1]
                index += 3 if special else 2
                previous = None
            elif word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" else int(float(values[0]))
                y = previous[1] if values[1] == "*" else int(float(values[1]))
                if previous is not None and not virtual:
                    self.segments[layer].append((previous[0], previous[1], x, y))
                previous = (x, y)
                virtual = False
                index = close + 1
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "RECT":
                x, y = previous
                self.shapes[layer].append([x + number(index + 2), y + number(index + 3),
                                           x + number(index + 4), y + number(index + 5)])
                index += 7
            elif word in self.vias and previous is not None:
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
                places = [previous]
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = number(index + 1), number(index + 3)
                    step_x, step_y = number(index + 5), number(index + 6)
                    places = [(previous[0] + column * step_x, previous[1] + row * step_y)
                              for column in range(columns) for row in range(rows)]
                    index += 7
                for place in places:
                    self.via_places[(word, place[0], place[1])] += 1
                other = self.via_other_layer(word, layer)
                if other is None:
                    self.unparsed.append(f"net {net}: via {word} does not join {layer} to another metal")
                else:
                    layer = other
            else:
                self.unparsed.append(f"net {net}: '{word}' in a route")
                return


# KLayout technology
def reader_options(technology, lefs):
    with open(technology) as text:
        tech = db.Technology.technology_from_xml(text.read())
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the full list here; a missing LEF otherwise costs the vias.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_regions = False
    config.produce_placement_blockages = False
    # Routing blockages steer the router and draw nothing.
    config.produce_blockages = False
    targets = set()
    for entry in config.layer_map.to_string().splitlines():
        name, _, target = entry.partition(":")
        match = re.match(r"\s*(\d+)/(\d+)", target)
        if match:
            targets.add((name.strip(), int(match.group(1)), int(match.group(2))))
    return options, targets


def kit_layers(properties):
    layers = set()
    for source in ElementTree.parse(properties).getroot().iter("source"):
        match = re.match(r"(\d+)/(\d+)", source.text or "")
        if match:
            layers.add((int(match.group(1)), int(match.group(2))))
    return layers


def read_with_messages(layout, path, options):
    """Reads into the layout and returns what KLayout printed meanwhile."""
    sys.stdout.flush()
    sys.stderr.flush()
    with tempfile.TemporaryFile(mode="w+") as capture:
        saved = [os.dup(1), os.dup(2)]
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        capture.seek(0)
        messages = [line.rstrip() for line in capture if line.strip()]
    for message in messages[:20]:
        print(f"klayout: {message}")
    if len(messages) > 20:
        print(f"klayout: {len(messages) - 20} more lines")
    return messages


def layer_index(layout, name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if name in info.name.split(";") and info.layer >= 0:
            return index
    return None


def cell_has_shapes(layout, cell):
    return any(not cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes())


def same_cell(layout_a, cell_a, layout_b, cell_b):
    for index_b in layout_b.layer_indexes():
        info = layout_b.get_info(index_b)
        index_a = layout_a.find_layer(info.layer, info.datatype)
        region_b = db.Region(cell_b.begin_shapes_rec(index_b))
        region_a = db.Region(cell_a.begin_shapes_rec(index_a)) if index_a is not None else db.Region()
        if not (region_a ^ region_b).is_empty():
            return False
    return True


def main():
    args = arguments()
    findings = Findings()

    # DEF read by KLayout
    options, targets = reader_options(args.technology, [args.tech_lef] + args.lef)
    layout = db.Layout()
    warnings = read_with_messages(layout, args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{args.def_file} gave {len(tops)} top cells")
    top = tops[0]

    # black boxes
    # A macro without a layout is written as an empty cell, as the platform's
    # own merge leaves it. Metal from its LEF would count as drawn geometry at
    # the deck, and the abstract's own spacing would then be marked.
    black_boxes = set()
    for name in args.black_box:
        cell = layout.cell(name)
        if cell is None or not cell_has_shapes(layout, cell):
            findings.fail(f"black box {name} has no LEF view in the DEF's libraries")
            continue
        black_boxes.add(name)
        cell.clear_insts()
        cell.clear_shapes()

    # DEF read by this script
    routing = {name for name, _, _ in targets if re.fullmatch(r"M\d+", name)}
    contents = DefContents(args.def_file, routing, lef_vias(args.tech_lef))
    scale = round(1.0 / (contents.units * layout.dbu))
    if abs(scale * contents.units * layout.dbu - 1.0) > 1e-9:
        raise ValueError(f"DEF units of {contents.units} do not fit the grid of {layout.dbu} um")
    # The technology reads at 0.25 nm, the kit's GDS grid, so every DEF unit
    # of 1 nm lands on it. Fences and routing blockages are left out on
    # purpose, as they are no geometry.
    harmless = ("DEF UNITS does not match reader DBU", "No mapping for purpose 'REGION' - layer is ignored",
                "purpose 'BLK' - layer is ignored")
    warnings = [message for message in warnings if not any(text in message for text in harmless)]
    if warnings:
        findings.fail(f"KLayout printed {len(warnings)} lines while reading the DEF, the first: {warnings[0]}")
    for item in contents.unparsed[:10]:
        findings.fail(f"unread DEF routing, {item}")
    if len(contents.unparsed) > 10:
        findings.fail(f"{len(contents.unparsed) - 10} more unread DEF routes")

    # layers of the routing, vias and pins
    # KLayout gives a layer that the map lacks a number of its own, or that of
    # a mapped layer, so every layer must carry mapped names alone. The cells'
    # own LEF geometry is left out, since their layouts replace it.
    layer_names = {name: (layer, datatype) for name, layer, datatype in targets}
    prefix = options.lefdef_config.via_cellname_prefix
    own = [top] + [cell for cell in layout.each_cell()
                   if cell.name.startswith(prefix) or cell.name in args.black_box]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        given = info.name.split(";") if info.name else []
        if given and all(layer_names.get(name) == (info.layer, info.datatype) for name in given):
            continue
        holders = [cell.name for cell in own if not cell.shapes(index).is_empty()]
        if holders:
            findings.fail(f"shapes on {info} in {holders[:3]}, which the technology's layer map does not give")

    # wires, checked at the middle of every DEF segment and rectangle
    wires = 0
    for layer in sorted(set(contents.segments) | set(contents.shapes)):
        index = layer_index(layout, layer)
        expected = len(contents.segments[layer]) + len(contents.shapes[layer])
        wires += expected
        if index is None:
            findings.fail(f"{expected} wires on {layer}, which has no GDS layer")
            continue
        metal = db.Region(top.shapes(index))
        probes = db.Region()
        for x1, y1, x2, y2 in contents.segments[layer]:
            x, y = (x1 + x2) * scale // 2, (y1 + y2) * scale // 2
            probes.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        for x1, y1, x2, y2 in contents.shapes[layer]:
            x, y = (x1 + x2) * scale // 2, (y1 + y2) * scale // 2
            probes.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        missing = probes.not_interacting(metal).count()
        if missing:
            findings.fail(f"{missing} of {expected} DEF wires on {layer} have no shape in the GDS")

    # vias, each at its DEF place
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith(prefix):
            continue
        array = instance.cell_inst
        for column in range(max(array.na, 1)):
            for row in range(max(array.nb, 1)):
                shift = array.trans.disp + array.a * column + array.b * row
                placed[(name[len(prefix):], shift.x, shift.y)] += 1
    lost = [key for key in contents.via_places
            if (key[0], key[1] * scale, key[2] * scale) not in placed]
    if lost:
        kinds = collections.Counter(key[0] for key in lost)
        findings.fail(f"{len(lost)} of {len(contents.via_places)} DEF vias missing from the GDS: {dict(kinds)}")
    for via in sorted({key[0] for key in contents.via_places}):
        cell = layout.cell(prefix + via)
        if cell is None or not cell_has_shapes(layout, cell):
            findings.fail(f"via {via} has no geometry in the GDS")

    # pins and their labels
    for layer, count in sorted(contents.pin_shapes.items()):
        index = layer_index(layout, f"{layer}.PIN")
        found = top.shapes(index).size() if index is not None else 0
        if found < count:
            findings.fail(f"{count} DEF pin shapes on {layer}, {found} on its pin layer in the GDS")
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = sorted(contents.pins - labels)
    if unlabelled:
        findings.fail(f"{len(unlabelled)} pins without a label, such as {unlabelled[:5]}")

    print(f"DEF: {sum(contents.masters.values())} components of {len(contents.masters)} cells, "
          f"{wires} wires, {len(contents.via_places)} vias, {len(contents.pins)} pins")

    # cell and block layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.layout:
        source = db.Layout()
        messages = read_with_messages(source, path, db.LoadLayoutOptions())
        if messages:
            findings.fail(f"KLayout printed {len(messages)} lines while reading {path}, the first: {messages[0]}")
        if abs(source.dbu - layout.dbu) > 1e-12:
            raise ValueError(f"{path} has a grid of {source.dbu} um, the DEF's GDS {layout.dbu} um")
        cells = {cell.name for cell in source.each_cell()}
        for cell in source.each_cell():
            # A block's layout holds its own vias and cells; one that shares a
            # name with a different cell here would replace it unseen. Cells
            # that are still LEF views here are meant to be replaced.
            here = layout.cell(cell.name)
            if here is None or cell.name == top.name or (cell.name in contents.masters and cell.name not in drawn):
                continue
            if not same_cell(layout, here, source, cell):
                findings.fail(f"cell {cell.name} of {path} differs from the one of the same name in the DEF")
        layout.read(path, merge)
        drawn |= cells & set(contents.masters)

    # every cell of the DEF drawn
    for master, count in sorted(contents.masters.items()):
        cell = layout.cell(master)
        if master in drawn:
            if not cell_has_shapes(layout, cell):
                findings.fail(f"{master} ({count} instances) is an empty cell")
        elif master in args.black_box:
            if master in black_boxes:
                print(f"note: {master} ({count} instances) has no layout and is written as an empty cell")
        else:
            findings.fail(f"{master} ({count} instances) has no layout in the GDS files given")

    # cells that nothing uses
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # every layer written is one of the kit's
    kit = kit_layers(args.layer_properties)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end() and (info.layer, info.datatype) not in kit:
            findings.fail(f"shapes on {info.layer}/{info.datatype}, which is not a layer of the kit")

    if findings.faults:
        print(f"stream_gds: {len(findings.faults)} faults, no GDS written")
        return 1
    partial = f"{args.out}.partial"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(partial, save)
    os.replace(partial, args.out)
    print(f"wrote {args.out}: top cell {top.name}, {sum(1 for _ in layout.each_cell())} cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"stream_gds could not run: {type(error).__name__}: {error}")
        sys.exit(2)
