#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table, apply one to a copy, run them all.

The table (tests/mutants.tsv) only grows. A row names its line by content, so
the fault follows the line when it moves. A row whose line cannot be found, or
whose operator no longer applies, fails the run until the row is settled.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TABLE = Path(os.environ.get("MUTANTS_TABLE", "tests/mutants.tsv"))
COLUMNS = ["id", "file", "line_text", "operator", "check", "status", "note"]

# operator: (pattern, replacement, files it applies to)
OPERATORS = {
    "eq-to-ne": (r"==", "!=", "rtl"),
    "ne-to-eq": (r"!=", "==", "rtl"),
    "and-to-or": (r"&&", "||", "rtl"),
    "or-to-and": (r"\|\|", "&&", "rtl"),
    "plus-to-minus": (r"(?<=\w|\)|\]) \+ (?=\w|\()", " - ", "rtl"),
    "minus-to-plus": (r"(?<=\w|\)|\]) - (?=\w|\()", " + ", "rtl"),
    "const-plus-one": (r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None, "rtl"),
    "invert-enable": (r"(\w+_en)\b(?= *[);&|])", r"!\1", "rtl"),
    "lpf-io-type": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18", "lpf"),
    "lpf-frequency": (r"FREQUENCY (PORT|NET) (\"?[\w\[\]./]+\"?) ([0-9.]+) MHZ", None, "lpf"),
}

CHECKS = {"rtl": "tb", "lpf": "pins-check"}


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            rows.append(dict(zip(COLUMNS, line.split("\t"))))
    return rows


def write_table(rows):
    text = "\t".join(COLUMNS) + "\n"
    for row in rows:
        text += "\t".join(row.get(column, "") for column in COLUMNS) + "\n"
    TABLE.write_text(text)


def file_kind(path):
    if path.startswith("rtl/") and path.endswith(".sv") and not path.endswith("_pkg.sv"):
        return "rtl"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "lpf"
    return None


def candidate_lines(path, kind):
    for text in Path(path).read_text().splitlines():
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if kind == "rtl" and re.match(r"(module|input|output|inout|localparam|parameter|import|typedef|logic|wire|reg)\b", stripped):
            continue
        for name, (pattern, _, op_kind) in OPERATORS.items():
            if op_kind == kind and re.search(pattern, text.split("//")[0]):
                yield text, name


def mutate_line(text, operator):
    pattern, replacement, _ = OPERATORS[operator]
    code, _, comment = text.partition("//")
    match = re.search(pattern, code)
    if not match:
        return None
    if operator == "const-plus-one":
        new = str(int(match.group(1)) + 1)
    elif operator == "lpf-frequency":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    else:
        new = match.expand(replacement)
    mutated = code[:match.start()] + new + code[match.end():]
    return mutated + ("//" + comment if comment else "")


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line_text"]) for row in rows}
    rng = random.Random(args.seed)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    if args.file:
        files = [path for path in files if path in args.file]
        if len(files) != len(set(args.file)):
            sys.exit(f"mutants: not all of {args.file} are tracked files")
    by_kind = {"rtl": [], "lpf": []}
    for path in files:
        kind = file_kind(path)
        if kind:
            for text, operator in candidate_lines(path, kind):
                if (path, text) not in taken and Path(path).read_text().splitlines().count(text) == 1:
                    by_kind[kind].append((path, text, operator))
    wanted = [("rtl", args.rtl), ("lpf", args.lpf)]
    # a row that left the table keeps its number
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1
    for kind, count in wanted:
        pool = sorted(set(by_kind[kind]))
        if len(pool) < count:
            sys.exit(f"mutants: only {len(pool)} candidate lines of kind {kind}")
        for path, text, operator in rng.sample(pool, count):
            rows.append({"id": f"M{next_id:02d}", "file": path, "line_text": text,
                         "operator": operator, "check": args.check or CHECKS[kind], "status": "drawn",
                         "note": f"seed {args.seed}"})
            next_id += 1
    write_table(rows)
    print(f"mutants: table has {len(rows)} rows")


