#!/usr/bin/env python3
"""Tests of two_level_drop.py on a tiny made-up top with two partitions: python3 -m unittest"""

import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "two_level_drop.py")
sys.path.insert(0, HERE)
import two_level_drop  # noqa: E402

# Every layer at 1 ohm/sq: M1 and M2 0.1 um wide (10 ohm/um), the M3 strap 0.2 um (5 ohm/um); 1 ohm a via
TECH_LEF = """LAYER M1
  TYPE ROUTING ;
  WIDTH 0.1 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.1 ;
END M2
LAYER V2
  TYPE CUT ;
  PROPERTY LEF58_CUTCLASS "
  CUTCLASS V2BAR WIDTH 0.1 LENGTH 0.4 CUTS 4 ;
  " ;
END V2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.2 ;
END M3
"""

RC_SCRIPT = """set_layer_rc -layer M1 -resistance 1.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 1.0E-02 -capacitance 1e-10
set_layer_rc -layer M3 -resistance 5.0E-03 -capacitance 1e-10
set_layer_rc -via V1 -resistance 1.0E-03
set_layer_rc -via V2 -resistance 4.0E-03
"""

CELL_LEF = """MACRO cell
  CLASS CORE ;
  SIZE 1 BY 1 ;
END cell
"""

BLOCK_LEF = """MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M2 ;
        RECT 0 4.9 10 5.1 ;
        RECT 0 4.9 5 5.1 ;
        RECT 5 4.9 10 5.1 ;
    END
  END VDD
END blk
"""

# The cell taps the M1 rail at x 1.5, 3.5 um from the one V1 cut at x 5
BLOCK_DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - v12 + RECT M1 ( -50 -50 ) ( 50 50 ) + RECT V1 ( -50 -50 ) ( 50 50 ) + RECT M2 ( -50 -50 ) ( 50 50 ) ;
END VIAS
COMPONENTS 1 ;
    - c1 cell + PLACED ( 1000 4000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 200 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )
      NEW M1 100 + SHAPE FOLLOWPIN ( 0 5000 ) ( 10000 5000 )
      NEW M1 0 + SHAPE STRIPE ( 5000 5000 ) v12 ;
END SPECIALNETS
END DESIGN
"""

# One V2 bar of four cuts (1 ohm) lands on each partition; the bump at x 20 holds the M3 strap
TOP_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
VIAS 1 ;
    - v23 + VIARULE M3_M2 + CUTSIZE 100 400 + LAYERS M2 V2 M3 + CUTSPACING 100 100 ;
END VIAS
COMPONENTS 3 ;
    - u_a blk + FIXED ( 0 0 ) N ;
    - u_b blk + FIXED ( 25000 0 ) FN ;
    - fill cell + PLACED ( 15000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M3 200 + SHAPE STRIPE ( 0 5000 ) ( 40000 5000 )
      NEW M2 0 + SHAPE STRIPE ( 5000 5000 ) v23
      NEW M2 0 + SHAPE STRIPE ( 30000 5000 ) v23 ;
END SPECIALNETS
END DESIGN
"""

