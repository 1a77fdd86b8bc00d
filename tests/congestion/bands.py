"""Estimated congestion of a tile by 3 um column, from the heat map's CSV dump.

The lane pins sit on the east and west edges, so the first and last columns
are the ones to read before routing.
"""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="heat map dump: x0,y0,x1,y1,value (%)")
    parser.add_argument("--width", type=float, default=3.0, help="column width in um")
    options = parser.parse_args()

    columns = {}
    try:
        with open(options.csv) as handle:
            rows = list(csv.reader(handle))
        for x0, _, _, _, value in rows[1:]:
            columns.setdefault(int(float(x0) // options.width), []).append(float(value))
    except (OSError, ValueError) as error:
        sys.exit(f"bands: {error}")
    if not columns:
        sys.exit(f"bands: {options.csv} holds no bins")

    print(f"{'x (um)':>13} {'mean':>6} {'p95':>6} {'max':>6}")
    for column in sorted(columns):
        values = sorted(columns[column])
        print(f"{column * options.width:6.1f}-{(column + 1) * options.width:<6.1f} "
              f"{sum(values) / len(values):6.1f} {values[int(0.95 * len(values))]:6.1f} {values[-1]:6.1f}")


if __name__ == "__main__":
    main()
