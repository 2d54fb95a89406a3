#!/usr/bin/env python3
"""Tests of flow/scripts/view_outputs.py on small Liberty texts."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow/scripts/view_outputs.py"

VIEW = """library(hqr_node_fast) {
  cell(hqr_node) {
    pin("clk") {
      direction : input;
      capacitance : 2.5000;
    }
    pin("refl_data[0]") {
      direction : output;
      capacitance : 16.3197;
      timing() {
        related_pin : "clk";
        cell_rise(template_1) {
          values("205.2,207.2");
        }
      }
    }
    pin("scan_out") {
      capacitance : 4.1000;
      direction : output;
    }
  }
}
"""


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        view = pathlib.Path(folder) / "in.lib"
        out = pathlib.Path(folder) / "out.lib"
        view.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), str(view), str(out)],
                                capture_output=True, text=True)
        return result, (out.read_text() if out.exists() else None)


class ViewOutputs(unittest.TestCase):
    def test_outputs_lose_capacitance(self):
        result, text = run(VIEW)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("capacitance 0 on 2 output pins", result.stdout)
        self.assertEqual(text.count("capacitance : 0.0000;"), 2)

    def test_inputs_and_arcs_are_kept(self):
        _, text = run(VIEW)
        self.assertIn("capacitance : 2.5000;", text)
        self.assertIn('values("205.2,207.2");', text)
        self.assertEqual(len(text.splitlines()), len(VIEW.splitlines()))

    def test_view_without_outputs_fails(self):
        result, text = run(VIEW.replace("output", "input"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)


if __name__ == "__main__":
    unittest.main()
