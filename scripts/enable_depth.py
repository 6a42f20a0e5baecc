import json
import re
import sys

GATES = {"$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NOT_",
         "$_BUF_"}
FREE = {"$_NOT_", "$_BUF_"}

sys.setrecursionlimit(100000)
module = json.load(open(sys.argv[1]))["modules"]["txs"]

names = {}
for name, info in module["netnames"].items():
    for position, bit in enumerate(info["bits"]):
        if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
            names[bit] = name if len(info["bits"]) == 1 else "%s[%d]" % (name, position)

drivers = {}
enables = []
for cell_name, cell in module["cells"].items():
    pins = cell["connections"]
    if cell["type"] in GATES:
        drivers[pins["Y"][0]] = (cell["type"], [pins[pin][0] for pin in pins if pin != "Y"])
    elif cell["type"] == "ICGx1_ASAP7_75t_L":
        enables.append((cell_name.lstrip("\\$"), pins["ENA"][0]))

depths = {}


def depth(bit):
    if bit not in drivers:
        return 0, bit
    if bit not in depths:
        kind, inputs = drivers[bit]
        level, start = max(depth(source) for source in inputs)
        depths[bit] = (level + (0 if kind in FREE else 1), start)
    return depths[bit]


groups = {}
for cell_name, bit in enables:
    level, start = depth(bit)
    group = re.sub(r"\[\d+\]", "[*]", cell_name)
    count, worst, worst_start = groups.get(group, (0, -1, None))
    if level > worst:
        worst, worst_start = level, names.get(start, str(start))
    groups[group] = (count + 1, worst, worst_start)

print("levels  gates  group  (deepest start)")
for group, (count, worst, start) in sorted(groups.items(), key=lambda item: (-item[1][1], item[0])):
    print("%6d  %5d  %s  (%s)" % (worst, count, group, start))
