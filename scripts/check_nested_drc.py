# ============================================================================
# check_nested_drc.py
# Top DRC markers that lie over the banks' SRAMs
# ============================================================================

# Run as: klayout -zz -rd gds=TOP_GDS -rd lef=SRAM_LEF -rd drc=DRC_FOLDER
#         -rd rules=RULE[,RULE] -r scripts/check_nested_drc.py
# The SRAM has no layout, so each bank's GDS holds it as an empty cell.
# The bank's own sign-off draws the SRAM's pins as a black box, but the
# top's does not draw a black box inside a hardened block, and the bank's
# via arrays onto the SRAM's M4 supply pins then stand alone there. This
# check passes only if every marker of the named rules lies over an SRAM
# outline, and fails on any other marker of those rules, on a rule with no
# marker at all, or on a folder without window reports.

import glob
import re
import sys

import pya


def fail(message):
    print("nested drc: " + message)
    print("NESTED DRC FAIL")
    sys.exit(1)


rule_names = [name for name in rules.split(",") if name]
layout = pya.Layout()
layout.read(gds)

# ---------------------------------------------------------------- SRAM outlines
width = height = None
sram_name = None
for line in open(lef, encoding="utf-8"):
    match = re.match(r"MACRO\s+(\S+)\s*$", line)
    if match and sram_name is None:
        sram_name = match.group(1)
    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if match:
        width, height = float(match.group(1)), float(match.group(2))
        break
if width is None:
    fail("no SIZE in %s" % lef)

outlines = []
instances = layout.top_cell().begin_instances_rec()
while not instances.at_end():
    if instances.inst_cell().name == sram_name:
        place = instances.dtrans() * instances.inst_dtrans()
        outlines.append(pya.DBox(0, 0, width, height).transformed(place))
    instances.next()
if not outlines:
    fail("no %s instance in %s" % (sram_name, gds))

# ---------------------------------------------------------------- markers
reports = glob.glob(drc + "/window*.lyrdb")
if not reports:
    fail("no window reports in %s" % drc)

counts = {name: [0, 0] for name in rule_names}
for report in reports:
    text = open(report, encoding="utf-8").read()
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'([^']*)'</category>", item)
        if category is None or category.group(1) not in counts:
            continue
        corners = [float(value) for value in re.findall(r"-?\d+\.?\d*", item.split("<value>", 1)[-1].split("</value>", 1)[0])]
        if len(corners) < 4:
            fail("unread marker in %s" % report)
        x = sum(corners[0::2]) / len(corners[0::2])
        y = sum(corners[1::2]) / len(corners[1::2])
        counts[category.group(1)][0] += 1
        if any(box.left <= x <= box.right and box.bottom <= y <= box.top for box in outlines):
            counts[category.group(1)][1] += 1

# ---------------------------------------------------------------- verdict
failed = False
for name, (total, over) in counts.items():
    status = "ok" if total and total == over else "FAIL"
    failed = failed or status == "FAIL"
    print("%-4s %s: %d markers in %d windows, %d over the %d SRAM outlines" % (
        status, name, total, len(reports), over, len(outlines)))
print("NESTED DRC %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
