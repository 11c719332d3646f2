#!/usr/bin/env python3
"""Cells per unit from Yosys 'stat' reports of the hierarchical synthesis.

Buffers that ABC inserts are counted apart, because the floorplan removes them.
"""
import re
import sys

# scan flop area in place of the plain flop's, as the floorplan swaps them
SCAN_AREA = {"sg13g2_dfrbpq_1": 63.504, "sg13g2_dfrbp_1": 68.947}


def modules(path):
    found = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                break
            found[name] = {}
            continue
        cell = re.match(r"\s+(\d+)\s+(\S+)\s+(sg13g2_\w+)\s*$", line)
        if name and cell:
            found[name][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)) if cell.group(2) != "-" else 0.0)
    return found


def summary(cells):
    total = sum(count for count, _ in cells.values())
    buffers = sum(count for name, (count, _) in cells.items() if name.startswith("sg13g2_buf_"))
    flops = sum(count for name, (count, _) in cells.items() if re.match(r"sg13g2_s?df", name))
    gates = sum(count for name, (count, _) in cells.items() if "gcp" in name)
    area = sum(area for name, (_, area) in cells.items() if not name.startswith("sg13g2_buf_"))
    scan = sum(count * (SCAN_AREA[name] - area / count) for name, (count, area) in cells.items() if name in SCAN_AREA)
    return total - buffers, buffers, flops, gates, area + scan


def main(paths):
    reports = {re.search(r"p(\d+)", path).group(1): modules(path) for path in paths}
    columns = sorted(reports, reverse=True)
    units = []
    for found in reports.values():
        for name in found:
            unit = name.split("$")[0]
            if unit not in units:
                units.append(unit)
    print("Cells per unit, ABC buffers left out (they are removed at the floorplan); area with scan flops, um2")
    print(f"{'unit':<22}" + "".join(f"{'P=' + c + ' cells':>14}{'flops':>8}{'icg':>5}{'area':>11}{'abc buf':>9}" for c in columns))
    totals = {c: [0, 0, 0, 0, 0.0] for c in columns}
    for unit in sorted(units, key=lambda u: (u == "fruitane_jdm", u)):
        row = f"{'top glue' if unit == 'fruitane_jdm' else unit:<22}"
        for column in columns:
            match = [cells for name, cells in reports[column].items() if name.split("$")[0] == unit]
            cells, buffers, flops, gates, area = summary(match[0]) if match else (0, 0, 0, 0, 0.0)
            for index, value in enumerate((cells, buffers, flops, gates, area)):
                totals[column][index] += value
            row += f"{cells:>14}{flops:>8}{gates:>5}{area:>11.0f}{buffers:>9}"
        print(row)
    row = f"{'total':<22}"
    for column in columns:
        cells, buffers, flops, gates, area = totals[column]
        row += f"{cells:>14}{flops:>8}{gates:>5}{area:>11.0f}{buffers:>9}"
    print(row)


if __name__ == "__main__":
    main(sys.argv[1:])
