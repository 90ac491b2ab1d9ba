#!/usr/bin/env python3
"""Usage: crossing.py DEF SENSOR_LEF

Track use of the sensor crossing (design review R10): the signal nets whose routed wires pass
over the middle of the sensor on each layer, against the M6 tracks across the sensor's height
(TRACKS Y of M6 in the DEF). Reads the routed DEF; reports only (the specification's bound is 75%
of the M6 tracks). Fails on a DEF without the sensor, without M6 tracks or without routed nets.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef = open(sys.argv[2]).read()
    size = re.search(r"MACRO\s+tv_sensor\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    if not size:
        sys.exit("crossing: no tv_sensor SIZE in the LEF")
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nNETS " not in text:
        sys.exit("crossing: the DEF has no units or no NETS section")
    units = int(units.group(1))
    place = re.search(r"-\s+\S+\s+tv_sensor\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not place:
        sys.exit("crossing: no placed tv_sensor in the DEF")
    x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    w, h = float(size.group(1)) * units, float(size.group(2)) * units
    if orient not in ("N", "S", "FN", "FS"):
        w, h = h, w
    x1, y1, x2, y2 = x0, y0, x0 + w, y0 + h
    mid = (x1 + x2) / 2
    tracks = 0
    for m in re.finditer(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6\b", text):
        start, num, step = map(int, m.groups())
        tracks += sum(1 for k in range(num) if y1 <= start + k * step <= y2)
    if tracks == 0:
        sys.exit("crossing: no M6 tracks across the sensor")
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    per_layer = {}
    routed = 0
    for net in nets.split(";")[:-1]:
        name = net.split()[1] if len(net.split()) > 1 else ""
        if "ROUTED" not in net:
            continue
        routed += 1
        layers = set()
        for seg in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", net):
            layer = seg.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", seg.group(2))
            px = py = None
            for sx, sy in points:
                x = px if sx == "*" else int(sx)
                y = py if sy == "*" else int(sy)
                if px is not None and y == py and min(x, px) <= mid <= max(x, px) and y1 < y < y2:
                    layers.add(layer)
                px, py = x, y
        for layer in layers:
            per_layer.setdefault(layer, []).append(name)
    if routed == 0:
        sys.exit("crossing: no routed net in the DEF")
    for layer in sorted(per_layer):
        print(f"{layer}: {len(per_layer[layer])} nets over the sensor's middle")
    m6 = len(per_layer.get("M6", []))
    print(f"sensor crossing: {m6} nets on M6 over the sensor, {tracks} M6 tracks, "
          f"{100.0 * m6 / tracks:.1f}% full")


if __name__ == "__main__":
    main()
