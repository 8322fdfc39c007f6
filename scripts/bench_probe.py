#!/usr/bin/env python3
# ============================================================================
# bench_probe.py : bench runs across seeds in two builds
# ============================================================================
"""Run each test at each seed on every build given, and compare the lines
that the bench prints between builds of the same sources.

A build is LABEL=SOURCES:SIMULATOR:BINARY. Runs of one SOURCES label with
different SIMULATOR labels must print the same bench lines."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

RUN_SECONDS = 300

# Lines of the simulator itself at the end of a run, not the bench's
SIMULATOR_LINE = re.compile(r"^(- |%Warning|%Info)")
ERROR_LINE = re.compile(r"^(ERROR|BENCH FAIL|%Error)|Assertion failed|\$error")


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def parse_build(text):
    sources, simulator, binary = text.split(":", 2)
    if not os.access(binary, os.X_OK):
        sys.exit(f"bench_probe: {binary} is not an executable")
    return sources, simulator, binary


def run_one(job):
    sources, simulator, binary, test, seed, log_dir = job
    log = os.path.join(log_dir, f"{sources}_{simulator}_{test}_{seed}.log")
    command = [binary, f"+test={test}", f"+seed={seed}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_SECONDS, errors="replace")
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) \
            else (timeout.stdout or "")
        output += f"\nprobe: time-out after {RUN_SECONDS} s\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(output)

    bench_lines = [line for line in output.splitlines() if line and not SIMULATOR_LINE.match(line)]
    verdicts = [line for line in bench_lines if line.startswith("BENCH ")]
    errors = [line for line in output.splitlines() if ERROR_LINE.search(line)]
    passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and not errors
    first_error = errors[0] if errors else (verdicts[-1] if verdicts else f"no verdict, exit {status}")
    return {"sources": sources, "simulator": simulator, "test": test, "seed": seed,
            "passed": passed, "lines": bench_lines, "error": "" if passed else first_error,
            "log": log}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tests", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--build", action="append", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    builds = [parse_build(text) for text in args.build]
    tests = args.tests.split()
    seeds = parse_seeds(args.seeds)
    os.makedirs(args.logs, exist_ok=True)

    jobs = [(sources, simulator, binary, test, seed, args.logs)
            for sources, simulator, binary in builds for test in tests for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_one, jobs))

    by_key = {(r["sources"], r["simulator"], r["test"], r["seed"]): r for r in results}
    source_labels = list(dict.fromkeys(b[0] for b in builds))
    simulators = list(dict.fromkeys(b[1] for b in builds))

    rows = []
    failures = []
    mismatches = 0
    for sources in source_labels:
        for test in tests:
            for seed in seeds:
                runs = [by_key.get((sources, simulator, test, seed)) for simulator in simulators]
                runs = [r for r in runs if r is not None]
                same = all(r["lines"] == runs[0]["lines"] for r in runs)
                mismatches += 0 if same else 1
                cells = ["pass" if r["passed"] else "FAIL" for r in runs]
                rows.append((sources, test, seed, cells, "same" if same else "DIFFER"))
                for r in runs:
                    if not r["passed"]:
                        failures.append(r)

    lines = []
    if args.title:
        lines.append(args.title)
        lines.append("")

    # Summary by test
    head = ["sources", "test"] + [f"{simulator} passed" for simulator in simulators] + ["lines same"]
    widths = [max(8, max(len(s) for s in source_labels)), 13] + [max(14, len(h)) for h in head[2:]]
    lines.append("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    lines.append("  ".join("-" * w for w in widths))
    for sources in source_labels:
        for test in tests:
            picked = [row for row in rows if row[0] == sources and row[1] == test]
            fields = [sources, test]
            for index in range(len(simulators)):
                fields.append(f"{sum(row[3][index] == 'pass' for row in picked)} of {len(picked)}")
            fields.append(f"{sum(row[4] == 'same' for row in picked)} of {len(picked)}")
            lines.append("  ".join(f.ljust(w) for f, w in zip(fields, widths)).rstrip())
    lines.append("")
    total = len(results)
    lines.append(f"runs {total}, failed {len(failures)}, seed and test pairs whose bench lines "
                 f"differ between simulators {mismatches}")
    for r in failures:
        lines.append(f"failed: {r['sources']} {r['simulator']} test={r['test']} seed={r['seed']}: {r['error']}")
    summary_end = len(lines)

    # Every run
    lines.append("")
    head = ["sources", "test", "seed"] + simulators + ["lines"]
    widths = [max(8, max(len(s) for s in source_labels)), 13, 5] + [10] * len(simulators) + [7]
    lines.append("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    lines.append("  ".join("-" * w for w in widths))
    for sources, test, seed, cells, same in rows:
        fields = [sources, test, str(seed)] + cells + [same]
        lines.append("  ".join(f.ljust(w) for f, w in zip(fields, widths)).rstrip())

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:summary_end]))
    return 1 if failures or mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
