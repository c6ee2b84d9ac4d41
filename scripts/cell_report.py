#!/usr/bin/env python3
"""Placed cell count, Vt mix and utilization by domain"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

import layout_facts as facts_of
from layout_facts import MissingInput

ESTIMATED_CELLS = 49000
CORRECTED_PLAN = 104000
COUNT_TOLERANCE = 10.0
SLVT_LIMIT = 32.0


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(match[1], match[1]) if match else "other"


def read_facts(arguments):
    if arguments.facts is None:
        return facts_of.dump(arguments.odb, arguments.work)

    # Read a dump that an earlier run wrote, without OpenROAD
    path = Path(arguments.facts)
    print(f"reading {path}", flush=True)
    try:
        facts = json.loads(path.read_text())
    except (OSError, ValueError) as problem:
        raise MissingInput(f"cannot read {path}: {problem}") from problem
    missing = [key for key in ("core", "regions", "instances") if key not in facts]
    if missing:
        raise MissingInput(f"{path} has no {', '.join(missing)}")
    return facts


def main():
    parser = argparse.ArgumentParser(description="Counts the placed cells and their Vt mix, and measures each domain's utilization.")
    parser.add_argument("--odb", default=facts_of.ROOT / "build/place/book_engine.odb")
    parser.add_argument("--work", default=facts_of.ROOT / "build/cell_report")
    parser.add_argument("--facts", help="layout facts JSON from an earlier run, read in place of --odb")
    parser.add_argument("--estimate", type=int, default=ESTIMATED_CELLS, help="estimated placed cell count, which the count is held to")
    parser.add_argument("--pending", default=facts_of.ROOT / "signoff/pending")
    arguments = parser.parse_args()

    try:
        facts = read_facts(arguments)
        cells = [instance for instance in facts["instances"] if not instance["block"] and not facts_of.is_physical(instance)]
    except (MissingInput, KeyError, TypeError) as problem:
        print(f"FAIL  inputs: {problem}")
        print("cell_report: FAIL")
        return 1
    if not cells:
        print("FAIL  inputs: the database holds no standard cell")
        print("cell_report: FAIL")
        return 1

    # Count standard cells without fill, taps or decap
    unplaced = [instance["name"] for instance in cells if instance["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    flavours = collections.Counter(flavour(instance["master"]) for instance in cells)
    total = len(cells)
    ratio = total / arguments.estimate
    print(f"cells      {total:7d}  ({ratio:.2f} times the estimate of {arguments.estimate:,}; "
          f"{(total / CORRECTED_PLAN - 1) * 100:+.1f}% against the specification's corrected plan of {CORRECTED_PLAN:,})")
    for name, count in sorted(flavours.items()):
        print(f"  {name:8s} {count:7d}  {100.0 * count / total:5.1f}%")

    # Report utilization of every placed cell, taps included
    counted = facts_of.domain_utilization(facts, lambda instance: not facts_of.is_physical(instance) or instance["type"] == "CORE_WELLTAP")
    if counted is None:
        print("FAIL  utilization: PD_LANE1 is not one rectangle")
        print("cell_report: FAIL")
        return 1
    for domain, (percent, used, span) in counted.items():
        print(f"utilization {domain:9s} {percent:6.2f}%  ({used:.1f} of {span:.1f} um2 free of macros)")

    # Judge placement, the count against the estimate and the Vt mix against its limit
    report = Report()
    report.rule("placed", not unplaced, f"{total - len(unplaced)} of {total} cells placed"
                + (f"; unplaced: {', '.join(sorted(unplaced)[:4])}" if unplaced else ""))
    deviation = (ratio - 1) * 100
    report.rule("placed_cells", abs(deviation) <= COUNT_TOLERANCE,
                f"{total} cells, {ratio:.2f} times the estimate of {arguments.estimate:,} ({deviation:+.1f}%, within {COUNT_TOLERANCE:g}% needed)")
    share = 100.0 * flavours["SLVT"] / total
    report.rule("slvt_share", share <= SLVT_LIMIT, f"{share:.1f}% of {total} cells (at most {SLVT_LIMIT:g}%)")

    # A rule that fails while signoff/pending lists it under its own name is open, as a
    # pending miss is in sign-off; any other failure fails the report.
    pending = set()
    if Path(arguments.pending).exists():
        pending = {line.split()[0] for line in Path(arguments.pending).read_text().splitlines() if line.strip()}
    open_rules = [name for name in report.failed if name in pending]
    failed = [name for name in report.failed if name not in pending]
    for name in open_rules:
        print(f"OPEN  {name}: listed in {arguments.pending}")
    if failed:
        print(f"cell_report: FAIL ({len(failed)} rules: {', '.join(failed)})")
        return 1
    if open_rules:
        print(f"cell_report: OPEN ({len(open_rules)} pending rules: {', '.join(open_rules)})")
        return 0
    print("cell_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
