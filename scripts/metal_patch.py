#!/usr/bin/env python3
"""Metal-only patch of a routed DEF.

scratch: applies the pin moves of an edit list and writes a DEF in which every net that the
patch does not touch is special, with its wires as special wires of exact shape, so that the
router sees them as fixed. Touched nets keep only the pins that they must connect.

splice: takes the touched nets' new wiring from the routed scratch DEF and writes the patched
DEF, in which every other net keeps its wiring as it stood.
"""
import argparse
import re
import sys

SEGMENT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def read_widths(lef_file):
    widths = {}
    layer = None
    for line in open(lef_file):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def read_edits(edit_file):
    new_nets = []
    moves = []
    for number, line in enumerate(open(edit_file), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            new_nets.append(words[1])
        elif words[0] == "connect" and len(words) == 4:
            moves.append((words[1], words[2], words[3]))
        elif words[0] == "branch" and len(words) == 2:
            pass
        else:
            sys.exit(f"{edit_file}:{number}: cannot read '{line.strip()}'")
    return new_nets, moves


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def split_def(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index(";", start) + 1:end]
    special_start = text.index("\nSPECIALNETS ")
    special_end = text.index("\nEND SPECIALNETS", special_start)
    return start, end, body, special_start, special_end


def parse_nets(body):
    nets = {}
    order = []
    for block in re.split(r"\n\s*- ", "\n" + body)[1:]:
        block = block.rstrip().rstrip(";").rstrip()
        name = block.split(None, 1)[0]
        head, _, routing = block.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])
        options = "+" + head.split("+", 1)[1] if "+" in head else ""
        nets[name] = {"pins": pins, "options": options.strip(), "routing": routing.strip(), "text": block}
        order.append(name)
    return nets, order


