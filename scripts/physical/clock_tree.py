#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("SS", "TT", "FF")
SESSION_SECONDS = 1200

# TARGETS
# Limits in ps at SS, from the specification's Clock tree targets. A clock's figures count the
# level's own registers, so the partitions' clock pins at the top count only between levels.
TARGET_CORNER = "SS"
PARTITIONS = ("mlsd_engine_partition", "mlsd_distributor")
TARGETS = {
    "mlsd_engine_partition": {"clk mean": 400, "clk skew": 60},
    "mlsd_distributor": {"clk mean": 300, "clk skew": 60},
    "mlsd_top": {"clk mean": 700, "clk skew": 150, "apb_clk skew": 100,
                 "between-level mean": 50, "partition clock pin slew": 45},
}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Clock insertion delay and skew of a level's final layout, per clock and clock root, "
                    "at each corner.")
    parser.add_argument("level", help="mlsd_engine_partition, mlsd_distributor or mlsd_top")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef", action="append", required=True, metavar="[CORNER=]FILE",
                        help="extracted parasitics, for every corner or for one")
    parser.add_argument("--sdc", help="functional SDC (default constraints/LEVEL_func.sdc)")
    parser.add_argument("--config", help="sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--max-skew-ps", type=float, help="skew limit within each clock root")
    parser.add_argument("--max-insertion-ps", type=float, help="insertion delay limit at every sink")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--partition-checks",
                        help="folder that holds the partitions' own check folders, read by mlsd_top "
                             "(default: the folder above --work)")
    parser.add_argument("--build", default="build", help="build folder that flow/LEVEL.tcl reads")
    return parser.parse_args()


# LIMITS
# Sign-off's configuration and the files it includes may state a skew or latency limit under
# [limits]; the command line can add the project's own.
def stated_limits(config):
    limits = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        for key, value in data.get("limits", {}).items():
            if re.search(r"skew", key):
                limits["skew"] = (float(value) * (1000 if key.endswith("_ns") else 1), f"{key} in {path}")
            elif re.search(r"latency|insertion", key):
                limits["insertion"] = (float(value) * (1000 if key.endswith("_ns") else 1), f"{key} in {path}")
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
    return limits


# SESSIONS
def run_corner(options, corner, spef):
    return run_session(options.level, corner, options.odb, spef, options.sdc, options.build, options.work)


def run_session(level, corner, odb, spef, sdc, build, work):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, f"{corner}.log")
    environment = dict(os.environ, LEVEL=level, CORNER=corner, BUILD=build, ODB=odb, SPEF=spef, SDC=sdc)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-no_init", "-exit", "-threads", "1", "scripts/physical/clock_tree.tcl"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner}: the session timed out after {SESSION_SECONDS} s (see {log})")
    if result.returncode != 0:
        raise CheckError(f"{corner}: the session failed with exit code {result.returncode} (see {log})")
    return read_log(corner, log)


def read_log(corner, log):
    sinks = {}
    roots = {}
    macros = {}
    database = None
    annotation = None
    unclocked = []
    done = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SINK" and len(fields) == 6:
                _, clock, root, kind, arrival, pin = fields
                sinks.setdefault(clock, []).append((plain(root), kind, float(arrival), plain(pin)))
            elif fields[0] == "MACRO" and len(fields) == 4:
                macros[plain(fields[3])] = (fields[1], float(fields[2]))
            elif fields[0] == "DATABASE" and len(fields) == 3:
                database = (fields[1], fields[2])
            elif fields[0] == "ROOT" and len(fields) == 3:
                roots[plain(fields[1])] = float(fields[2])
            elif fields[0] == "ANNOTATION" and len(fields) == 3:
                annotation = (int(fields[1]), int(fields[2]))
            elif fields[0] == "UNCLOCKED" and len(fields) == 2:
                unclocked.append(plain(fields[1]))
            elif fields[0] == "CORNER" and fields[1:] == ["DONE", corner]:
                done = True
            elif fields[0] in ("SINK", "MACRO", "DATABASE", "ROOT", "ANNOTATION", "UNCLOCKED", "CORNER") or \
                    re.match(r"(Error|\[ERROR)", line):
                raise CheckError(f"{corner}: unparsed line in {log}: {line.strip()[:100]}")
    if not done or annotation is None:
        raise CheckError(f"{corner}: the session did not finish (see {log})")
    if database is None:
        raise CheckError(f"{corner}: {log} names no database")
    return {"sinks": sinks, "roots": roots, "macros": macros, "database": database,
            "annotation": annotation, "unclocked": unclocked}


def session_errors(corner, result):
    errors = []
    unannotated, partial = result["annotation"]
    if unannotated or partial:
        errors.append(f"{corner}: {unannotated} drivers without parasitics and {partial} partly without")
    if result["unclocked"]:
        errors.append(f"{corner}: {len(result['unclocked'])} register clock pins reached by no clock, "
                      f"the first {result['unclocked'][0]}")
    if not result["sinks"]:
        errors.append(f"{corner}: no clock reaches a register")
    return errors


