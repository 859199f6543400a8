#!/usr/bin/env python3
"""Print the integration notes' figures of a level from a build folder: outline, pins, grid, clock insertion and port timing."""

import argparse
import collections
import math
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_gds import Lef  # noqa: E402

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")
LOAD = 5.0  # fF, the SDC's port load
ORIENTATIONS = ("R0", "MX", "MY", "R180")


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    text = re.sub(r"\\\n", " ", path.read_text())
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[word] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(word, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[word] = arguments
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path.name}: unparsed token {word!r} near token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path.name}: unbalanced braces")
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def at_load(group, templates):
    """The table's values at the SDC's load, one for each value of its second index (a scalar stays as it is)."""
    values = numbers(group.attributes["values"])
    if len(values) == 1:
        return values
    indices = dict(templates.get(group.name, {}))
    indices.update({key: group.attributes[key] for key in ("index_1", "index_2") if key in group.attributes})
    loads = numbers(indices["index_1"])
    columns = len(numbers(indices["index_2"])) if "index_2" in indices else 1
    if len(values) != len(loads) * columns:
        raise ValueError(f"{group.kind} table has {len(values)} values for {len(loads)} x {columns}")
    # Below the first load the first two points are extended.
    result = []
    for column in range(columns):
        row = values[column::columns]
        segment = next((index for index in range(len(loads) - 1) if LOAD <= loads[index + 1]), None)
        if segment is None:
            raise ValueError(f"{LOAD} fF is beyond the table's loads")
        low, high = loads[segment], loads[segment + 1]
        result.append(row[segment] + (row[segment + 1] - row[segment]) * (LOAD - low) / (high - low))
    return result


def liberty_cell(path, design):
    library = read_liberty(path).groups[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path.name} is not in ps")
    cells = [group for group in library.groups if group.kind == "cell" and group.name == design]
    if not cells:
        raise ValueError(f"no cell {design} in {path.name}")
    templates = {group.name: group.attributes for group in library.groups if group.kind == "lu_table_template"}
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.name] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    return pins, templates


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def view_files(views, design, view):
    """One Liberty per sign-off mode where the folder has any, else the corner's single view."""
    per_mode = {mode: views / f"{design}_{mode}_{view}.lib" for mode in MODES}
    if any(path.exists() for path in per_mode.values()):
        return per_mode
    return {"": views / f"{design}_{view}.lib"}


