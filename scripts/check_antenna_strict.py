#!/usr/bin/env python3
# ============================================================================
# check_antenna_strict.py : verdict on a report of the stricter antenna deck
# ============================================================================

# Reads the marker database that the kit's antenna deck, made stricter
# (flow/checks.mk, antenna-strict), wrote for a final GDS. That deck
# credits a diode or driver only at the layers that join it to the gate.
# The sign-off command's closing notes let a ratio up to 10% over the
# rule's limit stand (220 against 200), so a marker of a cumulative
# metal or via rule fails when its ratio is over 1.1 times the limit that
# the rule's description gives. A marker of any other rule (poly, contact,
# diode size) fails whatever its value. A missing or unreadable report, a
# category without a limit, or a marker without its ratio fails the check:
# nothing is skipped.
#
# python3 scripts/check_antenna_strict.py REPORT.lyrdb [--allowance 1.1]

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's property that holds the cumulative ratio of each rule's layer.
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def ratio_property(category):
    match = re.fullmatch(r"Ant\.([be])_(\w+)", category)
    if match and match.group(2) in METAL_RATIOS:
        return METAL_RATIOS[match.group(2)]
    match = re.fullmatch(r"Ant\.([df])_(\w+)", category)
    if match and match.group(2) in VIA_RATIOS:
        return VIA_RATIOS[match.group(2)]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--allowance", type=float, default=1.1)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{args.report} has no categories or items section")

    limits = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if ratio_property(name):
            match = re.search(r"= (\d+(?:\.\d+)?)\.?$", description.strip())
            if not match:
                fail(f"no limit in the description of {name}: {description!r}")
            limits[name] = float(match.group(1))
    if not limits:
        fail(f"{args.report} lists no cumulative antenna rule")

    worst = {}
    findings = []
    count = 0
    for item in items.iter("item"):
        count += 1
        category = (item.findtext("category") or "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        place = re.search(r"\(([-\d.]+),([-\d.]+);", values)
        where = f"({place.group(1)}, {place.group(2)})" if place else "(no place)"
        prop = ratio_property(category)
        if prop is None:
            findings.append(f"{category} at {where}: a marker of a rule without a ratio")
            continue
        if category not in limits:
            fail(f"marker of {category}, which the report's categories do not list")
        match = re.search(r"\[#" + prop + r"\] float: ([-\d.e+]+)", values)
        if not match:
            fail(f"marker of {category} at {where} without its ratio {prop}")
        ratio = float(match.group(1))
        if ratio > worst.get(category, (0.0, ""))[0]:
            worst[category] = (ratio, where)
        if ratio > args.allowance * limits[category]:
            findings.append(f"{category} at {where}: {ratio:.1f} over {args.allowance * limits[category]:.1f}"
                            f" (limit {limits[category]:.1f})")

    print(f"antenna_strict: {count} markers in {args.report}")
    for category in sorted(worst):
        ratio, where = worst[category]
        print(f"  worst {category}: {ratio:.1f} at {where} (limit {limits[category]:.1f})")
    if findings:
        for finding in findings:
            print(f"  {finding}")
        fail(f"{len(findings)} markers over {args.allowance:.2f} times their limit or of rules without a ratio")
    print(f"PASS antenna_strict: no marker over {args.allowance:.2f} times its limit")


if __name__ == "__main__":
    main()
