#!/usr/bin/env python3
"""Power of the routed unit by part and load, and idle and quarter load against full load."""
import json
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
# An SRAM accessed every cycle is estimated at 1.5 mW at 850 MHz. An access
# costs the same energy at any clock, so the figure scales with the frequency.
SRAM_ACCESS_W = 1.5e-3
SRAM_RATED_PERIOD_NS = 1.176
MACROS = 8
TILES = 8
RATED_PPM = 10000
RUNS = ("full_load", "workload", "quarter", "idle")

# Every net of both netlists is in the dump, so all pins should take their
# activity from it, and a name mismatch loses whole classes of nets at once.
# A pin left out gets an activity propagated through the logic instead. With
# one tile's nets left out (12% of the pins) full load rose by 26%, about 51 nW
# a pin, so the 0.1% allowed here moves full load by about 0.2% and the idle
# ratio by at most a quarter of a point.
MIN_ANNOTATED = 0.999


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def figure(log, name, path):
    match = re.search(rf"^FIGURE {name} (\d+(?:\.\d+)?)$", log, re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no FIGURE {name}")
    return float(match.group(1))


def dump_span(path):
    """First and last time of a VCD file, in ns."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    try:
        with open(path, "rb") as dump:
            header = b""
            while b"$enddefinitions" not in header:
                block = dump.read(1 << 20)
                if not block:
                    raise CheckError(f"{path}: no end of definitions")
                header += block
            body = header[header.index(b"$enddefinitions"):]
            dump.seek(0, 2)
            dump.seek(max(0, dump.tell() - 65536))
            tail = dump.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    scale = re.search(rb"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", header)
    first = re.search(rb"^#(\d+)\s*$", body, re.MULTILINE)
    last = re.findall(rb"^#(\d+)\s*$", tail, re.MULTILINE)
    if not scale or not first or not last:
        raise CheckError(f"{path}: time scale or time steps not found")
    step_ns = int(scale.group(1)) * units[scale.group(2).decode()]
    return int(first.group(1)) * step_ns, int(last[-1]) * step_ns


def error_rate(log, path):
    """Errors per million edges that the run's plusargs asked for."""
    lines = re.findall(r"^PLUSARGS (.*)$", log, re.MULTILINE)
    if len(lines) != 1:
        raise CheckError(f"{path}: {len(lines)} PLUSARGS lines, expected one")
    rates = re.findall(r"\+error_ppm=(\S*)", lines[0])
    if not rates:
        return RATED_PPM
    if len(rates) > 1 or not rates[0].isdigit():
        raise CheckError(f"{path}: error rate not understood in {lines[0]}")
    return int(rates[0])


def read_results(path):
    values = {}
    dump_enables = {}
    parts = {}
    for line in read_text(path).splitlines():
        words = line.split()
        try:
            if len(words) == 5 and words[0] == "sram_enable":
                match = re.search(r"u_sram_(\d+)\b", words[1])
                if not match:
                    raise CheckError(f"{path}: no macro number in {words[1]}")
                dump_enables[int(match.group(1))] = (float(words[2]), float(words[3]), words[4])
            elif len(words) == 6 and words[0] == "part":
                parts[words[1]] = tuple(float(word) for word in words[2:])
            elif len(words) == 2:
                values[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}: line not understood: {line}")
    for key in ("pins", "annotated", "power_cells_w", "power_macro_w", "power_total_w", "drivers_unextracted_loaded",
                "drivers_partly_extracted", "tile_enable_duty"):
        if key not in values:
            raise CheckError(f"{path}: no {key}")
    if sorted(dump_enables) != list(range(MACROS)):
        raise CheckError(f"{path}: enables for macros {sorted(dump_enables)}, expected 0 to {MACROS - 1}")
    expected_parts = {f"u_tile_{index}" for index in range(TILES)} | {"top", "macros"}
    if set(parts) != expected_parts:
        raise CheckError(f"{path}: parts {sorted(parts)}, expected {sorted(expected_parts)}")
    if not values["power_cells_w"] > 0.0:
        raise CheckError(f"{path}: std-cell power {values['power_cells_w']} W")
    return values, dump_enables, parts


def read_run(folder, run, period_ns):
    log_path = folder / run / "sim.log"
    log = read_text(log_path)
    if not re.search(r"^BENCH PASS$", log, re.MULTILINE):
        raise CheckError(f"{log_path}: the bench did not pass")
    window = re.findall(r"^ACTIVITY_WINDOW (\S+) (\S+)$", log, re.MULTILINE)
    if len(window) != 1:
        raise CheckError(f"{log_path}: {len(window)} activity windows, expected one")
    start, end = (float(value) for value in window[0])

    # The dump must be this run's own and whole.
    dump_path = folder / run / "activity.vcd"
    dump_start, dump_end = dump_span(dump_path)
    if abs(dump_start - start) > 0.002 or abs(dump_end - end) > 0.002:
        raise CheckError(f"{dump_path} runs from {dump_start:.3f} to {dump_end:.3f} ns, "
                         f"the bench dumped {start:.3f} to {end:.3f} ns")

    # The window must lie in the part of the run that stands for the load.
    if run == "idle":
        span = (figure(log, "idle_from_ns", log_path), figure(log, "idle_to_ns", log_path))
    else:
        span = (figure(log, "steady_from_ns", log_path), figure(log, "steady_to_ns", log_path))
    if not (span[0] <= start < end <= span[1]):
        raise CheckError(f"{run}: window {start:.1f} to {end:.1f} ns lies outside "
                         f"{span[0]:.0f} to {span[1]:.0f} ns")

    counts = {}
    for path_name, count in re.findall(r"^SRAM_ENABLES (\S+) (\d+)$", log, re.MULTILINE):
        match = re.search(r"u_sram_(\d+)\b", path_name)
        if not match:
            raise CheckError(f"{log_path}: no macro number in {path_name}")
        counts[int(match.group(1))] = int(count)
    if sorted(counts) != list(range(MACROS)):
        raise CheckError(f"{log_path}: enable counts for macros {sorted(counts)}, expected 0 to {MACROS - 1}")

    values, dump_enables, parts = read_results(folder / run / "power.txt")
    cycles = (end - start) / period_ns
    result = {
        "start": start,
        "end": end,
        "cycles": cycles,
        "counts": counts,
        "dump_enables": dump_enables,
        "parts": parts,
        "error_ppm": error_rate(log, log_path),
        "annotated": values["annotated"],
        "pins": int(values["pins"]),
        "unextracted": int(values["drivers_unextracted_loaded"]) + int(values["drivers_partly_extracted"]),
        "cells_w": values["power_cells_w"],
        "macro_lib_w": values["power_macro_w"],
        "tile_enable_duty": values["tile_enable_duty"],
        "sram_w": SRAM_ACCESS_W * SRAM_RATED_PERIOD_NS / period_ns * sum(counts.values()) / cycles,
    }
    result["total_w"] = result["cells_w"] + result["sram_w"]
    if run == "full_load":
        result["round_cycles"] = figure(log, "full_load_round_cycles", log_path)
    return result


def tile_figures(result):
    """The worst tile by total power, and the mean of all eight."""
    tiles = {name: values for name, values in result["parts"].items() if name.startswith("u_tile_")}
    worst = max(tiles, key=lambda name: tiles[name][3])
    mean = tuple(sum(values[index] for values in tiles.values()) / len(tiles) for index in range(4))
    return worst, tiles[worst], mean


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def write_table(path, runs):
    estimate = "\u2020"
    titles = {
        "full_load": "Full load",
        "workload": "Rated workload",
        "quarter": "Quarter load",
        "idle": "Idle",
    }
    rows = []
    for run in ("full_load", "workload", "quarter", "idle"):
        result = runs[run]
        if run == "idle":
            load = f"{titles[run]}, no arrivals"
        else:
            interval = 256 if run == "quarter" else 64
            load = (f"{titles[run]}, {result['error_ppm'] / 1e4:g}% errors, "
                    f"one round per {interval} cycles")
        worst, worst_values, mean_values = tile_figures(result)
        top = result["parts"]["top"]
        unit = tuple(sum(values[index] for name, values in result["parts"].items() if name != "macros")
                     for index in range(4))
        unit_total = unit[3] + result["sram_w"]
        rows.append([load, f"one tile, worst ({worst})", *worst_values, None, worst_values[3]])
        rows.append(["", "one tile, mean of eight", *mean_values, None, mean_values[3]])
        rows.append(["", f"top's own logic {estimate}", *top, None, top[3]])
        rows.append(["", f"unit {estimate}", *unit, result["sram_w"], unit_total])

    header = ["Load", "Part", "Internal", "Switching", "Leakage", "Standard cells", "SRAM", "Total"]
    lines = [".. list-table:: Power at TT with extracted wires (mW)",
             "   :header-rows: 1",
             "   :widths: 26 22 9 9 9 9 7 9",
             ""]
    for row in [header] + rows:
        cells = [cell if isinstance(cell, str) else "" if cell is None else milliwatts(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    lines.append("")
    full = runs["full_load"]
    lines.append(f"{estimate} Rests on the SRAM's typical-only model or on the estimated "
                 f"{full['sram_w'] * full['cycles'] / sum(full['counts'].values()) * 1e3:.3g} mW for a macro "
                 f"accessed every cycle, so an estimate. "
                 f"The SRAM column is that figure times the accesses in the window "
                 f"({sum(full['counts'].values())} in {full['cycles']:.0f} cycles at full load). "
                 f"Standard-cell power is internal, switching and leakage power together.")
    path.write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ratios.py POWER_DIR DESIGN_JSON")
    folder = Path(sys.argv[1])
    failures = []
    lines = []
    try:
        design = json.loads(read_text(Path(sys.argv[2])))
        period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
        runs = {run: read_run(folder, run, period_ns) for run in RUNS}
    except (CheckError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"power-ratios: FAIL: {error}")
        return 1

    lines.append(f"{'run':9} {'errors':>7} {'window (ns)':>21} {'cycles':>7} {'std cells':>10} {'SRAM':>8} "
                 f"{'total':>8} {'enables':>8} {'tiles on':>9} {'from dump':>10}")
    for run, result in runs.items():
        errors = "-" if run == "idle" else f"{result['error_ppm'] / 1e4:.4g}%"
        lines.append(f"{run:9} {errors:>7} {result['start']:10.1f}-{result['end']:10.1f} {result['cycles']:7.0f}"
                     f" {result['cells_w'] * 1e3:10.4f} {result['sram_w'] * 1e3:8.4f} {result['total_w'] * 1e3:8.4f}"
                     f" {sum(result['counts'].values()):8d} {result['tile_enable_duty'] * 100:8.1f}%"
                     f" {result['annotated'] * 100:9.2f}%")

        if result["annotated"] < MIN_ANNOTATED:
            failures.append(f"{run}: {result['annotated'] * 100:.2f}% of {result['pins']} pins took their activity "
                            f"from the dump, at least {MIN_ANNOTATED * 100:.1f}% needed")
        if result["unextracted"] > 0:
            failures.append(f"{run}: {result['unextracted']} loaded drivers lack all or part of their parasitics")

        # The dump must show the same enables as the bench counted: a duty
        # given to three places allows half a thousandth of the window.
        for macro, count in sorted(result["counts"].items()):
            density, duty, origin = result["dump_enables"][macro]
            if origin != "vcd":
                failures.append(f"{run}: SRAM {macro} enable took its activity from {origin}, not the dump")
            if abs(duty * result["cycles"] - count) > 0.0005 * result["cycles"] + 1:
                failures.append(f"{run}: SRAM {macro} enabled for {duty:.3f} of the dump but {count} of "
                                f"{result['cycles']:.0f} cycles in the bench")

    idle = runs["idle"]
    for macro, count in sorted(idle["counts"].items()):
        density, duty, origin = idle["dump_enables"][macro]
        if count or density or duty:
            failures.append(f"idle: SRAM {macro} enabled ({count} cycles in the bench, "
                            f"duty {duty:.3f} and {density:.3g} toggles/s in the dump)")

    # Full load is arrival at one round per 64 cycles at the highest error rate
    # that the unit sustains, and quarter load runs at the same rate. The
    # figure is the mean the unit sustains with rounds offered as fast as it
    # takes them, which must not exceed the arrival interval.
    full = runs["full_load"]
    if full["round_cycles"] > 64:
        failures.append(f"full load: {full['round_cycles']:.2f} cycles a round at {full['error_ppm']} errors per "
                        f"million edges, so arrival is not sustained")
    if full["error_ppm"] < runs["workload"]["error_ppm"]:
        failures.append(f"full load runs at {full['error_ppm']} errors per million edges, below the rated "
                        f"workload's {runs['workload']['error_ppm']}")
    if runs["quarter"]["error_ppm"] != full["error_ppm"]:
        failures.append(f"quarter load runs at {runs['quarter']['error_ppm']} errors per million edges, "
                        f"full load at {full['error_ppm']}")

    idle_ratio = idle["cells_w"] / full["cells_w"]
    quarter_ratio = runs["quarter"]["total_w"] / full["total_w"]
    worst, worst_values, mean_values = tile_figures(full)
    lines.append("")
    lines.append(f"idle / full load, std cells   {idle_ratio * 100:6.2f}%   limit {IDLE_LIMIT * 100:.0f}%")
    lines.append(f"quarter / full load, total    {quarter_ratio * 100:6.2f}%   limit {QUARTER_LIMIT * 100:.0f}%")
    lines.append(f"SRAM enables in idle window   {sum(idle['counts'].values()):6d}    limit 0")
    lines.append(f"full load: {full['round_cycles']:.2f} cycles a round sustained; worst tile {worst} at "
                 f"{worst_values[3] * 1e3:.4f} mW, tile mean {mean_values[3] * 1e3:.4f} mW")
    sram_mw = SRAM_ACCESS_W * SRAM_RATED_PERIOD_NS / period_ns * 1e3
    lines.append(f"(mW at TT; SRAM at {sram_mw:.3g} mW per access a cycle; total is std cells and SRAM; "
                 f"the SRAM's own power view gave {full['macro_lib_w'] * 1e3:.2f} mW at full load and is left out)")
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle std-cell power is {idle_ratio * 100:.2f}% of full load")
    if quarter_ratio > QUARTER_LIMIT:
        failures.append(f"quarter-load power is {quarter_ratio * 100:.2f}% of full load")

    table_path = folder / "power_table.rst"
    write_table(table_path, runs)
    lines.append(f"table: {table_path}")

    print("\n".join(lines))
    for failure in failures:
        print(f"power-ratios: FAIL: {failure}")
    if failures:
        return 1
    print("power-ratios: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
