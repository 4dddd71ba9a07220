#!/usr/bin/env python3
"""Port traces of sign-off mutants against the unmutated design.

For each mutant number given, every run of the testbench that sign-off's
mutant check ran (the twelve runs of the bench, with sign-off's plusargs) is
simulated twice: with the mutant switched on, and with none. The wrapper
verif/port_trace.sv writes the block's output pins and, for a partition
mutant, every partition's output pins, one line a clock cycle. The two traces
of each run are compared line by line.

The design is sign-off's own mutated netlist (mutants/mutated.v, where the
plusarg +signoff_mutant=N switches mutant N on) with the files of sign-off's
bench build (mutants/bench0/build.log.cmd), so the mutant is exactly the one
that sign-off ran. Project files of that command are taken from this
checkout, or from --tb for the testbench's files.

The simulator's command comes from the make include in tools/ as a template
with the fields {files} {top} {plusargs} {log} {cache}.

Exit status: 0 when no traced mutant changes a port in any run, 1 when one
does, 2 when a run could not be made or read (a missing file, a simulator
error, a run without the bench's verdict line, an empty or short trace).
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"mutant-trace: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def read_build_command(mutants_dir):
    """Defines, include folders and source files of sign-off's bench build."""
    path = os.path.join(mutants_dir, "bench0", "build.log.cmd")
    if not os.path.isfile(path):
        fail(f"{path} is missing: run sign-off's mutant check first")
    words = shlex.split(open(path).read())
    if len(words) < 3 or words[0] != "cd" or words[2] != "&&":
        fail(f"{path}: unexpected command form (no leading 'cd DIR &&')")
    root = words[1]
    defines, includes, files = [], [], []
    for word in words[3:]:
        if word.startswith("-D"):
            defines.append(word)
        elif word.startswith("-I"):
            includes.append(word[2:])
        elif word.endswith((".sv", ".v")) and not word.startswith("-"):
            files.append(word)
    if not files:
        fail(f"{path}: no source files found")
    return root, defines, includes, files


def local_path(path, root, tb_dir):
    """A file of the project at sign-off time, taken from this checkout."""
    if not path.startswith(root.rstrip("/") + "/"):
        return path
    relative = os.path.relpath(path, root)
    if relative.startswith("tb/") and tb_dir:
        relative_tb = os.path.join(tb_dir, os.path.relpath(relative, "tb"))
        return os.path.abspath(relative_tb)
    return os.path.abspath(relative)


def read_runs(mutants_dir):
    """The bench runs of sign-off's mutant check and their plusargs."""
    bench = os.path.join(mutants_dir, "bench0")
    runs = []
    for name in sorted(os.listdir(bench)):
        match = re.fullmatch(r"(test=[^,]+,seed=\d+)\.log\.cmd", name)
        if not match:
            continue
        words = shlex.split(open(os.path.join(bench, name)).read())
        plusargs = [w for w in words if w.startswith("+") and not w.startswith("+verilator")
                    and not w.startswith("+signoff_mutant")]
        test = re.search(r"test=([^,]+)", match.group(1)).group(1)
        runs.append((test, plusargs))
    if not runs:
        fail(f"{bench}: no bench runs found")
    return runs


def design_level(mutants_dir):
    path = os.path.join(mutants_dir, "mutated.v")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"module\s+(\w+)", line)
            if match:
                return match.group(1)
    fail(f"{path}: no module found")


