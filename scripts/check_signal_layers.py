#!/usr/bin/env python3
"""Signal routing layers of the final DEF

    check_signal_layers.py FINAL.def TECH.lef [TOP_LAYER] [--keep-out-blockage]

Every wire, via and patch of every signal net in the DEF's NETS section
must lie on Metal1 to TOP_LAYER (Metal5 by default). The chip's ports are
its bond pads on TopMetal2, outside the rows; a port above the top layer
passes only there, and is counted. The special nets must be supplies, or a
signal port's join of its bond pad and pad cell, which has no wiring.
With --keep-out-blockage no wire or via of a signal net may touch the
largest placement blockage (the blocked north-east square).

This stands in for the limit on the top signal layer, which sign-off's
routing item counts with the ports included (signoff/pending). Any line
that it cannot read fails the check, as does a count of nets that differs
from the section's header.
"""
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
        "TopVia2": ("TopMetal1", "TopMetal2")}


class CheckError(Exception):
    pass


def via_layers_from_lef(path):
    """Layers of each fixed via of the technology LEF"""
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name and keyword == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and keyword == "LAYER" and len(words) >= 2:
                vias[name].add(words[1].rstrip(";"))
    if not vias:
        raise CheckError(f"no VIA in {path}")
    return vias


def sections(path):
    """The DEF's statements by section, each statement as its words"""
    found = {}
    current = None
    statement = []
    header = {}
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("NETS", "SPECIALNETS", "VIAS", "PINS", "BLOCKAGES") and len(words) == 3:
                    current = words[0]
                    header[current] = int(words[1])
                    found[current] = []
                elif words[0] == "DIEAREA":
                    found["DIEAREA"] = words
                elif words[0] == "ROW":
                    found.setdefault("ROWS", []).append(words)
                continue
            if words[:2] == ["END", current]:
                if statement:
                    raise CheckError(f"line {number}: {current} ends inside a statement")
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[current].append(statement)
                statement = []
    for name in ("NETS", "SPECIALNETS", "VIAS", "PINS", "ROWS"):
        if name not in found:
            raise CheckError(f"no {name} section in {path}")
    for name, count in header.items():
        if len(found[name]) != count:
            raise CheckError(f"{name}: {len(found[name])} statements, the header says {count}")
    return found


def generated_vias(statements):
    vias = {}
    for words in statements:
        if words[0] != "-":
            raise CheckError(f"VIAS: unreadable statement {' '.join(words[:6])}")
        layers = set()
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "LAYERS":
                    layers.update(words[index + 2:index + 5])
                elif key in ("RECT", "POLYGON"):
                    layers.add(words[index + 2])
        if not layers:
            raise CheckError(f"VIAS: no layer for {words[1]}")
        vias[words[1]] = layers
    return vias


