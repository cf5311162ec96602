"""Applies an eco_diff.py edit list to a database in memory and reports whatever does not fit.

Usage: openroad -python -no_init -exit eco/eco_diff_apply_check.py DATABASE.odb EDITS.json

Nothing is written: the check reads the database, makes every edit as the physical
ECO stage would, and fails where a name, master, pin or starting net is not what the
edit list says, where a removed cell still drives a load, or where a new cell is left
with an open input.
"""
import json
import sys

import odb


def main(database_path, edits_path):
    with open(edits_path) as handle:
        edits = json.load(handle)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, database_path)
    if database is None:
        print(f"apply check: cannot read {database_path}")
        return 1
    block = database.getChip().getBlock()
    problems = []

    created_nets = {}
    for name in edits["nets"]:
        if block.findNet(name) is not None:
            problems.append(f"net {name} exists already")
            continue
        created_nets[name] = odb.dbNet_create(block, name)

    def net_of(name):
        net = block.findNet(name)
        if net is None:
            problems.append(f"net {name} is not in the database")
        return net

    for entry in edits["insts"]:
        name = entry["name"]
        master = database.findMaster(entry["master"])
        if master is None:
            problems.append(f"{name}: no master {entry['master']}")
            continue
        if block.findInst(name) is not None:
            problems.append(f"instance {name} exists already")
            continue
        inst = odb.dbInst_create(block, master, name)
        signal_pins = {mterm.getName() for mterm in master.getMTerms()
                       if mterm.getSigType() not in ("POWER", "GROUND")}
        if set(entry["pins"]) != signal_pins:
            problems.append(f"{name}: pins {sorted(entry['pins'])} against the master's {sorted(signal_pins)}")
        for pin, net_name in entry["pins"].items():
            if net_name is None:
                continue
            iterm = inst.findITerm(pin)
            net = net_of(net_name)
            if iterm is not None and net is not None:
                iterm.connect(net)

    for entry in edits["connect"]:
        inst = block.findInst(entry["inst"])
        if inst is None:
            problems.append(f"connect: no instance {entry['inst']}")
            continue
        iterm = inst.findITerm(entry["pin"])
        if iterm is None:
            problems.append(f"connect: {entry['inst']} has no pin {entry['pin']}")
            continue
        current = iterm.getNet()
        current_name = current.getName() if current is not None else None
        if current_name != entry["from"]:
            problems.append(f"connect: {entry['inst']}/{entry['pin']} is on {current_name}, not {entry['from']}")
        net = net_of(entry["to"])
        if net is not None:
            iterm.disconnect()
            iterm.connect(net)

    removed = set(edits["remove"])
    for name in edits["remove"]:
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"remove: no instance {name}")
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            loads = [other for other in net.getITerms()
                     if other.getInst().getName() not in removed and other.isInputSignal()
                     and other.getInst().getMaster().getName() != "sg13g2_antennanp"]
            if loads or net.getBTerms():
                problems.append(f"remove: {name} still drives {net.getName()}")
    for name in edits["remove"]:
        inst = block.findInst(name)
        if inst is not None:
            odb.dbInst_destroy(inst)

    for entry in edits["insts"]:
        inst = block.findInst(entry["name"])
        if inst is None:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None:
                problems.append(f"{entry['name']}: input {iterm.getMTerm().getName()} is open")

    if problems:
        print(f"apply check: {len(problems)} problems")
        for problem in problems[:50]:
            print(f"  {problem}")
        return 1
    print(f"apply check: passed: {len(edits['nets'])} nets and {len(edits['insts'])} cells created, "
          f"{len(edits['connect'])} pins moved, {len(edits['remove'])} cells removed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
