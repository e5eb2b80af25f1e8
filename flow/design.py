#!/usr/bin/env python3
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(f"TOP = {design['top']}")
print(f"RTL_FILES = {' '.join(design['files'])}")
print(f"RTL_INCLUDES = {' '.join(design.get('inc') or [])}")
print(f"RTL_DEFINES = {' '.join(design.get('defines') or [])}")