def routing_elements(routing):
    """Each element: (layer, points, via, rect, text) as regular wiring gives them."""
    elements = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        text = statement.strip()
        layer = words[0]
        index = 1
        if index < len(words) and words[index] in ("TAPER",):
            index += 1
        if index < len(words) and words[index] == "TAPERRULE":
            index += 2
        points = []
        via = None
        rect = None
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if rect is None and previous == "RECT":
                    rect = tuple(int(value) for value in values)
                else:
                    if len(values) != 2:
                        raise ValueError(f"point with extension: {statement}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
                previous = None
            elif word == "RECT":
                previous = "RECT"
                index += 1
            else:
                if via is not None:
                    raise ValueError(f"two vias in one statement: {statement}")
                via = word
                index += 1
        elements.append((layer, points, via, rect, text))
    return elements


def rectangle_paths(layer, point, rect):
    """A patch as special paths; an odd size takes two paths one unit apart."""
    x, y = point
    x1, y1, x2, y2 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
    paths = []
    if x2 - x1 >= y2 - y1:
        size = y2 - y1
        centres = [(y1 + y2) // 2] if size % 2 == 0 else [y1 + size // 2, y1 + size // 2 + 1]
        width = size if size % 2 == 0 else size - 1
        for centre in centres:
            paths.append(f"{layer} {width} ( {x1} {centre} ) ( {x2} {centre} )")
    else:
        size = x2 - x1
        centres = [(x1 + x2) // 2] if size % 2 == 0 else [x1 + size // 2, x1 + size // 2 + 1]
        width = size if size % 2 == 0 else size - 1
        for centre in centres:
            paths.append(f"{layer} {width} ( {centre} {y1} ) ( {centre} {y2} )")
    return paths


def special_routing(elements, widths):
    """Regular wiring as special wiring of the same shapes: ends extended by half a width."""
    statements = []
    for layer, points, via, rect, _ in elements:
        width = widths[layer]
        if rect is not None:
            statements.extend(rectangle_paths(layer, points[0], rect))
        for first, second in zip(points, points[1:]):
            (x1, y1), (x2, y2) = first, second
            half = width // 2
            if y1 == y2:
                low, high = min(x1, x2) - half, max(x1, x2) + half
                statements.append(f"{layer} {width} ( {low} {y1} ) ( {high} {y2} )")
            elif x1 == x2:
                low, high = min(y1, y2) - half, max(y1, y2) + half
                statements.append(f"{layer} {width} ( {x1} {low} ) ( {x2} {high} )")
            else:
                raise ValueError("diagonal segment")
        if via is not None:
            x, y = points[-1]
            statements.append(f"{layer} 0 ( {x} {y} ) {via}")
    return statements


def apply_moves(nets, order, new_nets, moves):
    owner = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            owner[pin] = name
    touched = {}
    for name in new_nets:
        if def_name(name) in nets:
            sys.exit(f"new net {name} exists already")
        nets[def_name(name)] = {"pins": [], "options": "+ USE SIGNAL", "routing": "", "text": ""}
        order.append(def_name(name))
        touched[def_name(name)] = {"new": True, "lost": [], "gained": []}
    for inst, pin, net in moves:
        key = (def_name(inst), pin)
        target = def_name(net)
        if target not in nets:
            sys.exit(f"no net {net} for {inst}/{pin}")
        old = owner.get(key)
        if old is not None:
            nets[old]["pins"].remove(key)
            touched.setdefault(old, {"new": False, "lost": [], "gained": []})["lost"].append(key)
        nets[target]["pins"].append(key)
        owner[key] = target
        touched.setdefault(target, {"new": False, "lost": [], "gained": []})["gained"].append(key)
    return touched


def read_lef_shapes(lef_files):
    """Metal1 pin rectangles and sizes of the cells, and the layers of each via, in DEF units."""
    cells = {}
    vias = {}
    for lef_file in lef_files:
        macro = pin = via = layer = None
        for line in open(lef_file):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                macro = words[1]
                cells[macro] = {"size": (0, 0), "pins": {}}
            elif keyword == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = {}
            elif keyword == "SIZE" and macro:
                cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword == "PIN" and macro:
                pin = words[1]
                cells[macro]["pins"][pin] = []
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                if via is not None:
                    vias[via].setdefault(layer, []).append(box)
                elif macro and pin and layer == "Metal1":
                    cells[macro]["pins"][pin].append(box)
            elif keyword == "POLYGON" and macro and pin and layer == "Metal1":
                values = [round(float(value) * 1000) for value in words[1:]]
                xs, ys = values[0::2], values[1::2]
                cells[macro]["pins"][pin].append([min(xs), min(ys), max(xs), max(ys)])
            elif keyword == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None
    return cells, vias


def read_components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, text[start:end]):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return places


def pin_boxes(places, cells, inst, pin):
    master, x, y, orient = places[inst]
    width, height = cells[master]["size"]
    boxes = []
    for x1, y1, x2, y2 in cells[master]["pins"][pin]:
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            sys.exit(f"orientation {orient} of {inst}")
        boxes.append(box)
    return boxes


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def element_boxes(element, widths, vias, layers):
    """The element's shapes on the given layers, as (layer, box)."""
    layer, points, via, rect, _ = element
    boxes = []
    if layer in layers:
        half = widths[layer] // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        if rect is not None:
            x, y = points[0]
            boxes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    if via is not None:
        x, y = points[-1]
        for via_layer, rects in vias.get(via, {}).items():
            if via_layer in layers:
                boxes.extend((via_layer, (x + x1, y + y1, x + x2, y + y2)) for x1, y1, x2, y2 in rects)
    return boxes


def reach(shapes, start, skip=()):
    found = set()
    frontier = list(start)
    while frontier:
        layer, box = frontier.pop()
        for index, boxes in enumerate(shapes):
            if index in found or index in skip:
                continue
            if any(other_layer == layer and touching(box, other) for other_layer, other in boxes):
                found.add(index)
                frontier.extend(boxes)
    return found


def trim(elements, lost_boxes, kept_boxes, widths, vias):
    """Drops the wiring below Metal3 that joins a pin which left the net, up to the first via
    onto Metal3, and leaves what lies above as a stub of the net. Where that wiring also reaches
    a pin that stays, only the Metal1 shapes and first vias at the lost pin go."""
    lower = ("Metal1", "Via1", "Metal2")
    shapes = [element_boxes(element, widths, vias, lower) for element in elements]
    start = [("Metal1", box) for box in lost_boxes]
    dropped = reach(shapes, start)
    remaining = [("Metal1", box) for box in kept_boxes]
    if any(any(layer == "Metal1" and touching(box, other) for layer, other in shapes[index] for _, box in remaining)
           for index in dropped):
        shapes = [element_boxes(element, widths, vias, ("Metal1",)) for element in elements]
        dropped = reach(shapes, start)
    return [element for index, element in enumerate(elements) if index not in dropped], len(dropped)


def nearest_point(elements, points, layers):
    """The point of the net's wiring on the given layers nearest to the new pins."""
    centre = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    best = None
    for layer, path, _, _, _ in elements:
        if layer not in layers:
            continue
        for (x1, y1), (x2, y2) in zip(path, path[1:]):
            x = min(max(centre[0], min(x1, x2)), max(x1, x2))
            y = min(max(centre[1], min(y1, y2)), max(y1, y2))
            distance = abs(x - centre[0]) + abs(y - centre[1])
            if best is None or distance < best[0]:
                best = (distance, layer, x, y)
    return None if best is None else best[1:]


def plan_nets(arguments):
    widths = read_widths(arguments.tech_lef)
    cells, vias = read_lef_shapes([arguments.tech_lef, arguments.cell_lef])
    text = open(arguments.base).read()
    places = read_components(text)
    start, end, body, special_start, special_end = split_def(text)
    nets, order = parse_nets(body)
    new_nets, moves = read_edits(arguments.edits)
    touched = apply_moves(nets, order, new_nets, moves)
    for name, change in touched.items():
        net = nets[name]
        elements = routing_elements(net["routing"]) if net["routing"] else []
        lost_boxes = [box for inst, pin in change["lost"] for box in pin_boxes(places, cells, inst, pin)]
        kept_boxes = [box for inst, pin in net["pins"] if (inst, pin) not in change["gained"]
                      for box in pin_boxes(places, cells, inst, pin)]
        kept, dropped = trim(elements, lost_boxes, kept_boxes, widths, vias)
        change["kept"] = kept
        change["dropped"] = dropped
        change["branch_pins"] = []
        change["tap"] = None
        upper = any(layer not in ("Metal1", "Metal2", "Metal3") or (via or "").lower().startswith(("via3", "via4", "topvia"))
                    for layer, _, via, _, _ in elements)
        change["mode"] = "new" if change["new"] else "keep" if upper else "whole"
        if change["mode"] == "whole":
            change["kept"] = []
        if change["gained"] and change["mode"] == "keep":
            change["branch_pins"] = list(change["gained"])
            change["tap"] = nearest_point(kept, [places[inst][1:3] for inst, _ in change["gained"]],
                                          arguments.tap_layers.split(","))
            if change["tap"] is None:
                sys.exit(f"net {name} has no wire on {arguments.tap_layers} to join")
    return text, widths, nets, order, touched, (start, end, special_start, special_end)


def branch_name(name):
    return name + "__branch"


def scratch(arguments):
    text, widths, nets, order, touched, (start, end, special_start, special_end) = plan_nets(arguments)
    special = []
    regular = []
    branches = []
    for name in order:
        net = nets[name]
        change = touched.get(name)
        if change is not None and change["mode"] in ("new", "whole"):
            if len(net["pins"]) >= 2:
                pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
                regular.append(f"    - {name} {pins} {net['options']} ;")
            continue
        elements = change["kept"] if change is not None else (
            routing_elements(net["routing"]) if net["routing"] else [])
        statements = special_routing(elements, widths)
        use = re.search(r"\+ USE (\w+)", net["options"])
        old_pins = [pin for pin in net["pins"] if change is None or pin not in change["branch_pins"]]
        if change is not None and change["branch_pins"]:
            # a net routed above Metal3 keeps its wiring, and a branch joins its new pins to it
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in change["branch_pins"])
            regular.append(f"    - {branch_name(name)} {pins} {net['options']} ;")
            branches.append(name)
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in old_pins)
        line = f"    - {name} {pins}"
        if statements:
            line += "\n      + ROUTED " + "\n      NEW ".join(statements)
        line += f"\n      + USE {use.group(1) if use else 'SIGNAL'} ;"
        special.append(line)

    # each branch ends on a block pin laid over the old wiring, which the router can reach
    taps = []
    for name in branches:
        layer, x, y = touched[name]["tap"]
        half = widths[layer] // 2
        taps.append(f"    - metal_patch_tap_{len(taps)} + NET {branch_name(name)} + DIRECTION INPUT + USE SIGNAL\n"
                    f"      + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N ;")
    pins_start = text.index("\nPINS ")
    pins_end = text.index("\nEND PINS", pins_start)
    pins_count = int(re.match(r"\nPINS (\d+) ;", text[pins_start:]).group(1))
    pins_body = text[text.index(";", pins_start) + 1:pins_end]
    text = (text[:pins_start] + f"\nPINS {pins_count + len(taps)} ;" + pins_body + "\n" + "\n".join(taps)
            + text[pins_end:])
    start, end, _, special_start, special_end = split_def(text)

    special_head = text[special_start:special_end]
    count = int(re.match(r"\nSPECIALNETS (\d+) ;", special_head).group(1))
    special_body = special_head[special_head.index(";") + 1:]
    output = (text[:special_start]
              + f"\nSPECIALNETS {count + len(special)} ;" + special_body + "\n" + "\n".join(special)
              + text[special_end:start]
              + f"\nNETS {len(regular)} ;\n" + "\n".join(regular)
              + text[end:])
    open(arguments.out, "w").write(output)
    with open(arguments.branches, "w") as handle:
        for name in branches:
            layer, x, y = touched[name]["tap"]
            handle.write(f"{name} {layer} {x} {y}\n")
    with open(arguments.touched, "w") as handle:
        for name in order:
            if name in touched:
                change = touched[name]
                kind = change["mode"] + (" branch" if change["branch_pins"] else "")
                handle.write(f"{name} {kind} pins {len(nets[name]['pins'])} lost {len(change['lost'])} "
                             f"gained {len(change['gained'])} statements dropped {change['dropped']}\n")
    print(f"metal patch: {len(touched)} nets touched, {len(branches)} joined by branches, "
          f"{len(regular)} to route, {len(special)} held")