def liberty_figures(path, design, corner):
    pins, templates = liberty_cell(path, design)
    figures = {}
    for clock in ("clk", "ring_clk"):
        if clock not in pins:
            continue
        latency = {}
        for timing in pins[clock].groups:
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.groups:
                    latency[(kind[:3], table.kind)] = numbers(table.attributes["values"])[0]
        if len(latency) != 4:
            raise ValueError(f"{clock} at {corner} has {len(latency)} of 4 clock tree path values in {path.name}")
        figures[f"insertion {corner} {clock}"] = (
            f"min rise {latency[('min', 'cell_rise')]:.1f} fall {latency[('min', 'cell_fall')]:.1f}, "
            f"max rise {latency[('max', 'cell_rise')]:.1f} fall {latency[('max', 'cell_fall')]:.1f} ps")

    timing_by_group = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, pin in pins.items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", "")
            key = (group_name(name), related)
            tables = {table.kind: table for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise_constraint", "fall_constraint"):
                    timing_by_group[key][kind].extend(numbers(tables[edge].attributes["values"]))
            elif kind == "rising_edge":
                for edge in ("cell_rise", "cell_fall"):
                    timing_by_group[key]["clock_to_output"].extend(at_load(tables[edge], templates))
    for (group, related), values in sorted(timing_by_group.items()):
        parts = []
        if values["setup_rising"]:
            parts.append(f"setup {max(values['setup_rising']):.1f}")
        if values["hold_rising"]:
            parts.append(f"hold {max(values['hold_rising']):.1f}")
        if values["clock_to_output"]:
            parts.append(f"clock to output {min(values['clock_to_output']):.1f} to {max(values['clock_to_output']):.1f}")
        figures[f"ports {corner} {group} ({related})"] = f"{', '.join(parts)} ps"
    return figures


# TRACKS
def read_tracks(path, tech_lef):
    directions = dict(re.findall(r"^LAYER (\w+)\s*\n\s*TYPE ROUTING ;\s*\n\s*DIRECTION (\w+) ;", tech_lef.read_text(), re.M))
    tracks = {}
    for line in path.read_text().splitlines():
        found = re.match(r"make_tracks (\w+) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)", line)
        if found and found.group(1) in directions:
            layer = found.group(1)
            x_offset, x_pitch, y_offset, y_pitch = (round(float(value) * 2000) for value in found.groups()[1:])
            if layer in tracks:
                continue
            if directions[layer] == "HORIZONTAL":
                tracks[layer] = ("y", y_offset, y_pitch)
            else:
                tracks[layer] = ("x", x_offset, x_pitch)
    return tracks


def track_fit(lef, tracks):
    """For each orientation, the origin residues (in nm, modulo the axis' pitch product) that put every signal pin centre on a track of its layer."""
    width, height = (round(value * 2000) for value in lef.size)
    centres = collections.defaultdict(list)
    for pin in lef.pins.values():
        if pin["use"] != "SIGNAL":
            continue
        layer, box = pin["shapes"][0]
        if layer not in tracks:
            raise ValueError(f"no tracks for {layer}")
        axis, offset, pitch = tracks[layer]
        centre = round((box[0] + box[2]) * 1000) if axis == "x" else round((box[1] + box[3]) * 1000)
        centres[axis].append((centre, offset, pitch))

    fits = {}
    for orientation in ORIENTATIONS:
        flipped = {"x": orientation in ("MY", "R180"), "y": orientation in ("MX", "R180")}
        result = {}
        for axis, pins in centres.items():
            extent = width if axis == "x" else height
            period = math.lcm(*{pitch for _, _, pitch in pins})
            good = []
            for origin in range(0, period, 2):
                if all((origin + (extent - centre if flipped[axis] else centre) - offset) % pitch == 0 for centre, offset, pitch in pins):
                    good.append(origin // 2)
            result[axis] = (good, period // 2)
        fits[orientation] = result
    return fits


# GRID
def grid_straps(gds, design, layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(design)
    straps = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            raise ValueError(f"{gds.name} has no layer {number}/{datatype} ({name})")
        region = db.Region(top.begin_shapes_rec(index)).merged()
        long = [box for box in (polygon.bbox() for polygon in region.each()) if max(box.width(), box.height()) * layout.dbu > 100]
        straps[name] = [(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu) for box in long]
    return straps


def pitch_text(positions):
    positions = sorted(positions)
    steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
    return ", ".join(f"{step:g}" for step in steps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path, help="build folder with the design's views and results")
    parser.add_argument("--design", default="kabru_me")
    parser.add_argument("--folder", help="the design's folder in the build folder, by default the design's name")
    parser.add_argument("--platform", type=pathlib.Path, default=pathlib.Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--signoff", type=pathlib.Path, help="the level's sign-off output, for its mean clock arrival and port slack")
    arguments = parser.parse_args()
    design = arguments.design
    folder = arguments.build / (arguments.folder or design)
    views = folder / "views"
    platform = arguments.platform

    try:
        lef = Lef(views / f"{design}.lef", design)
        width, height = lef.size
        print(f"{design} outline: {width:g} x {height:g} um ({width * height:,.0f} um2), LEF at {views / (design + '.lef')}")

        # PINS BY EDGE AND LAYER
        def edge(box):
            if box[0] <= 0.0005:
                return "west"
            if box[2] >= width - 0.0005:
                return "east"
            if box[1] <= 0.0005:
                return "south"
            if box[3] >= height - 0.0005:
                return "north"
            return "inside"

        table = collections.defaultdict(lambda: collections.defaultdict(list))
        for name, pin in lef.pins.items():
            if pin["use"] != "SIGNAL":
                continue
            layer, box = pin["shapes"][0]
            side = edge(box)
            along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            table[(side, layer)][group_name(name)].append(along)
        for (side, layer), groups in sorted(table.items()):
            count = sum(len(places) for places in groups.values())
            spans = ", ".join(f"{name} {len(places)} ({min(places):.3f} to {max(places):.3f})" for name, places in sorted(groups.items()))
            print(f"{design} pins {side} {layer}: {count}: {spans}")
        for name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            if name in lef.pins:
                layer, box = lef.pins[name]["shapes"][0]
                print(f"{design} pin {name}: {edge(box)} edge, {layer}, centre ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})")

        # SUPPLY PINS
        for name, pin in sorted(lef.pins.items()):
            if pin["use"] == "SIGNAL":
                continue
            layers = sorted({layer for layer, _ in pin["shapes"]})
            boxes = [box for _, box in pin["shapes"]]
            vertical = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
            across, along = ("x", "y") if vertical else ("y", "x")
            low, high = (0, 2) if vertical else (1, 3)
            widths = sorted({round(box[high] - box[low], 3) for box in boxes})
            starts = [box[low] for box in boxes]
            reach = (min(box[1 - low] for box in boxes), max(box[3 - low] for box in boxes))
            print(f"{design} supply {name} ({pin['use'].lower()}): {len(boxes)} {'vertical' if vertical else 'horizontal'} straps on "
                  f"{', '.join(layers)}, width {widths}, pitch {pitch_text(starts)} um, first {across} {min(starts):.3f}, "
                  f"{along} {reach[0]:.3f} to {reach[1]:.3f}")

        # OBSTRUCTION
        print(f"{design} obstruction layers: {', '.join(sorted(lef.obstructions))}")
        obstruction = re.search(r"^\s*OBS\s*\n\s*LAYER \w+ ;\s*\n\s*RECT\s+([\d.\s]+);", (views / f"{design}.lef").read_text(), re.M)
        if obstruction:
            print(f"{design} obstruction box: {obstruction.group(1).strip()}")

        # TRACK FIT
        tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl", platform / "lef" / "asap7_tech_1x_201209.lef")
        for orientation, axes in track_fit(lef, tracks).items():
            parts = []
            for axis in ("x", "y"):
                if axis not in axes:
                    parts.append(f"{axis} any")
                    continue
                good, period = axes[axis]
                parts.append(f"{axis} " + (f"origin mod {period} nm in {good}" if good else "none on track"))
            print(f"{design} tracks {orientation}: {'; '.join(parts)}")

        # GRID OVER THE MACRO
        gds = folder / "results" / "6_final.gds"
        if not gds.exists():
            raise OSError(f"no {gds}")
        straps = grid_straps(gds, design, {"M8": (80, 0), "M9": (90, 0)})
        for name, boxes in straps.items():
            if not boxes:
                print(f"{design} grid {name}: none")
                continue
            vertical = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
            starts = [box[0] if vertical else box[1] for box in boxes]
            widths = sorted({round((box[2] - box[0]) if vertical else (box[3] - box[1]), 3) for box in boxes})
            print(f"{design} grid {name}: {len(boxes)} {'vertical' if vertical else 'horizontal'} straps, width {widths}, "
                  f"spacing between starts {pitch_text(starts)} um, first at {min(starts):.3f}")

        # CLOCK INSERTION AND PORT TIMING
        # A figure that differs between the modes' views is printed for each mode.
        for corner, view in CORNERS:
            files = view_files(views, design, view)
            print(f"{design} views {corner}: {', '.join(path.name for path in files.values())}")
            figures = {mode: liberty_figures(path, design, corner) for mode, path in files.items()}
            for key in dict.fromkeys(key for lines in figures.values() for key in lines):
                texts = {mode: lines.get(key) for mode, lines in figures.items()}
                if len(set(texts.values())) == 1:
                    print(f"{design} {key}: {texts.popitem()[1]}")
                    continue
                for mode, line in texts.items():
                    print(f"{design} {key} {mode}: {line or 'no arc'}")

        # SIGN-OFF'S MEAN ARRIVAL AND PORT SLACK
        if arguments.signoff:
            for mode in sorted(path.name for path in (arguments.signoff / "timing").iterdir()):
                for corner, _ in CORNERS:
                    facts = arguments.signoff / "timing" / mode / corner / "sta.tsv"
                    worst = {}
                    means = []
                    for line in facts.read_text().splitlines():
                        fields = line.split("\t")
                        if fields[0] == "reference":
                            means.append(f"{fields[1]} {float(fields[3]) * 1000:.1f} ps")
                        elif fields[0] == "slack":
                            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
                            for pin in (start, end):
                                if "/" not in pin:
                                    key = (group_name(pin), check.replace("output ", ""))
                                    worst[key] = min(worst.get(key, math.inf), slack)
                    if not means or not worst:
                        raise ValueError(f"no mean arrival or port slack in {facts}")
                    print(f"{design} signoff {mode} {corner} mean arrival: {', '.join(means)}")
                    for (group, check), slack in sorted(worst.items()):
                        print(f"{design} signoff {mode} {corner} port {group} {check} {slack * 1000:.1f} ps")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"handoff_figures {design}: FAIL {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
