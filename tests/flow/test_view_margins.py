#!/usr/bin/env python3
"""Tests of flow/scripts/view_margins.py on a small Liberty text."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow/scripts/view_margins.py"

VIEW = """library(hqr_node_fast) {
  cell(hqr_node) {
    pin("clk") {
      direction : input;
      capacitance : 2.5000;
      timing() {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("230.0");
        }
      }
    }
    bus("chain_in_data") {
      pin("chain_in_data[0]") {
        direction : input;
        capacitance : 0.5944;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("64.21427");
          }
          fall_constraint(scalar) {
            values("55.77542");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-35.75124");
          }
          fall_constraint(scalar) {
            values("-19.24841");
          }
        }
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.0");
        }
      }
    }
    pin("refl_data[0]") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  3.00000");
          values("200.00000,204.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  3.00000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000");
          values("210.00000,212.00000");
        }
      }
    }
  }
}
"""

MARGINS = """kind,pin,setup_rise,setup_fall,hold_rise,hold_fall
derated,chain_in_data[0],-17.46558,0.20117,82.72956,75.49894
nominal,chain_in_data[0],-35.75124,-19.24841,64.21427,55.77542
"""

# The arc at the pin's 2 fF reads 202 ps rising and 211 ps falling.
ARRIVALS = """pin,max_rise,max_fall,min_rise,min_fall
refl_data[0],202.00000,211.00000,195.00000,203.00000
"""


def run(view=VIEW, margins=MARGINS, arrivals=None, outputs=None):
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "in.lib").write_text(view)
        (folder / "margins.csv").write_text(margins)
        command = [sys.executable, str(SCRIPT), str(folder / "in.lib"), str(folder / "margins.csv"),
                   str(folder / "out.lib"), "--keep", "scan_en"]
        if arrivals is not None:
            (folder / "arrivals.csv").write_text(arrivals)
            command += ["--arrivals", str(folder / "arrivals.csv")]
        if outputs:
            command += ["--outputs", outputs]
        result = subprocess.run(command, capture_output=True, text=True)
        out = folder / "out.lib"
        return result, (out.read_text() if out.exists() else None)


class Margins(unittest.TestCase):
    def test_derated_margins_replace_the_nominal(self):
        result, text = run()
        self.assertEqual(result.returncode, 0, result.stderr)
        for value in ("-17.46558", "0.20117", "82.72956", "75.49894"):
            self.assertIn(f'values("{value}");', text)
        for value in ("-35.75124", "64.21427"):
            self.assertNotIn(value, text)
        self.assertIn('values("-100.0");', text)
        self.assertIn('values("230.0");', text)
        self.assertEqual(len(text.splitlines()), len(VIEW.splitlines()))

    def test_nominal_that_differs_from_the_view_fails(self):
        result, text = run(margins=MARGINS.replace("-35.75124", "-35.60000"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("nominal reading", result.stderr)
        self.assertIsNone(text)

    def test_pin_without_margins_fails(self):
        result, text = run(margins=MARGINS.replace("chain_in_data[0]", "chain_in_data[1]"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)

    def test_edge_that_the_margins_lack_fails(self):
        result, text = run(margins=MARGINS.replace(",82.72956,", ",,").replace(",64.21427,", ",,"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)

    def test_margins_for_a_pin_without_checks_fail(self):
        extra = "derated,rows_valid,1,2,3,4\nnominal,rows_valid,1,2,3,4\n"
        result, text = run(margins=MARGINS + extra)
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)


class Outputs(unittest.TestCase):
    def test_latest_arcs_are_checked_and_kept(self):
        result, text = run(arrivals=ARRIVALS, outputs="latest")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn('values("200.00000,204.00000");', text)
        self.assertIn("1 outputs' arcs within 0.000 ps", result.stdout)

    def test_earliest_moves_each_edge(self):
        result, text = run(arrivals=ARRIVALS, outputs="earliest")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn('values("193.00000,197.00000");', text)
        self.assertIn('values("202.00000,204.00000");', text)
        self.assertIn('values("10.00000,20.00000");', text)

    def test_arc_that_misses_its_latest_arrival_fails(self):
        result, text = run(arrivals=ARRIVALS.replace("202.00000", "203.00000"), outputs="earliest")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("latest arrival", result.stderr)
        self.assertIsNone(text)

    def test_output_without_arrivals_fails(self):
        result, text = run(arrivals="pin,max_rise,max_fall,min_rise,min_fall\nrefl_data[1],1,2,3,4\n",
                           outputs="latest")
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)

    def test_earliest_needs_arrivals(self):
        result, text = run(outputs="earliest")
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)


if __name__ == "__main__":
    unittest.main()
