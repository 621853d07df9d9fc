"""Tests of added_cells.py and margin_gaps.py on made-up inputs"""

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
STAGES = ("2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "4_1_cts", "5_1_grt", "5_2_route", "6_final")

SYNTH = """module top (a, y);
  input a;
  output y;
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .SI(a), .SE(se), .QN(n1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(n1), .SI(n3), .SE(se), .QN(y));
endmodule
"""

ROUTED = """module top (a, y);
  input a;
  output y;
  BUFx3_ASAP7_75t_L input1 (.A(a), .Y(n0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n0), .SI(n0), .SE(se), .QN(n1));
  BUFx2_ASAP7_75t_R rebuffer7 (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .SI(n3), .SE(se), .QN(y));
  HB1xp67_ASAP7_75t_R hold2 (.A(n2), .Y(n4));
  fakeram7_64x256 m1 (.clk(clk), .wd_in({n4, n0}), .rd_out({q1, q2}));
endmodule
"""

ADDED = {"input1": ("BUFx3_ASAP7_75t_L", "3_3_place_gp"), "rebuffer7": ("BUFx2_ASAP7_75t_R", "3_5_place_dp"),
         "hold1": ("HB1xp67_ASAP7_75t_R", "4_1_cts"), "hold2": ("HB1xp67_ASAP7_75t_R", "5_1_grt")}


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


class AddedCells(unittest.TestCase):
    def setUp(self):
        self.dir = tempfile.mkdtemp()
        self.stages = os.path.join(self.dir, "stages")
        self.logs = os.path.join(self.dir, "logs")
        os.makedirs(self.stages)
        os.makedirs(self.logs)
        write(os.path.join(self.dir, "synth.v"), SYNTH)
        write(os.path.join(self.dir, "routed.v"), ROUTED)
        for log in ("3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route"):
            write(os.path.join(self.logs, log + ".log"), "[INFO RSZ-0046] Found 2 endpoints with hold violations.\n")
        self.extra = {}

    def lists(self):
        for index, stage in enumerate(STAGES):
            lines = ["r1 SDFHx1_ASAP7_75t_R", "r2 SDFHx1_ASAP7_75t_R", "TAP_1 TAPCELL_ASAP7_75t_L"]
            for name, (master, first) in list(ADDED.items()) + list(self.extra.items()):
                if STAGES.index(first) <= index:
                    lines.append(f"{name} {master}")
            write(os.path.join(self.stages, stage + ".txt"), "\n".join(lines) + "\n")

    def run_script(self):
        return subprocess.run([sys.executable, os.path.join(HERE, "added_cells.py"), "--label", "top",
                               "--stage-dir", self.stages, "--synth", os.path.join(self.dir, "synth.v"),
                               "--routed", os.path.join(self.dir, "routed.v"), "--logs", self.logs],
                              capture_output=True, text=True)

    def row(self, text, label):
        for line in text.splitlines():
            if line.strip().startswith(label):
                return [int(word) for word in line[len("  ") + 24:].split()]
        self.fail(f"no row {label}")

    def test_classes_and_stages(self):
        self.lists()
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(self.row(result.stdout, "port buffering"), [0, 1, 0, 0, 0, 0, 0, 1])
        self.assertEqual(self.row(result.stdout, "setup"), [0, 0, 0, 1, 0, 0, 0, 1])
        self.assertEqual(self.row(result.stdout, "hold, shift"), [0, 0, 0, 0, 1, 0, 0, 1])
        self.assertEqual(self.row(result.stdout, "hold, memory input"), [0, 0, 0, 0, 0, 1, 0, 1])
        self.assertIn("timing repair 2, hold 2, together 4", result.stdout)

    def test_cell_of_no_class_fails(self):
        self.extra = {"mystery9": ("BUFx2_ASAP7_75t_R", "5_1_grt")}
        self.lists()
        result = self.run_script()
        self.assertEqual(result.returncode, 1)
        self.assertIn("mystery", result.stderr)

    def test_missing_stage_fails(self):
        self.lists()
        os.remove(os.path.join(self.stages, "5_1_grt.txt"))
        self.assertEqual(self.run_script().returncode, 2)

    def test_unreadable_line_fails(self):
        self.lists()
        write(os.path.join(self.stages, "4_1_cts.txt"), "r1\n")
        self.assertEqual(self.run_script().returncode, 2)


class MarginGaps(unittest.TestCase):
    def test_missing_input_fails(self):
        folder = tempfile.mkdtemp()
        result = subprocess.run([sys.executable, os.path.join(HERE, "margin_gaps.py"), "--build", folder],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)
        self.assertIn("missing", result.stderr)


if __name__ == "__main__":
    unittest.main()
