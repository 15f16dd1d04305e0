#!/usr/bin/env python3
"""Compare the routing of two DEF files on the given layers; exit 0 only where it is identical."""

import argparse
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
REGULAR_WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER"}
# Options that hold no geometry, skipped up to the next "+"
PLAIN_OPTIONS = {"USE", "SOURCE", "PATTERN", "ESTCAP", "WEIGHT", "ORIGINAL", "XTALK", "FREQUENCY",
                 "VOLTAGE", "FIXEDBUMP", "SHIELDNET", "PROPERTY", "NONDEFAULTRULE"}
KIT_VIA = re.compile(r"^VIA(\d)(\d|Pad)$")
SHOWN_NETS = 20
SHOWN_SHAPES = 6


class DefError(Exception):
    pass


class Via:
    def __init__(self, name, layers, metals, definition):
        self.name = name
        self.layers = layers
        self.metals = metals
        self.definition = definition


# Tokens

def statements(text, first_line, where):
    """(line, tokens) of each statement of a section body, split at ";"."""
    tokens = []
    start = None
    for number, line in enumerate(text.split("\n"), first_line):
        if '"' in line:
            words = re.findall(r'"[^"]*"|[^\s"]+', line)
        else:
            words = line.split()
        for word in words:
            if word == ";":
                yield start, tokens
                tokens = []
                start = None
                continue
            if start is None:
                start = number
            tokens.append(word)
    if tokens:
        raise DefError(f"{where}: statement from line {start} has no closing ';'")


def section(text, keyword, path, required=True):
    """(count, body, first line of body) of a section, or None where it is absent and not required."""
    head = re.search(rf"^[ \t]*{keyword}[ \t]+(\d+)[ \t]*;", text, re.M)
    if head is None:
        if required:
            raise DefError(f"{path}: no {keyword} section")
        return None
    end = re.compile(rf"^[ \t]*END[ \t]+{keyword}\b", re.M).search(text, head.end())
    if end is None:
        raise DefError(f"{path}: {keyword} has no END {keyword}")
    first_line = text.count("\n", 0, head.end()) + 1
    return int(head.group(1)), text[head.end():end.start()], first_line


# Layers and vias

