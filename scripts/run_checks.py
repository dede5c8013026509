#!/usr/bin/env python3
"""Run make targets side by side, print each outcome and one summary line."""
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

targets = sys.argv[1:]
if not targets:
    print("run_checks: no targets given")
    print("0 passed, 1 failed")
    sys.exit(1)

log_dir = Path("build/checks")
log_dir.mkdir(parents=True, exist_ok=True)


def run(target):
    log = log_dir / f"{target}.log"
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(["make", "--no-print-directory", target],
                                stdout=out, stderr=subprocess.STDOUT)
    return target, result.returncode, time.time() - start, log


with ThreadPoolExecutor(max_workers=len(targets)) as pool:
    outcomes = list(pool.map(run, targets))

failed = 0
for target, code, seconds, log in outcomes:
    status = "PASS" if code == 0 else "FAIL"
    print(f"{status} {target} ({seconds:.0f} s, log {log})")
    if code != 0:
        failed += 1
        tail = log.read_text(errors="replace").splitlines()[-40:]
        print("\n".join("    " + line for line in tail))

print(f"{len(targets) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
