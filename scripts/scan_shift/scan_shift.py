#!/usr/bin/env python3
import argparse
import functools
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, evaluate, plain, read_liberty, read_verilog  # noqa: E402

SCAN_ENABLE_PIN = "SE"
SCAN_INPUT_PIN = "SI"
PROBE_CYCLES = 24
LFSR_DEGREE = 12


class ChainError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a netlist in simulation.")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist of a level, one for each level below the top too")
    parser.add_argument("--chains", action="append", required=True, metavar="MODULE=FILE",
                        help="scan chain list of a level")
    parser.add_argument("--sdc", required=True, help="the top's shift-mode SDC")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro or of a cell that Liberty cannot give")
    parser.add_argument("--liberty", action="append", default=[],
                        help="standard-cell Liberty (default: the kit's typical files)")
    parser.add_argument("--work", required=True, help="folder for the testbench and the simulator")
    return parser.parse_args()


# CELLS
# Inversion from a flop's scan input to its output pin, with the scan enable high
@functools.lru_cache(maxsize=None)
def flop_polarity(cell, pin):
    state, inverted, next_state = cell.state
    inputs = [name for name, direction in cell.directions.items()
              if direction == "input" and name not in (SCAN_ENABLE_PIN, SCAN_INPUT_PIN)]
    if next_state is None or pin not in cell.functions:
        raise ChainError(f"{cell.name} has no next state or no function on {pin}")
    outputs = []
    for scan_input in (False, True):
        results = set()
        for pattern in range(1 << len(inputs)):
            values = {name: bool(pattern >> index & 1) for index, name in enumerate(inputs)}
            values[SCAN_ENABLE_PIN] = True
            values[SCAN_INPUT_PIN] = scan_input
            stored = evaluate(next_state, values)
            results.add(evaluate(cell.functions[pin], {state: stored, inverted: not stored}))
        if len(results) != 1:
            raise ChainError(f"{cell.name} does not follow {SCAN_INPUT_PIN} with {SCAN_ENABLE_PIN} high")
        outputs.append(results.pop())
    if outputs[0] == outputs[1]:
        raise ChainError(f"{cell.name}.{pin} does not depend on {SCAN_INPUT_PIN}")
    return 1 if outputs[0] else 0


# Input, output and inversion of a buffer or an inverter; None for any other cell
@functools.lru_cache(maxsize=None)
def buffer_polarity(cell):
    inputs = [name for name, direction in cell.directions.items() if direction == "input"]
    outputs = [name for name, direction in cell.directions.items() if direction == "output"]
    if cell.state is not None or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0])
    if function is None:
        return None
    low = evaluate(function, {inputs[0]: False})
    high = evaluate(function, {inputs[0]: True})
    if low == high:
        return None
    return inputs[0], outputs[0], 1 if low else 0


