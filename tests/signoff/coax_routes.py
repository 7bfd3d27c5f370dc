#!/usr/bin/env python3
"""Resistance and capacitance of the drawn coax routes, from the DEF and the technology LEF.

The grid stage draws each coax input from its analog pad to the PHY's pin as a
special wire (flow/phy_routes.tcl), and the final stage carries it as regular
wiring under a non-default rule of the drawn width (flow/coax_wires.tcl), so
that extraction reads it. This script reads each route back from the DEF, from
the NETS section (with its rule's width) or, on a database from before that
stage, from SPECIALNETS, and gives its resistance from the layer's sheet
resistance and its capacitance to substrate from the layer's area and edge
capacitance (no coupling). As regular wiring, each net also holds a short
join of the same rule across the edge where its bond pad abuts the pad cell's
pin, which is reported on its own. It fails if a net has no route, a
different number of paths, a regular route without a non-default rule, a
path that is not straight, or a route or layer value that it cannot read.

Usage: coax_routes.py FINAL.def TECH.lef [NET_PREFIX COUNT]
"""

import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def layer_values(lef_text, layer):
    match = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$",
                      lef_text, re.M | re.S)
    if not match:
        raise CannotRun(f"no layer {layer} in the technology LEF")
    body = match.group(1)
    values = {}
    for key, pattern in (("rpersq", r"RESISTANCE\s+RPERSQ\s+(\S+)\s*;"),
                         ("cpersq", r"CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;"),
                         ("edge", r"EDGECAPACITANCE\s+(\S+)\s*;")):
        found = re.search(pattern, body)
        if not found:
            raise CannotRun(f"layer {layer} has no {key} value in the technology LEF")
        values[key] = float(found.group(1))
    return values


def special_routes(def_text, prefix):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", def_text, re.M)
    if not units:
        raise CannotRun("the DEF states no distance units")
    dbu = float(units.group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.M | re.S)
    if not section:
        raise CannotRun("the DEF has no SPECIALNETS section")
    routes = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or not head.group(1).startswith(prefix):
            continue
        name = head.group(1)
        segments = []
        for wiring in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s*\(\s*(\S+)\s+(\S+)\s*\)\s*$", wiring.strip() + " ", re.S)
            if not match:
                raise CannotRun(f"{name}: route not read: {' '.join(wiring.split())[:120]}")
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            length = (abs(x2 - x1) + abs(y2 - y1)) / dbu
            segments.append((layer, int(width) / dbu, length, (x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)))
        routes[name] = segments
    return routes


def regular_routes(def_text, prefix):
    """Routes of the NETS section, with the width of each net's non-default rule."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", def_text, re.M)
    if not units:
        raise CannotRun("the DEF states no distance units")
    dbu = float(units.group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if head:
                rules[head.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        raise CannotRun("the DEF has no NETS section")
    routes = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or not head.group(1).startswith(prefix):
            continue
        name = head.group(1)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
        if not rule:
            raise CannotRun(f"{name} is regular wiring without a non-default rule, so its width is not the drawn one")
        if rule.group(1) not in rules:
            raise CannotRun(f"{name}'s rule {rule.group(1)} is not in the DEF's NONDEFAULTRULES")
        segments = []
        for wiring in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*){2,})$", wiring.strip() + " ", re.S)
            if not match:
                raise CannotRun(f"{name}: route not read: {' '.join(wiring.split())[:120]}")
            layer = match.group(1)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                if not points and "*" in (x, y):
                    raise CannotRun(f"{name}: a route that starts with '*'")
                try:
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                except ValueError:
                    raise CannotRun(f"{name}: route point not read: ({x} {y})")
                points.append((x, y))
            if layer not in rules[rule.group(1)]:
                raise CannotRun(f"{name}'s rule {rule.group(1)} gives no width on {layer}")
            width = rules[rule.group(1)][layer]
            # One straight path, through any number of points
            x1, y1 = points[0]
            x2, y2 = points[-1]
            if not (all(x == x1 for x, _ in points) or all(y == y1 for _, y in points)):
                raise CannotRun(f"{name}: a route path that is not straight")
            # The drawn centre line: each end of a regular path extends by
            # half its width
            half = width // 2
            if x1 == x2:
                ends = (x1, min(y for _, y in points) - half, x1, max(y for _, y in points) + half)
            else:
                ends = (min(x for x, _ in points) - half, y1, max(x for x, _ in points) + half, y1)
            length = (abs(ends[2] - ends[0]) + abs(ends[3] - ends[1])) / dbu
            segments.append((layer, width / dbu, length, tuple(value / dbu for value in ends)))
        routes[name] = segments
    return routes


def main(argv):
    if len(argv) not in (3, 5):
        print(__doc__.strip().splitlines()[-1])
        return 2
    def_path, lef_path = Path(argv[1]), Path(argv[2])
    prefix = argv[3] if len(argv) == 5 else "cxp_in["
    expected = int(argv[4]) if len(argv) == 5 else 4
    try:
        for path in (def_path, lef_path):
            if not path.is_file():
                raise CannotRun(f"no file at {path}")
        lef_text = re.sub(r"#[^\n]*", "", lef_path.read_text())
        def_text = def_path.read_text()
        special = special_routes(def_text, prefix)
        regular = regular_routes(def_text, prefix)
        routes = dict(special)
        routes.update(regular)
        failures = 0
        for name in sorted(set(special) & set(regular)):
            print(f"coax_routes: FAIL, {name} is in both NETS and SPECIALNETS")
            failures += 1
        if len(routes) != expected:
            print(f"coax_routes: FAIL, {len(routes)} nets named {prefix}* with routes, expected {expected}")
            failures += 1
        for name in sorted(routes):
            segments = routes[name]
            # Special wiring holds the route alone; regular wiring holds the
            # route and the short join across the bond pad's edge
            # (flow/coax_wires.tcl)
            kind = "special wiring" if name in special else "regular wiring"
            expected_paths = 1 if name in special else 2
            if len(segments) != expected_paths:
                print(f"coax_routes: FAIL, {name} ({kind}) has {len(segments)} drawn paths, expected {expected_paths}")
                failures += 1
                continue
            segments = sorted(segments, key=lambda segment: -segment[2])
            for role, (layer, width, length, points) in zip(("route", "join"), segments):
                values = layer_values(lef_text, layer)
                resistance = values["rpersq"] * length / width
                capacitance = (values["cpersq"] * length * width + values["edge"] * 2 * length) * 1000.0
                print(f"coax_routes: {name} ({kind}) {role} on {layer}, {width:.2f} um wide, {length:.2f} um long "
                      f"from ({points[0]:.2f}, {points[1]:.2f}) to ({points[2]:.2f}, {points[3]:.2f}): "
                      f"{resistance:.3f} ohm, {capacitance:.2f} fF to substrate")
    except CannotRun as error:
        print(f"coax_routes: FAIL, cannot run: {error}")
        return 1
    if failures:
        print(f"coax_routes: FAIL, {failures} problems")
        return 1
    print(f"coax_routes: PASS, {len(routes)} drawn routes read")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
