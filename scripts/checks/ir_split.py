#!/usr/bin/env python3
import csv
import json
import os
import sys

LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0
NETS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL ir_split: {text}")
    sys.exit(1)


def figures(path):
    try:
        with open(path) as file:
            report = json.load(file)
        found = report["figures"]
        pct = found["ir_drop_pct"]
        mv = found["ir_drop_mv"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no ir_drop_pct and ir_drop_mv in {path} ({type(error).__name__}: {error})")
    for value in (pct, mv):
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"IR figures in {path} are not numbers ({pct!r}, {mv!r})")
    return report.get("name", path), float(pct), float(mv)


# worst drop over the level's own cells; the hardened blocks' terminals are
# left out, since the command puts each block's whole current on one node at
# its centre, and the block's cells see the drop at its pins plus its own
def own_drop(directory, block_prefix, supply):
    worst = 0.0
    where = None
    for net in NETS:
        nominal = supply if net == "VDD" else 0.0
        path = os.path.join(directory, f"{net}.voltage.csv")
        try:
            with open(path, newline="") as file:
                rows = list(csv.DictReader(file))
        except OSError as error:
            fail(f"no voltages in {path} ({error})")
        cells = 0
        for number, row in enumerate(rows, start=2):
            try:
                name = row["Instance"]
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} unread: {row}")
            if name.startswith(block_prefix):
                continue
            cells += 1
            drop = abs(volts - nominal)
            if drop > worst:
                worst = drop
                where = f"{name} on {net}"
        if cells == 0:
            fail(f"no cell of the level in {path}")
    return 100.0 * worst / supply, where


if len(sys.argv) != 5:
    fail("usage: ir_split.py SLICE_REPORT TOP_REPORT TOP_IR_DIRECTORY BLOCK_PREFIX")
slice_report, top_report, top_ir, block_prefix = sys.argv[1:]

slice_name, slice_pct, slice_mv = figures(slice_report)
top_name, top_pct, top_mv = figures(top_report)
if top_pct <= 0.0:
    fail(f"{top_report} gives no drop to scale by")
supply = top_mv / 1000.0 / (top_pct / 100.0)
top_own, where = own_drop(top_ir, block_prefix, supply)

# the drops of the slice and of the top add up at the slice's cells
total = slice_pct + top_own
ok = slice_pct <= LEVEL_LIMIT and top_own <= LEVEL_LIMIT and total <= TOTAL_LIMIT
print(f"{'PASS' if ok else 'FAIL'} ir_split: {slice_name} {slice_pct:.3f}%, {top_name} {top_own:.3f}% "
      f"at its own cells ({where}; {top_pct:.3f}% with the blocks' nodes) "
      f"(each at most {LEVEL_LIMIT}%), sum {total:.3f}% (at most {TOTAL_LIMIT}%)")
sys.exit(0 if ok else 1)
