#!/usr/bin/env python3
import argparse
import mmap
import os
import sys

WITHDRAWN = b"fakeram_256x128"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    # every view as bytes, which finds names in the GDS and the database too
    faults = []
    searched = 0
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path}: missing or empty")
            continue
        with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
            count = 0
            position = data.find(WITHDRAWN)
            while position >= 0:
                count += 1
                position = data.find(WITHDRAWN, position + 1)
        searched += 1
        print(f"{path}: {count} names of {WITHDRAWN.decode()}")
        if count:
            faults.append(f"{path}: names {WITHDRAWN.decode()} {count} times")

    for fault in faults:
        print(f"  {fault}")
    verdict = "PASS" if searched and not faults else "FAIL"
    print(f"CHECK handoff_views {verdict} {len(faults)} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
