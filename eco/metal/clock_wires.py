#!/usr/bin/env python3
# usage: clock_wires.py BASE_DEF CHANGED_DEF OUT_FILE
import fnmatch
import os
import re
import sys
from collections import Counter

CLOCK_PORTS = ("clk_core", "clk_fabric")
THROUGH = (("sg13g2_buf_*", "A", "X"), ("sg13g2_inv_*", "A", "Y"), ("sg13g2_slgcp_*", "CLK", "GCLK"),
           ("sg13g2_lgcp_*", "CLK", "GCLK"), ("sg13g2_dlygate*", "A", "X"))
UNEXPECTED = ("sg13g2_dlygate*",)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTING_START = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD|RECT|POLYGON|VIA)\s")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
SHOWN = 6


class Unparsed(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = set()
        self.use = None
        self.rule = None
        self.routing = []
        self.sections = []


def fail(message):
    print("FAIL  clock wires: %s" % message)
    sys.exit(1)


def section(text, name):
    start = re.search(r"^%s\s[^;]*;" % name, text, re.M)
    if not start:
        return None
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        fail("no END %s" % name)
    return text[start.end():end]


def statements(body):
    for statement in re.split(r";[ \t]*\r?\n", body or ""):
        statement = statement.strip().rstrip(";").rstrip()
        if statement.startswith("-"):
            yield statement


def read_tech(path):
    widths, via_layers, routing_layers = {}, {}, set()
    if not os.path.isfile(path):
        return widths, via_layers
    block = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(fields) >= 2:
                    block = (keyword, fields[1])
                    if keyword == "VIA":
                        via_layers[fields[1]] = []
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = (keyword, keyword)
                continue
            kind, name = block
            if keyword == "END" and fields[1:2] == [name]:
                block = None
            elif kind == "LAYER" and keyword == "TYPE" and fields[1:2] == ["ROUTING"]:
                routing_layers.add(name)
            elif kind == "LAYER" and keyword == "WIDTH" and name not in widths:
                widths[name] = fields[1]
            elif kind == "VIA" and keyword == "LAYER":
                via_layers[name].append(fields[1].rstrip(";"))
    via_layers = {name: [layer for layer in layers if layer in routing_layers] for name, layers in via_layers.items()}
    widths = {layer: width for layer, width in widths.items() if layer in routing_layers}
    return widths, via_layers


def read_def(path, tech_widths, tech_vias):
    if not os.path.isfile(path):
        fail("no DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    scale = int(units.group(1)) if units else 1000
    design = {"units": scale, "nets": {}, "components": {}, "vias": {}, "rules": {}, "widths": {}}
    for layer, width in tech_widths.items():
        design["widths"][layer] = str(round(float(width) * scale))
    design["vias"].update(tech_vias)

    for statement in statements(section(text, "VIAS")):
        tokens = statement.split()
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            design["vias"][tokens[1]] = [tokens[at + 1], tokens[at + 3]]
        else:
            layers = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement)
            design["vias"][tokens[1]] = [layer for layer in dict.fromkeys(layers) if layer in design["widths"]]
    for statement in statements(section(text, "NONDEFAULTRULES")):
        tokens = statement.split()
        design["rules"][tokens[1]] = dict(re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement))

    components = section(text, "COMPONENTS")
    if components is None:
        fail("no COMPONENTS in %s" % path)
    design["components"] = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))

    found = False
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name)
        if body is None:
            continue
        found = True
        for statement in statements(body):
            start = ROUTING_START.search(statement)
            header = statement[:start.start()] if start else statement
            net_name = header.split()[1]
            net = design["nets"].setdefault(net_name, Net(net_name))
            net.sections.append(name)
            net.connections.update(CONNECTION.findall(header))
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
            net.use = use.group(1) if use else net.use
            net.rule = rule.group(1) if rule else net.rule
            if start:
                net.routing.append((name == "SPECIALNETS", statement[start.start():]))
    if not found:
        fail("no NETS in %s" % path)
    return design


def point(tokens, at, previous):
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    if len(values) not in (2, 3):
        raise Unparsed(" ".join(tokens[at:end + 1]))
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def elements(design, net):
    try:
        return read_routing(design, net)
    except (ValueError, IndexError) as error:
        raise Unparsed("%s in %s" % (error, net.name))


