import struct
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
for folder in (ROOT / "model", ROOT / "tests"):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))

CASES = ROOT / "tests" / "cases"


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def run_tests(namespace):
    tests = [(name, test) for name, test in namespace.items() if name.startswith("test_") and callable(test)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0
