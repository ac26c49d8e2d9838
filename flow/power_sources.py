#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("bumps", help="power_sources.txt written by flow/pdn_prefilter.tcl")
parser.add_argument("--die-height", type=float, required=True)
parser.add_argument("--half-pad", type=float, default=8.0)
parser.add_argument("--step", type=float, default=4.0)
args = parser.parse_args()

# Each 16 um bump feeds each of its three M9 straps at five points along the pad, since a single
# point at the centre overstates the drop on the thin M9.
points = {}
for line in open(args.bumps):
    net, layer, x, y = line.split()
    x = float(x)
    y = float(y)
    offset = -args.half_pad
    while offset <= args.half_pad:
        if 0.0 <= y + offset <= args.die_height:
            points.setdefault(net, []).append((layer, x, y + offset))
        offset += args.step

print("[power]")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    rows = {}
    for layer, x, y in points[net]:
        rows.setdefault((x, y // 50), []).append(f'["{layer}", {x}, {y}]')
    for key in sorted(rows):
        print("    " + ", ".join(rows[key]) + ",")
    print("]")
