import re
import sys
import xml.etree.ElementTree as tree

# The sign-off command's closing notes (section ihp-sg13g2) let a metal ratio of up to 220 stand
# against the kit's limit of 200. Every other marker of the stricter deck fails.
METAL_LIMIT = 200.0
METAL_ALLOWED = 220.0

# cumulative ratio that each rule compares, as the deck names it
METAL_RATIOS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}

PROPERTY = re.compile(r"\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"polygon: \((-?[\d.]+),(-?[\d.]+);")


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


report = sys.argv[1]
try:
    database = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"no report database ({error})")

items = database.find("items")
if items is None:
    fail(f"{report} has no items section")

markers = []
for item in items.findall("item"):
    rule = item.findtext("category", "").strip("'")
    where = None
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:"):
            match = POLYGON.match(text)
            if match:
                where = (float(match.group(1)), float(match.group(2)))
            continue
        match = PROPERTY.match(text)
        if not match:
            fail(f"unread value '{text}' in a marker of {rule}")
        ratios[match.group(1)] = float(match.group(2))
    if where is None:
        fail(f"a marker of {rule} has no polygon")
    key = METAL_RATIOS.get(rule) or VIA_RATIOS.get(rule)
    if key is not None and key not in ratios:
        fail(f"a marker of {rule} carries no {key}")
    markers.append((rule, where, ratios.get(key)))

by_rule = {}
for rule, where, ratio in markers:
    by_rule[rule] = by_rule.get(rule, 0) + 1
gates = {where for rule, where, ratio in markers}
print(f"antenna_strict: {len(markers)} markers on {len(gates)} gates")
for rule in sorted(by_rule):
    print(f"  {rule:18s} {by_rule[rule]}")

metal = [marker for marker in markers if marker[0] in METAL_RATIOS]
if metal:
    rule, where, ratio = max(metal, key=lambda marker: marker[2])
    print(f"worst metal ratio {ratio:.1f} ({rule}, gate at {where[0]:.2f}, {where[1]:.2f} um)")
else:
    print(f"worst metal ratio below {METAL_LIMIT:.0f}, since the deck marks none at or above it")

# a gate is counted once, at its worst marker
failing = {}
for rule, where, ratio in markers:
    if rule in METAL_RATIOS and ratio <= METAL_ALLOWED:
        continue
    worst = failing.get(where)
    if worst is None or (ratio or 0.0) > (worst[1] or 0.0):
        failing[where] = (rule, ratio)
for where, (rule, ratio) in sorted(failing.items())[:20]:
    shown = f"{rule} ratio {ratio:.1f}" if ratio is not None else rule
    print(f"  over the allowance: {shown}, gate at {where[0]:.2f}, {where[1]:.2f} um")

if failing:
    fail(f"past the allowance at {len(failing)} of the {len(gates)} gates with markers (a metal ratio above "
         f"{METAL_ALLOWED:.0f}, or another rule)")
print(f"PASS antenna_strict: every marker is a metal ratio of at most {METAL_ALLOWED:.0f} against the limit of "
      f"{METAL_LIMIT:.0f}, which the closing notes let stand")
