#!/usr/bin/env python3
# usage: spare_reach_drop.py IN.def OUT.def CLUSTER...
# a cluster may be a pattern (g05? for one grid column); only COMPONENTS changes, so the
# copy serves the reach check alone
import fnmatch
import re
import sys

KINDS = ("inv_2", "nand2_1", "nor2_1", "nand2b_1", "nor2b_1", "a21oi_1", "o21ai_1", "mux2_1",
         "xor2_1", "buf_4", "dlygate4sd3_1", "sdfrbpq_1", "antennanp", "tielo")
SPARE_NAME = re.compile(r"^spare_(.+)_(%s)_(\d+)$" % "|".join(KINDS))

source, target, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
if not patterns:
    sys.exit("spare_reach_drop: no cluster named")

head, kept, tail = [], [], []
dropped = 0
matched = set()
section = head
statement = []
with open(source) as read:
    for line in read:
        fields = line.split()
        if section is head and fields[:1] == ["COMPONENTS"]:
            section = kept
            continue
        if section is kept and fields[:2] == ["END", "COMPONENTS"]:
            section = tail
        if section is not kept:
            section.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = " ".join(statement).split()[1]
        match = SPARE_NAME.match(name)
        hits = [pattern for pattern in patterns if match and fnmatch.fnmatchcase(match.group(1), pattern)]
        if hits:
            dropped += 1
            matched.update(hits)
        else:
            kept.extend(statement)
        statement = []

missing = [pattern for pattern in patterns if pattern not in matched]
if section is not tail or missing:
    sys.exit("spare_reach_drop: no COMPONENTS section or no cluster for %s" % " ".join(missing))
count = sum(1 for line in kept if line.lstrip().startswith("- "))
with open(target, "w") as write:
    write.writelines(head)
    write.write("COMPONENTS %d ;\n" % count)
    write.writelines(kept)
    write.writelines(tail)
print("spare_reach_drop: %d spare cells of %s dropped, %d components kept" % (dropped, " ".join(patterns), count))