# DESIGN
class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.indexes = {}

    def index(self, name):
        if name in self.indexes:
            return self.indexes[name]
        module = self.modules[name]
        drivers = {}
        unknown = {}
        instances = {}
        for bit, direction in module.ports:
            if direction == "input":
                drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers.setdefault(target, []).append(("assign", source))
        for cell, instance, connections in module.instances:
            instances[instance] = (cell, connections)
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    direction = self.direction(cell, pin)
                    if direction == "output":
                        drivers.setdefault(bit, []).append(("cell", instance, pin, position))
                    elif direction is None:
                        unknown.setdefault(bit, []).append(f"{cell} {plain(instance)}.{pin}")
        self.indexes[name] = (drivers, unknown, instances)
        return self.indexes[name]

    def direction(self, cell, pin):
        if cell in self.modules:
            bits = self.modules[cell].port_bits.get(pin)
            return self.modules[cell].directions[bits[0]] if bits else None
        if cell in self.cells:
            return self.cells[cell].directions.get(pin)
        return None

    def instance_named(self, module, name):
        if (module, None) not in self.indexes:
            self.indexes[(module, None)] = {plain(instance): instance for instance in self.index(module)[2]}
        if name not in self.indexes[(module, None)]:
            raise ChainError(f"listed flop {name} is not in {module}")
        return self.indexes[(module, None)][name]

    def scan_input(self, path, instance):
        cell, connections = self.index(self.module_at(path))[2][instance]
        if cell not in self.cells or self.cells[cell].state is None:
            raise ChainError(f"{name_of(path, instance)} ({cell}) is no flop")
        nets = connections.get(SCAN_INPUT_PIN, [])
        if len(nets) != 1:
            raise ChainError(f"{name_of(path, instance)} has no {SCAN_INPUT_PIN} connection")
        return nets[0]

    def only_output(self, path, instance):
        cell = self.cells[self.index(self.module_at(path))[2][instance][0]]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1:
            raise ChainError(f"{name_of(path, instance)} has {len(outputs)} outputs, none of them traced")
        return outputs[0]

    def flops(self, path=()):
        for instance, (cell, _) in self.index(self.module_at(path))[2].items():
            if cell in self.modules:
                yield from self.flops(path + (instance,))
            elif cell in self.cells and self.cells[cell].state is not None:
                yield (path, instance)

    def module_at(self, path):
        module = self.top
        for instance in path:
            module = self.index(module)[2][instance][0]
        return module

    # Net on a pin bit of the instance at path, in its parent
    def connection(self, path, pin, position):
        parent = self.module_at(path[:-1])
        cell, connections = self.index(parent)[2][path[-1]]
        bits = connections.get(pin, [])
        if position >= len(bits):
            raise ChainError(f"pin {pin} of {name_of(path)} is not connected")
        return bits[position]

    # A net followed back through buffers, inverters and block ports to a flop, a port of the top
    # or a constant. Returns (kind, path, instance or port, pin, inversions, descents), where
    # descents holds the (instance path, port bit) of each block output entered on the way.
    def trace_back(self, path, net):
        inversions = 0
        descents = []
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", path, net, None, inversions, descents)
            module = self.module_at(path)
            drivers, unknown, instances = self.index(module)
            found = drivers.get(net, [])
            where = f"net {plain(net)} in {module}" + (f" ({name_of(path)})" if path else "")
            if len(found) > 1:
                raise ChainError(f"{where} has {len(found)} drivers")
            if not found:
                if net in unknown:
                    raise ChainError(f"{where} is driven by none of its known pins ({unknown[net][0]})")
                raise ChainError(f"{where} has no driver")
            driver = found[0]
            if driver[0] == "port":
                if not path:
                    return ("port", path, driver[1], None, inversions, descents)
                port_name, position = port_position(self.modules[module], driver[1])
                net = self.connection(path, port_name, position)
                path = path[:-1]
                continue
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, position = driver
            cell_name, connections = instances[instance]
            if cell_name in self.modules:
                path = path + (instance,)
                net = self.modules[cell_name].port_bits[pin][position]
                descents.append((path, net))
                continue
            cell = self.cells[cell_name]
            if cell.state is not None:
                return ("flop", path, instance, pin, inversions, descents)
            single = buffer_polarity(cell)
            if single is None:
                raise ChainError(f"{where} is driven by {cell_name} {plain(instance)}, "
                                 "which is neither a flop nor a buffer or inverter")
            input_pin, _, inverts = single
            inversions ^= inverts
            bits = connections.get(input_pin, [])
            if len(bits) != 1:
                raise ChainError(f"input {input_pin} of {plain(instance)} is not connected")
            net = bits[0]
        raise ChainError("the trace does not end: a loop of buffers")


def port_position(module, bit):
    for name, bits in module.port_bits.items():
        if bit in bits:
            return name, bits.index(bit)
    raise ChainError(f"{bit} is no port of {module.name}")


def name_of(path, instance=None):
    parts = [plain(part) for part in path] + ([plain(instance)] if instance else [])
    return " : ".join(parts)


