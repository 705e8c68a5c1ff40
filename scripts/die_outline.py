#!/usr/bin/env python3
"""Lane and die outline from the routed lane's cell area, as the floorplan chapter derives it."""
import argparse
import math
import sys

UTILIZATION = 0.52
MACRO_AREA = 4 * 784.48 * 191.34
CHANNEL = 40.0
BAND = 420.0
LANE_MARGIN = (4.80, 3.78)
DIE_MARGIN = (30.24, 15.12)
SITE = 0.48
ROW = 3.78


def read_cells(path):
    values = {}
    with open(path) as report:
        for line in report:
            key, value = line.split()
            values[key] = float(value)
    if "area_um2" not in values or values["area_um2"] <= 0:
        raise ValueError(f"{path} gives no cell area")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", default="build/eq_lane/reports/final_cells.txt")
    parser.add_argument("--core", nargs=2, type=float, default=(1487.52, 2615.76),
                        help="the lane core the flow builds now, width and height in um")
    args = parser.parse_args()
    try:
        cells = read_cells(args.cells)
    except (OSError, ValueError) as error:
        print(f"DIE-OUTLINE-FAIL: {error}")
        return 1

    area = cells["area_um2"]
    used = (area + MACRO_AREA) / (args.core[0] * args.core[1])
    print(f"routed lane: {cells.get('cells', 0):.0f} cells, {area:,.0f} um2, "
          f"utilization {100 * used:.1f}% of the present core {args.core[0]:.2f} x {args.core[1]:.2f} um")

    # a 2:1 die needs 4 W + 3 channels = 2 (H + band) in core terms, with W x H the core area
    core_area = (area + MACRO_AREA) / UTILIZATION
    offset = (2 * BAND - 3 * CHANNEL) / 4
    height = -offset + math.sqrt(offset * offset + 2 * core_area)
    width = height / 2 + offset
    width = math.ceil(width / SITE) * SITE
    height = math.ceil(height / ROW) * ROW
    lane = (width + 2 * LANE_MARGIN[0], height + 2 * LANE_MARGIN[1])
    top_core = (4 * lane[0] + 3 * CHANNEL, lane[1] + BAND)
    die = (top_core[0] + 2 * DIE_MARGIN[0], top_core[1] + 2 * DIE_MARGIN[1])
    print(f"lane core at {100 * UTILIZATION:.0f}%: {width:.2f} x {height:.2f} um ({width * height:,.0f} um2)")
    print(f"lane die: {lane[0]:.2f} x {lane[1]:.2f} um")
    print(f"die: {die[0]:.2f} x {die[1]:.2f} um, {die[0] * die[1]:,.0f} um2, {die[0] / die[1]:.2f}:1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
