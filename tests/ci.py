#!/usr/bin/env python3
# =============================================================================
# ci.py : runs the landing checks in order and counts them
# =============================================================================

import os
import subprocess
import sys
import time

# step name, make target
STEPS = [
    ("sign-off lock, design and bench, partition", "ci-bench-rnc_bank"),
    ("sign-off lock, design and bench, top", "ci-bench-rnc"),
    ("sequence testbench, reset, configuration and contention cases", "ci-bench-sequence"),
    ("sign-off coverage, partition", "ci-coverage-rnc_bank"),
    ("sign-off coverage, top", "ci-coverage-rnc"),
    ("withdrawn-shape check fails on a bad netlist", "check-withdrawn-selftest"),
    ("partition synthesis and placement gates", "ci-place-rnc_bank"),
    ("placement gates fail on bad constraints", "check-gates-selftest"),
    ("SRAM clock gate search fails on an ungated SRAM", "check-sram-gates-selftest"),
    ("floorplan check fails on a bad placement", "check-floorplan-selftest"),
    ("withdrawn shapes in the placed partition", "check-withdrawn-rnc_bank"),
    ("partition floorplan and scan targets", "check-floorplan-rnc_bank"),
    ("partition equivalence to the RTL", "equiv-rnc_bank"),
    ("sign-off early, partition", "ci-early-rnc_bank"),
    ("scan-shift check fails on a cut chain", "scan-selftest"),
    ("reset check fails on a tied-off reset", "reset-selftest"),
    ("scan shift through the partition's chains", "scan-rnc_bank"),
    ("no unknown control output after reset, partition", "reset-rnc_bank"),
    ("top synthesis", "synth-rnc"),
    ("withdrawn shapes in the top netlist", "check-withdrawn-rnc"),
    ("outline check fails on a bad outline", "check-outline-selftest"),
    ("notched outline of the placed top", "check-outline-placed-rnc"),
    ("sign-off early, top", "ci-early-rnc"),
    ("no unknown control output after reset, top", "reset-rnc"),
    ("sign-off mutants", "ci-mutants"),
    ("equivalence proofs of surviving mutants", "proofs"),
    ("formal proofs of the timing exceptions", "exception-proofs"),
]


def run_step(name, target, log_dir):
    log_path = os.path.join(log_dir, target + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["make", target], stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict} {name} ({target}, {seconds:.0f} s)", flush=True)
    if result.returncode != 0:
        with open(log_path) as log:
            lines = log.read().splitlines()
        for line in lines[-25:]:
            print(f"    {line}")
    return result.returncode == 0


def main():
    only = sys.argv[1:]
    log_dir = os.path.join("build", "ci")
    os.makedirs(log_dir, exist_ok=True)
    passed = 0
    failed = 0
    for name, target in STEPS:
        if only and target not in only:
            continue
        if run_step(name, target, log_dir):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
