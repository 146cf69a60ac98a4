#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bumps.py  Bump grid of the top level and its supply sources
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

SETTINGS = ("DIE_AREA", "BUMP_PITCH", "BUMP_ORIGIN", "BUMP_SIZE", "REGION_WIDTH",
            "REGION_BAND", "MESH_PITCH", "MESH_SHIFT", "MESH_WIDTH")


def read_config(paths):
    # Later files win, so the derived outline overrides the flow settings.
    values = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match and match.group(1) in SETTINGS:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        sys.exit(f"bumps: {' '.join(paths)} do not set {' '.join(missing)}")
    return values


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def build(values):
    _, _, width, height = values["DIE_AREA"]
    pitch = values["BUMP_PITCH"][0]
    origin_x, origin_y = values["BUMP_ORIGIN"]
    half = values["BUMP_SIZE"][0] / 2.0
    region_width = values["REGION_WIDTH"][0]
    band_height = values["REGION_BAND"][0]
    notch = (width / 2.0, 0.0, width, height / 2.0)

    # The region is the L around the inner corner of the notch: the strip
    # along its west-facing edge and the taller band along its north-facing one.
    region = [(width / 2.0 - region_width, 0.0, width / 2.0, height / 2.0 + band_height),
              (width / 2.0 - region_width, height / 2.0, width, height / 2.0 + band_height)]

    bumps = []
    columns = int(math.floor((width - origin_x) / pitch)) + 1
    rows = int(math.floor((height - origin_y) / pitch)) + 1
    for row in range(rows):
        for column in range(columns):
            x = origin_x + column * pitch
            y = origin_y + row * pitch
            if x - half < 0 or y - half < 0 or x + half > width or y + half > height:
                continue
            if x + half > notch[0] and y - half < notch[3]:
                continue
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            if net == "VDD" and any(inside(box, x, y) for box in region):
                net = "VDD_EVT"
            bumps.append((f"B{row:02d}_{column:02d}", net, x, y))
    return bumps


def feed_points(values, net, x, y):
    # Crossings of the bump's own M8 and M9 straps under its pad.
    pitch = values["MESH_PITCH"][0]
    shift = values["MESH_SHIFT"][0]
    half = values["BUMP_SIZE"][0] / 2.0
    origin_x, origin_y = values["BUMP_ORIGIN"]
    offset = -shift if net != "VSS" else shift

    def lattice(centre, origin):
        first = origin + offset + math.ceil((centre - half - origin - offset) / pitch) * pitch
        found = []
        position = first
        while position <= centre + half:
            found.append(round(position, 3))
            position += pitch
        return found

    return [(column, row) for column in lattice(x, origin_x) for row in lattice(y, origin_y)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    arguments = parser.parse_args()

    values = read_config(arguments.config)
    bumps = build(values)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    size = values["BUMP_SIZE"][0]

    # Bump list
    with open(out / "bumps.csv", "w") as table:
        table.write("name,net,x_um,y_um\n")
        for name, net, x, y in bumps:
            table.write(f"{name},{net},{x:.3f},{y:.3f}\n")

    # Voltage sources for the flow's IR analysis, one square pad each
    for supply in ("VDD", "VDD_EVT", "VSS"):
        volts = 0.0 if supply == "VSS" else arguments.volts
        with open(out / f"{supply}.vsrc", "w") as sources:
            for _, net, x, y in bumps:
                if net == supply:
                    sources.write(f"{x:.3f},{y:.3f},{size:.3f},{volts}\n")

    # Feed points for sign-off, on the M9 straps under each pad
    with open(out / "sources.toml", "w") as toml:
        for supply in ("VDD", "VDD_EVT", "VSS"):
            points = []
            for _, net, x, y in bumps:
                if net == supply:
                    points.extend(feed_points(values, net, x, y))
            listed = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
            toml.write(f"sources.{supply} = [{listed}]\n")

    counts = {supply: sum(1 for bump in bumps if bump[1] == supply) for supply in ("VDD", "VDD_EVT", "VSS")}
    print(f"bumps: {len(bumps)} sites, " + ", ".join(f"{net} {count}" for net, count in counts.items()))
    _, _, width, height = values["DIE_AREA"]
    strip = (width / 2.0 - values["REGION_WIDTH"][0], 0.0, width / 2.0, height / 2.0)
    in_strip = sum(1 for _, net, x, y in bumps if net == "VDD_EVT" and inside(strip, x, y))
    print(f"bumps: {in_strip} VDD_EVT sites over the strip")
    if in_strip < 3:
        sys.exit("bumps: fewer than three VDD_EVT sites over the region strip")


if __name__ == "__main__":
    main()