class Technology:
    """Routing and cut layers and the vias defined outside the DEF files, from LEF"""

    def __init__(self):
        self.routing = set()
        self.cuts = set()
        self.vias = {}

    def read_lef(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        layer = None
        via = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                kind = words[1].rstrip(";")
                if kind == "ROUTING":
                    self.routing.add(layer)
                elif kind == "CUT":
                    self.cuts.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = [words[1], []]
                layer = None
            elif words[0] == "LAYER" and via is not None:
                via[1].append(words[1].rstrip(";"))
            elif words[0] == "END" and via is not None and len(words) == 2 and words[1] == via[0]:
                self.vias[via[0]] = via[1]
                via = None
            elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
                layer = None


class Design:
    """Shapes of every net of one DEF file on the chosen layers"""

    def __init__(self, path, chosen, technology):
        self.path = path
        self.chosen = chosen
        self.technology = technology
        self.nets = {}
        self.layers = set()
        self.vias = {}
        self.named_vias = set()
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise DefError(f"{path}: {error}")
        if not re.search(r"^[ \t]*END[ \t]+DESIGN\b", text, re.M):
            raise DefError(f"{path}: no END DESIGN, so the file is cut short")

        # Routing layers from the tracks, cut layers from the vias' layer triples
        self.routing = set(technology.routing)
        self.cuts = set(technology.cuts)
        for match in re.finditer(r"^[ \t]*TRACKS\b[^;]*?\bLAYER\b([^;]*);", text, re.M):
            self.routing.update(match.group(1).split())
        self.layers.update(self.routing)

        definitions = section(text, "VIAS", path, required=False)
        if definitions:
            self.read_vias(*definitions)
        special = section(text, "SPECIALNETS", path)
        regular = section(text, "NETS", path)
        self.read_nets(*special, special=True)
        self.read_nets(*regular, special=False)

    # Via definitions

    def read_vias(self, count, body, first_line):
        found = 0
        for line, tokens in statements(body, first_line, self.path):
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{self.path}:{line}: a via definition must start with '- name'")
            name = tokens[1]
            layers = []
            triple = None
            i = 2
            while i < len(tokens):
                if tokens[i] != "+" or i + 1 >= len(tokens):
                    raise DefError(f"{self.path}:{line}: via {name}: unexpected {tokens[i]}")
                keyword = tokens[i + 1]
                if keyword == "LAYERS":
                    triple = tokens[i + 2:i + 5]
                    layers += triple
                elif keyword in ("RECT", "POLYGON"):
                    layers.append(tokens[i + 2])
                elif keyword not in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                     "OFFSET", "PATTERN", "MASK"):
                    raise DefError(f"{self.path}:{line}: via {name}: unknown option {keyword}")
                i += 2
                while i < len(tokens) and tokens[i] != "+":
                    i += 1
            if triple is not None:
                self.cuts.add(triple[1])
            self.layers.update(layers)
            self.vias[name] = (tuple(sorted(set(layers))), triple, " ".join(tokens[2:]))
            found += 1
        if found != count:
            raise DefError(f"{self.path}: VIAS announces {count} vias but holds {found}")

    def via(self, name, where):
        """The via's layers and its two metals, resolved once"""
        known = self.vias.get(name)
        if isinstance(known, Via):
            return known
        if known is not None:
            layers, triple, definition = known
            if triple is not None:
                metals = (triple[0], triple[2])
            else:
                metals = tuple(layer for layer in layers if layer in self.routing)
                if len(metals) != 2:
                    metals = tuple(layer for layer in layers if layer not in self.cuts)
        elif name in self.technology.vias:
            layers = tuple(sorted(set(self.technology.vias[name])))
            metals = tuple(layer for layer in layers if layer not in self.technology.cuts)
            definition = ""
        else:
            # Undefined vias are read by the kit's naming, VIA<n><n+1> for M<n>, V<n> and M<n+1>.
            match = KIT_VIA.match(name)
            if not match or match.group(2) not in ("Pad", str(int(match.group(1)) + 1)):
                raise DefError(f"{where}: via {name} is defined neither in the DEF nor in a --lef file")
            upper = "Pad" if match.group(2) == "Pad" else f"M{match.group(2)}"
            metals = (f"M{match.group(1)}", upper)
            layers = tuple(sorted({metals[0], f"V{match.group(1)}", upper}))
            definition = ""
            self.named_vias.add(name)
        if len(metals) != 2:
            raise DefError(f"{where}: can't tell the two metal layers of via {name} among {' '.join(layers)}")
        via = Via(name, layers, metals, definition)
        self.vias[name] = via
        self.layers.update(layers)
        return via

    # Nets

    def read_nets(self, count, body, first_line, special):
        keyword = "SPECIALNETS" if special else "NETS"
        found = 0
        for line, tokens in statements(body, first_line, self.path):
            where = f"{self.path}:{line}"
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{where}: a net must start with '- name'")
            shapes = self.nets.setdefault(tokens[1], {})
            try:
                Net(self, tokens, shapes, special, where).parse()
            except (IndexError, ValueError):
                raise DefError(f"{where}: net {tokens[1]} ends in the middle of a statement")
            found += 1
        if found != count:
            raise DefError(f"{self.path}: {keyword} announces {count} nets but holds {found}")


