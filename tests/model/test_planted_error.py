import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Runs the table and transform tests with products truncated instead of rounded. The suite
# must notice, or it could not tell a wrong model from a right one.
BROKEN_RUN = """
import sys
import pytest
import model.numerics
model.numerics.rnd15 = lambda value: value >> 15
sys.exit(pytest.main(["-q", "-p", "no:cacheprovider", "tests/model/test_numerics.py"]))
"""


def test_suite_fails_with_truncating_products():
    result = subprocess.run([sys.executable, "-c", BROKEN_RUN], cwd=ROOT, capture_output=True,
                            text=True)
    assert result.returncode == 1, result.stdout
    assert "test_lane_vectors_are_current" in result.stdout
