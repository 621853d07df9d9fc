#!/usr/bin/env python3
"""Tests of nested_memory_markers.py on small made-up layouts: python3 -m unittest"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "nested_memory_markers.py")

TOP_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_a block + FIXED ( 10000 0 ) N ;
    - u_b block + FIXED ( 200000 0 ) FN ;
END COMPONENTS
END DESIGN
"""

BLOCK_DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_ram fakeram_test + FIXED ( 2000 3000 ) FN ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 50000 3000 ) N ;
END COMPONENTS
END DESIGN
"""

LEF = """MACRO block
  SIZE 100 BY 50 ;
END block
MACRO fakeram_test
  SIZE 8 BY 40 ;
END fakeram_test
"""


class NestedMemoryMarkers(unittest.TestCase):

    def run_check(self, markers, rule="M4.W.3", top=TOP_DEF):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("top.def", top), ("block.def", BLOCK_DEF), ("cells.lef", LEF),
                               ("violations.txt", markers)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            return subprocess.run([sys.executable, SCRIPT, paths["top.def"], paths["block.def"], "block",
                                   paths["violations.txt"], rule, "--lef", paths["cells.lef"]],
                                  capture_output=True, text=True)

    def test_markers_over_both_copies_pass(self):
        # u_a (N): memory at x 12..20; u_b (FN): at x 200 + 100 - 10 .. 200 + 100 - 2 = 290..298
        result = self.run_check("M4.W.3 13 5 13 5.1\nM4.W.3 291 10 292 10\nM1.S.2 500 1 500 2\n")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_marker_beside_a_memory_fails(self):
        result = self.run_check("M4.W.3 13 5 13 5.1\nM4.W.3 25 10 25 10.1\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 markers lie outside", result.stdout)

    def test_no_marker_of_the_rule_fails(self):
        result = self.run_check("M1.S.2 13 5 13 5.1\n")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_unreadable_marker_line_fails(self):
        result = self.run_check("M4.W.3 13 5\n")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_top_without_the_partition_fails(self):
        result = self.run_check("M4.W.3 13 5 13 5.1\n", top=TOP_DEF.replace(" block ", " other "))
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