# PARTITION FIGURES
# The top reads each partition's own SS log when it was made from the partition's present database
# and SPEF, and runs the partition's SS session otherwise.
def partition_result(options, partition):
    odb = os.path.join(options.build, partition, "final.odb")
    spef = os.path.join(options.build, partition, "final.spef")
    for path in (odb, spef):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    log = os.path.join(options.partition_checks, partition, f"{TARGET_CORNER}.log")
    reason = "no log"
    if os.path.isfile(log):
        try:
            result = read_log(TARGET_CORNER, log)
            inputs = (os.path.realpath(odb), os.path.realpath(spef))
            if tuple(os.path.realpath(path) for path in result["database"]) != inputs:
                reason = f"{log} was made from {' '.join(result['database'])}"
            elif os.path.getmtime(log) < max(os.path.getmtime(odb), os.path.getmtime(spef)):
                reason = f"{log} is older than the database or SPEF"
            else:
                return result
        except CheckError as error:
            reason = str(error)
    print(f"note: {partition}: running its {TARGET_CORNER} session ({reason})")
    return run_session(partition, TARGET_CORNER, odb, spef, f"constraints/{partition}_func.sdc", options.build,
                       os.path.join(options.work, partition))


# TARGET CHECKS
# The sensor's clock pin is timed against its view by the sensor interface check.
def own_sinks(result, clock):
    partition_pins = {pin for pin, (master, _) in result["macros"].items() if master in PARTITIONS + ("tv_sensor",)}
    return [sink for sink in result["sinks"].get(clock, []) if sink[3] not in partition_pins]


def check_targets(options, result, partitions):
    lines = []
    misses = []

    def judge(target, figure, limit, text):
        verdict = "PASS" if figure <= limit else "FAIL"
        lines.append(f"TARGET {options.level} {text}: {figure:.1f} ps (at most {limit:g}) {verdict}")
        if verdict == "FAIL":
            misses.append(f"MISS {options.level} {target}: {figure:.1f} ps, limit {limit:g} ps")

    targets = TARGETS[options.level]
    means = {}
    for target, limit in targets.items():
        clock, _, figure = target.partition(" ")
        if figure not in ("mean", "skew") or clock not in ("clk", "apb_clk"):
            continue
        arrivals = [sink[2] for sink in own_sinks(result, clock)]
        if not arrivals:
            misses.append(f"MISS {options.level} {target}: no {clock} register at {TARGET_CORNER}")
            continue
        means[clock] = statistics.fmean(arrivals)
        if figure == "mean":
            judge(target, means[clock], limit, f"{clock} mean insertion over {len(arrivals)} registers")
        else:
            judge(target, max(arrivals) - min(arrivals), limit,
                  f"{clock} skew {min(arrivals):.1f} to {max(arrivals):.1f} ps over {len(arrivals)} registers")

    if "between-level mean" in targets:
        copies = {pin: master for pin, (master, _) in result["macros"].items() if master in PARTITIONS}
        arrivals = {sink[3]: sink[2] for sink in result["sinks"].get("clk", []) if sink[3] in copies}
        for partition in PARTITIONS:
            if partition not in copies.values():
                misses.append(f"MISS {options.level} between-level mean: no clock pin of {partition}")
        for pin, master in sorted(copies.items()):
            instance = pin.rsplit("/", 1)[0]
            if master not in partitions:
                misses.append(f"MISS {options.level} between-level mean {instance}: no {TARGET_CORNER} "
                              f"figures of {master}")
                continue
            partition_means = [sink[2] for sink in partitions[master]["sinks"].get("clk", [])]
            if pin not in arrivals or not partition_means or "clk" not in means:
                misses.append(f"MISS {options.level} between-level mean {instance}: no figure")
                continue
            partition_mean = statistics.fmean(partition_means)
            copy_mean = arrivals[pin] + partition_mean
            judge(f"between-level mean {instance}", abs(copy_mean - means["clk"]), targets["between-level mean"],
                  f"between-level {instance} mean {copy_mean:.1f} ps (pin {arrivals[pin]:.1f} + {master} "
                  f"{partition_mean:.1f}) vs top {means['clk']:.1f} ps")

    if "partition clock pin slew" in targets:
        for pin, (master, slew) in sorted(result["macros"].items()):
            if master in PARTITIONS:
                judge(f"partition clock pin slew {pin}", slew, targets["partition clock pin slew"],
                      f"partition clock pin {pin} slew")
    return lines, misses


def plain(name):
    return name.replace("\\", "")


def root_label(root):
    kind, _, name = root.partition(":")
    return f"port {name}" if kind == "port" else name


