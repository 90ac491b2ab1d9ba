#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RULE = "M4.W.3"
LAYER = "M4"
TOP = "mlsd_top"
PARTITIONS = ("mlsd_engine_partition", "mlsd_distributor")
SRAM_LEFS = ("fakeram7_64x28.lef", "fakeram_256x64.lef")
TOLERANCE_NM = 5


class Unreadable(Exception):
    pass


def arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(
        description=f"Judges the top's sign-off {RULE} markers, which fall on the M4 supply pins of the SRAMs "
                    "inside the partitions, where the top's run draws no SRAM pins.")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--markers", help="top's drc markers (default BUILD/signoff/mlsd_top/drc/violations.txt)")
    parser.add_argument("--report", help="top's sign-off report (default BUILD/signoff/mlsd_top/report.json)")
    parser.add_argument("--lef", action="append",
                        help="SRAM LEF, repeatable (default the kit's fakeram7_64x28 and fakeram_256x64)")
    parser.add_argument("--tolerance-nm", type=float, default=TOLERANCE_NM)
    options = parser.parse_args()
    options.markers = options.markers or os.path.join(options.build, "signoff", TOP, "drc", "violations.txt")
    options.report = options.report or os.path.join(options.build, "signoff", TOP, "report.json")
    options.lef = options.lef or [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in SRAM_LEFS]
    return options


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")


# MARKERS
def read_markers(path):
    markers = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        try:
            rule, box = fields[0], [round(float(value) * 1000) for value in fields[1:]]
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number} is not 'RULE X1 Y1 X2 Y2': {line!r}")
        if len(box) != 4:
            raise Unreadable(f"{path}:{number} is not 'RULE X1 Y1 X2 Y2': {line!r}")
        markers.setdefault(rule, []).append((number, box))
    return markers


# SRAM SUPPLY PINS
# Only the geometry of the supply pins is read; any statement there that is not a layer or a
# rectangle fails, so that no pin shape is silently left out.
def read_supply_pins(path):
    macros = {}
    macro = pin = None
    in_properties = in_port = False
    layer = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO" and len(words) >= 2:
            macro = {"size": None, "origin": (0, 0), "supply": {}, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Unreadable(f"{where}: unread SIZE {line.strip()!r}")
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "ORIGIN" and pin is None:
            macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            macro["pins"][pin] = []
            in_port = False
        elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            macro["supply"][pin] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port, layer = True, None
        elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
            pin = None
            in_port = False
        elif in_port and words[0] == "END":
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            try:
                rectangle = [round(float(value) * 1000) for value in values]
            except ValueError:
                raise Unreadable(f"{where}: unread RECT {line.strip()!r}")
            if len(rectangle) != 4:
                raise Unreadable(f"{where}: unread RECT {line.strip()!r}")
            macro["pins"][pin].append((layer, rectangle, where))
        elif in_port and words[0] != "CLASS":
            macro["pins"][pin].append((layer, None, f"{where}: unread pin geometry {line.strip()!r}"))

    sizes = {}
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"{path}: {name} has no SIZE")
        shapes = []
        for pin in macro["supply"]:
            for layer, rectangle, where in macro["pins"][pin]:
                if rectangle is None:
                    raise Unreadable(where)
                if layer == LAYER:
                    x, y = macro["origin"]
                    shapes.append((pin, [rectangle[0] + x, rectangle[1] + y, rectangle[2] + x, rectangle[3] + y]))
        if not shapes:
            raise Unreadable(f"{path}: {name} has no {LAYER} supply pin")
        sizes[name] = (macro["size"], shapes)
    if not sizes:
        raise Unreadable(f"{path}: no MACRO")
    return sizes


# PLACEMENTS
# Only the placements of the wanted masters are kept, but every component statement must read.
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_placements(path, masters):
    units = die = None
    found = []
    statement = ""
    in_components = False
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not in_components:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if len(points) != 2:
                    raise Unreadable(f"{path}:{number}: DIEAREA is not a rectangle")
                die = [int(value) for point in points for value in point]
            elif text.startswith("COMPONENTS "):
                in_components = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        statement += " " + text
        if not text.endswith(";"):
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            raise Unreadable(f"{path}:{number}: unread component {statement.strip()!r}")
        statement = ""
        name, master, rest = match.groups()
        if master not in masters:
            continue
        place = PLACED.search(rest)
        if not place:
            raise Unreadable(f"{path}:{number}: {name} ({master}) is not placed")
        found.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    else:
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or no DIEAREA ahead of COMPONENTS")

    # to nm
    scale = 1000 / units
    die = [value * scale for value in die]
    return die, [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in found]


# TRANSFORMS
# DEF places the lower left of the oriented outline at the given point.
def transform(point, size, place, orient):
    x, y = point
    width, height = size
    left, bottom = place
    if orient == "N":
        return left + x, bottom + y
    if orient == "S":
        return left + width - x, bottom + height - y
    if orient == "FN":
        return left + width - x, bottom + y
    if orient == "FS":
        return left + x, bottom + height - y
    raise Unreadable(f"orientation {orient} is not handled")


