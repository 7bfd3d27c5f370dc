#!/usr/bin/env python3
"""Signal routing layers of the routed chip.

Reads the NETS section of the final DEF (signal and clock nets, not the
supply nets of SPECIALNETS) and counts every routed segment and via on a
layer above the top signal layer. The bond pads of the pad ring are drawn
inside the kit's pad cells and are not routing, so they are not counted.

Usage: signal_layers.py DEF [TOP_LAYER]   (default Metal5)
Exit 0 when no routed signal shape lies above TOP_LAYER, 1 otherwise, and 2
when the DEF has no NETS section or no routed segment at all.
"""

import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    if len(sys.argv) < 2:
        print("signal_layers: FAIL usage: signal_layers.py DEF [TOP_LAYER]")
        return 2
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "Metal5"
    if top not in ORDER:
        print(f"signal_layers: FAIL unknown layer {top}")
        return 2
    allowed = set(ORDER[: ORDER.index(top) + 1])
    in_nets = False
    seen_section = False
    net = None
    segments = 0
    above = {}
    layer_word = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                seen_section = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                in_nets = False
                continue
            if not in_nets:
                continue
            if words[0] == "-":
                net = words[1]
            for layer in layer_word.findall(line):
                segments += 1
                if layer not in allowed:
                    above.setdefault(net, set()).add(layer)
    if not seen_section or segments == 0:
        print(f"signal_layers: FAIL no routed NETS section in {path}")
        return 2
    print(f"signal_layers: {segments} routed segments read, top signal layer {top}")
    for name in sorted(above)[:10]:
        print(f"signal_layers: FAIL {name} on {', '.join(sorted(above[name]))}")
    print(f"signal_layers: {len(above)} nets above {top}")
    return 1 if above else 0


if __name__ == "__main__":
    sys.exit(main())
