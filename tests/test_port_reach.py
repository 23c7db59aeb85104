"""Port reach check on a small DEF and LEF written by the test."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "port_reach.py"

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
SITE core
  SIZE 0.054 BY 0.27 ;
END core
MACRO BUF
  CLASS CORE ;
  SIZE 0.4 BY 0.2 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.0 0.0 0.1 0.1 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.3 0.0 0.4 0.1 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END BUF
MACRO tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN din[0]
    DIRECTION INPUT ;
  END din[0]
  PIN dout
    DIRECTION OUTPUT ;
  END dout
END tile
"""

PINS = {
    "VDD": "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
           "  + PORT\n    + LAYER M9 ( -500 -40000 ) ( 500 40000 )\n    + FIXED ( 50000 50000 ) N ;",
    "din[0]": "- din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL\n"
              "  + PORT\n    + LAYER M4 ( -200 -12 ) ( 200 12 )\n    + FIXED ( 200 50000 ) N ;",
    "clk": "- clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
           "  + PORT\n    + LAYER M5 ( -12 -200 ) ( 12 200 )\n    + FIXED ( 2000 200 ) N ;",
    "dout": "- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL\n"
            "  + PORT\n    + LAYER M4 ( -200 -12 ) ( 200 12 )\n    + FIXED ( 99800 50000 ) N ;",
}

COMPONENTS = {
    "in_buf": "- in_buf\\[0\\] BUF + SOURCE TIMING + PLACED ( 5000 50000 ) N ;",
    "clock_a": "- clock_a BUF + PLACED ( 2000 2000 ) FS ;",
    "clock_b": "- clock_b BUF + PLACED ( 3000 2000 ) N ;",
    "spare": "- spare BUF + PLACED ( 6000 52000 ) N ;",
    "out_buf": "- out_buf BUF + PLACED ( 90000 50000 ) E ;",
    "tile": "- u_tile\\[0\\] tile\n  + FIXED ( 40000 40000 ) N\n  + HALO 1000 1000 1000 1000 ;",
}

NETS = {
    "din[0]": "- din[0] ( PIN din[0] ) ( in_buf\\[0\\] A ) + USE SIGNAL\n"
              "  + ROUTED M4 ( 200 50000 ) ( 5100 * )\n  NEW M1 ( 5100 50000 ) ( * 50100 ) ;",
    "clk": "- clk ( PIN clk ) ( clock_a A ) ( clock_b A ) + USE CLOCK ;",
    "n1": "- n1 ( in_buf\\[0\\] Y ) ( u_tile\\[0\\] din[0] )\n  ( spare A ) + USE SIGNAL ;",
    "n2": "- n2 ( u_tile\\[0\\] dout ) ( out_buf A ) + USE SIGNAL\n"
          "  + ROUTED M2 ( 50000 45000 ) ( 90100 * ) ;",
    "dout": "- dout ( PIN dout ) ( out_buf Y ) + USE SIGNAL ;",
}


def design(components=None, pins=None, nets=None):
    components = dict(COMPONENTS, **(components or {}))
    pins = dict(PINS, **(pins or {}))
    nets = dict(NETS, **(nets or {}))
    sections = []
    for name, body in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        lines = [line for line in body.values() if line]
        sections.append(f"{name} {len(lines)} ;\n" + "\n".join(lines) + f"\nEND {name}\n")
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN small ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
            "ROW ROW_0 core 0 0 N DO 100 BY 1 STEP 54 0 ;\n"
            + sections[0] + sections[1]
            + "SPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER\n  + ROUTED M1 18 ( 0 0 ) ( 100000 0 ) ;\nEND SPECIALNETS\n"
            + sections[2] + "END DESIGN\n")


class PortReach(unittest.TestCase):
    def run_check(self, text, *options):
        with tempfile.TemporaryDirectory() as folder:
            lef = pathlib.Path(folder) / "cells.lef"
            lef.write_text(LEF)
            def_path = pathlib.Path(folder) / "small.def"
            def_path.write_text(text)
            result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--lef", str(lef),
                                     *options], capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout

    def row(self, report, port):
        for line in report.splitlines():
            if line.split()[:1] == [port]:
                return line
        self.fail(f"no row for {port} in\n{report}")

    def test_good_layout_passes(self):
        status, report = self.run_check(design())
        self.assertEqual(status, 0, report)
        self.assertIn("Limits: input 20.0 um with fanout 1, output 20.0 um", report)
        self.assertIn("supply ports not checked: 1", report)
        # pin (0.2, 50.0) to the centre (5.2, 50.1) of in_buf[0]
        self.assertRegex(self.row(report, "din[0]"), r"in_buf\[0\]\s+BUF\s+5\.100\s+1\s+20\.0\s+pass")
        # out_buf stands at E, so its outline is 0.2 by 0.4 um
        self.assertRegex(self.row(report, "dout"), r"out_buf\s+BUF\s+9\.900\s+0\s+20\.0\s+pass")
        # a clock root may fan out
        self.assertRegex(self.row(report, "clk"), r"clock_b \(\+1\)\s+BUF\s+3\.100\s+2\s+20\.0\s+pass")
        self.assertIn("Verdict: PASS, 3 ports", report)

    def test_far_input_fails(self):
        text = design(components={"in_buf": "- in_buf\\[0\\] BUF + PLACED ( 30000 50000 ) N ;"})
        status, report = self.run_check(text)
        self.assertEqual(status, 1, report)
        self.assertRegex(self.row(report, "din[0]"), r"30\.100\s+1\s+20\.0\s+FAIL far")
        self.assertIn("Worst input: din[0] 30.100 um", report)
        status, report = self.run_check(text, "--input-limit", "40")
        self.assertEqual(status, 0, report)

    def test_input_fanout_two_fails(self):
        text = design(nets={"din[0]": "- din[0] ( PIN din[0] ) ( in_buf\\[0\\] A ) ( spare A ) + USE SIGNAL ;"})
        status, report = self.run_check(text)
        self.assertEqual(status, 1, report)
        self.assertRegex(self.row(report, "din[0]"), r"\(\+1\).*\s2\s+20\.0\s+FAIL fanout 2")

    def test_missing_port_net_fails(self):
        status, report = self.run_check(design(nets={"dout": ""}))
        self.assertEqual(status, 1, report)
        self.assertRegex(self.row(report, "dout"), r"FAIL no net")

    def test_far_output_fails(self):
        text = design(components={"out_buf": "- out_buf BUF + PLACED ( 60000 50000 ) N ;"})
        status, report = self.run_check(text)
        self.assertEqual(status, 1, report)
        self.assertRegex(self.row(report, "dout"), r"39\.700\s+0\s+20\.0\s+FAIL far")

    def test_unreadable_layout_fails(self):
        status, report = self.run_check(design().split("NETS 5 ;")[0])
        self.assertEqual(status, 2, report)
        self.assertIn("the check can't run", report)
        status, report = self.run_check(design(components={"spare": "- spare BUF + PLACED ( 6000 ) N ;"}))
        self.assertEqual(status, 2, report)


if __name__ == "__main__":
    unittest.main()
