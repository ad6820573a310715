#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py          Design file of a patched source tree
# -----------------------------------------------------------------------------

"""Rewrite the design.json of a patched copy so that it names the copy.

Sign-off reads every path of a design file from the project's root, so the
copy's files, bench data, specification, model and flow settings get the
copy's folder in front, and every bench run reads its cases from the copy.
"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree", help="patched copy, relative to the project's root")
    arguments = parser.parse_args()
    tree = Path(arguments.tree)
    path = tree / "design.json"
    design = json.loads(path.read_text())

    def moved(name):
        return str(tree / name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={tree / 'tests/cases'}" for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

    for name in design["files"] + bench["files"] + bench["data"]:
        if not Path(name).exists():
            raise SystemExit(f"eco_design: {name} is missing from the copy")
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{path}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