BUMPS = """[power]
sources.VDD = [["M3", 20.0, 5.0]]
"""


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class TwoLevelDrop(unittest.TestCase):

    def run_case(self, extra=(), top_def=TOP_DEF, block_def=BLOCK_DEF, judged_top=None):
        with tempfile.TemporaryDirectory() as folder:
            files = {"tech.lef": TECH_LEF, "rc.tcl": RC_SCRIPT, "cells.lef": CELL_LEF, "blk.lef": BLOCK_LEF,
                     "blk.def": block_def, "top.def": top_def, "bumps.toml": BUMPS,
                     "signoff/top.toml": "", "signoff/blk.toml": ""}
            top_report = {"figures": {"power_mw": 2.0},
                          "inputs": {"build/top.def": digest(judged_top or top_def), "build/blk.lef": digest(BLOCK_LEF)}}
            block_report = {"figures": {"power_mw": 1.0}, "inputs": {"build/blk.def": digest(BLOCK_DEF)},
                            "checks": {"ir": {"items": [{"name": "drop/VDD", "text": "0.1 % (at most 0.5)"}]}}}
            files["top/report.json"] = json.dumps(top_report)
            files["blk/report.json"] = json.dumps(block_report)
            files["top/ir/VDD.log"] = "Supply voltage   : 1.00e+00 V\n"
            files["top/power/instances.tsv"] = ("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                                                "u_a\tblk\t0\t0\t0\t0\nu_b\tblk\t0\t0\t0\t0\nfill\tcell\t0\t0\t0\t0\n")
            files["blk/power/instances.tsv"] = ("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                                                "c1\tcell\t0\t0\t0\t1e-3\n")
            for name, text in files.items():
                path = os.path.join(folder, name)
                os.makedirs(os.path.dirname(path), exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
            path = lambda name: os.path.join(folder, name)  # noqa: E731
            command = [sys.executable, SCRIPT, "--def", path("top.def"), "--partition-def", path("blk.def"),
                       "--partition-lef", path("blk.lef"), "--partition", "blk", "--tech-lef", path("tech.lef"),
                       "--rc-script", path("rc.tcl"), "--cell-lef", path("cells.lef"),
                       "--top-signoff", path("top"), "--partition-signoff", path("blk"),
                       "--top-config", path("signoff/top.toml"), "--partition-config", path("signoff/blk.toml"),
                       "--bumps", path("bumps.toml"), "--nets", "VDD", "--limit-pct", "50"] + list(extra)
            return subprocess.run(command, capture_output=True, text=True)

    def worst_cells(self, output):
        return {name: float(mv) for name, mv in re.findall(r"(u_\w+)\s+worst cell\s+([0-9.]+) mV", output)}

    def test_drop_at_each_cell_is_the_sum_along_its_path(self):
        # u_a: M1 35 ohm + V1 1 + V2 1 + M3 from x 5 to the bump box edge at 19.9, 74.5 ohm, at 1 mA
        # u_b (mirrored): its cell and via sit at x 33.5 and 30, so M3 runs 9.9 um, 49.5 ohm
        result = self.run_case()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        cells = self.worst_cells(result.stdout)
        self.assertAlmostEqual(cells["u_a"], 111.5, places=2)
        self.assertAlmostEqual(cells["u_b"], 86.5, places=2)
        self.assertRegex(result.stdout, r"u_a\s+landing\s+7\.550 % .* partition\s+3\.600 % = 11\.150 %")

    def test_doubled_partition_doubles_its_own_drop_only(self):
        result = self.run_case(["--scale-partition", "u_b=2"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        cells = self.worst_cells(result.stdout)
        self.assertAlmostEqual(cells["u_a"], 111.5, places=2)
        self.assertAlmostEqual(cells["u_b"], 173.0, places=2)

    def test_over_the_limit_fails(self):
        result = self.run_case(["--limit-pct", "10"])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL", result.stdout)

    def test_missing_special_nets_fail(self):
        start, end = TOP_DEF.index("SPECIALNETS"), TOP_DEF.index("END DESIGN")
        garbled = TOP_DEF[:start] + TOP_DEF[end:]
        result = self.run_case(top_def=garbled, judged_top=garbled)
        self.assertEqual(result.returncode, 2)
        self.assertIn("no SPECIALNETS section", result.stderr)

    def test_unparsed_special_wiring_fails(self):
        garbled = TOP_DEF.replace("      NEW M2 0 + SHAPE STRIPE ( 30000 5000 ) v23 ;",
                                  "      NEW M2 0 + SHAPE STRIPE ( 30000 5000 ) v23\n"
                                  "      + POLYGON M3 ( 0 0 ) ( 10 0 ) ( 10 10 ) ;")
        result = self.run_case(top_def=garbled, judged_top=garbled)
        self.assertEqual(result.returncode, 2)
        self.assertIn("unsupported key 'POLYGON'", result.stderr)

    def test_bad_number_fails(self):
        garbled = TOP_DEF.replace("( 0 5000 ) ( 40000 5000 )", "( 0 5000 ) ( 4OOOO 5000 )")
        result = self.run_case(top_def=garbled, judged_top=garbled)
        self.assertEqual(result.returncode, 2)
        self.assertIn("unparsed input", result.stderr)

    def test_partition_the_top_never_reaches_fails(self):
        cut = TOP_DEF.replace("\n      NEW M2 0 + SHAPE STRIPE ( 30000 5000 ) v23", "")
        result = self.run_case(top_def=cut, judged_top=cut)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("reach no source, the most at (30.000, 5.000) on M2", result.stderr)

    def test_top_via_inside_the_outline_off_the_pins_is_no_landing(self):
        # a second M3 strap at y 8 with a V2 bar onto a short M2 wire of the top, inside u_a but off its pin
        extra = TOP_DEF.replace("      NEW M2 0 + SHAPE STRIPE ( 30000 5000 ) v23 ;",
                                "      NEW M2 0 + SHAPE STRIPE ( 30000 5000 ) v23\n"
                                "      NEW M3 200 + SHAPE STRIPE ( 0 8000 ) ( 40000 8000 )\n"
                                "      NEW M2 200 + SHAPE STRIPE ( 1000 8000 ) ( 3000 8000 )\n"
                                "      NEW M2 0 + SHAPE STRIPE ( 2000 8000 ) v23 ;")
        result = self.run_case(top_def=extra, judged_top=extra)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("1 via(s) of the top inside u_a's outline stand on no VDD pin", result.stdout)
        self.assertRegex(result.stdout, r"fed at the 1 landings of u_a")

    def test_layout_other_than_the_judged_one_fails(self):
        result = self.run_case(judged_top=TOP_DEF.replace("40000 10000", "40000 10001"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("is not the top.def that the sign-off run", result.stderr)

    def test_every_orientation_returns_to_its_own_frame(self):
        for orient in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
            placed = two_level_drop.place_point(3, 1, 10, 4, orient)
            self.assertEqual(two_level_drop.unplace_point(*placed, 10, 4, orient), (3, 1), orient)
        self.assertEqual(two_level_drop.place_point(3, 1, 10, 4, "FN"), (7, 1))
        self.assertEqual(two_level_drop.place_point(3, 1, 10, 4, "FS"), (3, 3))

    def test_whole_strap_drawn_again_in_pieces_is_left_out(self):
        rects = [("M2", 0, 4.9, 10, 5.1), ("M2", 0, 4.9, 5, 5.1), ("M2", 5, 4.9, 10, 5.1), ("M2", 0, 7, 10, 7.2)]
        self.assertEqual(sorted(two_level_drop.pin_pieces(rects)), sorted(rects[1:]))


if __name__ == "__main__":
    unittest.main()
