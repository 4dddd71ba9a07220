"""Writes a damaged copy of a DEF for the spare report's failure tests.

The copy loses every cell of the first recorded cluster and has the first
spare of the second cluster wired onto a net of the design. With
--doubled, it holds a second copy of every cluster instead, on the same
spots and in a record of its own, so that only the spares' share is wrong.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--doubled", metavar="RECORD", help="record to write for the doubled clusters")
    args = parser.parse_args()
    if args.doubled:
        return double(args)

    clusters = {}
    with open(args.record) as handle:
        next(handle)
        for line in handle:
            instance, cell, cluster = line.split("\t")[:3]
            clusters.setdefault(cluster, []).append((instance, cell))
    names = sorted(clusters)
    if len(names) < 2:
        sys.exit("spare damage: fewer than two clusters recorded")
    deleted = {instance for instance, _ in clusters[names[0]]}
    wired = next(instance for instance, cell in clusters[names[1]] if cell == "sg13g2_inv_2")

    with open(args.def_path) as handle:
        text = handle.read()

    # cluster deleted
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    kept = [statement for statement in text[start:end].split(";")
            if not (re.match(r"\s*-\s+(\S+)", statement) and re.match(r"\s*-\s+(\S+)", statement).group(1) in deleted)]
    components = ";".join(kept)
    count = len(re.findall(r"^\s*-\s", components, re.M))
    components = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {count} ;", components, count=1)
    text = text[:start] + components + text[end:]
    for instance in deleted:
        text = re.sub(rf"\(\s*{re.escape(instance)}\s+\S+\s*\)", "", text)

    # one spare output on a design net
    match = re.search(r"^NETS \d+ ;\s*\n\s*-\s+(?!spare_)(\S+)", text, re.M)
    if not match:
        sys.exit("spare damage: no design net found")
    text = text[:match.end()] + f" ( {wired} Y )" + text[match.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare damage: deleted cluster {names[0]} ({len(deleted)} cells), "
          f"wired {wired}/Y onto {match.group(1)}")
    return 0


def double(args):
    with open(args.record) as handle:
        header = next(handle)
        rows = [line.rstrip("\n").split("\t") for line in handle]
    with open(args.def_path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    statements = {}
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            statements[match.group(1).replace("\\", "")] = statement
    copies = []
    added = []
    for row in rows:
        instance, cluster = row[0], row[2]
        if instance not in statements:
            sys.exit(f"spare damage: {instance} is not in the DEF")
        name = instance.replace(f"_{cluster}_", f"_{cluster}x_", 1)
        copies.append(statements[instance].replace(instance, name, 1))
        added.append([name, row[1], cluster + "x"] + row[3:])
    components = text[start:end]
    count = int(re.search(r"COMPONENTS (\d+) ;", components).group(1)) + len(copies)
    components = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {count} ;", components, count=1)
    components = components.rstrip() + "".join(f"{copy.rstrip()} ;" for copy in copies)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + components + text[end:])
    with open(args.doubled, "w") as handle:
        handle.write(header)
        for row in rows + added:
            handle.write("\t".join(row) + "\n")
    print(f"spare damage: {len(copies)} spares copied into doubled clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
