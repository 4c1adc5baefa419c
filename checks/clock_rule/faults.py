# Faulty inputs for the clock-rule check (openroad -python): a copy of the routed database in which
# the longest rule net has lost its rule, and a signal net routed at default width on M6 and one that
# spans 20 um below M6 have been put under the rule, with a rule-net list that names all three.
# The check must fail on each.
#
# Environment: RULE_DB, RULE_NETS (as for the check), RULE_FAULT_DIR (written here).
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["RULE_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
out = os.environ["RULE_FAULT_DIR"]
os.makedirs(out, exist_ok=True)

names = [line.strip() for line in open(os.environ["RULE_NETS"]) if line.strip()]
rule_nets = [block.findNet(name) for name in names]
rule = rule_nets[0].getNonDefaultRule()


def m6_length(net):
    wire = net.getWire()
    if wire is None:
        return 0
    total = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia() and shape.getTechLayer().getName() == "M6":
                total += max(shape.getDX(), shape.getDY())
    return total


def span(net):
    xs = []
    ys = []
    for term in net.getITerms():
        found, x, y = term.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    return max(max(xs) - min(xs), max(ys) - min(ys)) if xs else 0


def trunk_layers(net):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia() and shape.getTechLayer().getName() in ("M6", "M7"):
                return True
    return False


stripped = max(rule_nets, key=m6_length)
stripped.setNonDefaultRule(None)

signal = None
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and net.getNonDefaultRule() is None and m6_length(net) > 5000:
        signal = net
        break
if signal is None:
    raise SystemExit("clock rule faults: no signal net with 5 um on M6")
signal.setNonDefaultRule(rule)

# a signal net that spans over 20 um on the lower layers alone
low = None
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None or net.getWire() is None:
        continue
    if span(net) > 20000 and not trunk_layers(net):
        low = net
        break
if low is None:
    raise SystemExit("clock rule faults: no signal net of 20 um off M6 and M7")
low.setNonDefaultRule(rule)

odb.write_db(db, f"{out}/rule_fault.odb")
with open(f"{out}/rule_nets.txt", "w") as handle:
    handle.write("\n".join(names + [signal.getName(), low.getName()]) + "\n")
print(f"clock rule faults: {stripped.getName()} without its rule, {signal.getName()} and {low.getName()} under it")
