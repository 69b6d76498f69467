#!/usr/bin/env python3
"""Points a patched design description at the revision B copy: designs.py COPY NAME..."""
import json
import os
import sys

copy = sys.argv[1]
copied = {"rtl", "tb", "tests"}


def moved(path):
    return os.path.join(copy, path) if path.split("/", 1)[0] in copied else path


def rewrite(node):
    if isinstance(node, dict):
        return {key: rewrite(value) for key, value in node.items()}
    if isinstance(node, list):
        return [rewrite(value) for value in node]
    if isinstance(node, str) and "/" in node:
        return moved(node)
    return node


for name in sys.argv[2:]:
    path = os.path.join(copy, "designs", f"{name}.json")
    design = rewrite(json.load(open(path)))
    for file in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(file):
            sys.exit(f"designs: {path} names {file}, which is missing")
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"designs: {path} points into {copy}")
