#!/usr/bin/env python3
"""Checks the spare cell groups of a placed or routed DEF against the plan, and writes the hand-off spare table."""

import argparse
import csv
import math
import re
import sys

# Cells of one group, tie cells apart
GROUP_CELLS = {
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_buf_4": 1,
    "sg13g2_sdfrbpq_1": 2,
}

# Input pins, output pins and width in um of the cells that a group may hold
PINS = {
    "sg13g2_nand2_1": (("A", "B"), ("Y",), 1.92),
    "sg13g2_nor2_1": (("A", "B"), ("Y",), 1.92),
    "sg13g2_inv_1": (("A",), ("Y",), 1.44),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), ("Y",), 2.40),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), ("Y",), 2.40),
    "sg13g2_mux2_1": (("A0", "A1", "S"), ("X",), 4.80),
    "sg13g2_buf_4": (("A",), ("X",), 3.84),
    "sg13g2_sdfrbpq_1": (("CLK", "D", "RESET_B", "SCD", "SCE"), ("Q",), 16.80),
    "sg13g2_tielo": ((), ("L_LO",), 1.92),
    "sg13g2_tiehi": ((), ("L_HI",), 1.92),
}
TIE_HIGH_PINS = {"RESET_B"}
ANTENNA_DIODE = "sg13g2_antennanp"
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_|sg13g2_antennanp$")

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
SAMPLE_STEP = 10.0
SHARE_RANGE = (1.0, 2.0)


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise DefError("no %s section" % name)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if int(count_y) != 1:
            raise DefError("row at (%s, %s) is not a single row" % (x, y))
        rows.append((int(x) / scale, int(y) / scale, orient, int(count_x), int(step_x) / scale))
    if not rows:
        raise DefError("no ROW statements")

    components = {}
    for statement in section(text, "COMPONENTS"):
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 3:
            raise DefError("component statement not understood: %s" % statement[:80])
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            status, x, y, orient = place.groups()
            location = (int(x) / scale, int(y) / scale)
        else:
            status, location, orient = "UNPLACED", None, None
        components[tokens[1]] = {"master": tokens[2], "status": status, "location": location, "orient": orient}

    # Connections only, the part before the first option; nets without a spare pin are skipped
    nets = {}
    for statement in section(text, "NETS"):
        head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0]
        tokens = head.split()
        if not tokens or tokens[0] != "-" or len(tokens) < 2:
            raise DefError("net statement not understood: %s" % statement[:80])
        if "spare_" not in head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[tokens[1]] = [(inst, pin) for inst, pin in pins]
    return rows, components, nets


def read_chains(path):
    names = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+\d+\s+\S+\s+\d+\s+flops\s+first\s+(\S+)\s+last\s+(\S+)", line)
            if match:
                names.extend(match.groups())
    if not names:
        raise DefError("no chain lines in %s" % path)
    return names


uses = {}


def read_edits(path):
    """Used spares as name -> {pin: net}, and the tie nets they left; each spare's use goes to uses"""
    used = {}
    released = set()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("role") == "released":
                released.add(row["net"])
            elif row.get("cell") and row.get("pin"):
                used.setdefault(row["cell"], {})[row["pin"]] = row["net"]
                uses[row["cell"]] = row["role"].replace("\\", "")
            else:
                raise DefError("edit list row not understood: %s" % row)
    if not used:
        raise DefError("no used spares in %s" % path)
    return used, released


def read_flags(path):
    flags = {}
    with open(path) as handle:
        for line in handle:
            kind, name, flag = line.split()
            if kind not in ("inst", "net") or flag not in ("0", "1"):
                raise DefError("flag line not understood: %s" % line.strip())
            flags[(kind, name.replace("\\", ""))] = flag == "1"
    if not flags:
        raise DefError("no flags in %s" % path)
    return flags


