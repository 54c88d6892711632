"""Antenna report of a KLayout report database."""

import argparse
import re
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--allow", type=float, default=200.0, help="highest ratio that may stand")
    args = parser.parse_args()

    # Read the database, which must list the deck's rules
    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL  boundary antenna: no readable report: {error}")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"FAIL  boundary antenna: the report lists no antenna rules ({len(rules)} categories)")
        return 1
    items = root.find("items")
    items = [] if items is None else list(items)

    # Sort the violations into those that may stand and the rest
    failed = 0
    standing = 0
    shown_lines = 0
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        ratios = [float(number) for number in re.findall(r"ratio[^0-9]*([0-9.]+)", text, re.I)]
        ratio = max(ratios) if ratios else None
        if ratio is not None and ratio <= args.allow:
            standing += 1
        else:
            failed += 1
            if shown_lines < 20:
                shown = "unread" if ratio is None else f"{ratio:.1f}"
                print(f"  fails   {rule}  ratio {shown}  {text[:100]}")
                shown_lines += 1
    print(f"boundary antenna: {len(rules)} rules, {len(items)} violations, {standing} within {args.allow:g}")
    if failed:
        print(f"FAIL  boundary antenna: {failed} violations over {args.allow:g} or unread")
        return 1
    print("PASS  boundary antenna")
    return 0


if __name__ == "__main__":
    sys.exit(main())
