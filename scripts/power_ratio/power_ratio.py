#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# Standard-cell power with every engine disabled and the clocks running, at most 15% of that
# under the sustained workload
LIMIT_PCT = 15.0
# below this share of annotated pins the figures rest on guessed activity
MIN_ANNOTATED_PCT = 95.0
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "load": ("load_start_ns", "load_end_ns")}
ESCAPED_PREFIX = "escaped_"


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Idle-to-full-load standard-cell power ratio of a level, from the workload run "
                    "on its final netlist at the typical corner.")
    parser.add_argument("--level", required=True,
                        help="mlsd_engine_partition, mlsd_distributor or mlsd_top")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's final netlist, then that of each block inside it")
    parser.add_argument("--spef", action="append", required=True,
                        help="typical-corner SPEF of each netlist, in the same order")
    parser.add_argument("--work", help="build folder (default build/power_ratio/LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                env=env, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit {result.returncode}, see {log}")


def read_json(path):
    try:
        with open(os.path.join(ROOT, path)) as text:
            return json.load(text)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# DESIGN
# The level's instance in the top's bench, and the files that the bench needs.

def design_setup(level):
    design = read_json("design.json")
    if level == design["top"]:
        instance = "dut"
    else:
        block = read_json(f"designs/{level}.json")
        instance = block["bench"].get("instance")
        if not instance:
            raise CheckError(f"designs/{level}.json names no instance in the top's bench")
    bench = design["bench"]
    if bench["top"] != "mlsd_tb":
        raise CheckError(f"mlsd_power_tb.sv wraps mlsd_tb, and the bench is {bench['top']}")
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(runs) != 1:
        raise CheckError("design.json has no single workload run")
    return {
        "instance": instance,
        "rtl": design["files"],
        "bench": bench["files"],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "plusargs": runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"],
    }


def netlist_modules(path):
    with open(path) as text:
        return re.findall(r"^\s*module\s+(\w+)", text.read(), re.M)


def rtl_without(files, modules):
    kept = []
    for path in files:
        with open(os.path.join(ROOT, path)) as text:
            defined = re.findall(r"^\s*module\s+(\w+)", text.read(), re.M)
        if not set(defined) & set(modules):
            kept.append(path)
    return kept


# CELL MODELS
# Functions from the kit's typical Liberty. Cell internals are kept out of the dump, so that it
# holds the cells' pins alone. The clock gate has no function in Liberty and comes from the bench's
# models.

def liberty_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"no single typical {group} {flavour} Liberty in {folder}")
            files.append(found[0])
    return files


def macro_liberty_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = [f"{folder}/{name}.lib" for name in ("fakeram7_64x28", "fakeram_256x64", "fakeregfile_128x64")]
    files.append(os.path.join(ROOT, "views/tv_sensor_tt.lib"))
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
    return files


def cell_models(work, liberty):
    raw = os.path.join(work, "cells_liberty.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {raw}"], os.path.join(work, "cells.log"))
    models = os.path.join(work, "cells.v")
    declaration = re.compile(r"^\s*(wire|reg)\s+(\S+);")
    ports = set()
    with open(raw) as source, open(models, "w") as target:
        for line in source:
            header = re.match(r"^module\s+\w+\((.*)\);", line)
            if header:
                ports = {port.strip() for port in header.group(1).split(",")}
            match = declaration.match(line)
            if match and match.group(2) not in ports:
                line = f"/* verilator tracing_off */ {line.rstrip()} /* verilator tracing_on */\n"
            target.write(line)
    return models


# SIMULATION NETLISTS
# Verilator drops signals whose escaped names hold a dot, and the flow's names mostly do. Every
# escaped name becomes a plain one in the simulated copy, and the dump's scopes get the original
# names back before timing reads it.