def plan_groups(rows, row_height, reach):
    """Tiles of at most reach * sqrt(2) on a side over the rows' extent; each tile with a row needs a group."""
    x_low = min(row[0] for row in rows)
    y_low = min(row[1] for row in rows)
    x_high = max(row[0] + row[3] * row[4] for row in rows)
    y_high = max(row[1] + row_height for row in rows)
    side = reach * math.sqrt(2.0)
    columns = math.ceil((x_high - x_low) / side - 1e-9)
    tile_rows = math.ceil((y_high - y_low) / side - 1e-9)
    tile_dx = (x_high - x_low) / columns
    tile_dy = (y_high - y_low) / tile_rows
    tiles = set()
    for x, y, _, count, step in rows:
        row_high = x + count * step
        for tile_row in range(tile_rows):
            tile_yl = y_low + tile_row * tile_dy
            if not (y + row_height > tile_yl + 1e-6 and y < tile_yl + tile_dy - 1e-6):
                continue
            for column in range(columns):
                tile_xl = x_low + column * tile_dx
                if min(row_high, tile_xl + tile_dx) - max(x, tile_xl) > 1e-6:
                    tiles.add((column, tile_row))
    return len(tiles), columns, tile_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("chain_report")
    parser.add_argument("--table", help="write the spare table (name, type, x, y, orientation, and the use of each "
                                        "spare that the edit list names) as CSV")
    parser.add_argument("--reach", type=float, default=150.0, help="distance in um from any row to a group")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--edits", help="edit list of a metal-only ECO: every pin of each spare it uses, and the tie "
                                        "nets those spares left")
    parser.add_argument("--flags", help="do-not-touch flags of the spares and their nets, from the database")
    args = parser.parse_args()

    try:
        rows, components, nets = read_def(args.def_file)
        chained = read_chains(args.chain_report)
        used, released = read_edits(args.edits) if args.edits else ({}, set())
        flags = read_flags(args.flags) if args.flags else None
    except (OSError, DefError) as error:
        print("FAIL input: %s" % error)
        print("check_spares: input not readable")
        return 1

    faults = []
    fault = faults.append
    row_ys = sorted({row[1] for row in rows})
    gaps = [b - a for a, b in zip(row_ys, row_ys[1:]) if b - a > 1e-6]
    row_height = min(gaps) if gaps else 3.78

    # Spares by group
    groups = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fault("%s is not named spare_<group>_<cell>" % name)
            continue
        groups.setdefault(int(match.group(1)), {})[name] = component
    if not groups:
        print("FAIL no spare_* cells in %s" % args.def_file)
        print("check_spares: no spares")
        return 1

    expected, columns, tile_rows = plan_groups(rows, row_height, args.reach)
    if len(groups) < expected:
        fault("%d spare groups, fewer than the %d tiles with rows of %d x %d that the reach needs"
              % (len(groups), expected, columns, tile_rows))

    # Group contents, placement and orientation on the rows
    row_at = {}
    for x, y, orient, count, step in rows:
        row_at.setdefault(round(y, 3), []).append((x, x + count * step, step, orient))
    centres = []
    spare_cells = 0
    tie_cells = 0
    for group, members in sorted(groups.items()):
        masters = {}
        box = [math.inf, math.inf, -math.inf, -math.inf]
        for name, component in sorted(members.items()):
            master = component["master"]
            masters[master] = masters.get(master, 0) + 1
            if master not in PINS:
                fault("%s is a %s, not a cell of the plan" % (name, master))
                continue
            if component["status"] != "FIXED":
                fault("%s is %s, not FIXED" % (name, component["status"]))
            if component["location"] is None:
                continue
            x, y = component["location"]
            width = PINS[master][2]
            box = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + row_height)]
            on_row = [row for row in row_at.get(round(y, 3), []) if row[0] - 1e-6 <= x and x + width <= row[1] + 1e-6]
            if not on_row:
                fault("%s at (%.2f, %.2f) is on no row" % (name, x, y))
            else:
                row_x, _, step, orient = on_row[0]
                offset = (x - row_x) / step
                if abs(offset - round(offset)) > 1e-6:
                    fault("%s at (%.2f, %.2f) is off the row's sites" % (name, x, y))
                if component["orient"] != orient:
                    fault("%s is %s on a row of orientation %s" % (name, component["orient"], orient))
        logic = {master: count for master, count in masters.items() if master not in ("sg13g2_tielo", "sg13g2_tiehi")}
        if logic != GROUP_CELLS:
            differences = ["%s %d of %d" % (master, logic.get(master, 0), GROUP_CELLS.get(master, 0))
                           for master in sorted(set(GROUP_CELLS) | set(logic))
                           if logic.get(master, 0) != GROUP_CELLS.get(master, 0)]
            fault("group %d differs from the plan: %s" % (group, ", ".join(differences)))
        spare_cells += sum(count for master, count in logic.items() if master in GROUP_CELLS)
        tie_cells += masters.get("sg13g2_tielo", 0) + masters.get("sg13g2_tiehi", 0)
        if box[0] < math.inf:
            centres.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))

    # Pins of every spare: inputs on a tie net of the right polarity, outputs unloaded
    def is_spare_input(inst, pin):
        master = components.get(inst, {}).get("master")
        return inst.startswith("spare_") and master in GROUP_CELLS and pin in PINS[master][0]

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    for members in groups.values():
        for name, component in members.items():
            master = component["master"]
            if master not in GROUP_CELLS:
                continue
            inputs, outputs, _ = PINS[master]
            if name in used:
                for pin in inputs + outputs:
                    listed = used[name].get(pin)
                    found = net_of.get((name, pin))
                    if listed is None:
                        fault("%s/%s is not in the edit list of a used spare" % (name, pin))
                    elif found != listed:
                        fault("%s/%s is on net %s, the edit list gives %s" % (name, pin, found, listed))
                continue
            for pin in inputs:
                net = net_of.get((name, pin))
                tie = "sg13g2_tiehi" if pin in TIE_HIGH_PINS else "sg13g2_tielo"
                if net is None:
                    fault("%s/%s is on no net, planned on a %s" % (name, pin, tie))
                    continue
                if not net.startswith("spare_"):
                    fault("%s/%s is on net %s, not a spare_* net%s" % (
                        name, pin, net, ", and the edit list does not give it" if args.edits else ""))
                others = [(inst, other) for inst, other in nets[net] if not is_spare_input(inst, other)
                          and components.get(inst, {}).get("master") != ANTENNA_DIODE]
                ties = [(inst, other) for inst, other in others
                        if components.get(inst, {}).get("master") == tie and other in PINS[tie][1]]
                if len(others) != 1 or len(ties) != 1:
                    found = ", ".join("%s/%s" % pair for pair in others[:5]) or "nothing else"
                    fault("%s/%s is on net %s with %s, planned a single %s" % (name, pin, net, found, tie))
            for pin in outputs:
                net = net_of.get((name, pin))
                if net is None:
                    continue
                loads = [pair for pair in nets[net] if pair != (name, pin)]
                if loads:
                    fault("%s/%s drives %d pins on net %s%s" % (
                        name, pin, len(loads), net, ", which the edit list does not give" if args.edits else ""))

    # Tie nets: one tie cell driving spare inputs only, within the fanout limit
    for net, pins in sorted(nets.items()):
        ties = [(inst, pin) for inst, pin in pins if inst in components and components[inst]["master"] in ("sg13g2_tielo", "sg13g2_tiehi")
                and inst.startswith("spare_")]
        if not ties:
            continue
        loads = [(inst, pin) for inst, pin in pins if (inst, pin) not in ties]
        foreign = [(inst, pin) for inst, pin in loads if inst == "PIN" or not inst.startswith("spare_")
                   and components.get(inst, {}).get("master") != ANTENNA_DIODE]
        if foreign:
            fault("tie net %s also reaches %s" % (net, ", ".join("%s/%s" % pair for pair in foreign[:5])))
        spare_loads = [pair for pair in loads if pair[0].startswith("spare_")]
        if len(spare_loads) > args.tie_fanout:
            fault("tie net %s drives %d inputs, over the fanout limit of %d" % (net, len(spare_loads), args.tie_fanout))
        if not net.startswith("spare_"):
            fault("tie net %s of %s is not named spare_*" % (net, ties[0][0]))

    for name in sorted(set(used) - set(components)):
        fault("the edit list uses %s, which the layout lacks" % name)

    # Do-not-touch: cleared on the used spares and the tie nets they left, set on every other spare and tie net
    if flags is not None:
        for members in groups.values():
            for name in members:
                flag = flags.get(("inst", name))
                if flag is None:
                    fault("%s has no do-not-touch flag in %s" % (name, args.flags))
                elif flag != (name not in used):
                    fault("%s is %sdo-not-touch" % (name, "" if flag else "not "))
        for net in sorted(name for kind, name in flags if kind == "net"):
            if flags[("net", net)] != (net not in released):
                fault("net %s is %sdo-not-touch" % (net, "" if flags[("net", net)] else "not "))

    # Scan chains: no spare at a chain's end in the stitcher's report
    for name in chained:
        if name.startswith("spare_"):
            fault("%s is on a scan chain" % name)

    # Spread: both edges of every row, sampled every 10 um and at the row ends
    worst = 0.0
    worst_at = None
    if centres:
        for x, y, _, count, step in rows:
            row_high = x + count * step
            samples_x = [x, row_high]
            sample = math.ceil(x / SAMPLE_STEP) * SAMPLE_STEP
            while sample < row_high:
                samples_x.append(sample)
                sample += SAMPLE_STEP
            for sample_y in (y, y + row_height):
                for sample_x in samples_x:
                    distance = min(math.hypot(cx - sample_x, cy - sample_y) for cx, cy in centres)
                    if distance > worst:
                        worst = distance
                        worst_at = (sample_x, sample_y)
        if worst > args.reach:
            fault("row point (%.2f, %.2f) is %.1f um from the nearest group, over %.0f um" % (worst_at + (worst, args.reach)))

    # Reach over the spares left, by type: the row point farthest from a free spare of that type
    left_reach = {}
    if used and centres:
        samples = []
        for x, y, _, count, step in rows:
            row_high = x + count * step
            sample = math.ceil(x / SAMPLE_STEP) * SAMPLE_STEP
            samples_x = [x, row_high]
            while sample < row_high:
                samples_x.append(sample)
                sample += SAMPLE_STEP
            samples += [(sample_x, sample_y) for sample_y in (y, y + row_height) for sample_x in samples_x]
        for master in sorted(GROUP_CELLS):
            free = [component["location"] for members in groups.values() for name, component in members.items()
                    if component["master"] == master and name not in used and component["location"]]
            left_reach[master] = max(min(math.hypot(fx - sx, fy - sy) for fx, fy in free) for sx, sy in samples) \
                if free else math.inf

    # Share of all cells, fill and antenna diodes apart
    cells = sum(1 for component in components.values()
                if component["master"].startswith("sg13g2_") and not PHYSICAL_ONLY.match(component["master"]))
    share = 100.0 * spare_cells / cells if cells else 0.0
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        fault("spares are %.2f%% of %d cells, planned %.1f%% to %.1f%%" % ((share, cells) + SHARE_RANGE))

    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "type", "x", "y", "orientation"] + (["use"] if used else []))
            for group, members in sorted(groups.items()):
                for name, component in sorted(members.items()):
                    x, y = component["location"] or (float("nan"), float("nan"))
                    use = [uses.get(name, "")] if used else []
                    writer.writerow([name, component["master"], "%.2f" % x, "%.2f" % y, component["orient"] or ""] + use)

    for line in faults:
        print("FAIL " + line)
    summary = "%d groups, %d spares and %d tie cells, %.2f%% of %d cells, worst row point %.1f um from a group" % (
        len(groups), spare_cells, tie_cells, share, cells, worst)
    if worst_at:
        summary += " at (%.1f, %.1f)" % worst_at
    if used:
        summary += "; %d spares used as listed; reach over the spares left: %s" % (
            len(used), ", ".join("%s %.1f um" % (master.replace("sg13g2_", ""), value)
                                 for master, value in left_reach.items()))
    if faults:
        print("check_spares: %s; %d faults" % (summary, len(faults)))
        return 1
    print("check_spares: %s; all checks passed" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
