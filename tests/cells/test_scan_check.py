#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_scan_check.py : scan flip-flop check after the scan swap
# ---------------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_lists import HERE, kit_lists, make_database, run  # noqa: E402

MACROS = ["--macro", "sky130_sram_*"]


class ScanCheck(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cells = ["--cells", kit_lists()]

    def check(self, *arguments):
        result = run("check_scan_flops.py", *self.cells, *arguments)
        print(f"\n{result.stdout.rstrip()}")
        return result

    def test_scanned_netlist_passes(self):
        result = self.check(*MACROS, HERE / "clean_netlist.v")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(result.stdout.splitlines()[0], "scan clean_netlist 3 scan flip-flops, 0 failing")

    def test_plain_flip_flop_fails(self):
        result = self.check(HERE / "unscanned_netlist.v")
        self.assertEqual(result.returncode, 1)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "scan unscanned_netlist 1 scan flip-flops, 1 failing")
        self.assertIn("  flip-flop sky130_fd_sc_hd__dfxtp_1 u_missed", lines)

    def test_latch_fails(self):
        result = self.check(HERE / "offlist_netlist.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("  latch sky130_fd_sc_hd__dlxtp_1 u_latch", result.stdout.splitlines())

    def test_unknown_master_fails(self):
        result = self.check(HERE / "clean_netlist.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("  unknown sky130_sram_1kbyte_1rw1r_32x256_8 u_macro", result.stdout.splitlines())

    def test_database(self):
        database = make_database(HERE / "unscanned_netlist.v", "unscanned_netlist")
        result = self.check(database)
        self.assertEqual(result.returncode, 1)
        self.assertIn("  flip-flop sky130_fd_sc_hd__dfxtp_1 u_missed", result.stdout.splitlines())


if __name__ == "__main__":
    unittest.main(verbosity=2)
