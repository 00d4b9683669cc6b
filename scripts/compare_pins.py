#!/usr/bin/env python3
"""Compares the pins of two revisions, pin by pin, at both levels.

Name, direction, use, layer and place must be equal in each level's routed
DEF and abstract LEF, and in the lane LEF that the top read, placed as the
top places each lane. Exits 1 on any difference, 2 on a file that it can't
read.
"""
import argparse
import os
import re
import sys

LANE = "trfe_lane"
TOP = "trfe"
RELEASE = ""

# Points of a macro of width w and height h in each DEF orientation, as
# placed with its lower left corner at the origin.
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}

# A pin's own shapes turned about its origin, in each DEF orientation
PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def nanometres(value):
    return round(float(value) * 1000)


def box(layer, points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# DEF

def def_statements(path, section):
    """The statements of one section of a DEF, from '-' to ';'."""
    text = read_text(path)
    if not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    match = re.search(rf"^{section} (\d+)\s*;(.*?)^END {section}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {section} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {section} says {match.group(1)} and holds {len(statements)}")
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA of two corners")
    return int(units.group(1)), statements, tuple(int(value) for value in die.groups())


def read_def_pins(path):
    """{name: (direction, use, shapes)} of a DEF's PINS, and its die."""
    scale, statements, die = def_statements(path, "PINS")
    to_nm = 1000 / scale
    pins = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: pin statement not understood: {statement[:80]}")
        name = tokens[1]
        direction, use = "", ""
        shapes, waiting = [], []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                raise Unreadable(f"{path}: pin {name}: {token} not understood")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif keyword in ("SPECIAL", "PORT"):
                pass
            elif keyword == "DIRECTION":
                direction = tokens[index]
                index += 1
            elif keyword == "USE":
                use = tokens[index]
                index += 1
            elif keyword.startswith("ANTENNA"):
                index += 1
                if index < len(tokens) and tokens[index] == "LAYER":
                    index += 2
            elif keyword in ("LAYER", "POLYGON"):
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 4
                if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                    raise Unreadable(f"{path}: pin {name}: {keyword} {layer} without its points")
                waiting.append((layer, points))
            elif keyword == "VIA":
                layer = "via " + tokens[index]
                index += 1
                if tokens[index] == "MASK":
                    index += 2
                waiting.append((layer, [(int(tokens[index + 1]), int(tokens[index + 2]))]))
                index += 4
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
                index += 5
                if orientation not in PIN_TURNS:
                    raise Unreadable(f"{path}: pin {name}: orientation {orientation}")
                turn = PIN_TURNS[orientation]
                for layer, points in waiting:
                    placed = [turn(px, py) for px, py in points]
                    placed = [(round((x + px) * to_nm), round((y + py) * to_nm)) for px, py in placed]
                    shapes.append(box(layer, placed))
                waiting = []
            else:
                raise Unreadable(f"{path}: pin {name}: + {keyword} not understood")
        if waiting or not shapes:
            raise Unreadable(f"{path}: pin {name} has shapes without a place, or none")
        if name in pins:
            raise Unreadable(f"{path}: pin {name} given twice")
        pins[name] = (direction, use, tuple(sorted(shapes)))
    die = tuple(round(value * to_nm) for value in die)
    return pins, die


def read_def_macros(path, master):
    """{instance: (x, y, orientation)} of one master in a DEF's COMPONENTS, in nanometres."""
    scale, statements, _ = def_statements(path, "COMPONENTS")
    to_nm = 1000 / scale
    placed = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 3 or tokens[2] != master:
            continue
        where = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if not where:
            raise Unreadable(f"{path}: {tokens[1]} is not placed")
        index = where[0]
        placed[tokens[1]] = (round(int(tokens[index + 2]) * to_nm), round(int(tokens[index + 3]) * to_nm),
                             tokens[index + 5])
    if not placed:
        raise Unreadable(f"{path}: no instance of {master}")
    return placed


# LEF

def lef_statements(text):
    """The statements of a LEF body: PORT and END alone, the rest up to their ';'."""
    statement = []
    for token in text.replace(";", " ; ").split():
        if not statement and token in ("PORT", "END"):
            yield [token]
        elif token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ValueError(f"LEF statement without its ';': {' '.join(statement[:8])}")


def read_lef_macro(path, macro):
    """{name: (direction, use, shapes)} of one macro's pins in a LEF, and its size."""
    text = re.sub(r"#.*", "", read_text(path))
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, closing = pin.groups()
        if closing != name:
            raise Unreadable(f"{path}: pin {name} closed as {closing}")
        direction, use, shapes = "", "", []
        layer = None
        for statement in lef_statements(pin_body):
            keyword = statement[0]
            if keyword == "DIRECTION":
                direction = statement[1]
            elif keyword == "USE":
                use = statement[1]
            elif keyword == "LAYER":
                layer = statement[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [value for value in statement[1:] if value != "MASK"]
                if keyword == "RECT" and len(values) == 5:
                    values = values[1:]
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise Unreadable(f"{path}: pin {name}: {' '.join(statement)} not understood")
                points = [(nanometres(values[index]), nanometres(values[index + 1])) for index in range(0, len(values), 2)]
                shapes.append(box(layer, points))
            elif keyword == "VIA":
                shapes.append(box("via " + statement[-1], [(nanometres(statement[1]), nanometres(statement[2]))]))
            elif keyword in ("PORT", "END"):
                layer = None
            elif keyword not in ("SHAPE", "CLASS") and not keyword.startswith("ANTENNA"):
                raise Unreadable(f"{path}: pin {name}: {keyword} not understood")
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shapes")
        if name in pins:
            raise Unreadable(f"{path}: pin {name} given twice")
        pins[name] = (direction, use, tuple(sorted(shapes)))
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    return pins, (nanometres(size.group(1)), nanometres(size.group(2)))


def top_folder(build):
    """The routed top's folder, which a later release keeps in a folder of its own."""
    return os.path.join(build, RELEASE, TOP)


def lane_lef_of_top(build):
    """The lane LEF that the routed top read, as its views listing names it."""
    listing = os.path.join(top_folder(build), "final_views.txt")
    found = [line.split()[1] for line in read_text(listing).splitlines()
             if len(line.split()) == 2 and line.split()[0] == "lef" and line.split()[1].endswith(f"/{LANE}.lef")]
    if len(found) != 1:
        raise Unreadable(f"{listing}: {len(found)} lane LEFs listed, one expected")
    return found[0]


def lanes_in_top(build):
    """Every lane pin as the top sees it: the lane LEF's shapes where the top's DEF places each lane."""
    lef = lane_lef_of_top(build)
    pins, (width, height) = read_lef_macro(lef, LANE)
    placed = read_def_macros(os.path.join(top_folder(build), "final.def"), LANE)
    seen = {}
    for instance, (x, y, orientation) in sorted(placed.items()):
        if orientation not in ORIENTATIONS:
            raise Unreadable(f"{instance}: orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for name, (direction, use, shapes) in pins.items():
            moved = []
            for layer, x0, y0, x1, y1 in shapes:
                corners = [turn(px, py, width, height) for px, py in ((x0, y0), (x1, y1))]
                moved.append(box(layer, [(x + px, y + py) for px, py in corners]))
            seen[f"{instance}/{name}"] = (direction, use, tuple(sorted(moved)))
    return seen, (width, height)


# comparison

def sources(build):
    """(level, source, files, reader) for each pin list of a revision."""
    top_def = os.path.join(top_folder(build), "final.def")
    top_lef = os.path.join(build, RELEASE, "handoff", TOP, f"{TOP}.lef")
    lane_def = os.path.join(build, LANE, "final.def")
    lane_lef = os.path.join(build, RELEASE, "handoff", LANE, f"{LANE}.lef")
    return [
        (TOP, "routed DEF", lambda: [top_def], lambda: read_def_pins(top_def)),
        (TOP, "abstract LEF", lambda: [top_lef], lambda: read_lef_macro(top_lef, TOP)),
        (LANE, "routed DEF", lambda: [lane_def], lambda: read_def_pins(lane_def)),
        (LANE, "abstract LEF", lambda: [lane_lef], lambda: read_lef_macro(lane_lef, LANE)),
        (LANE, "lanes in the top", lambda: [lane_lef_of_top(build), top_def], lambda: lanes_in_top(build)),
    ]


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0 / 1000:.3f} {y0 / 1000:.3f}) ({x1 / 1000:.3f} {y1 / 1000:.3f})"


def frame_text(frame):
    return " ".join(f"{value / 1000:.3f}" for value in frame)


def compare(base, final):
    """Rows of the summary and of the differences."""
    summary, differences, files = [], [], []
    for (level, source, base_files, read_base), (_, _, final_files, read_final) in zip(sources(base), sources(final)):
        old, old_frame = read_base()
        new, new_frame = read_final()
        files.append((level, source, ", ".join(base_files()), ", ".join(final_files())))
        if old_frame != new_frame:
            label = "lane size" if source == "lanes in the top" else "outline"
            differences.append((level, source, "", label, frame_text(old_frame), frame_text(new_frame)))
        equal = 0
        for name in sorted(set(old) | set(new)):
            if name not in new:
                differences.append((level, source, name, "name", "present", "missing"))
                continue
            if name not in old:
                differences.append((level, source, name, "name", "missing", "present"))
                continue
            found = False
            for field, index in (("direction", 0), ("use", 1)):
                if old[name][index] != new[name][index]:
                    differences.append((level, source, name, field, old[name][index], new[name][index]))
                    found = True
            if old[name][2] != new[name][2]:
                only_old = [shape for shape in old[name][2] if shape not in new[name][2]]
                only_new = [shape for shape in new[name][2] if shape not in old[name][2]]
                differences.append((level, source, name, "layer and shape",
                                    "; ".join(shape_text(shape) for shape in only_old[:2]) or "-",
                                    "; ".join(shape_text(shape) for shape in only_new[:2]) or "-"))
                found = True
            equal += not found
        summary.append((level, source, len(old), len(new), equal))
    return summary, differences, files


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_table(path, base, final, summary, differences, files):
    lines = ["Pin comparison", "==============", "",
             f"Pins of the base revision (``{base}``) against the final revision (``{final}``).", ""]
    lines += list_table(("Level", "Source", "Base pins", "Final pins", "Equal"),
                        [(f"``{level}``", source, str(old), str(new), str(equal)) for level, source, old, new, equal in summary])
    lines += ["", "Files", "-----", ""]
    lines += list_table(("Level", "Source", "Base", "Final"),
                        [(f"``{level}``", source, f"``{old}``", f"``{new}``") for level, source, old, new in files])
    lines += ["", "Differences", "-----------", ""]
    if differences:
        lines += list_table(("Level", "Source", "Pin", "Field", "Base", "Final"),
                            [(f"``{level}``", source, f"``{name}``" if name else "-", field, old or "-", new or "-")
                             for level, source, name, field, old, new in differences])
    else:
        lines.append("None: every pin is equal in name, direction, use, layer and place.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="build folder of the base revision")
    parser.add_argument("final", help="build folder of the final revision")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--release", default="", help="folder of a later release's top and hand-off in each build folder")
    args = parser.parse_args()
    global RELEASE
    RELEASE = args.release
    try:
        summary, differences, files = compare(args.base, args.final)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"compare pins: {error}")
        return 2
    write_table(args.table, args.base, args.final, summary, differences, files)
    for level, source, old, new, equal in summary:
        print(f"compare pins: {level} {source}: {old} against {new} pins, {equal} equal")
    for level, source, name, field, old, new in differences[:20]:
        print(f"compare pins: {level} {source} {name or '-'} {field}: {old} against {new}")
    if differences:
        print(f"compare pins: {len(differences)} differences, see {args.table}")
        return 1
    print(f"compare pins: no difference, see {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
