#!/usr/bin/env python3
"""Supply drop map"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Print the worst drop and a map of a rail's node voltages")
    parser.add_argument("voltages", help="node voltage file of analyze_power_grid")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, whose drop is its rise")
    parser.add_argument("--tile", type=float, nargs=2, default=(8.0, 10.0), help="map tile in um")
    arguments = parser.parse_args()

    # Read the nodes
    nodes = []
    try:
        with open(arguments.voltages) as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = volts if arguments.ground else arguments.supply - volts
                nodes.append((100.0 * drop / arguments.supply, float(row["X location"]), float(row["Y location"]),
                              row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"drop_map: cannot read {arguments.voltages}: {error}")
        return 2
    if not nodes:
        print(f"drop_map: {arguments.voltages} holds no node")
        return 2

    # Report the worst nodes
    nodes.sort(reverse=True)
    print(f"drop_map: worst drop {nodes[0][0]:.3f}% at ({nodes[0][1]:.2f}, {nodes[0][2]:.2f}) {nodes[0][3]}")
    for percent, x, y, name in nodes[1:5]:
        print(f"drop_map:   {percent:.3f}% at ({x:.2f}, {y:.2f}) {name}")

    # Print the worst drop of each tile, north at the top
    width, height = arguments.tile
    tiles = {}
    for percent, x, y, _ in nodes:
        key = (int(x // width), int(y // height))
        tiles[key] = max(tiles.get(key, 0.0), percent)
    columns = max(key[0] for key in tiles) + 1
    rows = max(key[1] for key in tiles) + 1
    print(f"drop_map: worst drop in % per {width:g} x {height:g} um tile")
    for row in range(rows - 1, -1, -1):
        cells = " ".join(f"{tiles[(column, row)]:4.2f}" if (column, row) in tiles else "  - " for column in range(columns))
        print(f"{row * height:6.0f} {cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
