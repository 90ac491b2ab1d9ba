#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "power_ratio"))
import power_ratio  # noqa: E402

ROOT = power_ratio.ROOT
CheckError = power_ratio.CheckError
PARTITIONS = {"u_distributor": "mlsd_distributor", "u_engine_partition_0": "mlsd_engine_partition",
              "u_engine_partition_1": "mlsd_engine_partition", "u_engine_partition_2": "mlsd_engine_partition",
              "u_engine_partition_3": "mlsd_engine_partition"}
MACROS = ("fakeram", "fakeregfile", "tv_sensor")
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
ENGINE_UNITS = [
    ("branch metric units", ("u_forward_branch", "u_warmup_branch", "u_backward_branch")),
    ("forward recursion", ("u_forward",)),
    ("warm-up recursion", ("u_warmup",)),
    ("backward recursion", ("u_backward",)),
    ("max-log unit", ("u_max_log",)),
    ("control", ("u_control",)),
    ("SRAMs", ("g_ram[0].u_ram/u_ram", "g_ram[1].u_ram/u_ram")),
]


def arguments():
    parser = argparse.ArgumentParser(
        description="Full-load power of every level by group, from the load window of the power "
                    "ratio's workload run on the final netlists.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the top's final netlist, then that of each block inside it")
    parser.add_argument("--spef", action="append", required=True,
                        help="typical-corner SPEF of each netlist, in the same order")
    parser.add_argument("--ratio-work", default=os.path.join(ROOT, "build", "power_ratio", "mlsd_top"),
                        help="the power ratio's build folder of the top, which holds load.vcd")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power_breakdown"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"),
                        help="sign-off runs, for the figures that make up the top's power_mw")
    return parser.parse_args()


# NETLISTS
# Each module's cells and nets, enough to follow the clock from its port to the registers.

def read_netlist(path):
    with open(path) as text:
        source = text.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)endmodule", source, re.M | re.S):
        name, body = match.group(1), match.group(2)
        cells = {}
        loads = collections.defaultdict(list)
        for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, instance, pins = cell.group(1), cell.group(2).lstrip("\\"), cell.group(3)
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                net = pin.group(2).strip().lstrip("\\")
                connections[pin.group(1)] = net
                loads[net].append((instance, pin.group(1)))
            cells[instance] = (master, connections)
        modules[name] = {"cells": cells, "loads": loads}
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def clock_network(module, ports):
    """Tree cells, clock gates and, for each register and macro on the clock, its nearest gate.
    The tree cells map to the nearest gate ahead of them, the gates to the gate ahead of them."""
    tree = {}
    gates = {}
    sinks = {}
    other = set()
    pending = [(port, None) for port in ports]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module["loads"].get(net, []):
            master, connections = module["cells"][instance]
            if pin in ("Y", "GCLK"):
                continue
            if master.startswith(("BUF", "INV", "CKINV", "HB")):
                tree[instance] = gate
                output = connections.get("Y")
                if output:
                    pending.append((output, gate))
            elif master.startswith("ICG") and pin == "CLK":
                gates[instance] = gate
                pending.append((connections["GCLK"], instance))
            elif master.startswith(REGISTERS) and pin == "CLK":
                sinks[instance] = gate
            elif master.startswith(MACROS) or master.startswith("mlsd_"):
                sinks[instance] = gate
            else:
                other.add(f"{instance}/{pin} ({master})")
    return tree, gates, sinks, other


# POWER TABLES

