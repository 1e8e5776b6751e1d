#!/usr/bin/env python3
"""The top's routed DEF with every copy of a hardened partition laid in flat, for one extraction of
both levels' wires together. Each copy's cells, wires and supply wiring are moved and mirrored as the
top places it and named under the copy's instance, and each net that crosses the partition's edge
becomes one net under the top's name, joined by the partition's pin shape. The run also writes the
nets that the corridor report follows."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTS = {"N": (0, 0), "FS": (0, 1), "FN": (1, 0), "S": (1, 1)}
ORIENT_NAMES = {value: key for key, value in ORIENTS.items()}
faults = []


def fault(text):
    faults.append(text)
    print(f"MISS  {text}")


# LEF
def lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


# DEF SECTIONS
class Def:
    def __init__(self, path):
        self.path = path
        self.head = []
        self.sections = {}
        self.order = []
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if name is None:
                    if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        name = words[0]
                        self.sections[name] = []
                        self.order.append(name)
                    elif words[:1] == ["END"] and words[1:2] == ["DESIGN"]:
                        continue
                    else:
                        self.head.append(line)
                elif words == ["END", name]:
                    name = None
                else:
                    self.sections[name].append(line)
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(self.head)).group(1))
        self.design = re.search(r"^DESIGN (\S+) ;", "".join(self.head), re.M).group(1)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(self.head))
        self.die = tuple(int(value) for value in die.groups())

    def statements(self, section):
        """Each statement of a section as one string, from its '-' to its closing ';'."""
        text = []
        for line in self.sections.get(section, []):
            if not text and not line.lstrip().startswith("- "):
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(text)
                text = []
        if text:
            fault(f"{self.path}: {section} ends inside a statement")


def split_net(statement):
    """Name, connections, properties and routing of a NETS or SPECIALNETS statement."""
    body = statement.strip()[1:].rstrip()[:-1]
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    head, routing = (body[:match.start()], body[match.start():]) if match else (body, "")
    name = head.split()[0]
    plus = head.find("+")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[:plus] if plus >= 0 else head)
    properties = head[plus:].strip() if plus >= 0 else ""
    return name, connections, properties, routing


# PLACEMENT
class Placement:
    """A copy of the partition: its origin, orientation and outline in the top's units."""

    def __init__(self, x, y, orient, width, height):
        if orient not in ORIENTS:
            raise ValueError(f"orientation {orient} is not one of {' '.join(ORIENTS)}")
        self.x, self.y = x, y
        self.flip_x, self.flip_y = ORIENTS[orient]
        self.width, self.height = width, height

    def point(self, x, y):
        if x != "*":
            x = self.x + (self.width - int(x) if self.flip_x else int(x))
        if y != "*":
            y = self.y + (self.height - int(y) if self.flip_y else int(y))
        return x, y

    def delta(self, x1, y1, x2, y2):
        if self.flip_x:
            x1, x2 = -x2, -x1
        if self.flip_y:
            y1, y2 = -y2, -y1
        return x1, y1, x2, y2

    def orient(self, orient):
        flip_x, flip_y = ORIENTS[orient]
        return ORIENT_NAMES[(flip_x ^ self.flip_x, flip_y ^ self.flip_y)]


ROUTING_TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def move_routing(routing, place, vias, layers_seen=None, band=None):
    """The routing text with every point and patch moved, and the via names mapped. With band, the
    layers whose wires or patches reach into the band (y range in the partition's own units) are
    added to layers_seen."""
    out = []
    layer = None
    last = (None, None)
    expect_layer = False
    for match in ROUTING_TOKEN.finditer(routing):
        x, y, extension, rx1, ry1, rx2, ry2, word = match.groups()
        if word is not None:
            if expect_layer:
                layer = word
                expect_layer = False
            elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                expect_layer = True
            out.append(vias.get(word, word))
            continue
        if x is not None:
            own_x = last[0] if x == "*" else int(x)
            own_y = last[1] if y == "*" else int(y)
            if band is not None and own_y is not None and band[0] <= own_y <= band[1]:
                layers_seen.add(layer)
            last = (own_x, own_y)
            new_x, new_y = place.point(x, y)
            out.append(f"( {new_x} {new_y}{extension or ''} )")
            continue
        dx1, dy1, dx2, dy2 = place.delta(int(rx1), int(ry1), int(rx2), int(ry2))
        if band is not None and last[1] is not None and last[1] + int(ry2) >= band[0] and last[1] + int(ry1) <= band[1]:
            layers_seen.add(layer)
        out.append(f"RECT ( {dx1} {dy1} {dx2} {dy2} )")
    return " ".join(out)