def plain_netlist(path, work, names):
    with open(path) as text:
        netlist = text.read()
    if re.search(rf"\b{ESCAPED_PREFIX}\d+", netlist):
        raise CheckError(f"{path} already uses names like {ESCAPED_PREFIX}N")

    def rename(match):
        original = match.group(1)
        if original not in names:
            names[original] = f"{ESCAPED_PREFIX}{len(names)}"
        return names[original] + match.group(2)

    # fill and tap cells have no pins and nothing to simulate
    netlist = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", netlist, flags=re.M)
    renamed = re.sub(r"\\(\S+)(\s)", rename, netlist)
    target = os.path.join(work, "netlists", netlist_modules(path)[0] + ".v")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as text:
        text.write(renamed)
    return target


def restore_names(raw, named, originals):
    token = re.compile(rf"\b{ESCAPED_PREFIX}\d+\b")
    with open(raw, "rb") as source, open(named, "wb") as target:
        for line in source:
            text = line.decode()
            text = token.sub(lambda match: originals[match.group(0)], text)
            target.write(text.encode())
            if text.startswith("$enddefinitions"):
                break
        else:
            raise CheckError(f"{raw} has no $enddefinitions")
        shutil.copyfileobj(source, target, 1 << 24)
    os.remove(raw)


# BUILD AND RUNS

def build_bench(work, setup, netlists, models, threads):
    scope = f"mlsd_power_tb.bench.{setup['instance']}"
    tracing = os.path.join(work, "tracing.vlt")
    with open(tracing, "w") as text:
        text.write("`verilator_config\n")
        text.write('tracing_off -scope "mlsd_power_tb*"\n')
        text.write(f'tracing_on -scope "{scope}*"\n')
    modules = [module for path in netlists for module in netlist_modules(path)]
    rtl = rtl_without(setup["rtl"], modules)
    sources = [tracing, models] + netlists + [os.path.join(ROOT, path) for path in rtl + setup["bench"]]
    sources.append(os.path.join(HERE, "mlsd_power_tb.sv"))

    # Names that begin with an underscore are traced only on request, and the flow gives some
    # cells such names. The run is short, so the C++ is built without optimization, which takes a
    # fraction of the time.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "--timescale", setup["timescale"], "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--top-module", "mlsd_power_tb", "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               "--build-jobs", str(threads), "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-I" + os.path.join(ROOT, "rtl")]

    # the build is reused while its command and sources stay the same
    digest = hashlib.sha256(" ".join(command + sources).encode())
    for path in sources:
        with open(path, "rb") as text:
            digest.update(text.read())
    stamp = os.path.join(work, "bench.sha256")
    binary = os.path.join(work, "obj", "bench")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command + sources, os.path.join(work, "build.log"), timeout=4 * 3600)
    with open(stamp, "w") as text:
        text.write(digest.hexdigest())
    return binary


def bench_run(binary, plusargs, log, extra=()):
    run([binary] + plusargs + list(extra), log, timeout=3600)
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            raise CheckError(f"the workload run failed on the netlist: {line.strip()} ({log})")
    return lines


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def vcd_span(path):
    first = None
    last = None
    scale = None
    with open(path, "rb") as text:
        for line in text:
            if line.startswith(b"$timescale"):
                scale = line.split()[1].decode()
            if line.startswith(b"#"):
                last = int(line[1:])
                if first is None:
                    first = last
    units = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6}
    if scale not in units or first is None:
        raise CheckError(f"cannot read the time span of {path}")
    return first * units[scale], last * units[scale]


def window_power(work, name, setup, level_module, netlists, spefs, vcd, extra_environment=None):
    result = os.path.join(work, f"{name}.power")
    modules = [netlist_modules(path)[0] for path in netlists]
    environment = dict(os.environ)
    environment.update({
        "POWER_TOP": level_module,
        "POWER_NETLISTS": " ".join(netlists),
        "POWER_SPEFS": " ".join(f"{module} {spef}" for module, spef in zip(modules, spefs)),
        "POWER_LIBERTY": " ".join(liberty_files() + macro_liberty_files()),
        "POWER_SDC": os.path.join(ROOT, "constraints", f"{level_module}_func.sdc"),
        "POWER_SCOPE": "mlsd_power_tb/bench/" + setup["instance"].replace(".", "/"),
        "POWER_VCD": vcd,
        "POWER_RESULT": result,
    })
    environment.update(extra_environment or {})
    if os.path.exists(result):
        os.remove(result)
    run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "power.tcl")],
        os.path.join(work, f"{name}.sta.log"), env=environment, timeout=7200)
    values = {}
    with open(result) as text:
        for line in text:
            key, _, value = line.partition(" ")
            values[key] = value.strip()
    return values


