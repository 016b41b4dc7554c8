#!/usr/bin/env python3
"""Source files of a design file, globs expanded in order and each file once."""
import glob
import json
import sys

files = []
for pattern in json.load(open(sys.argv[1]))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"design_files.py: nothing matches {pattern}")
    files += [name for name in matches if name not in files]
print(" ".join(files))
