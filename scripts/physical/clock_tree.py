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
        if "include" in data:
            pending.append(data["include"])
    return limits


# SESSIONS
def run_corner(options, corner, spef):
    log = os.path.join(options.work, f"{corner}.log")
    environment = dict(os.environ, LEVEL=options.level, CORNER=corner, BUILD=options.build,
                       ODB=options.odb, SPEF=spef, SDC=options.sdc)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-no_init", "-exit", "scripts/physical/clock_tree.tcl"]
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
    annotation = None
    unclocked = []
    done = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SINK" and len(fields) == 6:
                _, clock, root, kind, arrival, _ = fields
                sinks.setdefault(clock, []).append((plain(root), kind, float(arrival)))
            elif fields[0] == "ROOT" and len(fields) == 3:
                roots[plain(fields[1])] = float(fields[2])
            elif fields[0] == "ANNOTATION" and len(fields) == 3:
                annotation = (int(fields[1]), int(fields[2]))
            elif fields[0] == "UNCLOCKED" and len(fields) == 2:
                unclocked.append(plain(fields[1]))
            elif fields[0] == "CORNER" and fields[1:] == ["DONE", corner]:
                done = True
            elif fields[0] in ("SINK", "ROOT", "ANNOTATION", "UNCLOCKED", "CORNER") or \
                    re.match(r"(Error|\[ERROR)", line):
                raise CheckError(f"{corner}: unparsed line in {log}: {line.strip()[:100]}")
    if not done or annotation is None:
        raise CheckError(f"{corner}: the session did not finish (see {log})")
    return {"sinks": sinks, "roots": roots, "annotation": annotation, "unclocked": unclocked}


def plain(name):
    return name.replace("\\", "")


def root_label(root):
    kind, _, name = root.partition(":")
    return f"port {name}" if kind == "port" else name


def main():
    options = arguments()
    options.sdc = options.sdc or f"constraints/{options.level}_func.sdc"
    options.config = options.config or f"signoff/{options.level}.toml"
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
        results = {}
        errors = []
        for corner, future in futures.items():
            try:
                results[corner] = future.result()
            except CheckError as error:
                errors.append(str(error))

    # FIGURES
    print(f"{'corner':6s} {'clock':8s} {'root':44s} {'sinks':>6s} {'root':>7s} {'min':>7s} {'mean':>7s} "
          f"{'max':>7s} {'skew':>7s}  (ps)")
    worst = {}
    for corner, result in results.items():
        unannotated, partial = result["annotation"]
        if unannotated or partial:
            errors.append(f"{corner}: {unannotated} drivers without parasitics and {partial} partly without")
        if result["unclocked"]:
            errors.append(f"{corner}: {len(result['unclocked'])} register clock pins reached by no clock, "
                          f"the first {result['unclocked'][0]}")
        if not result["sinks"]:
            errors.append(f"{corner}: no clock reaches a register")
        for clock, sinks in sorted(result["sinks"].items()):
            groups = {"all": sinks}
            for sink in sinks:
                groups.setdefault(sink[0], []).append(sink)
            for root, members in groups.items():
                arrivals = [arrival for _, _, arrival in members]
                macros = sum(1 for _, kind, _ in members if kind == "macro")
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
    if errors:
        print(f"CLOCK TREE FAIL: {len(errors)} errors, {summary}")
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
