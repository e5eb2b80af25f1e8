import pathlib

from model import extra_cases

EXTRA = pathlib.Path(__file__).resolve().parents[2] / "tests" / "extra"


def test_extra_case_files_are_current(tmp_path):
    for run in extra_cases.runs():
        run().write(tmp_path, extra_cases.BANNER)
    written = {path.name for path in tmp_path.iterdir()}
    committed = {path.name for pattern in ("*.hex", "*.info") for path in EXTRA.glob(pattern)}
    assert written == committed
    for path in tmp_path.iterdir():
        assert path.read_text() == (EXTRA / path.name).read_text(), path.name


def test_every_extra_case_is_played():
    config = (EXTRA.parents[1] / "signoff" / "prach.toml").read_text()
    for run in extra_cases.runs():
        assert f"+test=../extra/{run.__name__}" in config, run.__name__


def test_extra_case_budget():
    total = 0
    for path in EXTRA.glob("*.info"):
        fields = dict(line.split(" = ", 1) for line in path.read_text().splitlines()[1:])
        total += int(fields["cycles_estimate"])
    assert total < 300000
