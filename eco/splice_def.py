#!/usr/bin/env python3
"""Wiring of the listed nets spliced into the patched DEF, every other net checked unchanged."""

import argparse
import collections
import os
import sys

ROUTING = ("ROUTED", "FIXED", "COVER")


def read_tech(path):
    """Layers bottom up, with their types, and the library's vias by layer."""
    layers = []
    types = {}
    vias = {}
    block = None
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if line.startswith("LAYER ") and len(words) == 2:
            block, name = "layer", words[1]
            layers.append(name)
        elif line.startswith("VIA ") and len(words) >= 2:
            block, name = "via", words[1]
            vias[name] = set()
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            block = None
        elif block == "layer" and words[0] == "TYPE" and name not in types:
            types[name] = words[1]
        elif block == "via" and words[0] == "LAYER":
            vias[name].add(words[1])
    return layers, types, vias


def split_statements(lines, start, end, path):
    """Statements between two line indexes, as (name, first line, line after)."""
    found = []
    first = None
    for index in range(start, end):
        words = lines[index].split()
        if not words:
            continue
        if words[0] == "-":
            if first is not None:
                raise ValueError(f"{path}:{index + 1}: statement before it has no ';'")
            first = index
        elif first is None:
            raise ValueError(f"{path}:{index + 1}: line outside a statement")
        if words[-1] == ";":
            found.append((lines[first].split()[1], first, index + 1))
            first = None
    if first is not None:
        raise ValueError(f"{path}: last statement has no ';'")
    return found


def section(lines, keyword, path):
    """Line indexes of a section's statements, or None when it is absent."""
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return None
    end = next((index for index in range(start, len(lines)) if lines[index].split() == ["END", keyword]), None)
    if end is None:
        raise ValueError(f"{path}: no END {keyword}")
    return start + 1, end


def read_def(path):
    lines = open(path).read().splitlines(keepends=True)
    layout = {"path": path, "lines": lines}
    for keyword in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        bounds = section(lines, keyword, path)
        if bounds is None and keyword == "NETS":
            raise ValueError(f"{path}: no NETS section")
        statements = split_statements(lines, *bounds, path) if bounds else []
        layout[keyword] = collections.OrderedDict((name, (first, last)) for name, first, last in statements)
        layout[keyword + " bounds"] = bounds
    layout["via layers"] = {}
    for name, (first, last) in layout["VIAS"].items():
        words = "".join(lines[first:last]).split()
        used = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                used.update(words[index + 1:index + 4])
            elif word == "RECT":
                used.add(words[index + 1])
        layout["via layers"][name] = used
    return layout


def text(layout, keyword, name):
    first, last = layout[keyword][name]
    return "".join(layout["lines"][first:last])


def header(words):
    """A net statement without its wiring: connections and properties."""
    kept = []
    wiring = False
    for index, word in enumerate(words):
        if word == "+":
            wiring = index + 1 < len(words) and words[index + 1] in ROUTING
        if not wiring and word != ";":
            kept.append(word)
    return kept


def pin_count(words):
    end = words.index("+") if "+" in words else len(words)
    return words[:end].count("(")


class Wiring:
    """Shapes of a DEF statement's wiring, counted by layer."""

    def __init__(self, tech, vias):
        self.order, self.types, self.vias = tech[0], tech[1], dict(tech[2])
        self.vias.update(vias)

    def via_metals(self, name):
        metals = [layer for layer in self.order if layer in self.vias[name] and self.types.get(layer) == "ROUTING"]
        cuts = [layer for layer in self.vias[name] if self.types.get(layer) == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            raise ValueError(f"via {name} has layers {sorted(self.vias[name])}")
        return metals, cuts[0]

    def count(self, words):
        """Shapes by layer, and the set of layers that the wiring touches."""
        counts = collections.Counter()
        touched = set()
        layer = None
        routing = False
        point = False
        index = 0
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1] if index + 1 < len(words) else ""
                if keyword in ROUTING or keyword == "SHIELD":
                    index += 3 if keyword == "SHIELD" else 2
                    layer, routing, point = words[index], True, False
                    index += 1
                    continue
                if keyword in ("SHAPE", "MASK", "STYLE") and routing:
                    index += 3
                    continue
                routing = False
                if keyword in ("RECT", "POLYGON"):
                    counts[words[index + 2]] += 1
                    touched.add(words[index + 2])
                    index += 3
                    continue
                if keyword == "VIA":
                    name = words[index + 2]
                    metals, cut = self.via_metals(name)
                    index += 3
                    while index < len(words) and words[index] not in ("(", "+", ";"):
                        index += 1
                    while index < len(words) and words[index] == "(":
                        counts[cut] += 1
                        touched.update(self.vias[name])
                        index = words.index(")", index) + 1
                    continue
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer, point = words[index + 1], False
                index += 2
            elif word.lstrip("-").isdigit() and words[index - 1] == layer:
                index += 1
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "(":
                if point:
                    counts[layer] += 1
                    touched.add(layer)
                point = True
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                point = True
                index = words.index(")", index) + 1
            elif word == "RECT":
                counts[layer] += 1
                touched.add(layer)
                index = words.index(")", index) + 1
            elif word in self.vias:
                metals, cut = self.via_metals(word)
                counts[cut] += 1
                touched.update(self.vias[word])
                layer = metals[1] if layer == metals[0] else metals[0]
                point = True
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            elif word == ";":
                index += 1
            else:
                raise ValueError(f"unknown word {word!r} in wiring")
        return counts, touched


