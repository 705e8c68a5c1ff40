"""Reads the report of the kit's antenna deck, run with each diode counted only from the metal
that joins it, and fails on any gate over the limit.

The deck writes one marker a gate for each layer at which its cumulative ratio is over the
limit. Markers of the cumulative metal rule (Ant.b) up to --stand (220, against the limit of
200) are listed and stand; any other marker fails. A report that is missing, holds no
categories, or has a marker that cannot be read fails too, and so does a deck without the
strict edits.

Usage: python3 scripts/antenna_report.py --deck STRICT.drc [--stand 220] REPORT.lyrdb
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

# The strict copy of the kit's deck carries these three edits.
STRICT_EDITS = (
    "\"put('has_diode', 0)\"",
    '{ "d" => diode, var =>',
    "area(d) > 0.16 ? 0 : area(#{var})",
)
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"antenna: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        deck = open(args.deck).read()
    except OSError as error:
        fail(f"cannot read the deck: {error}")
    for edit in STRICT_EDITS:
        if edit not in deck:
            fail(f"the deck lacks the strict edit {edit}")

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report: {error}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("the report holds no Ant.b category, so the deck did not run to its end")

    gates = {}
    failing = 0
    for item in root.find("items") or []:
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        props = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                props[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"a marker of {category} without its gate: {values}")
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match and match.group(1) in CUMULATIVE:
            key = CUMULATIVE[match.group(1)]
            if key not in props:
                fail(f"a marker of {category} without {key}: {values}")
            ratio = props[key]
            entry = gates.setdefault(polygon, [0.0, ""])
            if ratio > entry[0]:
                entry[0], entry[1] = ratio, match.group(1)
        else:
            failing += 1
            print(f"antenna: {category} at {polygon}")

    standing = 0
    for polygon, (ratio, metal) in sorted(gates.items(), key=lambda kv: -kv[1][0]):
        verdict = "stands" if ratio <= args.stand else "over"
        if ratio <= args.stand:
            standing += 1
        else:
            failing += 1
        print(f"antenna: gate {polygon[len('polygon: '):]} ratio {ratio:.0f} at {metal}, {verdict}")
    print(f"antenna: {len(gates)} gates over the cumulative limit, {standing} up to {args.stand:.0f}, "
          f"{failing} failing markers")
    if failing:
        fail(f"{failing} gates or markers over the limit")
    print("antenna: PASS")


if __name__ == "__main__":
    main()
