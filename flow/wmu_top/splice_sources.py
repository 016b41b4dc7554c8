#!/usr/bin/env python3
"""Puts the bump feed points that bumps.tcl wrote into the [power] table of each IR variant.
With --check it writes nothing and fails if a variant's points differ from the file's."""
import sys

BEGIN = "# Bump feed points (written by make top-bumps from flow/wmu_top/bumps.tcl; do not edit)"
END = "# End of bump feed points"

args = sys.argv[1:]
check = "--check" in args
if check:
    args.remove("--check")
sources_file, *variants = args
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
    new = "\n".join(text) + "\n"
    points = sum(line.count("[") - 1 for line in lines)
    if check:
        if new != open(variant).read():
            sys.exit(f"splice_sources.py: {variant} does not hold the {points} feed points of {sources_file}; run make top-bumps")
        print(f"splice_sources.py: {variant} holds the {points} feed points of {sources_file}")
        continue
    open(variant, "w").write(new)
    print(f"splice_sources.py: {variant} fed at {points} points")
