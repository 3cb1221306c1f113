# GDS of a database, merged with the kit's cell layouts and checked against its DEF

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
OPENROAD = os.environ.get("OPENROAD", "openroad")
KLAYOUT = os.environ.get("KLAYOUT", "klayout")

# Neither fakeram nor fakeregfile has a layout in the kit, so their cells stay empty
ALLOW_EMPTY = os.environ.get("GDS_ALLOW_EMPTY", "fake.*")

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
# DEF orientation: quarter turns counter-clockwise after a mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}


class StreamError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        raise StreamError(f"{Path(command[0]).name} failed with exit code {result.returncode}, see {log}")


def kit_lefs(kit_setup):
    script = f"source {{{kit_setup}}}; puts [join [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise StreamError(f"{kit_setup}: {result.stderr.strip()}")
    lefs = [Path(line) for line in result.stdout.split()]
    for lef in lefs:
        if not lef.is_file():
            raise StreamError(f"missing LEF {lef}")
    return lefs


# Cell layouts: one GDS for each flavor's cell LEF
def cell_layouts(lefs):
    layouts = []
    for lef in lefs:
        match = re.fullmatch(r"(asap7sc7p5t_28_\w+)_1x_(\d+a)\.lef", lef.name)
        if not match:
            continue
        gds = PLATFORM / "gds" / f"{match.group(1)}_{match.group(2)}.gds"
        if not gds.is_file():
            raise StreamError(f"missing cell GDS {gds}")
        layouts.append(gds)
    if not layouts:
        raise StreamError("no cell GDS matches the kit's cell LEFs")
    return layouts


# Tech LEF: cut layers, and each fixed via's cuts by layer
def read_tech_lef(lef):
    cut_layers = set()
    via_cuts = {}
    layer = via = via_layer = None
    for line in open(lef):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "CUT":
            cut_layers.add(layer)
        elif words[0] == "VIA" and len(words) > 1 and words[1] != "VIA":
            via = words[1]
            via_cuts[via] = Counter()
        elif words[0] == "LAYER" and via is not None:
            via_layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and via is not None:
            via_cuts[via][via_layer] += 1
        elif words[0] == "END":
            if via is not None and len(words) > 1 and words[1] == via:
                via = via_layer = None
            elif layer and len(words) > 1 and words[1] == layer:
                layer = None
    for via, cuts in via_cuts.items():
        via_cuts[via] = Counter({name: count for name, count in cuts.items() if name in cut_layers})
    return cut_layers, via_cuts


def tokens(lines):
    for line in lines:
        yield from line.split()


# DEF: design, die, masters, pins, vias and wire layers
def read_def(path, cut_layers, via_cuts):
    design = None
    units = None
    die = []
    masters = Counter()
    pins = []
    vias = dict(via_cuts)
    expected_cuts = Counter()
    wire_layers = set()

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "VIAS":
                read_def_vias(lines, vias, cut_layers)
            elif words[0] == "COMPONENTS":
                for statement in def_statements(lines, "COMPONENTS"):
                    masters[statement[2]] += 1
            elif words[0] == "PINS":
                for statement in def_statements(lines, "PINS"):
                    pins.extend(def_pin_shapes(statement))
            elif words[0] in ("NETS", "SPECIALNETS"):
                for statement in def_statements(lines, words[0]):
                    read_def_routing(statement, vias, expected_cuts, wire_layers)
    if design is None or units is None:
        raise StreamError(f"{path} has no DESIGN or UNITS")
    return {"design": design, "units": units, "die": die, "masters": masters, "pins": pins,
            "cuts": expected_cuts, "wire_layers": wire_layers}


def def_statements(lines, section):
    statement = []
    for word in tokens(lines):
        if word == "END" and not statement:
            return
        if word == section and statement == ["END"]:
            return
        statement.append(word)
        if word == ";":
            yield statement
            statement = []


def read_def_vias(lines, vias, cut_layers):
    for statement in def_statements(lines, "VIAS"):
        name = statement[1]
        cuts = Counter()
        if "VIARULE" in statement:
            layers = statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4]
            count = 1
            if "ROWCOL" in statement:
                index = statement.index("ROWCOL")
                count = int(statement[index + 1]) * int(statement[index + 2])
            cuts[layers[1]] = count
        else:
            for index, word in enumerate(statement):
                if word in ("RECT", "POLYGON") and statement[index + 1] in cut_layers:
                    cuts[statement[index + 1]] += 1
        vias[name] = cuts


