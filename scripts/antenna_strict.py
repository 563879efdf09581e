#!/usr/bin/env python3
"""Stricter antenna deck from the PDK's antenna.drc, and the judgement of its report."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# The PDK's deck counts a gate as protected when any diffusion joins its net, even through a metal above the
# one being judged. The strict copy drops that flag and zeroes a layer's ratio only where diffusion of more
# than 0.16 um2 is joined at or below that layer.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {f"Ant.b_{metal}": ratio for metal, ratio in zip(METALS, METAL_RATIOS)}
RATIO_OF.update({f"Ant.d_{via}": ratio for via, ratio in zip(VIAS, VIA_RATIOS)})
REQUIRED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + list(RATIO_OF) + \
    [f"Ant.e_{metal}" for metal in METALS] + [f"Ant.f_{via}" for via in VIAS]


def write_deck(kit_deck, script_dir, output):
    text = open(kit_deck).read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"antenna-strict: '{pattern}' matched {count} times in {kit_deck}, expected once")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{script_dir}'", text)
    if count != 1:
        sys.exit(f"antenna-strict: script_dir set {count} times in {kit_deck}, expected once")
    with open(output, "w") as deck:
        deck.write(text)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna-strict: no readable report: {error}")
    categories = {category.findtext("name") for category in root.iter("category")}
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        sys.exit(f"antenna-strict: report {path} lacks rules {', '.join(missing)}")
    found_items = root.find("items")
    if found_items is None:
        sys.exit(f"antenna-strict: report {path} has no item list")
    items = []
    for item in found_items:
        category = item.findtext("category").strip("'")
        values = {}
        polygon = ""
        for value in item.iter("value"):
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value.text or "")
            if found:
                values[found.group(1)] = float(found.group(2))
            elif (value.text or "").startswith("polygon: "):
                polygon = value.text[len("polygon: "):]
        items.append((category, polygon, values))
    return items


def judge(report, allowed, limit, summary):
    items = read_report(report)
    lines = []
    standing = 0
    failing = 0
    worst = {}
    for category, polygon, values in items:
        ratio = values.get(RATIO_OF.get(category, ""))
        stands = category.startswith("Ant.b_") and ratio is not None and ratio <= allowed
        if stands:
            standing += 1
        else:
            failing += 1
        if ratio is not None:
            worst[category] = max(worst.get(category, 0.0), ratio)
        shown = "no ratio" if ratio is None else f"ratio {ratio:.1f}"
        lines.append(f"{'stands' if stands else 'FAIL  '} {category:16} {shown:14} gate {polygon}")
    gates = len({polygon for _, polygon, _ in items})
    with open(summary, "w") as out:
        out.write(f"Strict antenna check of {report}\n")
        out.write(f"Ratios of cumulative metal up to {allowed:g} may stand against the limit of {limit:g}; "
                  f"every other marker fails.\n\n")
        out.write(f"markers {len(items)} on {gates} gates: {standing} stand, {failing} fail\n")
        for category in sorted(worst):
            out.write(f"worst {category:16} {worst[category]:.1f}\n")
        if lines:
            out.write("\n" + "\n".join(lines) + "\n")
    with open(summary) as out:
        print("".join(out.readlines()[3:4 + len(worst)]), end="")
    return failing == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("kit_deck")
    deck.add_argument("output")
    report = commands.add_parser("report")
    report.add_argument("lyrdb")
    report.add_argument("summary")
    report.add_argument("--allow", type=float, default=220.0)
    report.add_argument("--limit", type=float, default=200.0)
    arguments = parser.parse_args()
    if arguments.command == "deck":
        write_deck(arguments.kit_deck, os.path.dirname(os.path.abspath(arguments.kit_deck)), arguments.output)
        return 0
    return 0 if judge(arguments.lyrdb, arguments.allow, arguments.limit, arguments.summary) else 1


if __name__ == "__main__":
    sys.exit(main())