def main():
    options = arguments()
    options.sdc = options.sdc or f"constraints/{options.level}_func.sdc"
    options.config = options.config or f"signoff/{options.level}.toml"
    options.partition_checks = options.partition_checks or os.path.dirname(os.path.abspath(options.work))
    if options.level not in TARGETS:
        raise CheckError(f"no clock tree targets for {options.level}")
    os.makedirs(options.work, exist_ok=True)

    spefs = {}
    for entry in options.spef:
        corner, separator, path = entry.partition("=")
        if separator and corner in CORNERS:
            spefs[corner] = path
        elif not separator:
            spefs.update({corner: entry for corner in CORNERS if corner not in spefs})
        else:
            raise CheckError(f"--spef {entry}: the corner must be one of {', '.join(CORNERS)}")
    for path in [options.odb, options.sdc, options.config, f"flow/{options.level}.tcl", *spefs.values()]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    limits = stated_limits(options.config)
    if options.max_skew_ps is not None:
        limits["skew"] = (options.max_skew_ps, "--max-skew-ps")
    if options.max_insertion_ps is not None:
        limits["insertion"] = (options.max_insertion_ps, "--max-insertion-ps")

    with ThreadPoolExecutor(max_workers=3) as pool:
        futures = {corner: pool.submit(run_corner, options, corner, spefs[corner]) for corner in CORNERS}
        if options.level == "mlsd_top":
            futures.update({partition: pool.submit(partition_result, options, partition)
                            for partition in PARTITIONS})
        results = {}
        partitions = {}
        errors = []
        for name, future in futures.items():
            try:
                if name in CORNERS:
                    results[name] = future.result()
                else:
                    partitions[name] = future.result()
                    errors += [f"{name} {error}" for error in session_errors(TARGET_CORNER, partitions[name])]
            except CheckError as error:
                errors.append(f"{name}: {error}" if name not in CORNERS else str(error))

    # FIGURES
    print(f"{'corner':6s} {'clock':8s} {'root':44s} {'sinks':>6s} {'root':>7s} {'min':>7s} {'mean':>7s} "
          f"{'max':>7s} {'skew':>7s}  (ps)")
    worst = {}
    for corner, result in results.items():
        errors += session_errors(corner, result)
        for clock, sinks in sorted(result["sinks"].items()):
            groups = {"all": sinks}
            for sink in sinks:
                groups.setdefault(sink[0], []).append(sink)
            for root, members in groups.items():
                arrivals = [sink[2] for sink in members]
                macros = sum(1 for sink in members if sink[1] == "macro")
                skew = max(arrivals) - min(arrivals)
                own = result["roots"].get(root)
                label = "all sinks" if root == "all" else root_label(root)
                print(f"{corner:6s} {clock:8s} {label:44s} {len(members):6d} "
                      f"{f'{own:.1f}' if own is not None else '-':>7s} {min(arrivals):7.1f} "
                      f"{statistics.fmean(arrivals):7.1f} {max(arrivals):7.1f} {skew:7.1f}"
                      + (f"  {macros} macro clock pins" if macros else ""))
                key = (corner, clock)
                best = worst.setdefault(key, {"skew": (0.0, ""), "insertion": max(arrivals)})
                if root != "all" and skew > best["skew"][0]:
                    best["skew"] = (skew, label)
                if "skew" in limits and root != "all" and skew > limits["skew"][0]:
                    errors.append(f"{corner} {clock} {label}: skew {skew:.1f} ps above "
                                  f"{limits['skew'][0]:.1f} ps ({limits['skew'][1]})")
                if "insertion" in limits and root == "all" and max(arrivals) > limits["insertion"][0]:
                    errors.append(f"{corner} {clock}: insertion {max(arrivals):.1f} ps above "
                                  f"{limits['insertion'][0]:.1f} ps ({limits['insertion'][1]})")

    # TARGETS AT SS
    if TARGET_CORNER in results:
        lines, misses = check_targets(options, results[TARGET_CORNER], partitions)
    else:
        lines, misses = [], [f"MISS {options.level} every target: no {TARGET_CORNER} figures"]
    for line in lines + misses:
        print(line)

    for error in errors:
        print(f"error: {error}")
    figures = []
    for clock in sorted({clock for _, clock in worst}):
        insertion = "/".join(f"{worst[(corner, clock)]['insertion']:.0f}" for corner in CORNERS
                             if (corner, clock) in worst)
        skew = "/".join(f"{worst[(corner, clock)]['skew'][0]:.0f}" for corner in CORNERS
                        if (corner, clock) in worst)
        figures.append(f"{clock} insertion {insertion} ps, skew within a root {skew} ps")
    stated = ", ".join(f"{kind} {value:.0f} ps ({source})" for kind, (value, source) in limits.items())
    summary = f"{options.level} at SS/TT/FF: {'; '.join(figures) or 'no figures'}; " \
              f"limits: {stated or 'none stated'}"
    if errors or misses:
        print(f"CLOCK TREE FAIL: {len(errors)} errors, {len(misses)} targets missed, {summary}")
        return 1
    print(f"CLOCK TREE PASS: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"error: {error}")
        print("CLOCK TREE FAIL: the check could not run")
        sys.exit(1)