def net_layers(words, vias):
    """Layers of one regular net's routing, and its name and use"""
    if words[0] != "-":
        raise CheckError(f"NETS: unreadable statement {' '.join(words[:6])}")
    name = words[1]
    use = "SIGNAL"
    layers = set()
    points = []
    index = 2
    routing = False
    while index < len(words):
        word = words[index]
        if word == ";":
            index += 1
        elif word == "(" and not routing:
            # ( instance pin ) or ( PIN name )
            end = words.index(")", index)
            index = end + 1
        elif word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                layers.add(words[index + 2])
                points.append(None)
                index += 3
            elif key == "USE":
                use = words[index + 2]
                index += 3
            elif key in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN"):
                index += 3
            else:
                raise CheckError(f"net {name}: unreadable '+ {key}'")
        elif word == "NEW":
            layers.add(words[index + 1])
            points.append(None)
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            last = points[-1] if points and points[-1] is not None else None
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(":
                raise CheckError(f"net {name}: unreadable RECT")
            end = words.index(")", index)
            index = end + 1
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 2 if word != "TAPER" else 1
        elif word == "VIRTUAL":
            index += 1
        elif word in vias:
            layers.update(vias[word])
            index += 1
        else:
            raise CheckError(f"net {name}: unreadable '{word}'")
    unknown = layers - set(METALS) - set(CUTS)
    if unknown:
        raise CheckError(f"net {name}: unknown layers {sorted(unknown)}")
    # boxes of the wire runs: consecutive points, and a lone point (a via)
    boxes = []
    run = []
    for point in points + [None]:
        if point is None:
            if len(run) == 1:
                boxes.append((run[0][0], run[0][1], run[0][0], run[0][1]))
            for first, second in zip(run, run[1:]):
                boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                              max(first[0], second[0]), max(first[1], second[1])))
            run = []
        else:
            run.append(point)
    return name, use, layers, boxes


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--keep-out-blockage"]
    keep_out = len(arguments) != len(sys.argv) - 1
    if len(arguments) not in (2, 3):
        print(__doc__)
        return 2
    def_path, lef_path = arguments[:2]
    top = arguments[2] if len(arguments) == 3 else "Metal5"
    allowed = set(METALS[:METALS.index(top) + 1])
    allowed |= {cut for cut, (low, high) in CUTS.items() if low in allowed and high in allowed}
    try:
        vias = via_layers_from_lef(lef_path)
        found = sections(def_path)
        vias.update(generated_vias(found["VIAS"]))
        rows_x = []
        rows_y = []
        for words in found["ROWS"]:
            rows_x.append(int(words[3]))
            rows_y.append(int(words[4]))
        core = (min(rows_x), min(rows_y), max(rows_x), max(rows_y))
        failures = []
        counts = {}
        square = None
        if keep_out:
            rects = []
            for words in found.get("BLOCKAGES", []):
                if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                    at = words.index("RECT")
                    rect = (int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7]))
                    rects.append(((rect[2] - rect[0]) * (rect[3] - rect[1]), rect))
            if not rects:
                raise CheckError("no placement blockage in the DEF for --keep-out-blockage")
            square = max(rects)[1]
        in_square = 0
        for words in found["NETS"]:
            name, use, layers, boxes = net_layers(words, vias)
            if square and any(box[0] < square[2] and box[2] > square[0] and box[1] < square[3] and box[3] > square[1]
                              for box in boxes):
                in_square += 1
                failures.append(f"net {name} has wiring in the blocked square")
            if use in ("POWER", "GROUND"):
                failures.append(f"supply net {name} in NETS")
            for layer in layers:
                counts[layer] = counts.get(layer, 0) + 1
            above = sorted(layers - allowed)
            if above:
                failures.append(f"net {name} uses {', '.join(above)}")
        pad_joins = 0
        for words in found["SPECIALNETS"]:
            uses = [words[i + 1] for i, word in enumerate(words) if word == "USE"]
            if uses in (["POWER"], ["GROUND"]):
                continue
            # A port's join of bond pad and pad cell: the port, and the pad
            # pins of the two cells, with no wiring of its own
            if uses not in (["SIGNAL"], ["CLOCK"]):
                failures.append(f"special net {words[1]}: USE {uses}")
                continue
            wiring = [word for word in words if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "SHAPE", "RECT", "POLYGON")]
            joins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            ports = [pin for cell, pin in joins if cell == "PIN"]
            pads = [pin for cell, pin in joins if cell != "PIN"]
            if wiring or ports != [words[1]] or pads != ["pad", "pad"]:
                failures.append(f"special net {words[1]} is neither a supply nor a port's join of bond pad and pad cell")
            else:
                pad_joins += 1
        bond_ports = 0
        for words in found["PINS"]:
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if not layers or not placed:
                failures.append(f"port {words[1]} has no layer or place")
                continue
            x, y = int(words[placed[0] + 2]), int(words[placed[0] + 3])
            above = sorted(set(layers) - allowed)
            inside = core[0] <= x <= core[2] and core[1] <= y <= core[3]
            if above and inside:
                failures.append(f"port {words[1]} on {', '.join(above)} inside the rows at {x / 1000:.1f}, {y / 1000:.1f} um")
            elif above:
                bond_ports += 1
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    for layer in sorted(counts, key=lambda l: (METALS + list(CUTS)).index(l)):
        print(f"FIGURE nets_on_{layer} {counts[layer]}")
    print(f"FIGURE signal_nets {len(found['NETS'])}")
    print(f"FIGURE ports_on_bond_pads {bond_ports}")
    print(f"FIGURE bond_pad_joins {pad_joins}")
    if square:
        print(f"FIGURE nets_in_blocked_square {in_square}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    print(f"PASS every signal net on Metal1 to {top}; {bond_ports} ports on their bond pads above it, outside the rows"
          + ("; no signal wiring in the blocked square" if square else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
