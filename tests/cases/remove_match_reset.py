#!/usr/bin/env python3
"""RTL with one reset removed, for the reset check."""

import argparse
import os
import sys

TARGET = "rtl/sch_match.v"
RESET_LINE = "forward[i*5 +: 5] <= identity[i*5 +: 5];"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", help="file list of the revision")
    parser.add_argument("folder", help="folder for the altered copy and its file list")
    args = parser.parse_args()

    with open(args.files) as handle:
        sources = [line.split("#")[0].strip() for line in handle]
    sources = [source for source in sources if source]
    if TARGET not in sources:
        raise SystemExit(f"remove_match_reset: {args.files} does not list {TARGET}")

    # drop the reset value of the match, which then holds X until the scheduler is enabled
    with open(TARGET) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.strip() != RESET_LINE]
    if len(lines) - len(kept) != 1:
        raise SystemExit(f"remove_match_reset: expected one reset line in {TARGET}, "
                         f"found {len(lines) - len(kept)}")
    os.makedirs(args.folder, exist_ok=True)
    copy = os.path.join(args.folder, os.path.basename(TARGET))
    with open(copy, "w") as handle:
        handle.writelines(kept)
    print(f"remove_match_reset: {copy} has no reset for the match register")

    file_list = os.path.join(args.folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join((copy if source == TARGET else source) + "\n" for source in sources))
    print(f"remove_match_reset: wrote {file_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
