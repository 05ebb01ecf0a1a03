#!/usr/bin/env python3
# =============================================================================
# relocate_design.py
# Design description of a patched source copy
# =============================================================================

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
args = parser.parse_args()

# Paths in a design description count from the project root, so those of
# the copy get its folder in front. The specification stays the project's.
root   = pathlib.PurePosixPath(args.root)
design = json.load(open(args.design))


def moved(path):
    return str(root / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"]   = [moved(path) for path in design.get("inc") or []]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"]   = [moved(path) for path in bench.get("inc") or []]
bench["data"]  = [moved(path) for path in bench.get("data") or []]
print(json.dumps(design, indent=2))
