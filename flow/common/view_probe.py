#!/usr/bin/env python3
"""Sets a level's Liberty views beside timing on given parasitics.

For each view it reads the clock insertion (min_clock_tree_path and
max_clock_tree_path of clk, rising, at clock slew 0) and the rising
clock-to-output arc of one port at clock slew 0 and the port's load, and
for each probe log of flow/common/view_probe.tcl the same three figures as
timed on that log's SPEF. The views leave out the port drivers, so the clock
slew at the port is 0 in both.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"view_probe: {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def block(text, start):
    """The braces' content of the group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces")


def pin_block(text, name):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)', text)
    if not match:
        fail(f"no pin {name}")
    return block(text, match.end())


def timings(pin_text):
    for match in re.finditer(r"timing\s*\(\s*\)", pin_text):
        yield block(pin_text, match.end())


def table(timing_text, kind):
    match = re.search(kind + r"\s*\(\s*(\w+)\s*\)", timing_text)
    if not match:
        return None
    body = block(timing_text, match.end())
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        fail(f"{kind} without values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    return match.group(1), rows


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block(text, match.end())
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        found[match.group(1)] = (variables, indices)
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    fail("empty axis")


def lookup(template, rows, slew, load):
    variables, indices = template
    points = {"input_net_transition": slew, "related_pin_transition": slew,
              "total_output_net_capacitance": load}
    first = points.get(variables.get("variable_1"))
    if first is None:
        fail(f"table variable {variables.get('variable_1')} not known")
    if "variable_2" not in variables:
        return interpolate(indices["index_1"], rows[0], first)
    second = points.get(variables["variable_2"])
    if second is None:
        fail(f"table variable {variables['variable_2']} not known")
    column = [interpolate(indices["index_2"], row, second) for row in rows]
    return interpolate(indices["index_1"], column, first)


def view_figures(path, port, load):
    with open(path) as stream:
        text = stream.read()
    known = templates(text)
    figures = {}
    for timing in timings(pin_block(text, "clk")):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
        if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            name, rows = table(timing, "cell_rise")
            figures[kind.group(1)[:3]] = lookup(known[name], rows, 0.0, load)
    arcs = []
    for timing in timings(pin_block(text, port)):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', timing)
        if kind and kind.group(1) == "rising_edge" and related and related.group(1) == "clk":
            found = table(timing, "cell_rise")
            if found:
                arcs.append(lookup(known[found[0]], found[1], 0.0, load))
    if "min" not in figures or "max" not in figures:
        fail(f"{path}: clk has no min and max clock tree path")
    if not arcs:
        fail(f"{path}: {port} has no rising clock-to-output arc")
    figures["arc"] = max(arcs)
    return figures


def probe_figures(path, port):
    with open(path) as stream:
        text = stream.read()
    spef = re.search(r"^probe spef (\S+)", text, re.M)
    latency = re.search(r"rise -> rise.*?^\s*([\d.]+)\s+([\d.]+)\s+latency", text, re.S | re.M)
    arrival = re.search(r"\^ " + re.escape(port) + r" \(out\)\s*\n\s*([\d.]+)\s+data arrival time", text)
    if not (spef and latency and arrival):
        fail(f"{path}: no SPEF, rising latency or arrival at {port}")
    return spef.group(1), {"min": float(latency.group(1)), "max": float(latency.group(2)),
                           "arc": float(arrival.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--load", type=float, required=True, help="the port's load in pF")
    parser.add_argument("--view", required=True)
    parser.add_argument("--probe", action="append", required=True, help="a log of view_probe.tcl")
    args = parser.parse_args()

    rows = [(f"view {args.view}", view_figures(args.view, args.port, args.load))]
    for path in args.probe:
        spef, figures = probe_figures(path, args.port)
        rows.append((f"timed on {spef}", figures))
    print(f"{args.level} {args.corner}: clock insertion min and max, clk to {args.port} rising at "
          f"{args.load} pF (ns)")
    for name, figures in rows:
        print(f"  {figures['min']:8.4f} {figures['max']:8.4f} {figures['arc']:8.4f}  {name}")


if __name__ == "__main__":
    main()
