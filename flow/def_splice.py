#!/usr/bin/env python3
"""Wiring of the ECO's routed nets, copied from the router's scratch DEF into the patched DEF.

usage: def_splice.py --nets FILE [--kept FILE] --lef TECH_LEF [--top-layer M4] PATCHED.def ROUTED.def OUT.def

A kept net (first word of each line of --kept) has wiring in the patched DEF, which stays as it is; the router's
branch is added to it as further paths of its last wiring statement.
"""
import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class SpliceError(Exception):
    pass


def tokens(text, start=0, end=None):
    for match in TOKEN.finditer(text, start, len(text) if end is None else end):
        yield match.group(), match.start()


# technology

def read_lef(path):
    """Layers in order with their types, and the layers of each fixed via."""
    text = open(path, encoding="latin-1").read()
    text = re.sub(r"#[^\n]*", "", text)
    stream = [word for word, _ in tokens(text)]
    layers, vias = [], {}
    index = 0
    while index < len(stream):
        word = stream[index]
        if word in {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"}:
            name = stream[index + 1]
            body_start = index + 2
            index = body_start
            while not (stream[index] == "END" and stream[index + 1] == name):
                index += 1
            body = stream[body_start:index]
            if word == "LAYER":
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
                layers.append((name, kind))
            elif word == "VIA":
                vias[name] = {body[i + 1] for i, item in enumerate(body) if item == "LAYER"}
            index += 2
        elif word in {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}:
            while not (stream[index] == "END" and stream[index + 1] == word):
                index += 1
            index += 2
        elif word == "END":
            break
        else:
            while stream[index] != ";":
                index += 1
            index += 1
    return layers, vias


def allowed_layers(layers, top):
    """Routing and cut layers from the first routing layer up to the top one."""
    names = [name for name, _ in layers]
    if top not in names:
        raise SpliceError(f"layer {top} is not in the technology LEF")
    first = next(i for i, (_, kind) in enumerate(layers) if kind == "ROUTING")
    return {name for name, kind in layers[first:names.index(top) + 1] if kind in {"ROUTING", "CUT"}}


# DEF sections and net entries

def section(text, name):
    start = re.search(rf"^{name} \d+ ;[^\n]*\n", text, re.M)
    end = start and re.compile(rf"^END {name}\b", re.M).search(text, start.end())
    if not end:
        raise SpliceError(f"no {name} section")
    return start.end(), end.start()


def def_vias(text):
    """Layers of each via that the DEF defines."""
    vias = {}
    try:
        start, end = section(text, "VIAS")
    except SpliceError:
        return vias
    words = [word for word, _ in tokens(text, start, end)]
    entry = []
    for word in words:
        if word != ";":
            entry.append(word)
            continue
        if entry[:1] == ["-"]:
            layers = set()
            for index, item in enumerate(entry):
                if item == "LAYERS":
                    layers.update(entry[index + 1:index + 4])
                elif item in {"RECT", "POLYGON"}:
                    layers.add(entry[index + 1])
            vias[entry[1]] = layers
        entry = []
    return vias


def net_entries(text):
    """Byte span of each entry of the NETS section, by net name."""
    start, end = section(text, "NETS")
    starts = [(match.start(), match.group(1))
              for match in re.compile(r"^[ \t]*- (\S+)", re.M).finditer(text, start, end)]
    entries = {}
    for (entry_start, name), following in zip(starts, [s for s, _ in starts[1:]] + [end]):
        if name in entries:
            raise SpliceError(f"net {name} appears twice")
        entries[name] = (entry_start, following)
    return entries


def parse_entry(text, start, end):
    """Connections, wiring statements and the offset of the closing ';' of one net entry."""
    words = list(tokens(text, start, end))
    if not words or words[-1][0] != ";" or [w for w, _ in words].count(";") != 1:
        raise SpliceError(f"net entry at byte {start} is not closed by a single ';'")
    connections, statements = [], []
    index = 2
    while index < len(words) - 1 and words[index][0] == "(":
        close = next(i for i in range(index, len(words)) if words[i][0] == ")")
        connections.append(tuple(w for w, _ in words[index + 1:close]))
        index = close + 1
    current = None
    for position in range(index, len(words)):
        word, offset = words[position]
        if word == "+" or word == ";":
            if current:
                current["end"] = offset
                statements.append(current)
            current = None
            if word == "+" and words[position + 1][0] in WIRING:
                current = {"start": offset, "words": []}
        elif current is not None:
            current["words"].append(word)
    return connections, statements, words[-1][1]


def wiring_layers(words, via_layers):
    """Layer names and vias named in a wiring statement; a via that neither file defines fails."""
    layers, vias = Counter(), Counter()
    index = 1
    expect_layer = True
    after_via = False
    while index < len(words):
        word = words[index]
        if expect_layer:
            layers[word] += 1
            expect_layer = False
        elif word == "NEW":
            expect_layer = True
        elif word in {"TAPERRULE", "STYLE", "MASK"}:
            index += 1
        elif word in {"RECT", "VIRTUAL", "("}:
            index = words.index(")", index)
        elif word == "TAPER" or (after_via and word in ORIENTATIONS):
            pass
        else:
            if word not in via_layers:
                raise SpliceError(f"via {word} is defined neither in the patched DEF nor in the LEF")
            vias[word] += 1
            after_via = True
            index += 1
            continue
        after_via = False
        index += 1
    return layers, vias


SEGMENT = re.compile(r"(NEW|\+\s+ROUTED)(\s+)(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
                     r"(?=\s*(?:NEW\b|;|\+|$))")


def segments(text, start=0, end=None):
    """Plain two-point paths of a wiring text: prefix, layer, the fixed coordinate's axis, its value, the span
    along the other axis, and the byte span of the path."""
    found = []
    for match in SEGMENT.finditer(text, start, len(text) if end is None else end):
        prefix, gap, layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2:
            found.append({"prefix": prefix + gap, "layer": layer, "axis": "y", "at": y1,
                          "span": (min(x1, x2), max(x1, x2)), "bytes": match.span()})
        elif x1 == x2:
            found.append({"prefix": prefix + gap, "layer": layer, "axis": "x", "at": x1,
                          "span": (min(y1, y2), max(y1, y2)), "bytes": match.span()})
    return found


def path_text(segment, points):
    """A path through the given points along its line, most often with points inside to join branches."""
    coordinates = []
    for value in points:
        coordinates.append(f"( {value} {segment['at']} )" if segment["axis"] == "y" else f"( {segment['at']} {value} )")
    return f"{segment['prefix']}{segment['layer']} " + " ".join(coordinates)


def join_branch(patched, start, end, branch):
    """A branch that the router drew along a kept wire of its own net would be the same metal twice: the shared
    stretch leaves the branch, and the kept path gains a point wherever a branch piece now ends on it, so that
    the two join at points of both. Returns the edits of the kept paths and the branch's new text."""
    kept = segments(patched, start, end)
    pieces = segments(branch)
    splits = {}
    replaced = {}
    for piece in pieces:
        parts = [piece["span"]]
        for old_index, old in enumerate(kept):
            if (old["layer"], old["axis"], old["at"]) != (piece["layer"], piece["axis"], piece["at"]):
                continue
            remaining = []
            for low, high in parts:
                shared_low = max(low, old["span"][0])
                shared_high = min(high, old["span"][1])
                if shared_high <= shared_low:
                    remaining.append((low, high))
                    continue
                for value in (low, high):
                    if old["span"][0] < value < old["span"][1]:
                        splits.setdefault(old_index, set()).add(value)
                if low < shared_low:
                    remaining.append((low, shared_low))
                if shared_high < high:
                    remaining.append((shared_high, high))
            parts = remaining
        if parts != [piece["span"]]:
            replaced[piece["bytes"]] = [dict(piece, span=part) for part in parts]
    edits = []
    for old_index, values in splits.items():
        old = kept[old_index]
        points = [old["span"][0], *sorted(values), old["span"][1]]
        edits.append((*old["bytes"], path_text(old, points)))
    text = branch
    for (piece_start, piece_end), parts in sorted(replaced.items(), reverse=True):
        new = " ".join(path_text(dict(part, prefix="NEW "), list(part["span"])) for part in parts)
        text = text[:piece_start] + new + text[piece_end:]
    return edits, text, len(replaced)


LONE_VIA = re.compile(r"NEW\s+(M\d+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)(?=\s*(?:NEW\b|;|\+|$))")


def drop_repeated_vias(patched, start, end, branch, via_layers):
    """A branch via that stands where the kept wiring of its net has a via of the same cut layers, at the same
    point, would be the same cut twice: it leaves the branch. Returns the branch's new text and the count."""
    kept = set()
    for match in LONE_VIA.finditer(patched, start, end):
        layer, x, y, via = match.groups()
        if via in via_layers:
            kept.add((int(x), int(y), frozenset(via_layers[via])))
    dropped = 0
    text = branch
    for match in reversed(list(LONE_VIA.finditer(branch))):
        layer, x, y, via = match.groups()
        if via in via_layers and (int(x), int(y), frozenset(via_layers[via])) in kept:
            text = text[:match.start()] + text[match.end():]
            dropped += 1
    return re.sub(r"\s+(?=NEW\b|$)", "\n      ", text).strip(), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--kept")
    parser.add_argument("--freed")
    parser.add_argument("--top-layer", default="M4")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()

    names = []
    for line in open(args.nets):
        name = line.strip()
        if name and name not in names:
            names.append(name)
    if not names:
        raise SpliceError(f"no nets listed in {args.nets}")
    kept = set()
    if args.kept:
        kept = {line.split()[0] for line in open(args.kept) if line.split()}
        if not kept <= set(names):
            raise SpliceError(f"kept nets not in the list: {sorted(kept - set(names))[:3]}")
    # nets that the router freed: their wiring, wholly within the layers, is replaced
    freed = set()
    if args.freed:
        freed = {line.strip() for line in open(args.freed) if line.strip()}
        if freed & (kept | set(names)):
            raise SpliceError(f"freed nets that are also listed: {sorted(freed & (kept | set(names)))[:3]}")
        names += sorted(freed)

    layers, lef_vias = read_lef(args.lef)
    allowed = allowed_layers(layers, args.top_layer)
    patched = open(args.patched, encoding="latin-1", newline="").read()
    routed = open(args.routed, encoding="latin-1", newline="").read()
    via_layers = {**lef_vias, **def_vias(patched)}
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    # each net's wiring goes just ahead of its entry's ';', the rest of the entry stays as patched
    edits = []
    joined = 0
    repeated = 0
    layer_count, via_count = Counter(), Counter()
    for name in names:
        for label, entries in (("patched", patched_entries), ("routed", routed_entries)):
            if name not in entries:
                raise SpliceError(f"net {name} is missing from the {label} DEF")
        connections, statements, close = parse_entry(patched, *patched_entries[name])
        if name in freed:
            if not statements:
                raise SpliceError(f"freed net {name} has no wiring in the patched DEF")
            for statement in statements:
                net_layers, net_vias = wiring_layers(statement["words"], via_layers)
                above = sorted(set(net_layers).union(*(via_layers[via] for via in net_vias)) - allowed)
                if above:
                    raise SpliceError(f"freed net {name} had wiring on {' '.join(above)}")
            start = statements[0]["start"]
            while patched[start - 1].isspace():
                start -= 1
            routed_connections, routed_statements, _ = parse_entry(routed, *routed_entries[name])
            if sorted(routed_connections) != sorted(connections) or not routed_statements:
                raise SpliceError(f"freed net {name} connects other pins, or has no wiring, in the routed DEF")
            wiring = ""
            for statement in routed_statements:
                net_layers, net_vias = wiring_layers(statement["words"], via_layers)
                above = sorted(set(net_layers).union(*(via_layers[via] for via in net_vias)) - allowed)
                if above:
                    raise SpliceError(f"net {name} has wiring on {' '.join(above)}, outside the layers up to "
                                      f"{args.top_layer}")
                begin = statement["start"]
                while begin > 0 and routed[begin - 1].isspace():
                    begin -= 1
                wiring += routed[begin:statement["end"]].rstrip()
            edits.append((start, statements[-1]["end"], wiring + " "))
            continue
        if bool(statements) != (name in kept):
            raise SpliceError(f"net {name} {'has no wiring to keep' if name in kept else 'already has wiring'} "
                              f"in the patched DEF")
        routed_connections, routed_statements, _ = parse_entry(routed, *routed_entries[name])
        if name in kept:
            # the router's session drew a pin on the kept wire, which the patched layout does not have
            routed_connections = [c for c in routed_connections if not (c[:1] == ("PIN",) and c[1].startswith("eco_tap_"))]
            if not set(routed_connections) <= set(connections) or not routed_connections:
                raise SpliceError(f"kept net {name} connects pins in the routed DEF that the patched one lacks")
        elif sorted(routed_connections) != sorted(connections):
            raise SpliceError(f"net {name} connects other pins in the routed DEF")
        if not routed_statements:
            raise SpliceError(f"net {name} has no wiring in the routed DEF")
        wiring = ""
        for statement in routed_statements:
            net_layers, net_vias = wiring_layers(statement["words"], via_layers)
            used = set(net_layers).union(*(via_layers[via] for via in net_vias))
            above = sorted(used - allowed)
            if above:
                raise SpliceError(f"net {name} has wiring on {' '.join(above)}, outside the layers up to "
                                  f"{args.top_layer}")
            layer_count.update(net_layers)
            via_count.update(net_vias)
            start = statement["start"]
            while start > 0 and routed[start - 1].isspace():
                start -= 1
            wiring += routed[start:statement["end"]].rstrip()
        if name in kept:
            # the branch continues the last kept statement: its '+ ROUTED' becomes 'NEW'
            branch = re.sub(r"^\+\s+\S+", "NEW", wiring.lstrip())
            if not branch.startswith("NEW "):
                raise SpliceError(f"kept net {name}: the routed wiring does not start with a wiring statement")
            insert = statements[-1]["end"]
            while patched[insert - 1].isspace():
                insert -= 1
            branch = branch.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW")
            joins, branch, shared = join_branch(patched, statements[0]["start"], insert, branch)
            joined += shared
            branch, dropped = drop_repeated_vias(patched, statements[0]["start"], insert, branch, via_layers)
            repeated += dropped
            edits.extend(joins)
            edits.append((insert, insert, "\n      " + branch))
            continue
        header_end = close
        while patched[header_end - 1].isspace():
            header_end -= 1
        edits.append((header_end, close, wiring + " "))

    pieces, position = [], 0
    for start, end, text in sorted(edits):
        pieces.append(patched[position:start])
        pieces.append(text)
        position = end
    pieces.append(patched[position:])
    with open(args.output, "w", encoding="latin-1", newline="") as output:
        output.write("".join(pieces))

    print(f"spliced {len(names)} nets into {args.output}, {joined} branch paths cut where they ran along kept wire, "
          f"{repeated} branch vias left out where the kept wire has the same cut")
    print("statements by layer: " + " ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))
    print("vias: " + " ".join(f"{via} {count}" for via, count in sorted(via_count.items())))


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        sys.exit(1)