def read_def_routing(statement, vias, expected_cuts, wire_layers):
    previous = None
    for index, word in enumerate(statement):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(statement):
            wire_layers.add(statement[index + 1])
        elif previous == ")" and word in vias:
            repeat = 1
            following = statement[index + 1:index + 9]
            if following[:1] and following[0] in ORIENTATIONS:
                following = following[1:]
            if following[:1] == ["DO"]:
                repeat = int(following[1]) * int(following[3])
            for layer, count in vias[word].items():
                expected_cuts[layer] += count * repeat
        previous = word


# Pin shapes of one DEF pin in DEF units, placed and oriented
def def_pin_shapes(statement):
    name = statement[1]
    shapes = []
    port = []
    location = None

    def close_port():
        if location is None:
            return
        x, y, orientation = location
        transform = kdb.Trans(*ORIENTATIONS[orientation], x, y)
        for layer, box in port:
            shapes.append((name, layer, box.transformed(transform)))

    index = 0
    while index < len(statement):
        word = statement[index]
        if word == "PORT":
            close_port()
            port = []
            location = None
        elif word == "LAYER":
            layer = statement[index + 1]
            numbers = [int(word) for word in statement[index + 2:index + 16] if re.fullmatch(r"-?\d+", word)]
            if "MASK" in statement[index + 2:index + 4] or "SPACING" in statement[index + 2:index + 4]:
                numbers = numbers[1:]
            port.append((layer, kdb.Box(numbers[0], numbers[1], numbers[2], numbers[3])))
        elif word in ("POLYGON", "VIA"):
            raise StreamError(f"pin {name}: {word} shapes are not checked by this script")
        elif word in ("PLACED", "FIXED", "COVER"):
            location = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
        index += 1
    close_port()
    return shapes


# Layer map of the .lyt: name to (layer, datatype)
def lyt_layer_map(lyt):
    root = ElementTree.parse(lyt).getroot()
    text = root.find("reader-options/lefdef/layer-map").text
    layer_map = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layer_map[name] = (int(layer), int(datatype))
    return layer_map


# The kit's .lyt streams placement blockages and regions onto layers that its
# map doesn't name, so KLayout would give them free layer numbers: leave them out.
def no_placement_shapes(lyt):
    tree = ElementTree.parse(lyt)
    for option in ("produce-placement-blockages", "produce-regions"):
        element = tree.getroot().find(f"reader-options/lefdef/{option}")
        if element is None:
            raise StreamError(f"{lyt} has no {option}")
        element.text = "false"
    tree.write(lyt, encoding="utf-8", xml_declaration=True)


def lyt_lef_paths(lyt):
    root = ElementTree.parse(lyt).getroot()
    return [element.text for element in root.findall("reader-options/lefdef/lef-files")]


# Cells under the top that are no placed master (vias, fill), with their instance counts
def routing_cells(top, masters):
    counts = Counter()
    for instance in top.each_inst():
        if instance.cell.name not in masters:
            counts[instance.cell_index] += instance.size()
    return counts


