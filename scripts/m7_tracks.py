#!/usr/bin/env python3
# ============================================================================
# m7_tracks.py
# M7 tracks that the block's supply straps leave free
# ============================================================================

"""Count the M7 routing tracks of a final DEF that the supply straps leave
free, for a pipe that routes over the block.

A vertical M7 track (TRACKS X ... LAYER M7) is taken by a strap when a
minimum-width wire on it would come closer to the strap than the layer's
minimum spacing: |track - strap centre| < strap width / 2 + wire width / 2 +
spacing. The straps are the SHAPE STRIPE wires of SPECIALNETS on the layer.
The block's own signal wires on M7 are given as a share of the layer's track
length over the core, from the NETS section. Exits 2 when the DEF holds no
track or strap of the layer.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--wire-width", type=float, default=0.032, help="minimum width in um (M7: 0.032)")
    parser.add_argument("--spacing", type=float, default=0.032, help="minimum spacing in um (M7: 0.032)")
    parser.add_argument("--pitch", type=float, default=10.8, help="strap pitch in um for the per-pitch count")
    args = parser.parse_args()

    dbu = None
    tracks = None
    straps = set()
    signal_length = 0.0
    section = None
    die = None
    layer = re.escape(args.layer)
    stripe = re.compile(rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    segment = re.compile(rf"(?:ROUTED|NEW) {layer} \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
    try:
        with open(args.def_file) as stream:
            for line in stream:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    dbu = float(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = [int(item) for item in found.groups()]
                found = re.match(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", line)
                if found:
                    tracks = tuple(int(item) for item in found.groups())
                if line.startswith("SPECIALNETS"):
                    section = "special"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("END "):
                    section = None
                if section == "special":
                    found = stripe.search(line)
                    if found:
                        x0, x1 = found.group(2), found.group(4)
                        if x1 == "*" or x1 == x0:
                            straps.add((int(x0), int(found.group(1))))
                elif section == "nets":
                    found = segment.search(line)
                    if found:
                        x0, y0 = int(found.group(1)), int(found.group(2))
                        x1 = x0 if found.group(3) == "*" else int(found.group(3))
                        y1 = y0 if found.group(4) == "*" else int(found.group(4))
                        signal_length += abs(x1 - x0) + abs(y1 - y0)
    except OSError as error:
        print(f"ERROR: {error}")
        return 2
    if dbu is None or tracks is None or not straps or die is None:
        print(f"ERROR: {args.def_file} has no units, die, {args.layer} tracks or {args.layer} straps")
        return 2

    start, count, step = tracks
    wire = args.wire_width * dbu
    space = args.spacing * dbu
    centres = sorted(straps)
    free = 0
    for index in range(count):
        x = start + index * step
        if all(abs(x - centre) >= width / 2 + wire / 2 + space for centre, width in centres):
            free += 1
    width_um = (die[2] - die[0]) / dbu
    height_um = (die[3] - die[1]) / dbu
    per_pitch = args.pitch / (step / dbu)
    print(f"{args.def_file}: die {width_um:.2f} x {height_um:.2f} um")
    print(f"{args.layer} tracks            {count} at {step / dbu:.3f} um")
    print(f"{args.layer} straps            {len(centres)}")
    print(f"tracks left by straps  {free} ({100.0 * free / count:.1f}%), "
          f"{per_pitch * free / count:.1f} of {per_pitch:.1f} in each {args.pitch:g} um")
    track_length = count * height_um
    print(f"signal wire on {args.layer}     {signal_length / dbu:.0f} um, "
          f"{100.0 * signal_length / dbu / track_length:.1f}% of the track length over the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
