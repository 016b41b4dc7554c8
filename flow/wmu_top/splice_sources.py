#!/usr/bin/env python3
"""Puts the bump feed points that bumps.tcl wrote into the [power] table of each IR variant."""
import sys

BEGIN = "# Bump feed points (written by make top-bumps from flow/wmu_top/bumps.tcl; do not edit)"
END = "# End of bump feed points"

sources_file, *variants = sys.argv[1:]
lines = [line for line in open(sources_file).read().splitlines() if line.startswith("sources.")]
if len(lines) != 2:
    sys.exit(f"splice_sources.py: {sources_file} holds {len(lines)} sources lines, 2 expected")

for variant in variants:
    text = open(variant).read().splitlines()
    if BEGIN in text:
        start = text.index(BEGIN)
        end = text.index(END)
        text[start:end + 1] = []
    if "[power]" not in text:
        sys.exit(f"splice_sources.py: {variant} has no [power] table")
    at = len(text)
    for index in range(text.index("[power]") + 1, len(text)):
        if text[index].startswith("["):
            at = index
            break
    while at > 0 and text[at - 1] == "":
        at -= 1
    text[at:at] = [BEGIN, *lines, END]
    open(variant, "w").write("\n".join(text) + "\n")
    points = sum(line.count("[") - 1 for line in lines)
    print(f"splice_sources.py: {variant} fed at {points} points")
