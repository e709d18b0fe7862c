#!/usr/bin/env python3
"""Sign-off power of the bench's long runs at both levels, against the power virus."""
import argparse
import concurrent.futures
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("tre_tile", "tre_cluster")


def run_name(workload):
    return re.sub(r"[^A-Za-z0-9]+", "_", workload.replace("test=", "")).strip("_")


def power_of(report):
    if not report.is_file():
        raise RuntimeError(f"{report} not found")
    power = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise RuntimeError(f"{report} gives no power_mw")
    return float(power)


def measure(workload, name, runs, threads, python, levels):
    """Power at the tile, then at the cluster with each tile at its own power."""
    powers = {}
    for level in LEVELS:
        config = Path("build/workloads") / f"{level}_{name}.toml"
        out = Path(runs) / f"{level}_{name}"
        if level not in levels:
            report = out / "report.json"
            powers[level] = power_of(report) if report.is_file() else None
            continue
        command = [python, "scripts/sustained_config.py", level, str(config), "--workload", workload,
                   "--name", name, "--runs", runs]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            raise RuntimeError(f"{' '.join(command)}: {result.stdout.strip()} {result.stderr.strip()}")
        command = ["signoff", "run", str(config), "--only", "power", "-j", str(threads), "--out", str(out)]
        log = Path("build/workloads") / f"{level}_{name}.log"
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode:
            raise RuntimeError(f"{' '.join(command)} failed, log in {log}")
        powers[level] = power_of(out / "report.json")
    return powers


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of the bench's long runs at both levels.")
    parser.add_argument("--design", default="designs/tre_tile.json", help="the design that lists the bench runs")
    parser.add_argument("--virus", nargs=2, metavar=("TILE_RUN", "CLUSTER_RUN"),
                        default=["build/signoff/tre_tile", "build/signoff/tre_cluster"],
                        help="the sign-off folders of the power virus")
    parser.add_argument("--runs", default="build/signoff", help="where each workload's folders go")
    parser.add_argument("--min-cycles", type=int, default=4000,
                        help="runs shorter than this many cycles are left out (default 4000)")
    parser.add_argument("--cycles", type=Path, default=Path("build/signoff/tre_tile_bench/bench"),
                        help="a sign-off bench folder whose run logs give each run's cycles")
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS),
                        help="the levels to measure again; the others' folders are read as they are")
    parser.add_argument("--again", nargs="+", metavar="RUN",
                        help="measure only these runs again (names such as random_seed_1), and read the others' folders")
    parser.add_argument("--output", type=Path, default=Path("build/checks/workload_power.csv"))
    arguments = parser.parse_args()

    try:
        virus = {level: power_of(Path(folder) / "report.json") for level, folder in zip(LEVELS, arguments.virus)}
    except RuntimeError as error:
        print(f"workload_power: FAIL, {error}")
        return 1

    # every run of the bench that is as long as the power virus, and the power virus
    # itself over its whole run, as sign-off counts the others
    plusargs = json.loads(Path(arguments.design).read_text())["bench"]["plusargs"]
    workloads = []
    for entry in plusargs:
        name = run_name(entry)
        log = arguments.cycles / f"run.{entry.replace(' +', ',').lstrip('+')}.log"
        if not log.is_file():
            print(f"workload_power: FAIL, {log} not found: run 'signoff run signoff/tre_tile.toml --only bench "
                  f"--out {arguments.cycles.parent}' first")
            return 1
        match = re.search(r"^FIGURE cycles (\d+)", log.read_text(), flags=re.M)
        if not match:
            print(f"workload_power: FAIL, {log} prints no cycles")
            return 1
        if int(match.group(1)) >= arguments.min_cycles or name in ("virus", "sustained"):
            # sign-off names a run by its plusargs joined with commas
            workloads.append((entry.lstrip("+").replace(" +", ","), f"{name}_run"))

    Path("build/workloads").mkdir(parents=True, exist_ok=True)
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = {pool.submit(measure, workload, name, arguments.runs, arguments.threads, arguments.python,
                               arguments.levels if not arguments.again or name[:-4] in arguments.again else ()):
                   (workload, name) for workload, name in workloads}
        for future in concurrent.futures.as_completed(futures):
            workload, name = futures[future]
            try:
                results[workload] = future.result()
            except RuntimeError as error:
                failures.append(f"{workload}: {error}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["workload", "window", "tile_mw", "cluster_mw"])
        writer.writerow(["test=virus", "steady state", f"{virus['tre_tile']:.2f}", f"{virus['tre_cluster']:.2f}"])
        for workload, powers in sorted(results.items()):
            writer.writerow([workload, "whole run"] + [
                "" if powers[level] is None else f"{powers[level]:.2f}" for level in LEVELS])

    print(f"{'workload':<28} {'window':<13} {'tile mW':>8} {'cluster mW':>11}")
    print(f"{'test=virus':<28} {'steady state':<13} {virus['tre_tile']:>8.2f} {virus['tre_cluster']:>11.2f}")
    for workload, powers in sorted(results.items()):
        missing = [level for level in LEVELS if powers[level] is None]
        if missing:
            failures.append(f"{workload} was not measured at {', '.join(missing)}")
            print(f"{workload:<28} {'whole run':<13} " + " ".join(
                f"{'not run' if powers[level] is None else format(powers[level], '.2f'):>{width}}"
                for level, width in zip(LEVELS, (8, 11))))
            continue
        over = [level for level in LEVELS if powers[level] > virus[level]]
        if over:
            failures.append(f"{workload} draws more than the power virus at {', '.join(over)}")
        print(f"{workload:<28} {'whole run':<13} {powers['tre_tile']:>8.2f} {powers['tre_cluster']:>11.2f}"
              f"{'  FAIL' if over else ''}")
    whole = results.get("test=virus")
    if whole:
        for workload, powers in sorted(results.items()):
            over = [level for level in LEVELS if workload != "test=virus" and powers[level] is not None
                    and whole[level] is not None and powers[level] > whole[level]]
            if over:
                failures.append(f"{workload} draws more than the power virus over the whole run at {', '.join(over)}")
    else:
        failures.append("the power virus over its whole run was not measured")
    for failure in failures:
        print(f"workload_power: FAIL, {failure}")
    if failures:
        return 1
    print("workload_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
