#!/usr/bin/env python3
# Hand-off views read back
#
# Reads the views that make handoff wrote and checks four things for each
# level. The LEF and the GDS agree on the outline and on every pin (name,
# layer, location), and the pins sit on the specification's edges and layers.
# The Liberty at each corner gives each port's setup, hold and clock to output
# within a few picoseconds of sta on the final netlist with the same
# extraction (checks/handoff_timing.tcl). The standalone SDC of each mode and
# corner gives each port the slack that the block's own SDC gives it
# (checks/handoff_sdc.tcl). The netlists link in sta with the Liberty of both
# levels, and the standalone SDCs read there without a warning.
#
# A missing file, an unparsed line, a tool that fails or a value that cannot
# be compared fails the check. --fault writes a bad copy of one view first,
# which must make its part fail.

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

LEVELS = ("attn_lane", "attn_top")
SIGNAL_LAYERS = ("M4", "M5")
SUPPLY_LAYERS = {"attn_lane": ("M6",), "attn_top": ("M8", "M9")}
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE_LAYER = (235, 0)
FAULTS = ("lef-pin", "liberty-arc", "sdc-delay", "netlist-cell", "missing-gds")


class CheckError(Exception):
    pass


# Collect failures of one part
class Part:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def report(self, handle):
        verdict = "FAIL" if self.failures else "PASS"
        handle.write(f"{verdict} {self.name}\n")
        for text in self.notes:
            handle.write(f"  note: {text}\n")
        for text in self.failures[:40]:
            handle.write(f"  {text}\n")
        if len(self.failures) > 40:
            handle.write(f"  ... {len(self.failures) - 40} more\n")


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty file {path}")
    return path


# Read a LEF abstract written by OpenROAD, with supply ports of class BUMP
def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    port = None
    layer = None
    in_obs = False
    in_units = False
    found_macro = False
    with open(need_file(path)) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            words = line.replace(";", " ; ").split()
            where = f"{path}:{number}"
            if not words:
                continue
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "SYMMETRY") and words[-1] == ";":
                continue
            if key == "UNITS" and len(words) == 1:
                in_units = True
                continue
            if in_units:
                if key == "DATABASE" and words[1] == "MICRONS":
                    continue
                if words == ["END", "UNITS"]:
                    in_units = False
                    continue
                raise CheckError(f"{where}: unparsed line in UNITS: {line}")
            if key == "MACRO":
                if words[1] != macro:
                    raise CheckError(f"{where}: macro {words[1]}, expected {macro}")
                found_macro = True
                continue
            if key == "CLASS" and pin is None and words[1] == "BLOCK":
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "ports": []}
                pins[words[1]] = pin
                continue
            if pin is not None and key in ("DIRECTION", "USE") and len(words) == 3:
                pin[key.lower()] = words[1]
                continue
            if pin is not None and words == ["PORT"]:
                port = {"class": None, "rects": []}
                pin["ports"].append(port)
                continue
            if port is not None and key == "CLASS" and len(words) == 3:
                port["class"] = words[1]
                continue
            if key == "LAYER" and len(words) == 3 and (port is not None or in_obs):
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 6 and layer is not None:
                box = tuple(float(value) for value in words[1:5])
                if port is not None:
                    port["rects"].append((layer, box))
                continue
            if words == ["OBS"]:
                in_obs = True
                continue
            if words == ["END"]:
                if port is not None:
                    port = None
                elif in_obs:
                    in_obs = False
                else:
                    raise CheckError(f"{where}: END outside a PORT or OBS")
                layer = None
                continue
            if key == "END" and len(words) == 2:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                    continue
                if words[1] in (macro, "LIBRARY"):
                    continue
            raise CheckError(f"{where}: unparsed line: {line}")
    if not found_macro or size is None:
        raise CheckError(f"{path}: no macro {macro} with a SIZE")
    return size, pins


