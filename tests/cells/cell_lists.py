# ---------------------------------------------------------------------------
# cell_lists.py : shared runner for the cell-list tests
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPTS = REPOSITORY / "scripts"
HERE = Path(__file__).resolve().parent
WORK = REPOSITORY / "build" / "cells" / "test"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PREFIX = "sky130_fd_sc_hd__"

_built = {}


def run(script, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, cwd=REPOSITORY)


def kit_lists(folder="kit"):
    if folder not in _built:
        out = WORK / folder
        result = run("approved_cells.py", "--out", out)
        if result.returncode != 0:
            raise RuntimeError(f"approved_cells.py failed:\n{result.stdout}{result.stderr}")
        _built[folder] = out
    return _built[folder]


def read_names(path):
    with open(path) as handle:
        return [line.split("\t")[0].strip() for line in handle
                if line.strip() and not line.startswith("#")]


def read_reasons(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t", 1) for line in handle
                    if line.strip() and not line.startswith("#"))


def make_database(netlist, top):
    database = WORK / "odb" / f"{top}.odb"
    database.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, FLOW_HOME=FLOW_HOME, NETLIST=str(netlist),
                       TOP=top, DATABASE=str(database))
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(HERE / "make_odb.tcl")],
                            capture_output=True, text=True, env=environment, cwd=WORK)
    if result.returncode != 0 or not database.is_file():
        raise RuntimeError(f"openroad could not write {database}:\n{result.stdout}{result.stderr}")
    return database
