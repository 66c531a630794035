import argparse
import math
import re
import sys

LEVELS = ["top", "u_chan0", "u_chan1", "u_chan2", "u_chan3"]

parser = argparse.ArgumentParser()
parser.add_argument("--core-skew", type=float, required=True)
parser.add_argument("--smp-skew", type=float, required=True)
parser.add_argument("--insertion", type=float, required=True)
parser.add_argument("--budget", default="",
                    help="figures of the plan's core_clk budget, reported at the slow corner: "
                         "pin,pin_spread,channel_mean,channel_skew,insertion,skew in ps")
parser.add_argument("--report", required=True)
parser.add_argument("dumps", nargs="+", help="CORNER=FILE")
arguments = parser.parse_args()

lines = ["clock trees, flat across both levels", ""]
failures = 0


def result(ok, text):
    global failures
    if not ok:
        failures += 1
    lines.append(("PASS " if ok else "FAIL ") + text)


def level_of(name):
    head = name.split("/", 1)[0]
    return head if head in LEVELS else "top"


def read_dump(path):
    trees = {}
    clock = None
    ended = False
    node_pattern = re.compile(r"^(node|leaf) (\d+) (-?\d+) (-?[\d.]+) (-?[\d.]+) (\S+)$")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line == "end":
                ended = True
                continue
            match = re.match(r"^clock (\S+) (\d+)$", line)
            if match:
                clock = match.group(1)
                trees[clock] = {"count": int(match.group(2)), "nodes": {}}
                continue
            match = node_pattern.match(line)
            if not match or clock is None:
                raise ValueError(f"{path} line {number} is not understood: {line[:80]}")
            kind, index, parent, late, early, name = match.groups()
            if int(parent) >= int(index):
                raise ValueError(f"{path} line {number} names a later parent")
            trees[clock]["nodes"][int(index)] = {
                "parent": int(parent), "late": float(late), "early": float(early),
                "name": name, "leaf": kind == "leaf"}
    if not ended:
        raise ValueError(f"{path} ends early")
    for clock, tree in trees.items():
        leaves = sum(1 for node in tree["nodes"].values() if node["leaf"])
        if leaves != tree["count"]:
            raise ValueError(f"{path}: {clock} lists {leaves} of {tree['count']} leaves")
    return trees


# The dump has a node for each pin and transition, so a leaf that closes on
# the falling edge (an open-high latch) shares no node with the registers on
# the rising edge. The tree is taken by pin, as timing's common path
# pessimism removal takes it (OpenSTA's default, same pin), and a pin shared
# by both edges credits the smaller of their late and early differences.
def merge_pins(nodes):
    first = {}
    nodes_by_pin = {}
    for index in sorted(nodes):
        node = nodes[index]
        if node["leaf"]:
            continue
        credit = node["late"] - node["early"]
        parent = first[nodes[node["parent"]]["name"]] if node["parent"] >= 0 else -1
        if node["name"] in first:
            merged = nodes_by_pin[first[node["name"]]]
            if merged["parent"] != parent:
                raise ValueError(f"{node['name']} has a different parent for each edge")
            merged["credit"] = min(merged["credit"], credit)
            continue
        first[node["name"]] = index
        nodes_by_pin[index] = dict(node, parent=parent, credit=credit)
    for index, node in nodes.items():
        if node["leaf"]:
            parent = first[nodes[node["parent"]]["name"]] if node["parent"] >= 0 else -1
            nodes_by_pin[index] = dict(node, parent=parent, credit=0.0)
    return nodes_by_pin


# The skew of a pair of leaves is the late arrival of one less the early arrival
# of the other, less the late and early difference at their last common pin, so
# that the shared tree counts once. Each node passes up the latest and earliest
# leaf below it, and the worst pair splits at some node.
def worst_skew(nodes, wanted):
    summary = {}
    best = (-math.inf, None, None)
    children = {}
    for index, node in nodes.items():
        children.setdefault(node["parent"], []).append(index)
    for index in sorted(nodes, reverse=True) + [-1]:
        if index >= 0 and nodes[index]["leaf"]:
            if wanted(nodes[index]["name"]):
                summary[index] = ((nodes[index]["late"], index), (nodes[index]["early"], index))
            continue
        parts = [summary[child] for child in children.get(index, []) if child in summary]
        if not parts:
            continue
        credit = 0.0 if index < 0 else nodes[index]["credit"]
        latest = sorted((part[0] + (position,) for position, part in enumerate(parts)), reverse=True)[:2]
        earliest = sorted(part[1] + (position,) for position, part in enumerate(parts))[:2]
        for late, late_leaf, late_part in latest:
            for early, early_leaf, early_part in earliest:
                if late_part != early_part and late - early - credit > best[0]:
                    best = (late - early - credit, late_leaf, early_leaf)
        summary[index] = (latest[0][:2], earliest[0][:2])
    return best


