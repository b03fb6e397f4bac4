#!/usr/bin/env python3
"""Check the hand-off abstract and the late and early timing views of circle_lde against the pin plan and the
routed block."""

import argparse
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import time

# Pin plan: edge and layer of each port group, supplies on M9
PIN_PLAN = [
    ("s_axis_*", "west", "M4"),
    ("m_axis_*", "east", "M4"),
    ("apb_*", "south", "M5"),
    ("irq_done", "south", "M5"),
    ("scan_*", "south", "M5"),
    ("test_mode", "south", "M5"),
    ("core_rst_n", "south", "M5"),
    ("core_clk", "south", "M5"),
]
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]

# Grid of the layout, um
GRID = 0.001
SESSION_LIMIT = 1800


class CannotRun(Exception):
    pass


# LEF

def parse_lef(path):
    """Macro size, pins and obstructions of a LEF with one macro."""
    text = re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    position = 0
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    contexts = ["top"]
    pin = None
    shapes = None
    layer = None
    while position < len(tokens):
        context = contexts[-1]
        keyword = tokens[position]
        if keyword == "END":
            if context in ("port", "obs"):
                position += 1
            else:
                position += 2
            if context == "top":
                break
            contexts.pop()
            layer = None
        elif context == "top" and keyword == "UNITS":
            contexts.append("units")
            position += 1
        elif context == "top" and keyword == "MACRO":
            if macro["name"]:
                raise CannotRun(f"{path}: more than one macro")
            macro["name"] = tokens[position + 1]
            contexts.append("macro")
            position += 2
        elif context == "top" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif context == "units":
            words = statement()
            if words[0] == "DATABASE" and words != ["DATABASE", "MICRONS", "1000"]:
                raise CannotRun(f"{path}: units {' '.join(words)}")
        elif context == "macro" and keyword == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        elif context == "macro" and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            words = statement()
            if keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise CannotRun(f"{path}: origin {words[1]} {words[2]}")
        elif context == "macro" and keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][tokens[position + 1]] = pin
            contexts.append("pin")
            position += 2
        elif context == "macro" and keyword == "OBS":
            shapes = None
            contexts.append("obs")
            position += 1
        elif context == "pin" and keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = statement()[1]
        elif context == "pin" and (keyword == "SHAPE" or keyword.startswith("ANTENNA")):
            statement()
        elif context == "pin" and keyword == "PORT":
            shapes = pin["shapes"]
            contexts.append("port")
            position += 1
        elif context in ("port", "obs") and keyword == "LAYER":
            layer = statement()[1]
        elif context in ("port", "obs") and keyword == "RECT" and layer:
            box = tuple(float(value) for value in statement()[1:])
            if context == "port":
                shapes.append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        else:
            raise CannotRun(f"{path}: unparsed '{' '.join(tokens[position:position + 6])}' in {context}")
    if contexts != ["top"] or macro["size"] is None or not macro["pins"]:
        raise CannotRun(f"{path}: no complete macro")
    return macro


def union_area(boxes):
    """Area covered by a set of rectangles."""
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and box[2] >= right and box[1] <= bottom and box[3] >= top for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > GRID / 2
            and min(first[3], second[3]) - max(first[1], second[1]) > GRID / 2)


def rounded(box):
    return tuple(round(value / GRID) for value in box)


