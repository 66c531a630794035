import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--partition", required=True, help="ODB of the hardened partition")
parser.add_argument("--top", required=True, help="ODB of the top")
arguments = parser.parse_args()

lines = ["share of SLVT in the standard cells", ""]
failures = 0


def result(ok, text):
    global failures
    if not ok:
        failures += 1
    lines.append(("PASS " if ok else "FAIL ") + text)


def finish():
    lines.append("")
    lines.append("SLVT FAIL" if failures else "SLVT PASS")
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL", "SLVT"))))
    sys.exit(1 if failures else 0)


def load(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return chip.getBlock()


# Taps, fill and decap are physical only and are not counted.
def flavours(block):
    counts = {}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        if kind == "BLOCK":
            blocks[name] = blocks.get(name, 0) + 1
            continue
        if kind in ("CORE_WELLTAP", "CORE_SPACER") or "DECAP" in name or "FILLER" in name:
            continue
        flavour = name.rpartition("_ASAP7_75t_")[2] if "_ASAP7_75t_" in name else None
        if flavour not in ("L", "R", "SL"):
            raise ValueError(f"{inst.getName()} is a {name} of no known flavour")
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts, blocks


try:
    partition = load(arguments.partition)
    top = load(arguments.top)
    partition_counts, _ = flavours(partition)
    top_counts, top_blocks = flavours(top)
except ValueError as error:
    result(False, str(error))
    finish()

copies = top_blocks.get(partition.getName(), 0)
if copies == 0:
    result(False, f"the top holds no {partition.getName()}")
    finish()
chip_counts = {flavour: top_counts.get(flavour, 0) + copies * partition_counts.get(flavour, 0)
               for flavour in ("L", "R", "SL")}

lines.append(f"{'level':20} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>7}")
for level, counts in ((partition.getName(), partition_counts), (top.getName(), top_counts),
                      (f"chip ({copies} {partition.getName()})", chip_counts)):
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 0.0
    lines.append(f"{level:20} {counts.get('L', 0):8d} {counts.get('R', 0):8d}"
                 f" {counts.get('SL', 0):8d} {share:6.1f}%")
lines.append("")
for level, counts in ((partition.getName(), partition_counts), (top.getName(), top_counts),
                      ("chip", chip_counts)):
    total = sum(counts.values())
    if total == 0:
        result(False, f"{level}: no standard cells")
        continue
    share = 100.0 * counts.get("SL", 0) / total
    result(share <= arguments.limit,
           f"{level}: {counts.get('SL', 0)} SLVT of {total} cells, {share:.1f}%, limit {arguments.limit:g}%")
finish()
