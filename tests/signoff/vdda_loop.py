#!/usr/bin/env python3
"""PHY supply loop: drop and current density of VDDA and VSSA."""

import csv
import math
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

NETS = {"VDDA": 1.2, "VSSA": 0.0}
PHY_CURRENT_A = 0.080
RAIL_LIMIT_MV = float(os.environ.get("RAIL_LIMIT_MV", 6.0))
LOOP_LIMIT_MV = float(os.environ.get("LOOP_LIMIT_MV", 12.0))
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE_UM = 0.001


class CannotRun(Exception):
    pass


def say(text):
    print(f"vdda_loop: {text}", flush=True)


def technology(path):
    """Routing and cut layers in order, with their DC current-density limits."""
    layers, name, kind = [], None, None
    limits = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[name] = float(words[2])
        elif name and words[:2] == ["END", name]:
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind))
            name = None
    return layers, limits


def shapes(odb, out_dir):
    """The nets' straps, cuts and pins, from the routed database."""
    table = out_dir / "vdda_shapes.tsv"
    log = out_dir / "vdda_shapes.log"
    environment = dict(os.environ, ODB=str(odb), NETS=" ".join(NETS), OUTPUT=str(table))
    with open(log, "w") as stream:
        status = subprocess.run(["timeout", "600", "openroad", "-no_init", "-exit", "-threads", "1",
                                 "tests/signoff/vdda_shapes.tcl"], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status or not table.exists():
        raise CannotRun(f"reading the shapes ended with {status}; see {log}")
    metal, cuts, phy = defaultdict(list), defaultdict(lambda: defaultdict(list)), {}
    for row in csv.reader(open(table), delimiter="\t"):
        if row[0] == "units":
            units = float(row[1])
        elif row[0] in ("wire", "via_metal", "pin", "instance_pin"):
            metal[(row[1], row[2])].append(tuple(map(float, row[3:7])))
            if row[0] == "instance_pin" and row[8] == os.environ.get("PHY_MASTER", "cxp_rx_phy"):
                phy[row[1]] = row[7]
        elif row[0] == "cut":
            origin = tuple(round(float(value) / units, 3) for value in row[7].split(","))
            cuts[(row[1], row[2])][origin].append(tuple(map(float, row[3:7])))
    return metal, cuts, phy


def read_table(path, header):
    """Rows of a solver table whose header must be exactly the expected one."""
    if not path.exists():
        raise CannotRun(f"no table {path}")
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise CannotRun(f"{path} starts with {rows[0] if rows else 'nothing'}, not the expected header {header}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise CannotRun(f"{path} line {number} has {len(row)} fields, not {len(header)}")
    return rows[1:]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def extent(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def buckets(boxes, size=50.0):
    """The boxes sorted into squares of a grid, for a quick search by place."""
    grid = defaultdict(list)
    for box in boxes:
        for column in range(int(box[0] // size), int(box[2] // size) + 1):
            for row in range(int(box[1] // size), int(box[3] // size) + 1):
                grid[(column, row)].append(box)
    return grid


def nearby(grid, x0, y0, x1, y1, size=50.0):
    found = set()
    for column in range(int(min(x0, x1) // size), int(max(x0, x1) // size) + 1):
        for row in range(int(min(y0, y1) // size), int(max(y0, y1) // size) + 1):
            found.update(grid.get((column, row), ()))
    return found


def near(groups, x, y, reach=50.0):
    """Origins of the vias within reach of a point."""
    return [point for point in groups if abs(point[0] - x) <= reach and abs(point[1] - y) <= reach]


def wire_width(boxes, x0, y0, x1, y1):
    """Narrowest width along a straight segment, over the union of the shapes it runs in."""
    horizontal = abs(y1 - y0) <= TOLERANCE_UM
    if not horizontal and abs(x1 - x0) > TOLERANCE_UM:
        # The solver joins a pin's node to the grid slantwise inside the pin.
        # Take the narrowest of the shapes that hold either end.
        widths = []
        for x, y in ((x0, y0), (x1, y1)):
            holding = [min(box[2] - box[0], box[3] - box[1]) for box in boxes if inside(box, x, y)]
            if not holding:
                return None
            widths.append(max(holding))
        return min(widths)
    low, high = sorted((x0, x1) if horizontal else (y0, y1))
    across = y0 if horizontal else x0
    spans = []
    for box in boxes:
        start, end, side0, side1 = (box[0], box[2], box[1], box[3]) if horizontal else (box[1], box[3], box[0], box[2])
        if side0 - TOLERANCE_UM <= across <= side1 + TOLERANCE_UM and start < high + TOLERANCE_UM and end > low - TOLERANCE_UM:
            spans.append((start, end, side1 - side0))
    if not spans:
        return None
    points = sorted({low, high, *(value for span in spans for value in span[:2] if low < value < high)})
    widths = []
    for start, end in zip(points, points[1:]) if len(points) > 1 else [(low, high)]:
        middle = (start + end) / 2
        covering = [width for left, right, width in spans if left - TOLERANCE_UM <= middle <= right + TOLERANCE_UM]
        if not covering:
            return None
        widths.append(max(covering))
    return min(widths)


def density(net, rows, metal, cuts, layers, limits, scale):
    """Worst share of its limit on each layer, and the segments that match no shape.

    A via array takes the sum of the segments through it.
    """
    order = [name for name, _ in layers]
    kinds = dict(layers)
    grids = {layer: buckets(metal[(net, layer)]) for layer in order}
    worst = {}
    via_current = defaultdict(float)
    unmatched = 0
    for line, row in enumerate(rows, 2):
        where = f"{net}.current.csv line {line}"
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(row[index], where) for index in (1, 2, 4, 5))
        amperes = abs(number(row[6], where)) * scale
        if layer0 not in order or layer1 not in order:
            raise CannotRun(f"{where}: unknown layer {layer0 if layer0 not in order else layer1}")
        if layer0 == layer1:
            width = wire_width(nearby(grids[layer0], x0, y0, x1, y1), x0, y0, x1, y1)
            if not width:
                unmatched += 1
                continue
            ratio = amperes * 1e3 / width / limits[layer0]
            if ratio > worst.get(layer0, (0,))[0]:
                worst[layer0] = (ratio, f"{amperes * 1e3:.3g} mA in {width:.2f} um at ({x0:g}, {y0:g})")
            continue
        low, high = sorted((order.index(layer0), order.index(layer1)))
        if high - low != 2 or kinds[order[low + 1]] != "CUT":
            raise CannotRun(f"{where}: {layer0} and {layer1} are not adjacent metals")
        cut_layer = order[low + 1]

        # Find the via by its origin. The solver puts it at one end, or where
        # the lines of the two ends cross, or else an end lies in its array.
        groups = cuts[(net, cut_layer)]
        ends = ((round(x1, 3), round(y1, 3)), (round(x0, 3), round(y0, 3)))
        crossings = ((round(x0, 3), round(y1, 3)), (round(x1, 3), round(y0, 3)))
        origin = next((point for point in ends + crossings if point in groups), None)
        if origin is None:
            holding = [(math.dist(point, (x, y)), point) for point in near(groups, x0, y0)
                       for x, y in ends if inside(extent(groups[point]), x, y)]
            if not holding:
                unmatched += 1
                continue
            origin = min(holding)[1]
        via_current[(cut_layer, origin)] += amperes
    for (layer, origin), amperes in via_current.items():
        boxes = cuts[(net, layer)][origin]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        ratio = amperes * 1e3 / area / limits[layer]
        if ratio > worst.get(layer, (0,))[0]:
            worst[layer] = (ratio, f"{amperes * 1e3:.3g} mA in {len(boxes)} cuts at ({origin[0]:g}, {origin[1]:g})")
    return worst, unmatched


def main():
    odb = Path(os.environ.get("ODB", "build/gwadar/final.odb"))
    signoff_out = Path(os.environ.get("SIGNOFF_OUT", "build/signoff/gwadar"))
    out_dir = Path(os.environ.get("OUT_DIR", "build/signoff_checks"))
    tech_lef = os.environ.get("TECH_LEF") or f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    out_dir.mkdir(parents=True, exist_ok=True)
    ir_dir = signoff_out / "ir"
    say(f"tables from {ir_dir}, shapes from {odb}")

    # Check that the solver wrote both tables of both nets
    missing = [f"{net}.{kind}.csv" for net in NETS for kind in ("voltage", "current")
               if not (ir_dir / f"{net}.{kind}.csv").exists()]
    if missing:
        raise CannotRun(f"no {', '.join(missing)} in {ir_dir}")

    # Read the PHY's current in the solved case
    power = signoff_out / "power" / "instances.tsv"
    if not power.exists():
        raise CannotRun(f"no {power}, so the current that the solver drew is not known")
    with open(power) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")
                if row.get("cell") == os.environ.get("PHY_MASTER", "cxp_rx_phy")]
    if len(rows) != 1:
        raise CannotRun(f"{power} holds {len(rows)} PHY instances, not one")
    solved_a = number(rows[0]["total_w"], str(power)) / NETS["VDDA"]
    if solved_a <= 0:
        raise CannotRun(f"the PHY draws no current in {power}")
    scale = PHY_CURRENT_A / solved_a
    say(f"PHY drew {solved_a * 1e3:.2f} mA in the solve; figures are scaled to {PHY_CURRENT_A * 1e3:.0f} mA")

    layers, limits = technology(tech_lef)
    order = [name for name, _ in layers]
    kinds = dict(layers)
    metal, cuts, phy = shapes(odb, out_dir)
    failures = 0
    drops = {}
    for net, nominal in NETS.items():
        if net not in phy:
            raise CannotRun(f"{net} reaches no pin of the PHY in {odb}")

        # Drop at the PHY's pins
        rows = read_table(ir_dir / f"{net}.voltage.csv", VOLTAGE_HEADER)
        volts = [number(row[5], f"{net}.voltage.csv") for row in rows if row[0].replace("\\", "") == phy[net]]
        if not volts:
            raise CannotRun(f"{net}.voltage.csv has no row for {phy[net]}")
        every = [number(row[5], f"{net}.voltage.csv") for row in rows]
        if max(abs(value - nominal) for value in every) > 0.1:
            raise CannotRun(f"{net}.voltage.csv does not centre on the {nominal} V supply")
        drops[net] = 1e3 * max(abs(value - nominal) for value in volts) * scale
        verdict = "ok" if drops[net] <= RAIL_LIMIT_MV else "FAIL"
        failures += verdict == "FAIL"
        say(f"{net}: {drops[net]:.2f} mV at {phy[net]}, limit {RAIL_LIMIT_MV:g} mV, {verdict}")

        # Current density of each segment
        rows = read_table(ir_dir / f"{net}.current.csv", CURRENT_HEADER)
        if not rows:
            raise CannotRun(f"{net}.current.csv holds no segment")
        worst, unmatched = density(net, rows, metal, cuts, layers, limits, scale)
        if unmatched:
            raise CannotRun(f"{unmatched} of {len(rows)} segments of {net} lie on no shape of the database")
        for layer in order:
            if layer in worst:
                ratio, where = worst[layer]
                verdict = "ok" if ratio <= 1.0 else "FAIL"
                failures += verdict == "FAIL"
                say(f"{net}: {layer} at {100 * ratio:.1f}% of its {limits[layer]:g} mA/um{'2' if kinds[layer] == 'CUT' else ''} limit, "
                    f"{where}, {verdict}")
        say(f"{net}: {len(rows)} segments")

    loop = drops["VDDA"] + drops["VSSA"]
    verdict = "ok" if loop <= LOOP_LIMIT_MV else "FAIL"
    failures += verdict == "FAIL"
    say(f"loop: {loop:.2f} mV at {PHY_CURRENT_A * 1e3:.0f} mA, limit {LOOP_LIMIT_MV:g} mV, {verdict}")
    return failures


if __name__ == "__main__":
    os.chdir(Path(__file__).resolve().parents[2])
    try:
        failed = main()
    except CannotRun as error:
        say(f"cannot run: {error}")
        failed = 1
    say("PASS" if failed == 0 else f"FAIL, {failed} failed")
    sys.exit(1 if failed else 0)