def check_lef(path, floorplan, misses):
    macro = parse_lef(path)
    width, height = floorplan["die"]
    die = (0.0, 0.0, width, height)
    if macro["name"] != "circle_lde":
        misses.append(f"LEF: macro {macro['name']}, not circle_lde")
    if rounded((0, 0) + macro["size"]) != rounded(die):
        misses.append(f"LEF: size {macro['size'][0]} x {macro['size'][1]} um, the die is {width} x {height} um")

    pins = floorplan["pins"]
    for name in sorted(set(pins) - set(macro["pins"])):
        misses.append(f"LEF: no pin {name}")
    for name in sorted(set(macro["pins"]) - set(pins)):
        misses.append(f"LEF: pin {name} is not a port of the database")

    clock_ports = set(floorplan["clocks"].values())
    supply_boxes = []
    for name, pin in sorted(macro["pins"].items()):
        if name not in pins:
            continue
        port = pins[name]
        if pin["direction"] != port["direction"]:
            misses.append(f"LEF: {name} is {pin['direction']}, the database has {port['direction']}")
        lef_shapes = sorted((layer, rounded(box)) for layer, box in pin["shapes"])
        odb_shapes = sorted((layer, rounded(box)) for layer, box in port["shapes"])
        if lef_shapes != odb_shapes:
            misses.append(f"LEF: {name} shapes {pin['shapes']} differ from the database's {port['shapes']}")
        if not pin["shapes"]:
            continue

        if port["use"] in ("POWER", "GROUND"):
            if pin["use"] != port["use"]:
                misses.append(f"LEF: supply {name} has USE {pin['use']}, not {port['use']}")
            for layer, box in pin["shapes"]:
                if layer != SUPPLY_LAYER:
                    misses.append(f"LEF: supply {name} has a shape on {layer}, not {SUPPLY_LAYER}")
                supply_boxes.append((layer, box))
            continue

        wanted_use = "CLOCK" if name in clock_ports else "SIGNAL"
        if pin["use"] != wanted_use:
            misses.append(f"LEF: {name} has USE {pin['use']}, not {wanted_use}")
        plans = [(edge, layer) for pattern, edge, layer in PIN_PLAN if fnmatch.fnmatchcase(name, pattern)]
        if len(plans) != 1:
            misses.append(f"LEF: {name} has {len(plans)} entries in the pin plan")
            continue
        edge, layer = plans[0]
        boxes = [box for _, box in pin["shapes"]]
        if any(shape_layer != layer for shape_layer, _ in pin["shapes"]):
            misses.append(f"LEF: {name} is on {sorted({shape_layer for shape_layer, _ in pin['shapes']})}, "
                          f"planned on {layer}")
        at_edge = {
            "west": min(box[0] for box in boxes),
            "east": width - max(box[2] for box in boxes),
            "south": min(box[1] for box in boxes),
        }[edge]
        if abs(at_edge) > GRID / 2:
            misses.append(f"LEF: {name} lies {at_edge:.3f} um off the {edge} edge, where it is planned")
        if any(box[0] < -GRID / 2 or box[1] < -GRID / 2 or box[2] > width + GRID / 2 or box[3] > height + GRID / 2
               for box in boxes):
            misses.append(f"LEF: {name} reaches outside the die")

    if not supply_boxes:
        misses.append(f"LEF: no supply pins on {SUPPLY_LAYER}")
    obstructions = macro["obstructions"]
    for layer in OBSTRUCTED_LAYERS:
        covered = union_area([clip(box, die) for box in obstructions.get(layer, [])])
        if covered < width * height * (1 - 1e-6):
            misses.append(f"LEF: {layer} obstructs {covered:.1f} of the die's {width * height:.1f} um2")
    pin_boxes = [box for layer, box in supply_boxes if layer == SUPPLY_LAYER]
    top_obstructions = obstructions.get(SUPPLY_LAYER, [])
    covering = [box for box in top_obstructions if any(overlaps(box, pin_box) for pin_box in pin_boxes)]
    if covering:
        misses.append(f"LEF: {len(covering)} {SUPPLY_LAYER} obstructions cover supply pins, the first {covering[0]}")
    covered = union_area([clip(box, die) for box in top_obstructions + pin_boxes])
    if covered < width * height * (1 - 1e-6):
        misses.append(f"LEF: {SUPPLY_LAYER} pins and obstructions cover {covered:.1f} of the die's "
                      f"{width * height:.1f} um2")
    return len(macro["pins"])


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[{}();:,]', text)


