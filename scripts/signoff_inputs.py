#!/usr/bin/env python3
# Source files that one sign-off configuration reads, for its content stamp. Usage: signoff_inputs.py CONFIG
import json
import os
import sys
import tomllib


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)


def expand(path):
    if os.path.isdir(path):
        for root, _, names in os.walk(path):
            for name in names:
                yield os.path.join(root, name)
    else:
        yield path


configs = [sys.argv[1]]
inputs = set()
design = None
while configs:
    config = configs.pop()
    inputs.add(config)
    with open(config, "rb") as source:
        table = tomllib.load(source)
    configs.extend(table.get("include", []))
    design = table.get("design", design)

    # Files that the configuration names, apart from the layout's own results, which the
    # stages' stamps cover
    for value in strings(table):
        if os.path.isfile(value) and not value.startswith("build/"):
            inputs.add(value)

if design is None:
    sys.exit(f"{sys.argv[1]}: no design file")
inputs.add(design)
with open(design) as source:
    description = json.load(source)

# RTL, bench and bench data, in the ECO design too, whose sources are written by make eco-src
bench = description.get("bench") or {}
for path in description.get("files", []) + bench.get("files", []) + (bench.get("data") or []):
    inputs.update(expand(path))

print("\n".join(sorted(inputs)))
