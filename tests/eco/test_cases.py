#!/usr/bin/env python3
# Malaga-SRR ECO case replay

"""Replay the case files of the ECO revision on the reference model with the first ECO's
refusal, and on the base model, which must disagree with the stale-version cases."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

sys.path.insert(0, str(ROOT / "tests"))

from gen_eco_cases import EcoModel
from srr_model import ModelError, SrrModel
from test_model import KNOWN_MISSES, check_known_misses


def replay(path, model):
    """Return the first difference between the case file and the model, or None."""
    expected = {"S": [], **{engine: [] for engine in range(6)}}
    produced = {"S": [], **{engine: [] for engine in range(6)}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] in ("#", "W", "F"):
            continue
        if fields[0] == "C":
            produced["S"] += model.command(int(fields[2], 16), fields[1] == "1")
        elif fields[0] == "Q":
            produced[int(fields[1])] += model.tile_request(int(fields[1]), int(fields[2], 16))
        elif fields[0] == "S":
            expected["S"].append((fields[1] == "1", int(fields[2], 16)))
        elif fields[0] == "K":
            expected[int(fields[1])].append((fields[2] == "1", int(fields[3], 16)))
        else:
            raise AssertionError(f"{path.name}: unknown line {line!r}")
    for stream in expected:
        for index, (want, got) in enumerate(zip(expected[stream], produced[stream])):
            if got != want:
                return f"stream {stream} word {index}"
        if len(produced[stream]) != len(expected[stream]):
            return f"stream {stream} has {len(produced[stream])} words, the file {len(expected[stream])}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "eco" / "cases")
    arguments = parser.parse_args()

    paths = sorted(arguments.cases.glob("*.txt"))
    if not paths:
        print(f"FAIL  no case files in {arguments.cases}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for path in paths:
        if path.name == KNOWN_MISSES:
            try:
                check_known_misses(path, [path.parent, ROOT / "tests" / "cases"])
                print("ok    known misses")
                passed += 1
            except AssertionError as error:
                print(f"FAIL  known misses: {error}")
                failed += 1
            continue
        difference = replay(path, EcoModel())
        try:
            base_difference = replay(path, SrrModel())
        except ModelError as error:
            base_difference = str(error)
        stale = path.stem.startswith("stale_versions")
        if difference is not None:
            print(f"FAIL  {path.stem}: the ECO model differs at {difference}")
            failed += 1
        elif stale and base_difference is None:
            print(f"FAIL  {path.stem}: the base model agrees, so the case does not tell the revisions apart")
            failed += 1
        else:
            note = f", the base model differs at {base_difference}" if base_difference else ""
            print(f"ok    {path.stem}{note}")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
