#!/usr/bin/env python3
import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "start_mutants"
SELECT_PLUSARG = "start_mutant"
TITLE = "START MUTANTS"  # a list can name itself
TOKEN_CHARACTERS = re.compile(r"[A-Za-z0-9_'$]")
OPERATOR_CHARACTERS = set("+-*/%&|^~!<>=?:")
OPENING = {"(": ")", "[": "]", "{": "}"}


class CheckError(Exception):
    pass


# MUTANT LIST
def load_mutants(path):
    scope = {}
    try:
        exec(compile(path.read_text(), str(path), "exec"), scope)
    except (OSError, SyntaxError) as error:
        raise CheckError(f"cannot read the mutant list {path}: {error}")
    mutants = scope.get("MUTANTS")
    if not isinstance(mutants, list) or not mutants:
        raise CheckError(f"{path} defines no MUTANTS list")
    global TITLE
    TITLE = str(scope.get("TITLE", TITLE)).upper()
    return mutants


def validate(mutants, rtl_files, bench_runs):
    names = set()
    for number, mutant in enumerate(mutants, start=1):
        missing = [key for key in ("name", "file", "original", "replacement", "description", "runs")
                   if key not in mutant]
        if missing:
            raise CheckError(f"mutant {number} lacks {', '.join(missing)}")
        name = mutant["name"]
        if name in names or not re.fullmatch(r"[a-z0-9_]+", name):
            raise CheckError(f"mutant {number}: name '{name}' is repeated or not a plain word")
        names.add(name)
        if mutant["file"] not in rtl_files:
            raise CheckError(f"{name}: {mutant['file']} is not an RTL file of design.json")
        text = (ROOT / mutant["file"]).read_text()
        count = text.count(mutant["original"])
        if count != 1:
            found = "not found" if count == 0 else f"found {count} times"
            raise CheckError(f"{name}: original text {mutant['original']!r} {found} in {mutant['file']}")
        if not mutant["runs"]:
            raise CheckError(f"{name}: no bench runs")
        for run in mutant["runs"]:
            if run not in bench_runs:
                raise CheckError(f"{name}: run '{run}' is not a bench run of design.json")
        mutant["number"] = number
        mutant["position"] = text.index(mutant["original"])


# RUN-TIME SELECTION
# In the shared build every mutant is guarded by its number, and +start_mutant=0 leaves the RTL as
# written. The guard wraps the smallest part that differs, widened to whole tokens, when that is a
# single operand; otherwise the whole original, which must then be bracketed.
def bracketed(text):
    if not text or text[0] not in OPENING:
        return False
    depth = []
    for index, character in enumerate(text):
        if character in OPENING:
            depth.append(OPENING[character])
        elif character in OPENING.values():
            if not depth or depth.pop() != character:
                return False
            if not depth and index != len(text) - 1:
                return False
    return not depth


def single_operand(text):
    text = text.strip()
    if not text:
        return False
    if text[0] in "~!":
        text = text[1:].lstrip()
    depth = 0
    for character in text:
        if character in OPENING:
            depth += 1
        elif character in OPENING.values():
            depth -= 1
            if depth < 0:
                return False
        elif depth == 0 and character in OPERATOR_CHARACTERS:
            return False
        elif depth == 0 and character.isspace():
            return False
    return depth == 0


def guarded_span(mutant):
    original = mutant["original"]
    replacement = mutant["replacement"]
    prefix = 0
    while prefix < min(len(original), len(replacement)) and original[prefix] == replacement[prefix]:
        prefix += 1
    suffix = 0
    while (suffix < min(len(original), len(replacement)) - prefix
           and original[-1 - suffix] == replacement[-1 - suffix]):
        suffix += 1
    start = prefix
    while start > 0 and TOKEN_CHARACTERS.match(original[start - 1]):
        start -= 1
    end_original = len(original) - suffix
    end_replacement = len(replacement) - suffix
    while end_original < len(original) and TOKEN_CHARACTERS.match(original[end_original]):
        end_original += 1
        end_replacement += 1
    old = original[start:end_original]
    new = replacement[start:end_replacement]
    if single_operand(old) and single_operand(new):
        return start, end_original, new
    if bracketed(original) and bracketed(replacement):
        return 0, len(original), replacement
    raise CheckError(f"{mutant['name']}: the change {old!r} -> {new!r} is not a single operand and the "
                     f"original is not bracketed, so it cannot be selected at run time (use --separate)")


