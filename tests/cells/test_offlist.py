#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_offlist.py : off-list count on netlists and databases
# ---------------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_lists import HERE, kit_lists, make_database, run  # noqa: E402

MACROS = ["--macro", "sky130_sram_*"]


class OffListCount(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cells = ["--cells", kit_lists()]

    def count(self, *arguments):
        result = run("count_offlist.py", *self.cells, *arguments)
        print(f"\n{result.stdout.rstrip()}")
        return result

    def test_clean_netlist_passes(self):
        result = self.count(*MACROS, HERE / "clean_netlist.v")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(result.stdout.splitlines()[0], "offlist clean_netlist 0")

    def test_undeclared_macro_counts(self):
        result = self.count(HERE / "clean_netlist.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("offlist clean_netlist 1", result.stdout)
        self.assertIn("sky130_sram_1kbyte_1rw1r_32x256_8 1", result.stdout)

    def test_offlist_netlist_fails(self):
        result = self.count(*MACROS, "--stage", "1_synth", HERE / "offlist_netlist.v")
        self.assertEqual(result.returncode, 1)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "offlist 1_synth 4")
        self.assertIn("  sky130_fd_sc_hd__nand4_1 2", lines)
        self.assertIn("  sky130_fd_sc_hd__buf_16 1", lines)
        self.assertIn("  sky130_fd_sc_hd__dlxtp_1 1", lines)

    def test_missing_netlist_fails(self):
        result = self.count(*MACROS, HERE / "clean_netlist.v", HERE / "no_such_stage.odb")
        self.assertEqual(result.returncode, 1)
        self.assertIn("offlist no_such_stage error: missing", result.stdout)

    def test_databases(self):
        clean = make_database(HERE / "clean_netlist.v", "clean_netlist")
        offlist = make_database(HERE / "offlist_netlist.v", "offlist_netlist")
        result = self.count(*MACROS, clean, offlist)
        self.assertEqual(result.returncode, 1)
        lines = result.stdout.splitlines()
        self.assertIn("offlist clean_netlist 0", lines)
        self.assertIn("offlist offlist_netlist 4", lines)


if __name__ == "__main__":
    unittest.main(verbosity=2)
