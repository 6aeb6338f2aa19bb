#!/usr/bin/env python3
"""Routed wire length of each bus by metal layer, read from a level's final DEF.

    python3 scripts/bus_layers.py --def build/.../6_final.def --level mce_top > table.rst

A net belongs to a bus when one of its connections is a pin whose name matches
the bus's pattern: at the top, a slice's pin (u_slice3 bc_in_data[7]); in the
slice, one of its own ports (PIN bc_in_data[7]). Nets that match no bus are not
counted. Lengths are centre-line lengths of the routed segments in um, so vias
and patches are left out. The output is a reStructuredText table, with the
shares of M2 to M7 in each bus's length.
"""
import argparse
import re
import sys

BUSES = [
    ("broadcast", r"bc_(in|out)_(valid|kind|wid|group|mask|offset|data)"),
    ("slice reset", r"bc_out_rst_n|rst_n"),
    ("return lanes", r"rt_(in|out)_lanes"),
    ("configuration read", r"rt_(in|out)_cfg"),
    ("dn links", r"dn_\w+"),
    ("scan", r"scan_(in|out)"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def bus_of(pins, level):
    for name, pattern in BUSES:
        regex = re.compile(r"^(%s)(\[\d+\])?$" % pattern)
        for inst, pin in pins:
            at_slice = (level == "mce_top" and inst.startswith("u_slice")) or \
                       (level == "mce_slice" and inst == "PIN")
            if at_slice and regex.match(pin):
                return name
    return None


def segment_lengths(tokens, dbu):
    """Length of each routed segment by layer, from a net's ROUTED and NEW statements."""
    lengths = {}
    layer = None
    last = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[i + 1]
            last = None
            i += 2
            continue
        if token in ("TAPER", "VIRTUAL"):
            i += 1
            continue
        if token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
            i += 2
            continue
        if token == "RECT":
            # a patch: ( dx1 dy1 dx2 dy2 )
            i += 6
            continue
        if token == "(":
            close = tokens.index(")", i)
            fields = tokens[i + 1:close]
            if len(fields) < 2:
                raise ValueError("bad point %s" % fields)
            x = last[0] if fields[0] == "*" and last else float(fields[0])
            y = last[1] if fields[1] == "*" and last else float(fields[1])
            if last is not None and layer is not None:
                length = abs(x - last[0]) + abs(y - last[1])
                lengths[layer] = lengths.get(layer, 0.0) + length / dbu
            last = (x, y)
            i = close + 1
            continue
        # a via name ends the segment run on this layer, the next point follows on
        i += 1
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, choices=["mce_top", "mce_slice"])
    args = parser.parse_args()

    dbu = None
    totals = {name: {} for name, _ in BUSES}
    nets = {name: 0 for name, _ in BUSES}
    in_nets = False
    statement = []
    with open(args.def_file) as channel:
        for line in channel:
            if dbu is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                tokens = statement
                statement = []
                if tokens[0] != "-":
                    raise ValueError("unparsed net statement: %s" % " ".join(tokens[:6]))
                pins = []
                i = 2
                while i < len(tokens) and tokens[i] == "(":
                    pins.append((tokens[i + 1], tokens[i + 2]))
                    i = tokens.index(")", i) + 1
                bus = bus_of(pins, args.level)
                if bus is None:
                    continue
                nets[bus] += 1
                for layer, length in segment_lengths(tokens[i:], dbu).items():
                    totals[bus][layer] = totals[bus].get(layer, 0.0) + length
    if dbu is None or not in_nets:
        sys.exit("bus_layers: no UNITS or NETS section in %s" % args.def_file)
    if all(count == 0 for count in nets.values()):
        sys.exit("bus_layers: no bus net found in %s" % args.def_file)

    shown = LAYERS[1:7]
    header = ["bus", "nets", "um"] + shown
    rows = []
    for name, _ in BUSES:
        total = sum(totals[name].values())
        if nets[name] == 0:
            continue
        row = [name, "%d" % nets[name], "%.0f" % total]
        for layer in shown:
            share = 100.0 * totals[name].get(layer, 0.0) / total if total else 0.0
            row.append("%.0f%%" % share)
        other = total - sum(totals[name].get(layer, 0.0) for layer in shown)
        if other > 0.005 * total:
            row[-1] += " (+%.0f%% other)" % (100.0 * other / total)
        rows.append(row)
    widths = [max(len(header[k]), *(len(row[k]) for row in rows)) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(header[k].ljust(widths[k]) for k in range(len(header))))
    print(rule)
    for row in rows:
        print(" ".join(row[k].ljust(widths[k]) for k in range(len(header))))
    print(rule)


if __name__ == "__main__":
    main()
