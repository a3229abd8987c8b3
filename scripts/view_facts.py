#!/usr/bin/env python3
# The router's Tcl reads neither GDS nor JSON, so the view check takes the die of the
# delivered GDS and the port paths of a sign-off report from here

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db

CHECK_KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")
CORNERS = ("SS", "FF")
PATH_TEXT = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least [^)]*\), (\S+) to (\S+)$")


def fail(text):
    print(f"view facts: {text}", file=sys.stderr)
    sys.exit(1)


def die_layer(layer_map):
    # The kit's layer map names the layer that holds the die's outline
    text = Path(layer_map).read_text()
    found = re.search(r"'DIEAREA\s*:\s*(\d+)/(\d+)'", text)
    if not found:
        fail(f"{layer_map} names no DIEAREA layer")
    return int(found.group(1)), int(found.group(2))


def gds_die(gds, layer_map):
    if not Path(gds).is_file():
        fail(f"no GDS {gds}")
    layout = klayout.db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one")
    layer, datatype = die_layer(layer_map)
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{gds} has no shape on the die layer {layer}/{datatype}")
    box = tops[0].dbbox_per_layer(index)
    if box.empty():
        fail(f"{gds} has an empty die layer {layer}/{datatype}")
    return tops[0].name, box


def port_paths(report):
    if not Path(report).is_file():
        fail(f"no sign-off report {report}; run make signoff-run, or name a run in VIEWS_SIGNOFF_RUN")
    data = json.loads(Path(report).read_text())
    slack = data.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        fail(f"{report} has no slack section")
    rows = []
    for item in slack["items"]:
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        if mode != "func" or corner not in CORNERS or kind not in CHECK_KINDS:
            continue
        found = PATH_TEXT.match(item["text"])
        if not found:
            fail(f"{report}: unparsed slack item {item['name']}: {item['text']}")
        value, start, end = found.groups()
        rows.append((kind, corner, 1000.0 * float(value), start, end))
    for corner in CORNERS:
        if not any(row[1] == corner for row in rows):
            fail(f"{report} gives no functional slack at {corner}")
    return data.get("verdict", "unknown"), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top, box = gds_die(arguments.gds, arguments.layer_map)
    verdict, rows = port_paths(arguments.report)
    with open(arguments.out, "w") as stream:
        print(f"die\t{top}\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}", file=stream)
        print(f"report\t{arguments.report}\t{verdict}", file=stream)
        for kind, corner, value, start, end in rows:
            print(f"slack\t{kind}\t{corner}\t{value:.3f}\t{start}\t{end}", file=stream)
    print(f"GDS top {top}, die {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    print(f"{len(rows)} functional slack items from {arguments.report} ({verdict})")


if __name__ == "__main__":
    main()
