#!/usr/bin/env python3
"""Power by group, unit and clock gate, with measures for a lower-power grade"""

import argparse
import math
import re
import sys
from collections import defaultdict

FREQUENCY_HZ = 1e9 / 7.407
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_")
MACRO = re.compile(r"^RM_IHPSG13_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power analysis: FAIL, {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            rows[name] = (cell, *map(float, fields[2:]))
    return rows


def read_groups(path):
    rows = {}
    with open(path) as table:
        if table.readline().split("\t")[:4] != ["instance", "cell", "kind", "group"]:
            fail(f"unexpected header in {path}")
        for line in table:
            name, cell, kind, group, sinks = line.rstrip("\n").split("\t")
            rows[name.replace("\\", "")] = (cell, kind, group.replace("\\", ""), int(sinks))
    return rows


def read_activity(path):
    nets = {}
    with open(path) as table:
        for line in table:
            found = ACTIVITY.match(line.strip())
            if found:
                name = found.group(1).replace("\\", "")
                nets[name] = (float(found.group(2)), float(found.group(3)))
    if not nets:
        fail(f"no activity in {path}")
    return nets


def activity_of(nets, pattern, reduce="mean", kind="duty"):
    regex = re.compile(pattern)
    values = [rate / FREQUENCY_HZ if kind == "rate" else duty
              for name, (rate, duty) in nets.items() if regex.search(name)]
    if not values:
        fail(f"no activity matches {pattern}")
    if reduce == "max":
        return max(values)
    return sum(values) / len(values)


def unit_of(name):
    clean = re.sub(r"\$.*$", "", name)
    parts = re.split(r"[./]", clean)
    unit = parts[0]
    if unit in ("u_array", "u_readout") and len(parts) > 2:
        unit = "/".join(parts[:2])
    return re.sub(r"\[.*$", "", unit)


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


# Measures: register groups, how many survive, and the enable duty that each gate would have
PARTITION_MEASURES = [
    ("readout queue entries, a gate each", r"^u_readout/queue\[", None,
     r"u_readout\.flight_valid\[2\]\$.*\.Q$", "rate", 1 / 4),
    ("readout upstream entries, a gate each", r"^u_readout/u_upstream/entry", None,
     r"u_readout\.u_upstream\.write_ptr.*\.Q$", "rate", 1 / 2),
    ("readout output stage, gated from its valid", r"^u_readout/u_output/(out|spare)_data", None,
     r"^rdo_valid$", "duty", 1.0),
    ("input FIFO entries, a gate each", r"^u_fifo/entry", None,
     r"^u_fifo\.write_ptr\[0\]\$.*\.Q$", "rate", 1 / 4),
    ("phase sets, a gate each", r"^u_sets/entry", None,
     r"u_sets\.load_valid_q\$.*\.Q$", "duty", 1 / 2),
    ("phase load registers, gated by the load", r"^u_sets/load_(addr|data)_q", None,
     r"u_sets\.load_valid_q\$.*\.D$", "duty", 1.0),
    ("cell result registers, a gate each", r"u_cell/result\[", None,
     r"u_cell\.result_strobe\$.*\.Q$", "duty", 1.0),
    ("corner-turn write word and mask, one copy, gated", r"^ct_(wdata|mask)_q", 66,
     r"^ct_write_q\[.\]\$.*\.D$", "duty", 1.0),
    ("accumulator write data, gated", r"^acc_wdata_q", None,
     r"^acc_write_q\[.\]\$.*\.D$", "duty", 1.0),
]

TOP_MEASURES = [
    ("router port word, gated by the accept", r"^u_router[./]port_word", None,
     r"u_router\.half_count\$.*\.Q$", "rate", 1.0),
    ("router port skid, gated", r"^u_router[./]port_spare\[", None,
     r"u_router\.port_spare_valid\$.*\.Q$", "rate", 0.5),
    ("router sample registers, gated by the advance", r"^u_router[./]smp_(data|chan|half|first)", None,
     r"u_router\.half_count\$.*\.Q$", "rate", 1.0),
    ("router stage skid, gated", r"^u_router[./]stage_spare\[", None,
     r"u_router\.stage_spare_valid\$.*\.Q$", "rate", 0.5),
    ("collector output word, gated by the beat", r"^u_collector[./]vis_data", None,
     r"^vis_valid$", "duty", 1.0),
    ("collector skid, gated", r"^u_collector[./]spare_(data|last)", None,
     r"u_collector\.spare_valid\$.*\.Q$", "rate", 0.5),
    ("coefficient request copy, gated", r"^u_coef_port[./](word|upper|write|wdata)_q", None,
     r"u_coef_port\.ack\$.*\.Q$", "rate", 0.5),
    ("coefficient read return, gated", r"^u_coef_port[./]ack_rdata", None,
     r"u_coef_port\.ack\$.*\.Q$", "rate", 0.5),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off power report's instances.tsv")
    parser.add_argument("--groups", required=True, help="clock groups from clock_groups.tcl")
    parser.add_argument("--activity", required=True, help="sign-off activity annotation")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--roots", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--exclude-cell", default="", help="cells of a hardened block to leave out")
    args = parser.parse_args()

    print(f"power analysis: reading {args.instances}", file=sys.stderr)
    instances = read_instances(args.instances)
    groups = read_groups(args.groups)
    nets = read_activity(args.activity)
    print(f"power analysis: {len(instances)} instances, {len(groups)} clock cells, {len(nets)} nets",
          file=sys.stderr)

    # Group every instance
    totals = defaultdict(float)
    counts = defaultdict(int)
    leakage = 0.0
    flops = {}
    for name, (cell, internal, switching, leak, total) in instances.items():
        if args.exclude_cell and cell == args.exclude_cell:
            continue
        leakage += leak
        clock_row = groups.get(name)
        if MACRO.match(cell):
            kind = "macros"
        elif FLOP.match(cell):
            kind = "flops"
            flops[name] = (internal, total)
        elif clock_row and clock_row[1] in ("buffer", "gate"):
            kind = "clock tree"
        elif total == 0.0:
            continue
        else:
            kind = "combinational"
        totals[kind] += total - leak
        counts[kind] += 1
    missing = [name for name, row in groups.items() if row[1] == "sink" and FLOP.match(row[0]) and name not in flops]
    if missing:
        fail(f"{len(missing)} flops of the clock groups have no power row, such as {missing[0]}")
    grand = sum(totals.values()) + leakage
    rows = [[kind, counts[kind], mw(totals[kind]), f"{100 * totals[kind] / grand:.1f}"]
            for kind in ("flops", "clock tree", "macros", "combinational")]
    rows.append(["leakage", "", mw(leakage), f"{100 * leakage / grand:.1f}"])
    rows.append(["total", "", mw(grand), "100.0"])
    table("Power by group", ["Group", "Cells", "mW", "%"], rows)

    # Flops by unit
    units = defaultdict(lambda: [0, 0.0])
    for name, (_, total) in flops.items():
        units[unit_of(name)][0] += 1
        units[unit_of(name)][1] += total
    rows = [[unit, count, mw(power)] for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])]
    table("Flops by unit", ["Unit", "Flops", "mW"], rows)

    # Clock domains
    domains = defaultdict(lambda: {"sinks": 0, "flop_mw": 0.0, "leaves": 0, "trunk": 0, "delay": 0, "tree_mw": 0.0,
                                   "leaf_mw": 0.0, "macros": 0})
    for name, (cell, kind, group, sinks) in groups.items():
        domain = domains[group]
        power = instances.get(name, (None, 0, 0, 0, 0))[4]
        if kind == "sink":
            domain["sinks"] += 1
            domain["flop_mw"] += power
        elif kind == "macro":
            domain["macros"] += 1
        elif kind in ("buffer", "gate"):
            domain["tree_mw"] += power
            if "sram_read_delay" in name:
                domain["delay"] += 1
            elif kind == "buffer" and sinks > 0:
                domain["leaves"] += 1
                domain["leaf_mw"] += power
            elif kind == "buffer":
                domain["trunk"] += 1
    rows = []
    duties = {}
    for group, domain in sorted(domains.items()):
        if group in args.roots:
            duty = 1.0
        else:
            duty = activity_of(nets, "^" + re.escape(group.replace("/", ".")) + r"\.GATE$")
        duties[group] = duty
        rows.append([group, f"{duty:.3f}", domain["sinks"], domain["macros"], domain["leaves"], domain["trunk"], domain["delay"],
                     mw(domain["flop_mw"]), mw(domain["tree_mw"])])
    table("Clock domains", ["Domain", "Enable duty", "Flops", "Macros", "Leaves", "Trunk", "Delay", "Flops mW", "Tree mW"],
          rows)

    # Ungated flops by unit
    ungated = defaultdict(lambda: [0, 0.0])
    for name, (cell, kind, group, _) in groups.items():
        if kind == "sink" and group in args.roots and name in flops:
            ungated[unit_of(name)][0] += 1
            ungated[unit_of(name)][1] += flops[name][1]
    rows = [[unit, count, mw(power)] for unit, (count, power) in sorted(ungated.items(), key=lambda item: -item[1][1])]
    table("Flops on the free-running clock, by unit", ["Unit", "Flops", "mW"], rows)

    # Macro access
    rows = []
    for name, (cell, *_rest, total) in sorted(instances.items()):
        if MACRO.match(cell):
            dotted = name.replace("/", ".")
            select = activity_of(nets, "^" + re.escape(dotted) + r"\.A_MEN$")
            write = activity_of(nets, "^" + re.escape(dotted) + r"\.A_WEN$")
            rows.append([name, cell, f"{select:.3f}", f"{write:.3f}", mw(total)])
    table("Macro access", ["Macro", "Cell", "Selected", "Writing", "mW"], rows)

    # Measures at measured duty
    leaf_per_flop = {group: (domain["leaf_mw"] / domain["sinks"] if domain["sinks"] else 0.0)
                     for group, domain in domains.items()}
    measures = PARTITION_MEASURES if args.level == "partition" else TOP_MEASURES
    rows = []
    total_saving = 0.0
    for title, pattern, kept, activity_pattern, kind, share in measures:
        regex = re.compile(pattern)
        members = [name for name in flops if regex.search(name)]
        if not members:
            fail(f"measure '{title}' matches no flop")
        now_duty = 0.0
        internal = 0.0
        leaves = 0.0
        for name in members:
            group = groups[name][2] if name in groups else None
            if group is None:
                fail(f"flop {name} is in no clock group")
            internal += flops[name][0]
            leaves += leaf_per_flop[group]
            now_duty += duties[group]
        now_duty /= len(members)
        new_duty = min(1.0, activity_of(nets, activity_pattern, kind=kind) * share)
        kept_share = (kept / len(members)) if kept is not None else 1.0
        after = (internal + leaves) * kept_share * new_duty / now_duty
        saving = internal + leaves - after
        total_saving += saving
        rows.append([title, len(members), kept if kept is not None else len(members), f"{now_duty:.3f}",
                     f"{new_duty:.4f}", mw(internal + leaves), mw(saving)])
    rows.append(["total", "", "", "", "", "", mw(total_saving)])
    table("Measures at measured duty", ["Measure", "Flops", "Kept", "Duty now", "Duty gated", "Clock mW now",
                                        "Saving mW"], rows)
    print(f"power analysis: measures save {total_saving * 1e3:.2f} mW of {grand * 1e3:.2f} mW", file=sys.stderr)


if __name__ == "__main__":
    main()
