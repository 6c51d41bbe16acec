#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_approved_cells.py : approved cell list from kit and fixtures
# ---------------------------------------------------------------------------

import filecmp
import re
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_lists import FLOW_HOME, HERE, PREFIX, WORK, kit_lists, read_names, read_reasons, run  # noqa: E402

REMOVE = ["nand4_1", "nand4_2", "a2111oi_0", "fa_1", "ha_1", "xor3_1", "buf_16", "dlxtp_1", "sedfxtp_1"]
KEEP = ["clkbuf_16", "sdlclkp_1", "dfxtp_1", "sdfxtp_1", "sdfrtp_1"]
NEAR_MISSES = ["nand3_1", "nor3_1", "a311oi_1", "o311ai_0", "maj3_1", "xor2_1", "xnor2_1", "mux4_1",
               "clkbuf_8", "dlclkp_1", "conb_1", "fill_1", "tapvpwrvgnd_1", "decap_3", "diode_2"]
OUTPUTS = ["approved_cells.txt", "removed_cells.tsv", "cell_classes.tsv", "dont_use.mk", "dont_use_cells.txt"]


def expect_classification(out, remove, keep, prefix=PREFIX):
    approved = set(read_names(out / "approved_cells.txt"))
    removed = set(read_reasons(out / "removed_cells.tsv"))
    problems = [f"{name} should be removed" for name in remove if prefix + name not in removed]
    problems += [f"{name} should be kept" for name in keep if prefix + name not in approved]
    if problems:
        raise AssertionError("; ".join(problems))


# ---------------------------------------------------------------------------
# Installed kit
# ---------------------------------------------------------------------------

class KitList(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.out = kit_lists()
        cls.approved = read_names(cls.out / "approved_cells.txt")
        cls.reasons = read_reasons(cls.out / "removed_cells.tsv")

    def reason(self, name):
        return self.reasons.get(PREFIX + name, "")

    def test_named_cells(self):
        expect_classification(self.out, REMOVE, KEEP)

    def test_reasons(self):
        for name in ("nand4_1", "nand4_2", "a2111oi_0", "sedfxtp_1", "and4_1", "o2111a_1"):
            self.assertIn("4 series transistors", self.reason(name), name)
        self.assertIn("full adder", self.reason("fa_1"))
        self.assertIn("full adder", self.reason("fahcin_1"))
        self.assertIn("half adder", self.reason("ha_1"))
        self.assertIn("three-input XOR/XNOR", self.reason("xor3_1"))
        self.assertIn("three-input XOR/XNOR", self.reason("xnor3_1"))
        self.assertIn("drive 16", self.reason("buf_16"))
        self.assertIn("latch", self.reason("dlxtp_1"))
        for name in ("edfxtp_1", "edfxbp_1"):
            self.assertIn("no approved scan twin", self.reason(name), name)

    def test_near_misses_kept(self):
        expect_classification(self.out, [], NEAR_MISSES)

    def test_every_flip_flop_has_scan_twin(self):
        classes = dict(line.split("\t")[:2] for line in
                       (self.out / "cell_classes.tsv").read_text().splitlines() if not line.startswith("#"))
        approved = set(self.approved)
        scan_families = {re.sub(r"_\d+$", "", name) for name in approved if classes[name] == "scan flip-flop"}
        for name in approved:
            if classes[name] == "flip-flop":
                family = re.sub(r"_\d+$", "", name).replace(PREFIX, PREFIX + "s", 1)
                self.assertIn(family, scan_families, name)

    def test_dont_use_line(self):
        lines = [line for line in (self.out / "dont_use.mk").read_text().splitlines()
                 if not line.startswith("#")]
        self.assertEqual(len(lines), 1)
        self.assertTrue(lines[0].startswith("export DONT_USE_CELLS = "))
        cells = set(lines[0].split("=", 1)[1].split())
        self.assertEqual((self.out / "dont_use_cells.txt").read_text().split(), sorted(cells))
        config = Path(FLOW_HOME, "platforms", "sky130hd", "config.mk").read_text()
        block = re.search(r"DONT_USE_CELLS \+=((?:.*\\\n)*.*)", config).group(1)
        platform = set(re.findall(r"sky130_fd_sc_hd__\w+", block))
        self.assertGreater(len(platform), 30)
        self.assertLessEqual(platform, cells)
        liberty = Path(FLOW_HOME, "platforms", "sky130hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib").read_text()
        timed = set(re.findall(r'cell \("?(\w+)"?\)', liberty))
        self.assertEqual(cells, (set(self.reasons) & timed) | platform)
        print(f"\nDONT_USE_CELLS: {len(cells)} cells, line length {len(lines[0])}")

    def test_counts(self):
        total = len(read_names(self.out / "cell_classes.tsv"))
        self.assertEqual(len(self.approved) + len(self.reasons), total)
        print(f"\napproved {len(self.approved)}, removed {len(self.reasons)}, judged {total}")

    def test_deterministic(self):
        again = WORK / "kit_again"
        result = run("approved_cells.py", "--out", again)
        self.assertEqual(result.returncode, 0, result.stderr)
        for name in OUTPUTS:
            self.assertTrue(filecmp.cmp(self.out / name, again / name, shallow=False), name)


# ---------------------------------------------------------------------------
# Hand-written fixture cells
# ---------------------------------------------------------------------------

class FixtureList(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.out = WORK / "fixture"
        cls.inputs = ["--netlist", HERE / "fixture_cells.cdl", "--lef", HERE / "fixture_cells.lef",
                      "--liberty", HERE / "fixture_cells.lib", "--platform-config", "none"]
        result = run("approved_cells.py", "--out", cls.out, *cls.inputs)
        if result.returncode != 0:
            raise RuntimeError(result.stderr)

    def test_strapped_stack_removed(self):
        expect_classification(self.out, ["fixture_and4s_1", "fixture_pg_1"], ["fixture_nand3f_1"], prefix="")
        reasons = read_reasons(self.out / "removed_cells.tsv")
        self.assertIn("4 series transistors (VGND to y", reasons["fixture_and4s_1"])
        self.assertEqual(reasons["fixture_pg_1"], "half adder")

    def test_wrong_expectation_fails(self):
        # A reading that stops at the output pin or at the strap keeps the cell.
        with self.assertRaises(AssertionError) as caught:
            expect_classification(self.out, [], ["fixture_and4s_1"], prefix="")
        self.assertIn("fixture_and4s_1 should be kept", str(caught.exception))
        print(f"\nexpected failure: {caught.exception}")

    def test_extracted_mismatch_fails(self):
        result = run("approved_cells.py", "--out", WORK / "fixture_extracted", *self.inputs,
                     "--extracted", HERE / "fixture_extracted.spice")
        self.assertEqual(result.returncode, 1)
        self.assertIn("series stack 4 in the netlist but 3 in the extracted netlist", result.stderr)
        print(f"\nexpected failure: {result.stderr.strip()}")


if __name__ == "__main__":
    unittest.main(verbosity=2)
