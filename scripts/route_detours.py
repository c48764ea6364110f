"""Routed length of each signal net against its pins' bounding box.

    python3 scripts/route_detours.py 6_final.def [--top N] [--tsv OUT]

A report, not a check: it prints how many nets are routed more than twice
their pins' half-perimeter and 300 um longer, and the longest detours. The
box is taken from the cells' placed origins (and the ports' pins), so a net
between neighbouring cells reads a few microns long; the thresholds are
meant for detours of hundreds of microns. Run 18's global route met its
overflow by such detours, which the placement estimate cannot see
(runs/011).

It stops with an error where the DEF has no NETS section or no routed net,
since the report would then say nothing.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
RECT = re.compile(r"RECT \([^)]*\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PIN_PLACED = re.compile(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    units = None
    components = {}
    pins = {}
    nets = []
    section = None
    name = None
    members = []
    length = 0
    pin_name = None
    saw_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("NETS "):
                section = "nets"
                saw_nets = True
            elif text.startswith("END "):
                if section == "nets":
                    break
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                if text.startswith("- "):
                    pin_name = text.split()[1]
                match = PIN_PLACED.search(text)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    members = []
                    length = 0
                for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if inst == "PIN":
                        if _pin in pins:
                            members.append(pins[_pin])
                    elif inst in components:
                        members.append(components[inst])
                if "+ ROUTED" in text or text.startswith("NEW"):
                    last = None
                    for x, y in POINT.findall(RECT.sub("", text)):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            length += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                if text.endswith(";") and name is not None:
                    if len(members) >= 2 and length > 0:
                        xs = [p[0] for p in members]
                        ys = [p[1] for p in members]
                        box = max(xs) - min(xs) + max(ys) - min(ys)
                        nets.append((name, box, length, len(members)))
                    name = None
    if units is None or not saw_nets:
        sys.exit(f"{path}: no UNITS or NETS section")
    if not nets:
        sys.exit(f"{path}: no routed signal net")
    return [(n, b / units, l / units, k) for n, b, l, k in nets]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--tsv")
    args = parser.parse_args()
    nets = read_def(args.def_file)
    total_box = sum(n[1] for n in nets)
    total_length = sum(n[2] for n in nets)
    print(f"{len(nets)} routed signal nets, {total_length:.0f} um routed, {total_box:.0f} um of pin boxes")
    for factor, extra in ((2, 300), (3, 500)):
        over = [n for n in nets if n[2] > factor * n[1] + extra]
        detour = sum(n[2] - n[1] for n in over)
        print(f"routed over {factor} times the box and {extra} um longer: {len(over)} nets, {detour:.0f} um beyond their boxes")
    print(f"longest detours (net, pins, box um, routed um):")
    for name, box, length, count in sorted(nets, key=lambda n: n[1] - n[2])[: args.top]:
        print(f"  {name}  {count}  {box:.0f}  {length:.0f}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("net\tpins\tbox_um\trouted_um\n")
            for name, box, length, count in nets:
                out.write(f"{name}\t{count}\t{box:.1f}\t{length:.1f}\n")


if __name__ == "__main__":
    main()
