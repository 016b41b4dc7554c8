#!/usr/bin/env python3
"""Newest complete database of a flow's results folders (base and variants), at placement or later."""
import os
import sys
import time

STAGES = ["3_place", "4_cts", "5_1_grt", "5_route", "6_final"]

# The flow writes a database in place, so one changed in the last minute may still be open.
SETTLE_SECONDS = 60


def newest_database(folders):
    found = []
    for folder in folders:
        for stage in STAGES:
            path = os.path.join(folder, stage + ".odb")
            if os.path.isfile(path) and os.path.getsize(path) > 0 and time.time() - os.path.getmtime(path) >= SETTLE_SECONDS:
                found.append((os.path.getmtime(path), path))
    return max(found)[1] if found else None


if __name__ == "__main__":
    database = newest_database(sys.argv[1:])
    if database is None:
        sys.exit(f"newest_database.py: no complete database at placement or later in {' '.join(sys.argv[1:])}")
    print(database)
