#!/usr/bin/env python3
"""Cut the touched nets of a metal-only change on Metal3 and below.

Usage: change_cut.py MOVED_DEF PIN_BOXES CUT_DEF PLAN REPORT [ATTACH]

MOVED_DEF is the changed revision's DEF after the pins have moved, with every wire as it was. PIN_BOXES lists every
pin of every touched net as kept, lost or new, with its box. For each pin that left a net, the branch of the net's
wire that served only that pin is removed back to the rest of the net, one routing statement at a time, but never
on Via3 or above: a branch that climbs there stays as an open stub. The plan lists the connections that the
router must add: each group of new pins with the kept pin of its net that lies nearest, or a whole new net.
"""
import re
import sys
from collections import defaultdict

WIDTH = {1: 160, 2: 200, 3: 200, 4: 200, 5: 200, 6: 1640, 7: 2000}
HIGHEST_CUT = 3
ELEMENT = re.compile(r'^\s*(\+ ROUTED|NEW) (\w+)( TAPER)? \( (-?\d+) (-?\d+)(?: (-?\d+))? \)\s*(.*?)\s*(;?)\s*$')
SECOND = re.compile(r'^\( (\S+) (\S+)(?: (-?\d+))? \)$')
RECT = re.compile(r'^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$')


def metal(layer):
    match = re.fullmatch(r'(Top)?Metal(\d)', layer)
    if not match:
        raise ValueError(f'unknown routing layer {layer}')
    return int(match.group(2)) + (5 if match.group(1) else 0)


def via_bottom(name):
    match = re.match(r'(?i)(top)?via(\d)', name)
    if not match:
        raise ValueError(f'unknown via {name}')
    return int(match.group(2)) + (4 if match.group(1) else 0)


def unescape(name):
    return name.replace('\\', '')


class Element:
    """One routing statement: a wire, a patch or a via, with its shape on each metal layer that it touches."""

    def __init__(self, line):
        match = ELEMENT.match(line)
        if not match:
            raise ValueError(f'unparsed routing statement: {line.strip()}')
        self.line = line
        layer = metal(match.group(2))
        x, y = int(match.group(4)), int(match.group(5))
        rest = match.group(7)
        self.shapes = {}
        if rest.startswith('('):
            second = SECOND.match(rest)
            if not second:
                raise ValueError(f'unparsed routing statement: {line.strip()}')
            x2 = x if second.group(1) == '*' else int(second.group(1))
            y2 = y if second.group(2) == '*' else int(second.group(2))
            half = WIDTH[layer] // 2
            begin = int(match.group(6)) if match.group(6) else half
            end = int(second.group(3)) if second.group(3) else half
            low_x, high_x = (x, x2) if x <= x2 else (x2, x)
            low_y, high_y = (y, y2) if y <= y2 else (y2, y)
            if y == y2:
                self.shapes[layer] = (low_x - max(begin, end), y - half, high_x + max(begin, end), y + half)
            else:
                self.shapes[layer] = (x - half, low_y - max(begin, end), x + half, high_y + max(begin, end))
            self.kind, self.cut = 'wire', None
            self.points = [(layer, x, y), (layer, x2, y2)]
        elif rest.startswith('RECT'):
            rect = RECT.match(rest)
            if not rect:
                raise ValueError(f'unparsed routing statement: {line.strip()}')
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            self.shapes[layer] = (x + dx1, y + dy1, x + dx2, y + dy2)
            self.kind, self.cut = 'patch', None
            self.points = [(layer, x, y)]
        elif rest and ' ' not in rest:
            bottom = via_bottom(rest)
            self.shapes[bottom] = (x, y, x, y)
            self.shapes[bottom + 1] = (x, y, x, y)
            self.kind, self.cut = 'via', bottom
            self.points = [(bottom, x, y), (bottom + 1, x, y)]
        else:
            raise ValueError(f'unparsed routing statement: {line.strip()}')
        self.layer_name = match.group(2) if self.kind != 'via' else rest

    def removable(self):
        if self.kind == 'via':
            return self.cut < HIGHEST_CUT
        return max(self.shapes) <= HIGHEST_CUT

    def touches(self, other):
        for layer, box in self.shapes.items():
            if layer in other.shapes and overlap(box, other.shapes[layer]):
                return True
        return False

    def on_pin_any(self, boxes):
        return any(self.on_pin(box) for box in boxes)

    def on_pin(self, box):
        return 1 in self.shapes and overlap(self.shapes[1], box)


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 8:
                raise ValueError(f'unparsed pin line: {line.strip()}')
            net, inst, pin, role = fields[:4]
            box = tuple(int(value) for value in fields[4:])
            pins[unescape(net)].append((unescape(inst), pin, role, box))
    return pins


