#!/usr/bin/env python3
"""Writes a level's sign-off configuration for the sustained workload, or another run.

The level's configuration (signoff/LEVEL.toml) names the power-virus run as its
workload through the specification's limits file, which it includes. The per-instance
IR table needs the drop under the sustained workload as well, so this script writes one
configuration, under build/, that holds the level's own settings and the limits file's
with only the workload changed to the sustained run. signoff then judges power and ir
with it ('make ir-sustained'); the file is generated on each run and not committed.
--workload names another run of the bench (its plusargs), and --name the folder suffix
of its runs, for the power of every long run ('make workload-power').
"""
import argparse
import json
import re
import sys
from pathlib import Path

VIRUS = 'workload = "test=virus"'


def split_top(text):
    """Top-level keys, and the tables after them."""
    match = re.search(r"^\[", text, flags=re.M)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


def main():
    parser = argparse.ArgumentParser(description="A level's sign-off configuration for the sustained workload.")
    parser.add_argument("level")
    parser.add_argument("output", type=Path)
    parser.add_argument("--config", help="the level's configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--limits", help="the limits file that it includes (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--runs", default="build/signoff",
                        help="the folder of the blocks' runs of the workload, BLOCK_NAME (default build/signoff)")
    parser.add_argument("--workload", default="test=sustained",
                        help="the bench run whose activity gives power (default test=sustained)")
    parser.add_argument("--name", default="sustained",
                        help="the workload's name in the blocks' run folders (default sustained)")
    parser.add_argument("--window", nargs=2, metavar=("FROM", "TO"),
                        help="FIGURE names of the run that bound the power window (default: the whole run)")
    arguments = parser.parse_args()
    if '"' in arguments.workload or "\\" in arguments.workload:
        print(f"sustained_config: FAIL, workload {arguments.workload!r} holds a quote or a backslash")
        return 1
    SUSTAINED = f'workload = "{arguments.workload}"'
    if arguments.window:
        if not all(re.fullmatch(r"[A-Za-z0-9_]+", name) for name in arguments.window):
            print(f"sustained_config: FAIL, window {arguments.window} is not two FIGURE names")
            return 1
        SUSTAINED += f'\nfrom_ns = "{arguments.window[0]}"\nto_ns = "{arguments.window[1]}"'
    suffix = arguments.name
    level, output = arguments.level, arguments.output
    config_path = arguments.config or f"signoff/{level}.toml"
    limits_path = arguments.limits or f"signoff/{level}.limits.toml"
    for path in (config_path, limits_path):
        if not Path(path).is_file():
            print(f"sustained_config: FAIL, {path} not found")
            return 1
    config = Path(config_path).read_text()
    include = re.compile(r'^include\s*=\s*"' + re.escape(limits_path) + r'"\s*\n', flags=re.M)
    if len(include.findall(config)) != 1:
        print(f"sustained_config: FAIL, {config_path} does not include {limits_path} once")
        return 1
    limits = Path(limits_path).read_text()
    if limits.count(VIRUS) != 1:
        print(f"sustained_config: FAIL, {limits_path} does not name the power-virus workload once")
        return 1
    # The limits file's [power] table holds the workload alone; TOML allows a table once,
    # so the workload moves into the level's own [power] table where it has one.
    power = list(re.finditer(r"^\[power\]\n(.*?)(?=^\[|\Z)", limits, flags=re.M | re.S))
    if len(power) != 1:
        print(f"sustained_config: FAIL, {limits_path} has {len(power)} [power] tables, not one")
        return 1
    settings = [line.strip() for line in power[0].group(1).splitlines()
                if line.strip() and not line.strip().startswith("#")]
    if settings != [VIRUS]:
        print(f"sustained_config: FAIL, the [power] table of {limits_path} holds {settings}, "
              f"not the power-virus workload alone")
        return 1
    limits = limits[:power[0].start()] + limits[power[0].end():]
    config = include.sub("", config)
    # the level's own power-virus window stays with the power virus
    config = re.sub(r'^(from_ns|to_ns) = "virus_(from|to)_ns"\n', "", config, flags=re.M)
    own_power = re.compile(r"^\[power\]\n", flags=re.M)
    owned = len(own_power.findall(config))
    if owned > 1:
        print(f"sustained_config: FAIL, {config_path} has more than one [power] table")
        return 1
    if owned:
        config = own_power.sub("[power]\n" + SUSTAINED + "\n", config)
    else:
        config += "\n[power]\n" + SUSTAINED + "\n"
    # A hardened block's power at the top is its own run's, which signoff takes from the
    # block's power-virus run; under this workload each copy is given the power of the
    # block's own sustained run ('make ir-sustained' runs the tile first).
    macros = re.findall(r'^\[\[macro\]\]\nname = "([^"]+)"\n', config, flags=re.M)
    powers = []
    for macro in macros:
        report = Path(arguments.runs) / f"{macro}_{suffix}" / "report.json"
        if not report.is_file():
            print(f"sustained_config: FAIL, {report} not found: run the block under this workload first")
            return 1
        power_mw = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if not isinstance(power_mw, (int, float)) or power_mw <= 0:
            print(f"sustained_config: FAIL, {report} gives no power_mw")
            return 1
        powers.append(f"macro_mw.{macro} = {power_mw:.3f}")
    if powers:
        config = own_power.sub("[power]\n" + SUSTAINED + "\n" + "\n".join(powers) + "\n", config.replace(
            "[power]\n" + SUSTAINED + "\n", "[power]\n", 1), count=1)
    config_top, config_tables = split_top(config)
    limits_top, limits_tables = split_top(limits)
    if "include" in limits_top:
        print(f"sustained_config: FAIL, {limits_path} includes another file")
        return 1
    text = (f"# generated by scripts/sustained_config.py from {config_path} and {limits_path}:\n"
            f"# the same settings and limits, with the workload {arguments.workload}\n"
            + config_top + limits_top + limits_tables + "\n" + config_tables)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"sustained_config: {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
