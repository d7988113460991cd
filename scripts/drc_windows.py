# ============================================================================
# drc_windows.py
# Windows and judged markers of sign-off DRC draws
# ============================================================================

# Run as: klayout -zz -rd runs="OUT1 OUT2 ..." -r scripts/drc_windows.py
# Each OUT is a sign-off run folder with a drc/ subfolder. A window is
# known by the extent of its GDS clip, and the union over the draws is
# what they covered together.

import json
import os
import sys

import klayout.db as db

# A window's clip carries whole shapes that cross its edge, so its place is
# taken as the median centre of its layers' extents, without the outline
# layer, and snapped to the grid of windows that sign-off's count implies.
# It is an estimate: two clips may fall on one grid place.
def window_grid(count, width, height):
    pairs = [(columns, count // columns) for columns in range(1, count + 1) if count % columns == 0]
    return min(pairs, key=lambda pair: abs((width / pair[0]) / (height / pair[1]) - 1))


folders = runs.split()
union = set()
total = None
for folder in folders:
    drc = os.path.join(folder, "drc")
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    checks = report["checks"]
    check = checks["drc"] if isinstance(checks, dict) else [c for c in checks if c.get("name") == "drc"][0]
    for note in check.get("notes", []):
        if "windows" in note:
            total = int(note.split(" of the die's ")[1].split()[0])
    if total is None:
        print(f"DRC WINDOWS FAIL: no window count in {folder}/report.json")
        sys.exit(1)

    windows = set()
    for name in sorted(os.listdir(drc)):
        if not (name.startswith("window") and name.endswith(".gds")):
            continue
        layout = db.Layout()
        layout.read(os.path.join(drc, name))
        top = layout.top_cell()
        die = top.dbbox()
        centres_x = []
        centres_y = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box == die:
                continue
            centres_x.append(box.center().x)
            centres_y.append(box.center().y)
        centres_x.sort()
        centres_y.sort()
        columns, rows = window_grid(total, die.width(), die.height())
        column = min(columns - 1, int((centres_x[len(centres_x) // 2] - die.left) / (die.width() / columns)))
        row = min(rows - 1, int((centres_y[len(centres_y) // 2] - die.bottom) / (die.height() / rows)))
        windows.add((column, row))
    if not windows:
        print(f"DRC WINDOWS FAIL: no window clips in {drc}")
        sys.exit(1)
    judged = {}
    for item in check["items"]:
        if item["name"].startswith("rule/") and item["status"] != "pass":
            judged[item["name"][5:]] = item["text"]
    union |= windows
    rules = ", ".join(f"{rule} ({text.split()[0]})" for rule, text in sorted(judged.items())) or "none"
    print(f"{folder}: {len(windows)} windows, judged markers by rule: {rules}")

print(f"DRC WINDOWS: {len(union)} distinct windows of {total} covered by {len(folders)} draws")
