#!/usr/bin/env python3
# usage: spare_reach.py DEF OUT_DIR [--reach 150] [--lef FILE ...]
import argparse
import fnmatch
import math
import os
import re
import sys
from array import array
from collections import Counter, defaultdict

KINDS = ("inv_2", "nand2_1", "nor2_1", "nand2b_1", "nor2b_1", "a21oi_1", "o21ai_1", "mux2_1",
         "xor2_1", "buf_4", "dlygate4sd3_1", "sdfrbpq_1", "antennanp", "tielo")
GENERIC_SET = Counter({"inv_2": 2, "nand2_1": 2, "nor2_1": 2, "nand2b_1": 1, "nor2b_1": 1,
                       "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1, "xor2_1": 1, "buf_4": 1,
                       "dlygate4sd3_1": 1, "sdfrbpq_1": 1, "antennanp": 1})
FLOP_PATTERNS = ("sg13g2_dfrbp_*", "sg13g2_dfrbpq_*", "sg13g2_sdfrbp_*", "sg13g2_sdfrbpq_*",
                 "sg13g2_sdfbbp_*")
SPARE_NAME = re.compile(r"^spare_(.+)_(%s)_(\d+)$" % "|".join(KINDS))
GRID_UM = 2.0
HALO_UM = 4.0
SWAPPED = ("E", "W", "FE", "FW")


def fail(message):
    print("FAIL  spare reach: %s" % message)
    sys.exit(1)


