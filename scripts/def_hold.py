#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_tech(path):
    widths = {}
    vias = {}
    rules = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "layer":
                widths[fields[1]] = int(fields[2])
            elif fields[0] == "via":
                vias[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "rule":
                rules.setdefault(fields[1], {})[fields[2]] = int(fields[3])
            else:
                sys.exit(f"def_hold: unknown line in {path}: {line.strip()}")
    return widths, vias, rules


def split_statements(lines):
    statements = []
    current = []
    for line in lines:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    if current:
        sys.exit("def_hold: statement without a closing semicolon")
    return statements


def section(lines, keyword):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{keyword}\s+\d+\s*;", line)), None)
    if start is None:
        sys.exit(f"def_hold: no {keyword} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {keyword}")), None)
    if end is None:
        sys.exit(f"def_hold: {keyword} section has no end")
    return start, end


# Regular wiring of one net to shapes: segments (layer, width, start, end, start
# extension, end extension), patches (layer, rectangle) and vias (name, point).
def wiring_shapes(tokens, rule, widths, vias, rules, net):
    segments = []
    patches = []
    placed = []
    index = 0
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1]
            if layer not in widths:
                sys.exit(f"def_hold: net {net}: unknown layer {layer}")
            index += 2
            width = rules[rule].get(layer, widths[layer]) if rule else widths[layer]
            if index < len(tokens) and tokens[index] == "TAPER":
                width = widths[layer]
                index += 1
            elif index < len(tokens) and tokens[index] == "TAPERRULE":
                width = rules[tokens[index + 1]].get(layer, widths[layer])
                index += 2
            previous = None
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                sys.exit(f"def_hold: net {net}: bad point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 and values[2] != "*" else width // 2
            if previous is not None:
                segments.append((layer, width, previous, (x, y), previous[2], extension))
            previous = (x, y, extension)
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                sys.exit(f"def_hold: net {net}: bad patch")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            patches.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
            index += 7
        elif token in vias:
            if previous is None:
                sys.exit(f"def_hold: net {net}: via {token} without a point")
            placed.append((token, previous[:2]))
            bottom, top = vias[token]
            if layer == bottom:
                layer = top
            elif layer == top:
                layer = bottom
            else:
                sys.exit(f"def_hold: net {net}: via {token} does not touch {layer}")
            width = rules[rule].get(layer, widths[layer]) if rule else widths[layer]
            previous = (previous[0], previous[1], width // 2)
            index += 1
        elif token in ("MASK", "STYLE", "VIRTUAL", "SHAPE"):
            sys.exit(f"def_hold: net {net}: {token} in regular wiring is not handled")
        else:
            sys.exit(f"def_hold: net {net}: unexpected token {token}")
    return segments, patches, placed


def special_statement(statement, widths, vias, rules):
    tokens = statement.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        sys.exit(f"def_hold: bad net statement: {statement[:80]}")
    name = tokens[1]
    index = 2
    connections = []
    while tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index:close + 1]))
        index = close + 1
    use = "SIGNAL"
    rule = None
    wiring = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            sys.exit(f"def_hold: net {name}: unexpected token {tokens[index]}")
        keyword = tokens[index + 1]
        end = index + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        if keyword == "USE":
            use = tokens[index + 2]
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[index + 2]
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.extend(tokens[index + 1:end])
        elif keyword not in ("SOURCE", "WEIGHT", "PROPERTY"):
            sys.exit(f"def_hold: net {name}: keyword {keyword} is not handled")
        index = end
    if rule is not None and rule not in rules:
        sys.exit(f"def_hold: net {name}: unknown rule {rule}")
    segments, patches, placed = wiring_shapes(wiring, rule, widths, vias, rules, name)

    # Every segment keeps its own end extensions, since special wiring has no
    # default extension of half the width.
    parts = []
    for layer, width, start, end, start_extension, end_extension in segments:
        parts.append(f"{layer} {width} ( {start[0]} {start[1]} {start_extension} ) ( {end[0]} {end[1]} {end_extension} )")
    for via, point in placed:
        parts.append(f"{vias[via][0]} 0 ( {point[0]} {point[1]} ) {via}")
    lines = [f"    - {name} {' '.join(connections)} + USE {use}\n"]
    if parts:
        lines.append(f"      + ROUTED {parts[0]}\n")
        lines.extend(f"      NEW {part}\n" for part in parts[1:])
    for layer, (x1, y1, x2, y2) in patches:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    lines.append("      ;\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Move every net outside a list into SPECIALNETS, "
                                                 "with its routed shapes as special wiring.")
    parser.add_argument("--tech", required=True, help="layer widths, vias and rules from the database")
    parser.add_argument("--nets", required=True, help="nets to leave as regular nets, one a line")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    widths, vias, rules = read_tech(arguments.tech)
    with open(arguments.nets) as stream:
        routed = {plain(line.strip()) for line in stream if line.strip()}
    with open(arguments.input) as stream:
        lines = stream.readlines()

    special_start, special_end = section(lines, "SPECIALNETS")
    net_start, net_end = section(lines, "NETS")
    if not special_end < net_start:
        sys.exit("def_hold: SPECIALNETS must come before NETS")
    specials = split_statements(lines[special_start + 1:special_end])
    nets = split_statements(lines[net_start + 1:net_end])

    kept = []
    held = []
    for statement in nets:
        name = plain(statement.split(None, 2)[1])
        if name in routed:
            kept.append(statement)
            routed.discard(name)
        else:
            held.append(special_statement(statement, widths, vias, rules))
    if routed:
        sys.exit(f"def_hold: {len(routed)} listed nets not in {arguments.input}: {' '.join(sorted(routed)[:10])}")

    with open(arguments.output, "w") as stream:
        stream.writelines(lines[:special_start])
        stream.write(f"SPECIALNETS {len(specials) + len(held)} ;\n")
        stream.writelines(specials)
        stream.writelines(held)
        stream.writelines(lines[special_end:net_start])
        stream.write(f"NETS {len(kept)} ;\n")
        stream.writelines(kept)
        stream.writelines(lines[net_end:])
    print(f"def_hold: {len(held)} nets held as special wiring, {len(kept)} left to route")


if __name__ == "__main__":
    main()
