import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "eco_metal")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import def_nets  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def text_of(path):
    with open(path) as handle:
        return handle.read()


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                          capture_output=True, text=True)


class DefNetsTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def test_nets_pins_and_wiring(self):
        nets = def_nets.DefNets(case("start.def"))
        self.assertEqual(nets.order, ["a", "c", "d"])
        self.assertEqual(nets.nets["a"].pins, {("u1", "Y"), ("u2", "A")})
        self.assertEqual(len(nets.nets["c"].wiring), 2)
        self.assertEqual(nets.nets["d"].wiring, [])

    def test_pins_over_two_lines(self):
        nets = def_nets.DefNets(case("scratch.def"))
        self.assertEqual(nets.nets["c"].pins, {("u3", "Y"), ("u4", "A"), ("u7", "A")})

    def test_cut_short(self):
        text = text_of(case("start.def"))
        path = self.write("short.def", text[:len(text) // 2])
        self.assertRaises(def_nets.DefError, def_nets.DefNets, path)

    def test_unparsed_line(self):
        text = text_of(case("start.def")).replace("      NEW M1 ( 100 100 ) VIA12 ;", "      + SHAPE ;")
        self.assertRaises(def_nets.DefError, def_nets.DefNets, self.write("shape.def", text))

    def test_wrong_count(self):
        text = text_of(case("start.def")).replace("NETS 3 ;", "NETS 4 ;")
        self.assertRaises(def_nets.DefError, def_nets.DefNets, self.write("count.def", text))


class SpliceTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = os.path.join(self.folder.name, "patched.def")
        self.result = run("eco_splice.py", "--start", case("start.def"), "--scratch", case("scratch.def"),
                          "--touched", case("touched.txt"), "--layers", "M1,V1,M2,V2,M3", "--out", self.out)

    def tearDown(self):
        self.folder.cleanup()

    def test_splice(self):
        self.assertEqual(self.result.returncode, 0, self.result.stdout + self.result.stderr)
        start = text_of(case("start.def")).splitlines()
        patched = text_of(self.out).splitlines()
        self.assertIn("NETS 4 ;", patched)
        replaced = ("NETS 3 ;", "    - c ( u3 Y ) ( u4 A ) + USE SIGNAL", "      NEW M2 ( 900 300 ) VIA23 ;")
        for line in start:
            if line not in replaced:
                self.assertIn(line, patched)
        names = [line.split()[1] for line in patched if line.startswith("    - ") and "LAYER" not in line]
        self.assertEqual(names, ["a", "b", "c", "d"])
        self.assertIn("      NEW M2 ( 900 300 ) ( 1200 * ) ;", patched)

    def test_layers_beyond(self):
        self.assertIn("splice: b gains wiring on M4 V3", self.result.stdout)
        self.assertIn("splice: 1 nets gain wiring beyond", self.result.stdout)

    def test_wire_diff_of_splice(self):
        result = run("eco_wire_diff.py", case("start.def"), self.out, "--touched", case("touched.txt"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS", result.stdout)


class WireDiffTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def diff(self, after, *extra):
        return run("eco_wire_diff.py", case("start.def"), after, "--touched", case("touched.txt"), *extra)

    def test_same(self):
        result = self.diff(case("start.def"))
        self.assertEqual(result.returncode, 0)
        self.assertIn("0 nets differ", result.stdout)

    def test_untouched_wire_moved(self):
        text = text_of(case("start.def")).replace("( 100 100 ) ( 500 * )", "( 100 136 ) ( 500 * )")
        result = self.diff(self.write("moved.def", text))
        self.assertEqual(result.returncode, 1)
        self.assertIn("differs: a (wiring 2 -> 2 statements) NOT TOUCHED", result.stdout)

    def test_untouched_pin_moved(self):
        text = text_of(case("start.def")).replace("( u5 Y ) ( u6 A )", "( u5 Y ) ( u7 A )")
        self.assertEqual(self.diff(self.write("pin.def", text)).returncode, 1)

    def test_outside_nets(self):
        text = text_of(case("start.def")).replace("( 0 0 ) ( 100 100 )", "( 0 0 ) ( 200 100 )")
        path = self.write("blockage.def", text)
        self.assertEqual(self.diff(path).returncode, 1)
        self.assertEqual(self.diff(path, "--ignore-section", "BLOCKAGES").returncode, 0)

    def test_missing_and_short(self):
        self.assertEqual(self.diff(os.path.join(self.folder.name, "missing.def")).returncode, 1)
        text = text_of(case("start.def"))
        self.assertEqual(self.diff(self.write("short.def", text[:-20])).returncode, 1)


if __name__ == "__main__":
    unittest.main()
