#!/usr/bin/env python3
"""usage: power_breakdown.py OUT_RST TITLE LEVEL=TABLE.tsv[:LIMITS.toml] ...

Splits each level's power at TT on the workload by unit and by kind: register clock pins, register
data, clock gates, clock tree, combinational logic, SRAMs, leakage. TABLE is what
tests/power_breakdown.tcl writes. A combinational cell goes to the units of the registers, macros
and ports that its output reaches through other combinational cells, in equal shares, and a clock
tree cell to the units of the registers and macros that it clocks, by their number. The limits'
power.macro_mw gives what the specification assumes for each SRAM macro on top of its Liberty
figures. Hardened
partitions placed in a level are left out, since each counts with its own level's power.
"""

import csv
import re
import sys
import tomllib
from collections import defaultdict

UNITS = {
    "txcal_chan": [
        (r"\.u_delay\.", "delay line"),
        (r"\.u_farrow\.", "Farrow interpolator"),
        (r"\.u_(nco|rotator|sine)", "NCO and rotator"),
        (r"\.u_tx\.", "lane transmitter"),
        (r"^g_lane", "lane control and setting snapshots"),
        (r"^u_track\.", "tracking loop"),
        (r"^u_settings\.", "chain settings"),
        (r"^(u_cfg\.|cfg_|chan_id)", "configuration"),
        (r"^meas_", "measurement input"),
        (r"^(sample_|lane_reset|reset_n)", "sample input and reset"),
    ],
    "txcal": [
        (r"^u_smp_in\.", "sample input and transport"),
        (r"^u_ref_capture\.", "reference capture"),
        (r"^u_obs_capture\.", "observation capture"),
        (r"^u_corr\.", "correlator"),
        (r"^u_corr_err\.", "error detector"),
        (r"^u_lag_store\.", "lag store"),
        (r"^u_meas_seq\.", "measurement sequencer"),
        (r"^(u_apb_regs|u_cfg_bus)\.", "APB and configuration bus"),
        (r"^txport_buf", "lane port buffers"),
        (r"reset_sync|_link_|_up_|rst_n|_up\b", "resets and crossings"),
        (r"^u_chan", "partition pins"),
        (r"^[a-z]", "status and measurement registers"),
    ],
}
PORTS = {
    "txcal_chan": [(r"^tx", "lane transmitter"), (r"^(cfg|chan_id)", "configuration"), (r"^meas", "measurement input")],
    "txcal": [(r"^tx", "lane port buffers"), (r"^(apb|p)", "APB and configuration bus"), (r"^obs", "observation capture")],
}
PARTITION_PINS = [(r"^smp", "sample input and transport"), (r"^cfg", "APB and configuration bus"),
                  (r"^meas", "error detector"), (r"rst", "resets and crossings"), (r"^clk$", "clock trunk to the partitions")]
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
KINDS = ["register clock pins", "register data", "clock gates", "clock tree", "combinational", "SRAM", "SRAM assumed",
         "leakage"]


def unit_of(level, name, table=None):
    for pattern, unit in table or UNITS[level]:
        if re.search(pattern, name):
            return unit
    return "other"


