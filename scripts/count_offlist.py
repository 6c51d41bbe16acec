#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_offlist.py : off-list cell instances per flow stage
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_CELLS = REPOSITORY / "build" / "cells"


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

TOKEN_RE = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<word>[A-Za-z_$][\w$]*)
    | (?P<number>\d+'[sS]?[bBoOdDhH][\w?]+|\d+)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<punct>[()\[\]{};,.#=:?'`~!&|^+\-*/%<>@])
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam", "integer", "genvar",
                "specparam", "timeunit", "timeprecision", "logic"}


def verilog_tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN_RE.match(text, position)
        if not match:
            raise NetlistError(f"unexpected character '{text[position]}' at offset {position}")
        value = match.group(0)
        tokens.append(value[1:] if match.lastgroup == "escaped" else value)
        position = match.end()
    return tokens


def skip_group(tokens, index):
    opening, closing = tokens[index], {"(": ")", "[": "]", "{": "}"}[tokens[index]]
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"unbalanced '{opening}'")


def read_verilog_modules(path):
    with open(path, errors="replace") as handle:
        tokens = verilog_tokens(handle.read())
    modules = {}
    index = 0
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            current = tokens[index + 1]
            modules[current] = []
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            current = None
            index += 1
            continue
        if current is None:
            index += 1
            continue
        if token in DECLARATIONS or token == ";":
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
            continue

        # Instance statement, possibly with parameters and several instances
        master = token
        index += 1
        if tokens[index] == "#":
            index = skip_group(tokens, index + 1)
        while True:
            name = tokens[index]
            index += 1
            if tokens[index] == "[":
                index = skip_group(tokens, index)
            if tokens[index] != "(":
                raise NetlistError(f"{path}: cannot read statement at '{master} {name}'")
            index = skip_group(tokens, index)
            modules[current].append((name, master))
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ";":
                raise NetlistError(f"{path}: missing ';' after instance {name}")
            index += 1
            break
    return modules


def flatten_verilog(modules, top, prefix=""):
    leaves = []
    for name, master in modules[top]:
        path = f"{prefix}{name}"
        if master in modules:
            leaves += flatten_verilog(modules, master, f"{path}/")
        else:
            leaves.append((path, master))
    return leaves


def read_verilog(path, top=None):
    modules = read_verilog_modules(path)
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {master for instances in modules.values() for _, master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot choose a top module among {', '.join(sorted(tops))}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return flatten_verilog(modules, top)


# ---------------------------------------------------------------------------
# OpenROAD database
# ---------------------------------------------------------------------------

def dump_odb(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise NetlistError(f"{path}: no block in database")
    for inst in chip.getBlock().getInsts():
        print(f"INST\t{inst.getName()}\t{inst.getMaster().getName()}")


def read_odb(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise NetlistError("openroad is not on PATH, so the database cannot be read")
    result = subprocess.run([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                             "--dump-odb", os.path.abspath(path)],
                            capture_output=True, text=True)
    leaves = []
    for line in result.stdout.splitlines():
        if line.startswith("INST\t"):
            _, name, master = line.split("\t")
            leaves.append((name, master))
    if result.returncode != 0 or "Traceback" in result.stderr:
        raise NetlistError(f"{path}: openroad failed: {result.stderr.strip()[-400:]}")
    return leaves


def read_instances(path, top=None):
    if not os.path.isfile(path):
        raise NetlistError(f"missing {path}")
    if path.endswith(".odb"):
        return read_odb(path)
    return read_verilog(path, top)


# ---------------------------------------------------------------------------
# Cell lists
# ---------------------------------------------------------------------------

def read_list(path, column=0):
    if not os.path.isfile(path):
        raise NetlistError(f"missing {path}; run scripts/approved_cells.py first")
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields[column] if column else True
    return rows


def stage_name(path):
    name = os.path.basename(path)
    for suffix in (".odb", ".v", ".sv"):
        if name.endswith(suffix):
            return name[: -len(suffix)]
    return name


def is_macro(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def common_arguments(parser):
    parser.add_argument("netlists", nargs="+", metavar="NETLIST",
                        help="structural Verilog (.v) or OpenROAD database (.odb)")
    parser.add_argument("--cells", default=str(DEFAULT_CELLS),
                        help="folder written by approved_cells.py")
    parser.add_argument("--macro", action="append", default=[], metavar="PATTERN",
                        help="glob of hard-macro masters that are outside the cell list")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--stage", action="append", default=[],
                        help="stage name for the netlist in the same position")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--dump-odb":
        dump_odb(sys.argv[2])
        return 0

    parser = argparse.ArgumentParser(description="Count instances of cells that are not approved.")
    common_arguments(parser)
    options = parser.parse_args()
    approved = read_list(os.path.join(options.cells, "approved_cells.txt"))

    failed = False
    for position, path in enumerate(options.netlists):
        stage = options.stage[position] if position < len(options.stage) else stage_name(path)
        try:
            leaves = read_instances(path, options.top)
        except NetlistError as error:
            print(f"offlist {stage} error: {error}")
            failed = True
            continue
        if not leaves:
            print(f"offlist {stage} error: no cell instances")
            failed = True
            continue
        offlist = Counter(master for _, master in leaves
                          if master not in approved and not is_macro(master, options.macro))
        count = sum(offlist.values())
        print(f"offlist {stage} {count}")
        for master, number in sorted(offlist.items()):
            print(f"  {master} {number}")
        if count:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