def read_lef(path, sizes, blocks):
    macro = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                macro = fields[1]
            elif macro and fields[0] == "CLASS" and len(fields) > 1 and fields[1] == "BLOCK":
                blocks.add(macro)
            elif macro and fields[0] == "SIZE" and len(fields) >= 4:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "END" and fields[1:2] == [macro]:
                macro = None


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith("\\"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_def(path):
    units = None
    die = None
    components = []
    unparsed = []
    in_components = False
    found = False
    body = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if in_components:
                if fields[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                    continue
                body.append(line)
                continue
            if fields[0] == "UNITS" and len(fields) >= 4:
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif fields[0] == "COMPONENTS":
                in_components = True
                found = True
            elif fields[0] == "NETS":
                break

    for tokens in statements(body):
        if len(tokens) < 3 or tokens[0] != "-":
            unparsed.append(" ".join(tokens)[:120])
            continue
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                try:
                    if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                        raise ValueError
                    place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                except (IndexError, ValueError):
                    place = None
                break
        if place is None:
            unparsed.append(" ".join(tokens)[:120])
            continue
        components.append((tokens[1], tokens[2]) + place)
    return units, die, found, components, unparsed


def unit_of(name):
    return name.split(".", 1)[0].replace("\\", "") if "." in name else "top"


class Grid:
    def __init__(self, die, units, obstacles):
        self.x0, self.y0 = die[0], die[1]
        self.step = GRID_UM * units
        self.columns = int(math.ceil((die[2] - die[0]) / self.step))
        self.rows = int(math.ceil((die[3] - die[1]) / self.step))
        self.width = self.columns + 2
        size = self.width * (self.rows + 2)
        self.blocked = bytearray(size)
        for i in range(self.width):
            self.blocked[i] = 1
            self.blocked[size - 1 - i] = 1
        for j in range(self.rows + 2):
            self.blocked[j * self.width] = 1
            self.blocked[j * self.width + self.width - 1] = 1
        for left, bottom, right, top in obstacles:
            first_i = max(0, int(math.ceil((left - self.x0) / self.step - 0.5)))
            last_i = min(self.columns - 1, int(math.floor((right - self.x0) / self.step - 0.5)))
            first_j = max(0, int(math.ceil((bottom - self.y0) / self.step - 0.5)))
            last_j = min(self.rows - 1, int(math.floor((top - self.y0) / self.step - 0.5)))
            for j in range(first_j, last_j + 1):
                start = (j + 1) * self.width + first_i + 1
                self.blocked[start:start + last_i - first_i + 1] = b"\x01" * max(0, last_i - first_i + 1)

    def cell(self, x, y):
        i = min(self.columns - 1, max(0, int((x - self.x0) / self.step)))
        j = min(self.rows - 1, max(0, int((y - self.y0) / self.step)))
        return (j + 1) * self.width + i + 1

    def free_near(self, cell, radius=25):
        # a point inside a halo enters the grid at its nearest free cells
        if not self.blocked[cell]:
            return [(cell, 0)]
        row, column = divmod(cell, self.width)
        for ring in range(1, radius + 1):
            found = []
            for di in range(-ring, ring + 1):
                dj = ring - abs(di)
                for sign in ((1, -1) if dj else (1,)):
                    j, i = row + sign * dj, column + di
                    if 0 < j < self.rows + 1 and 0 < i < self.width - 1:
                        near = j * self.width + i
                        if not self.blocked[near]:
                            found.append((near, ring))
            if found:
                return found
        return []

    def spread(self, seeds, limit=None):
        distance = array("i", [-1]) * len(self.blocked)
        buckets = []
        for cell, offset in seeds:
            if limit is not None and offset > limit:
                continue
            if distance[cell] < 0 or offset < distance[cell]:
                distance[cell] = offset
                buckets.extend([] for _ in range(offset + 1 - len(buckets)))
                buckets[offset].append(cell)
        blocked = self.blocked
        steps = (1, -1, self.width, -self.width)
        reached = []
        level = 0
        while level < len(buckets):
            current = [cell for cell in buckets[level] if distance[cell] == level]
            buckets[level] = None
            reached.extend(current)
            following = level + 1
            if limit is not None and following > limit:
                break
            queue = []
            for cell in current:
                for step in steps:
                    near = cell + step
                    if not blocked[near] and (distance[near] < 0 or distance[near] > following):
                        distance[near] = following
                        queue.append(near)
            if queue:
                if following < len(buckets):
                    buckets[following].extend(queue)
                else:
                    buckets.append(queue)
            level = following
        return distance, reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--lef", nargs="+")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram_lef = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    macro_lefs = args.lef or [os.path.join(sram_lef, "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"),
                              os.path.join(sram_lef, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    cell_lef = os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

    # sizes
    sizes = {}
    blocks = set()
    for path in [cell_lef] + macro_lefs:
        if not os.path.isfile(path):
            fail("no LEF %s" % path)
        read_lef(path, sizes, blocks)
    if not os.path.isfile(args.def_file):
        fail("no DEF %s" % args.def_file)
    units, die, found, components, unparsed = read_def(args.def_file)
    if not found:
        fail("no COMPONENTS in %s" % args.def_file)
    if units is None or die is None:
        fail("no UNITS or DIEAREA in %s" % args.def_file)
    if unparsed:
        fail("%d component statements not parsed, first: %s" % (len(unparsed), unparsed[0]))
    unsized = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if unsized:
        fail("no LEF size for %s" % ", ".join(unsized[:5]))

    # cells
    obstacles = []
    registers = []
    clusters = defaultdict(list)
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        right, top = x + width * units, y + height * units
        centre = ((x + right) / 2, (y + top) / 2)
        if master in blocks or not master.startswith("sg13g2_"):
            halo = HALO_UM * units
            obstacles.append((x - halo, y - halo, right + halo, top + halo))
            continue
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                fail("spare %s has no known kind" % name)
            if master != "sg13g2_" + match.group(2):
                fail("spare %s is a %s" % (name, master))
            clusters[match.group(1)].append((match.group(2), centre))
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in FLOP_PATTERNS):
            registers.append((name, centre))

    generic = sorted(name for name, cells in clusters.items()
                     if not GENERIC_SET - Counter(kind for kind, _ in cells))
    reserve = sorted(name for name in clusters if name not in generic)
    if not registers:
        fail("no registers in %s" % args.def_file)
    if not generic:
        fail("no generic cluster in %s (%d spare clusters)" % (args.def_file, len(clusters)))

    # route distances
    grid = Grid(die, units, obstacles)
    centres = {}
    for name, cells in clusters.items():
        centres[name] = (sum(c[0] for _, c in cells) / len(cells), sum(c[1] for _, c in cells) / len(cells))
    seeds = [seed for name in generic for seed in grid.free_near(grid.cell(*centres[name]))]
    distance, _ = grid.spread(seeds)
    entries = []
    for name, centre in registers:
        best = None
        for cell, offset in grid.free_near(grid.cell(*centre)):
            if distance[cell] >= 0 and (best is None or distance[cell] + offset < best):
                best = distance[cell] + offset
        entries.append((name, unit_of(name), centre, None if best is None else best * GRID_UM))

    # cluster units
    limit = int(args.reach // GRID_UM)
    at_cell = defaultdict(list)
    for index, (name, centre) in enumerate(registers):
        for cell, offset in grid.free_near(grid.cell(*centre)):
            at_cell[cell].append((index, offset))
    cluster_unit = {}
    for name in sorted(clusters):
        near, reached = grid.spread(grid.free_near(grid.cell(*centres[name])), limit)
        within = set()
        for cell in reached:
            for index, offset in at_cell.get(cell, ()):
                if near[cell] + offset <= limit:
                    within.add(index)
        counts = Counter(entries[index][1] for index in within)
        cluster_unit[name] = min(counts, key=lambda unit: (-counts[unit], unit)) if counts else "none"

    # reach report
    os.makedirs(args.out_dir, exist_ok=True)
    beyond = [entry for entry in entries if entry[3] is None or entry[3] > args.reach]
    beyond.sort(key=lambda entry: (-(entry[3] if entry[3] is not None else math.inf), entry[0]))
    worst = max(entries, key=lambda entry: (entry[3] is None, entry[3] or 0.0))
    worst_text = "unreachable" if worst[3] is None else "%.0f um" % worst[3]
    with open(os.path.join(args.out_dir, "reach.txt"), "w") as report:
        for name, unit, centre, route in beyond:
            report.write("%s %s %.2f %.2f %s\n" % (name, unit, centre[0] / units, centre[1] / units,
                                                   "unreachable" if route is None else "%.0f" % route))
        if beyond:
            report.write("\n")
        report.write("registers checked %d\n" % len(entries))
        report.write("generic clusters %d\n" % len(generic))
        report.write("reserve clusters %d\n" % len(reserve))
        report.write("flip-flop masters %s\n" % " ".join(FLOP_PATTERNS))
        report.write("grid %.0f um, macro halo %.0f um\n" % (GRID_UM, HALO_UM))
        report.write("worst distance %s %s\n" % (worst_text, worst[0]))
        report.write("registers beyond %.0f um %d\n" % (args.reach, len(beyond)))

    # spare table
    by_unit = defaultdict(Counter)
    cluster_count = Counter()
    for name, cells in clusters.items():
        by_unit[cluster_unit[name]].update(kind for kind, _ in cells)
        cluster_count[cluster_unit[name]] += 1
    header = ["unit", "clusters"] + list(KINDS) + ["total"]
    rows = [[unit, str(cluster_count[unit])] + [str(by_unit[unit][kind]) for kind in KINDS]
            + [str(sum(by_unit[unit].values()))] for unit in sorted(by_unit)]
    total = Counter()
    for counts in by_unit.values():
        total.update(counts)
    rows.append(["all", str(len(clusters))] + [str(total[kind]) for kind in KINDS] + [str(sum(total.values()))])
    reserve_rows = [[name, cluster_unit[name]] + [str(Counter(kind for kind, _ in clusters[name])[kind]) for kind in KINDS]
                    + [str(len(clusters[name]))] for name in reserve]
    with open(os.path.join(args.out_dir, "spares_by_unit.txt"), "w") as table:
        for title, head, body in (("spares by unit", header, rows),
                                  ("reserve clusters", ["cluster", "unit"] + list(KINDS) + ["total"], reserve_rows)):
            widths = [max(len(row[column]) for row in [head] + body) for column in range(len(head))]
            table.write(title + "\n")
            for row in [head] + body:
                table.write("  ".join(value.ljust(widths[column]) for column, value in enumerate(row)).rstrip() + "\n")
            table.write("\n")

    # per cluster
    for name in sorted(clusters, key=lambda name: (name in reserve, name)):
        x, y = centres[name]
        print("%-14s %-7s %3d cells  centre %8.1f %7.1f  unit %s" % (
            name, "reserve" if name in reserve else "generic", len(clusters[name]), x / units, y / units,
            cluster_unit[name]))
    print("clusters: %d generic, %d reserve, %d spare cells" % (len(generic), len(reserve), sum(total.values())))

    if beyond:
        print("FAIL  spare reach: %d of %d registers beyond %.0f um, worst %s (%s)" % (
            len(beyond), len(entries), args.reach, worst_text, worst[0]))
        sys.exit(1)
    print("PASS  spare reach: %d registers within %.0f um of a generic cluster, worst %s (%s)" % (
        len(entries), args.reach, worst_text, worst[0]))


main()
