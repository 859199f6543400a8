#!/usr/bin/env python3
"""Check a hand-off folder: every file of each level, its GDS against its LEF, and its netlist, SPEF and SDC."""

import argparse
import pathlib
import re
import sys
import tomllib

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")
# The engine's views differ by mode at rst_n (the reset synchronisers' scan bypass).
LIBERTY_BY_MODE = {"kabru_me"}
TOLERANCE = 0.0005  # um, two GDS database units


class Lef:
    def __init__(self, path, design):
        self.size = None
        self.foreign = None
        self.pins = {}
        self.obstructions = set()
        self.read(path, design)

    def read(self, path, design):
        macro = None
        pin = None
        layer = None
        block = None
        for number, raw in enumerate(path.read_text().splitlines(), 1):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            where = f"{path.name}:{number}"

            if macro is None:
                if keyword == "MACRO":
                    macro = words[1]
                continue
            if macro != design:
                if keyword == "END" and words[1:] == [macro]:
                    macro = None
                continue

            if keyword == "END":
                if block == "port":
                    block = "pin"
                elif block == "pin" and words[1:] == [pin]:
                    block, pin = None, None
                elif block == "obs":
                    block = None
                elif block is None and words[1:] == [design]:
                    return
                else:
                    raise ValueError(f"{where}: unexpected END")
            elif block is None and keyword == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif block is None and keyword == "ORIGIN":
                if (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise ValueError(f"{where}: origin {words[1]} {words[2]}, not 0 0")
            elif block is None and keyword == "FOREIGN":
                self.foreign = (words[1], float(words[2]), float(words[3]))
            elif block is None and keyword in ("CLASS", "SYMMETRY", "SITE"):
                pass
            elif block is None and keyword == "PIN":
                pin = words[1]
                block = "pin"
                self.pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif block is None and keyword == "OBS":
                block = "obs"
            elif block == "pin" and keyword == "DIRECTION":
                self.pins[pin]["direction"] = words[1]
            elif block == "pin" and keyword == "USE":
                self.pins[pin]["use"] = words[1]
            elif block == "pin" and keyword == "SHAPE":
                pass
            elif block == "pin" and keyword == "PORT":
                block = "port"
            elif block in ("port", "obs") and keyword == "LAYER":
                layer = words[1]
                if block == "obs":
                    self.obstructions.add(layer)
            elif block in ("port", "obs") and keyword == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if block == "port":
                    self.pins[pin]["shapes"].append((layer, box))
            else:
                raise ValueError(f"{where}: unparsed statement {keyword}")
        raise ValueError(f"{path.name}: no complete MACRO {design}")


def layer_map(tech):
    text = tech.read_text()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise ValueError(f"no layer map in {tech}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def netlist_ports(path, design):
    ports = {}
    declared = None
    with path.open() as stream:
        header = ""
        for line in stream:
            if declared is None:
                if header or line.startswith(f"module {design} ") or line.startswith(f"module {design}("):
                    header += line
                    if ");" in line:
                        declared = {word.strip() for word in header.split("(", 1)[1].split(")", 1)[0].split(",")}
                continue
            if not line.strip():
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if not match:
                break
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction.upper()
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if declared is None:
        raise ValueError(f"no module {design} in {path.name}")
    if {re.sub(r"\[\d+\]$", "", name) for name in ports} != declared:
        raise ValueError(f"the port list of {design} in {path.name} differs from its declarations")
    return ports


def modes(design):
    config = ROOT / "signoff" / f"{design}.toml"
    with config.open("rb") as stream:
        entries = tomllib.load(stream).get("mode", [])
    if not entries:
        raise ValueError(f"no [[mode]] in {config}")
    return {entry["name"]: entry.get("vars", {}) for entry in entries}


def inside(point, box):
    x, y = point
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def check(design, folder, layers, report):
    paths = {
        "gds": folder / f"{design}.gds",
        "lef": folder / f"{design}.lef",
        "netlist": folder / f"{design}.v",
        "spef": folder / f"{design}.spef",
    }
    try:
        mode_vars = modes(design)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report(False, f"{design} modes: {error}")
        mode_vars = {}
    for mode in mode_vars:
        paths[f"sdc {mode}"] = folder / f"{design}_{mode}.sdc"

    # A design whose pack holds a Liberty for one of its modes must hold one
    # for every mode and corner, and none by corner alone, which integration
    # could take for any mode.
    by_mode = {f"liberty {mode} {corner}": folder / f"{design}_{mode}_{corner}.lib" for mode in mode_vars for corner in CORNERS}
    by_corner = {f"liberty {corner}": folder / f"{design}_{corner}.lib" for corner in CORNERS}
    liberty_by_mode = design in LIBERTY_BY_MODE or any(path.exists() for path in by_mode.values())
    paths.update(by_mode if liberty_by_mode else by_corner)

    # FILES
    missing = {key for key, path in paths.items() if not path.is_file() or path.stat().st_size == 0}
    report(not missing, f"{design} files: {len(paths)} present" if not missing
           else f"{design} files missing or empty: {', '.join(str(paths[key]) for key in sorted(missing))}")
    if liberty_by_mode:
        stale = sorted(path.name for path in by_corner.values() if path.exists() or path.is_symlink())
        report(not stale, f"{design} Liberty: by mode ({', '.join(mode_vars)}) and corner, none by corner alone" if not stale
               else f"{design} Liberty: files by corner alone beside those by mode: {', '.join(stale)}")
    if "lef" in missing:
        return

    try:
        lef = Lef(paths["lef"], design)
    except (OSError, ValueError, IndexError) as error:
        report(False, f"{design} LEF: {error}")
        return
    if lef.size is None or lef.foreign is None or lef.foreign[1:] != (0.0, 0.0) or not lef.pins:
        report(False, f"{design} LEF: SIZE, FOREIGN at 0 0 or pins missing")
        return
    width, height = lef.size
    signals = {name: pin for name, pin in lef.pins.items() if pin["use"] == "SIGNAL"}

    # PINS ON THE OUTLINE
    def on_outline(box):
        return box[0] <= TOLERANCE or box[1] <= TOLERANCE or box[2] >= width - TOLERANCE or box[3] >= height - TOLERANCE

    inner = sorted(name for name, pin in signals.items() if not any(on_outline(box) for _, box in pin["shapes"]))
    report(not inner, f"{design} LEF: {len(signals)} signal pins on the outline" if not inner else f"{design} LEF: pins off the outline: {inner[:10]}")

    # NETLIST
    if "netlist" not in missing:
        try:
            ports = netlist_ports(paths["netlist"], design)
            lef_ports = {name: pin["direction"] for name, pin in signals.items()}
            differ = sorted(set(ports.items()) ^ set(lef_ports.items()))
            report(not differ, f"{design} netlist: {len(ports)} ports as in the LEF" if not differ else f"{design} netlist and LEF differ in {len(differ)} ports: {differ[:10]}")
        except (OSError, ValueError) as error:
            report(False, f"{design} netlist: {error}")

    # SPEF
    if "spef" not in missing:
        with paths["spef"].open() as stream:
            head = "".join(stream.readline() for _ in range(20))
        found = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
        report(bool(found) and found.group(1) == design, f"{design} SPEF: *DESIGN {found.group(1) if found else 'missing'}")

    # SDC BY MODE
    for mode, variables in mode_vars.items():
        if f"sdc {mode}" in missing:
            continue
        path = paths[f"sdc {mode}"]
        text = path.read_text()
        problems = []
        if not text.startswith("set_units -time ps -capacitance fF\n"):
            problems.append("no set_units line first")
        if not re.search(r"^create_clock -name clk ", text, re.M):
            problems.append("no clock clk")
        if "SIGNOFF_SCAN" in variables:
            value = variables["SIGNOFF_SCAN"]
            if not re.search(rf"^set_case_analysis {value} \[get_ports \{{scan_en\}}\]", text, re.M):
                problems.append(f"scan_en not held at {value}")
        report(not problems, f"{design} SDC {mode}: " + ("clocks and case analysis as the mode sets them" if not problems else ", ".join(problems)))

    # GDS
    if "gds" in missing:
        return
    layout = db.Layout()
    try:
        layout.read(str(paths["gds"]))
    except RuntimeError as error:
        report(False, f"{design} GDS: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [design], f"{design} GDS: top cell {', '.join(tops) or 'none'}")
    if design not in tops:
        return
    top = layout.cell(design)

    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    expected = (0.0, 0.0, width, height)
    same = all(abs(a - b) <= TOLERANCE for a, b in zip(outline, expected))
    report(same, f"{design} GDS: bounding box {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um at "
                 f"({outline[0]:.3f}, {outline[1]:.3f}), LEF SIZE {width:g} BY {height:g}")

    def layer_index(name):
        if name not in layers:
            return None
        return layout.find_layer(*layers[name])

    pin_layers = {layer for pin in lef.pins.values() for layer, _ in pin["shapes"]}
    needed = sorted(name for name in pin_layers | lef.obstructions if name in layers)
    absent = []
    for name in needed:
        index = layer_index(name)
        if index is None or top.bbox(index).empty():
            absent.append(name)
    for name in sorted(pin_layers):
        index = layer_index(f"{name}.PIN")
        if index is None or top.bbox(index).empty():
            absent.append(f"{name}.PIN")
    report(not absent, f"{design} GDS: layers {', '.join(needed)} and their pin shapes present" if not absent else f"{design} GDS: layers missing: {', '.join(absent)}")

    # PIN LABELS
    labels = {}
    for name in pin_layers:
        for suffix in ("LABEL", "PIN"):
            index = layer_index(f"{name}.{suffix}")
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                labels.setdefault((text.string, name), []).append((text.trans.disp.x, text.trans.disp.y))
    astray = []
    for pin_name, pin in lef.pins.items():
        places = [(layer, point) for layer, box in pin["shapes"] for point in labels.get((pin_name, layer), []) if inside(point, box)]
        if not places:
            astray.append(pin_name)
    report(not astray, f"{design} GDS: labels of all {len(lef.pins)} pins inside their LEF shapes" if not astray
           else f"{design} GDS: {len(astray)} of {len(lef.pins)} pins have no label inside their LEF shape: {sorted(astray)[:10]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", type=pathlib.Path, required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("designs", nargs="+")
    arguments = parser.parse_args()

    counts = {True: 0, False: 0}

    def report(passed, message):
        counts[passed] += 1
        print(f"handoff_gds: {'pass' if passed else 'FAIL'} {message}")

    try:
        layers = layer_map(arguments.tech)
    except (OSError, ValueError) as error:
        report(False, str(error))
        layers = None
    if layers is not None:
        for design in arguments.designs:
            check(design, arguments.handoff / design, layers, report)

    print(f"handoff_gds: {counts[True]} passed, {counts[False]} failed")
    return 1 if counts[False] else 0


if __name__ == "__main__":
    sys.exit(main())
