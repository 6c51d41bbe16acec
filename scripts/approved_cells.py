#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# approved_cells.py : approved cell list derived from the kit
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

PREFIXES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")
MAX_SERIES = 3
DRIVE_EXEMPT = {"clkbuf_16"}


class KitError(Exception):
    pass


def short_name(cell):
    for prefix in PREFIXES:
        if cell.startswith(prefix):
            return cell[len(prefix):]
    return cell


# ---------------------------------------------------------------------------
# Transistor netlists (CDL or extracted SPICE)
# ---------------------------------------------------------------------------

class Subckt:
    def __init__(self, name, pins):
        self.name = name
        self.pins = pins
        self.mos = []
        self.shorts = []
        self.instances = []


def spice_lines(path):
    logical = []
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+"):
                if logical:
                    logical[-1] += " " + line[1:]
                continue
            if not line.strip() or line.lstrip().startswith("*"):
                continue
            logical.append(line)
    return logical


def split_params(tokens):
    words, params = [], {}
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            params[key.lower()] = value
        else:
            words.append(token)
    return words, params


def multiplier(params):
    value = params.get("m", "1")
    try:
        return float(value)
    except ValueError:
        return 1.0


def mos_type(model):
    model = model.lower()
    if "pfet" in model or "pmos" in model:
        return "p"
    if "nfet" in model or "nmos" in model:
        return "n"
    return None


def read_spice(path):
    cells = {}
    current = None
    for line in spice_lines(path):
        tokens = line.split()
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            current = Subckt(tokens[1], tokens[2:])
            cells[current.name] = current
            continue
        if keyword == ".ends":
            current = None
            continue
        if keyword.startswith(".") or current is None:
            continue
        element = keyword[0]
        words, params = split_params(tokens[1:])
        if "/" in words:
            words.remove("/")
        if element == "m" or (element == "x" and words and mos_type(words[-1])):
            if len(words) < 5 or mos_type(words[4]) is None:
                raise KitError(f"{path}: cannot read device line in {current.name}: {line}")
            if multiplier(params) > 0:
                drain, gate, source = words[0], words[1], words[2]
                current.mos.append((mos_type(words[4]), drain, gate, source))
        elif element == "r" or (element == "x" and "__res" in words[-1]):
            current.shorts.append((words[0], words[1]))
        elif element in "cd" or (element == "x" and re.search(r"__(diode|cap)", words[-1])):
            continue
        elif element == "x":
            current.instances.append((words[-1], words[:-1]))
        else:
            raise KitError(f"{path}: unknown element in {current.name}: {line}")
    return cells


def flatten(cells, name):
    cell = cells[name]
    mos = list(cell.mos)
    shorts = list(cell.shorts)
    for index, (master, nets) in enumerate(cell.instances):
        if master not in cells:
            raise KitError(f"{name}: instance of unknown subcircuit {master}")
        child_mos, child_shorts = flatten(cells, master)
        child_pins = cells[master].pins
        binding = dict(zip(child_pins, nets))

        def rename(net, binding=binding, index=index):
            return binding.get(net, f"{index}/{net}")

        mos += [(kind, rename(d), rename(g), rename(s)) for kind, d, g, s in child_mos]
        shorts += [(rename(a), rename(b)) for a, b in child_shorts]
    return mos, shorts


# ---------------------------------------------------------------------------
# Series-stack analysis
# ---------------------------------------------------------------------------

def series_stack(mos, shorts, supplies, pins):
    """Longest series chain of transistors from a supply rail to a stage output.

    A stage output is any pin or any net that drives a gate; a chain may pass
    only through internal diffusion nets. Devices that share both channel nets
    (fingers, multipliers, transmission-gate pairs) collapse into one edge.
    """
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    # Resistors in the kit netlists are tie and metal straps, so they join nets.
    for a, b in shorts:
        ra, rb = find(a), find(b)
        if ra != rb:
            if ra in supplies or ra in pins:
                parent[rb] = ra
            else:
                parent[ra] = rb

    edges = {}
    gate_nets = set()
    for kind, drain, gate, source in mos:
        gate_nets.add(find(gate))
        d, s = find(drain), find(source)
        if d == s:
            continue
        edges.setdefault(frozenset((d, s)), set()).add((kind, gate))

    rails = {find(net) for net in supplies}
    stops = rails | gate_nets | {find(net) for net in pins}
    neighbours = {}
    for key in sorted(edges, key=sorted):
        a, b = sorted(key)
        neighbours.setdefault(a, []).append(b)
        neighbours.setdefault(b, []).append(a)

    best = (0, None)

    def walk(net, path, visited):
        nonlocal best
        for other in neighbours.get(net, []):
            if other in visited or other in rails:
                continue
            step = path + [(net, other)]
            if other in stops:
                if len(step) > best[0]:
                    best = (len(step), step)
                continue
            visited.add(other)
            walk(other, step, visited)
            visited.discard(other)

    for rail in sorted(rails):
        walk(rail, [], {rail})

    depth, path = best
    if not path:
        return 0, ""
    gates = ["|".join(sorted({g for _, g in edges[frozenset(hop)]})) for hop in path]
    return depth, f"{path[0][0]} to {path[-1][1]} through {' '.join(gates)}"