class Net:
    """The parser of one net statement, adding its shapes on the chosen layers to shapes"""

    def __init__(self, design, tokens, shapes, special, where):
        self.design = design
        self.tokens = tokens
        self.shapes = shapes
        self.special = special
        self.where = where
        self.name = tokens[1]
        self.rule = "default"
        for i in range(2, len(tokens) - 2):
            if tokens[i] == "+" and tokens[i + 1] == "NONDEFAULTRULE":
                self.rule = tokens[i + 2]

    def fail(self, text):
        raise DefError(f"{self.where}: net {self.name}: {text}")

    def add(self, key, layers):
        self.design.layers.update(layers)
        chosen = tuple(layer for layer in layers if layer in self.design.chosen)
        if chosen:
            self.shapes[key] = chosen

    def number(self, token):
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                self.fail(f"{token} is not a number")

    def point(self, i, previous):
        """A point ( x y [ext] ) at tokens[i], with * taken from the previous point"""
        tokens = self.tokens
        if tokens[i] != "(":
            self.fail(f"expected '(' but found {tokens[i]}")
        close = i + 3 if tokens[i + 3] == ")" else i + 4
        if tokens[close] != ")":
            self.fail(f"unclosed point at {' '.join(tokens[i:i + 5])}")
        values = []
        for axis, token in enumerate(tokens[i + 1:i + 3]):
            if token == "*":
                if previous is None:
                    self.fail("a point starts with '*'")
                values.append(previous[axis])
            else:
                values.append(self.number(token))
        extension = self.number(tokens[i + 3]) if close == i + 4 else None
        return (values[0], values[1], extension), close + 1

    def parse(self):
        tokens = self.tokens
        i = 2

        # Connections
        while i < len(tokens) and tokens[i] != "+":
            if tokens[i] == "MUSTJOIN":
                i += 1
            if tokens[i] != "(":
                self.fail(f"unexpected {tokens[i]} among the connections")
            i = tokens.index(")", i) + 1

        # Options
        while i < len(tokens):
            if tokens[i] != "+":
                self.fail(f"unexpected {tokens[i]}")
            keyword = tokens[i + 1]
            i += 2
            if not self.special and keyword in REGULAR_WIRING:
                i = self.regular_wiring(i, self.rule)
            elif not self.special and keyword == "SUBNET":
                i = self.subnet(i + 1)
            elif self.special and keyword in SPECIAL_WIRING:
                i = self.special_wiring(i)
            elif self.special and keyword == "SHIELD":
                i = self.special_wiring(i + 1)
            elif self.special and keyword == "RECT":
                i = self.special_rect(i)
            elif self.special and keyword == "POLYGON":
                i = self.special_polygon(i)
            elif self.special and keyword == "VIA":
                i = self.special_via(i)
            elif keyword in PLAIN_OPTIONS:
                while i < len(tokens) and tokens[i] != "+":
                    i += 1
            else:
                self.fail(f"+ {keyword} is not read by this script")

    def subnet(self, i):
        tokens = self.tokens
        while i < len(tokens) and tokens[i] == "(":
            i = tokens.index(")", i) + 1
        rule = self.rule
        if i < len(tokens) and tokens[i] == "NONDEFAULTRULE":
            rule = tokens[i + 1]
            i += 2
        while i < len(tokens) and tokens[i] in REGULAR_WIRING:
            i = self.regular_wiring(i + 1, rule)
        return i

    # Wiring

    def regular_wiring(self, i, rule):
        tokens = self.tokens
        while True:
            layer = tokens[i]
            i += 1
            width = rule
            if tokens[i] == "TAPER":
                width = "default"
                i += 1
            elif tokens[i] == "TAPERRULE":
                width = tokens[i + 1]
                i += 2
            style = None
            if tokens[i] == "STYLE":
                style = tokens[i + 1]
                i += 2
            i = self.path(i, layer, width, style)
            if i < len(tokens) and tokens[i] == "NEW":
                i += 1
                continue
            return i

    def special_wiring(self, i):
        tokens = self.tokens
        while True:
            layer = tokens[i]
            width = self.number(tokens[i + 1])
            i += 2
            style = None
            while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                if tokens[i + 1] == "STYLE":
                    style = tokens[i + 2]
                i += 3
            i = self.path(i, layer, width, style)
            if i < len(tokens) and tokens[i] == "NEW":
                i += 1
                continue
            return i

    def path(self, i, layer, width, style):
        """Routing points from tokens[i] on, up to NEW, + or the end of the statement"""
        tokens = self.tokens
        previous = None
        mask = None
        virtual = False
        shapes = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                point, i = self.point(i, previous)
                if previous is not None and not virtual:
                    ends = tuple(sorted((previous, point), key=lambda p: (p[0], p[1])))
                    self.add(("wire", layer, ends, width, mask, style), (layer,))
                    shapes += 1
                previous = point
                mask = None
                virtual = False
            elif token == "MASK":
                mask = tokens[i + 1]
                i += 2
            elif token == "VIRTUAL":
                if self.special or previous is None:
                    self.fail("VIRTUAL out of place")
                virtual = True
                i += 1
            elif token == "RECT":
                if self.special or previous is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    self.fail("RECT out of place or malformed")
                dx1, dy1, dx2, dy2 = (self.number(t) for t in tokens[i + 2:i + 6])
                x, y = previous[0], previous[1]
                self.add(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2), mask), (layer,))
                shapes += 1
                mask = None
                i += 7
            elif token in ("NEW", "+"):
                break
            else:
                if previous is None:
                    self.fail(f"via {token} before any point")
                via = self.design.via(token, self.where)
                if layer not in via.metals:
                    self.fail(f"via {token} is placed from {layer}, which it does not join")
                i += 1
                orient = None
                if i < len(tokens) and tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                array = None
                if i < len(tokens) and tokens[i] == "DO":
                    if not self.special or tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                        self.fail(f"malformed via array after {token}")
                    array = tuple(tokens[i + 1:i + 7])
                    i += 7
                self.add(("via", token, previous[:2], orient, mask, array, via.definition), via.layers)
                shapes += 1
                layer = via.metals[1] if layer == via.metals[0] else via.metals[0]
                mask = None
        if previous is None:
            self.fail(f"a path on {layer} holds no point")
        if shapes == 0:
            self.add(("wire", layer, (previous, previous), width, mask, style), (layer,))
        return i

    # Special shapes

    def shape_mask(self, i):
        if self.tokens[i] == "+" and self.tokens[i + 1] == "MASK":
            return self.tokens[i + 2], i + 3
        return None, i

    def special_rect(self, i):
        layer = self.tokens[i]
        mask, i = self.shape_mask(i + 1)
        first, i = self.point(i, None)
        second, i = self.point(i, first)
        corners = (min(first[0], second[0]), min(first[1], second[1]),
                   max(first[0], second[0]), max(first[1], second[1]))
        self.add(("rect", layer, corners, mask), (layer,))
        return i

    def special_polygon(self, i):
        layer = self.tokens[i]
        mask, i = self.shape_mask(i + 1)
        points = []
        while i < len(self.tokens) and self.tokens[i] == "(":
            point, i = self.point(i, points[-1] if points else None)
            points.append(point[:2])
        if len(points) < 3:
            self.fail(f"a POLYGON on {layer} has {len(points)} points")
        self.add(("polygon", layer, tuple(points), mask), (layer,))
        return i

    def special_via(self, i):
        tokens = self.tokens
        name = tokens[i]
        via = self.design.via(name, self.where)
        mask, i = self.shape_mask(i + 1)
        orient = None
        if tokens[i] in ORIENTS:
            orient = tokens[i]
            i += 1
        placed = 0
        previous = None
        while i < len(tokens) and tokens[i] == "(":
            previous, i = self.point(i, previous)
            self.add(("via", name, previous[:2], orient, mask, None, via.definition), via.layers)
            placed += 1
        if not placed:
            self.fail(f"+ VIA {name} has no point")
        return i


