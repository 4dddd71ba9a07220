#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with what it is, the commit, what made it and its SHA-256."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

SCALES = {"slow": "1.12", "typ": "1.0", "fast": "0.88"}
COPIES = ("u_part0", "u_part1", "u_part2", "u_part3")


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def catalog(corners, modes):
    entries = {}

    def add(path, what, made_by):
        entries[path] = (what, made_by)

    for level, flow in (("evb_part", "layout-part"), ("evb_top", "layout-top")):
        build = f"build/{level}"
        if level == "evb_part":
            add(f"{level}/{level}.gds", "GDS of the routed partition",
                f"make {flow}, GDS merge of {build}/final/{level}.def (log {build}/final/{level}.gds.log)")
        else:
            add(f"{level}/{level}.gds", "GDS of the routed block, with the four partitions merged in",
                f"make {flow}, GDS merge of {build}/final/{level}.def and build/evb_part/final/evb_part.gds "
                f"(log {build}/final/{level}.gds.log)")
        add(f"{level}/{level}.v", f"routed netlist of {level}, fill left out",
            f"make {flow}, stage final/{level} (flow/{level}/finish.tcl, log {build}/final/{level}.log)")
        add(f"{level}/{level}.lef", f"abstract of {level} from the routed layout",
            f"make {flow}, stage views/lef (flow/common/views.tcl, log {build}/views/lef.log)")
        for corner in ("slow", "typ", "fast"):
            add(f"{level}/{level}_{corner}.lib", f"Liberty timing view of {level}, {corner} corner",
                f"make {flow}, stage views/{corner} (flow/common/views.tcl, log {build}/views/{corner}.log)")
        for corner in corners:
            where = ("read once for each copy on the flat netlist: "
                     + ", ".join(f"read_spef -path {copy}" for copy in COPIES)
                     if level == "evb_part" else "read at the top of the flat netlist, without -path")
            add(f"{level}/{level}_{corner}.spef",
                f"parasitics of {level}, {corner} corner: the flow's nominal extraction (OpenRCX, the kit's "
                f"rcx_patterns.rules) with C_UNIT scaled by {SCALES[corner]}; {where}",
                f"make handoff, flat timing session func_{corner} (signoff/checks/flat_timing.tcl, "
                f"log build/handoff_run/flat/func_{corner}/sta.log)")
    for level in ("evb_part", "evb_top"):
        add(f"{level}/spares.tsv", f"spare cells of {level}: instance, cell, cluster and placed location in um, "
            "for metal-only fixes",
            f"make spare-report, signoff/checks/spare_report.py on build/{level}/final/{level}.def "
            f"(log build/checks/spares/{level}.log)")
    add("evb_top/pin_map.tsv", "every signal pin of evb_top with edge, layer and position in um",
        "make handoff, flow/common/pin_map.py on build/evb_top/final/evb_top.def")
    add("evb_top/scan_chains.txt", "the 18 scan chains traced through the routed netlists, with their lengths",
        "make handoff, signoff/checks/scan_chains.py on evb_top/evb_top.v and evb_part/evb_part.v")

    add("flat/evb_top_flat.v", "flat netlist of the block: evb_part defined once, then evb_top with its four "
        "instances u_part0 to u_part3; read with evb_top/evb_top_CORNER.spef at the top and "
        "evb_part/evb_part_CORNER.spef once for each copy with -path",
        "make handoff, build/evb_part/final/evb_part.v followed by build/evb_top/final/evb_top.v")
    add("flat/summary.txt", "verdict and tables of the flat timing check over every mode and corner",
        f"make handoff, make check-flat with FLAT_CORNERS=\"{' '.join(corners)}\" and the hand-off SPEF "
        "(log build/handoff_run/flat/summary.txt)")
    for mode in modes:
        for corner in corners:
            session = f"{mode}_{corner}"
            add(f"flat/timing_{session}.rpt", f"flat timing, {mode} mode, {corner} corner: worst setup and hold "
                "slack per port group and instance, port register skew, clock insertion",
                f"make handoff, flow/common/handoff_flat.py on build/handoff_run/flat/{session}/flat.tsv")
            add(f"flat/paths_{session}.rpt", f"flat timing, {mode} mode, {corner} corner: the worst path of "
                "each port group and instance in full",
                f"make handoff, flat timing session {session} (log build/handoff_run/flat/{session}/sta.log)")

    for level in ("evb_part", "evb_top"):
        for mode in modes:
            add(f"constraints/{level}_{mode}.sdc", f"constraints of {level}, {mode} mode, written from the routed "
                "layout after the clock tree, port delays resolved from the clk pin, self-contained",
                f"make handoff, flow/common/handoff_sdc.tcl (log build/handoff_run/sdc/{level}_{mode}.log)")
        for name in (f"{level}_func", f"{level}_shift", f"{level}_ports"):
            add(f"constraints/source/{name}.sdc", "source constraints as the flow reads them; they source "
                "each other and the sign-off command's sdc.tcl", f"committed file constraints/{name}.sdc")
    add("constraints/sdc_check.txt", "results of reading each written SDC back on the routed netlist alone",
        "make handoff, flow/common/handoff_sdc_check.tcl (logs build/handoff_run/sdc/*.check.log)")

    add("doc/integration.rst", "integration notes", "committed file doc/integration.rst")
    add("doc/pin_map.rst", "pin map by edge and layer, generated by flow/common/pin_map.py",
        "committed file doc/pin_map.rst, compared with the routed top by make handoff")
    add("doc/budgets.rst", "partition port budgets and flat timing record", "committed file doc/budgets.rst")
    return entries


def git(*args):
    try:
        return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(args)}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = args.corners.split()
    unknown = [corner for corner in corners if corner not in SCALES]
    if unknown:
        fail(f"no capacitance scale for {unknown}")
    entries = catalog(corners, args.modes.split())
    manifest = os.path.relpath(args.out, args.dir)

    present = set()
    for root, _, files in os.walk(args.dir):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), args.dir))
    present.discard(manifest)
    missing = sorted(set(entries) - present)
    extra = sorted(present - set(entries))
    if missing or extra:
        fail(f"{args.dir} lacks {missing or 'nothing'} and holds unlisted {extra or 'nothing'}")

    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain"):
        commit += " modified"
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = [f"# Agusan-EVB hand-off of evb_top and evb_part, made by make handoff at {made} on commit {commit}",
             "# The SPEF of each corner come from one nominal extraction per level, with the capacitance unit "
             "scaled by " + ", ".join(f"{SCALES[corner]} ({corner})" for corner in corners)
             + " as in the flat timing check.",
             "file\twhat\tcommit\tmade by\tsha256"]
    for path in sorted(entries):
        what, made_by = entries[path]
        lines.append(f"{path}\t{what}\t{commit}\t{made_by}\t{sha256(os.path.join(args.dir, path))}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(entries)} files in {args.out}, commit {commit}")


if __name__ == "__main__":
    main()
