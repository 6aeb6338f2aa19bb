"""Ranks the registers of each clock on their arrivals in the one-corner sessions of
scripts/corner_order_probe.sh: the register whose largest offset from its corner's mean is
smallest, as the signoff tool's at_mean_arrival ranks them within one session, and the
offset of the hand-off SDC's register on the same arrivals (runs/release.rst).

usage: corner_order_combine.py references.txt slow.tsv typ.tsv fast.tsv
"""
import csv
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    references = {}
    with open(argv[1]) as handle:
        for line in handle:
            clock, pin = line.split()
            references[clock] = pin
    # {clock: {pin: {corner: offset}}}
    offsets = {}
    corners = []
    for path in argv[2:]:
        rows = 0
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                offset = float(row["arrival_ps"]) - float(row["mean_ps"])
                offsets.setdefault(row["clock"], {}).setdefault(row["pin"], {})[row["corner"]] = offset
                if row["corner"] not in corners:
                    corners.append(row["corner"])
                rows += 1
        if not rows:
            sys.exit(f"corner_order_combine: no arrivals in {path}")
    if len(corners) != 3:
        sys.exit(f"corner_order_combine: expected three corners, found {corners}")
    for clock, reference in sorted(references.items()):
        if clock not in offsets:
            sys.exit(f"corner_order_combine: no arrivals of {clock}")
        pins = offsets[clock]
        complete = {pin: c for pin, c in pins.items() if len(c) == 3}
        if reference not in complete:
            sys.exit(f"corner_order_combine: {reference} lacks an arrival at some corner")
        ranked = sorted(complete.items(), key=lambda item: (max(abs(v) for v in item[1].values()), item[0]))
        best, best_offsets = ranked[0]
        for label, pin, values in (("hand-off SDC", reference, complete[reference]),
                                   ("one-corner best", best, best_offsets)):
            text = " ".join(f"{corner} {values[corner]:+.2f}" for corner in corners)
            worst = max(abs(v) for v in values.values())
            rank = [p for p, _ in ranked].index(pin) + 1
            print(f"combine: {clock} {label}: {pin} off the mean by {text} ps, worst {worst:.2f} ps, "
                  f"rank {rank} of {len(ranked)}")


if __name__ == "__main__":
    main(sys.argv)