def net_entries(lines):
    """Start and end line of each net in the NETS section, by unescaped name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r'^\s*- (\S+)', line)
            if not match:
                raise ValueError(f'unparsed line in NETS: {line.strip()}')
            start, name = number, unescape(match.group(1))
        if line.rstrip().endswith(';'):
            entries[name] = (start, number)
            start = None
    return entries


def inside(point, box):
    return box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]


def on_segment(point, first, second):
    if point[0] != first[0]:
        return False
    if first[1] == second[1] == point[1]:
        return min(first[2], second[2]) <= point[2] <= max(first[2], second[2])
    if first[2] == second[2] == point[2]:
        return min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
    return False


def prune(elements, pins):
    """Remove the branches that served only the lost pins; return the statements to delete.

    The wiring is a graph of points: each wire joins the points that lie on it, each via joins its point on two
    layers. Leaves are removed from the lost pins inwards until a kept pin or a junction is reached. The branch is
    traced through every layer, so that a branch which climbs above Metal3 and comes down again is followed to its
    end, but only statements on Metal3, Via2 and below are deleted. A patch stays while any statement that is not
    deleted still meets its point, which keeps the landing under a via that stays.
    """
    kept_boxes = [box for _, _, role, box in pins if role == 'kept']
    lost_boxes = [box for _, _, role, box in pins if role == 'lost']
    points = sorted({point for element in elements for point in element.points})
    edges = []
    for index, element in enumerate(elements):
        if element.kind == 'wire':
            on = [point for point in points if on_segment(point, *element.points)]
            on.sort(key=lambda point: (point[1], point[2]))
            edges.extend((on[k], on[k + 1], index) for k in range(len(on) - 1))
        elif element.kind == 'via':
            edges.append((element.points[0], element.points[1], index))
    incident = defaultdict(list)
    for number, (first, second, _) in enumerate(edges):
        incident[first].append(number)
        incident[second].append(number)
    terminal = {point for point in points if point[0] == 1 and any(inside(point, box) for box in kept_boxes)}
    lost = {point for point in points if point[0] == 1 and any(inside(point, box) for box in lost_boxes)}
    gone = [False] * len(edges)

    def trim(work):
        while work:
            point = work.pop()
            if point in terminal:
                continue
            live = [number for number in incident[point] if not gone[number]]
            if len(live) == 1:
                gone[live[0]] = True
                first, second, _ = edges[live[0]]
                work.append(second if first == point else first)

    trim(list(lost))

    # a wire that runs on through a lost pin to a kept one is removed too, and the kept pin joined again
    forced = set()
    for number, (first, second, index) in enumerate(edges):
        if not gone[number] and elements[index].on_pin_any(lost_boxes):
            if not elements[index].removable():
                raise SystemExit(f'cut: FAIL {elements[index].line.strip()} lies on a lost pin above Metal3')
            forced.add(index)
    for number, (first, second, index) in enumerate(edges):
        if index in forced and not gone[number]:
            gone[number] = True
            trim([first, second])

    deleted = [False] * len(elements)
    for index, element in enumerate(elements):
        mine = [number for number, edge in enumerate(edges) if edge[2] == index]
        if mine and all(gone[number] for number in mine) and element.removable():
            deleted[index] = True
    for index, element in enumerate(elements):
        if element.kind == 'patch' and element.removable():
            point = element.points[0]
            others = [edges[number][2] for number in incident[point]]
            if element.on_pin_any(lost_boxes) or (others and all(deleted[other] for other in others)):
                deleted[index] = True

    # the Metal3 landing under a via to Metal4 that stays is kept, or the via would stand on too small an area
    for index, element in enumerate(elements):
        if deleted[index] and max(element.shapes) == HIGHEST_CUT and element.kind != 'via' \
                and any(not deleted[other] and elements[other].kind == 'via' and elements[other].cut == HIGHEST_CUT
                        and element.touches(elements[other]) for other in range(len(elements))):
            deleted[index] = False
    return deleted


def pin_groups(elements, deleted, pins):
    """The kept pins, grouped by the wiring that still joins them."""
    kept = [(inst, pin, box) for inst, pin, role, box in pins if role == 'kept']
    remaining = [element for element, gone in zip(elements, deleted) if not gone]
    parent = list(range(len(kept) + len(remaining)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for i, element in enumerate(remaining):
        for j in range(i):
            if element.touches(remaining[j]):
                parent[root(len(kept) + i)] = root(len(kept) + j)
        for k, (_, _, box) in enumerate(kept):
            if element.on_pin(box):
                parent[root(len(kept) + i)] = root(k)
    groups = defaultdict(list)
    for k, item in enumerate(kept):
        groups[root(k)].append(item)
    return sorted(groups.values(), key=len, reverse=True)


def main():
    moved_def, pin_boxes, cut_def, plan_file, report_file = sys.argv[1:6]
    attach = {}
    if len(sys.argv) > 6:
        with open(sys.argv[6]) as channel:
            for line in channel:
                fields = line.split()
                if fields:
                    attach[(unescape(fields[0]), unescape(fields[1]), fields[2])] = (unescape(fields[3]), fields[4])
    with open(moved_def) as channel:
        lines = channel.read().split('\n')
    pins = read_pins(pin_boxes)
    entries = net_entries(lines)
    report = []
    plan = []
    replacements = {}
    total = defaultdict(int)
    for net in sorted(pins):
        if net not in entries:
            raise ValueError(f'touched net {net} is not in {moved_def}')
        start, end = entries[net]
        entry = lines[start:end + 1]
        last = entry[-1].rstrip()
        entry[-1] = last[:-1].rstrip() if last.endswith(';') else last
        head = [line for line in entry if not re.match(r'^\s*(\+ ROUTED|NEW) ', line)]
        elements = [Element(line) for line in entry if re.match(r'^\s*(\+ ROUTED|NEW) ', line)]
        removed = prune(elements, pins[net])
        groups = pin_groups(elements, removed, pins[net]) if elements else []
        rerouted = bool(elements) and all(element.removable() for element in elements) and \
            any(role in ('lost', 'new') for _, _, role, _ in pins[net])
        if rerouted:
            # a net wholly on Metal3 and below is routed again whole, which leaves the router room at the spares
            removed = [True] * len(elements)
        lost_boxes = [box for _, _, role, box in pins[net] if role == 'lost']
        for element, gone in zip(elements, removed):
            if not gone and any(element.on_pin(box) for box in lost_boxes):
                raise SystemExit(f'cut: FAIL net {net} keeps a wire on a pin that has left it, at {element.line.strip()}')
        stubs = sum(1 for i, element in enumerate(elements) if not removed[i] and not element.removable()
                    and any(removed[j] for j in range(len(elements)) if element.touches(elements[j])))
        by_layer = defaultdict(int)
        for element, gone in zip(elements, removed):
            if gone:
                by_layer[element.layer_name] += 1
                total[element.layer_name] += 1
        kept = [element.line for element, gone in zip(elements, removed) if not gone]
        routing = []
        for number, line in enumerate(kept):
            body = re.sub(r'^\s*(\+ ROUTED|NEW) ', '', line).rstrip().rstrip(';').rstrip()
            routing.append(('      + ROUTED ' if number == 0 else '      NEW ') + body)
        new_entry = head + routing
        new_entry[-1] = new_entry[-1] + ' ;'
        replacements[start] = (end, new_entry)
        roles = defaultdict(int)
        for _, _, role, _ in pins[net]:
            roles[role] += 1
        report.append(f'{net:<32} pins kept {roles["kept"]:>3} lost {roles["lost"]:>2} new {roles["new"]:>2}  '
                      f'statements {len(elements):>4} removed {sum(removed):>3}  stubs above Metal3 {stubs}  '
                      + ' '.join(f'{layer}:{count}' for layer, count in sorted(by_layer.items())))

        # connections for the router: new pins, each group joined at the kept pin of its net that lies nearest
        kept_pins = [(inst, pin, box) for inst, pin, role, box in pins[net] if role == 'kept']
        new_pins = [(inst, pin, box) for inst, pin, role, box in pins[net] if role == 'new']
        if rerouted:
            if len(kept_pins) + len(new_pins) > 1:
                plan.append(f'route {net}')
            report.append(f'{net:<32} wholly on Metal3 and below, routed again whole')
            continue
        if len(groups) > 1:
            # a kept pin cut off from the rest of its net joins it again as a new pin would
            kept_pins = groups[0]
            new_pins = new_pins + [pin for group in groups[1:] for pin in group]
            report.append(f'{net:<32} {len(groups) - 1} groups of kept pins cut off, joined again')
        if not new_pins:
            continue
        if not kept_pins:
            plan.append(f'route {net}')
            continue
        groups = defaultdict(list)
        for inst, pin, box in new_pins:
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            nearest = min(kept_pins, key=lambda kept: abs((kept[2][0] + kept[2][2]) // 2 - centre[0])
                          + abs((kept[2][1] + kept[2][3]) // 2 - centre[1]))
            chosen = attach.get((net, inst, pin), (nearest[0], nearest[1]))
            if chosen not in [(kept[0], kept[1]) for kept in kept_pins]:
                raise SystemExit(f'cut: FAIL {net} has no kept pin {chosen[0]}/{chosen[1]} to join {inst}/{pin} at')
            groups[chosen].append(f'{inst} {pin}')
        for (inst, pin), members in sorted(groups.items()):
            plan.append(f'join {net} {inst} {pin} ' + ' '.join(members))

    output = []
    number = 0
    while number < len(lines):
        if number in replacements:
            end, new_entry = replacements[number]
            output.extend(new_entry)
            number = end + 1
        else:
            output.append(lines[number])
            number += 1
    with open(cut_def, 'w') as channel:
        channel.write('\n'.join(output))
    with open(plan_file, 'w') as channel:
        channel.write('\n'.join(plan) + '\n')
    with open(report_file, 'w') as channel:
        channel.write('\n'.join(report) + '\n')
        channel.write('removed statements by layer: ' + ' '.join(f'{layer}:{count}' for layer, count in sorted(total.items())) + '\n')
    print(f'cut: {len(pins)} touched nets, {sum(total.values())} routing statements removed, '
          f'{len(plan)} connections to route')


if __name__ == '__main__':
    main()
