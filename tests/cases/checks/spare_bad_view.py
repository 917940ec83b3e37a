#!/usr/bin/env python3
"""Write a copy of the spare list that calls the first used spare free."""

import csv
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        header = handle.readline()
        rows = list(csv.DictReader(handle))
    used = [row for row in rows if row["kind"] != "hold" and row["function"] != "free"]
    if not used:
        raise SystemExit(f"{source}: no used spare to call free")
    used[0]["function"] = "free"
    used[0]["net"] = ""
    with open(target, "w", newline="") as handle:
        handle.write(header)
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"spare_bad_view: {used[0]['instance']} called free in {target}")


if __name__ == "__main__":
    main()
