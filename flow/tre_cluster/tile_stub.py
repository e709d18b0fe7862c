#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

# south edge order, west to east
PORT_GROUPS = [
    "cap_data", "cap_valid", "cap_ready",
    "instr_data", "instr_valid", "instr_credit",
    "clk", "rst_n",
    "res_data", "res_valid", "res_ready",
    "cfg_enable",
    "stat_bundle", "stat_stall", "stat_cap_row", "stat_res_word", "stat_error",
    "scan_en", "scan_in", "scan_out",
]

# pin layers, their width and their track grid from the tile origin
PIN_LAYERS = [("M5", 0.024, 0.012, 0.048), ("M3", 0.018, 0.009, 0.036)]
PIN_DEPTH = 0.6

# tile block grid on M6, as in the kit's grid strategy
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
OBSTRUCTION_CLEARANCE = 0.072


def grid(value):
    return round(value * 1000) / 1000


def read_ports(files, libraries, top):
    with tempfile.TemporaryDirectory() as scratch:
        json_file = Path(scratch) / "ports.json"
        script = ("".join(f"read_liberty -lib {library}; " for library in libraries)
                  + f"read_slang --top {top} --blackboxed-module {top} "
                  + " ".join(str(f) for f in files)
                  + f"; hierarchy -top {top}; select -module {top}; "
                  + f"write_json -selected {json_file}")
        result = subprocess.run(["yosys", "-q", "-p", script],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"yosys failed:\n{result.stdout}{result.stderr}")
        module = json.loads(json_file.read_text())["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        direction = {"input": "INPUT", "output": "OUTPUT"}[port["direction"]]
        if width == 1:
            ports.append((name, None, direction))
        else:
            ports.extend((name, bit, direction) for bit in range(width))
    return ports


def order_ports(ports):
    rank = {name: index for index, name in enumerate(PORT_GROUPS)}
    unknown = sorted({name for name, _, _ in ports if name not in rank})
    if unknown:
        sys.exit(f"ports with no place on the edge: {' '.join(unknown)}")
    return sorted(ports, key=lambda port: (rank[port[0]], port[1] or 0))


def pin_rects(count, width):
    margin = 1.0
    step = (width - 2 * margin) / (count - 1)
    for index in range(count):
        layer, wire, offset, pitch = PIN_LAYERS[index % len(PIN_LAYERS)]
        centre = margin + index * step
        centre = offset + round((centre - offset) / pitch) * pitch
        yield layer, grid(centre - wire / 2), grid(centre + wire / 2)


def strap_rows(height):
    rows = []
    bottom = STRAP_OFFSET
    while bottom + 2 * STRAP_WIDTH + STRAP_SPACING < height - STRAP_OFFSET:
        rows.append(("VDD", grid(bottom)))
        rows.append(("VSS", grid(bottom + STRAP_WIDTH + STRAP_SPACING)))
        bottom += STRAP_PITCH
    return rows


def write_lef(path, name, width, height, ports):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    for (port, bit, direction), (layer, left, right) in zip(
            ports, pin_rects(len(ports), width)):
        pin = port if bit is None else f"{port}[{bit}]"
        use = "CLOCK" if port == "clk" else "SIGNAL"
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {left:.3f} 0.000 {right:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {pin}",
        ]

    rows = strap_rows(height)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M6 ;"]
        for strap_net, bottom in rows:
            if strap_net == net:
                top = grid(bottom + STRAP_WIDTH)
                lines.append(f"        RECT 0.000 {bottom:.3f} {width:.3f} {top:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # M3 and M5 stay open along the pin edge, and M6 is obstructed only between the straps
    clear = grid(PIN_DEPTH + OBSTRUCTION_CLEARANCE)
    lines.append("  OBS")
    for layer in ("M1", "M2", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    for layer in ("M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 {clear:.3f} {width:.3f} {height:.3f} ;"]
    lines.append("    LAYER M6 ;")
    bottom = 0.0
    for _, strap_bottom in rows:
        top = grid(strap_bottom - OBSTRUCTION_CLEARANCE)
        if top > bottom:
            lines.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {top:.3f} ;")
        bottom = grid(strap_bottom + STRAP_WIDTH + OBSTRUCTION_CLEARANCE)
    lines.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {height:.3f} ;")
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tre_tile")
    parser.add_argument("--width", type=float, default=117.0)
    parser.add_argument("--height", type=float, default=58.5)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, action="append", default=[])
    parser.add_argument("files", type=Path, nargs="+")
    args = parser.parse_args()

    ports = order_ports(read_ports(args.files, args.liberty, args.top))
    write_lef(args.output, args.top, grid(args.width), grid(args.height), ports)
    print(f"{args.output}: {len(ports)} signal pins, "
          f"{len(strap_rows(args.height)) // 2} strap pairs on M6")


if __name__ == "__main__":
    main()
