#!/usr/bin/env python3
"""Tests of signoff/checks/spef_ports.py on a small SPEF text."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "signoff/checks/spef_ports.py"

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "hqr_node"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 u_a
*2 u_b

*PORTS
refl_data[10] O

"""

PORT_NET = """*D_NET *7 0.0163197
*CONN
*P refl_data[10] O
*I *1:Y O *D BUFx2_ASAP7_75t_L
*CAP
1 refl_data[10] 0.00211027
2 *1:Y 1.08181e-05
3 *7:14 0.00215519
4 refl_data[10] *9:98 0.00570445
5 *9:12 refl_data[10] 0.0001
*RES
1 *1:Y *7:14 44.2554
2 *7:14 refl_data[10] 1651.82
*END

"""

INNER_NET = """*D_NET *8 0.0001
*CONN
*I *2:A I *D INVx1_ASAP7_75t_R
*I *1:Y O *D BUFx2_ASAP7_75t_L
*CAP
1 *2:A 0.0001
*RES
1 *1:Y *2:A 10.0
*END
"""


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        source = pathlib.Path(folder) / "in.spef"
        target = pathlib.Path(folder) / "out.spef"
        source.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                                capture_output=True, text=True)
        return result, (target.read_text() if target.exists() and result.returncode == 0 else None)


class SpefPorts(unittest.TestCase):
    def test_port_capacitors_move_to_an_inner_node(self):
        result, text = run(HEADER + PORT_NET + INNER_NET)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1 *7:15 0.00211027\n", text)
        self.assertIn("4 *7:15 *9:98 0.00570445\n", text)
        self.assertIn("5 *9:12 *7:15 0.0001\n", text)
        self.assertIn("3 refl_data[10] *7:15 0.001\n", text)
        self.assertIn("3 capacitors of 1 of 1 port nodes", result.stdout)

    def test_everything_else_is_kept(self):
        _, text = run(HEADER + PORT_NET + INNER_NET)
        self.assertIn("*P refl_data[10] O\n", text)
        self.assertIn("2 *7:14 refl_data[10] 1651.82\n", text)
        self.assertIn(INNER_NET, text)
        self.assertTrue(text.startswith(HEADER))
        self.assertEqual(len(text.splitlines()), len((HEADER + PORT_NET + INNER_NET).splitlines()) + 1)

    def test_port_net_without_resistors_gets_a_section(self):
        lumped = PORT_NET.split("*RES")[0] + "*END\n\n"
        result, text = run(HEADER + lumped)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("*RES\n1 refl_data[10] *7:15 0.001\n*END", text)

    def test_file_without_ports_fails(self):
        result, text = run(HEADER + INNER_NET)
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)

    def test_file_cut_inside_a_net_fails(self):
        result, text = run(HEADER + PORT_NET[:-8])
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)


if __name__ == "__main__":
    unittest.main()