# Read the outline, pin shapes and pin labels of a GDS's top cell
def read_gds(path, top):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(need_file(path))
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path}: no cell {top}")
    scale = layout.dbu
    outline = None
    shapes = {}
    drawn = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if (info.layer, info.datatype) == OUTLINE_LAYER:
                box = shape.bbox()
                outline = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
                continue
            names = [name for name, number in GDS_LAYERS.items() if number == info.layer]
            if not names:
                continue
            if shape.is_text():
                if info.datatype == LABEL_DATATYPE:
                    text = shape.text
                    labels.append((names[0], text.string, text.x * scale, text.y * scale))
                continue
            box = shape.bbox()
            rect = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
            if info.datatype == PIN_DATATYPE:
                shapes.setdefault(names[0], []).append(rect)
            elif info.datatype == 0 and names[0] in ("M6", "M8", "M9"):
                drawn.setdefault(names[0], []).append(rect)
    if outline is None:
        raise CheckError(f"{path}: no outline shape on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    return outline, shapes, drawn, labels


def same_box(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def inside(point, box, tolerance):
    x, y = point
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def within(inner, outer, tolerance):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


# Find the edge that a pin shape touches
def edge_of(box, size, tolerance):
    width, height = size
    edges = []
    if box[1] <= tolerance:
        edges.append("south")
    if box[3] >= height - tolerance:
        edges.append("north")
    if box[0] <= tolerance:
        edges.append("west")
    if box[2] >= width - tolerance:
        edges.append("east")
    return edges


# Expected edges of the top's signal pins by interface, as "Floorplan,
# clocking and power" places them
def top_edges(name, lane_chains):
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    if match:
        lane = int(match.group(2)) // lane_chains
        if lane >= 8:
            return ("west",) if match.group(1) == "in" else ("east",)
        return ("east",) if lane % 4 >= 2 else ("west",)
    if re.match(r"(fill_|row_|req_)", name):
        return ("west",)
    if name.startswith("res_"):
        return ("east",)
    if name.startswith("cfg_") or name in ("clk", "rst_n", "scan_en", "test_mode"):
        return ("south",)
    return None


# Compare the LEF with the GDS, and the pins with the specification
def check_physical(level, lef, gds, tolerance, lane_chains):
    part = Part(f"{level} LEF and GDS")
    try:
        size, pins = read_lef(lef, level)
        outline, shapes, drawn, labels = read_gds(gds, level)
    except CheckError as error:
        part.fail(str(error))
        return part, None
    if not same_box((0.0, 0.0, size[0], size[1]), outline, tolerance):
        part.fail(f"outline: LEF {size[0]:.3f} x {size[1]:.3f} um, GDS box {outline}")
    part.note(f"outline {size[0]:.3f} x {size[1]:.3f} um; {len(pins)} LEF pins; "
              f"{sum(len(boxes) for boxes in shapes.values())} GDS pin shapes, {len(labels)} labels")

    # Match every LEF pin shape with a GDS shape of the same layer
    bumps = 0
    for name, pin in sorted(pins.items()):
        supply = pin.get("use") in ("POWER", "GROUND")
        straps = [box for port in pin["ports"] if port["class"] != "BUMP" for layer, box in port["rects"] if layer == "M9"]
        for port in pin["ports"]:
            for layer, box in port["rects"]:
                if port["class"] == "BUMP":
                    bumps += 1
                    if not supply or not any(within(box, strap, tolerance) for strap in straps):
                        part.fail(f"{name}: bump site {box} is on no M9 strap of its own pin")
                    continue
                candidates = shapes.get(layer, [])
                if supply and layer == "M8":
                    candidates = drawn.get(layer, [])
                if not any(same_box(box, other, tolerance) for other in candidates):
                    part.fail(f"{name}: LEF shape {layer} {box} has no GDS shape within {tolerance} um")
                if not supply:
                    if layer not in SIGNAL_LAYERS:
                        part.fail(f"{name}: signal pin on {layer}, specification M4 or M5")
                    edges = edge_of(box, size, tolerance)
                    expected = ("south",) if level == "attn_lane" else top_edges(name, lane_chains)
                    if expected is None:
                        part.fail(f"{name}: no interface edge known for this pin")
                    elif not set(edges) & set(expected):
                        part.fail(f"{name}: pin on edge {edges or 'none'}, specification {expected[0]}")
                elif layer not in SUPPLY_LAYERS[level]:
                    part.fail(f"{name}: supply pin on {layer}, flow {SUPPLY_LAYERS[level]}")

        # Find the pin's label on one of its shapes
        pin_boxes = [(layer, box) for port in pin["ports"] if port["class"] != "BUMP" for layer, box in port["rects"]]
        if not pin_boxes:
            part.fail(f"{name}: no shapes")
        elif not any(text == name and layer == label_layer and inside((x, y), box, tolerance)
                     for label_layer, text, x, y in labels for layer, box in pin_boxes):
            part.fail(f"{name}: no GDS label on its shapes")
    if level == "attn_top":
        part.note(f"{bumps} bump sites on the M9 straps")

    # Find GDS pins that the LEF lacks
    for layer, text, x, y in labels:
        if text not in pins:
            part.fail(f"GDS label {text} on {layer} at {x:.3f} {y:.3f} is no LEF pin")
    return part, pins


# Read a Liberty written by write_timing_model, line by line
def read_liberty(path):
    root = {"type": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    with open(need_file(path)) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line:
            continue
        match = re.fullmatch(r"([A-Za-z_0-9]+)\s*\((.*)\)\s*\{", line)
        if match:
            group = {"type": match.group(1), "args": [arg.strip().strip('"') for arg in match.group(2).split(",") if arg.strip()],
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise CheckError(f"{where}: unbalanced brace")
            stack.pop()
            continue
        match = re.fullmatch(r"([A-Za-z_0-9]+)\s*:\s*(.*?)\s*;?", line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = re.fullmatch(r"([A-Za-z_0-9]+)\s*\((.*)\)\s*;", line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
            continue
        raise CheckError(f"{where}: unparsed line: {line}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


# Evaluate a table of one load axis at a load, linearly as sta does
def at_load(table, load):
    axis = numbers(table["attributes"]["index_1"])
    values = numbers(table["attributes"]["values"])
    if len(axis) != len(values) or len(axis) < 2:
        raise CheckError(f"table of {len(values)} values on {len(axis)} loads")
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


# List a cell's setup, hold and clock-to-output values by port, clock and edge
def liberty_values(path, cell_name):
    root = read_liberty(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0]["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")
    values = {}
    skipped = 0
    for pin in pins:
        name = pin["args"][0]
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            tables = {group["type"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for rf in ("rise", "fall"):
                    table = tables.get(f"{rf}_constraint")
                    if table is not None:
                        values[(check, name, clock, rf)] = numbers(table["attributes"]["values"])[0]
            elif kind == "rising_edge":
                load = float(pin["attributes"]["capacitance"])
                for rf in ("rise", "fall"):
                    table = tables.get(f"cell_{rf}")
                    if table is None:
                        raise CheckError(f"{path}: {name} from {clock} has no cell_{rf}")
                    values[("output", name, clock, rf)] = at_load(table, load)
            elif kind in ("combinational", "min_clock_tree_path", "max_clock_tree_path"):
                skipped += 1
            else:
                raise CheckError(f"{path}: {name} has an arc of type {kind}, which the check does not read")
    return values, skipped, len(pins)


def corner_libraries(platform, vt_tags, corner):
    nldm = os.path.join(platform, "lib", "NLDM")
    files = []
    for tag in vt_tags:
        files += [f"asap7sc7p5t_AO_{tag}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{tag}VT_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{tag}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{tag}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{tag}VT_{corner}_nldm_220123.lib"]
    files += ["fakeram_256x64.lib", "fakeram7_128x64.lib"]
    return [need_file(os.path.join(nldm, name)) for name in files]


def run_tool(command, environment, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - start


# Compare the Liberty of one level and corner with sta on the netlist
def check_timing(level, corner, views, options, liberty, lane_views, work):
    part = Part(f"{level} Liberty at {corner}")
    try:
        libraries = corner_libraries(options.platform, options.vt_tags, corner)
        if level == "attn_top":
            libraries.append(need_file(os.path.join(lane_views, f"attn_lane_{corner.lower()}.lib")))
        measured_file = os.path.join(work, f"{level}_{corner.lower()}.measured")
        environment = {"LEVEL": level, "NETLIST": need_file(os.path.join(views, f"{level}.v")),
                       "SPEF": need_file(os.path.join(views, f"{level}_{corner.lower()}.spef")),
                       "SDC": need_file(os.path.join(options.sdc_dir, f"{level}.func.sdc")),
                       "LIBERTY": " ".join(libraries), "OUTPUT": measured_file}
        seconds = run_tool(["sta", "-no_splash", "-exit", "-threads", "1", options.timing_script],
                           environment, os.path.join(work, f"{level}_{corner.lower()}.timing.log"), options.timeout)
        model, skipped, pin_count = liberty_values(liberty, level)
        measured = {}
        with open(need_file(measured_file)) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 5 or words[0] not in ("setup", "hold", "output") or words[3] not in ("rise", "fall"):
                    raise CheckError(f"{measured_file}:{number}: unparsed line: {line.strip()}")
                measured[tuple(words[:4])] = float(words[4])
    except (CheckError, ValueError, KeyError) as error:
        part.fail(str(error))
        return part
    part.note(f"{len(model)} values from {pin_count} Liberty pins, {len(measured)} measured by sta in {seconds:.0f} s; "
              f"{skipped} combinational and clock tree arcs not compared")
    worst = 0.0
    for key in sorted(set(model) | set(measured)):
        if key not in measured:
            part.fail(f"{' '.join(key)}: in the Liberty ({model[key]:.2f} ps), not found by sta")
            continue
        if key not in model:
            part.fail(f"{' '.join(key)}: found by sta ({measured[key]:.2f} ps), not in the Liberty")
            continue
        difference = model[key] - measured[key]
        worst = max(worst, abs(difference))
        if abs(difference) > options.tolerance_ps:
            part.fail(f"{' '.join(key)}: Liberty {model[key]:.2f} ps, sta {measured[key]:.2f} ps")
    part.note(f"largest difference {worst:.3f} ps against {options.tolerance_ps} ps")
    return part


# Link one netlist in sta with its Liberty, then read its standalone SDCs
def check_link(name, top, netlist, libraries, sdcs, options, work):
    part = Part(name)
    stem = os.path.join(work, "link_" + re.sub(r"\W+", "_", name))
    script = stem + ".tcl"
    log = stem + ".log"
    lines = ["# Link check, written by checks/handoff_views.py"]
    lines += [f"read_liberty {{{need_file(file)}}}" for file in libraries]
    lines += [f"read_verilog {{{need_file(netlist)}}}",
              f"link_design {top}",
              "set missing 0",
              "set cells [get_cells *]",
              "foreach cell $cells {",
              "  if {[get_property $cell liberty_cell] in {{} NULL}} {",
              "    incr missing",
              "    puts \"UNRESOLVED [get_full_name $cell] [get_property $cell ref_name]\"",
              "  }",
              "}",
              f"puts \"LINKED {top} [llength $cells] $missing\""]
    for sdc in sdcs:
        lines += [f"read_sdc {{{need_file(sdc)}}}", f"puts \"SDC READ {os.path.basename(sdc)}\""]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        run_tool(["sta", "-no_splash", "-exit", "-threads", "1", script], {}, log, options.timeout)
    except CheckError as error:
        part.fail(str(error))
    with open(log) as handle:
        text = handle.read()
    linked = re.findall(r"^LINKED (\S+) (\d+) (\d+)$", text, re.M)
    if len(linked) != 1:
        part.fail(f"the link did not finish, see {log}")
    for _, count, missing in linked:
        if int(missing):
            part.fail(f"{missing} of {count} instances have no Liberty cell")
        else:
            part.note(f"{count} instances linked, each to a Liberty cell")
    for line in text.splitlines():
        if re.match(r"(Warning|Error)", line) and not re.match(r"Warning 1212: .* timing group from output port\.$", line):
            part.fail(f"sta: {line}")
        if line.startswith("UNRESOLVED"):
            part.fail(line)
    read = len(re.findall(r"^SDC READ ", text, re.M))
    if read != len(sdcs):
        part.fail(f"{read} of {len(sdcs)} standalone SDCs read, see {log}")
    elif sdcs:
        part.note(f"{read} standalone SDCs read")
    for sdc in sdcs:
        with open(sdc) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r"\$|\bsource\b|get_pins|get_cells|get_nets|-reference_pin", line) and not line.startswith("#"):
                    part.fail(f"{os.path.basename(sdc)}:{number}: names no port or clock: {line.strip()}")
    return part


# List the link checks of one corner
def link_tasks(views, options, corner, work):
    libraries = corner_libraries(options.platform, options.vt_tags, corner)
    low = corner.lower()
    wrapper = os.path.join(work, "attn_top_wrapper.v")
    write_wrapper(wrapper, os.path.join(views, "attn_top.v"))
    sdcs = {level: [os.path.join(views, f"{level}_{mode}_{low}.sdc") for mode in ("func", "shift")] for level in LEVELS}
    return [
        (check_link, f"attn_lane netlist and SDCs at {corner}", "attn_lane", os.path.join(views, "attn_lane.v"),
         libraries, sdcs["attn_lane"]),
        (check_link, f"attn_top netlist with the lane model and SDCs at {corner}", "attn_top",
         os.path.join(views, "attn_top.v"), libraries + [os.path.join(views, f"attn_lane_func_{low}.lib")],
         sdcs["attn_top"]),
        (check_link, f"attn_top model in a parent netlist at {corner}", "attn_top_wrapper", wrapper,
         [os.path.join(views, f"attn_top_func_{low}.lib")], []),
    ]


# Read the port slacks that checks/handoff_sdc.tcl wrote
def read_slacks(path):
    slacks = {}
    skipped = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if number == 1:
                if len(words) != 2 or words[0] != "skipped_path_delays" or not words[1].isdigit():
                    raise CheckError(f"{path}:1: unparsed line: {line.strip()}")
                skipped = int(words[1])
                continue
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            values = []
            for word in words[1:]:
                try:
                    values.append(float(word))
                except ValueError:
                    raise CheckError(f"{path}:{number}: slack '{word}' is no number")
            slacks[words[0]] = values
    if skipped is None:
        raise CheckError(f"{path}: empty")
    return slacks, skipped


# Compare each port's slack under the block's SDC and its standalone copy
def check_sdc(name, level, corner, mode, views, options, work):
    part = Part(name)
    low = corner.lower()
    libraries = corner_libraries(options.platform, options.vt_tags, corner)
    if level == "attn_top":
        libraries.append(need_file(os.path.join(options.lane_views, f"attn_lane_{low}.lib")))
    results = {}
    for kind, sdc in (("block", os.path.join(options.sdc_dir, f"{level}.{mode}.sdc")),
                      ("standalone", os.path.join(views, f"{level}_{mode}_{low}.sdc"))):
        output = os.path.join(work, f"{level}_{mode}_{low}_{kind}.slack")
        environment = {"LEVEL": level, "NETLIST": need_file(os.path.join(views, f"{level}.v")),
                       "SPEF": need_file(os.path.join(views, f"{level}_{low}.spef")), "SDC": need_file(sdc),
                       "LIBERTY": " ".join(libraries), "OUTPUT": output}
        run_tool(["sta", "-no_splash", "-exit", "-threads", "1", options.sdc_script], environment,
                 os.path.join(work, f"{level}_{mode}_{low}_{kind}.slack.log"), options.timeout)
        results[kind] = read_slacks(output)
    (block, skipped), (standalone, skipped_standalone) = results["block"], results["standalone"]
    if skipped != skipped_standalone:
        part.fail(f"{skipped} path delays that ignore clock latency in the block's SDC, {skipped_standalone} standalone")
    if set(block) != set(standalone) or not block:
        part.fail(f"ports differ: {len(block)} under the block's SDC, {len(standalone)} under the standalone one")
        return part
    worst = 0.0
    constrained = 0
    for port in sorted(block):
        for check, first, second in zip(("setup", "hold"), block[port], standalone[port]):
            if abs(first) > 1e20 and abs(second) > 1e20:
                continue
            constrained += 1
            difference = abs(first - second)
            worst = max(worst, difference)
            if difference > options.tolerance_ps:
                part.fail(f"{port} {check}: {first:.2f} ps under the block's SDC, {second:.2f} ps standalone")
    part.note(f"{constrained} port slacks compared, largest difference {worst:.3f} ps against {options.tolerance_ps} ps; "
              f"{skipped} path delays that ignore clock latency left out in both")
    return part


# Write a netlist that places the top once, its ports by name
def write_wrapper(path, netlist):
    ports = []
    with open(need_file(netlist)) as handle:
        text = handle.read()
    match = re.search(r"module\s+attn_top\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise CheckError(f"{netlist}: no module attn_top")
    body = match.group(2)
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise CheckError(f"{netlist}: no ports in attn_top")
    with open(path, "w") as handle:
        handle.write("module attn_top_wrapper (" + ", ".join(name for _, _, name in ports) + ");\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width} {name};\n")
        handle.write("  attn_top block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
        handle.write("endmodule\n")


# Write a bad copy of one view for --fault
def make_fault(fault, views, work):
    faulty = os.path.join(work, "faulty")
    if os.path.isdir(faulty):
        shutil.rmtree(faulty)
    os.makedirs(faulty)
    for name in os.listdir(views):
        source = os.path.join(views, name)
        if os.path.isfile(source):
            os.symlink(os.path.abspath(source), os.path.join(faulty, name))
    if fault == "lef-pin":
        target = os.path.join(faulty, "attn_lane.lef")
        os.remove(target)
        with open(os.path.join(views, "attn_lane.lef")) as handle:
            text = handle.read()
        match = re.search(r"PIN clk\n(?:.*\n)*?\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", text)
        if not match:
            raise CheckError("fault: no clk RECT in attn_lane.lef")
        for group in (3, 1):
            moved = f"{float(match.group(group)) + 0.5:.3f}"
            text = text[:match.start(group)] + moved + text[match.end(group):]
        with open(target, "w") as handle:
            handle.write(text)
        return faulty, "attn_lane.lef with pin clk moved 0.5 um east"
    if fault == "liberty-arc":
        target = os.path.join(faulty, "attn_lane_func_ss.lib")
        os.remove(target)
        with open(os.path.join(views, "attn_lane_func_ss.lib")) as handle:
            text = handle.read()
        match = re.search(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)', text)
        if not match:
            raise CheckError("fault: no setup arc in attn_lane_func_ss.lib")
        text = text[:match.start(2)] + f"{float(match.group(2)) + 10.0:.5f}" + text[match.end(2):]
        with open(target, "w") as handle:
            handle.write(text)
        return faulty, "attn_lane_func_ss.lib with one setup arc 10 ps later"
    if fault == "sdc-delay":
        target = os.path.join(faulty, "attn_lane_func_ss.sdc")
        os.remove(target)
        with open(os.path.join(views, "attn_lane_func_ss.sdc")) as handle:
            text = handle.read()
        match = re.search(r"^set_input_delay ([-0-9.]+) (.* -max .*)$", text, re.M)
        if not match:
            raise CheckError("fault: no set_input_delay -max in attn_lane_func_ss.sdc")
        text = text[:match.start(1)] + f"{float(match.group(1)) + 20.0:.3f}" + text[match.end(1):]
        with open(target, "w") as handle:
            handle.write(text)
        return faulty, "attn_lane_func_ss.sdc with one input delay 20 ps later"
    if fault == "netlist-cell":
        target = os.path.join(faulty, "attn_lane.v")
        os.remove(target)
        with open(os.path.join(views, "attn_lane.v")) as handle:
            text = handle.read()
        text, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_\w+(\s)", r"\1BUFx2_MISSING\2", text, count=1, flags=re.M)
        if not count:
            raise CheckError("fault: no BUFx2 instance in attn_lane.v")
        with open(target, "w") as handle:
            handle.write(text)
        return faulty, "attn_lane.v with one buffer of an unknown cell"
    if fault == "missing-gds":
        os.remove(os.path.join(faulty, "attn_lane.gds"))
        return faulty, "attn_lane.gds removed"
    raise CheckError(f"fault: unknown fault {fault}")


# Run one part, turning a missing file into its failure
def guarded(function, name, *args):
    try:
        return function(name, *args)
    except CheckError as error:
        part = Part(str(name))
        part.fail(str(error))
        return part


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    parser.add_argument("--views", required=True, help="folder that make handoff wrote")
    parser.add_argument("--lane-views", required=True, help="lane views that the top's model was written with")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--vt-tags", default=os.environ.get("VT_TAGS", "L R"))
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--parts", default="physical timing sdc netlist")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--timing-script", default="checks/handoff_timing.tcl")
    parser.add_argument("--sdc-script", default="checks/handoff_sdc.tcl")
    parser.add_argument("--tolerance-um", type=float, default=0.005)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    options.vt_tags = options.vt_tags.split()
    corners = options.corners.split()
    levels = options.levels.split()
    parts_wanted = options.parts.split()
    os.makedirs(options.out, exist_ok=True)
    views = options.views
    start = time.time()
    parts = []
    if options.fault:
        try:
            views, text = make_fault(options.fault, views, options.out)
        except CheckError as error:
            print(f"handoff_views: {error}")
            return 1
        print(f"handoff_views: fault {options.fault}: {text}")

    # Check the physical views
    pins = {}
    if "physical" in parts_wanted:
        lane_chains = 0
        try:
            lane_size, lane_pins = read_lef(os.path.join(views, "attn_lane.lef"), "attn_lane")
            lane_chains = sum(1 for name in lane_pins if name.startswith("scan_in["))
        except CheckError as error:
            part = Part("lane scan chains")
            part.fail(str(error))
            parts.append(part)
        for level in levels:
            part, pins[level] = check_physical(level, os.path.join(views, f"{level}.lef"),
                                               os.path.join(views, f"{level}.gds"), options.tolerance_um,
                                               max(lane_chains, 1))
            parts.append(part)

    # Check the timing views and the links, several sessions at once
    tasks = []
    if "timing" in parts_wanted:
        tasks += [(check_timing, level, corner, views, options, os.path.join(views, f"{level}_func_{corner.lower()}.lib"),
                   options.lane_views, options.out) for level in levels for corner in corners]
    if "sdc" in parts_wanted:
        tasks += [(check_sdc, f"{level} mode {mode} SDC at {corner}", level, corner, mode, views, options, options.out)
                  for level in levels for corner in corners for mode in options.modes.split()]
    if "netlist" in parts_wanted:
        for corner in corners:
            try:
                tasks += [(*task, options, options.out) for task in link_tasks(views, options, corner, options.out)]
            except CheckError as error:
                part = Part(f"links at {corner}")
                part.fail(str(error))
                parts.append(part)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(options.jobs, 1)) as pool:
        futures = [pool.submit(guarded, *task) for task in tasks]
        parts.extend(future.result() for future in futures)

    # Report
    report = os.path.join(options.out, "report.txt")
    with open(report, "w") as handle:
        for part in parts:
            part.report(handle)
        failed = sum(1 for part in parts if part.failures)
        verdict = "FAIL" if failed or not parts else "PASS"
        handle.write(f"handoff_views: {verdict}, {len(parts) - failed} of {len(parts)} parts pass"
                     f"{', fault ' + options.fault if options.fault else ''}, {time.time() - start:.0f} s\n")
    with open(report) as handle:
        sys.stdout.write(handle.read())
    return 1 if verdict == "FAIL" else 0


# Exit 1 on a failed check, and 3 on a crash, so that a fault run must fail
# for its own reason
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(3)
