# The clock rule on the routed database (openroad -python). Each net that the clock-tree stage
# put under the wide rule (clock_rule_nets.txt) must still carry it in the final database, every
# wire of such a net must be at least the rule's width on its layer, and a net whose wires span more
# than ten gcells must run on M6 or M7. The global route's own check (GRT-0273) sees only the first
# global route; the ECO's routes come after it.
#
# Environment: RULE_DB (database), RULE_NETS (the stage's list of rule nets), RULE_LEVEL (name for
# the report), RULE_CSV (per-net figures written here).
import csv
import os

import odb

GCELL_UM = 0.57
SPAN_GCELLS = 10
TRUNK_LAYERS = ("M6", "M7")


def fail(message):
    print(f"clock rule: FAIL {message}", flush=True)
    os._exit(1)


db_path = os.environ.get("RULE_DB", "")
list_path = os.environ.get("RULE_NETS", "")
level = os.environ.get("RULE_LEVEL", "level")
for path in (db_path, list_path):
    if not os.path.isfile(path):
        fail(f"missing input {path!r}")

names = [line.strip() for line in open(list_path) if line.strip() and not line.startswith("#")]
if not names:
    fail(f"{list_path} names no net")

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()

problems = []
rows = []
for name in names:
    net = block.findNet(name)
    if net is None:
        problems.append(f"{name}: not in the database")
        continue
    rule = net.getNonDefaultRule()
    if rule is None:
        problems.append(f"{name}: has lost its non-default rule")
        continue
    widths = {}
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            widths[layer.getName()] = layer_rule.getWidth()
    wire = net.getWire()
    if wire is None:
        problems.append(f"{name}: has no routed wire")
        continue
    length = {}
    narrow = {}
    xs = []
    ys = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            run = max(shape.getDX(), shape.getDY())
            length[layer] = length.get(layer, 0) + run
            xs += [shape.xMin(), shape.xMax()]
            ys += [shape.yMin(), shape.yMax()]
            if layer not in widths:
                problems.append(f"{name}: wire on {layer}, where the rule gives no width")
            elif width < widths[layer]:
                narrow[layer] = narrow.get(layer, 0) + run
    if not xs:
        problems.append(f"{name}: has no wire segment")
        continue
    span_um = max(max(xs) - min(xs), max(ys) - min(ys)) / dbu
    total_um = sum(length.values()) / dbu
    trunk_um = sum(length.get(layer, 0) for layer in TRUNK_LAYERS) / dbu
    narrow_um = sum(narrow.values()) / dbu
    if narrow:
        layers = ", ".join(f"{layer} {run / dbu:.2f} um" for layer, run in sorted(narrow.items()))
        problems.append(f"{name}: wire below the rule's width ({layers})")
    if span_um > SPAN_GCELLS * GCELL_UM and trunk_um == 0:
        problems.append(f"{name}: spans {span_um:.1f} um with no wire on M6 or M7")
    rows.append([name, f"{span_um:.2f}", f"{total_um:.2f}", f"{trunk_um:.2f}", f"{narrow_um:.2f}"])

out_csv = os.environ.get("RULE_CSV")
if out_csv:
    with open(out_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "span_um", "wire_um", "m6_m7_um", "below_rule_width_um"])
        writer.writerows(rows)

total = sum(float(row[2]) for row in rows)
trunk = sum(float(row[3]) for row in rows)
print(f"clock rule: {level}: {len(names)} rule nets, {len(rows)} routed and read, "
      f"{total:.1f} um of wire, {trunk:.1f} um on M6 and M7")
if problems:
    for problem in problems:
        print(f"clock rule: {level}: {problem}")
    fail(f"{level}: {len(problems)} problems")
print(f"clock rule: PASS {level}", flush=True)