def layer_counts(layout, wiring):
    counts = collections.Counter()
    for keyword in ("SPECIALNETS", "NETS"):
        for name in layout[keyword]:
            counts.update(wiring.count(text(layout, keyword, name).split())[0])
    return counts


def upper_elements(words, wiring, top):
    """Wiring elements of a regular net that touch a layer above the top one."""
    found = collections.Counter()
    starts = [index for index, word in enumerate(words)
              if word == "NEW" or (word in ROUTING and words[index - 1] == "+")]
    for start, end in zip(starts, starts[1:] + [len(words)]):
        element = words[start + 1:end]
        if "+" in element:
            element = element[:element.index("+")]
        if element and element[-1] == ";":
            element = element[:-1]
        touched = wiring.count(["+", "ROUTED"] + element)[1]
        if any(wiring.order.index(layer) > top for layer in touched):
            found[" ".join(element)] += 1
    return found


def check_release(release, routed, wiring, top):
    """Failures of the routed DEF's wiring above the top layer against the release's."""
    failures = []
    if [text(release, "SPECIALNETS", name) for name in release["SPECIALNETS"]] != \
            [text(routed, "SPECIALNETS", name) for name in routed["SPECIALNETS"]]:
        failures.append("special nets differ from the release")
    changed = []
    elements = 0
    for name in set(release["NETS"]) | set(routed["NETS"]):
        before = upper_elements(text(release, "NETS", name).split(), wiring, top) if name in release["NETS"] \
            else collections.Counter()
        after = upper_elements(text(routed, "NETS", name).split(), wiring, top) if name in routed["NETS"] \
            else collections.Counter()
        elements += sum(before.values())
        if before != after:
            changed.append(name)
    if changed:
        failures.append(f"{len(changed)} nets wired otherwise above {wiring.order[top]} than in the release, "
                        f"first {sorted(changed)[0]}")
    return failures, elements


def check(patched, routed, listed, tech, top_layer):
    """Failures of a routed DEF against the patched one, with the counts table."""
    failures = []
    lines_in, lines_out = patched["lines"], routed["lines"]
    first_in, end_in = patched["NETS bounds"]
    first_out, end_out = routed["NETS bounds"]
    if lines_in[:first_in] != lines_out[:first_out]:
        failures.append("the DEF before the first net differs")
    if lines_in[end_in:] != lines_out[end_out:]:
        failures.append("the DEF after the last net differs")
    if list(patched["NETS"]) != list(routed["NETS"]):
        failures.append("the nets or their order differ")
    changed = [name for name in patched["NETS"] if name not in listed and name in routed["NETS"]
               and text(patched, "NETS", name) != text(routed, "NETS", name)]
    if changed:
        failures.append(f"{len(changed)} held nets changed, first {changed[0]}")

    wiring = Wiring(tech, {**patched["via layers"], **routed["via layers"]})
    order = tech[0]
    top = order.index(top_layer)
    unrouted = []
    for name in sorted(listed):
        if name not in routed["NETS"]:
            failures.append(f"listed net {name} is not in the output")
            continue
        words_in = text(patched, "NETS", name).split()
        words_out = text(routed, "NETS", name).split()
        if header(words_in) != header(words_out):
            failures.append(f"listed net {name}: connections or properties changed")
        counts, touched = wiring.count(words_out)
        unknown = sorted({words_out[index + 1] for index, word in enumerate(words_out)
                          if word == "TAPERRULE" and words_out[index + 1] not in routed["NONDEFAULTRULES"]})
        if unknown:
            failures.append(f"listed net {name}: wiring under undefined rule {' '.join(unknown)}")
        above = sorted(layer for layer in touched if order.index(layer) > top)
        if above:
            failures.append(f"listed net {name}: wiring on {' '.join(above)}")
        if pin_count(words_out) > 1 and not counts:
            unrouted.append(name)
    if unrouted:
        failures.append(f"{len(unrouted)} listed nets with two pins or more have no wiring, first {unrouted[0]}")

    counts_in = layer_counts(patched, wiring)
    counts_out = layer_counts(routed, wiring)
    table = [f"{'layer':6} {'input':>9} {'output':>9}"]
    for layer in order:
        if counts_in[layer] or counts_out[layer]:
            table.append(f"{layer:6} {counts_in[layer]:9d} {counts_out[layer]:9d}")
        if order.index(layer) > top and counts_in[layer] != counts_out[layer]:
            failures.append(f"{layer}: {counts_out[layer]} shapes, input {counts_in[layer]}")
    return failures, table, len(patched["NETS"]) - len(listed)


