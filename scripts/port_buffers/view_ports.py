#!/usr/bin/env python3
"""Worst output drive and largest input pin capacitance of a partition's timing view."""
import re
import sys


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"]+", text) if value]


def pins(path):
    text = open(path).read()
    starts = [match for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text)]
    if not starts:
        raise SystemExit(f"{path}: no pins")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: view_ports.py VIEW.lib [CLOCK ...]")
    path, clocks = sys.argv[1], set(sys.argv[2:])
    worst_output = None
    largest_input = None
    largest_output = None
    for name, body in pins(path):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        capacitance = float(re.search(r"capacitance\s*:\s*([\d.]+)", body).group(1))
        if direction == "input" and name not in clocks:
            if largest_input is None or capacitance > largest_input[1]:
                largest_input = (name, capacitance)
        if direction != "output":
            continue
        if largest_output is None or capacitance > largest_output[1]:
            largest_output = (name, capacitance)
        # ps/fF between the two largest loads of each delay and transition table
        slopes = {}
        for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            for match in re.finditer(table + r'\([^)]*\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', body):
                loads, values = numbers(match.group(1)), numbers(match.group(2))
                slope = (values[-1] - values[-2]) / (loads[-1] - loads[-2])
                kind = "transition" if "transition" in table else "delay"
                slopes[kind] = max(slopes.get(kind, 0.0), slope)
        if not slopes:
            continue
        if worst_output is None or slopes["transition"] > worst_output[1]["transition"]:
            worst_output = (name, slopes, capacitance)
    if worst_output is None or largest_input is None:
        raise SystemExit(f"{path}: no timed output or no data input")
    name, slopes, capacitance = worst_output
    print(f"{path}: worst output {name} {slopes['delay']:.2f} ps/fF delay, "
          f"{slopes['transition']:.2f} ps/fF transition, pin capacitance {capacitance:.2f} fF; "
          f"largest output pin capacitance {largest_output[0]} {largest_output[1]:.2f} fF; "
          f"largest input {largest_input[0]} {largest_input[1]:.2f} fF")


if __name__ == "__main__":
    main()
