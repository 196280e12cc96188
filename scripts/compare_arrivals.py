#!/usr/bin/env python3
"""Compare the clock arrivals of one database under two parasitic sources, sink by sink.

Usage: compare_arrivals.py ESTIMATE.tsv EXTRACTED.tsv

Both files are written by scripts/clock_skew.tcl with CLOCK_SKEW_ARRIVALS set, on the same database: one on the
session's estimate, one on the extracted SPEF, each with its table of tree cells beside it (FILE.stages). The
difference at each sink is split into three parts: the arrival at its driver's clock input (the tree above the
driver), the driver cell, and the leaf wire from the driver to the sink. The summary is taken over drivers, each
counted once. The tree cells' delays and the wires between them are then compared stage by stage and summed by the
sub-tree that the feeding net belongs to (its name after the clock tree's clknet_ or delaynet_ prefix). Any line that
does not parse, or a sink, driver or tree cell that differs between the files, is an error and the script exits
with 1.
"""
import re
import statistics
import sys

COLUMNS = ["sink", "arrival", "driver", "driver_arrival", "driver_input_arrival"]
STAGE_COLUMNS = ["net", "input", "input_arrival", "output", "output_arrival", "master", "output_net"]


def load_table(path, columns, key, what):
    """Rows of a table written by scripts/clock_skew.tcl, by the column named key; columns ending in arrival are
    numbers."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            sys.exit(f"compare_arrivals: FAIL {path} header is {header}, not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                row = dict(zip(columns, fields))
                for name in columns:
                    if name.endswith("arrival"):
                        row[name] = float(row[name])
            except ValueError:
                sys.exit(f"compare_arrivals: FAIL {path} line {number} does not parse: {line.strip()}")
            rows[row.pop(key)] = row
    if not rows:
        sys.exit(f"compare_arrivals: FAIL {path} lists no {what}")
    return rows


def load(path):
    return {sink: (row["arrival"], row["driver"], row["driver_arrival"], row["driver_input_arrival"])
            for sink, row in load_table(path, COLUMNS, "sink", "sink").items()}


def load_stages(path):
    return {pin: (row["net"], row["input_arrival"], row["output_arrival"], row["master"], row["output_net"])
            for pin, row in load_table(path, STAGE_COLUMNS, "input", "tree cell").items()}


def subtree(net):
    match = re.match(r"^(?:clknet|delaynet)_(.+)$", net)
    if not match:
        return "other nets"
    tokens = match.group(1).split("_")
    while tokens and (tokens[0].isdigit() or tokens[0] in ("", "leaf")):
        tokens.pop(0)
    return "_".join(tokens) or "other nets"


def compare_stages(estimate, extracted):
    if set(estimate) != set(extracted):
        only = sorted(set(estimate) ^ set(extracted))
        sys.exit(f"compare_arrivals: FAIL the stage tables list different tree cells, {len(only)} in one only, "
                 f"first {only[0]}")
    def driven(rows):
        return {row[4]: row[2] for row in rows.values()}
    estimate_driven = driven(estimate)
    extracted_driven = driven(extracted)
    cells = []
    groups = {}
    for pin, (net, arrival_in, arrival_out, master, _) in extracted.items():
        other = estimate[pin]
        cell = (arrival_out - arrival_in) - (other[2] - other[1])
        wire = None
        if net in extracted_driven:
            wire = (arrival_in - extracted_driven[net]) - (other[1] - estimate_driven[net])
        cells.append((cell, pin, master, arrival_out - arrival_in, other[2] - other[1]))
        group = groups.setdefault(subtree(net), [[], []])
        group[0].append(cell)
        if wire is not None:
            group[1].append(wire)
    print(f"compare_arrivals: {len(cells)} tree cells, extracted minus estimated delay, ps, by sub-tree of the "
          "feeding net (cells, cell delay, wire delay into the cell)")
    for name, (cell_values, wire_values) in sorted(groups.items(), key=lambda item: -len(item[1][0])):
        wire_text = spread(wire_values) if wire_values else "no wire from a tree cell"
        print(f"  {name:40s} {len(cell_values):4d}  cell {spread(cell_values)}")
        print(f"  {'':40s} {'':4s}  wire {wire_text}")
    cells.sort()
    print("compare_arrivals: tree cells with the largest change (input pin, master, extracted and estimated delay)")
    for cell, pin, master, delay, other in cells[:8]:
        print(f"  {pin:64s} {master:22s} {delay:6.1f} {other:6.1f} {cell:6.1f}")


def spread(values):
    return f"min {min(values):6.1f}  mean {statistics.mean(values):6.1f}  max {max(values):6.1f}  " \
           f"sd {statistics.pstdev(values):5.1f}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate = load(sys.argv[1])
    extracted = load(sys.argv[2])
    if set(estimate) != set(extracted):
        only = sorted(set(estimate) ^ set(extracted))
        sys.exit(f"compare_arrivals: FAIL the files list different sinks, {len(only)} in one only, first {only[0]}")
    drivers = {}
    for sink, (arrival, driver, driver_arrival, input_arrival) in extracted.items():
        if estimate[sink][1] != driver:
            sys.exit(f"compare_arrivals: FAIL {sink} is driven by {estimate[sink][1]} in one file and {driver} in the other")
        drivers.setdefault(driver, []).append(sink)

    def skew(rows):
        values = [row[0] for row in rows.values()]
        return max(values) - min(values)

    print(f"compare_arrivals: {len(extracted)} sinks behind {len(drivers)} drivers")
    print(f"compare_arrivals: skew {skew(estimate):.1f} ps on the estimate, {skew(extracted):.1f} ps extracted")
    parts = {"tree above the driver": [], "driver cell": [], "leaf wire": [], "total": []}
    table = []
    for driver, sinks in drivers.items():
        first = sinks[0]
        above = extracted[first][3] - estimate[first][3]
        cell = (extracted[first][2] - extracted[first][3]) - (estimate[first][2] - estimate[first][3])
        leaf = statistics.mean((extracted[s][0] - extracted[s][2]) - (estimate[s][0] - estimate[s][2]) for s in sinks)
        total = statistics.mean(extracted[s][0] - estimate[s][0] for s in sinks)
        for name, value in zip(parts, (above, cell, leaf, total)):
            parts[name].append(value)
        table.append((total, driver, len(sinks), above, cell, leaf, statistics.mean(extracted[s][0] for s in sinks)))
    print("compare_arrivals: extracted minus estimated arrival, ps, over drivers")
    for name, values in parts.items():
        print(f"  {name:22s} {spread(values)}")
    table.sort()
    print("compare_arrivals: drivers with the largest and smallest change (sinks, above, cell, leaf, total, "
          "extracted arrival)")
    for row in table[:5] + table[-5:]:
        total, driver, count, above, cell, leaf, arrival = row
        print(f"  {driver:64s} {count:4d} {above:6.1f} {cell:5.1f} {leaf:5.1f} {total:6.1f} {arrival:6.1f}")
    compare_stages(load_stages(sys.argv[1] + ".stages"), load_stages(sys.argv[2] + ".stages"))


if __name__ == "__main__":
    main()