def write_shared_copy(directory, mutants, rtl_files):
    by_file = {}
    for mutant in mutants:
        by_file.setdefault(mutant["file"], []).append(mutant)
    for file in rtl_files:
        text = (ROOT / file).read_text()
        edits = []
        for mutant in by_file.get(file, []):
            if mutant["replacement"] == mutant["original"]:
                continue
            start, end, new = guarded_span(mutant)
            start += mutant["position"]
            end += mutant["position"]
            edits.append((start, end, new, mutant))
        edits.sort(key=lambda edit: (edit[0], edit[1], edit[3]["number"]))
        sites = []
        for edit in edits:
            if sites and sites[-1][0] == edit[0] and sites[-1][1] == edit[1]:
                sites[-1][2].append(edit)
            elif sites and sites[-1][1] > edit[0]:
                raise CheckError(f"{sites[-1][2][-1][3]['name']} and {edit[3]['name']} change overlapping "
                                 f"text (use --separate)")
            else:
                sites.append((edit[0], edit[1], [edit]))

        # Mutants that replace the same operand are chained in one guard
        for start, end, site in reversed(sites):
            guard = text[start:end]
            for _, _, new, mutant in reversed(site):
                guard = f"(({SELECT_PLUSARG}::number == {mutant['number']}) ? ({new}) : ({guard}))"
            text = text[:start] + guard + text[end:]
        (directory / file).parent.mkdir(parents=True, exist_ok=True)
        (directory / file).write_text(text)
    select = directory / "rtl" / f"{SELECT_PLUSARG}.sv"
    select.write_text(
        f"package {SELECT_PLUSARG};\n"
        f"  int number = 0;\n"
        f"endpackage\n\n"
        f"module {SELECT_PLUSARG}_select;\n"
        f"  initial begin\n"
        f"    if (!$value$plusargs(\"{SELECT_PLUSARG}=%d\", {SELECT_PLUSARG}::number)) begin\n"
        f"      {SELECT_PLUSARG}::number = 0;\n"
        f"    end\n"
        f"  end\n"
        f"endmodule\n\n"
        f"bind {design_top()} {SELECT_PLUSARG}_select u_{SELECT_PLUSARG}_select ();\n")
    return select


def write_mutant_copy(directory, mutant, rtl_files):
    for file in rtl_files:
        text = (ROOT / file).read_text()
        if file == mutant["file"]:
            text = text.replace(mutant["original"], mutant["replacement"], 1)
        (directory / file).parent.mkdir(parents=True, exist_ok=True)
        (directory / file).write_text(text)


# DESIGN AND BENCH
DESIGN = json.loads((ROOT / "design.json").read_text())


def design_top():
    return DESIGN["top"]


def bench_sources(copy, extra):
    rtl_files = DESIGN["files"]
    bench_files = DESIGN["bench"]["files"]
    packages = [file for file in rtl_files + bench_files if file.endswith("_pkg.sv")]
    sources = []
    for file in packages + [file for file in rtl_files + bench_files if file not in packages]:
        sources.append(str(copy / file) if file in rtl_files else file)
    return extra + sources


def build(name, copy, extra, build_jobs):
    directory = WORK / name
    objects = directory / "obj"
    directory.mkdir(parents=True, exist_ok=True)
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-O0",
               "--timescale", DESIGN["bench"].get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", DESIGN["bench"]["top"], "-o", "bench", "--Mdir", str(objects),
               "--build-jobs", str(build_jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-I{copy / 'rtl'}", "-Itb", "-Itb/models"]
    command += bench_sources(copy, extra)
    log = directory / "build.log"
    (directory / "build.log.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (objects / "bench").exists():
        raise CheckError(f"the bench build {name} failed (see {os.path.relpath(log, ROOT)})")
    return objects / "bench", time.time() - started


# BENCH RUNS
def limits():
    resource.setrlimit(resource.RLIMIT_STACK, (1 << 30, resource.RLIM_INFINITY))
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))


def run_bench(executable, run, select, log, timeout):
    period = DESIGN["clocks"][0]["period_ns"]
    command = [str(executable), "+verilator+seed+1"] + run.split()
    if select is not None:
        command.append(f"+{SELECT_PLUSARG}={select}")
    command.append(f"+period_ns={period}")
    log.parent.mkdir(parents=True, exist_ok=True)
    Path(str(log) + ".cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, preexec_fn=limits)
        output = result.stdout.decode(errors="replace")
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace")
        log.write_text(output)
        return "FAIL", f"timed out after {timeout} s"
    log.write_text(output)
    return judge(output, code)


def judge(output, code):
    lines = [line for line in output.splitlines() if line.strip()]
    own = [line for line in lines if not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line
                    or "Assertion failed" in line or "%Fatal" in line), None)
    if code < 0:
        return "FAIL", f"crashed (signal {-code})"
    if failure:
        first_error = next((line for line in lines if line.startswith("ERROR") or "%Error" in line
                            or "Assertion failed" in line), failure)
        return "FAIL", first_error.strip()[:160]
    if code != 0:
        return "FAIL", f"exit code {code}"
    if own and own[-1].strip() == "BENCH PASS":
        return "PASS", "BENCH PASS"
    raise CheckError(f"unparsed run outcome, exit code 0, last line {own[-1] if own else '(none)'!r}")