def main():
    options = arguments()
    level = options.level
    work = os.path.abspath(options.work or os.path.join(ROOT, "build", "power_ratio", level))
    os.makedirs(work, exist_ok=True)
    if len(options.netlist) != len(options.spef):
        raise CheckError("give one --spef for each --netlist")
    for path in options.netlist + options.spef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing or empty {path}")
    netlists = [os.path.abspath(path) for path in options.netlist]
    spefs = [os.path.abspath(path) for path in options.spef]
    level_module = netlist_modules(netlists[0])
    if level_module != [level]:
        raise CheckError(f"{netlists[0]} holds {level_module}, not the one module {level}")
    setup = design_setup(level)

    # SIMULATION
    names = {}
    simulated = [plain_netlist(path, work, names) for path in netlists]
    originals = {plain: original for original, plain in names.items()}
    models = cell_models(work, liberty_files())
    binary = build_bench(work, setup, simulated, models, options.threads)

    lines = bench_run(binary, setup["plusargs"], os.path.join(work, "workload.log"))
    if not any(line.startswith("BENCH PASS") for line in lines):
        raise CheckError(f"the workload run did not pass on the netlist, see {work}/workload.log")
    times = figures(lines)
    for start, end in WINDOWS.values():
        if start not in times or end not in times or times[end] <= times[start]:
            raise CheckError(f"the workload run printed no window {start} to {end}")

    def dump(name):
        start, end = (times[key] for key in WINDOWS[name])
        raw = os.path.join(work, f"{name}.raw.vcd")
        log = os.path.join(work, f"{name}.log")
        lines = bench_run(binary, setup["plusargs"], log,
                          [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={raw}"])
        for key, value in figures(lines).items():
            if times.get(key) != value:
                raise CheckError(f"the {name} run printed {key} {value}, the full run {times.get(key)}")
        if not any(line.startswith("POWER window") for line in lines):
            raise CheckError(f"the {name} run ended before its window, see {log}")
        first, last = vcd_span(raw)
        if abs(first - start) > 0.01 or end - last > 1.0:
            raise CheckError(f"{raw} spans {first} to {last} ns, not the window {start} to {end} ns")
        vcd = os.path.join(work, f"{name}.vcd")
        restore_names(raw, vcd, originals)
        return window_power(work, name, setup, level, netlists, spefs, vcd)

    with ThreadPoolExecutor(max_workers=2) as pool:
        idle, load = pool.map(dump, ["idle", "load"])

    # RESULT
    for name, values in (("idle", idle), ("load", load)):
        annotated = int(values["annotated_pins"])
        total = annotated + int(values["unannotated_pins"])
        share = 100.0 * annotated / total
        print(f"{name}: {values['standard_cell_mw']} mW in {values['standard_cells']} standard cells, "
              f"{annotated} of {total} pins annotated ({share:.1f}%), left out {values['macros_left_out']}")
        if share < MIN_ANNOTATED_PCT:
            raise CheckError(f"only {share:.1f}% of the pins have activity in the {name} window")
    idle_mw = float(idle["standard_cell_mw"])
    load_mw = float(load["standard_cell_mw"])
    if load_mw <= 0.0:
        raise CheckError("no full-load power")
    ratio = 100.0 * idle_mw / load_mw
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"POWER RATIO {verdict} {level}: idle {idle_mw:.3f} mW / full load {load_mw:.3f} mW = "
          f"{ratio:.1f}% (limit {LIMIT_PCT:.0f}%), windows {times['idle_start_ns']}-{times['idle_end_ns']} "
          f"and {times['load_start_ns']}-{times['load_end_ns']} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"POWER RATIO FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
