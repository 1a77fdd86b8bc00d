#!/usr/bin/env python3
"""Static drop of the tile's and the top's grids, added per rail, against the unit's limit."""
import sys
from pathlib import Path

SUPPLY_V = 0.7
LIMIT = 0.03
# Each level's share of the limit at 1 x full load. Static drop grows with
# the current, so at 1.25 x the shares add up to the limit.
SHARES = {"tile": 0.008, "top": 0.016}
NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_level(path, level):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    values = {}
    drops = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
        elif len(words) == 8 and words[0] == "drop" and words[2] == "worst_v" and words[4] == "mean_v":
            try:
                drops[words[1]] = (float(words[3]), float(words[5]), int(words[7]))
            except ValueError:
                raise CheckError(f"{path}: line not understood: {line}")
        else:
            raise CheckError(f"{path}: line not understood: {line}")
    if values.get("level") != level:
        raise CheckError(f"{path} is the analysis of {values.get('level')}, not of the {level}")
    if set(drops) != set(NETS):
        raise CheckError(f"{path}: drops for {sorted(drops)}, expected {list(NETS)}")
    for net, (worst, mean, pins) in drops.items():
        if pins <= 0 or not worst >= mean >= 0.0:
            raise CheckError(f"{path}: {net} drop figures not plausible: worst {worst}, mean {mean}, {pins} pins")
    try:
        scale = float(values["scale"])
        power = float(values["power_w"])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: no scale or power")
    return {"scale": scale, "power": power, "worst_tile": values.get("worst_tile", ""), "drops": drops}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ir_margin.py IR_DIR")
    folder = Path(sys.argv[1])
    try:
        levels = {level: read_level(folder / level / "ir.txt", level) for level in ("tile", "top")}
        if levels["tile"]["scale"] != levels["top"]["scale"]:
            raise CheckError(f"the tile was analysed at {levels['tile']['scale']} x full load, "
                             f"the top at {levels['top']['scale']} x")
        if levels["tile"]["worst_tile"] != levels["top"]["worst_tile"]:
            raise CheckError("the levels name different worst tiles")
    except CheckError as error:
        print(f"ir-margin: FAIL: {error}")
        return 1

    scale = levels["top"]["scale"]
    limit_v = LIMIT * SUPPLY_V
    lines = [f"Static drop at {scale:g} x full-load power, worst pin of each level (mV)",
             "",
             f"{'rail':5} {'tile':>8} {'top':>8} {'sum':>8} {'limit':>8} {'margin':>8}"]
    failures = []
    for net in NETS:
        tile = levels["tile"]["drops"][net][0]
        top = levels["top"]["drops"][net][0]
        total = tile + top
        lines.append(f"{net:5} {tile * 1e3:8.3f} {top * 1e3:8.3f} {total * 1e3:8.3f} {limit_v * 1e3:8.3f}"
                     f" {(limit_v - total) * 1e3:8.3f}")
        if total > limit_v:
            failures.append(f"{net}: {total * 1e3:.3f} mV, more than {LIMIT * 100:g}% of {SUPPLY_V} V")

    lines.append("")
    for level, share in SHARES.items():
        budget_v = share * scale * SUPPLY_V
        worst = max(levels[level]["drops"][net][0] for net in NETS)
        lines.append(f"{level} share: {worst * 1e3:.3f} mV of a {budget_v * 1e3:.2f} mV budget "
                     f"({share * 100:g}% at 1 x, scaled to {scale:g} x), at {levels[level]['power'] * 1e3:.3f} mW")
    lines.append(f"(tile {levels['tile']['worst_tile']}, the instance of highest full-load power)")

    print("\n".join(lines))
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"ir-margin: FAIL: {failure}")
    if failures:
        return 1
    print("ir-margin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
