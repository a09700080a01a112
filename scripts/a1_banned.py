#!/usr/bin/env python3
"""Spares to pass over after a patch routing attempt, from the router's violations."""
import json
import os
import re
import sys


def antennas(log_path, assigned_path, banned_path, pins_path=None):
    spare_of = {}
    for line in open(assigned_path):
        fields = line.split()
        spare_of[fields[1].replace('\\', '')] = fields[2]
    # only the pins with a layer marked as violated, and their nets
    pins = []
    nets = set()
    for net_block in re.split(r'^Net:', open(log_path).read(), flags=re.M)[1:]:
        net = net_block.split()[0].replace('\\', '')
        for block in re.split(r'^\s+Pin:', net_block, flags=re.M)[1:]:
            if '(VIOLATED)' in block:
                pins.append(block.split()[0].rsplit('/', 1)[0])
                nets.add(net)
    if not pins:
        sys.exit(f'a1_banned: {log_path} names no pin')
    banned = sorted({spare_of[pin.replace('\\', '')] for pin in pins if pin.replace('\\', '') in spare_of})
    if not banned and pins_path:
        # the gate over the rule is not the patch's: the spares on its net are passed over
        on_net = {}
        for line in open(pins_path):
            spare, net = line.split()
            on_net.setdefault(net.replace('\\', ''), set()).add(spare)
        banned = sorted({spare for net in nets for spare in on_net.get(net, ())})
    if not banned:
        sys.exit(f'a1_banned: no antenna violation of {log_path} lies on a spare of the patch')
    with open(banned_path, 'a') as stream:
        for spare in banned:
            stream.write(spare + '\n')
    print(f'{len(pins)} pins over the antenna rules, {len(banned)} spares passed over: {" ".join(banned)}')


def main():
    if sys.argv[1] == '--antennas':
        antennas(*sys.argv[2:6])
        return
    report, assigned_path, banned_path = sys.argv[1:4]
    on_net = {}
    if len(sys.argv) > 4:
        for line in open(sys.argv[4]):
            spare, net = line.split()
            on_net.setdefault(net.replace('\\', ''), set()).add(spare)
    # the spares whose pins left or joined each tie net
    on_tie = {}
    if len(sys.argv) > 5:
        for line in open(sys.argv[5]):
            tie, spare = line.split()
            on_tie.setdefault(tie.replace('\\', ''), set()).add(spare)
    # the database nets that have an equal net for the patch to take instead
    alternatives = set()
    if len(sys.argv) > 6:
        alternatives = {name.replace('\\', '') for name in json.load(open(sys.argv[6]))['alternatives']}
    already = {line.strip() for line in open(banned_path)} if os.path.exists(banned_path) else set()
    assigned = {}
    boxes = []
    for line in open(assigned_path):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f'a1_banned: cannot read {assigned_path}: {line.strip()}')
        cell, _, spare = fields[:3]
        assigned[cell] = spare
        boxes.append((spare, *map(float, fields[3:7])))

    text = open(report).read()
    violations = re.findall(r'violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', text)
    if text.count('violation type:') != len(violations):
        sys.exit(f'a1_banned: {report} has violations that could not be read')
    if not violations:
        sys.exit(f'a1_banned: {report} lists no violation')

    banned = set()
    banned_nets = set()
    for kind, sources, *box in violations:
        x = (float(box[0]) + float(box[2])) / 2
        y = (float(box[1]) + float(box[3])) / 2
        cells = [name for name in re.findall(r'net:a1_(\w+)', sources) if name in assigned]
        spares = [assigned[name] for name in cells]
        # the spare whose pins the violation touches, within a micron of its outline
        near = [spare for spare, x1, y1, x2, y2 in boxes if x1 - 1 <= x <= x2 + 1 and y1 - 1 <= y <= y2 + 1]
        # a tie net routed again after a spare left it: the group's spares in the patch
        groups = re.findall(r'net:(spare_(?:reg_|port_)?\d+)_(?:tie)?(?:lo|hi)_\d+', sources)
        grouped = [spare for spare, *_ in boxes for group in groups if spare.startswith(group + '_')]
        # the chain net of a spare flip-flop in the patch, routed again with its new loads
        flops = [f'{group}_flop_{index}' for group, index in re.findall(r'net:(spare_(?:reg_|port_)?\d+)_flop_(\d+)_q', sources)]
        flops = [spare for spare in flops if any(spare == box[0] for box in boxes)]
        # a net that the patch loads, routed again: the spares on it
        loading = sorted({spare for net in re.findall(r'net:(\S+)', sources) for spare in on_net.get(net, ())})
        # Of a group's spares or a loaded net's, only the one nearest the violation is passed over,
        # so that one violation on a rerouted tie net does not empty a whole group.
        def nearest(candidates):
            placed = [(abs((x1 + x2) / 2 - x) + abs((y1 + y2) / 2 - y), spare)
                      for spare, x1, y1, x2, y2 in boxes if spare in candidates]
            return [min(placed)[1]] if placed else []
        # A tie net routed again because patch spares left it or joined it: those spares are
        # passed over, so that the tie net keeps its wire. Passing over only the one nearest the
        # violation took an attempt for each spare on the net, at the same violation.
        tied = sorted({spare for net in re.findall(r'net:(\S+)', sources)
                       for spare in on_tie.get(net.replace('\\', ''), ())
                       if spare in assigned.values()})
        # A net of the database that the patch loads, routed again, with the violation at none of
        # the patch's spares: its own pins could not be reached among the held wires, so the
        # patch takes an equal net instead where it has one.
        reloaded = sorted({net.replace('\\', '') for net in re.findall(r'net:(\S+)', sources)
                           if net.replace('\\', '') in on_net and net.replace('\\', '') in alternatives
                           and 'net:' + net.replace('\\', '') not in already})
        if not near and not spares and reloaded:
            banned_nets.update(reloaded)
            continue
        found = ([spare for spare in spares if spare in near] or near or spares or tied or nearest(set(grouped))
                 or flops or nearest(set(loading)))
        if not found:
            sys.exit(f'a1_banned: {kind} at ({x:.2f}, {y:.2f}) between {sources} lies at no spare of the patch')
        banned.update(found)

    with open(banned_path, 'a') as stream:
        for spare in sorted(banned):
            stream.write(spare + '\n')
        for net in sorted(banned_nets):
            stream.write('net:' + net + '\n')
    print(f'{len(violations)} violations, {len(banned)} spares passed over: {" ".join(sorted(banned))}'
          + (f'; nets passed over for equal ones: {" ".join(sorted(banned_nets))}' if banned_nets else ''))


main()
