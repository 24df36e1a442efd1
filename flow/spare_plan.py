#!/usr/bin/env python3
"""Places spare modules on free row spans: the likeliest units first, then cover of every row."""

import argparse
import sys

import numpy as np


class Plan:
    def __init__(self, path):
        self.rows = {}
        self.blocked = {}
        self.units = []
        self.cells = {}
        self.widths = None
        self.dbu = None
        self.loads = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                kind, values = words[0], words[1:]
                if kind == "dbu" and len(values) == 1:
                    self.dbu = int(values[0])
                elif kind == "row" and len(values) == 5:
                    y, low, high, site, height = map(int, values)
                    self.rows.setdefault(y, []).append((low, high, site))
                    self.height = height
                elif kind == "block" and len(values) == 3:
                    y, low, high = map(int, values)
                    self.blocked.setdefault(y, []).append((low, high))
                elif kind == "module" and len(values) == 2:
                    self.widths = tuple(map(int, values))
                elif kind == "unit" and len(values) == 3:
                    self.units.append((values[0], values[1], int(values[2])))
                    self.cells.setdefault(values[0], [])
                elif kind == "cell" and len(values) == 3 and values[0] in self.cells:
                    self.cells[values[0]].append((int(values[1]), int(values[2])))
                elif kind == "load" and len(values) == 3:
                    self.loads.append(tuple(map(int, values)))
                else:
                    raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
        if not self.rows or self.widths is None or self.dbu is None or not self.loads:
            raise ValueError(f"{path}: no rows, module size, database units or placed cells")
        self.density = None

    def crowding(self, window, weight):
        """Cell area over row area in a square window round each micron, summed by prefix."""
        um = self.dbu
        x_high = max(high for segments in self.rows.values() for _, high, _ in segments) // um + 2
        y_high = max(self.rows) // um + 2
        cells = np.zeros((y_high, x_high))
        rows = np.zeros((y_high, x_high))
        for x, y, area in self.loads:
            cells[min(y // um, y_high - 1), min(x // um, x_high - 1)] += area / um ** 2
        for y, segments in self.rows.items():
            for low, high, _ in segments:
                rows[y // um, low // um:high // um] += self.height / um
        half = int(window // 2)
        self.density_half = half

        def smooth(grid):
            total = np.pad(grid, half).cumsum(0).cumsum(1)
            total = np.pad(total, ((1, 0), (1, 0)))
            size = 2 * half
            return (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size])

        area = smooth(rows)
        self.density = np.where(area > 0, smooth(cells) / np.maximum(area, 1e-9), 1.0)
        self.weight = weight * um

    def crowd_at(self, x, y):
        um = self.dbu
        rows, columns = self.density.shape
        return self.density[np.clip(y // um, 0, rows - 1), np.clip(x // um, 0, columns - 1)]

    def free(self, y, left, width):
        """Lefts among candidates whose span lies in one row segment of y and misses every block."""
        good = np.zeros(len(left), bool)
        for low, high, site in self.rows.get(y, []):
            good |= (left >= low) & (left + width <= high)
        for low, high in self.blocked.get(y, []):
            good &= (left >= high) | (left + width <= low)
        return good

    def spot(self, x, y, reach):
        """Lower-left corner of the nearest two-row span for a module centred near (x, y)."""
        lower, upper = self.widths
        width = max(lower, upper)
        best = None
        pairs = sorted((abs(row_y + self.height - y), row_y) for row_y in self.rows
                       if row_y + self.height in self.rows)
        for dy, row_y in pairs:
            if dy >= reach or (best and dy >= best[0]):
                break
            for low, high, site in self.rows[row_y]:
                start = low + round((x - width // 2 - low) / site) * site
                steps = int(reach / site) + 1
                left = start + site * np.concatenate([np.arange(steps), -np.arange(1, steps)])
                good = self.free(row_y, left, lower) & self.free(row_y + self.height, left, upper)
                if not good.any():
                    continue
                # a crowded spot costs as much as a far one, so that the placer has room to give
                centre = left + width // 2
                cost = np.abs(centre - x) + dy
                if self.density is not None:
                    cost = cost + self.weight * self.crowd_at(centre, row_y + self.height)
                cost = cost.astype(np.int64)
                cost[~good] = np.iinfo(np.int64).max
                pick = int(np.argmin(cost))
                if best is None or cost[pick] < best[0]:
                    best = (int(cost[pick]), int(left[pick]), row_y)
        return None if best is None else best[1:]

    def take(self, left, row_y):
        lower, upper = self.widths
        self.blocked.setdefault(row_y, []).append((left, left + lower))
        self.blocked.setdefault(row_y + self.height, []).append((left, left + upper))
        if self.density is not None:
            um = self.dbu
            half = self.density_half
            x, y = (left + max(lower, upper) // 2) // um, (row_y + self.height) // um
            self.density[max(y - half, 0):y + half, max(x - half, 0):x + half] += \
                (lower + upper) * self.height / um ** 2 / (2 * half) ** 2
        return (left, row_y, left + max(lower, upper), row_y + 2 * self.height)


def row_sites(plan, step, row_stride=1):
    points = []
    for y, segments in sorted(plan.rows.items())[::row_stride]:
        for low, high, site in segments:
            xs = np.arange(low + step // 2, high, step)
            points.append(np.column_stack([xs, np.full(len(xs), y + plan.height // 2)]))
    return np.concatenate(points)


def box_distance(points, box):
    x_low, y_low, x_high, y_high = box
    dx = np.maximum(0, np.maximum(x_low - points[:, 0], points[:, 0] - x_high))
    dy = np.maximum(0, np.maximum(y_low - points[:, 1], points[:, 1] - y_high))
    return dx + dy


# centroids of a unit's cells in count groups, the largest split along its wider side in turn
def unit_points(cells, count):
    groups = [np.array(cells)]
    while len(groups) < count:
        groups.sort(key=len)
        largest = groups.pop()
        axis = 0 if np.ptp(largest[:, 0]) >= np.ptp(largest[:, 1]) else 1
        ordered = largest[np.argsort(largest[:, axis], kind="stable")]
        half = len(ordered) // 2
        groups += [ordered[:half], ordered[half:]]
    return [group.mean(axis=0) for group in groups]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    parser.add_argument("--distance", type=float, required=True, help="largest distance from a site, um")
    parser.add_argument("--reach", type=float, default=15.0, help="largest move from a target, um")
    parser.add_argument("--most", type=int, default=300, help="modules at most")
    parser.add_argument("--crowding", type=float, default=0.0,
                        help="um of distance that a fully crowded spot costs, 0 for none")
    parser.add_argument("--window", type=float, default=10.0, help="side of the crowding window, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        plan = Plan(args.plan)
    except (OSError, ValueError) as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 1
    um = plan.dbu
    if args.crowding:
        plan.crowding(args.window, args.crowding)
    limit = args.distance * um
    reach = args.reach * um

    # every row sampled at half a micron, and a coarser set for choosing where to go next
    sites = row_sites(plan, um // 2)
    coarse = row_sites(plan, 2 * um, 8)
    candidates = row_sites(plan, 3 * um, 11)
    nearest = np.full(len(sites), np.inf)
    modules = []
    coarse_nearest = np.full(len(coarse), np.inf)

    def add(unit, x, y):
        spot = plan.spot(x, y, reach)
        if spot is None:
            raise RuntimeError(f"no room for a module of {unit} near {x / um:.1f} {y / um:.1f} um")
        box = plan.take(*spot)
        np.minimum(coarse_nearest, box_distance(coarse, box), out=coarse_nearest)
        modules.append((unit, spot))
        np.minimum(nearest, box_distance(sites, box), out=nearest)

    try:
        for unit, pattern, count in plan.units:
            if len(plan.cells[unit]) < count:
                raise RuntimeError(f"{len(plan.cells[unit])} cells of {unit} ({pattern}) for {count} modules")
            for x, y in unit_points(plan.cells[unit], count):
                add(unit, x, y)

        # then, while a site is too far, the candidate that brings most coarse sites within reach
        while nearest.max() > limit:
            far = coarse_nearest > limit
            gain = np.zeros(len(candidates), int)
            for start in range(0, len(candidates), 256):
                block = candidates[start:start + 256]
                span = (np.abs(block[:, None, 0] - coarse[None, far, 0]) +
                        np.abs(block[:, None, 1] - coarse[None, far, 1]))
                gain[start:start + 256] = np.count_nonzero(span <= limit, axis=1)
            if gain.max() == 0:
                x, y = sites[np.argmax(nearest)]
            else:
                x, y = candidates[int(np.argmax(gain))]
            add("coverage", x, y)
            if len(modules) > args.most:
                raise RuntimeError(f"more than {args.most} modules, {nearest.max() / um:.1f} um still uncovered")
    except RuntimeError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        for index, (unit, (left, row_y)) in enumerate(modules):
            handle.write(f"module {index} {unit} {left} {row_y}\n")
    print(f"spare plan: {len(modules)} modules, largest distance {nearest.max() / um:.1f} um "
          f"over {len(sites)} sites sampled every half micron")
    return 0


if __name__ == "__main__":
    sys.exit(main())