def parse_liberty(path):
    """Nested groups: (kind, arguments, attributes, subgroups)."""
    tokens = liberty_tokens(pathlib.Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CannotRun(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CannotRun(f"{path}: '{expected}' expected at '{' '.join(tokens[position:position + 6])}'")
        position += 1
        return token

    def group_body(kind, arguments):
        attributes = {}
        groups = []
        take("{")
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                if tokens[position] == ";":
                    take(";")
                attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                take("(")
                values = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        values.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    groups.append(group_body(name, values))
                else:
                    if tokens[position] == ";":
                        take(";")
                    attributes.setdefault(name, []).append(values)
            else:
                raise CannotRun(f"{path}: unparsed '{' '.join(tokens[position - 1:position + 5])}'")
            if position >= len(tokens):
                raise CannotRun(f"{path}: ends early")
        take("}")
        return (kind, arguments, attributes, groups)

    kind = take()
    take("(")
    arguments = [take().strip('"')]
    take(")")
    library = group_body(kind, arguments)
    if position != len(tokens):
        raise CannotRun(f"{path}: text after the library")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, values, load):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < load:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def liberty_pins(cell):
    pins = {}
    for kind, arguments, attributes, groups in cell[3]:
        if kind == "pin":
            pins[arguments[0]] = (attributes, groups)
        elif kind == "bus":
            for member_kind, member_arguments, member_attributes, member_groups in groups:
                if member_kind == "pin":
                    pins[member_arguments[0]] = (member_attributes, member_groups)
    return pins


def check_liberty(corner, view, path, reference, floorplan, load, tolerance, misses, notes):
    """A late view's outputs take the latest paths (max), an early view's the earliest (min)."""
    path_side = {"late": "max", "early": "min"}[view]
    label = f"{corner} {view}"
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if library[0] != "library" or len(cells) != 1 or cells[0][1] != ["circle_lde"]:
        misses.append(f"{label}: {path} does not hold the one cell circle_lde")
        return 0
    cell = cells[0]
    width, height = floorplan["die"]
    area = float(cell[2].get("area", "0"))
    if abs(area - width * height) > 0.001 * width * height:
        misses.append(f"{label}: cell area {area} um2, the die is {width * height:.1f} um2")

    supplies = {arguments[0]: attributes.get("pg_type") for kind, arguments, attributes, _ in cell[3]
                if kind == "pg_pin"}
    for name, port in floorplan["pins"].items():
        wanted = {"POWER": "primary_power", "GROUND": "primary_ground"}.get(port["use"])
        if wanted and supplies.get(name) != wanted:
            misses.append(f"{label}: supply {name} is no pg_pin of type {wanted}")

    pins = liberty_pins(cell)
    ports = {name: port for name, port in floorplan["pins"].items() if port["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"{label}: no pin {name}")
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"{label}: pin {name} is not a port of the database")
    clock_ports = set(floorplan["clocks"].values())

    stated = {}
    compared = 0
    for name, (attributes, groups) in sorted(pins.items()):
        if name not in ports:
            continue
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(attributes.get("direction"))
        if direction != ports[name]["direction"]:
            misses.append(f"{label}: {name} is {attributes.get('direction')}, the database has "
                          f"{ports[name]['direction']}")
        if (attributes.get("clock") == "true") != (name in clock_ports):
            misses.append(f"{label}: {name} is {'' if name in clock_ports else 'not '}a clock in the SDC, "
                          f"but the view says clock : {attributes.get('clock', 'false')}")
        capacitance = float(attributes.get("capacitance", "nan"))
        for kind, _, timing, tables in groups:
            if kind != "timing":
                continue
            arc = timing.get("timing_type", "combinational")
            if arc in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            related = timing.get("related_pin")
            by_table = {table[0]: (table[2], table[1]) for table in tables}
            if arc in ("setup_rising", "hold_rising"):
                side = arc.split("_")[0]
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" not in by_table:
                        continue
                    table = by_table[f"{transition}_constraint"][0]
                    stated[("check", name, side, transition, related)] = numbers(table["values"][0])[0]
            elif arc == "rising_edge":
                for transition in ("rise", "fall"):
                    table = by_table[f"cell_{transition}"][0]
                    axis = numbers(table["index_1"][0])
                    values = numbers(table["values"][0])
                    stated[("output", name, path_side, transition, related)] = interpolate(axis, values,
                                                                                      capacitance + load)
            else:
                misses.append(f"{label}: {name} has a {arc} arc, which the check does not cover")

    measured = {key: value for key, value in reference.items()
                if key[0] == "check" or (key[0] == "output" and key[2] == path_side)}
    for key in sorted(set(measured) | set(stated)):
        what = f"{key[0]} {key[1]} {key[2]} {key[3]} on {key[4]}"
        if key not in stated:
            misses.append(f"{label}: no arc for {what}, which the routed block has ({measured[key]:.2f} ps)")
        elif key not in measured:
            misses.append(f"{label}: arc {what} ({stated[key]:.2f} ps) has no path in the routed block")
        else:
            compared += 1
            difference = stated[key] - measured[key]
            if abs(difference) > tolerance:
                misses.append(f"{label}: {what} is {stated[key]:.2f} ps in the view, {measured[key]:.2f} ps "
                              f"in the routed block ({difference:+.2f})")
            notes.setdefault(label, []).append(abs(difference))
    spread = [reference[key] - reference[key[:2] + ("min",) + key[3:]] for key in reference
              if key[0] == "output" and key[2] == "max" and key[:2] + ("min",) + key[3:] in reference]
    if spread:
        notes.setdefault(f"{label} spread", []).append(max(spread))
    return compared


# Routed timing, one OpenROAD session a corner

def start_session(corner, libraries, arguments, work):
    output = work / f"reference_{corner}.tsv"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_LIBERTY=" ".join(libraries),
                       CHECK_ODB=arguments.odb, CHECK_SPEF=arguments.spef, CHECK_SDC=arguments.sdc,
                       CHECK_OUTPUT=str(output), CHECK_LOAD=str(arguments.load))
    script = pathlib.Path(__file__).with_name("check_views.tcl")
    log = open(work / f"reference_{corner}.log", "w")
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                str(script)], env=environment, stdout=log, stderr=subprocess.STDOUT)
    return process, output, log


