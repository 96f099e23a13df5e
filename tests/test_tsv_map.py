"""TSV map tests"""

import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = os.path.join(ROOT, "tsv", "gen_tsv_map.py")
CHECK = os.path.join(ROOT, "tsv", "check_tsv_map.py")
MAP = os.path.join(ROOT, "tsv", "tsv_map.csv")
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")


def run(*arguments):
    result = subprocess.run([sys.executable, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class MapTest(unittest.TestCase):

    def test_committed_map_is_current(self):
        os.makedirs(BUILD, exist_ok=True)
        outputs = [os.path.join(BUILD, f"tsv_map_{index}.csv") for index in range(2)]
        for output in outputs:
            code, text = run(GENERATOR, "-o", output)
            self.assertEqual(code, 0, text)
        contents = []
        for path in outputs + [MAP]:
            with open(path, "rb") as handle:
                contents.append(handle.read())
        self.assertEqual(contents[0], contents[1], "generator is not deterministic")
        self.assertEqual(contents[0], contents[2], "tsv/tsv_map.csv is out of date")

    def test_committed_map_passes(self):
        code, text = run(CHECK, MAP)
        print(text.splitlines()[-1])
        self.assertEqual(code, 0, text)
        self.assertIn("PASS", text)

    def test_bad_maps_fail(self):
        expected = {
            "tsv_map_neighbour_clash.csv": "neighbour words",
            "tsv_map_off_grid.csv": "grid",
            "tsv_map_missing_lane.csv": "lane coverage",
            "tsv_map_bad_line.csv": "format",
        }
        for name, reason in expected.items():
            with self.subTest(case=name):
                code, text = run(CHECK, os.path.join(CASES, name))
                failure = [line for line in text.splitlines() if "FAIL" in line]
                print(f"{name}: {failure[0] if failure else 'no failure line'}")
                self.assertEqual(code, 1, text)
                self.assertTrue(failure and f": {reason}:" in failure[0], text)

    def test_missing_map_fails(self):
        code, text = run(CHECK, os.path.join(CASES, "no_such_map.csv"))
        self.assertEqual(code, 1, text)


if __name__ == "__main__":
    unittest.main(verbosity=2)
