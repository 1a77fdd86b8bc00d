#!/usr/bin/env python3
"""Feed points of the top's grid, from the bump array, as source files for the drop analysis."""
import sys
import tomllib
from pathlib import Path

NETS = {"VDD": 0.7, "VSS": 0.0}


def sources(path):
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file)
    except OSError as error:
        sys.exit(f"ir-sources: cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"ir-sources: {path}: {error}")
    found = config.get("power", {}).get("sources", {})
    if set(found) != set(NETS):
        sys.exit(f"ir-sources: {path} gives sources for {sorted(found)}, expected {sorted(NETS)}")
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_sources.py CONFIG.toml FLOORPLAN.toml LAYER SIZE_UM OUT_DIR")
    config_path, floorplan_path, layer, size, out = sys.argv[1:]

    # The configuration's copy must be the floorplan's, or the sign-off run
    # and this check would feed different grids.
    config = sources(config_path)
    floorplan = sources(floorplan_path)
    if config != floorplan:
        sys.exit(f"ir-sources: the feed points of {config_path} differ from those of {floorplan_path}")

    Path(out).mkdir(parents=True, exist_ok=True)
    for net, volts in NETS.items():
        points = config[net]
        if not points:
            sys.exit(f"ir-sources: no feed points for {net}")
        lines = []
        for point in points:
            if len(point) != 3 or point[0] != layer:
                sys.exit(f"ir-sources: {net} point {point} is not on {layer}")
            lines.append(f"{float(point[1]):.3f}, {float(point[2]):.3f}, {float(size):.3f}, {volts}")
        (Path(out) / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(lines)} feed points on {layer}")


if __name__ == "__main__":
    main()