# Shapes on a layer in the top cell and in its via and fill cells
def routing_shape_count(layout, top, layer_index, cells):
    count = top.shapes(layer_index).size()
    for cell_index, instances in cells.items():
        shapes = 0
        iterator = layout.begin_shapes(cell_index, layer_index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        count += shapes * instances
    return count


def check_stream(gds, def_data, layer_map, report):
    failures = []
    layout = kdb.Layout()
    layout.read(str(gds))
    design = def_data["design"]
    scale = 1.0 / (def_data["units"] * layout.dbu)

    # top cell
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [design]:
        failures.append(f"top cells are {top_cells}, expected only {design}")
        report.append(f"FAIL top cell: {top_cells}")
        return failures
    top = layout.cell(design)
    report.append(f"top cell {design}: {top.child_instances()} instances, bbox {top.dbbox()} um")

    # die outline
    outline_index = layout.find_layer(*layer_map["DIEAREA"])
    outline = kdb.Region(top.shapes(outline_index)) if outline_index is not None else kdb.Region()
    corners = [kdb.Point(round(x * scale), round(y * scale)) for x, y in def_data["die"]]
    die = kdb.Polygon(kdb.Box(*corners)) if len(corners) == 2 else kdb.Polygon(corners)
    if outline.is_empty() or (outline ^ kdb.Region(die)).area():
        failures.append("die outline in the GDS differs from the DEF's DIEAREA")
    else:
        report.append(f"die outline matches DIEAREA ({len(def_data['die'])} points)")

    # masters, each with as many instances as the DEF places
    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    empty = []
    for master, count in sorted(def_data["masters"].items()):
        cell = layout.cell(master)
        if cell is None:
            failures.append(f"master {master} ({count} instances) is missing from the GDS")
        elif placed[master] != count:
            failures.append(f"master {master} has {placed[master]} instances in the GDS and {count} in the DEF")
        elif cell.is_empty() or cell.bbox().empty():
            if re.match(ALLOW_EMPTY, master):
                empty.append(f"{master} ({count} instances)")
            else:
                failures.append(f"master {master} ({count} instances) is an empty cell")
    report.append(f"masters: {len(def_data['masters'])}, instances: {sum(def_data['masters'].values())}")
    for line in empty:
        report.append(f"empty cell allowed by {ALLOW_EMPTY}: {line}")

    # metal on every routed layer
    cells = routing_cells(top, set(def_data["masters"]))
    for layer in sorted(def_data["wire_layers"]):
        if layer not in layer_map:
            failures.append(f"routing layer {layer} is not in the layer map")
            continue
        index = layout.find_layer(*layer_map[layer])
        shapes = 0 if index is None else routing_shape_count(layout, top, index, cells)
        if not shapes:
            failures.append(f"routing layer {layer} ({layer_map[layer][0]}/{layer_map[layer][1]}) has no shapes")
        report.append(f"{layer} {layer_map[layer][0]}/{layer_map[layer][1]}: {shapes} routing shapes")

    # vias: every cut of the DEF's wiring, counted by cut layer
    if not def_data["cuts"]:
        failures.append("the DEF has no vias in its wiring")
    for layer, expected in sorted(def_data["cuts"].items()):
        if layer not in layer_map:
            failures.append(f"cut layer {layer} is not in the layer map")
            continue
        index = layout.find_layer(*layer_map[layer])
        found = 0 if index is None else routing_shape_count(layout, top, index, cells)
        if found != expected:
            failures.append(f"{layer}: {found} cut shapes in the GDS, {expected} cuts in the DEF")
        report.append(f"{layer} {layer_map[layer][0]}/{layer_map[layer][1]}: {found} cuts, {expected} expected")

    # pins: each DEF pin shape on the pin datatype, with its name on the label datatype
    pins_by_layer = defaultdict(list)
    for name, layer, box in def_data["pins"]:
        pins_by_layer[layer].append((name, box))
    for layer, pins in sorted(pins_by_layer.items()):
        gds_layer = layer_map.get(f"{layer}.PIN")
        if gds_layer is None or gds_layer[1] != PIN_DATATYPE:
            failures.append(f"layer {layer} has no pin layer on datatype {PIN_DATATYPE} in the layer map")
            continue
        index = layout.find_layer(*gds_layer)
        boxes = set()
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    boxes.add(shape.bbox())
        labels = set()
        label_index = layout.find_layer(gds_layer[0], LABEL_DATATYPE)
        for index in (label_index, layout.find_layer(*gds_layer)):
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
        missing = [name for name, box in pins if kdb.Box(round(box.left * scale), round(box.bottom * scale),
                                                          round(box.right * scale), round(box.top * scale)) not in boxes]
        unlabelled = sorted({name for name, box in pins} - labels)
        if missing:
            failures.append(f"{layer}: {len(missing)} pin shapes not on {gds_layer[0]}/{PIN_DATATYPE}, first {missing[0]}")
        if unlabelled:
            failures.append(f"{layer}: {len(unlabelled)} pins without a label, first {unlabelled[0]}")
        report.append(f"{layer} pins {gds_layer[0]}/{PIN_DATATYPE}: {len(pins) - len(missing)} of {len(pins)} shapes, "
                      f"{len(pins) - len(unlabelled)} labelled")
    if not def_data["pins"]:
        failures.append("the DEF has no pins")

    # no shape on a layer outside the map and the cell layouts
    known = set(layer_map.values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in known and routing_shape_count(layout, top, index, cells):
            failures.append(f"routing shapes on {info.layer}/{info.datatype}, which the layer map does not name")

    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: write_gds.py DATABASE.odb OUTPUT.gds")
    database = Path(sys.argv[1]).resolve()
    gds = Path(sys.argv[2]).resolve()
    if not database.is_file():
        raise StreamError(f"missing database {database}")
    kit_setup = Path(os.environ.get("KIT_SETUP", "build/kit/asap7.tcl")).resolve()
    if not kit_setup.is_file():
        raise StreamError(f"missing kit set-up {kit_setup}")
    template = PLATFORM / "KLayout" / "asap7.lyt"
    stream_script = FLOW_HOME / "util" / "def2stream.py"
    tech_script = FLOW_HOME / "util" / "generate_klayout_tech.py"
    for path in (template, PLATFORM / "KLayout" / "asap7.lyp", stream_script, tech_script):
        if not path.is_file():
            raise StreamError(f"missing {path}")

    work = gds.parent / f"{gds.stem}_stream"
    work.mkdir(parents=True, exist_ok=True)
    gds.unlink(missing_ok=True)

    # DEF
    definition = work / f"{gds.stem}.def"
    tcl = work / "write_def.tcl"
    tcl.write_text(f"read_db {{{database}}}\nwrite_def {{{definition}}}\n")
    run([OPENROAD, "-no_init", "-exit", "-threads", "1", str(tcl)], work / "write_def.log")
    if not definition.is_file():
        raise StreamError(f"openroad wrote no {definition}")

    # The .lyt names its LEFs relative to the DEF's folder; KLayout drops
    # every LEF via it can't find with a warning only, so the paths are checked.
    lefs = kit_lefs(kit_setup)
    lyt = work / "klayout.lyt"
    run([sys.executable, str(tech_script), "--template", str(template), "--output", str(lyt),
         "--lef-files", *map(str, lefs), "--reference-dir", str(definition.parent)], work / "klayout_tech.log")
    no_placement_shapes(lyt)
    for path in lyt_lef_paths(lyt):
        if not (definition.parent / path).is_file():
            raise StreamError(f"{lyt} names {path}, which is not there from {definition.parent}")
    layer_map = lyt_layer_map(lyt)

    # stream
    layouts = cell_layouts(lefs)
    cut_layers, via_cuts = read_tech_lef(lefs[0])
    def_data = read_def(definition, cut_layers, via_cuts)
    design = def_data["design"]
    environment = dict(os.environ, GDS_ALLOW_EMPTY=ALLOW_EMPTY)
    stream_log = work / "stream.log"
    run([KLAYOUT, "-zz", "-rd", f"design_name={design}", "-rd", f"in_def={definition}",
         "-rd", "in_files=" + " ".join(map(str, layouts)), "-rd", "seal_file=", "-rd", f"out_file={gds}",
         "-rd", f"tech_file={lyt}", "-rd", "layer_map=", "-r", str(stream_script)], stream_log, environment)
    if not gds.is_file():
        raise StreamError(f"klayout wrote no {gds}")
    expected = ("Matches GDS_ALLOW_EMPTY", "DEF UNITS does not match reader DBU", "No mapping for purpose 'BLOCKAGE'")
    warnings = [line.strip() for line in open(stream_log) if re.search(r"warning|error", line, re.IGNORECASE)
                and not any(text in line for text in expected)]
    if warnings:
        raise StreamError(f"{len(warnings)} warnings in {stream_log}, first: {warnings[0]}")

    # checks
    report = [f"GDS {gds}", f"DEF {definition}"]
    failures = check_stream(gds, def_data, layer_map, report)
    report.extend(f"FAIL {failure}" for failure in failures)
    report.append("GDS check " + ("failed" if failures else "passed"))
    (work / "check.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        gds.rename(gds.with_suffix(".failed.gds"))
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except StreamError as error:
        sys.exit(f"write_gds: {error}")