def chain_number(bit, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


# CHAIN LISTS
def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
            if header:
                bit, root, count = header.groups()
                current = (int(bit), root, int(count))
                if current[0] in chains:
                    raise ChainError(f"{path}:{number}: chain {bit} is listed twice")
                chains[current[0]] = (root, int(count), [])
            elif current is None or " " in line:
                raise ChainError(f"{path}:{number}: unparsed line '{line}'")
            else:
                chains[current[0]][2].append(plain(line))
    for bit, (root, count, flops) in chains.items():
        if count != len(flops):
            raise ChainError(f"{path}: chain {bit} announces {count} flops and lists {len(flops)}")
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


# SDC
def read_shift_sdc(path):
    clocks = []
    cases = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?([A-Za-z_][\w\[\]]*)\}?\s*\]", line)
                if not match:
                    raise ChainError(f"{path}:{number}: clock on no port: '{line}'")
                clocks.append(match.group(1))
            elif line.startswith("set_case_analysis"):
                match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\s*\]", line)
                if not match:
                    raise ChainError(f"{path}:{number}: unparsed case analysis '{line}'")
                for port in match.group(2).split():
                    cases[port] = int(match.group(1))
    if not clocks:
        raise ChainError(f"{path}: no clock")
    return clocks, cases


# STRUCTURE
# Each scan_out bit of the top, followed back flop by flop to its scan_in
def trace_chains(design, lists):
    top = design.modules[design.top]
    results = []
    errors = []
    for bit, direction in top.ports:
        number = chain_number(bit, "scan_out")
        if direction != "output" or number is None:
            continue
        try:
            kind, path, instance, pin, inversions, descents = design.trace_back((), bit)
            if kind == "constant":
                if number in lists[design.top]:
                    raise ChainError(f"scan_out[{number}] is tied to {instance}")
                continue
            if kind != "flop":
                raise ChainError(f"scan_out[{number}] comes straight from {instance}")
            if top.directions.get(f"scan_in[{number}]") != "input":
                raise ChainError(f"{design.top} has no input scan_in[{number}]")

            # expected order, from the list of the innermost level that the output enters
            if number in lists[design.top]:
                prefix = ()
                expected = lists[design.top][number][2]
            else:
                if not descents:
                    raise ChainError(f"chain {number} is in no chain list")
                prefix, inner_bit = descents[-1]
                inner_module = design.module_at(prefix)
                inner_number = chain_number(inner_bit, "scan_out")
                if inner_module not in lists or inner_number not in lists[inner_module]:
                    raise ChainError(f"chain {number} leaves {name_of(prefix)} by {inner_bit}, "
                                     f"which no chain list of {inner_module} holds")
                expected = lists[inner_module][inner_number][2]
            module = design.module_at(prefix)
            expected = [(prefix, design.instance_named(module, flop)) for flop in expected]
            output_inversions = inversions
            chain = {"number": number, "start": None, "problems": []}

            # actual order, from scan_out back to scan_in
            traced = []
            pins = {}
            try:
                seen = set()
                while True:
                    key = (path, instance)
                    if key in seen:
                        raise ChainError(f"the chain loops at {name_of(path, instance)}")
                    seen.add(key)
                    traced.append(key)
                    pins[key] = pin
                    scan_net = design.scan_input(path, instance)
                    kind, path, instance, pin, _, _ = design.trace_back(path, scan_net)
                    if kind == "port":
                        chain["start"] = instance
                        break
                    if kind != "flop":
                        raise ChainError(f"{SCAN_INPUT_PIN} of {name_of(*traced[-1])} is tied to {instance}")
            except (ChainError, NetlistError) as error:
                chain["problems"].append(str(error))
            traced.reverse()

            # comparison with the list
            if chain["start"] is not None and chain["start"] != f"scan_in[{number}]":
                chain["problems"].append(f"starts at {chain['start']}, not at scan_in[{number}]")
            if traced != expected:
                for position, (actual, wanted) in enumerate(zip(traced, expected)):
                    if actual != wanted:
                        chain["problems"].append(f"position {position} holds {name_of(*actual)}, "
                                                 f"the list has {name_of(*wanted)}")
                        break
                if len(traced) != len(expected):
                    chain["problems"].append(f"{len(traced)} flops traced, the list has {len(expected)}")

            # Polarity of each listed flop's chain output against the scan_in bit, from the
            # inversions on its own scan input and in the flop. The simulation expects each bit in
            # its listed place, so it finds a wrong order independently of the trace.
            listed = []
            polarity = 0
            for path, instance in expected:
                link = design.trace_back(path, design.scan_input(path, instance))[4]
                pin = pins.get((path, instance)) or design.only_output(path, instance)
                cell = design.cells[design.index(design.module_at(path))[2][instance][0]]
                polarity ^= link ^ flop_polarity(cell, pin)
                listed.append({"path": path, "instance": instance, "pin": pin, "probe": polarity})
            chain["flops"] = listed
            chain["output"] = polarity ^ output_inversions
            results.append(chain)
        except (ChainError, NetlistError, KeyError) as error:
            errors.append(f"chain {number}: {error}")

    for module, chains in lists.items():
        if module == design.top:
            traced = {chain["number"] for chain in results}
            for number in chains:
                if number not in traced and not any(error.startswith(f"chain {number}:") for error in errors):
                    errors.append(f"chain {number}: listed, but scan_out[{number}] is missing")
    return results, errors


