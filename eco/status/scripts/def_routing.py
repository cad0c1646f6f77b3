# ----------------------------------------------------------------------------
# def_routing.py: DEF net wiring as segments, vias and patches
# ----------------------------------------------------------------------------

import re
from collections import Counter
from pathlib import Path

from layout_db import ParseError, plain_name

WIRING_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTS      = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SPECIAL_KEYS = ("SHAPE", "MASK", "STYLE")


# ---------------------------------------------------------------- technology
def read_tech(path):
    """Routing and cut layers in order with their type, and each LEF via's layers."""
    layers, vias = {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None and words[1] in ("ROUTING", "CUT"):
            layers[layer] = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
            via = layer = None
    if not layers or not vias:
        raise ParseError(f"{path}: no routing layers or vias")
    return layers, vias


def def_vias(text):
    """Layers of each via of a DEF's VIAS section, and its statement."""
    vias, statements = {}, {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return vias, statements
    for statement in re.split(r";\s*\n", match.group(1)):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-":
            raise ParseError(f"unreadable via '{statement[:60]}'")
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            vias[words[1]] = list(layers.groups())
        else:
            vias[words[1]] = sorted(set(re.findall(r"\+\s*RECT\s+(\S+)", statement)))
        statements[words[1]] = statement + " ;"
    return vias, statements


# ---------------------------------------------------------------- sections
def section_span(text, section):
    """Character span of a section's body, from after its count to its END."""
    match = re.search(rf"^{section}\s+(\d+)\s*;[^\n]*\n(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"DEF has no {section} section")
    return match.start(2), match.end(2), int(match.group(1))


def tokens(body):
    words = []
    for word in body.split():
        if word != ";" and word.endswith(";"):
            words += [word[:-1], ";"]
        else:
            words.append(word)
    return words


def statements(body):
    """Token lists of the section's statements, each from '-' to ';'."""
    result, current = [], None
    for word in tokens(body):
        if current is None:
            if word != "-":
                raise ParseError(f"statement starts with '{word}'")
            current = []
        elif word == ";":
            result.append(current)
            current = None
        else:
            current.append(word)
    if current is not None:
        raise ParseError("section ends inside a statement")
    return result


# ---------------------------------------------------------------- nets
class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.rule = None
        self.use = None
        self.wiring = []              # (type, tokens) of each wiring block


def parse_net(words, special):
    net = Net(words[0])
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise ParseError(f"net {net.name}: unexpected '{words[index]}'")
        close = words.index(")", index)
        net.connections.append(tuple(words[index + 1:close]))
        index = close + 1
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"net {net.name}: unexpected '{words[index]}'")
        key = words[index + 1]
        end = index + 2
        while end < len(words) and not (words[end] == "+" and
                                        not (special and key in WIRING_TYPES and words[end + 1] in SPECIAL_KEYS)):
            end += 1
        value = words[index + 2:end]
        if key in WIRING_TYPES:
            net.wiring.append((key, value))
        elif key == "NONDEFAULTRULE":
            net.rule = value[0]
        elif key == "USE":
            net.use = value[0]
        elif key in ("RECT", "POLYGON", "VIA") and special:
            net.wiring.append((key, value))
        index = end
    return net


def read_nets(text, section="NETS"):
    start, end, count = section_span(text, section)
    nets = {}
    for words in statements(text[start:end]):
        net = parse_net(words, section == "SPECIALNETS")
        nets[plain_name(net.name)] = net
    if len(nets) != count:
        raise ParseError(f"{section} holds {len(nets)} nets, its count says {count}")
    return nets


# ---------------------------------------------------------------- elements
def _point(words, index, last):
    close = words.index(")", index)
    values = words[index + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y), extension, close + 1


def _other_layer(via_layers, via, layer, layers):
    routing = [name for name in via_layers.get(via, []) if layers.get(name) == "ROUTING"]
    if layer in routing:
        routing.remove(layer)
    return routing[0] if routing else layer


def _path_elements(words, layers, via_layers, special):
    """Elements of one path: the words after ROUTED or NEW."""
    elements = []
    layer = words[0]
    index = 1
    width = None
    if special:
        width = int(words[1])
        index = 2
    attributes = []
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "+"):
        if words[index] == "+":
            attributes.append((words[index + 1], words[index + 2]))
            index += 3
        elif words[index] == "TAPER":
            attributes.append(("TAPER",))
            index += 1
        else:
            attributes.append((words[index], words[index + 1]))
            index += 2
    attributes = tuple(attributes)
    last = extension_last = None
    virtual = True
    mask = None
    drawn = False
    while index < len(words):
        word = words[index]
        if word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "VIRTUAL":
            last, extension_last, index = _point(words, index + 1, last)
            virtual = True
        elif word == "(":
            point, extension, index = _point(words, index, last or (0, 0))
            if last is not None and not virtual:
                ends = sorted([(last, extension_last), (point, extension)])
                elements.append(("wire", layer, width, attributes, mask, ends[0], ends[1]))
                drawn = True
            last, extension_last, virtual, mask = point, extension, False, None
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = map(int, words[index + 2:close])
            elements.append(("rect", layer, mask, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            drawn, mask = True, None
            index = close + 1
        else:
            via, index = word, index + 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTS:
                orient, index = words[index], index + 1
            array = None
            if index < len(words) and words[index] == "DO":
                array = tuple(words[index + 1:index + 8:2])
                index += 8
            elements.append(("via", via, orient, mask, last, array))
            drawn, mask = True, None
            layer = _other_layer(via_layers, via, layer, layers)
    if not drawn and last is not None:
        elements.append(("wire", layer, width, attributes, mask, (last, extension_last), (last, extension_last)))
    return elements


def net_elements(net, layers, via_layers):
    """Counter of a net's wiring elements, independent of how it was written."""
    elements = []
    for kind, words in net.wiring:
        if kind in ("RECT", "POLYGON", "VIA"):
            elements.append(("special_" + kind.lower(), tuple(words)))
            continue
        if kind == "SHIELD":
            words = words[1:]
        if not words:
            continue
        if words[0] == "+":
            raise ParseError(f"net {net.name}: wiring starts with '+'")
        special = len(words) > 1 and re.fullmatch(r"-?\d+", words[1]) is not None
        start = 0
        for index in range(len(words) + 1):
            if index == len(words) or words[index] == "NEW":
                path = words[start:index]
                if path:
                    elements += _path_elements(path, layers, via_layers, special)
                start = index + 1
    return Counter(elements)


def element_layers(element, via_layers):
    if element[0] in ("wire", "rect"):
        return {element[1]}
    if element[0] == "via":
        return set(via_layers.get(element[1], ["?" + element[1]]))
    return {element[1][0]} if element[1] else {"?"}


def wire_length(counter, dbu):
    """Wire length in um by layer of a net's segments."""
    lengths = Counter()
    for element, count in counter.items():
        if element[0] == "wire":
            (x1, y1), (x2, y2) = element[5][0], element[6][0]
            lengths[element[1]] += count * (abs(x2 - x1) + abs(y2 - y1)) / dbu
    return lengths


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise ParseError("DEF has no UNITS")
    return int(match.group(1))


# ---------------------------------------------------------------- shapes
def read_geometry(path, dbu):
    """Default width of each routing layer and the metal rectangles of each LEF via."""
    widths, via_rects = {}, {}
    layer = via = None
    routing = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer is not None and via is None:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and routing and layer not in widths and len(words) == 2:
            widths[layer] = round(float(words[1]) * dbu)
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            via_rects[via] = []
        elif words[0] == "LAYER" and via is not None:
            layer = words[1]
        elif words[0] == "RECT" and via is not None:
            via_rects[via].append((layer, *(round(float(value) * dbu) for value in words[1:5])))
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = layer = None
    return widths, via_rects


def def_via_rects(text):
    """Rectangles of the DEF's own vias that are given shape by shape."""
    rects = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in re.split(r";\s*\n", match.group(1) if match else ""):
        words = statement.split()
        if words and "RECT" in words:
            rects[words[1]] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                               re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                          statement)]
    return rects


def element_shapes(element, widths, via_rects, rule_widths):
    """Metal rectangles of one wiring element. A wire has its rule's width
    unless tapered, and extends half its width past both ends."""
    if element[0] == "rect":
        return [(element[1], *element[3])]
    if element[0] == "via":
        if element[1] not in via_rects:
            raise ParseError(f"no geometry for via {element[1]}")
        x, y = element[4]
        return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in via_rects[element[1]]]
    if element[0] == "wire":
        layer = element[1]
        width = element[2] or (widths[layer] if ("TAPER",) in element[3] else rule_widths.get(layer, widths[layer]))
        (x1, y1), extension1 = element[5]
        (x2, y2), extension2 = element[6]
        half = width // 2
        low = half if extension1 is None else extension1
        high = half if extension2 is None else extension2
        if y1 == y2:
            return [(layer, min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)]
        return [(layer, x1 - half, min(y1, y2) - low, x2 + half, max(y1, y2) + high)]
    return []


def nondefault_rules(text):
    """Width and spacing by layer of each non-default rule."""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for statement in re.split(r";\s*\n", match.group(1) if match else ""):
        words = statement.split()
        if not words:
            continue
        rules[words[1]] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                           re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)\s+SPACING\s+(\d+)", statement)}
    return rules
