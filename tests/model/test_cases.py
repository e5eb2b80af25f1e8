import pathlib

import pytest

from model import cases
from model.detector import Detector
from model.packets import Control, parse_input, read_lines

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = [run.__name__ for run in cases.RUNS]


def test_case_files_are_current(tmp_path):
    cases.main(tmp_path)
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (CASES / path.name).read_text(), path.name


@pytest.mark.parametrize("name", [name for name in NAMES if name != "reset"])
def test_expected_reports_follow_from_input(name):
    detector = Detector()
    for item in map(parse_input, read_lines(CASES / f"{name}.in.hex")):
        if isinstance(item, Control):
            assert not item.reset
            continue
        detector.beat(item.data, item.last, item.user)
    expected = [(value & (2**64 - 1), value >> 64 & 1)
                for value in read_lines(CASES / f"{name}.out.hex")]
    assert detector.finish() == expected


def test_case_budget():
    assert len(NAMES) <= 12
    total = 0
    for path in CASES.glob("*.info"):
        fields = dict(line.split(" = ", 1) for line in path.read_text().splitlines()[1:])
        total += int(fields["cycles_estimate"])
    assert total < 1000000