# SIMULATION
def sequence(length):
    state = 1
    taps = (12, 11, 10, 4)
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= state >> (tap - 1) & 1
        state = (state >> 1) | (feedback << (LFSR_DEGREE - 1))
    return bits


def reference(path, instance):
    parts = [part if not part.startswith("\\") else part + " " for part in path + (instance,)]
    return "dut." + ".".join(parts)


def write_testbench(work, design, chains, clocks, cases, cycles, window):
    top = design.modules[design.top]
    scan_inputs = {f"scan_in[{chain['number']}]": index for index, chain in enumerate(chains)}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{len(chains) - 1}:0] stream [0:{cycles - 1}];")
    connections = []
    for name, bits in top.port_bits.items():
        direction = top.directions[bits[0]]
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or "[" in bits[0] else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}port_{name};")
        connections.append(f"    .{name}(port_{name})")
    lines.append("")
    lines.append(f"  {design.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    probes = [flop for chain in chains for flop in chain["flops"]]
    lines.append(f"  wire [{len(probes) - 1}:0] probe;")
    for index, flop in enumerate(probes):
        lines.append(f"  assign probe[{index}] = {reference(flop['path'], flop['instance'])}.{flop['pin']};")
    lines.append("")

    def bit_reference(bit):
        name, position = port_position(top, bit)
        if len(top.port_bits[name]) == 1 and "[" not in top.port_bits[name][0]:
            return f"port_{name}"
        return f"port_{name}[{len(top.port_bits[name]) - 1 - position}]"

    outputs = ", ".join(bit_reference(f"scan_out[{chain['number']}]") for chain in reversed(chains))
    lines += [
        "  integer trace;",
        "  integer cycle;",
        "",
        "  initial begin",
        '    $readmemb("stream.txt", stream);',
        '    trace = $fopen("trace.txt", "w");',
    ]
    for clock in clocks:
        lines.append(f"    port_{clock} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for name, bits in top.port_bits.items():
        if top.directions[bits[0]] != "input" or name in clocks:
            continue
        if name in cases:
            lines.append(f"      port_{name} = {len(bits)}'d{cases[name] * ((1 << len(bits)) - 1)};")
            continue
        for bit in bits:
            reference_bit = bit_reference(bit)
            if bit in scan_inputs:
                lines.append(f"      {reference_bit} = stream[cycle][{scan_inputs[bit]}];")
            else:
                lines.append(f"      {reference_bit} = $urandom % 2;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      port_{clock} = 1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      port_{clock} = 0;")
    lines += [
        "      #1;",
        f'      $fwrite(trace, "O %b\\n", {{{outputs}}});',
        f"      if (cycle >= {window} && cycle < {window + PROBE_CYCLES}) begin",
        '        $fwrite(trace, "P %b\\n", probe);',
        "      end",
        "    end",
        "    $fclose(trace);",
        '    $display("SIMULATION DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return probes


def simulate(arguments, design, chains, clocks, cases):
    work = arguments.work
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 2 * PROBE_CYCLES + 16
    period = (1 << LFSR_DEGREE) - 1
    if cycles >= period:
        raise ChainError(f"a chain of {longest} flops is too long for the pattern")
    window = longest + 8
    pattern = sequence(period)
    streams = [[pattern[(cycle + 331 * index) % period] for cycle in range(cycles)]
               for index in range(len(chains))]
    with open(os.path.join(work, "stream.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    probes = write_testbench(work, design, chains, clocks, cases, cycles, window)

    # cell models from Liberty, less those the project models itself
    cell_models = os.path.join(work, "cells.v")
    libraries = " ".join(f"read_liberty -ignore_miss_func {os.path.abspath(path)};"
                         for path in arguments.liberty)
    run(["yosys", "-q", "-p", f"{libraries} write_verilog -noattr {cell_models}"], work, "yosys.log", 600)
    defined = set()
    for path in [cell_models] + arguments.model + arguments.netlist:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", handle.read(), re.MULTILINE))
    own = set()
    for path in arguments.model:
        with open(path) as handle:
            own |= set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", handle.read(), re.MULTILINE))
    with open(cell_models) as handle:
        text = handle.read()
    blocks = re.split(r"(?m)^(?=module )", text)
    kept = [block for block in blocks
            if not re.match(r"module\s+([A-Za-z_]\w*)", block) or
            re.match(r"module\s+([A-Za-z_]\w*)", block).group(1) not in own]

    # cells without signal pins (fill, taps)
    empty = set()
    for module in design.modules.values():
        for cell, _, connections in module.instances:
            if cell not in defined and not connections:
                empty.add(cell)
    kept += [f"module {cell};\nendmodule\n" for cell in sorted(empty)]
    with open(cell_models, "w") as handle:
        handle.write("".join(kept))

    sources = [cell_models] + [os.path.abspath(path) for path in arguments.model + arguments.netlist]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "simulation.vvp", *sources, "scan_shift_tb.sv"],
        work, "iverilog.log", 900)
    run(["vvp", "-n", "simulation.vvp"], work, "simulation.log", 1800)
    with open(os.path.join(work, "simulation.log")) as handle:
        if "SIMULATION DONE" not in handle.read():
            raise ChainError("the simulation did not finish (see simulation.log)")

    # TRACE
    outputs = []
    probe_lines = []
    with open(os.path.join(work, "trace.txt")) as handle:
        for line in handle:
            kind, value = line.split()
            if kind == "O" and len(value) == len(chains):
                outputs.append([int(bit) if bit in "01" else -1 for bit in reversed(value)])
            elif kind == "P" and len(value) == len(probes):
                probe_lines.append([int(bit) if bit in "01" else -1 for bit in reversed(value)])
            else:
                raise ChainError(f"unparsed trace line '{line.strip()[:60]}'")
    if len(outputs) != cycles or len(probe_lines) != PROBE_CYCLES:
        raise ChainError(f"trace has {len(outputs)} cycles and {len(probe_lines)} probe lines")

    verdicts = []
    offset = 0
    for index, chain in enumerate(chains):
        stream = streams[index]
        length = len(chain["flops"])
        observed = [outputs[cycle][index] for cycle in range(cycles)]

        def delivered(delay, inversion):
            return all(observed[cycle] == stream[cycle - delay + 1] ^ inversion
                       for cycle in range(delay - 1, cycles))

        shifts = None
        if delivered(length, chain["output"]):
            shifts = (length, chain["output"])
        else:
            for delay in range(1, cycles - 2 * PROBE_CYCLES):
                for inversion in (0, 1):
                    if delivered(delay, inversion):
                        shifts = (delay, inversion)
                        break
                if shifts:
                    break

        misplaced = []
        for position, flop in enumerate(chain["flops"]):
            for row, values in enumerate(probe_lines):
                cycle = window + row
                if values[offset + position] != stream[cycle - position] ^ flop["probe"]:
                    misplaced.append(position)
                    break
        offset += length
        verdicts.append((shifts, misplaced))
    return verdicts


def run(command, work, log, seconds):
    with open(os.path.join(work, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            raise ChainError(f"{command[0]} timed out after {seconds} s (see {log})")
    if result.returncode != 0:
        raise ChainError(f"{command[0]} failed with exit code {result.returncode} (see {os.path.join(work, log)})")


def main():
    options = arguments()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    if not options.liberty:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        options.liberty = sorted(path for path in glob.glob(os.path.join(kit, "asap7sc7p5t_*_TT_nldm_2*"))
                                 if re.search(r"_(RVT|LVT|SLVT)_", path))
    for path in options.liberty + options.netlist + options.model + [options.sdc]:
        if not os.path.isfile(path):
            raise ChainError(f"missing file {path}")

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    modules = {}
    for path in options.netlist:
        read_verilog(path, modules)
    if options.top not in modules:
        raise ChainError(f"no module {options.top} in the netlists")
    lists = {}
    for entry in options.chains:
        module, _, path = entry.partition("=")
        if module not in modules or not path:
            raise ChainError(f"--chains {entry}: give MODULE=FILE for a module of the netlists")
        lists[module] = read_chains(path)
    if options.top not in lists:
        raise ChainError(f"no chain list for {options.top}")
    clocks, cases = read_shift_sdc(options.sdc)
    top = modules[options.top]
    for port in clocks + list(cases):
        if port not in top.port_bits:
            raise ChainError(f"{options.sdc} names port {port}, which {options.top} lacks")
    if "scan_en" not in cases:
        raise ChainError(f"{options.sdc} does not hold scan_en")

    design = Design(modules, cells, options.top)
    chains, errors = trace_chains(design, lists)
    chains.sort(key=lambda chain: chain["number"])
    for chain in chains:
        for problem in chain["problems"]:
            errors.append(f"chain {chain['number']}: {problem}")
    if not chains:
        raise ChainError("no chain could be traced: " + "; ".join(errors[:3]))

    # FULL SCAN
    chained = {}
    for chain in chains:
        for flop in chain["flops"]:
            key = (flop["path"], flop["instance"])
            if key in chained:
                errors.append(f"{name_of(*key)} is on chains {chained[key]} and {chain['number']}")
            chained[key] = chain["number"]
    unchained = [key for key in design.flops() if key not in chained]
    if unchained:
        errors.append(f"{len(unchained)} flops are on no traced chain, the first {name_of(*unchained[0])}")

    verdicts = simulate(options, design, chains, clocks, cases)
    flops = 0
    for chain, (shifts, misplaced) in zip(chains, verdicts):
        length = len(chain["flops"])
        flops += length
        sense = "inverted" if chain["output"] else "true"
        if shifts == (length, chain["output"]):
            result = f"delivered after {length} shifts"
        elif shifts is None:
            result = "pattern not delivered"
            errors.append(f"chain {chain['number']}: scan_out does not deliver the pattern at any delay")
        else:
            result = f"delivered after {shifts[0]} shifts, {'inverted' if shifts[1] else 'true'}"
            errors.append(f"chain {chain['number']}: {result}, expected {length} shifts, {sense}")
        if misplaced:
            first = chain["flops"][misplaced[0]]
            errors.append(f"chain {chain['number']}: {len(misplaced)} flops hold the wrong bit, first at "
                          f"position {misplaced[0]} ({name_of(first['path'], first['instance'])})")
        print(f"chain {chain['number']:2d}: {length:4d} flops, "
              f"{sense} at scan_out, {result}, {len(misplaced)} flops misplaced")

    for error in errors:
        print(f"error: {error}")
    lengths = [len(chain["flops"]) for chain in chains]
    if errors:
        print(f"SCAN SHIFT FAIL: {len(errors)} errors in {len(chains)} chains of {options.top}, {flops} flops")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {options.top} hold all {flops} flops, each chain "
          f"delivered after its length ({min(lengths)} to {max(lengths)} shifts), every flop in its listed place")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, NetlistError, OSError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL: the check could not run")
        sys.exit(1)