def run_name(run):
    return run.replace("+", "").replace(" ", ",")


def try_mutant(mutant, executable, select, runs, timeout):
    for run in runs:
        log = WORK / "runs" / mutant["name"] / f"{run_name(run)}.log"
        verdict, detail = run_bench(executable, run, select, log, timeout)
        if verdict == "FAIL":
            return "CAUGHT", run, detail
    return "SURVIVED", ", ".join(runs), "every run passed"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Directed mutants from a list.")
    parser.add_argument("--list", type=Path, default=Path(__file__).with_name("mutants.py"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="+", default=[])
    parser.add_argument("--separate", action="store_true",
                        help="one build for each mutant and one of the RTL as written")
    parser.add_argument("--all-runs", action="store_true", help="try every bench run, in turn until one fails")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one bench run")
    parser.add_argument("--work", type=Path, default=Path("build/start_mutants"))
    arguments = parser.parse_args()
    global WORK
    WORK = (ROOT / arguments.work).resolve()
    started = time.time()

    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    rtl_files = DESIGN["files"]
    bench_runs = DESIGN["bench"]["plusargs"]
    mutants = load_mutants(arguments.list)
    validate(mutants, rtl_files, bench_runs)
    if arguments.only:
        unknown = set(arguments.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            raise CheckError(f"unknown mutants: {', '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant["name"] in arguments.only]
    for mutant in mutants:
        if arguments.all_runs:
            mutant["runs"] = list(bench_runs)

    WORK.mkdir(parents=True, exist_ok=True)
    if (WORK / "runs").exists():
        shutil.rmtree(WORK / "runs")

    # MUTATED COPIES
    for mutant in mutants:
        copy = WORK / mutant["name"]
        if copy.exists():
            shutil.rmtree(copy)
        write_mutant_copy(copy, mutant, rtl_files)

    # BUILDS
    builds = []
    if arguments.separate:
        builds.append(("reference", ROOT, []))
        builds += [(mutant["name"], WORK / mutant["name"], []) for mutant in mutants]
    else:
        shared = WORK / "shared"
        if shared.exists():
            shutil.rmtree(shared)
        select = write_shared_copy(shared, mutants, rtl_files)
        builds.append(("shared", shared, [str(select)]))
    parallel = max(1, min(arguments.jobs, len(builds)))
    build_jobs = max(1, arguments.jobs // parallel)
    executables = {}
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {name: pool.submit(build, name, copy, extra, build_jobs)
                   for name, copy, extra in builds}
        for name, future in futures.items():
            executables[name], seconds = future.result()
            print(f"built {name} in {seconds:.0f} s", flush=True)

    def executable_of(mutant):
        if arguments.separate:
            return executables[mutant["name"]], None
        return executables["shared"], mutant["number"]

    # REFERENCE
    reference, reference_select = (executables["reference"], None) if arguments.separate \
        else (executables["shared"], 0)
    needed = [run for run in bench_runs if any(run in mutant["runs"] for mutant in mutants)]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(
            lambda run: (run, run_bench(reference, run, reference_select,
                                        WORK / "runs" / "reference" / f"{run_name(run)}.log",
                                        arguments.timeout)), needed))
    for run, (verdict, detail) in results:
        print(f"reference {run}: {detail}", flush=True)
        if verdict != "PASS":
            raise CheckError(f"the RTL as written fails {run}: {detail}")

    # MUTANTS
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(
            lambda mutant: (mutant, *try_mutant(mutant, *executable_of(mutant), mutant["runs"],
                                                arguments.timeout)), mutants))
    survivors = 0
    for mutant, verdict, run, detail in outcomes:
        survivors += verdict == "SURVIVED"
        print(f"{verdict:<9} {mutant['name']:<28} {mutant['file']:<30} {run}: {detail}")
        print(f"          {mutant['description']}")
    caught = len(outcomes) - survivors
    minutes = (time.time() - started) / 60
    verdict = "PASS" if survivors == 0 else "FAIL"
    print(f"{TITLE} {verdict}: {caught} of {len(outcomes)} caught, {minutes:.1f} min")
    return 0 if survivors == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{TITLE} FAIL: {error}")
        sys.exit(1)