# ---------------------------------------------------------------------------
# LEF pin use
# ---------------------------------------------------------------------------

def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path, errors="replace") as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][pin] = "SIGNAL"
            elif macro and pin and words[0] == "USE":
                macros[macro][pin] = words[1].upper()
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def first(self, kind):
        for child in self.children:
            if child.kind == kind:
                return child
        return None

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_RE = re.compile(r"""
    \s*(?:
        (?P<close>\})
      | (?P<name>[A-Za-z_][\w.]*)\s*
        (?: \((?P<args>(?:"[^"]*"|[^")])*)\)\s*(?P<end>\{|;)?
          | :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;]*?)\s*;
        )
    )""", re.VERBOSE | re.S)
SKIP_GROUPS = {"timing", "internal_power", "leakage_power", "lu_table_template",
               "power_lut_template", "output_current_template", "normalized_driver_waveform",
               "operating_conditions", "ccsn_first_stage", "ccsn_last_stage",
               "receiver_capacitance", "dynamic_current", "intrinsic_parasitic"}


def read_liberty(path):
    with open(path, errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    skip = 0
    position = 0
    length = len(text.rstrip())
    while position < length:
        match = LIBERTY_RE.match(text, position)
        if not match:
            raise KitError(f"{path}: cannot read Liberty near '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("close"):
            if skip:
                skip -= 1
            elif len(stack) > 1:
                stack.pop()
            continue
        if match.group("end") == "{":
            if skip or match.group("name") in SKIP_GROUPS:
                skip += 1
                continue
            group = Group(match.group("name"), match.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("value") is not None and not skip:
            stack[-1].attrs[match.group("name")] = match.group("value").strip().strip('"')
    library = root.first("library")
    if library is None:
        raise KitError(f"{path}: no library group")
    return {cell.args: cell for cell in library.all("cell")}


# ---------------------------------------------------------------------------
# Boolean functions as truth tables
# ---------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise KitError(f"cannot parse Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    # Juxtaposition means AND in Liberty.
    joined = []
    for token in tokens:
        if joined:
            left_ends = joined[-1] not in {"!", "&", "*", "|", "+", "^", "("}
            right_starts = token not in {"'", "&", "*", "|", "+", "^", ")"}
            if left_ends and right_starts:
                joined.append("&")
        joined.append(token)
    tokens = joined
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise KitError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise KitError(f"trailing tokens in Liberty function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def truth_table(tree, names):
    rows = 1 << len(names)
    full = (1 << rows) - 1
    columns = {}
    for position, name in enumerate(names):
        column = 0
        for row in range(rows):
            if row >> position & 1:
                column |= 1 << row
        columns[name] = column

    def evaluate(node):
        kind = node[0]
        if kind == "var":
            return columns[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~evaluate(node[1])
        left, right = evaluate(node[1]), evaluate(node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return evaluate(tree)


def support(text):
    tree = parse_function(text)
    names = sorted(variables(tree))
    table = truth_table(tree, names)
    rows = 1 << len(names)
    used = []
    for position, name in enumerate(names):
        depends = any((table >> row & 1) != (table >> (row ^ (1 << position)) & 1)
                      for row in range(rows))
        if depends:
            used.append(name)
    return tuple(used), truth_table(tree, used)


def literal_family(function, size):
    """Truth tables of f(x ^ p) ^ q over every input and output polarity."""
    rows = 1 << size
    family = set()
    for inputs in range(rows):
        for output in (0, 1):
            table = 0
            for row in range(rows):
                if function(row ^ inputs) ^ output:
                    table |= 1 << row
            family.add(table)
    return family


PARITY2 = literal_family(lambda row: bin(row).count("1") & 1, 2)
AND2 = literal_family(lambda row: int(row == 3), 2)
PARITY3 = literal_family(lambda row: bin(row).count("1") & 1, 3)
MAJORITY3 = literal_family(lambda row: int(bin(row).count("1") >= 2), 3)


def equivalent(first, second):
    tree_a, tree_b = parse_function(first), parse_function(second)
    names = sorted(variables(tree_a) | variables(tree_b))
    return truth_table(tree_a, names) == truth_table(tree_b, names)


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def output_functions(cell):
    functions = {}
    for pin in cell.all("pin"):
        if pin.attrs.get("direction") == "output" and "function" in pin.attrs:
            functions[pin.args] = pin.attrs["function"]
    return functions


def sequential_class(cell):
    if cell is None:
        return "physical"
    if "clock_gating_integrated_cell" in cell.attrs:
        return "clock gate"
    if cell.first("ff") or cell.first("ff_bank"):
        return "scan flip-flop" if cell.first("test_cell") else "flip-flop"
    if cell.first("latch") or cell.first("latch_bank") or cell.first("statetable"):
        return "latch"
    if not output_functions(cell):
        return "physical"
    return "combinational"


def adder_reasons(cell):
    supports = [support(text) for text in output_functions(cell).values()]
    reasons = []
    for names, table in supports:
        others = [entry for entry in supports if entry != (names, table)]
        if len(names) == 2 and table in PARITY2:
            if any(other == names and other_table in AND2 for other, other_table in others):
                reasons.append("half adder")
        if len(names) == 3 and table in PARITY3:
            if any(set(other) == set(names) and other_table in MAJORITY3
                   for other, other_table in others):
                reasons.append("full adder")
            else:
                reasons.append("three-input XOR/XNOR")
    return sorted(set(reasons))


def ff_signature(group):
    ff = group.first("ff") or group.first("ff_bank")
    keys = ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2")
    return {key: ff.attrs.get(key) for key in keys}


def same_flop(plain, scan_view):
    first, second = ff_signature(plain), ff_signature(scan_view)
    for key in first:
        a, b = first[key], second[key]
        if a == b:
            continue
        if a is None or b is None or key.startswith("clear_preset") or not equivalent(a, b):
            return False
    pins_a = {pin.args: pin.attrs.get("function") for pin in plain.all("pin")
              if pin.attrs.get("direction") in ("input", "output")}
    pins_b = {pin.args: pin.attrs.get("function") for pin in scan_view.all("pin")
              if pin.attrs.get("direction") in ("input", "output")
              and pin.attrs.get("signal_type") not in ("test_scan_in", "test_scan_enable",
                                                       "test_scan_in_inverted")}
    return pins_a == pins_b


# ---------------------------------------------------------------------------
# Platform dont-use list
# ---------------------------------------------------------------------------

def platform_dont_use(config):
    platform_dir = os.path.dirname(os.path.abspath(config))
    makefile = f"include {config}\nprint-dont-use:\n\t@echo $(DONT_USE_CELLS)\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print-dont-use",
                             f"PLATFORM_DIR={platform_dir}"],
                            input=makefile, capture_output=True, text=True)
    if result.returncode != 0:
        raise KitError(f"cannot evaluate DONT_USE_CELLS in {config}: {result.stderr.strip()}")
    return sorted(set(result.stdout.split()))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def arguments():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd"
    parser = argparse.ArgumentParser(description="Derive the approved sky130hd cell list.")
    parser.add_argument("--out", required=True, help="build folder for the lists")
    parser.add_argument("--netlist", action="append",
                        help="CDL or SPICE file with cell subcircuits (repeatable)")
    parser.add_argument("--extracted", action="append", default=None,
                        help="extracted SPICE cross-checked against the netlists (repeatable)")
    parser.add_argument("--lef", action="append", help="LEF with pin use of every cell (repeatable)")
    parser.add_argument("--liberty", help="Liberty with cell functions")
    parser.add_argument("--platform-config", help="ORFS platform config.mk, or 'none'")
    options = parser.parse_args()
    if options.netlist is None:
        options.netlist = [f"{kit}/cdl/sky130_fd_sc_hd.cdl"]
        options.netlist += sorted(glob.glob(f"{kit}/spice/sky130_ef_sc_hd__*.spice"))
        if options.extracted is None:
            options.extracted = [f"{kit}/spice/sky130_fd_sc_hd.spice"]
    options.extracted = options.extracted or []
    if options.lef is None:
        options.lef = [f"{kit}/lef/sky130_fd_sc_hd.lef", f"{kit}/lef/sky130_ef_sc_hd.lef",
                       f"{flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
    if options.liberty is None:
        options.liberty = f"{kit}/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    if options.platform_config is None:
        options.platform_config = f"{flow}/platforms/sky130hd/config.mk"
    return options


def read_netlists(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise KitError(f"missing netlist {path}")
        cells.update(read_spice(path))
    return cells


def stack_table(netlists, names, pin_use):
    # A cell without a LEF view takes the supply pin names used by the rest of the kit.
    kit_supplies = {pin for use in pin_use.values() for pin, kind in use.items()
                    if kind in ("POWER", "GROUND")}
    table = {}
    for name in names:
        if name not in netlists:
            continue
        if name in pin_use:
            supplies = {pin for pin, kind in pin_use[name].items() if kind in ("POWER", "GROUND")}
        else:
            supplies = kit_supplies & set(netlists[name].pins)
        pins = set(netlists[name].pins) - supplies
        mos, shorts = flatten(netlists, name)
        table[name] = series_stack(mos, shorts, supplies, pins)
    return table


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    netlists = read_netlists(options.netlist)
    pin_use = {}
    for path in options.lef:
        if not os.path.isfile(path):
            raise KitError(f"missing LEF {path}")
        for macro, pins in read_lef(path).items():
            pin_use.setdefault(macro, pins)
    if not os.path.isfile(options.liberty):
        raise KitError(f"missing Liberty {options.liberty}")
    liberty = read_liberty(options.liberty)

    universe = sorted(set(netlists) | set(pin_use) | set(liberty))
    stacks = stack_table(netlists, universe, pin_use)

    # Cross-check against the layout extraction
    if options.extracted:
        extracted = read_netlists(options.extracted)
        checked = stack_table(extracted, [name for name in universe if name in extracted], pin_use)
        for name, (depth, _) in checked.items():
            if name in stacks and stacks[name][0] != depth:
                raise KitError(f"{name}: series stack {stacks[name][0]} in the netlist "
                               f"but {depth} in the extracted netlist")

    # Rules on each cell alone
    reasons = {}
    classes = {}
    for name in universe:
        cell = liberty.get(name)
        classes[name] = sequential_class(cell) if name in liberty else "physical"
        found = []
        if name not in netlists:
            found.append("no transistor netlist in the kit")
        elif stacks[name][0] > MAX_SERIES:
            found.append(f"{stacks[name][0]} series transistors ({stacks[name][1]})")
        if cell is not None:
            found += adder_reasons(cell)
        # Drive strength is the kit's name suffix, because the Liberty has no drive attribute.
        if short_name(name).endswith("_16") and short_name(name) not in DRIVE_EXEMPT:
            found.append("drive 16")
        if classes[name] == "latch":
            found.append("latch")
        if found:
            reasons[name] = found

    # Flip-flops need an approved scan twin, because the scan swap must stay on the list.
    scan_views = {name: liberty[name].first("test_cell") for name in universe
                  if classes[name] == "scan flip-flop" and name not in reasons}
    every_scan = {name: liberty[name].first("test_cell") for name in universe
                  if classes[name] == "scan flip-flop"}
    for name in universe:
        if classes[name] != "flip-flop" or name in reasons:
            continue
        if not any(same_flop(liberty[name], view) for view in scan_views.values()):
            twins = sorted(short_name(other) for other, view in every_scan.items()
                           if same_flop(liberty[name], view))
            detail = f" ({', '.join(twins)} removed)" if twins else ""
            reasons[name] = [f"no approved scan twin{detail}"]

    approved = [name for name in universe if name not in reasons]
    removed = [name for name in universe if name in reasons]

    # A cell without a Liberty view cannot be chosen by any tool, and naming it makes every
    # OpenROAD step warn, so it is left out of the dont-use line but stays off the list.
    platform = [] if options.platform_config == "none" else platform_dont_use(options.platform_config)
    dont_use = sorted({name for name in removed if name in liberty} | set(platform))

    # Outputs
    header = f"# Generated by scripts/approved_cells.py from {options.netlist[0]} and {options.liberty}\n"
    (out / "approved_cells.txt").write_text(header + "".join(f"{name}\n" for name in approved))
    (out / "removed_cells.tsv").write_text(
        header + "".join(f"{name}\t{'; '.join(reasons[name])}\n" for name in removed))
    (out / "cell_classes.tsv").write_text(
        header + "".join(f"{name}\t{classes[name]}\t{stacks.get(name, (0,))[0]}\n"
                         for name in universe))
    line = "export DONT_USE_CELLS = " + " ".join(dont_use)
    (out / "dont_use.mk").write_text(header + line + "\n")
    (out / "dont_use_cells.txt").write_text(" ".join(dont_use) + "\n")

    print(f"approved {len(approved)}")
    print(f"removed {len(removed)}")
    print(f"dont_use {len(dont_use)} cells, line length {len(line)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"approved_cells: {error}", file=sys.stderr)
        sys.exit(1)