def breakdown(level, path, assumed):
    cells = {}
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or "clock_pin_w" not in rows[0]:
        sys.exit(f"{path}: no cell rows")
    for row in rows:
        try:
            power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (TypeError, ValueError):
            sys.exit(f"{path}: unreadable power for {row.get('instance')}")
        loads = [load.rsplit("/", 1) for load in (row["loads"] or "").split()]
        if any(len(load) != 2 for load in loads):
            sys.exit(f"{path}: unreadable loads for {row['instance']}")
        cells[row["instance"]] = {"cell": row["cell"], "power": power, "clock_pin": row["clock_pin_w"], "loads": loads}

    def kind(name):
        cell = cells[name]["cell"]
        if cells[name]["clock_pin"]:
            return "register"
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith("fake"):
            return "sram"
        if name.startswith("u_chan") and "ASAP7" not in cell:
            return "partition"
        return "logic"

    kinds = {name: kind(name) for name in cells}

    # Clock tree: buffers and inverters whose every load is a clock pin or another tree cell.
    tree = set()
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in tree or kinds[name] != "logic" or not cell["loads"]:
                continue
            if not re.match(r"(BUF|INV|CKINV|HB)", cell["cell"]):
                continue
            if all(pin in CLOCK_PINS and load in cells and kinds[load] != "logic" or load in tree for load, pin in cell["loads"]):
                tree.add(name)
                changed = True

    def end_unit(load, pin):
        if load == "port":
            return unit_of(level, pin, PORTS[level])
        if load in cells and kinds[load] == "partition":
            return unit_of(level, pin, PARTITION_PINS)
        return unit_of(level, load)

    # Units reached through combinational cells, in reverse order of depth
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for load, pin in cells[name]["loads"]:
            if load != "port" and load in cells and kinds[load] == "logic" and load not in tree:
                found |= reach(load)
            else:
                found.add(end_unit(load, pin))
        reached[name] = frozenset(found)
        return reached[name]

    sys.setrecursionlimit(100000)

    # Registers clocked below each tree cell, by unit
    sinks = {}

    def clocked(name):
        if name in sinks:
            return sinks[name]
        count = defaultdict(int)
        for load, pin in cells[name]["loads"]:
            if load in tree:
                for unit, number in clocked(load).items():
                    count[unit] += number
            elif kinds.get(load) == "gate":
                count[unit_of(level, load)] += max(1, len(cells[load]["loads"]))
            else:
                count[end_unit(load, pin)] += 1
        sinks[name] = dict(count)
        return sinks[name]

    table = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(int)
    for name, cell in cells.items():
        internal, switching, leakage, total = cell["power"]
        dynamic = total - leakage
        what = kinds[name]
        if what == "register":
            unit = unit_of(level, name)
            registers[unit] += 1
            clock_pin = float(cell["clock_pin"]) - leakage
            table[unit]["register clock pins"] += clock_pin
            table[unit]["register data"] += dynamic - clock_pin
            table[unit]["leakage"] += leakage
        elif what == "partition":
            continue
        elif what in ("gate", "sram"):
            unit = unit_of(level, name)
            table[unit]["clock gates" if what == "gate" else "SRAM"] += dynamic
            table[unit]["leakage"] += leakage
            if what == "sram":
                if cell["cell"] not in assumed:
                    sys.exit(f"{path}: no assumed power for {cell['cell']}")
                table[unit]["SRAM assumed"] += assumed[cell["cell"]] * 1e-3
        elif name in tree:
            count = clocked(name)
            whole = sum(count.values()) or 1
            for unit, number in count.items():
                table[unit]["clock tree"] += dynamic * number / whole
                table[unit]["leakage"] += leakage * number / whole
        elif total > 0:
            units = reach(name) or {"other"}
            for unit in units:
                table[unit]["combinational"] += dynamic / len(units)
                table[unit]["leakage"] += leakage / len(units)
    whole = sum(cell["power"][3] for name, cell in cells.items() if kinds[name] != "partition")
    return table, registers, whole + sum(assumed[cell["cell"]] * 1e-3 for name, cell in cells.items() if kinds[name] == "sram")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out, title, levels = sys.argv[1], sys.argv[2], sys.argv[3:]
    lines = [f".. Written by tests/power_breakdown.py (make power-breakdown); do not edit.", ""]
    for argument in levels:
        level, rest = argument.split("=", 1)
        path, _, limits = rest.partition(":")
        assumed = {}
        if limits:
            with open(limits, "rb") as file:
                assumed = tomllib.load(file).get("power", {}).get("macro_mw", {})
        table, registers, whole = breakdown(level, path, assumed)
        units = sorted((unit for unit in table if registers[unit] or sum(table[unit].values()) >= 5e-6),
                       key=lambda unit: -sum(table[unit].values()))
        heading = f"{level}, {title}"
        lines += [heading, "~" * len(heading), ""]
        names = ["unit", "registers"] + KINDS + ["total"]
        widths = [36] + [max(9, len(name)) for name in names[1:]]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(name.ljust(width) for name, width in zip(names, widths)).rstrip(), rule]
        sums = {kind: sum(table[unit][kind] for unit in table) * 1e3 for kind in KINDS}
        for unit in units:
            values = [table[unit][kind] * 1e3 for kind in KINDS]
            row = [unit, str(registers[unit])] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"]
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        row = ["all, mW", str(sum(registers.values()))] + [f"{sums[kind]:.2f}" for kind in KINDS] + [f"{sum(sums.values()):.2f}"]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip(), rule, ""]
        if abs(sum(sums.values()) - whole * 1e3) > 0.01:
            sys.exit(f"{level}: the units add up to {sum(sums.values()):.3f} mW, the table to {whole * 1e3:.3f} mW")
    with open(out, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
