# ======================================================================
# tree_design.py
# Points a patched tree's design.json at its own files
# ======================================================================

import json
import os
import sys

# Sign-off reads design.json paths from the project root, so the tree's
# sources get the tree's path in front. The specification and the flow
# configuration are not copied and keep their root paths.
tree = sys.argv[1]
design_path = os.path.join(tree, "design.json")
tree_prefixes = ("rtl/", "tb/", "model/", "tests/", "constraints/")


def in_tree(path):
    if path.startswith(tree_prefixes):
        return os.path.join(tree, path)
    return path


with open(design_path) as source:
    design = json.load(source)

for key in ("files", "inc", "verilog"):
    if design.get(key):
        design[key] = [in_tree(path) for path in design[key]]

for key in ("files", "inc", "data"):
    if design["bench"].get(key):
        design["bench"][key] = [in_tree(path) for path in design["bench"][key]]

if design.get("model"):
    design["model"] = in_tree(design["model"])

if design.get("flow") and design["flow"].get("sdc"):
    design["flow"]["sdc"] = [in_tree(path) for path in design["flow"]["sdc"]]

missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
if missing:
    sys.exit("tree_design.py: missing in the tree: " + " ".join(missing))

with open(design_path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
