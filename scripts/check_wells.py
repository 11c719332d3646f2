#!/usr/bin/env python3
"""The kit's NWell rules on the block's own GDS, with the SRAM layouts in place."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
    report = os.path.join(args.work, "wells.lyrdb")
    log = os.path.join(args.work, "wells.log")
    if os.path.exists(report):
        os.remove(report)

    # Front-end table for the wells only, with its connectivity rules
    options = {
        "input": os.path.abspath(args.gds),
        "report": report,
        "topcell": args.top,
        "run_mode": "deep",
        "threads": "1",
        "no_feol": "true",
        "no_beol": "true",
        "no_offgrid": "true",
        "no_angle": "true",
        "no_pin": "true",
        "no_forbidden": "true",
        "tables": "nwell nbulay",
    }
    command = ["klayout", "-b", "-r", deck]
    for key, value in options.items():
        command += ["-rd", f"{key}={value}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "completed in" not in text or "Executing rule NW.b1" not in text:
        print(f"FAIL: the deck did not finish its NWell table (exit {result.returncode}), see {log}")
        return 1

    try:
        items = ElementTree.parse(report).getroot().find("items")
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: no readable report {report}: {error}")
        return 1
    counts = {}
    for item in items if items is not None else []:
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1

    if counts:
        for rule, count in sorted(counts.items()):
            print(f"FAIL: {rule}: {count} markers in {args.gds}")
        return 1
    print(f"PASS: check-wells: no NWell marker in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