# Report

def describe(key):
    kind = key[0]
    if kind == "wire":
        _, layer, ends, width, mask, style = key
        points = " ".join(f"( {p[0]} {p[1]}{'' if p[2] is None else f' {p[2]}'} )" for p in ends)
        extra = (f" mask {mask}" if mask else "") + (f" style {style}" if style else "")
        return f"{layer} wire {points} width {width}{extra}"
    if kind == "rect":
        _, layer, corners, mask = key
        return f"{layer} rect ( {corners[0]} {corners[1]} ) ( {corners[2]} {corners[3]} )" + \
            (f" mask {mask}" if mask else "")
    if kind == "polygon":
        _, layer, points, mask = key
        return f"{layer} polygon of {len(points)} points from ( {points[0][0]} {points[0][1]} )"
    _, name, where, orient, mask, array, _ = key
    return f"via {name} at ( {where[0]} {where[1]} )" + (f" {orient}" if orient else "") + \
        (f" mask {mask}" if mask else "") + (f" array {' '.join(array)}" if array else "")


def per_layer(design):
    counts = Counter()
    for shapes in design.nets.values():
        for layers in shapes.values():
            counts.update(layers)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the DEF before the change")
    parser.add_argument("changed", help="the DEF after the change")
    parser.add_argument("--layers", nargs="+", required=True, help="layers to compare, such as M7 V7 M8")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with layer types and the vias that the DEF files use but do not define")
    args = parser.parse_args()
    chosen = set(args.layers)

    try:
        technology = Technology()
        for path in args.lef:
            try:
                technology.read_lef(path)
            except (OSError, UnicodeDecodeError) as error:
                raise DefError(f"{path}: {error}")
        start = Design(args.start, chosen, technology)
        changed = Design(args.changed, chosen, technology)
    except DefError as error:
        print(f"upper_layers: FAIL, {error}")
        return 2

    unknown = [layer for layer in args.layers if layer not in start.layers | changed.layers]
    if unknown:
        print(f"upper_layers: FAIL, layer {', '.join(unknown)} appears in neither file")
        return 2

    # Shapes of each net
    names = sorted(set(start.nets) | set(changed.nets))
    differing = []
    for name in names:
        before = start.nets.get(name, {})
        after = changed.nets.get(name, {})
        if before.keys() != after.keys():
            removed = [key for key in before if key not in after]
            added = [key for key in after if key not in before]
            differing.append((name, removed, added, before, after))

    layers = " ".join(args.layers)
    print(f"upper_layers: {len(names)} nets compared on {layers}")
    only = len(set(start.nets) ^ set(changed.nets))
    if only:
        print(f"  {only} nets are in one file only")
    named = start.named_vias | changed.named_vias
    if named:
        print(f"  layers of {' '.join(sorted(named))} taken from their names")
    counts = [per_layer(start), per_layer(changed)]
    print(f"  {'layer':8} {'start':>10} {'changed':>10}")
    for layer in args.layers:
        print(f"  {layer:8} {counts[0][layer]:>10} {counts[1][layer]:>10}")

    for name, removed, added, before, after in differing[:SHOWN_NETS]:
        lost = Counter(layer for key in removed for layer in before[key])
        gained = Counter(layer for key in added for layer in after[key])
        summary = "; ".join(f"{layer} {lost[layer]} removed, {gained[layer]} added"
                            for layer in args.layers if lost[layer] or gained[layer])
        print(f"  {name}: {summary}")
        listed = [("removed", key) for key in removed] + [("added", key) for key in added]
        for what, key in listed[:SHOWN_SHAPES]:
            print(f"    {what} {describe(key)}")
        if len(listed) > SHOWN_SHAPES:
            print(f"    and {len(listed) - SHOWN_SHAPES} more shapes")
    if len(differing) > SHOWN_NETS:
        print(f"  and {len(differing) - SHOWN_NETS} more nets")

    if differing:
        print(f"upper_layers: FAIL, {len(differing)} of {len(names)} nets differ on {layers}")
        return 1
    print(f"upper_layers: PASS, no net differs on {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