def read_table(path, columns):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise CheckError(f"{path} starts with {header}, not {columns}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"unread line in {path}: {line.strip()}")
            rows[fields[0].replace("\\", "")] = fields[1:]
    return rows


def split_name(name):
    head, _, rest = name.partition("/")
    if head in PARTITIONS and rest:
        return head, rest
    return "u_top", name


def vt_class(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


def milliwatts(value):
    return f"{value * 1e3:8.3f}"


def main():
    options = arguments()
    os.makedirs(options.work, exist_ok=True)
    netlists = [os.path.abspath(path) for path in options.netlist]
    spefs = [os.path.abspath(path) for path in options.spef]
    for path in netlists + spefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing or empty {path}")
    vcd = os.path.join(options.ratio_work, "load.vcd")
    if not os.path.isfile(vcd):
        raise CheckError(f"missing {vcd}: the power ratio's run makes it")
    setup = power_ratio.design_setup("mlsd_top")

    # POWER OF EVERY INSTANCE
    table = os.path.join(options.work, "instances.tsv")
    for path in (table, table + ".gates", table + ".clock_pins"):
        if os.path.exists(path):
            os.remove(path)
    totals = power_ratio.window_power(options.work, "load", setup, "mlsd_top", netlists, spefs, vcd,
                                      {"POWER_INSTANCES": table})
    power = read_table(table, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    gate_duty = read_table(table + ".gates", ["instance", "cell", "enable_transitions_per_s", "enable_duty"])
    clock_pins = read_table(table + ".clock_pins", ["instance", "cell", "clock_pin_internal_w", "leakage_w"])
    if not power or not clock_pins:
        raise CheckError(f"empty instance tables in {options.work}")

    # CLOCK NETWORKS
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    networks = {}
    for level in ("mlsd_top", "mlsd_engine_partition", "mlsd_distributor"):
        if level not in modules:
            raise CheckError(f"no module {level} in the netlists")
        ports = ["clk", "apb_clk"] if level == "mlsd_top" else ["clk"]
        networks[level] = clock_network(modules[level], ports)
        tree, gates, sinks, other = networks[level]
        if other:
            raise CheckError(f"{level}: clock reaches cells that are neither tree, gate nor register: "
                             f"{sorted(other)[:5]}")
        if not sinks:
            raise CheckError(f"{level}: no register on the clock")

    # GROUPS
    group_names = ["clock tree buffers", "clock gates", "register clock pins", "registers, rest",
                   "combinational", "macros (Liberty)"]
    groups = {copy: {name: [0.0, 0.0, 0.0] for name in group_names} for copy in ["u_top", *PARTITIONS]}
    vt = {copy: collections.defaultdict(float) for copy in groups}
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    tree_cells = {copy: collections.defaultdict(lambda: [0, 0.0]) for copy in groups}
    standard_total = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        internal, switching, leakage = float(internal), float(switching), float(leakage)
        copy, local = split_name(name)
        level = "mlsd_top" if copy == "u_top" else PARTITIONS[copy]
        tree, gates, sinks, _ = networks[level]
        if cell.startswith(MACROS):
            group = "macros (Liberty)"
        elif local in gates:
            group = "clock gates"
        elif local in tree:
            group = "clock tree buffers"
            tree_cells[copy][cell][0] += 1
            tree_cells[copy][cell][1] += internal + switching + leakage
        elif cell.startswith(REGISTERS):
            group = "registers, rest"
        else:
            group = "combinational"
        if not cell.startswith(MACROS):
            standard_total += internal + switching + leakage
        entry = groups[copy][group]
        if group == "registers, rest":
            if name not in clock_pins:
                raise CheckError(f"register {name} has no clock-pin figure")
            pin = float(clock_pins[name][1])
            groups[copy]["register clock pins"][0] += pin
            entry[0] += internal - pin
            entry[1] += switching
            entry[2] += leakage
            register_pin = pin
        else:
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            register_pin = 0.0
        kind = vt_class(cell)
        if kind:
            vt[copy][kind] += leakage
        if copy == "u_engine_partition_0":
            engine = re.match(r"g_engine\[(\d)\]\.u_engine/(.*)$", local)
            unit = "partition: clock tree, gates, edge registers, ports and spares"
            if engine:
                unit = "engine: pipeline and SRAM wiring"
                for label, prefixes in ENGINE_UNITS:
                    if any(engine.group(2).startswith(prefix + "/") or engine.group(2) == prefix
                           for prefix in prefixes):
                        unit = label
                        break
            units[unit]["clock pins"] += register_pin
            units[unit]["registers"] += (internal + switching + leakage - register_pin) \
                if cell.startswith(REGISTERS) else 0.0
            units[unit]["other"] += 0.0 if cell.startswith(REGISTERS) else internal + switching + leakage
            units[unit]["cells"] += 1

    # REPORT
    report = []
    measured = float(totals["standard_cell_mw"])
    report.append(f"full-load window of the workload run, typical corner: standard cells {measured:.3f} mW "
                  f"(power ratio's figure), of which {standard_total * 1e3:.3f} mW in the instance table")
    if abs(standard_total * 1e3 - measured) > 0.01 * measured:
        raise CheckError(f"the instance table sums to {standard_total * 1e3:.3f} mW, the window to {measured:.3f}")

    report.append("")
    report.append("LEVELS (mW at full load; an engine partition is the mean of its four copies)")
    report.append(f"{'level':24s} {'group':22s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total':>8s}")
    views = [("top's own", ["u_top"]), ("distributor", ["u_distributor"]),
             ("engine partition", [f"u_engine_partition_{index}" for index in range(4)])]
    for label, copies in views:
        sums = [0.0, 0.0, 0.0]
        for group in group_names:
            values = [sum(groups[copy][group][index] for copy in copies) / len(copies) for index in range(3)]
            sums = [total + value for total, value in zip(sums, values)]
            report.append(f"{label:24s} {group:22s} {milliwatts(values[0])} {milliwatts(values[1])} "
                          f"{milliwatts(values[2])} {milliwatts(sum(values))}")
        report.append(f"{label:24s} {'total':22s} {milliwatts(sums[0])} {milliwatts(sums[1])} "
                      f"{milliwatts(sums[2])} {milliwatts(sum(sums))}")

    report.append("")
    report.append("LEAKAGE BY THRESHOLD VOLTAGE (mW, standard cells)")
    for label, copies in views:
        parts = "  ".join(f"{kind} {sum(vt[copy][kind] for copy in copies) / len(copies) * 1e3:.4f}"
                          for kind in ("RVT", "LVT", "SLVT"))
        report.append(f"{label:24s} {parts}")

    report.append("")
    report.append("CLOCK TREE CELLS (per copy: count, mW)")
    for label, copies in views:
        cells = collections.defaultdict(lambda: [0, 0.0])
        for copy in copies:
            for cell, (count, value) in tree_cells[copy].items():
                cells[cell][0] += count / len(copies)
                cells[cell][1] += value / len(copies)
        parts = ", ".join(f"{cell} {count:.0f} ({value * 1e3:.3f})" for cell, (count, value) in sorted(cells.items()))
        report.append(f"{label:24s} {parts}")

    report.append("")
    report.append("ENGINE PARTITION BY UNIT (u_engine_partition_0, both engines, mW)")
    report.append(f"{'unit':64s} {'cells':>6s} {'clk pins':>8s} {'regs':>8s} {'other':>8s} {'total':>8s}")
    for unit, values in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells")):
        total = values["clock pins"] + values["registers"] + values["other"]
        report.append(f"{unit:64s} {values['cells']:6.0f} {milliwatts(values['clock pins'])} "
                      f"{milliwatts(values['registers'])} {milliwatts(values['other'])} {milliwatts(total)}")

    report.append("")
    report.append("CLOCK GATING AT FULL LOAD")
    for label, level, copy in (("top's own", "mlsd_top", "u_top"), ("distributor", "mlsd_distributor", "u_distributor"),
                               ("engine partition", "mlsd_engine_partition", "u_engine_partition_0")):
        tree, gates, sinks, _ = networks[level]
        registers = [name for name in sinks if modules[level]["cells"][name][0].startswith(REGISTERS)]
        gated = [name for name in registers if sinks[name]]
        report.append(f"{label}: {len(registers)} registers, {len(gated)} behind a clock gate "
                      f"({100.0 * len(gated) / len(registers):.1f}%)")
        behind = collections.Counter(sinks[name] for name in sinks if sinks[name])
        for gate in sorted(gates):
            full = gate if copy == "u_top" else f"{copy}/{gate}"
            if full not in gate_duty:
                raise CheckError(f"clock gate {full} has no enable activity")
            report.append(f"  {gate:48s} enable duty {float(gate_duty[full][2]):.3f}, "
                          f"{behind.get(gate, 0)} registers and macros behind it")

    path = os.path.join(options.work, "breakdown.txt")
    with open(path, "w") as text:
        text.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"POWER BREAKDOWN FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