def splice(arguments):
    text, widths, nets, order, touched, (start, end, _, _) = plan_nets(arguments)
    routed_text = open(arguments.routed).read()
    _, _, routed_body, _, _ = split_def(routed_text)
    routed, _ = parse_nets(routed_body)

    blocks = []
    for name in order:
        net = nets[name]
        change = touched.get(name)
        if change is None:
            blocks.append(f"    - {net['text']} ;")
            continue
        if change["new"] and len(net["pins"]) < 2:
            continue
        statements = [element[4] for element in change["kept"]]
        source = branch_name(name) if change["branch_pins"] else name
        if change["branch_pins"] or (change["mode"] in ("new", "whole") and len(net["pins"]) >= 2):
            if source not in routed or not routed[source]["routing"]:
                sys.exit(f"touched net {source} has no wiring in {arguments.routed}")
            statements += [statement.strip() for statement in re.split(r"\bNEW\b", routed[source]["routing"])]
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
        line = f"    - {name} {pins} {net['options']}".rstrip()
        if statements:
            line += "\n      + ROUTED " + "\n      NEW ".join(statements)
        blocks.append(line + " ;")
    output = text[:start] + f"\nNETS {len(blocks)} ;\n" + "\n".join(blocks) + text[end:]

    # the DEF lists supply pins first, but release 1.1's database holds them after the signal
    # pins; listed in that order, they keep the pin order of the abstract
    pins_start = output.index("\nPINS ")
    pins_body_start = output.index(";", pins_start) + 1
    pins_end = output.index("\nEND PINS", pins_start)
    entries = re.split(r"\n(?=    - )", output[pins_body_start:pins_end])
    supply = [entry for entry in entries if "+ SPECIAL" in entry.split("\n", 1)[0]]
    signal = [entry for entry in entries if entry not in supply]
    output = output[:pins_body_start] + "\n".join(signal + supply) + output[pins_end:]
    open(arguments.out, "w").write(output)
    print(f"metal patch: {len(touched)} nets rewired, {len(blocks)} nets written")