def read_routing(design, net):
    found = Counter()
    for special, routing in net.routing:
        tokens = routing.split()
        count = len(tokens)
        i = 0
        while i < count:
            token = tokens[i]
            if token == "+" and i + 1 < count and tokens[i + 1] in PATH_STARTS:
                i = path(design, net, special, tokens, i + 2, found)
            elif token == "+" and i + 1 < count and tokens[i + 1] == "SHIELD":
                i = path(design, net, special, tokens, i + 3, found)
            elif token == "NEW":
                i = path(design, net, special, tokens, i + 1, found)
            elif token == "+" and i + 1 < count and tokens[i + 1] in ("RECT", "POLYGON"):
                end = i + 3
                while end < count and tokens[end] not in ("+", "NEW"):
                    end += 1
                found[(tokens[i + 1].lower(), tokens[i + 2], " ".join(tokens[i + 3:end]))] += 1
                i = end
            elif token == "+" and i + 1 < count and tokens[i + 1] == "VIA":
                end = i + 3
                while end < count and tokens[end] not in ("+", "NEW"):
                    end += 1
                found[("via", tokens[i + 2], " ".join(tokens[i + 3:end]))] += 1
                i = end
            elif token == "+" and i + 1 < count and tokens[i + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                                                                       "PATTERN", "ESTCAP", "ORIGINAL", "FIXEDBUMP",
                                                                       "FREQUENCY", "VOLTAGE"):
                i += 3
            else:
                raise Unparsed(" ".join(tokens[i:i + 8]))
    return found


def path(design, net, special, tokens, i, found):
    count = len(tokens)
    layer = tokens[i]
    i += 1
    width = None
    taper = False
    if special and i < count and tokens[i].isdigit():
        width = tokens[i]
        i += 1
    while i < count:
        if tokens[i] == "TAPER":
            taper = True
            i += 1
        elif tokens[i] == "TAPERRULE":
            width = design["rules"].get(tokens[i + 1], {}).get(layer, "rule " + tokens[i + 1])
            i += 2
        elif tokens[i] == "STYLE":
            i += 2
        elif tokens[i] == "+" and i + 1 < count and tokens[i + 1] in ("SHAPE", "STYLE"):
            i += 3
        else:
            break

    def resolved(current):
        if width is not None and current == layer:
            return width
        rule = design["rules"].get(net.rule) if net.rule and not taper else None
        if rule and current in rule:
            return rule[current]
        return design["widths"].get(current, "default")

    previous = None
    mask = None
    while i < count:
        token = tokens[i]
        if token == "(":
            here, i = point(tokens, i, previous or (0, 0))
            if previous is not None:
                ends = sorted([previous, here], key=lambda end: (end[0], end[1]))
                found[("wire", layer, resolved(layer), ends[0], ends[1], mask)] += 1
            elif i >= count or tokens[i] in ("NEW", "+", ";"):
                found[("point", layer, here)] += 1
            previous = here
            mask = None
        elif token == "MASK":
            mask = tokens[i + 1]
            i += 2
        elif token == "RECT":
            if previous is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise Unparsed(" ".join(tokens[i:i + 7]))
            found[("rect", layer, previous[:2], " ".join(tokens[i + 2:i + 6]), mask)] += 1
            i += 7
            mask = None
        elif token == "VIRTUAL":
            here, i = point(tokens, i + 1, previous or (0, 0))
            found[("virtual", layer, here)] += 1
            previous = here
        elif token in ("NEW", "+"):
            break
        else:
            if previous is None:
                raise Unparsed(" ".join(tokens[i - 2:i + 4]))
            via = token
            i += 1
            orient = "N"
            if i < count and tokens[i] in ORIENTS:
                orient = tokens[i]
                i += 1
            array = ""
            if i < count and tokens[i] == "DO":
                array = " ".join(tokens[i:i + 7])
                i += 7
            found[("via", via, previous[:2], orient, array, mask)] += 1
            mask = None
            layers = design["vias"].get(via)
            if layers and len(layers) == 2:
                layer = layers[1] if layer == layers[0] else layers[0]
            else:
                layer = "%s after %s" % (layer, via)
    return i


def trace(design):
    pin_net = {}
    for net in design["nets"].values():
        for connection in net.connections:
            pin_net[connection] = net.name
    roots = [pin_net.get(("PIN", port)) for port in CLOCK_PORTS]
    missing = [port for port, root in zip(CLOCK_PORTS, roots) if root is None]
    reached = {}
    unexpected = Counter()
    passed = Counter()
    loads = Counter()
    queue = [root for root in roots if root]
    for root in queue:
        reached[root] = True
    while queue:
        net = design["nets"][queue.pop()]
        for component, pin in net.connections:
            master = design["components"].get(component)
            if master is None:
                continue
            arc = [output for pattern, source, output in THROUGH
                   if fnmatch.fnmatchcase(master, pattern) and pin == source]
            if not arc:
                if not any(fnmatch.fnmatchcase(master, pattern) and pin == output
                           for pattern, _, output in THROUGH):
                    loads[(re.sub(r"_\d+$", "", master), pin)] += 1
                continue
            passed[master] += 1
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in UNEXPECTED):
                unexpected[master] += 1
            following = pin_net.get((component, arc[0]))
            if following and following not in reached:
                reached[following] = True
                queue.append(following)
    return list(reached), missing, passed, unexpected, loads


