import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--utilization", type=float, required=True, help="target, percent")
parser.add_argument("--utilization-band", type=float, required=True, help="points either side")
parser.add_argument("--aspect", type=float, required=True, help="long over short side")
parser.add_argument("--aspect-band", type=float, required=True, help="percent either side")
parser.add_argument("--channel", type=float, required=True, help="widest plain channel, um")
parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
parser.add_argument("--report", required=True)
parser.add_argument("databases", nargs="+")
arguments = parser.parse_args()

lines = ["utilization, outline and macro channels", ""]
failures = 0


def result(ok, text):
    global failures
    if not ok:
        failures += 1
    lines.append(("PASS " if ok else "FAIL ") + text)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# widest stretch of [low, high] that no interval covers
def widest_gap(low, high, intervals):
    widest = 0.0
    reached = low
    for start, end in sorted(intervals):
        if start > reached:
            widest = max(widest, start - reached)
        reached = max(reached, end)
    return max(widest, high - reached)


def check_level(path):
    if not os.path.isfile(path):
        result(False, f"missing input {path}")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        result(False, f"{path} holds no design")
        return
    block = chip.getBlock()
    name = block.getName()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    def box_um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    core_box = box_um(core)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])

    # areas: cells with taps, SRAMs, and the partitions that the core gives up
    cell_area = 0.0
    sram_area = 0.0
    partition_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        if kind == "BLOCK":
            box = box_um(inst.getBBox())
            macros.append((inst.getName().replace("\\", ""), box))
            if master.getName() in arguments.partition:
                width = overlap(box[0], box[2], core_box[0], core_box[2])
                height = overlap(box[1], box[3], core_box[1], core_box[3])
                partition_area += max(width, 0.0) * max(height, 0.0)
            else:
                sram_area += area
        elif kind == "CORE_SPACER" or "DECAP" in master.getName() or "FILLER" in master.getName():
            continue
        else:
            cell_area += area
    free_area = core_area - partition_area
    utilization = 100.0 * (cell_area + sram_area) / free_area
    lines.append(f"{name}: {cell_area:.0f} um2 of cells and taps, {sram_area:.0f} um2 of SRAMs,"
                 f" {free_area:.0f} um2 of core outside {partition_area:.0f} um2 of partitions")
    result(abs(utilization - arguments.utilization) <= arguments.utilization_band,
           f"{name} utilization: {utilization:.1f}%, target {arguments.utilization:g}%"
           f" within {arguments.utilization_band:g} points")

    # outline
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    aspect = max(width, height) / min(width, height)
    low = arguments.aspect * (1 - arguments.aspect_band / 100)
    high = arguments.aspect * (1 + arguments.aspect_band / 100)
    result(low <= aspect <= high,
           f"{name} aspect ratio: {width:.3f} x {height:.3f} um is {aspect:.3f}:1,"
           f" band {low:.2f} to {high:.2f}")

    # Neighbouring macros face each other where their spans overlap and no
    # other macro stands between them. The plain channel is the widest part of
    # that gap which holds no row, so wires only.
    rows = [box_um(row.getBBox()) for row in block.getRows()]
    pairs = 0
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            (name_a, a), (name_b, b) = macros[first], macros[second]
            across_x = overlap(a[0], a[2], b[0], b[2])
            across_y = overlap(a[1], a[3], b[1], b[3])
            if across_x > 0 and across_y > 0:
                result(False, f"{name} macros {name_a} and {name_b} overlap")
                continue
            if across_y > 0:
                west, east = (a, b) if a[0] < b[0] else (b, a)
                gap_box = (west[2], max(a[1], b[1]), east[0], min(a[3], b[3]))
                axis = 0
            elif across_x > 0:
                south, north = (a, b) if a[1] < b[1] else (b, a)
                gap_box = (max(a[0], b[0]), south[3], min(a[2], b[2]), north[1])
                axis = 1
            else:
                continue
            between = any(overlap(box[0], box[2], gap_box[0], gap_box[2]) > 0 and
                          overlap(box[1], box[3], gap_box[1], gap_box[3]) > 0
                          for other, box in macros if other not in (name_a, name_b))
            if between:
                continue
            gap = gap_box[axis + 2] - gap_box[axis]
            covered = [(max(row[axis], gap_box[axis]), min(row[axis + 2], gap_box[axis + 2]))
                       for row in rows
                       if overlap(row[0], row[2], gap_box[0], gap_box[2]) > 0 and
                       overlap(row[1], row[3], gap_box[1], gap_box[3]) > 0]
            plain = widest_gap(gap_box[axis], gap_box[axis + 2], covered)
            pairs += 1
            result(plain <= arguments.channel,
                   f"{name} channel {'east-west' if axis == 0 else 'north-south'} {name_a} to {name_b}:"
                   f" gap {gap:.2f} um, plain {plain:.2f} um, limit {arguments.channel:g} um")
    if len(macros) > 1 and pairs == 0:
        result(False, f"{name}: no two macros face each other")
    lines.append("")


for path in arguments.databases:
    check_level(path)

lines.append("FLOORPLAN TARGETS FAIL" if failures else "FLOORPLAN TARGETS PASS")
with open(arguments.report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("FAIL", "FLOORPLAN"))))
sys.exit(1 if failures else 0)
