"""Spare cluster sites over a level's placeable area.

Every point of the covered area that a standard cell can take (outside the
macros and their halos), and every placed cell outside it, must lie within
the reach of a site where a site can reach it.
The sites start as a square lattice of pitch reach * sqrt(2), each point
moved to the nearest spot where a whole cluster fits. Sites that others make
redundant are dropped, sites are added where points are still out of reach,
and second clusters go beside the sites that serve the most placed cells.
With --strip, a site outside the covered area takes the strip cluster's shape
instead, which fits the narrow strips between the die edge and the macros.
The boxes given by --strips get strip clusters first, spaced evenly along
each box so that every point of it lies within the strip reach of one.
"""

import argparse
import math
import sys

STEP = 10.0
SPOT_STEP = 2.0


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4:
                boxes.append(tuple(float(field) for field in fields))
    return boxes


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                points.append((float(fields[0]), float(fields[1])))
    return points


def inside(box, x0, y0, x1, y1):
    return box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]


class Buckets:
    """Points in square buckets, for range queries."""

    def __init__(self, points, size):
        self.size = size
        self.points = points
        self.cells = {}
        for index, (x, y) in enumerate(points):
            self.cells.setdefault((int(x // size), int(y // size)), []).append(index)

    def near(self, x, y, reach):
        i, j = int(x // self.size), int(y // self.size)
        span = int(math.ceil(reach / self.size))
        found = []
        for di in range(-span, span + 1):
            for dj in range(-span, span + 1):
                for index in self.cells.get((i + di, j + dj), ()):
                    px, py = self.points[index]
                    if (px - x) ** 2 + (py - y) ** 2 <= reach * reach:
                        found.append(index)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--blocked", required=True, help="x0 y0 x1 y1 of each macro with its halo, um")
    parser.add_argument("--cells", required=True, help="x y of each placed cell, um")
    parser.add_argument("--cover", help="x0 y0 x1 y1 of each box to cover, um; the core if left out")
    parser.add_argument("--cluster", required=True, nargs=2, type=float, metavar=("WIDTH", "ROWS"))
    parser.add_argument("--strip", nargs=2, type=float, metavar=("WIDTH", "ROWS"),
                        help="strip cluster, for sites outside the covered area")
    parser.add_argument("--strips", help="x0 y0 x1 y1 of each strip to line with strip clusters, um")
    parser.add_argument("--strip-reach", type=float, help="um from any point of a strip to a strip site")
    parser.add_argument("--row", required=True, type=float, help="row height, um; rows start at the core's bottom")
    parser.add_argument("--reach", required=True, type=float, help="um from any placeable point to a site")
    parser.add_argument("--dense", type=int, default=0, help="second clusters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.core
    blocked = read_boxes(args.blocked)
    cover_boxes = read_boxes(args.cover) if args.cover else [(x0, y0, x1, y1)]
    strip_boxes = read_boxes(args.strips) if args.strips else []
    cells = read_points(args.cells)
    width, rows_in_cluster = args.cluster
    reach = args.reach
    strip_reach = args.strip_reach or reach

    # placeable points
    targets = []
    columns = int((x1 - x0) // STEP)
    for i in range(columns + 1):
        x = x0 + STEP / 2 + i * STEP
        for j in range(int((y1 - y0) // STEP) + 1):
            y = y0 + STEP / 2 + j * STEP
            if x < x1 and y < y1 and not any(inside(box, x - 0.5, y - 0.5, x + 0.5, y + 0.5) for box in blocked) \
                    and any(inside(box, x - 0.5, y - 0.5, x + 0.5, y + 0.5) for box in cover_boxes):
                targets.append((x, y))

    # points along the middle of each strip
    for box in strip_boxes:
        along = 1 if box[3] - box[1] > box[2] - box[0] else 0
        middle = (box[along ^ 1] + box[(along ^ 1) + 2]) / 2
        for j in range(int((box[along + 2] - box[along]) // STEP) + 1):
            position = box[along] + STEP / 2 + j * STEP
            x, y = (middle, position) if along else (position, middle)
            if position < box[along + 2] and not any(inside(block, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
                                                     for block in blocked):
                targets.append((x, y))

    # placed cells outside the covered area
    merged = set()
    for x, y in cells:
        key = (round(x / STEP), round(y / STEP))
        if key in merged or any(inside(box, x - 0.5, y - 0.5, x + 0.5, y + 0.5) for box in blocked) \
                or any(inside(box, x - 0.5, y - 0.5, x + 0.5, y + 0.5) for box in cover_boxes + strip_boxes):
            continue
        merged.add(key)
        targets.append((x, y))

    # spots where a whole cluster fits on rows, named by its centre
    # Strip spots also sit flush against each macro halo and the core's
    # right edge, since a strip can be exactly one cluster wide.
    def in_cover(x, y):
        return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in cover_boxes)

    shapes = [(width, rows_in_cluster * args.row, "full")]
    if args.strip:
        shapes.append((args.strip[0], args.strip[1] * args.row, "strip"))
    spots = []
    shape_of = []
    for shape_width, shape_height, name in shapes:
        columns = [x0 + shape_width / 2 + i * SPOT_STEP for i in range(int((x1 - x0) // SPOT_STEP) + 1)]
        if name == "strip":
            columns += [box[2] + shape_width / 2 for box in blocked] + [box[0] - shape_width / 2 for box in blocked]
            columns.append(x1 - shape_width / 2)
            columns = sorted(set(round(column, 3) for column in columns))
        slack = 1e-6 if name == "strip" else 0.0
        for k in range(int((y1 - y0) // args.row)):
            bottom = y0 + k * args.row
            if bottom + shape_height > y1 + 1e-6:
                break
            for x in columns:
                box = (x - shape_width / 2, bottom, x + shape_width / 2, bottom + shape_height)
                if box[0] < x0 - slack or box[2] > x1 + slack or any(inside(block, *box) for block in blocked):
                    continue
                if args.strip and (name == "strip") == in_cover(x, bottom + shape_height / 2):
                    continue
                spots.append((x, bottom + shape_height / 2))
                shape_of.append((shape_width, shape_height, name))
    if not targets or not spots:
        sys.exit("spare sites: no placeable area")
    target_buckets = Buckets(targets, reach)
    spot_buckets = Buckets(spots, 2 * STEP)

    def nearest_spot(x, y):
        reach_out = 2 * STEP
        while True:
            found = spot_buckets.near(x, y, reach_out)
            if found:
                return min(found, key=lambda k: ((spots[k][0] - x) ** 2 + (spots[k][1] - y) ** 2, k))
            reach_out *= 2

    def reach_of(spot):
        return strip_reach if shape_of[spot][2] == "strip" else reach

    def clear(spot, taken):
        sx, sy = spots[spot]
        sw, sh, _ = shape_of[spot]
        return all(abs(spots[other][0] - sx) >= (sw + shape_of[other][0]) / 2 - 1e-6
                   or abs(spots[other][1] - sy) >= (sh + shape_of[other][1]) / 2 - 1e-6
                   for other in taken)

    def cover_of(spot):
        return set(target_buckets.near(spots[spot][0], spots[spot][1], reach_of(spot)))

    # strips, each box's length shared evenly among its clusters
    sites = []
    for box in strip_boxes:
        along = 1 if box[3] - box[1] > box[2] - box[0] else 0
        length = box[along + 2] - box[along]
        count = math.ceil(length / (2 * strip_reach))
        inner = [k for k in range(len(spots)) if shape_of[k][2] == "strip"
                 and box[0] <= spots[k][0] < box[2] and box[1] <= spots[k][1] < box[3]]
        for index in range(count):
            centre = box[along] + (index + 0.5) * length / count
            order = sorted(inner, key=lambda k: (abs(spots[k][along] - centre), k))
            spot = next((k for k in order if clear(k, [site[0] for site in sites])), None)
            if spot is None:
                sys.exit(f"spare sites: no room for a strip cluster at {centre:.1f} um in {box}")
            sites.append((spot, "strip"))
    fixed = len(sites)
    strip_reached = set()
    for spot, _ in sites:
        strip_reached |= cover_of(spot)

    # lattice
    pitch = reach * math.sqrt(2.0)
    tiles = set()
    for k, (x, y) in enumerate(targets):
        if k not in strip_reached:
            tiles.add((int((x - x0) // pitch), int((y - y0) // pitch)))
    for i, j in sorted(tiles):
        spot = nearest_spot(x0 + (i + 0.5) * pitch, y0 + (j + 0.5) * pitch)
        if clear(spot, [site[0] for site in sites]):
            sites.append((spot, "lattice"))

    cover = [cover_of(spot) for spot, _ in sites]

    # redundant lattice sites
    kept = list(range(len(sites)))
    for k in sorted(range(fixed, len(sites)), key=lambda k: (len(cover[k]), k)):
        others = set()
        for other in kept:
            if other != k:
                others |= cover[other]
        if cover[k] <= others:
            kept.remove(k)
    sites = [sites[k] for k in kept]
    cover = [cover[k] for k in kept]

    # points still out of reach
    # A point with no free spot within reach, such as one in a gap between
    # two macros narrower than a cluster, is left and counted.
    reached = set()
    for members in cover:
        reached |= members
    stranded = set()
    while len(reached) + len(stranded) < len(targets):
        left = [k for k in range(len(targets)) if k not in reached and k not in stranded]
        candidates = set()
        for k in left[:200]:
            candidates.update(spot_buckets.near(targets[k][0], targets[k][1], max(reach, strip_reach)))
        best, gain = None, 0
        taken = [site[0] for site in sites]
        for spot in sorted(candidates):
            if not clear(spot, taken):
                continue
            count = len(cover_of(spot) - reached)
            if count > gain:
                best, gain = spot, count
        if best is None:
            stranded.update(left[:200])
            continue
        sites.append((best, "added"))
        reached |= cover_of(best)

    # second clusters beside the sites that serve the most placed cells
    load = [0] * len(sites)
    owned = {}
    site_buckets = Buckets([spots[spot] for spot, _ in sites], reach)
    for k, (x, y) in enumerate(cells):
        near = site_buckets.near(x, y, 2 * reach) or list(range(len(sites)))
        owner = min(near, key=lambda s: ((spots[sites[s][0]][0] - x) ** 2 + (spots[sites[s][0]][1] - y) ** 2, s))
        load[owner] += 1
        owned.setdefault(owner, []).append(k)
    taken = [spot for spot, _ in sites]
    for s in sorted(range(len(sites)), key=lambda s: (-load[s], s))[:args.dense]:
        sx, sy = spots[sites[s][0]]
        mx = sum(cells[k][0] for k in owned[s]) / len(owned[s])
        my = sum(cells[k][1] for k in owned[s]) / len(owned[s])
        # a cluster's width or more from the site, toward its cells' centroid
        distance = math.hypot(mx - sx, my - sy)
        if distance < 2 * width:
            mx, my = sx + 2 * width, sy
            distance = 2 * width
        tx = sx + (mx - sx) * max(0.5, 2 * width / distance)
        ty = sy + (my - sy) * max(0.5, 2 * width / distance)
        order = sorted(spot_buckets.near(tx, ty, reach),
                       key=lambda k: ((spots[k][0] - tx) ** 2 + (spots[k][1] - ty) ** 2, k))
        spot = next((k for k in order if clear(k, taken)), None)
        if spot is None:
            continue
        taken.append(spot)
        sites.append((spot, "dense"))

    with open(args.out, "w") as handle:
        for number, (spot, kind) in enumerate(sites):
            handle.write(f"{number} {spots[spot][0]:.2f} {spots[spot][1]:.2f} {kind} {shape_of[spot][2]}\n")
    counts = {}
    for spot, kind in sites:
        label = kind if shape_of[spot][2] == "full" else f"{kind} strip"
        counts[label] = counts.get(label, 0) + 1
    print(f"spare sites: {len(sites)} ({', '.join(f'{n} {kind}' for kind, n in counts.items())}), "
          f"lattice pitch {pitch:.1f} um, reach {reach:.1f} um over {len(targets)} placeable points, "
          f"{len(stranded)} of them beyond reach of any spot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
