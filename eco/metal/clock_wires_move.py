#!/usr/bin/env python3
# usage: clock_wires_move.py IN.def OUT.def [NET]
# moves the end point of the net's first two-point wire one track along the wire; without
# NET the net on port clk_core is taken
import re
import sys

TRACK = 480
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( )(\*|-?\d+) (\*|-?\d+)((?: -?\d+)? \)\s*)$")

source, target = sys.argv[1], sys.argv[2]
wanted = sys.argv[3] if len(sys.argv) > 3 else None
in_nets = False
current = None
done = None
with open(source) as read, open(target, "w") as write:
    for line in read:
        fields = line.split()
        if fields[:1] == ["NETS"]:
            in_nets = True
        elif fields[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets and fields[:1] == ["-"]:
            current = fields[1]
            if wanted is None and "( PIN clk_core )" in line:
                wanted = current
        if in_nets and done is None and current == wanted:
            match = WIRE.match(line.rstrip("\n"))
            if match:
                head, x, y, end_x, end_y, tail = match.groups()
                if end_x == "*":
                    end_y = str(int(end_y) + (TRACK if int(end_y) > int(y) else -TRACK))
                else:
                    end_x = str(int(end_x) + (TRACK if int(end_x) > int(x) else -TRACK))
                line = "%s%s %s%s\n" % (head, end_x, end_y, tail)
                done = line.strip()
        write.write(line)
if done is None:
    sys.exit("clock_wires_move: no two-point wire of net %s" % wanted)
print("clock_wires_move: %s now %s" % (wanted, done))
