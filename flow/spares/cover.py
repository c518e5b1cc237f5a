#!/usr/bin/env python3
"""Cluster places that cover every sample point within a radius"""

import sys

import numpy as np


def main():
    samples_path, fixed_path, radius, grid, out_path = sys.argv[1:6]
    radius = float(radius)
    grid = float(grid)
    samples = np.loadtxt(samples_path, ndmin=2)
    fixed = np.loadtxt(fixed_path, ndmin=2) if open(fixed_path).read().strip() else np.zeros((0, 2))

    # Drop the samples that the units' clusters cover already
    uncovered = np.ones(len(samples), dtype=bool)
    for x, y in fixed:
        uncovered &= np.hypot(samples[:, 0] - x, samples[:, 1] - y) > radius
    print(f"{len(samples)} sample points, {uncovered.sum()} beyond {radius} um of the units' clusters")

    # Candidates are the sample points thinned to a grid
    keys = np.round(samples / grid).astype(np.int64)
    _, first = np.unique(keys, axis=0, return_index=True)
    candidates = samples[np.sort(first)]
    print(f"{len(candidates)} candidate places on a {grid} um grid")

    # Take the uncovered point that the fewest candidates reach, and the
    # candidate among those that covers most, until no point is left. Going by
    # the hardest point first ends the channels with no sliver left over.
    reaches = np.zeros((len(candidates), len(samples)), dtype=bool)
    for start in range(0, len(candidates), 256):
        block = candidates[start:start + 256]
        reaches[start:start + 256] = np.hypot(block[:, None, 0] - samples[None, :, 0],
                                              block[:, None, 1] - samples[None, :, 1]) <= radius
    chosen = []
    while uncovered.any():
        degree = reaches[:, uncovered].sum(axis=0)
        if degree.min() == 0:
            sys.exit("FAIL no candidate covers some remaining points")
        hardest = np.flatnonzero(uncovered)[int(np.argmin(degree))]
        options = np.flatnonzero(reaches[:, hardest])
        gain = reaches[options][:, uncovered].sum(axis=1)
        best = int(options[int(np.argmax(gain))])
        x, y = candidates[best]
        chosen.append((x, y))
        uncovered &= ~reaches[best]
        print(f"cluster at ({x:.2f}, {y:.2f}) covers {gain.max()} points, {uncovered.sum()} left")

    # Drop each cluster, latest first, whose points the others cover too
    covered_by_fixed = np.zeros(len(samples), dtype=bool)
    for x, y in fixed:
        covered_by_fixed |= np.hypot(samples[:, 0] - x, samples[:, 1] - y) <= radius
    for index in reversed(range(len(chosen))):
        others = covered_by_fixed.copy()
        for other, (x, y) in enumerate(chosen):
            if other != index:
                others |= np.hypot(samples[:, 0] - x, samples[:, 1] - y) <= radius
        if others.all():
            print(f"cluster at ({chosen[index][0]:.2f}, {chosen[index][1]:.2f}) is not needed")
            del chosen[index]

    with open(out_path, "w") as handle:
        for x, y in chosen:
            handle.write(f"{x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
