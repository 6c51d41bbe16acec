#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_load_copy.py : project copies with a misplaced read-data load or
#                     a missing SRAM port edge
# ------------------------------------------------------------------

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# A late copy moves the gate enable of the read register one register
# stage later and keeps the unit clock running for that stage
LATE_STAGE = [
    ("logic read_arriving;\n",
     "logic read_arriving;\n    logic read_late;\n"),
    ("(~rst_n | read_enable | read_arriving),",
     "(~rst_n | read_enable | read_arriving | read_late),"),
    ("            read_arriving <= 1'b0;\n",
     "            read_arriving <= 1'b0;\n            read_late     <= 1'b0;\n"),
    ("            read_arriving <= read_enable;\n",
     "            read_arriving <= read_enable;\n            read_late     <= read_arriving;\n"),
    (".enable      (read_arriving),",
     ".enable      (read_late),"),
]

COPIES = {
    "rows_every_cycle": (
        "rows_data is clocked by clk, so it loads in every cycle",
        {"rtl/pixel_buffer.sv": [
            ("always_ff @(posedge clk_rows) begin", "always_ff @(posedge clk) begin"),
        ]},
    ),
    "rows_arrival_held": (
        "the arrival flag of the pixel buffer stays set after the first read, so rows_data loads in every cycle from then on",
        {"rtl/pixel_buffer.sv": [
            ("            read_arriving <= read_enable;\n", "            read_arriving <= read_arriving | read_enable;\n"),
        ]},
    ),
    "rows_late": (
        "rows_data loads two cycles after its read instead of one",
        {"rtl/pixel_buffer.sv": LATE_STAGE},
    ),
    "header_every_cycle": (
        "header_data is clocked by clk, so it loads in every cycle",
        {"rtl/header_store.sv": [
            ("always_ff @(posedge clk_header) begin", "always_ff @(posedge clk) begin"),
        ]},
    ),
    "header_arrival_held": (
        "the arrival flag of the header store stays set after the first read, so header_data loads in every cycle from then on",
        {"rtl/header_store.sv": [
            ("            read_arriving <= read_enable;\n", "            read_arriving <= read_arriving | read_enable;\n"),
        ]},
    ),
    "header_late": (
        "header_data loads two cycles after its read instead of one",
        {"rtl/header_store.sv": LATE_STAGE},
    ),
    "places_every_cycle": (
        "the seed look-ahead places are clocked by clk, so each loads in every cycle",
        {"rtl/seed_queue.sv": [
            ("always_ff @(posedge clk_place) begin", "always_ff @(posedge clk) begin"),
        ]},
    ),
    "places_arrival_held": (
        "the arrival flag of the seed queue stays set after the first read, so a place loads in every cycle from then on",
        {"rtl/seed_queue.sv": [
            ("            read_arriving <= read_enable;\n", "            read_arriving <= read_arriving | read_enable;\n"),
        ]},
    ),
    "places_late": (
        "each seed look-ahead place loads two cycles after its read instead of one",
        {"rtl/seed_queue.sv": [
            ("    logic [PLACES-1:0]       buffer_load;\n",
             "    logic [PLACES-1:0]       buffer_load;\n    logic [PLACES-1:0]       late_load;\n"),
            ("            read_arriving <= 1'b0;\n",
             "            read_arriving <= 1'b0;\n            late_load     <= '0;\n"),
            ("            read_arriving <= read_enable;\n",
             "            read_arriving <= read_enable;\n            late_load     <= buffer_load;\n"),
            (".enable      (buffer_load[place]),",
             ".enable      (late_load[place]),"),
            ("read_arriving | seed_fill |",
             "read_arriving | seed_fill | (|late_load) |"),
        ]},
    ),
    "header_read_no_extra_edge": (
        "the header store's read port gets no unselected edge after a read, so the macro keeps the row open",
        {"rtl/sram_256x32.sv": [
            ("            read_last <= read_enable;\n", "            read_last <= 1'b0;\n"),
        ]},
    ),
    "banks_write_no_extra_edge": (
        "the pixel banks' write ports get no unselected edge after a write, so each macro keeps the row open",
        {"rtl/sram_512x32.sv": [
            ("            write_last <= write_enable;\n", "            write_last <= 1'b0;\n"),
        ]},
    ),
}


def tracked_files():
    listing = subprocess.run(["git", "-C", str(REPOSITORY), "ls-files", "-z"],
                             check=True, capture_output=True, text=True).stdout
    return [name for name in listing.split("\0") if name]


def make_copy(name, folder):
    description, edits = COPIES[name]
    if folder.exists():
        shutil.rmtree(folder)
    for file in tracked_files():
        source = REPOSITORY / file
        if source.is_file():
            target = folder / file
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)

    # Every edit must match exactly once, so that a changed RTL file stops
    # the copy instead of leaving it intact
    for file, steps in edits.items():
        path = folder / file
        text = path.read_text()
        for old, new in steps:
            count = text.count(old)
            if count != 1:
                raise SystemExit(f"read_load_copy: {file} holds {old.strip()!r} {count} times, not once")
            text = text.replace(old, new)
        path.write_text(text)
    return description


def main():
    parser = argparse.ArgumentParser(description="Copy the project with one read-data register loading at the wrong time.")
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("--out", type=Path, help="folder of the copy (default build/read_load/COPY)")
    arguments = parser.parse_args()

    folder = (arguments.out or REPOSITORY / "build" / "read_load" / arguments.copy).resolve()
    description = make_copy(arguments.copy, folder)
    print(f"{arguments.copy}: {description}")
    print(f"copy in {folder}")
    print(f"bench: cd {folder} && signoff run signoff/cluster_splitter.toml --only bench --out build/signoff/bench")
    return 0


if __name__ == "__main__":
    sys.exit(main())