def splice(patched, scratch, listed, tech):
    """Output lines: the patched DEF with the listed nets' statements of the routed one."""
    if next(line for line in patched["lines"] if line.startswith("COMPONENTS ")) != \
            next(line for line in scratch["lines"] if line.startswith("COMPONENTS ")):
        raise ValueError(f"{scratch['path']} has another cell count than the input")
    known = set(tech[2]) | set(patched["via layers"])
    replaced = {}
    for name in listed:
        if name not in scratch["NETS"]:
            raise ValueError(f"listed net {name} is not a routed net in {scratch['path']}")
        statement = text(scratch, "NETS", name)
        missing = sorted(set(statement.split()) & (set(scratch["via layers"]) - known))
        if missing:
            raise ValueError(f"net {name} uses vias that the input does not define: {' '.join(missing)}")
        replaced[patched["NETS"][name][0]] = (patched["NETS"][name][1], statement)
    lines = patched["lines"]
    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            index, statement = replaced[index]
            out.append(statement)
        else:
            out.append(lines[index])
            index += 1
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="nets routed again, one a line")
    parser.add_argument("--patched", required=True, help="patched DEF, the listed nets unrouted")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer order and vias")
    parser.add_argument("--top-layer", default="M4", help="highest layer that the listed nets may use")
    parser.add_argument("--routed", help="DEF of the routing session, whose listed nets are taken")
    parser.add_argument("--out", help="spliced DEF to write")
    parser.add_argument("--check", help="only check this DEF against the patched one")
    parser.add_argument("--release", help="routed DEF of the release, whose wiring above the top layer must stay")
    args = parser.parse_args()
    if bool(args.check) == bool(args.routed and args.out):
        parser.error("give --routed and --out, or --check")

    listed = {line.strip() for line in open(args.nets) if line.strip()}
    try:
        tech = read_tech(args.lef)
        patched = read_def(args.patched)
        missing = sorted(listed - set(patched["NETS"]))
        if missing:
            raise ValueError(f"{len(missing)} listed nets are not in {args.patched}, first {missing[0]}")
        if args.check:
            target = args.check
        else:
            scratch = read_def(args.routed)
            with open(args.out, "w") as out:
                out.writelines(splice(patched, scratch, listed, tech))
            target = args.out
        routed = read_def(target)
        failures, table, held = check(patched, routed, listed, tech, args.top_layer)
        results = [(failures, f"{len(listed)} listed nets routed up to {args.top_layer}, {held} held nets, "
                              f"the special nets and every other line as in {args.patched}")]
        if args.release:
            release = read_def(args.release)
            wiring = Wiring(tech, {**release["via layers"], **routed["via layers"]})
            failures, elements = check_release(release, routed, wiring, tech[0].index(args.top_layer))
            results.append((failures, f"{elements} wiring elements above {args.top_layer} and the special nets "
                                      f"as in {args.release}"))
    except (OSError, ValueError) as error:
        print(f"FAIL  splice: {error}")
        return 1

    print("\n".join(table))
    for failures, summary in results:
        for failure in failures:
            print(f"FAIL  {target}: {failure}")
        if not failures:
            print(f"PASS  {target}: {summary}")
    if any(failures for failures, _ in results):
        if not args.check:
            os.replace(args.out, args.out + ".rejected")
            print(f"kept as {args.out}.rejected")
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
