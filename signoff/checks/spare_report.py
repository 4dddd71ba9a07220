"""Spare cells of one level: kinds, clusters, reach and connections.

Compares the spares that the placement stage recorded with a DEF, checks
that each cluster holds every kind of its mix, that no spare was removed,
resized or wired into the logic, that every standard cell lies within the
bound of a complete cluster, that the spares' area is a share of the other
standard cells' within the given range, and that the synthesized netlist
holds no spare. Writes the spare list for the hand-off.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"^\s*CLASS ([^;]+);", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1).split() if kind else [])
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = (
            match.group(2),
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)
    pins = defaultdict(list)
    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        body = match.group(2).split("+")[0]
        connections = [(inst.replace("\\", ""), pin)
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[name] = connections
        for inst, pin in connections:
            pins[inst].append((pin, name))
    return components, pins, nets, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--record", required=True, help="spares.tsv of the placement stage")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--bound", type=float, required=True, help="um from any cell to a cluster")
    parser.add_argument("--kinds", required=True, help="cell kinds every full cluster must hold, by cell name")
    parser.add_argument("--strip-kinds", default="", help="cell kinds every strip cluster must hold")
    parser.add_argument("--share", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="bounds of the spare area, percent of the other standard cells")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--list", required=True, help="spare list to write")
    args = parser.parse_args()

    faults = []
    sizes = read_sizes(args.lef)
    components, pins, nets, die = read_def(args.def_path)

    # the record
    # Records of release 1.2 and earlier have no mix column: every cluster
    # there is full.
    record = {}
    mix_of = {}
    with open(args.record) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (5, 6):
                faults.append(f"record line not understood: {line.strip()}")
                continue
            instance, cell, cluster = fields[:3]
            record[instance] = (cell, cluster)
            mix_of[cluster] = fields[5] if len(fields) == 6 else "full"
    if not record:
        faults.append("the placement stage recorded no spare")

    # present, same cell, nothing extra
    removed = [name for name in record if name not in components]
    resized = [name for name in record if name in components and components[name][0] != record[name][0]]
    extra = [name for name in components if name.startswith(args.prefix) and name not in record]
    unplaced = [name for name in record if name in components and components[name][1] is None]
    for label, names in (("removed", removed), ("resized", resized), ("not recorded", extra),
                         ("not placed", unplaced)):
        if names:
            faults.append(f"{len(names)} spares {label}: {' '.join(sorted(names)[:5])}")

    # connections: inputs on the cluster's own tie nets, outputs open
    connected = []
    for name, (cell, cluster) in record.items():
        for pin, net in pins.get(name, []):
            tie_net = net.startswith(f"{args.prefix}{cluster}_low_")
            members = nets.get(net, [])
            foreign = [inst for inst, _ in members if inst != "PIN" and record.get(inst, (None, None))[1] != cluster]
            if not tie_net or foreign:
                connected.append(f"{name}/{pin} on {net}")
            elif not cell.endswith(("tielo", "tiehi")) and pin in ("Y", "X", "Q", "Q_N"):
                connected.append(f"{name}/{pin} drives {net}")
    if connected:
        faults.append(f"{len(connected)} spare pins wired into the design: {'; '.join(sorted(connected)[:5])}")

    # clusters
    kinds = {"full": re.split(r"[,\s]+", args.kinds.strip()),
             "strip": re.split(r"[,\s]+", args.strip_kinds.strip()) if args.strip_kinds.strip() else []}
    clusters = defaultdict(list)
    for name, (cell, cluster) in record.items():
        if name in components and components[name][1] is not None:
            clusters[cluster].append((name, components[name][0], components[name][1]))
    complete = {}
    for cluster, members in sorted(clusters.items()):
        cells = Counter(cell for _, cell, _ in members)
        mix = mix_of.get(cluster, "full")
        if not kinds.get(mix):
            faults.append(f"cluster {cluster} has mix {mix}, whose kinds were not given")
            continue
        missing = [kind for kind in kinds[mix] if not cells.get(kind)]
        if missing:
            faults.append(f"cluster {cluster} lacks {' '.join(missing)}")
            continue
        centres = []
        for _, cell, (x, y) in members:
            width, height, _ = sizes[cell]
            centres.append((x + width / 2, y + height / 2))
        complete[cluster] = centres

    # reach over every standard cell
    area = 0.0
    spare_area = 0.0
    worst, worst_cell = 0.0, None
    bucket = 100.0
    grid = defaultdict(list)
    for cluster, centres in complete.items():
        xs = [x for x, _ in centres]
        ys = [y for _, y in centres]
        grid[(int(sum(xs) / len(xs) // bucket), int(sum(ys) / len(ys) // bucket))].append(centres)
    checked = 0
    beyond = Counter()
    for name, (cell, place) in components.items():
        if cell not in sizes or place is None:
            continue
        width, height, kind = sizes[cell]
        if not kind or kind[0] != "CORE" or (len(kind) > 1 and kind[1] == "SPACER"):
            continue
        if name in record:
            spare_area += width * height
            continue
        area += width * height
        x, y = place[0] + width / 2, place[1] + height / 2
        best = math.inf
        span = 1
        while best == math.inf or span * bucket < best + bucket:
            for i in range(int(x // bucket) - span, int(x // bucket) + span + 1):
                for j in range(int(y // bucket) - span, int(y // bucket) + span + 1):
                    for centres in grid.get((i, j), ()):
                        far = max(math.hypot(cx - x, cy - y) for cx, cy in centres)
                        best = min(best, far)
            if span > 100:
                break
            span += 1
        checked += 1
        if best > args.bound:
            beyond[re.sub(r"\d+$", "", name.split(".")[0].split("[")[0]) or name] += 1
        if best > worst:
            worst, worst_cell = best, name
    if worst > args.bound:
        faults.append(f"{worst_cell} lies {worst:.1f} um from the nearest complete cluster, bound {args.bound:.0f}")
    share = 100.0 * spare_area / area if area else math.inf
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"spare area is {share:.2f}% of the other standard cells, outside "
                      f"{args.share[0]:g} to {args.share[1]:g}%")

    # synthesized netlist
    with open(args.netlist) as handle:
        in_netlist = re.findall(rf"^\s*\S+\s+\\?({re.escape(args.prefix)}\S*)\s*\(", handle.read(), re.M)
    if in_netlist:
        faults.append(f"the synthesized netlist holds {len(in_netlist)} spares: {' '.join(in_netlist[:5])}")

    # report
    by_kind = Counter(cell for cell, _ in record.values())
    print(f"spares of {args.level}: {len(record)} cells in {len(clusters)} clusters, "
          f"{len(complete)} complete")
    for cell, count in sorted(by_kind.items()):
        print(f"  {cell:<24}{count:>5}")
    print(f"spare area {spare_area:.0f} um2, {share:.2f}% of {area:.0f} um2 of other standard cells, "
          f"bounds {args.share[0]:g} to {args.share[1]:g}%")
    print(f"largest distance from any of {checked} standard cells to a complete cluster: "
          f"{worst:.1f} um ({worst_cell}), bound {args.bound:.0f} um")
    if beyond:
        print(f"{sum(beyond.values())} cells beyond {args.bound:.0f} um, by name: "
              + ", ".join(f"{prefix} {count}" for prefix, count in beyond.most_common(8)))
    print(f"synthesized netlist: {len(in_netlist)} spares")
    print("cluster  x_um      y_um      cells  mix")
    for cluster, members in sorted(clusters.items()):
        xs = [place[0] for _, _, place in members]
        ys = [place[1] for _, _, place in members]
        print(f"{cluster:<9}{min(xs):<10.2f}{min(ys):<10.2f}{len(members):<7}{mix_of.get(cluster, 'full')}")

    # strip clusters along each die edge, with the gaps between neighbours
    sides = defaultdict(list)
    for cluster, centres in complete.items():
        if mix_of.get(cluster) != "strip":
            continue
        x = sum(cx for cx, _ in centres) / len(centres)
        y = sum(cy for _, cy in centres) / len(centres)
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(edges, key=edges.get)
        sides[side].append((y if side in ("west", "east") else x, cluster))
    for side in ("west", "east", "south", "north"):
        if not sides[side]:
            continue
        along = sorted(sides[side])
        gaps = [f"{after[0] - before[0]:.1f}" for before, after in zip(along, along[1:])]
        print(f"strip clusters, {side} edge: {len(along)} at "
              + " ".join(f"{cluster}@{position:.1f}" for position, cluster in along)
              + (f"; gaps {' '.join(gaps)} um" if gaps else ""))

    with open(args.list, "w") as handle:
        handle.write("instance\tcell\tcluster\tx_um\ty_um\tmix\n")
        for name in sorted(record):
            cell, cluster = record[name]
            place = components.get(name, (None, None))[1]
            where = f"{place[0]:.2f}\t{place[1]:.2f}" if place else "-\t-"
            handle.write(f"{name}\t{cell}\t{cluster}\t{where}\t{mix_of.get(cluster, 'full')}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS spares of {args.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