def check_route(arguments):
    """The router's markers may only be where a branch meets its own net's old wiring, on the
    pin laid there."""
    taps = {}
    for line in open(arguments.branches):
        name, layer, x, y = line.split()
        taps[name] = (layer, int(x) / 1000, int(y) / 1000)
    expected = 0
    unexpected = []
    pattern = r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)"
    for kind, source, x1, y1, x2, y2, layer in re.findall(pattern, open(arguments.report).read()):
        nets = sorted(word[4:] for word in source.split() if word.startswith("net:"))
        tap = taps.get(nets[0]) if nets else None
        at_tap = (tap is not None and tap[0] == layer and float(x1) - 0.2 <= tap[1] <= float(x2) + 0.2
                  and float(y1) - 0.2 <= tap[2] <= float(y2) + 0.2)
        if kind.strip() == "Short" and len(nets) == 2 and nets[1] == branch_name(nets[0]) \
                and len(source.split()) == 2 and at_tap:
            expected += 1
        else:
            unexpected.append(f"{kind.strip()}: {source.strip()} at ({x1}, {y1}) - ({x2}, {y2}) on {layer}")
    for line in unexpected:
        print(f"metal patch: router marker {line}")
    print(f"metal patch: {expected} markers where a branch joins its own net, {len(unexpected)} others")
    if unexpected:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("--base", required=True)
    first.add_argument("--edits", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--cell-lef", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--touched", required=True)
    first.add_argument("--branches", required=True)
    first.add_argument("--tap-layers", default="Metal2,Metal3")
    second = commands.add_parser("splice")
    second.add_argument("--base", required=True)
    second.add_argument("--edits", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--tech-lef", required=True)
    second.add_argument("--cell-lef", required=True)
    second.add_argument("--tap-layers", default="Metal2,Metal3")
    second.add_argument("--out", required=True)
    third = commands.add_parser("check-route")
    third.add_argument("report")
    third.add_argument("--branches", required=True)
    arguments = parser.parse_args()
    {"scratch": scratch, "splice": splice, "check-route": check_route}[arguments.command](arguments)


if __name__ == "__main__":
    main()
