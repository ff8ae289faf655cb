#!/usr/bin/env python3
# =============================================================================
# run_proofs.py : equivalence proofs of mutants against the RTL
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PROOFS = os.path.join(ROOT, "tests", "proofs")
RTL_CHECK = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert property[ \t]*\(.*?\)\s*(else\s*\$error\(.*?\))?;[ \t]*\n",
                       re.S | re.M)


def run_limited(command, limit, **options):
    # A run past its time is stopped with every process that it started,
    # since the solvers below it would otherwise go on.
    with subprocess.Popen(command, start_new_session=True, **options) as process:
        try:
            output, errors = process.communicate(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise
    return subprocess.CompletedProcess(command, process.returncode, output, errors)


def make_mutant(proof, run, folder):
    source = os.path.join(ROOT, run["file"])
    with open(source) as handle:
        text = handle.read()
    old = run["old"].strip("\n")
    new = run["new"].strip("\n")
    if text.count(old) != 1:
        raise RuntimeError(f"{run['file']}: the text to change is found {text.count(old)} times, not once")
    text = text.replace(old, new)
    header = f"module {proof['module']}\n"
    if text.count(header) != 1:
        raise RuntimeError(f"{run['file']}: module {proof['module']} not found once")
    text = text.replace(header, f"module {proof['module']}_mutant\n")
    path = os.path.join(folder, "mutant.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def write_script(proof, run, folder, miter, mutant):
    module = proof["module"]
    if proof.get("miter_front") == "slang":
        # A miter that reads the design's own state is elaborated with it,
        # so the RTL's concurrent checks are taken out of the copies instead.
        os.makedirs(os.path.join(folder, "src"), exist_ok=True)
        sources = []
        for name in proof["files"] + [mutant]:
            with open(os.path.join(ROOT, name)) as handle:
                text = RTL_CHECK.sub("", handle.read())
            path = os.path.join(folder, "src", os.path.basename(name))
            with open(path, "w") as handle:
                handle.write(text)
            sources.append(path)
        params = " ".join(f"-G {value}" for value in run.get("miter_params", []))
        lines = [
            f"read_slang {params} --top miter {' '.join(sources)} {miter}",
            "hierarchy -check -top miter",
            "proc",
            "chformal -lower",
        ]
    else:
        files = " ".join(os.path.join(ROOT, name) for name in proof["files"])
        params = " ".join(f"-G {value}" for value in proof.get("params", []))
        lines = [
            f"read_slang --ignore-assertions {params} --top {module} --top {module}_mutant {files} {mutant}",
            f"read_verilog -formal -sv {miter}",
        ]
        for setting in run.get("miter_params", []):
            name, value = setting.split("=")
            lines.append(f"chparam -set {name} {value} miter")
        lines += [
            "hierarchy -check -top miter",
            "proc",
        ]
    lines += [
        "flatten",
        "memory_map",
        "opt_clean",
        "setundef -init -zero",
        # The clock gates hold latches, so every register samples a clock
        # that is an ordinary signal here.
        "clk2fflogic",
        "setundef -init -zero",
        "miter -assert -flatten miter proof",
        "hierarchy -top proof",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit proof.aig",
    ]
    path = os.path.join(folder, "proof.ys")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run_one(name, proof, run, build, limit):
    folder = os.path.join(os.path.abspath(build), name, run["name"])
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    miter = os.path.join(PROOFS, name, "miter.sv")
    start = time.time()
    try:
        mutant = make_mutant(proof, run, folder)
        script = write_script(proof, run, folder, miter, mutant)
        with open(os.path.join(folder, "yosys.log"), "w") as log:
            result = run_limited(["yosys", "-q", "-l", "yosys.log.full", "-s", script], limit, cwd=folder,
                                 stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(os.path.join(folder, "proof.aig")):
            return "error", f"the miter was not built (see {folder}/yosys.log)", time.time() - start
        abc = "read_aiger proof.aig; print_stats; strash; dprove -v"
        with open(os.path.join(folder, "abc.log"), "w") as log:
            result = run_limited(["yosys-abc", "-c", abc], max(1, limit - (time.time() - start)), cwd=folder,
                                 stdout=log, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        return "timed out", f"no answer within {limit} s", time.time() - start
    except (OSError, RuntimeError) as problem:
        return "error", str(problem), time.time() - start
    with open(os.path.join(folder, "abc.log")) as log:
        text = log.read()
    seconds = time.time() - start
    if result.returncode != 0:
        return "error", f"the prover stopped with code {result.returncode}", seconds
    if re.search(r"^Networks are equivalent\.", text, re.M):
        return "equivalent", "", seconds
    match = re.search(r"^Networks are not equivalent\..*$", text, re.M | re.I)
    if match:
        frame = re.search(r"was asserted in frame (\d+)", text)
        detail = f"outputs differ at step {frame.group(1)}, two steps a clock cycle" if frame else match.group(0)
        return "different", detail, seconds
    return "undecided", "the prover gave no verdict", seconds


def write_property(name, spec, run, folder):
    changes = run.get("changes", [])
    for change in changes:
        if change["file"] not in spec["files"]:
            raise RuntimeError(f"{change['file']} is not among the proof's files")
    os.makedirs(os.path.join(folder, "src"))
    sources = []
    for path in spec["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        for change in changes:
            if change["file"] != path:
                continue
            old = change["old"].strip("\n")
            if text.count(old) != 1:
                raise RuntimeError(f"{path}: the text to change is found {text.count(old)} times, not once")
            text = text.replace(old, change["new"].strip("\n"))
        # The RTL's own concurrent checks stay out: the proof asks only what
        # its wrapper asserts.
        text = RTL_CHECK.sub("", text)
        with open(os.path.join(folder, "src", os.path.basename(path)), "w") as handle:
            handle.write(text)
        sources.append(os.path.basename(path))
    for own in spec.get("own_files", []) + [spec["check"]]:
        shutil.copy(os.path.join(PROOFS, name, own), os.path.join(folder, "src", own))
        sources.append(own)
    # Files with the formal front end's own constructs, such as a clock
    # driven by the solver's steps, are read first.
    formal = spec.get("formal_files", [])
    for own in formal:
        shutil.copy(os.path.join(PROOFS, name, own), os.path.join(folder, "src", own))
    check = run.get("check", -1)
    lines = [
        "[options]", f"mode {run.get('mode', 'prove')}", "multiclock on",
        f"depth {run.get('depth', spec.get('depth', 2))}", "",
        "[engines]", run.get("engine", "smtbmc yices"), "",
        "[script]",
    ] + [f"read_verilog -formal {own}" for own in formal] + [
        f"read_slang -G CHECK={check} --top {spec['top']} {' '.join(sources)}",
        f"hierarchy -top {spec['top']}",
        "cutpoint -blackbox",
        f"prep -top {spec['top']}", "",
        "[files]",
    ] + [f"src/{source}" for source in formal + sources]
    path = os.path.join(folder, "proof.sby")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run_property(name, spec, run, build, limit):
    folder = os.path.join(os.path.abspath(build), name, run["name"])
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    start = time.time()
    try:
        script = write_property(name, spec, run, folder)
        result = run_limited(["sby", "-f", script], limit, cwd=folder, stdout=subprocess.PIPE,
                             stderr=subprocess.PIPE, text=True)
    except subprocess.TimeoutExpired:
        return "timed out", f"no answer within {limit} s", time.time() - start
    except (OSError, RuntimeError) as problem:
        return "error", str(problem), time.time() - start
    seconds = time.time() - start
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    match = re.search(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", result.stdout)
    if not match:
        return "error", f"no verdict (see {folder}/sby.log)", seconds
    status = match.group(1)
    if status == "PASS":
        return "proved", "", seconds
    if status == "FAIL":
        failed = re.search(r"failed assertion \S+ at (\S+)", result.stdout)
        return "failed", f"trace fails {failed.group(1)}" if failed else "", seconds
    return "undecided" if status == "UNKNOWN" else "error", f"the prover ended {status}", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proof folders to run, default all")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--limit", type=int, default=600, help="seconds for each run")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    options = parser.parse_args()

    names = options.names or sorted(entry for entry in os.listdir(PROOFS)
                                    if os.path.isfile(os.path.join(PROOFS, entry, "proof.toml")))
    if not names:
        print("PROOF FAIL: no proofs found")
        return 1

    passed = 0
    failed = 0
    for name in names:
        with open(os.path.join(PROOFS, name, "proof.toml"), "rb") as handle:
            proof = tomllib.load(handle)
        runs = [(run, run_one, proof) for run in proof.get("run", [])]
        if "property" in proof:
            spec = proof["property"]
            # Each invariant is proved in a run of its own, from a state in
            # which all of them held, so the count comes from the wrapper
            # that assumes them.
            with open(os.path.join(PROOFS, name, spec["check"])) as handle:
                count = re.search(r"localparam int INVARIANTS = (\d+);", handle.read())
            if not count:
                print(f"FAIL {name}: {spec['check']} gives no INVARIANTS count")
                failed += 1
                continue
            runs += [(run, run_property, spec) for run in spec.get("run", [])]
            runs += [({"name": f"invariant_{number:02d}", "expect": "proved", "check": number}, run_property, spec)
                     for number in range(int(count.group(1)))]
        if not any(run["expect"] in ("different", "failed") for run, _, _ in runs):
            print(f"FAIL {name}: no run that must fail")
            failed += 1
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = [pool.submit(runner, name, spec, run, options.build, run.get("limit", options.limit))
                       for run, runner, spec in runs]
        for (run, _, _), result in zip(runs, results):
            verdict, detail, seconds = result.result()
            good = verdict == run["expect"]
            passed += good
            failed += not good
            note = f", {detail}" if detail else ""
            print(f"{'PASS' if good else 'FAIL'} {name}/{run['name']}: {verdict}, expected {run['expect']}"
                  f" ({seconds:.0f} s{note})", flush=True)

    print(f"{passed} passed, {failed} failed")
    print("PROOF PASS" if failed == 0 else "PROOF FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