# VIAS
def via_rects_symmetric(statement):
    """False where a via's shapes are not symmetric about its origin in both axes."""
    if re.search(r"\+\s*(ORIGIN|OFFSET)\b", statement):
        return False
    shapes = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    boxes = {(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in shapes}
    for layer, x1, y1, x2, y2 in boxes:
        if (layer, x1, -y2, x2, -y1) not in boxes or (layer, -x2, y1, -x1, y2) not in boxes:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", required=True, help="the partition's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--corridor-layer", required=True,
                        help="the layer of the top's corridor wires, which the partition blocks from its lower edge")
    parser.add_argument("--under-layer", required=True,
                        help="the layer under the corridor's, whose partition nets the report follows")
    parser.add_argument("--out", required=True, help="the flat DEF")
    parser.add_argument("--nets", required=True, help="the nets that the corridor report follows")
    args = parser.parse_args()

    top = Def(args.top)
    partition = Def(args.partition)
    if top.units != partition.units:
        fault(f"{args.top} has {top.units} units a micron, {args.partition} {partition.units}")
    sizes = lef_sizes(args.lef, top.units)
    # The corridor is the partition's blockage of the corridor's layer across its whole width.
    band = None
    for statement in partition.statements("BLOCKAGES"):
        match = re.search(r"LAYER\s+(\S+)\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and match.group(1) == args.corridor_layer:
            x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
            if (x1, y1, x2) == (partition.die[0], partition.die[1], partition.die[2]):
                band = (y1, y2)
    if band is None:
        fault(f"{args.partition} has no blockage of {args.corridor_layer} across its width from its lower edge")
        band = (0, 0)
    print(f"corridor of {partition.design}: {args.corridor_layer} from {band[0]} to {band[1]}")
    part_width = partition.die[2] - partition.die[0]
    part_height = partition.die[3] - partition.die[1]
    if partition.die[:2] != (0, 0):
        fault(f"{args.partition}: the outline starts at {partition.die[:2]}, not at the origin")

    # COPIES
    copies = {}
    kept_components = []
    for statement in top.statements("COMPONENTS"):
        words = statement.split()
        if words[2] == partition.design:
            match = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            copies[words[1]] = Placement(int(match.group(1)), int(match.group(2)), match.group(3), part_width, part_height)
        else:
            kept_components.append(statement)
    if not copies:
        fault(f"{args.top} holds no copy of {partition.design}")
    print(f"{len(copies)} copies of {partition.design}: " +
          ", ".join(f"{name} {ORIENT_NAMES[(place.flip_x, place.flip_y)]}" for name, place in sorted(copies.items())))

    # VIAS
    top_vias = {statement.split()[1]: statement for statement in top.statements("VIAS")}
    via_names = {}
    added_vias = []
    flipped = any(place.flip_x or place.flip_y for place in copies.values())
    for statement in partition.statements("VIAS"):
        name = statement.split()[1]
        if flipped and not via_rects_symmetric(statement):
            fault(f"via {name} of {partition.design} is not symmetric, so a mirrored copy would need its own")
        if name in top_vias and " ".join(top_vias[name].split()) == " ".join(statement.split()):
            continue
        new_name = f"{partition.design}_{name}" if name in top_vias else name
        via_names[name] = new_name
        added_vias.append(statement.replace(f"- {name} ", f"- {new_name} ", 1))
    via_names = {old: new for old, new in via_names.items() if old != new}

    rules_top = {statement.split()[1]: " ".join(statement.split()) for statement in top.statements("NONDEFAULTRULES")}
    for statement in partition.statements("NONDEFAULTRULES"):
        name = statement.split()[1]
        if rules_top.get(name) != " ".join(statement.split()):
            fault(f"non-default rule {name} of {partition.design} differs from the top's or is missing there")

    # PARTITION CELLS
    components = list(kept_components)
    cells = 0
    for statement in partition.statements("COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*?)\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)(.*);\s*$", statement, re.S)
        if not match:
            fault(f"unplaced or unread component: {statement.strip()[:80]}")
            continue
        name, master, middle, status, x, y, orient, rest = match.groups()
        if master not in sizes:
            fault(f"no LEF size for {master}")
            continue
        if orient not in ORIENTS:
            fault(f"{name} of {partition.design} is turned ({orient})")
            continue
        width, height = sizes[master]
        for copy, place in copies.items():
            new_x, new_y = place.point(int(x), int(y))
            if place.flip_x:
                new_x -= width
            if place.flip_y:
                new_y -= height
            components.append(f"    - {copy}/{name} {master}{middle}+ {status} ( {new_x} {new_y} ) {place.orient(orient)}{rest};\n")
            cells += 1

    # PARTITION PINS
    pin_shapes = {}
    for statement in partition.statements("PINS"):
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        net = re.search(r"\+\s*NET\s+(\S+)", statement).group(1)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not shapes or not place or place.group(3) != "N":
            fault(f"pin {name} of {partition.design} has no shape or an orientation other than N")
            continue
        pin_shapes[name] = (net, [(layer, int(place.group(1)), int(place.group(2)), int(x1), int(y1), int(x2), int(y2))
                                  for layer, x1, y1, x2, y2 in shapes])

    # PARTITION NETS
    part_nets = {}
    port_net = {}
    for statement in partition.statements("NETS"):
        name, connections, properties, routing = split_net(statement)
        part_nets[name] = (connections, properties, routing)
        for instance, pin in connections:
            if instance == "PIN":
                if pin in port_net:
                    fault(f"{partition.design}: port {pin} on nets {port_net[pin]} and {name}")
                port_net[pin] = name
    for pin, (net, _) in pin_shapes.items():
        if port_net.get(pin, net) != net:
            fault(f"{partition.design}: pin {pin} names net {net}, its net statement is {port_net.get(pin)}")

    def partition_net_text(copy, name, rule):
        """Connections and routing of one copy of a partition net, for a net of the given rule."""
        connections, properties, routing = part_nets[name]
        place = copies[copy]
        own_rule = re.search(r"NONDEFAULTRULE\s+(\S+)", properties)
        own_rule = own_rule.group(1) if own_rule else None
        if own_rule != rule:
            fault(f"{copy}/{name} has rule {own_rule}, the net it joins {rule}")
        pins = [f"( {copy}/{instance} {pin} )" for instance, pin in connections if instance != "PIN"]
        layers = set()
        wires = move_routing(routing, place, via_names, layers, band) if routing else ""
        pieces = []
        for pin in (pin for instance, pin in connections if instance == "PIN"):
            for layer, px, py, x1, y1, x2, y2 in pin_shapes.get(pin, ("", []))[1]:
                cx, cy = place.point(px, py)
                dx1, dy1, dx2, dy2 = place.delta(x1, y1, x2, y2)
                pieces.append(f"NEW {layer} ( {cx} {cy} ) RECT ( {dx1} {dy1} {dx2} {dy2} )")
        return pins, wires, pieces, layers

    # MERGED NETS
    nets_out = []
    links = []
    joined = defaultdict(list)
    top_corridor = []
    corridor_layer = args.corridor_layer
    corridor_boxes = []
    for copy, place in copies.items():
        low, high = place.point(0, band[0])[1], place.point(0, band[1])[1]
        corridor_boxes.append((copy, place.x, min(low, high), place.x + part_width, max(low, high)))

    def in_corridor(routing):
        """The copies whose corridor a net's wire on the corridor layer passes over."""
        found = set()
        layer = None
        expect_layer = False
        last = (None, None)
        for match in ROUTING_TOKEN.finditer(routing):
            x, y, extension, rx1, ry1, rx2, ry2, word = match.groups()
            if word is not None:
                if expect_layer:
                    layer, expect_layer = word, False
                elif word in ("ROUTED", "NEW"):
                    expect_layer, last = True, (None, None)
                continue
            if x is None or layer != corridor_layer:
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last[0] is not None:
                x_low, x_high = sorted((last[0], point[0]))
                y_low, y_high = sorted((last[1], point[1]))
                for copy, bx1, by1, bx2, by2 in corridor_boxes:
                    if x_low < bx2 and x_high > bx1 and by1 <= y_low and y_high <= by2:
                        found.add(copy)
            last = point
        return found

    for statement in top.statements("NETS"):
        name, connections, properties, routing = split_net(statement)
        rule = re.search(r"NONDEFAULTRULE\s+(\S+)", properties)
        rule = rule.group(1) if rule else None
        pins, extra_wires, links_here = [], [], []
        for instance, pin in connections:
            if instance not in copies:
                pins.append(f"( {instance} {pin} )")
                continue
            inner = port_net.get(pin)
            if inner is None:
                fault(f"{instance}/{pin} on net {name} has no net inside {partition.design}")
                continue
            inner_pins, wires, pieces, _ = partition_net_text(instance, inner, rule)
            pins.extend(inner_pins)
            extra_wires.extend(piece for piece in [wires.replace("+ ROUTED", "NEW", 1)] + pieces if piece)
            joined[(instance, inner)].append(name)
            links_here.append(f"{instance}/{pin}")
        if links_here:
            links.append((name, links_here))
        over = in_corridor(routing)
        if over:
            top_corridor.append((name, sorted(over)))
        text = f"    - {name} " + " ".join(pins)
        if properties:
            text += f" {properties}"
        wiring = routing
        if extra_wires:
            wiring = (routing if routing else "+ ROUTED " + extra_wires.pop(0).split(" ", 1)[1]) + "\n      " + "\n      ".join(extra_wires)
        if wiring:
            text += f"\n      {wiring}"
        nets_out.append(text + " ;\n")

    part_corridor = []
    middle = (top.die[1] + top.die[3]) / 2
    rows = {copy: "lower" if place.y + part_height / 2 < middle else "upper" for copy, place in copies.items()}
    for copy in sorted(copies):
        for name in part_nets:
            connections = part_nets[name][0]
            if any(instance == "PIN" for instance, _ in connections):
                continue
            rule = re.search(r"NONDEFAULTRULE\s+(\S+)", part_nets[name][1])
            pins, wires, _, layers = partition_net_text(copy, name, rule.group(1) if rule else None)
            properties = part_nets[name][1]
            text = f"    - {copy}/{name} " + " ".join(pins) + (f" {properties}" if properties else "")
            nets_out.append(text + (f"\n      {wires}" if wires else "") + " ;\n")
            if args.under_layer in layers:
                part_corridor.append((f"{copy}/{name}", rows[copy], sorted(layer for layer in layers if layer)))
    for (copy, inner), names in joined.items():
        if len(names) > 1:
            fault(f"{copy}/{inner} joins the top's nets {' '.join(names)}")
    # A port that the top leaves open keeps its net inside the copy, with the pin shape.
    for copy in sorted(copies):
        for pin, inner in sorted(port_net.items()):
            if (copy, inner) in joined:
                continue
            print(f"NOTE  {copy}/{pin} meets no net of the top")
            rule = re.search(r"NONDEFAULTRULE\s+(\S+)", part_nets[inner][1])
            pins, wires, pieces, _ = partition_net_text(copy, inner, rule.group(1) if rule else None)
            routing = " ".join([wires] + pieces) if wires else ("+ ROUTED " + " ".join(pieces).split(" ", 1)[1] if pieces else "")
            nets_out.append(f"    - {copy}/{inner} " + " ".join(pins) + f" {part_nets[inner][1]}" +
                            (f"\n      {routing}" if routing else "") + " ;\n")

    # SUPPLY WIRING
    special_out = []
    part_special = {split_net(statement)[0]: split_net(statement)[3] for statement in partition.statements("SPECIALNETS")}
    for statement in top.statements("SPECIALNETS"):
        name, connections, properties, routing = split_net(statement)
        if name not in part_special:
            fault(f"supply net {name} of the top is missing in {partition.design}")
            special_out.append(statement)
            continue
        extra = [move_routing(part_special[name], place, via_names).replace("+ ROUTED", "NEW", 1) for place in copies.values()]
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        # A top supply net without wiring of its own starts with the first copy's.
        wiring = [routing] if routing else ["+ ROUTED " + extra.pop(0).split(" ", 1)[1]] if extra else []
        special_out.append(f"    - {name} {pins} {properties}\n      " + "\n      ".join(wiring + extra) + " ;\n")

    # OUTPUT
    with open(args.out, "w") as file:
        file.writelines(top.head)
        for section in top.order:
            if section == "VIAS":
                body = [statement for statement in top.statements("VIAS")] + added_vias
            elif section == "COMPONENTS":
                body = components
            elif section == "SPECIALNETS":
                body = special_out
            elif section == "NETS":
                body = nets_out
            else:
                body = list(top.statements(section))
            file.write(f"{section} {len(body)} ;\n")
            file.writelines(body)
            file.write(f"END {section}\n")
        file.write("END DESIGN\n")

    with open(args.nets, "w") as file:
        file.write("group\tnet\twhere\n")
        for name, over in top_corridor:
            file.write(f"top_corridor\t{name}\t{' '.join(over)}\n")
        for name, row, layers in part_corridor:
            file.write(f"partition_corridor_{row}\t{name}\t{' '.join(layers)}\n")
        for name, pins in links:
            file.write(f"link\t{name}\t{' '.join(pins)}\n")

    print(f"{cells} partition cells, {len(nets_out)} nets ({len(links)} across a partition's edge), "
          f"{len(added_vias)} vias added, {len(via_names)} renamed")
    print(f"top nets on {corridor_layer} over a corridor: {len(top_corridor)}; partition nets on "
          f"{args.under_layer} under a corridor: {len(part_corridor)}")
    if faults:
        print(f"FLAT DEF FAILED: {len(faults)} faults")
        sys.exit(1)
    print(f"flat DEF written: {args.out}")


if __name__ == "__main__":
    main()
