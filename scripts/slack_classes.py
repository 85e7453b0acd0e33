#!/usr/bin/env python3
"""Sort the endpoints of a slack list into path classes, with a histogram of each."""
import argparse
import collections
import fnmatch
import os
import sys

# first match wins; start and end patterns on the flat names
CLASSES = [
    ("accumulator cross A/B", "gen_lane*u_lane.acc_[ab]*", "gen_lane*u_lane.acc_[ab]*", "cross"),
    ("accumulator self-loop", "gen_lane*u_lane.acc_[ab]*", "gen_lane*u_lane.acc_[ab]*", "self"),
    ("energy accumulator", "u_energy.energy*", "u_energy.energy*", None),
    ("wideband power", "u_quant.wideband_power*", "u_quant.wideband_power*", None),
    ("SRAM gate enable", "*", "*u_clock_gate*/ENA", None),
    ("gate enable", "*", "*/ENA", None),
    ("input port", "<port>", "*", None),
    ("core reset fanout", "u_core_reset*", "*", None),
    ("output port", "*", "<port>", None),
    ("SRAM read into lanes", "*u_macro*", "gen_lane*", None),
    ("SRAM read", "*u_macro*", "*", None),
    ("SRAM inputs", "*", "*u_macro/*", None),
    ("lane stage 1 (broadcast operand)", "*", "gen_lane*u_lane.rows_*", None),
    ("lane stage 2 (product)", "gen_lane*u_lane.rows_*", "*", None),
    ("normalizer and divider", "*", "u_eigen.normalizer.*", None),
    ("normalizer and divider", "*", "u_eigen.divider.*", None),
    ("normalizer and divider", "u_eigen.normalizer.*", "*", None),
    ("normalizer and divider", "u_eigen.divider.*", "*", None),
    ("lane products and sums into engines", "gen_lane*", "*", None),
    ("quantizer", "u_quant*", "u_quant*", None),
    ("packer", "u_packer*", "*", None),
    ("packer", "*", "u_packer*", None),
    ("eigen engine", "u_eigen*", "*", None),
    ("covariance engine", "u_cov*", "*", None),
    ("energy and port select", "u_energy*", "*", None),
    ("energy and port select", "u_select*", "*", None),
    ("ingress", "u_ingress*", "*", None),
    ("control", "u_ctrl*", "*", None),
]


def lane_register(name):
    # gen_lane[2].u_lane.acc_a[17]$_DFF_P_/D -> (gen_lane[2], acc_a)
    head, _, rest = name.partition("u_lane.")
    return head, rest[:5]


def classify(start, end):
    for label, start_pattern, end_pattern, kind in CLASSES:
        if start_pattern == "<port>":
            if "/" in start or "." in start:
                continue
        elif not fnmatch.fnmatchcase(start, start_pattern):
            continue
        if end_pattern == "<port>":
            if "/" in end or "." in end:
                continue
        elif not fnmatch.fnmatchcase(end, end_pattern):
            continue
        if kind is not None:
            same = lane_register(start) == lane_register(end)
            if (kind == "self") != same:
                continue
        return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bins", default="-80,-60,-40,-20,0,20,40,60,80")
    args = parser.parse_args()

    rows = []
    with open(args.endpoints) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "slack_ps", "start", "end"]:
            sys.exit(f"unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"line {number}: {line!r} unparsed")
            group, slack, start, end = fields
            rows.append((group, float(slack), start, end))
    if not rows:
        sys.exit("no endpoints in the list")

    edges = [float(edge) for edge in args.bins.split(",")]
    by_class = collections.defaultdict(list)
    for group, slack, start, end in rows:
        by_class[classify(start, end)].append((slack, group, start, end))

    failing = sum(1 for row in rows if row[1] < 0)
    print(f"endpoints listed {len(rows)}, failing {failing}, worst {min(row[1] for row in rows):.1f} ps")
    groups = collections.Counter(row[0] for row in rows if row[1] < 0)
    print("failing by group: " + ", ".join(f"{name} {count}" for name, count in groups.most_common()))
    labels = [f"<{edges[0]:g}"] + [f"{low:g}..{high:g}" for low, high in zip(edges, edges[1:])] + [f">={edges[-1]:g}"]
    print()
    print(f"{'class':34s} {'fail':>6s} {'worst':>7s}  " + " ".join(f"{label:>8s}" for label in labels))
    worst_lines = []
    for label, items in sorted(by_class.items(), key=lambda item: min(entry[0] for entry in item[1])):
        items.sort()
        counts = [0] * (len(edges) + 1)
        for slack, *_ in items:
            index = sum(1 for edge in edges if slack >= edge)
            counts[index] += 1
        fail = sum(1 for entry in items if entry[0] < 0)
        print(f"{label:34s} {fail:6d} {items[0][0]:7.1f}  " + " ".join(f"{count:8d}" for count in counts))
        worst_lines.append(f"{label}\t{items[0][2]}\t{items[0][3]}")
    with open(os.path.join(args.out, "worst_paths.txt"), "w") as handle:
        handle.write("\n".join(worst_lines) + "\n")


if __name__ == "__main__":
    main()
