#!/usr/bin/env python3
# ============================================================================
# design_files.py : print the RTL file list of a design description
# ============================================================================
#
# usage: design_files.py DESIGN_JSON [--drop FILE...]

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--drop", nargs="*", default=[])
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

print(" ".join(name for name in design["files"] if name not in arguments.drop))
