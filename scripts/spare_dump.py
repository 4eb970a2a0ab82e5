# ======================================================================
# spare_dump.py
# Spare and tie cells of a database as a table
# ======================================================================

import os
import re
import subprocess
import sys
import tempfile

COLUMNS = ("group", "instance", "master", "x_um", "y_um", "change", "in_use")
SPARE = re.compile(r"^spare_(\d+)_")
PROPERTY = "b0_change"


# ----------------------------------------------------------------------
# Reading a dump
# ----------------------------------------------------------------------

def read_dump(path):
    rows = []
    source_name = None
    with open(path) as source:
        for line in source:
            if line.startswith("# database"):
                source_name = line.split(None, 2)[2].strip()
                continue
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "group":
                if tuple(fields) != COLUMNS:
                    raise ValueError(f"{path}: columns {fields}, expected {list(COLUMNS)}")
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}: row with {len(fields)} fields: {line.strip()}")
            row = dict(zip(COLUMNS, fields))
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
            if row["in_use"] not in ("0", "1"):
                raise ValueError(f"{path}: in_use must be 0 or 1: {line.strip()}")
            row["in_use"] = row["in_use"] == "1"
            rows.append(row)
    return source_name or path, rows


# A database is read through OpenROAD's Python, which writes the dump
def load(path):
    if not path.endswith(".odb"):
        return read_dump(path)
    with tempfile.TemporaryDirectory() as work:
        dump = os.path.join(work, "spares.tsv")
        result = subprocess.run(
            ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), path, dump],
            capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(dump):
            raise RuntimeError(f"openroad could not dump {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return read_dump(dump)


# ----------------------------------------------------------------------
# Writing a dump, inside openroad -python
# ----------------------------------------------------------------------

def loads_of(net, own):
    if net is None:
        return []
    return [iterm for iterm in net.getITerms() if iterm.getInst().getName() != own]


def in_use(inst, group_ties):
    master = inst.getMaster().getName()
    name = inst.getName()
    match = SPARE.match(name)
    group = match.group(1) if match else None
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if master.startswith("TIELO") and group is not None:
        net = outputs[0].getNet() if outputs else None
        return any(not (load.getInst().getName().startswith(f"spare_{group}_"))
                   for load in loads_of(net, name)) or bool(net and net.getBTerms())
    if master.startswith("SDFH") and group is not None:
        data = inst.findITerm("D").getNet()
        return data is not None and data.getName() != group_ties.get(group)
    for iterm in outputs:
        net = iterm.getNet()
        if net is not None and (loads_of(net, name) or net.getBTerms()):
            return True
    return False


def write_dump(database_path, dump_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    group_ties = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match and inst.getMaster().getName().startswith("TIELO"):
            net = inst.findITerm("L").getNet()
            if net is not None:
                group_ties[match.group(1)] = net.getName()

    with open(dump_path, "w") as dump:
        dump.write(f"# database {database_path}\n")
        dump.write("\t".join(COLUMNS) + "\n")
        for inst in block.getInsts():
            name = inst.getName()
            match = SPARE.match(name)
            prop = odb.dbStringProperty.find(inst, PROPERTY)
            if not match and prop is None:
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2 / units
            y = (box.yMin() + box.yMax()) / 2 / units
            row = (match.group(1) if match else "-", name, inst.getMaster().getName(),
                   f"{x:.3f}", f"{y:.3f}", prop.getValue() if prop else "-",
                   "1" if in_use(inst, group_ties) else "0")
            dump.write("\t".join(row) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python spare_dump.py DATABASE DUMP")
    write_dump(sys.argv[1], sys.argv[2])
