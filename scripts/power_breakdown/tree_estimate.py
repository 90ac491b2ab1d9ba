#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import breakdown  # noqa: E402

ROOT = breakdown.ROOT
CheckError = breakdown.CheckError


def arguments():
    parser = argparse.ArgumentParser(
        description="Clock network power of a level's placed or tree-stage database at full load: "
                    "tree cells, gates and register clock pins at the typical corner, with each "
                    "gate's registers and tree scaled by the share of cycles in which it is open.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--duty", action="append", default=[],
                        help="PATTERN=SHARE: a gate whose name holds PATTERN is open SHARE of the cycles")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tree_estimate"))
    return parser.parse_args()


def main():
    options = arguments()
    os.makedirs(options.work, exist_ok=True)
    duties = []
    for entry in options.duty:
        pattern, _, share = entry.partition("=")
        duties.append((pattern, float(share)))
    table = os.path.join(options.work, f"{options.level}.tsv")
    netlist = os.path.join(options.work, f"{options.level}.v")
    environment = dict(os.environ, LEVEL=options.level, ODB=os.path.abspath(options.odb),
                       TREE_TABLE=table, TREE_NETLIST=netlist)
    log = os.path.join(options.work, f"{options.level}.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "tree_estimate.tcl")],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(table):
        raise CheckError(f"openroad failed, see {log}")
    power = {}
    with open(table) as text:
        for line in text:
            name, cell, watts = line.rstrip("\n").split("\t")
            power[name.replace("\\", "")] = float(watts)
    module = breakdown.read_netlist(netlist)[options.level]
    ports = ["clk", "apb_clk"] if options.level == "mlsd_top" else ["clk"]
    tree, gates, sinks, other = breakdown.clock_network(module, ports)
    if other:
        raise CheckError(f"clock reaches other cells: {sorted(other)[:5]}")

    def share(gate):
        for pattern, value in duties:
            if gate and pattern in gate:
                return value
        return 1.0

    groups = {"tree": [0, 0.0, 0.0], "gates": [0, 0.0, 0.0], "register clock pins": [0, 0.0, 0.0]}
    for kind, members in (("tree", tree), ("gates", gates), ("register clock pins", sinks)):
        for instance, gate in members.items():
            if instance not in power:
                continue
            groups[kind][0] += 1
            groups[kind][1] += power[instance]
            groups[kind][2] += power[instance] * share(gate)
    total = 0.0
    for kind, (count, clocked, loaded) in groups.items():
        total += loaded
        print(f"TREE ESTIMATE {options.level} {kind}: {count} cells, {clocked * 1e3:.3f} mW clocked "
              f"every cycle, {loaded * 1e3:.3f} mW at the gate shares")
    print(f"TREE ESTIMATE {options.level} clock network {total * 1e3:.3f} mW at the gate shares")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"TREE ESTIMATE FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
