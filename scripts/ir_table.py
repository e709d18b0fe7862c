#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import textwrap
from collections import namedtuple
from pathlib import Path

SUPPLY_V = 0.70
RAILS = ("VDD", "VSS")
POWER_SCALE = 1.25
EVERY_CELL_BAR_PCT = 3.0
CLOCK_TREE_BAR_PCT = 2.0
CLUSTER_SHARE_PCT = 1.0
TILE_SHARE_PCT = 0.6
TILES = 8
TILE_NAME = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")
TOP_ROW = "top"
LEVELS = ("tile", "cluster")
POWER_WORKLOADS = ("virus", "sustained")

# bump array over the cluster
BUMP_FIRST_UM = 25.0
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0

# clock-tree cells of the kit: clock input and output of each
CLOCK_CELLS = (
    (re.compile(r"^(BUF|INV|CKINV|HB)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
)

# Filler, tap and decap cells draw no current, so they are left out of the worst cell.
# They are told apart by their master in the final DEF: the filler step names its decaps
# FILLER_ as well, and the netlist does not hold them.
NO_CURRENT_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", re.S)

Pin = namedtuple("Pin", "drop x y")
Component = namedtuple("Component", "master x y orientation")


class TableError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def needed(path):
    if not path.is_file():
        raise TableError(f"{path} not found")
    return path


# signoff's NET.voltage.csv is read by its header, with the columns that OpenROAD's
# analyze_power_grid -voltage_file writes: Instance, Terminal, Layer, X location,
# Y location, Voltage
def read_voltages(path, rail):
    columns = ("Instance", "Voltage", "X location", "Y location")
    worst = {}
    with needed(path).open(newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not set(columns) <= set(reader.fieldnames):
            raise TableError(f"{path}: the header {reader.fieldnames} lacks one of the columns {list(columns)}")
        for row in reader:
            instance = (row["Instance"] or "").strip()
            values = {}
            for column in columns[1:] if instance else columns[1:2]:
                try:
                    values[column] = float(row[column])
                except (TypeError, ValueError):
                    values[column] = math.nan
                if not math.isfinite(values[column]):
                    raise TableError(f"{path}, line {reader.line_num}: {column.lower()} {row[column]!r} not read")
            # rows without an instance, such as wire segments, are left out
            if not instance:
                continue
            voltage = values["Voltage"]
            drop = SUPPLY_V - voltage if rail == "VDD" else voltage
            name = instance.replace("\\", "")
            if name not in worst or drop > worst[name].drop:
                worst[name] = Pin(drop, values["X location"], values["Y location"])
    if not worst:
        raise TableError(f"{path}: no instance pins")
    return worst


def read_def(path):
    units = die = None
    components = {}
    with needed(path).open() as handle:
        for line in handle:
            words = line.split()
            if re.match(r"^UNITS DISTANCE MICRONS \d+ ;$", " ".join(words)):
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = [int(number) for number in re.findall(r"-?\d+", line)]
                die = corners if len(corners) == 4 else None
            elif words[:1] == ["COMPONENTS"]:
                break
        if not units or die is None:
            raise TableError(f"{path}: no UNITS DISTANCE MICRONS and rectangular DIEAREA before COMPONENTS")

        # unplaced components are left out, so a lookup of one fails
        statement = ""
        for line in handle:
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if match and match.group(3) is not None:
                name = match.group(1).replace("\\", "")
                components[name] = Component(match.group(2), int(match.group(3)) / units,
                                             int(match.group(4)) / units, match.group(5))
    left, bottom, right, top = (corner / units for corner in die)
    return (min(left, right), min(bottom, top), max(left, right), max(bottom, top)), components


def placed(components, name, path):
    if name not in components:
        raise TableError(f"{path}: no placed component {name}")
    return components[name]


def clock_tree_cells(netlist, clock_ports):
    loads = {}
    for master, name, body in STATEMENT.findall(needed(netlist).read_text()):
        if master in KEYWORDS:
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, unescape(name), pin, pins))

    # cells without a clock output, such as the tree's dummy loads, pass no clock edge on
    # and are not counted
    cells = set()
    for clock_port in clock_ports:
        reached = set()
        nets = [clock_port]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for master, name, pin, pins in loads.get(net, []):
                for pattern, clock_in, clock_out in CLOCK_CELLS:
                    if pattern.match(master) and pin == clock_in and clock_out in pins:
                        reached.add(name)
                        if pins[clock_out] not in seen:
                            seen.add(pins[clock_out])
                            nets.append(pins[clock_out])
        if not reached:
            raise TableError(f"{netlist}: no clock buffer or clock gate is reached from {clock_port}")
        cells |= reached
    return cells


def landed_bumps(die):
    left, bottom, right, top = die
    half = BUMP_PAD_UM / 2
    bumps = []
    for i in range(int((right - left) / BUMP_PITCH_UM) + 1):
        for j in range(int((top - bottom) / BUMP_PITCH_UM) + 1):
            x = left + BUMP_FIRST_UM + BUMP_PITCH_UM * i
            y = bottom + BUMP_FIRST_UM + BUMP_PITCH_UM * j
            if x - half >= left and x + half <= right and y - half >= bottom and y + half <= top:
                bumps.append((i, j, x, y, "VDD" if (i + j) % 2 == 0 else "VSS"))
    return bumps


def tile_pattern(component, size, die, bumps):
    width, height = size if component.orientation in ("N", "S", "FN", "FS") else size[::-1]
    left, bottom = component.x, component.y
    right, top = left + width, bottom + height
    offset_x = (left - die[0] - BUMP_FIRST_UM) % BUMP_PITCH_UM
    offset_y = (bottom - die[1] - BUMP_FIRST_UM) % BUMP_PITCH_UM
    text = f"{component.orientation} at offset ({offset_x:.2f}, {offset_y:.2f}) um"
    for rail in RAILS:
        over = [f"({i}, {j})" for i, j, x, y, net in bumps
                if net == rail and left <= x <= right and bottom <= y <= top]
        text += f"; {rail} bumps {' '.join(over) or 'none'}"
    return text


def nearest_pattern(pin, rail, bumps):
    ranked = sorted((math.hypot(x - pin.x, y - pin.y), i, j) for i, j, x, y, net in bumps if net == rail)
    nearest = ", ".join(f"({i}, {j}) at {distance:.1f} um" for distance, i, j in ranked[:2])
    return f"worst cell at ({pin.x:.2f}, {pin.y:.2f}) um; nearest {rail} bumps {nearest or 'none'}"


def worst_cell(drops, components, path, leave_out=lambda name: False):
    candidates = [name for name in drops if not leave_out(name)
                  and not NO_CURRENT_MASTER.match(placed(components, name, path).master)]
    return max(candidates, key=lambda name: (drops[name].drop, name))


def worst_clock_cell(drops, cells, path):
    for name in sorted(cells):
        if name not in drops:
            raise TableError(f"{path}: clock-tree cell {name} has no row")
    return max(cells, key=lambda name: (drops[name].drop, name))


def read_power(folder):
    path = needed(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
        verdict = str(report["verdict"])
        if not math.isfinite(power):
            raise ValueError(power)
    except (ValueError, KeyError, TypeError):
        raise TableError(f"{path}: figures.power_mw or verdict not read") from None
    return power, verdict


def judged(row, every_cell, clock_tree):
    for key, drop in (("every_cell", every_cell), ("clock_tree", clock_tree)):
        row[f"{key}_mv"] = 1e3 * drop
        row[f"{key}_pct"] = 100 * drop / SUPPLY_V
        row[f"{key}_scaled_pct"] = POWER_SCALE * row[f"{key}_pct"]
    over = []
    if row["every_cell_scaled_pct"] > EVERY_CELL_BAR_PCT:
        over.append(f"every cell over {EVERY_CELL_BAR_PCT:g}%")
    if row["clock_tree_scaled_pct"] > CLOCK_TREE_BAR_PCT:
        over.append(f"clock tree over {CLOCK_TREE_BAR_PCT:g}%")
    row["verdict"] = ", ".join(over) if over else "pass"


def workload_rows(name, tile_out, cluster_out, tile_clock_port, top_clock_ports):
    voltages = {}
    for rail in RAILS:
        tile = read_voltages(tile_out / "ir" / f"{rail}.voltage.csv", rail)
        cluster = read_voltages(cluster_out / "ir" / f"{rail}.voltage.csv", rail)
        pins = {}
        for instance, pin in cluster.items():
            match = TILE_NAME.match(instance)
            if match:
                pins[int(match.group(1))] = pin
        missing = sorted(set(range(TILES)) - set(pins))
        if missing:
            raise TableError(f"{cluster_out}: no {rail} pin drop for tile instances {missing}")
        voltages[rail] = tile, cluster, pins

    # bump pattern of each tile instance
    tile_def = tile_out / "layout" / "final.def"
    cluster_def = cluster_out / "layout" / "final.def"
    tile_die, tile_components = read_def(tile_def)
    die, components = read_def(cluster_def)
    size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    bumps = landed_bumps(die)
    patterns = [tile_pattern(placed(components, f"g_tile[{index}].u_tile", cluster_def), size, die, bumps)
                for index in range(TILES)]

    tile_clock_cells = clock_tree_cells(tile_out / "layout" / "final.v", [tile_clock_port])
    top_clock_cells = clock_tree_cells(cluster_out / "layout" / "final.v", top_clock_ports)

    rows = []
    for rail in RAILS:
        tile, cluster, pins = voltages[rail]
        tile_path = tile_out / "ir" / f"{rail}.voltage.csv"
        cluster_path = cluster_out / "ir" / f"{rail}.voltage.csv"
        tile_worst = worst_cell(tile, tile_components, tile_def)
        tile_clock = worst_clock_cell(tile, tile_clock_cells, tile_path)
        for index in range(TILES):
            row = {
                "workload": name,
                "rail": rail,
                "instance": f"g_tile[{index}].u_tile",
                "bump_pattern": patterns[index],
                "pin_mv": 1e3 * pins[index].drop,
                "tile_mv": 1e3 * tile[tile_worst].drop,
                "tile_clock_mv": 1e3 * tile[tile_clock].drop,
                "top_mv": None,
                "top_clock_mv": None,
            }
            judged(row, pins[index].drop + tile[tile_worst].drop, pins[index].drop + tile[tile_clock].drop)
            rows.append(dict(row, worst_cell=tile_worst, worst_clock_cell=tile_clock))

        top_clock = worst_clock_cell(cluster, top_clock_cells, cluster_path)
        top_worst = worst_cell(cluster, components, cluster_def, leave_out=TILE_NAME.match)
        row = {
            "workload": name,
            "rail": rail,
            "instance": TOP_ROW,
            "bump_pattern": nearest_pattern(cluster[top_worst], rail, bumps),
            "pin_mv": None,
            "tile_mv": None,
            "tile_clock_mv": None,
            "top_mv": 1e3 * cluster[top_worst].drop,
            "top_clock_mv": 1e3 * cluster[top_clock].drop,
        }
        judged(row, cluster[top_worst].drop, cluster[top_clock].drop)
        rows.append(dict(row, worst_cell=top_worst, worst_clock_cell=top_clock))

    powers = {"tile": read_power(tile_out), "cluster": read_power(cluster_out)}
    return rows, powers


def figure(value):
    return "" if value is None else f"{value:.2f}"


def write_csv(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: figure(value) if isinstance(value, float) or value is None else value
                             for key, value in row.items()})


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines + [""]


def millivolts(pct):
    return f"{10 * SUPPLY_V * pct:.1f} mV"


def section(title, mark):
    return [title, mark * len(title), ""]


def write_rst(path, source, rows, powers, failures):
    every_cell_pct = EVERY_CELL_BAR_PCT / POWER_SCALE
    clock_tree_pct = CLOCK_TREE_BAR_PCT / POWER_SCALE
    lines = section("Per-instance static IR drop", "=")
    lines += [
        "This table gives the static drop on each supply rail of ``tre_cluster`` at every",
        "``tre_tile`` instance and at the top's own cells, for each workload.",
        "It is generated by ``scripts/ir_table.py`` (``make ir-table`` with ``IR_TABLE_SOURCE`` set)",
        "and is not edited by hand.",
    ]
    lines += textwrap.wrap(f"It was made from {source.strip().rstrip('.')}.", 90,
                           break_long_words=False, break_on_hyphens=False)
    lines += [""]

    lines += section("Bars", "-")
    lines += [
        f"The specification holds the static drop within {EVERY_CELL_BAR_PCT:g}% of {SUPPLY_V:.2f} V on each rail",
        f"at every cell of every tile instance, and within {CLOCK_TREE_BAR_PCT:g}% at every clock-tree cell,",
        f"at {POWER_SCALE:g} times power-virus power.",
        "Static drop scales linearly with current, so each sum is given at the workload's own power",
        f"and at {POWER_SCALE:g} times it, and the latter is judged.",
        f"The sustained workload is judged the same way, at {POWER_SCALE:g} times its own power.",
        "The top's own cells are held to the same bars.",
        "",
    ]
    lines += list_table(
        ["cells", f"bar at {POWER_SCALE:g} times power-virus power", "bar at power-virus power"],
        [["every cell", f"{EVERY_CELL_BAR_PCT:g}% ({millivolts(EVERY_CELL_BAR_PCT)})",
          f"{every_cell_pct:g}% ({millivolts(every_cell_pct)})"],
         ["clock-tree cells", f"{CLOCK_TREE_BAR_PCT:g}% ({millivolts(CLOCK_TREE_BAR_PCT)})",
          f"{clock_tree_pct:g}% ({millivolts(clock_tree_pct)})"]])
    lines += [
        "The drop is shared between the levels.",
        f"At power-virus power the cluster grid takes {CLUSTER_SHARE_PCT:.1f}% ({millivolts(CLUSTER_SHARE_PCT)})"
        " from the bumps to the tile pins",
        f"and the top's cells, and the tile grid takes {TILE_SHARE_PCT:.1f}% ({millivolts(TILE_SHARE_PCT)})"
        " from its pins.",
        "Each level's sign-off holds its grid to its share, and the table adds the two.",
        "",
    ]

    lines += section("Columns", "-")
    lines += [
        "The pin drop is the cluster run's drop at the tile instance's supply pin.",
        "The tile drop is the worst cell of the tile run, fed at its pins, and the tile clock drop",
        "its worst clock-tree cell, traced from ``clk`` through buffers, inverters and clock gates.",
        "A tile row adds the pin drop to the tile drop for every cell, and to the tile clock drop",
        "for clock-tree cells.",
        "The top row gives the top's worst standard cell and its worst clock-tree cell, traced alike",
        "from ``clk`` (spine and channels) and ``hclk`` (west block) up to the tile instances.",
        "Filler, tap and decap cells draw no current and are left out.",
        "",
        f"Bump (*i*, *j*) sits at ({BUMP_FIRST_UM:g} + {BUMP_PITCH_UM:g} *i*, {BUMP_FIRST_UM:g} + {BUMP_PITCH_UM:g} *j*) um",
        "from the die origin and is VDD where *i* + *j* is even, VSS where it is odd.",
        f"Only bumps whose {BUMP_PAD_UM:g} um pad lies wholly on the die are counted.",
        "A tile row gives the instance's orientation, the offset of its outline's lower-left corner",
        f"from the bump array (modulo {BUMP_PITCH_UM:g} um), and the bumps of each net whose centres lie",
        "over its outline.",
        "The top row gives the location of its worst cell and the two nearest bumps of the rail.",
        "",
    ]

    for workload in powers:
        lines += section(f"Workload {workload}", "-")
        body = []
        for row in rows:
            if row["workload"] != workload:
                continue
            body.append([
                row["rail"], f"``{row['instance']}``", row["bump_pattern"],
                figure(row["pin_mv"]), figure(row["tile_mv"]), figure(row["tile_clock_mv"]),
                figure(row["top_mv"]), figure(row["top_clock_mv"]),
                f"{row['every_cell_mv']:.2f} mV, {row['every_cell_pct']:.2f}%",
                f"{POWER_SCALE * row['every_cell_mv']:.2f} mV, {row['every_cell_scaled_pct']:.2f}%",
                f"{row['clock_tree_mv']:.2f} mV, {row['clock_tree_pct']:.2f}%",
                f"{POWER_SCALE * row['clock_tree_mv']:.2f} mV, {row['clock_tree_scaled_pct']:.2f}%",
                row["verdict"],
            ])
        lines += list_table(
            ["rail", "instance", "bump pattern", "pin (mV)", "tile (mV)", "tile clock (mV)",
             "top (mV)", "top clock (mV)", "every cell at the workload's power",
             f"every cell at {POWER_SCALE:g} times", "clock tree at the workload's power",
             f"clock tree at {POWER_SCALE:g} times", "result"], body)

    lines += section("Power", "-")
    lines += [
        "The bars assume that the power virus draws the most, so the table fails when it draws",
        "less than the sustained workload at either level.",
        "",
    ]
    lines += list_table(
        ["level", "workload", "power (mW)", "sign-off verdict"],
        [[level, workload, f"{powers[workload][level][0]:.2f}", powers[workload][level][1]]
         for level in LEVELS for workload in powers])

    lines += section("Result", "-")
    if failures:
        lines += ["The table fails:", ""] + [f"- {failure}" for failure in failures] + [""]
    else:
        lines += ["Every row meets both bars, and the power virus draws at least as much as the",
                  "sustained workload at both levels.", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Per-instance static IR table of the cluster.")
    parser.add_argument("--workload", nargs=3, action="append", required=True,
                        metavar=("NAME", "TILE_OUT", "CLUSTER_OUT"),
                        help="a workload and the sign-off run folders of the tile and the cluster")
    parser.add_argument("--clock-port", default="clk", help="the tile's clock port")
    parser.add_argument("--top-clock-ports", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--output", type=Path, help="the table as CSV")
    parser.add_argument("--rst", type=Path, help="the table as a reStructuredText document")
    parser.add_argument("--source", help="the runs that the table is made from, for the document")
    arguments = parser.parse_args()
    if arguments.rst and not (arguments.source or "").strip():
        parser.error("--rst needs --source")

    names = [name for name, _, _ in arguments.workload]
    for name in names:
        if names.count(name) > 1:
            print(f"ir_table: FAIL, workload {name} is given twice")
            return 1
    for name in POWER_WORKLOADS:
        if name not in names:
            print(f"ir_table: FAIL, no workload named {name}")
            return 1

    rows = []
    powers = {}
    try:
        for name, tile_out, cluster_out in arguments.workload:
            workload, powers[name] = workload_rows(name, Path(tile_out), Path(cluster_out),
                                                   arguments.clock_port, arguments.top_clock_ports)
            rows += workload
    except TableError as error:
        print(f"ir_table: FAIL, {error}")
        return 1

    failures = []
    for row in rows:
        if row["verdict"] != "pass":
            failures.append(f"{row['workload']} {row['rail']} {row['instance']}: {row['verdict']}"
                            f" at {POWER_SCALE:g} times power")
    over_rows = len(failures)
    virus, sustained = powers["virus"], powers["sustained"]
    for level in LEVELS:
        if virus[level][0] < sustained[level][0]:
            failures.append(f"{level} power: the power virus draws {virus[level][0]:.2f} mW,"
                            f" less than the sustained workload's {sustained[level][0]:.2f} mW")

    if arguments.output:
        write_csv(arguments.output, rows)
    if arguments.rst:
        write_rst(arguments.rst, arguments.source, rows, powers, failures)

    print(f"{'workload':<10} {'rail':<4} {'instance':<16} {'pin mV':>7} {'tile mV':>7} {'tile clock mV':>13}"
          f" {'top mV':>7} {'top clock mV':>12} {'every cell mV':>13} {'%':>6} {'% x1.25':>7}"
          f" {'clock tree mV':>13} {'%':>6} {'% x1.25':>7}  result; bump pattern")
    for row in rows:
        print(f"{row['workload']:<10} {row['rail']:<4} {row['instance']:<16} {figure(row['pin_mv']):>7}"
              f" {figure(row['tile_mv']):>7} {figure(row['tile_clock_mv']):>13} {figure(row['top_mv']):>7}"
              f" {figure(row['top_clock_mv']):>12} {row['every_cell_mv']:>13.2f} {row['every_cell_pct']:>6.2f}"
              f" {row['every_cell_scaled_pct']:>7.2f} {row['clock_tree_mv']:>13.2f} {row['clock_tree_pct']:>6.2f}"
              f" {row['clock_tree_scaled_pct']:>7.2f}  {row['verdict']}; {row['bump_pattern']}")
    for level in LEVELS:
        print(f"power, {level}: " + ", ".join(f"{name} {powers[name][level][0]:.2f} mW ({powers[name][level][1]})"
                                              for name in powers))

    for failure in failures:
        print(f"ir_table: FAIL, {failure}")
    if failures:
        print(f"ir_table: FAIL, rows over a bar: {over_rows}, levels where the power virus draws less than"
              f" the sustained workload: {len(failures) - over_rows}")
        return 1
    print("ir_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