def apply_row(row, destination):
    destination = Path(destination)
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for path in files:
        target = destination / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if Path(path).is_file():
            shutil.copy2(path, target)
    source = destination / row["file"]
    if not source.exists():
        return f"file {row['file']} is gone"
    lines = source.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == row["line_text"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times in {row['file']}"
    mutated = mutate_line(row["line_text"], row["operator"])
    if mutated is None or mutated == row["line_text"]:
        return f"operator {row['operator']} does not apply"
    lines[hits[0]] = mutated + "\n"
    source.write_text("".join(lines))
    return None


def run_check(tree, targets, log):
    """Run the check targets in a tree; return (exit code, failing test names, summary seen)."""
    with open(log, "w") as out:
        result = subprocess.run(["make", "--no-print-directory", "-C", str(tree)] + targets.split(),
                                stdout=out, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    failing = set(re.findall(r"^FAIL (\S+)", text, re.M))
    summary = re.search(r"^\d+ passed, \d+ failed$", text, re.M) is not None
    return result.returncode, failing, summary


def prepare_tree(row_id):
    work = Path("build/mutants") / row_id
    work.mkdir(parents=True, exist_ok=True)
    return work


def run_one(row):
    if row["status"].startswith("equivalent"):
        return row, None
    work = prepare_tree(row["id"])
    problem = apply_row(row, work / "tree")
    if problem:
        return row, problem
    (work / "tree" / "build").mkdir(exist_ok=True)
    start = time.time()
    outcome = run_check(work / "tree", row["check"], work / "check.log")
    return row, (outcome, time.time() - start, work / "check.log")


def classify(row, result, baselines):
    if row["status"].startswith("equivalent"):
        return row["id"], "equivalent", row["status"]
    if isinstance(result, str):
        return row["id"], "error", result
    (code, failing, summary), seconds, log = result
    base_code, base_failing, base_summary = baselines[row["check"]]
    detail = f"{row['check']} in {seconds:.0f} s, log {log}"
    if base_summary and not summary:
        return row["id"], "error", "the check did not run to its end (does the mutant build?) " + detail
    if (code != 0 and base_code == 0) or (failing - base_failing):
        newly = sorted(failing - base_failing)
        return row["id"], "killed", f"newly failing {newly or ['exit code']}, " + detail
    return row["id"], "survived", detail


def baseline(check):
    work = prepare_tree("baseline-" + check.replace(" ", "+"))
    tree = work / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for path in files:
        target = tree / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if Path(path).is_file():
            shutil.copy2(path, target)
    (tree / "build").mkdir(exist_ok=True)
    return check, run_check(tree, check, work / "check.log")


def run(args):
    rows = read_table()
    if len(rows) < 3:
        print(f"mutants: table has {len(rows)} rows, at least 3 are needed")
        print("0 passed, 1 failed")
        sys.exit(1)
    kinds = {file_kind(row["file"]) for row in rows}
    if "lpf" not in kinds:
        print("mutants: no row plants a fault in the constraints")
        print("0 passed, 1 failed")
        sys.exit(1)
    checks = sorted({row["check"] for row in rows if not row["status"].startswith("equivalent")})
    with ThreadPoolExecutor(max_workers=len(rows) + len(checks)) as pool:
        base_jobs = [pool.submit(baseline, check) for check in checks]
        row_jobs = [pool.submit(run_one, row) for row in rows]
        baselines = dict(job.result() for job in base_jobs)
        outcomes = [classify(*job.result(), baselines) for job in row_jobs]
    for check, (code, failing, _) in baselines.items():
        print(f"baseline {check}: exit {code}, failing {sorted(failing)}")
    bad = 0
    for row_id, outcome, detail in outcomes:
        print(f"{row_id} {outcome}: {detail}")
        if outcome not in ("killed", "equivalent"):
            bad += 1
    print(f"{len(outcomes) - bad} passed, {bad} failed")
    sys.exit(1 if bad else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--lpf", type=int, default=1)
    # new logic gets its own rows: only these files, caught by its own check
    draw_parser.add_argument("--file", action="append")
    draw_parser.add_argument("--check")
    apply_parser = sub.add_parser("apply")
    apply_parser.add_argument("id")
    apply_parser.add_argument("destination")
    sub.add_parser("run")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "apply":
        rows = {row["id"]: row for row in read_table()}
        problem = apply_row(rows[args.id], args.destination)
        if problem:
            sys.exit(f"mutants: {problem}")
    else:
        run(args)


if __name__ == "__main__":
    main()
