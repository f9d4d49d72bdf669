#!/usr/bin/env python3
"""Count global-route overflow of two congestion reports, over the die and inside a box.

Reads reports written by the router's global route with congestion allowed, such as the trial
routes that make congestion-compare runs on the released and on the final placement, and prints
the gcells over capacity and the tracks they lack, for the whole die and for the box. A route
from scratch answers a small change anywhere with changes everywhere, so the figures are a
report, not a check; it fails only when a report cannot be read whole.
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import picture  # noqa: E402


def count(entries, box=None):
    cells = set()
    tracks = 0
    for _, overflow, (x0, y0, x1, y1) in entries:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if box and not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            continue
        cells.add((x0, y0, x1, y1))
        tracks += overflow
    return len(cells), tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="congestion report of the earlier layout")
    parser.add_argument("--after", required=True, help="congestion report of the later layout")
    parser.add_argument("--box", required=True, type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um whose overflow is counted apart")
    parser.add_argument("--label", default="box")
    args = parser.parse_args()
    try:
        before = picture.read_congestion(args.before)
        after = picture.read_congestion(args.after)
    except (OSError, picture.PictureError) as error:
        print(f"congestion_count: FAIL, cannot read: {error}")
        return 1
    for name, entries in (("before", before), ("after", after)):
        whole = count(entries)
        inside = count(entries, args.box)
        print(f"congestion_count: {name}: {whole[0]:,} gcells over capacity by {whole[1]:,} tracks on the die; "
              f"{inside[0]:,} gcells by {inside[1]:,} tracks {args.label} {tuple(args.box)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