def describe(element):
    words = []
    for part in element:
        if isinstance(part, tuple):
            words.append("( %s )" % " ".join(str(value) for value in part if value is not None))
        elif part not in (None, ""):
            words.append(str(part))
    return " ".join(words)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clock_wires.py BASE_DEF CHANGED_DEF OUT_FILE")
    base_path, changed_path, out_path = sys.argv[1:4]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    tech_widths, tech_vias = read_tech(os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    base = read_def(base_path, tech_widths, tech_vias)
    changed = read_def(changed_path, tech_widths, tech_vias)

    # clock nets
    clock_nets, missing_ports, passed, unexpected, loads = trace(base)
    if missing_ports:
        fail("no net on port %s in %s" % (" ".join(missing_ports), base_path))
    if not clock_nets:
        fail("no clock net traced from %s" % " ".join(CLOCK_PORTS))
    marked = {name for name, net in base["nets"].items() if net.use == "CLOCK"}
    traced = set(clock_nets)

    # compare
    differing = []
    moved = []
    for name in sorted(traced):
        old = base["nets"][name]
        new = changed["nets"].get(name)
        problems = []
        removed = added = Counter()
        if not old.routing:
            problems.append("no routing in the base")
        if new is None:
            problems.append("missing from the changed DEF")
        try:
            old_elements = elements(base, old)
        except Unparsed as error:
            problems.append("routing not parsed in the base: %s" % error)
            old_elements = Counter()
        if new is not None:
            try:
                new_elements = elements(changed, new)
            except Unparsed as error:
                problems.append("routing not parsed in the changed DEF: %s" % error)
                new_elements = Counter()
            removed = old_elements - new_elements
            added = new_elements - old_elements
            if new.sections != old.sections:
                moved.append(name)
            lost = sorted(old.connections - new.connections)
            gained = sorted(new.connections - old.connections)
            if lost or gained:
                problems.append("connections lost %s, gained %s" % (
                    " ".join("%s/%s" % pin for pin in lost) or "none",
                    " ".join("%s/%s" % pin for pin in gained) or "none"))
        if removed or added:
            problems.append("%d wire elements removed, %d added (of %d)" % (
                sum(removed.values()), sum(added.values()), sum(old_elements.values())))
        if problems:
            differing.append((name, problems, sorted(removed, key=str), sorted(added, key=str)))

    with open(out_path, "w") as report:
        for name, problems, removed, added in differing:
            report.write("%s\n" % name)
            for problem in problems:
                report.write("  %s\n" % problem)
            for element in removed[:SHOWN]:
                report.write("  - %s\n" % describe(element))
            for element in added[:SHOWN]:
                report.write("  + %s\n" % describe(element))
        if differing:
            report.write("\n")
        report.write("base %s\nchanged %s\n" % (base_path, changed_path))
        report.write("clock nets traced from %s: %d\n" % (" ".join(CLOCK_PORTS), len(traced)))
        report.write("nets marked USE CLOCK: %d\n" % len(marked))
        for label, names in (("traced, not marked", traced - marked), ("marked, not traced", marked - traced)):
            report.write("%s: %d %s\n" % (label, len(names), " ".join(sorted(names)[:SHOWN])))
        report.write("cells passed through: %s\n" % " ".join("%s %d" % item for item in sorted(passed.items())))
        report.write("unexpected cells on a clock: %s\n" % (
            " ".join("%s %d" % item for item in sorted(unexpected.items())) or "none"))
        report.write("clock loads by cell and pin: %s\n" % " ".join(
            "%s/%s %d" % (cell, pin, number) for (cell, pin), number in sorted(loads.items())))
        report.write("clock nets written in another section: %d %s\n" % (len(moved), " ".join(moved[:SHOWN])))
        report.write("clock nets differing: %d\n" % len(differing))

    if differing:
        print("FAIL  clock wires: %d of %d clock nets differ (first: %s)" % (len(differing), len(traced), differing[0][0]))
        sys.exit(1)
    print("PASS  clock wires: %d clock nets, every wire as in the base" % len(traced))


main()