# The plan's budget splits the insertion at each channel's core_clk pin. The
# pin's arrival is taken at the first cell inside the channel, which stands
# beside the pin.
def budget_lines(nodes, limits):
    pin_limit, spread_limit, mean_limit, skew_limit, insertion_limit, flat_limit = limits
    text = []

    def line(figure, value, limit):
        text.append(f"BUDGET {figure}: {value:.1f} ps, budget {limit:g} ps"
                    f"{'' if value <= limit else ', over'}")

    pins = {}
    for level in LEVELS[1:]:
        entries = [node for node in nodes.values() if level_of(node["name"]) == level
                   and (node["parent"] < 0 or level_of(nodes[node["parent"]]["name"]) != level)]
        own = [node for node in nodes.values() if node["leaf"] and level_of(node["name"]) == level]
        if not entries or not own:
            text.append(f"BUDGET {level}: no core_clk path into the channel")
            continue
        pin_late = max(node["late"] for node in entries)
        pins[level] = pin_late
        line(f"top pin to {level} core_clk pin, late", pin_late, pin_limit)
        mean = sum(node["late"] for node in own) / len(own) - pin_late
        line(f"{level} pin to its {len(own)} registers and memories, late mean", mean, mean_limit)
        pair = worst_skew(nodes, lambda name, level=level: level_of(name) == level)
        if pair[1] is not None:
            line(f"{level} skew with OCV", pair[0], skew_limit)
    if len(pins) > 1:
        line("spread of the channel pins", max(pins.values()) - min(pins.values()), spread_limit)
    leaves = [node for node in nodes.values() if node["leaf"]]
    line("whole hierarchy insertion", max(node["late"] for node in leaves), insertion_limit)
    pair = worst_skew(nodes, lambda name: True)
    if pair[1] is not None:
        line("whole hierarchy skew with OCV", pair[0], flat_limit)
    return text


def describe(nodes, pair):
    skew, late, early = pair
    return f"{skew:.1f} ps, {nodes[late]['name']} late against {nodes[early]['name']} early"


corners = []
for item in arguments.dumps:
    corner, _, path = item.partition("=")
    try:
        corners.append((corner, read_dump(path)))
    except (OSError, ValueError) as error:
        result(False, f"{corner}: {error}")

for corner, trees in corners:
    for clock in ("core_clk", "smp_clk"):
        if clock not in trees:
            result(False, f"{clock} {corner}: not in the dump")
            continue
        try:
            nodes = merge_pins(trees[clock]["nodes"])
        except (KeyError, ValueError) as error:
            result(False, f"{clock} {corner}: {error}")
            continue
        leaves = [node for node in nodes.values() if node["leaf"]]

        lines.append("")
        lines.append(f"{clock} at the {corner} corner, {len(leaves)} leaves")
        lines.append(f"  {'level':10} {'leaves':>7} {'earliest':>9} {'latest':>9}")
        for level in LEVELS:
            own = [node for node in leaves if level_of(node["name"]) == level]
            if own:
                lines.append(f"  {level:10} {len(own):7d} {min(n['early'] for n in own):9.1f}"
                             f" {max(n['late'] for n in own):9.1f}")

        latest = max(leaves, key=lambda node: node["late"])
        result(latest["late"] <= arguments.insertion,
               f"{clock} insertion {corner}: {latest['late']:.1f} ps at {latest['name']},"
               f" limit {arguments.insertion:g} ps")

        if clock == "core_clk":
            pair = worst_skew(nodes, lambda name: True)
            result(pair[1] is not None and pair[0] <= arguments.core_skew,
                   f"{clock} skew {corner}: {describe(nodes, pair) if pair[1] is not None else 'fewer than two leaves'},"
                   f" limit {arguments.core_skew:g} ps")
            if arguments.budget and corner == "slow":
                limits = [float(value) for value in arguments.budget.split(",")]
                if len(limits) != 6:
                    result(False, f"--budget wants six figures, not {arguments.budget}")
                else:
                    lines.extend(budget_lines(nodes, limits))
        else:
            for level in LEVELS[1:]:
                pair = worst_skew(nodes, lambda name: level_of(name) == level)
                result(pair[1] is not None and pair[0] <= arguments.smp_skew,
                       f"{clock} skew {level} {corner}: "
                       f"{describe(nodes, pair) if pair[1] is not None else 'fewer than two leaves'},"
                       f" limit {arguments.smp_skew:g} ps")

lines.append("")
lines.append("CLOCKS FAIL" if failures else "CLOCKS PASS")
with open(arguments.report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL", "BUDGET", "CLOCKS"))))
sys.exit(1 if failures else 0)
