#!/usr/bin/env python3
"""Check of scripts/path_excerpt.py on tests/cases/path_reports.rpt.

The shift path starts at a port whose input delay counts from a register's
clock pin, so its launch section holds that register's clock path too.
"""
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.environ.get("PATH_EXCERPT", os.path.join(ROOT, "scripts", "path_excerpt.py"))
REPORT = os.path.join(ROOT, "tests", "cases", "path_reports.rpt")
STAGE = re.compile(r"^\s*\d+\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+) \((\S+)\)$")
CLOCK_PIN = re.compile(r" [v^] (\S+)/(CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK) \(")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def data_stages(block):
    # output pins of the data path: from the port or the startpoint's Q to the arrival
    lines = block.split("data arrival time")[0].splitlines()
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    first = next(index for index, line in enumerate(lines)
                 if STAGE.match(line) and (STAGE.match(line).group(1) == start
                                           or STAGE.match(line).group(1).startswith(start + "/")))
    return [STAGE.match(line).group(1) for line in lines[first:] if STAGE.match(line)]


class PathExcerpt(unittest.TestCase):
    def setUp(self):
        with open(REPORT) as report:
            text = report.read()
        self.blocks = {re.search(r"Path Type: (\S+)", block).group(1): block
                       for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")}

    def excerpt(self, block):
        with tempfile.NamedTemporaryFile("w", suffix=".rpt") as report:
            report.write(block)
            report.flush()
            result = run(report.name)
        self.assertEqual(result.returncode, 0, result.stderr)
        return result.stdout

    def check(self, kind):
        block = self.blocks[kind]
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        out = self.excerpt(block)
        for instance, _ in CLOCK_PIN.findall(out):
            self.assertIn(instance, (start, end), f"clock pin of {instance} quoted")
        quoted = [STAGE.match(line).group(1) for line in out.splitlines() if STAGE.match(line)]
        self.assertEqual(quoted, data_stages(block))
        self.assertRegex(out, r"slack \(MET\)")

    def test_port_startpoint(self):
        self.check("max")
        self.assertIn("input external delay", self.excerpt(self.blocks["max"]))

    def test_register_startpoint(self):
        self.check("min")

    def test_cut_report_fails(self):
        cut = self.blocks["max"].split("data required time")[0]
        with tempfile.NamedTemporaryFile("w", suffix=".rpt") as report:
            report.write(cut)
            report.flush()
            self.assertNotEqual(run(report.name).returncode, 0)


if __name__ == "__main__":
    unittest.main()