def transform_box(box, size, place, orient):
    x1, y1 = transform(box[:2], size, place, orient)
    x2, y2 = transform(box[2:], size, place, orient)
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def inside(inner, outer, tolerance):
    return (outer[0] - tolerance <= inner[0] and outer[1] - tolerance <= inner[1]
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


# TOP PINS
# Each SRAM supply shape, taken through the SRAM's place in its partition and the partition's
# place in the top.
def top_sram_pins(build, srams):
    sram_places = {}
    for partition in PARTITIONS:
        path = os.path.join(build, partition, "final.def")
        die, placed = read_placements(path, srams)
        if not placed:
            raise Unreadable(f"{path}: no SRAM of {', '.join(sorted(srams))} is placed")
        sram_places[partition] = (die, placed)

    top_def = os.path.join(build, TOP, "final.def")
    _, partitions = read_placements(top_def, set(PARTITIONS))
    for partition in PARTITIONS:
        if not any(master == partition for _, master, *_ in partitions):
            raise Unreadable(f"{top_def}: no instance of {partition}")

    pins = []
    for instance, partition, left, bottom, orient in partitions:
        die, placed = sram_places[partition]
        partition_size = (die[2] - die[0], die[3] - die[1])
        for sram, master, sram_left, sram_bottom, sram_orient in placed:
            size, shapes = srams[master]
            outline = [0, 0, *size]
            outline = transform_box(outline, size, (sram_left - die[0], sram_bottom - die[1]), sram_orient)
            outline = transform_box(outline, partition_size, (left, bottom), orient)
            boxes = []
            for pin, box in shapes:
                box = transform_box(box, size, (sram_left - die[0], sram_bottom - die[1]), sram_orient)
                boxes.append((pin, transform_box(box, partition_size, (left, bottom), orient)))
            pins.append((f"{instance}/{sram}", master, outline, boxes))
    return pins, len(partitions)


# REPORTS
def rule_count(item):
    count = re.match(r"(\d+) of ", item["text"])
    if not count:
        raise Unreadable(f"the top's item {item['name']} gives no marker count: {item['text']!r}")
    return int(count.group(1))


def check_top_report(path, markers, failures):
    report = read_json(path)
    drc = report.get("checks", {}).get("drc")
    if report.get("top") != TOP or drc is None:
        raise Unreadable(f"{path} holds no drc check of {TOP}")
    # open: the check ran and failed only on items that signoff/pending lists
    if drc.get("status") not in ("pass", "fail", "open"):
        failures.append(f"the top's drc did not run ({drc.get('status')}) in {path}")
        return report
    judged = None
    for item in drc.get("items", []):
        if item["name"] == f"rule/{RULE}" and item["status"] == "fail":
            judged = rule_count(item)
        elif item["status"] != "pass":
            failures.append(f"the top's drc item {item['name']} is {item['status']}: {item['text']}")
    found = len(markers.get(RULE, []))
    if (judged or 0) != found:
        failures.append(f"the top's report counts {judged or 0} {RULE} markers and the markers file holds {found}")
    return report


def check_partition_report(build, partition, top_report, failures):
    path = os.path.join(build, "signoff", partition, "report.json")
    report = read_json(path)
    drc = report.get("checks", {}).get("drc", {})
    if report.get("top") != partition:
        raise Unreadable(f"{path} is not a report of {partition}")
    if drc.get("status") != "pass":
        failures.append(f"{partition}'s own drc is {drc.get('status', 'missing')} in {path}")

    # The pass counts only for the layout that the top merged.
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".gds")]
    if not layouts:
        failures.append(f"{path} lists no GDS among its inputs")
    for name in layouts:
        if top_report.get("inputs", {}).get(name) != report["inputs"][name]:
            failures.append(f"{name} differs between {path} and the top's report")
    return path


# JUDGEMENT
def main():
    options = arguments()
    tolerance = options.tolerance_nm
    failures = []
    try:
        markers = read_markers(options.markers)
        top_report = check_top_report(options.report, markers, failures)
        passing = [check_partition_report(options.build, partition, top_report, failures) for partition in PARTITIONS]
        srams = {}
        for path in options.lef:
            srams.update(read_supply_pins(path))
        pins, partitions = top_sram_pins(options.build, srams)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("DRC SRAM MARKERS FAIL: an input could not be read")
        return 1

    on_pins = {}
    for number, box in markers.get(RULE, []):
        sram = next((name for name, master, outline, boxes in pins if inside(box, outline, tolerance)
                     and any(inside(box, pin, tolerance) for _, pin in boxes)), None)
        if sram is None:
            x1, y1, x2, y2 = (value / 1000 for value in box)
            failures.append(f"{RULE} marker ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) on line {number} "
                            f"of {options.markers} lies on no {LAYER} supply pin of an SRAM inside a partition")
        else:
            master = next(master for name, master, *_ in pins if name == sram)
            on_pins[master] = on_pins.get(master, 0) + 1

    total = len(markers.get(RULE, []))
    shares = ", ".join(f"{count} on {master}" for master, count in sorted(on_pins.items()))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(pins)} SRAMs in {partitions} partitions; {sum(on_pins.values())} of {total} {RULE} markers "
          f"on their {LAYER} supply pins ({shares or 'none'}), within {tolerance:g} nm")
    if failures:
        print(f"DRC SRAM MARKERS FAIL: {len(failures)} failures")
        return 1
    print(f"DRC SRAM MARKERS PASS: {total} of {total} {RULE} markers lie on the {LAYER} supply pins of SRAMs "
          f"inside the partitions; the partitions' own runs pass drc ({', '.join(passing)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
