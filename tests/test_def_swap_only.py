"""The ECO's DEF comparison passes its good case and fails each bad one.

Run from the repository root: python3 -m unittest discover -s tests -p 'test_*.py'
The DEFs in tests/cases/def_swap are written by hand for this test.
"""
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "def_swap"
CHECK = ROOT / "scripts" / "checks" / "def_swap_only.py"


def run(eco, swaps="swaps.tsv"):
    return subprocess.run(
        [sys.executable, str(CHECK), str(CASES / "routed.def"), str(CASES / eco), str(CASES / swaps)],
        capture_output=True, text=True)


class DefSwapOnly(unittest.TestCase):
    def test_listed_swap_passes(self):
        result = run("eco_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS", result.stdout)

    def test_escaped_name_in_list_passes(self):
        # run 17: the database keeps u_control.address_captured\\[6\\]$_DFF_P_ escaped
        result = run("eco_good.def", "swaps_escaped.tsv")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_rvt_swap_passes(self):
        result = run("eco_rvt.def", "swaps_rvt.tsv")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_list_of_other_than_twins_fails(self):
        result = run("eco_rvt.def", "swaps_not_twin.tsv")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("is not a twin swap", result.stdout + result.stderr)

    def test_bad_inputs_fail(self):
        for eco, message in [("eco_wire_lost.def", "differs outside the components"),
                             ("eco_unlisted.def", "changed other than by a listed swap"),
                             ("eco_moved.def", "changed other than by a listed swap"),
                             ("eco_truncated.def", "differ in length")]:
            with self.subTest(eco=eco):
                result = run(eco)
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertIn(message, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
