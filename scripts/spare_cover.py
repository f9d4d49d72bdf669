#!/usr/bin/env python3
"""Choose spare-cluster centres that reach every sample point of the rows.

Reads the sample points (x and y in database units, one a line) that flow/spares.tcl writes,
takes every sample as a candidate centre, thinned to one a grid cell of --candidate-step, and
adds centres greedily: each new one reaches the most samples that no centre reaches yet, within
--reach. Prints the centres, x and y a line. Fails if a sample is out of every candidate's
reach, or if the input holds no sample or an unparsed line.
"""
import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", required=True)
    parser.add_argument("--reach", type=int, required=True, help="database units")
    parser.add_argument("--candidate-step", type=int, required=True, help="database units")
    args = parser.parse_args()

    points = []
    with open(args.samples) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare_cover: line {number} unparsed: {line!r}")
            points.append((int(fields[0]), int(fields[1])))
    if not points:
        sys.exit("spare_cover: no sample point")
    samples = np.array(points, dtype=np.float64)

    seen = {}
    for x, y in points:
        seen.setdefault((x // args.candidate_step, y // args.candidate_step), (x, y))
    candidates = np.array(sorted(seen.values()), dtype=np.float64)

    reach2 = float(args.reach) ** 2
    # Reach table: candidates by samples, in blocks to bound memory
    reaches = np.zeros((len(candidates), len(samples)), dtype=bool)
    for first in range(0, len(candidates), 256):
        block = candidates[first:first + 256]
        dx = block[:, 0:1] - samples[None, :, 0]
        dy = block[:, 1:2] - samples[None, :, 1]
        reaches[first:first + 256] = dx * dx + dy * dy <= reach2
    uncovered = np.ones(len(samples), dtype=bool)
    centres = []
    while uncovered.any():
        counts = reaches[:, uncovered].sum(axis=1)
        best = int(np.argmax(counts))
        if counts[best] == 0:
            sys.exit(f"spare_cover: {int(uncovered.sum())} samples out of every candidate's reach")
        centres.append(candidates[best])
        uncovered &= ~reaches[best]
    for x, y in centres:
        print(f"{int(x)}\t{int(y)}")


if __name__ == "__main__":
    main()
