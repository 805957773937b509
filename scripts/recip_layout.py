import argparse
import re

import odb

# RECIPROCAL STAGES
# The pivot leaves N0's read-data register at edge 1 and reaches the reciprocal registers of the
# lanes at edge 16. Each entry names the registers of one stage by instance name. Flattening
# names the broadcast register after the lane input that it drives, and escapes the brackets.
STAGES = [
    ("edge 1, N0 read data", r"^u_bank_n0\.rdata\\?\[\d+\\?\]"),
    ("edge 2, reciprocal input", r"^u_recip\.input_value_q\\?\[\d+\\?\]"),
    ("edge 14, denormalized result", r"^u_recip\.result_q\\?\[\d+\\?\]"),
    ("edge 15, broadcast register", r"^g_lane\\?\[\d\\?\]\.u_lane\.recip_value\\?\[\d+\\?\]"),
]
LANES = 4

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centers(pattern):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().isSequential() and re.match(pattern, inst.getName()):
            box = inst.getBBox()
            found.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not found:
        raise SystemExit(f"recip_layout: no register matches {pattern}")
    return found


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


stages = [(label, centers(pattern)) for label, pattern in STAGES]
for lane in range(LANES):
    stages.append((f"edge 16, lane {lane} reciprocal register", centers(rf"^g_lane\\?\[{lane}\\?\]\.u_lane\.recip_q\\?\[\d+\\?\]")))

lines = ["stage                                   registers  centroid x, y (um)   from previous stage (um)"]
previous = None
broadcast = None
for label, points in stages:
    x, y = centroid(points)
    reference = broadcast if label.startswith("edge 16") else previous
    distance = "" if reference is None else f"{abs(x - reference[0]) + abs(y - reference[1]):8.1f}"
    lines.append(f"{label:40s}{len(points):9d}  {x:8.1f} {y:8.1f}   {distance}")
    if label.startswith("edge 15"):
        broadcast = (x, y)
    previous = (x, y)
text = "\n".join(lines) + "\n"
with open(args.out, "w") as handle:
    handle.write(text)
print(text, end="")