def mutant_rows(mutants_dir):
    path = os.path.join(mutants_dir, "mutants.csv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    import csv
    return {row["number"]: row for row in csv.DictReader(open(path))}


def run_one(sim_template, files_f, out_dir, cache, test, plusargs, mutant):
    tag = "base" if mutant is None else f"m{mutant}"
    trace = os.path.join(out_dir, f"{tag}_{test}.trace")
    log = os.path.join(out_dir, f"{tag}_{test}.log")
    args = list(plusargs) + [f"+trace_file={trace}"]
    if mutant is not None:
        args.append(f"+signoff_mutant={mutant}")
    command = sim_template.format(files=shlex.quote(files_f), top="evb_port_trace",
                                  plusargs=" ".join(shlex.quote(a) for a in args),
                                  log=shlex.quote(log), cache=shlex.quote(cache))
    status = subprocess.run(command, shell=True).returncode
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    verdict = "PASS" if "BENCH PASS" in text else "FAIL" if "BENCH FAIL" in text else None
    cycles = re.search(r"FIGURE cycles (\d+)", text)
    return {"tag": tag, "test": test, "status": status, "verdict": verdict,
            "cycles": int(cycles.group(1)) if cycles else None, "trace": trace, "log": log}


def compare(base, other):
    """Number of differing lines and the first of them."""
    a = open(base["trace"]).read().splitlines()
    b = open(other["trace"]).read().splitlines()
    differing = 0
    first = None
    for index in range(max(len(a), len(b))):
        left = a[index] if index < len(a) else "(trace ended)"
        right = b[index] if index < len(b) else "(trace ended)"
        if left != right:
            differing += 1
            if first is None:
                first = (index, left, right)
    return len(a), len(b), differing, first


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--mutants", required=True, help="sign-off's mutants folder of a level")
    parser.add_argument("--numbers", required=True, help="mutant numbers, comma or space separated")
    parser.add_argument("--out", required=True, help="folder for traces, logs and the report")
    parser.add_argument("--tb", default="", help="folder with the testbench's files, default tb/")
    parser.add_argument("--sim", required=True, help="simulator command template")
    parser.add_argument("--draw-order", default="plain", choices=["signoff", "plain"],
                        help="whether --tb is a copy with sign-off's draw order (for the report)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    numbers = [n for n in re.split(r"[,\s]+", args.numbers.strip()) if n]
    if not numbers or not all(n.isdigit() for n in numbers):
        fail(f"mutant numbers '{args.numbers}' are not a list of numbers")
    rows = mutant_rows(args.mutants)
    for number in numbers:
        if number not in rows:
            fail(f"mutant {number} is not in {args.mutants}/mutants.csv")

    level = design_level(args.mutants)
    root, defines, includes, files = read_build_command(args.mutants)
    runs = read_runs(args.mutants)
    os.makedirs(args.out, exist_ok=True)
    out_dir = os.path.abspath(args.out)

    files_f = os.path.join(out_dir, "files.f")
    with open(files_f, "w") as handle:
        for define in defines:
            handle.write(define + "\n")
        if level == "evb_part":
            handle.write("-DTRACE_PARTITION_PORTS\n")
        for include in includes:
            handle.write("-I" + local_path(include, root, args.tb) + "\n")
        for path in files:
            path = local_path(path, root, args.tb)
            if not os.path.isfile(path):
                fail(f"{path}, a file of sign-off's bench build, is missing")
            handle.write(path + "\n")
        handle.write(os.path.abspath("verif/port_trace.sv") + "\n")

    cache = os.path.join(out_dir, "cache")
    jobs = [(test, plusargs, None) for test, plusargs in runs]
    jobs += [(test, plusargs, int(n)) for n in numbers for test, plusargs in runs]
    # one run first, so that the others find the compiled design in the cache
    results = [run_one(args.sim, files_f, out_dir, cache, *jobs[0])]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results += list(pool.map(lambda job: run_one(args.sim, files_f, out_dir, cache, *job),
                                 jobs[1:]))
    by_key = {(r["tag"], r["test"]): r for r in results}

    broken = []
    for r in results:
        if r["verdict"] is None:
            broken.append(f"{r['tag']} {r['test']}: no bench verdict line (exit {r['status']}), see {r['log']}")
        elif not os.path.isfile(r["trace"]) or os.path.getsize(r["trace"]) == 0:
            broken.append(f"{r['tag']} {r['test']}: no trace written")
        elif r["cycles"] is not None and sum(1 for _ in open(r["trace"])) < r["cycles"]:
            broken.append(f"{r['tag']} {r['test']}: trace shorter than the run's {r['cycles']} cycles")
    base_failed = [r for r in results if r["tag"] == "base" and r["verdict"] != "PASS"]

    lines = []
    lines.append(f"Port traces of {level} mutants {', '.join(numbers)} (sign-off folder {args.mutants})")
    order = ("random draws in sign-off's order" if args.draw_order == "signoff"
             else "random draws in this simulator's order, not sign-off's stimulus")
    lines.append(f"testbench files: {args.tb or 'tb'} ({order}); {len(runs)} runs; traced pins: block outputs"
                 + (" and the four partitions' outputs" if level == "evb_part" else " only"))
    lines.append("")
    for r in base_failed:
        lines.append(f"unmutated {r['test']}: bench verdict {r['verdict']} (the comparison still stands)")
    differs_any = False
    for number in numbers:
        row = rows[number]
        lines.append(f"mutant {number} ({row['draw']}, sign-off verdict {row['verdict']}): {row['change']}")
        for test, _ in runs:
            base = by_key[("base", test)]
            mutant = by_key[(f"m{number}", test)]
            if base["verdict"] is None or mutant["verdict"] is None:
                lines.append(f"  {test:9s} not compared: a run did not end")
                continue
            base_len, mutant_len, differing, first = compare(base, mutant)
            unknown = sum(1 for line in open(base["trace"]) if re.search(r"[xXzZ]", line))
            note = f"; unknown values in {unknown} unmutated lines" if unknown else ""
            if differing == 0:
                lines.append(f"  {test:9s} same, {base_len} cycles; bench {mutant['verdict']}{note}")
            else:
                differs_any = True
                lines.append(f"  {test:9s} DIFFERS in {differing} of {max(base_len, mutant_len)} cycles;"
                             f" bench {mutant['verdict']}{note}; first at line {first[0] + 1}:")
                lines.append(f"    unmutated: {first[1]}")
                lines.append(f"    mutant:    {first[2]}")
        lines.append("")
    for problem in broken:
        lines.append(f"ERROR: {problem}")
    if broken:
        verdict = "TRACE ERROR: some runs could not be made or read"
    elif differs_any:
        verdict = "TRACE DIFFERS: a mutant changes a traced port"
    else:
        verdict = "TRACE SAME: no traced port differs in any run"
    lines.append(verdict)
    report = os.path.join(out_dir, "report.txt")
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {report}")
    sys.exit(2 if broken else 1 if differs_any else 0)


if __name__ == "__main__":
    main()