def read_reference(path):
    floorplan = {"die": None, "pins": {}, "clocks": {}}
    reference = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            floorplan["die"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            port = floorplan["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            port["shapes"].append((layer, tuple(float(value) for value in fields[5:9])))
        elif fields[0] == "clock":
            floorplan["clocks"][fields[1]] = fields[2]
        elif fields[0] in ("check", "output"):
            key = (fields[0], fields[1], fields[2], fields[3], fields[4])
            reference[key] = float(fields[5])
        else:
            raise CannotRun(f"{path}: unparsed line '{line}'")
    if floorplan["die"] is None or not floorplan["pins"] or not reference:
        raise CannotRun(f"{path}: no die, pins or timing")
    return floorplan, reference


def check_same_pins(path, reference_path, misses):
    """Outline and pin shapes of one abstract against another's."""
    macro = parse_lef(path)
    reference = parse_lef(reference_path)
    if macro["size"] != reference["size"]:
        misses.append(f"LEF: size {macro['size']} differs from {reference_path}'s {reference['size']}")
    for name in sorted(set(macro["pins"]) | set(reference["pins"])):
        if name not in macro["pins"] or name not in reference["pins"]:
            misses.append(f"LEF: pin {name} is in one of {path} and {reference_path} only")
            continue
        shapes = sorted((layer, rounded(box)) for layer, box in macro["pins"][name]["shapes"])
        reference_shapes = sorted((layer, rounded(box)) for layer, box in reference["pins"][name]["shapes"])
        if shapes != reference_shapes:
            misses.append(f"LEF: {name} shapes {shapes} differ from {reference_path}'s {reference_shapes}")
    return len(reference["pins"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--same-pins-as", metavar="LEF", help="an abstract whose outline and pin shapes the LEF keeps")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="a corner's late view")
    parser.add_argument("--early", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="a corner's early view")
    parser.add_argument("--kit", nargs="+", action="append", metavar="CORNER FILES", required=True,
                        help="the corner, then the kit's Liberty files for it")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode SDC that the views were written from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--load", type=float, default=5.0, help="external load on every output, fF")
    # Inputs agree to a hundredth of a picosecond. An output is read between two of its table's loads, and the
    # output net's resistance bends the delay between them: 0.7 ps at SS on R08's longest east-edge nets.
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    kits = {entry[0]: entry[1:] for entry in arguments.kit}
    views = dict(arguments.liberty)
    early_views = dict(arguments.early)
    if set(early_views) != set(views):
        raise CannotRun(f"late views at {' '.join(views)}, early views at {' '.join(early_views)}")
    needed = [arguments.lef, arguments.odb, arguments.spef, arguments.sdc] + list(views.values()) \
        + list(early_views.values()) + ([arguments.same_pins_as] if arguments.same_pins_as else [])
    for corner in views:
        if not kits.get(corner):
            raise CannotRun(f"no kit Liberty for corner {corner}")
        needed += kits[corner]
    missing = [name for name in needed if not pathlib.Path(name).is_file()]
    if missing:
        raise CannotRun(f"missing {' '.join(missing)}")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    start = time.time()
    sessions = {corner: start_session(corner, kits[corner], arguments, work) for corner in views}
    failed = []
    for corner, (process, output, log) in sessions.items():
        try:
            code = process.wait(timeout=max(1, SESSION_LIMIT - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        log.close()
        if code != 0 or not output.is_file():
            failed.append(f"{corner} ({code}, see {log.name})")
    if failed:
        raise CannotRun(f"the routed timing session failed at {', '.join(failed)}")
    print(f"routed timing at {' '.join(views)}: {time.time() - start:.0f} s")

    misses = []
    notes = {}
    results = {corner: read_reference(sessions[corner][1]) for corner in views}
    floorplan = next(iter(results.values()))[0]
    pin_count = check_lef(arguments.lef, floorplan, misses)
    print(f"LEF {arguments.lef}: {pin_count} pins against the plan and the database")
    if arguments.same_pins_as:
        pin_count = check_same_pins(arguments.lef, arguments.same_pins_as, misses)
        print(f"LEF {arguments.lef}: outline and {pin_count} pins against {arguments.same_pins_as}")
    for corner in views:
        for view, path in (("late", views[corner]), ("early", early_views[corner])):
            compared = check_liberty(corner, view, path, results[corner][1], floorplan, arguments.load,
                                     arguments.tolerance, misses, notes)
            if compared == 0:
                misses.append(f"{corner} {view}: no arc compared")
            worst = max(notes.get(f"{corner} {view}", [0.0]))
            spread = max(notes.get(f"{corner} {view} spread", [0.0]))
            print(f"Liberty {corner} {view} {path}: {compared} port arcs, largest difference {worst:.3f} ps "
                  f"(outputs at {arguments.load:g} fF; widest max-min clock-to-output {spread:.1f} ps)")

    for miss in misses[:40]:
        print(f"MISS {miss}")
    if len(misses) > 40:
        print(f"... and {len(misses) - 40} more")
    if misses:
        print(f"VIEW CHECK FAIL: {len(misses)} misses")
        return 1
    print(f"VIEW CHECK PASS: tolerance {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"VIEW CHECK ERROR: {error}")
        sys.exit(2)
