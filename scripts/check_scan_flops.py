#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_scan_flops.py : every storage cell is a scan flip-flop
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from count_offlist import (NetlistError, common_arguments, is_macro, read_instances,  # noqa: E402
                           read_list, stage_name)

REPORTED = 20


def main():
    parser = argparse.ArgumentParser(description="Fail on flip-flops that are not scan flip-flops.")
    common_arguments(parser)
    options = parser.parse_args()
    classes = read_list(os.path.join(options.cells, "cell_classes.tsv"), column=1)

    failed = False
    for position, path in enumerate(options.netlists):
        stage = options.stage[position] if position < len(options.stage) else stage_name(path)
        try:
            leaves = read_instances(path, options.top)
        except NetlistError as error:
            print(f"scan {stage} error: {error}")
            failed = True
            continue

        # Latches other than clock gates hold state off the chains too, so they fail here as well.
        kinds = Counter()
        offending = []
        for name, master in leaves:
            if is_macro(master, options.macro):
                continue
            kind = classes.get(master, "unknown")
            kinds[kind] += 1
            if kind in ("flip-flop", "latch", "unknown"):
                offending.append((name, master, kind))

        print(f"scan {stage} {kinds['scan flip-flop']} scan flip-flops, {len(offending)} failing")
        for name, master, kind in offending[:REPORTED]:
            print(f"  {kind} {master} {name}")
        if len(offending) > REPORTED:
            print(f"  ... {len(offending) - REPORTED} more")
        if offending or not leaves:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
