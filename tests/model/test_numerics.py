import pathlib

import numpy as np
import pytest

from model import gen_tables, gen_unit_vectors, numerics
from model.numerics import E, T, W, half, ifft, inverse139, lane_multiply, lane_reference, rha, rnd15

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_rounding():
    assert [rha(x) for x in (2.5, -2.5, 0.49, -0.5, -0.0)] == [3, -3, 0, -1, 0]
    assert [rnd15(v) for v in (16384, -16384, 16383, -16385, 3 * 16384)] == [1, 0, 0, -1, 2]
    assert [half(v) for v in (1, -1, 3, -3, 4)] == [1, 0, 2, -1, 2]


def test_phasor_table():
    assert E[0] == (32767, 0)
    assert E[1] == (32734, -1481)
    assert E[69] == (-32759, -741)
    assert all(E[139 - m] == (E[m][0], -E[m][1]) for m in range(1, 139))
    for m, (re, im) in enumerate(E):
        angle = -2 * np.pi * m / 139
        assert abs(re - 32767 * np.cos(angle)) <= 0.5 and abs(im - 32767 * np.sin(angle)) <= 0.5


def test_twiddle_table():
    assert T[0] == (32767, 0) and T[64] == (0, 32767) and T[128] == (-32767, 0)
    assert T[32] == (23170, 23170) and T[192] == (0, -32767)
    assert all(T[128 - m] == (-T[m][0], T[m][1]) for m in range(64))
    assert all(T[256 - m] == (T[m][0], -T[m][1]) for m in range(1, 128))
    assert all(W[m] == (T[m][0], -T[m][1]) for m in range(256))
    assert all(abs(value) <= 32767 for entry in E + T for value in entry)


def test_inverse():
    assert inverse139(2) == 70 and inverse139(138) == 138
    assert all(value * inverse139(value) % 139 == 1 for value in range(1, 139))


@pytest.mark.parametrize("root", [1, 2, 25, 138, 3, 70, 97, 137])
def test_root_spectrum_matches_dft(root):
    n = np.arange(139)
    dft = np.fft.fft(np.exp(-1j * np.pi * root * n * (n + 1) / 139))
    table = np.array([complex(re, -im) for re, im in lane_reference(root)]) / 32767
    ratio = dft / table
    assert abs(abs(ratio[0]) - np.sqrt(139)) < 1e-3
    assert np.max(np.abs(ratio - ratio[0])) < 1e-3


def test_ifft_matches_numpy():
    rng = np.random.RandomState(1)
    worst = 0.0
    for trial in range(40):
        residual = [tuple(int(v) for v in rng.randint(-32768, 32768, 2)) for _ in range(139)]
        z = lane_multiply(residual, lane_reference(1 + trial * 3))
        result = np.array([complex(*v) for v in ifft(z)])
        reference = np.fft.ifft(np.array([complex(*v) for v in z]))
        worst = max(worst, np.max(np.abs(result - reference)))
    assert worst < 6


def test_ifft_bound_is_checked():
    with pytest.raises(AssertionError):
        ifft([(65536, 0)] + [(0, 0)] * 255)


def test_lane_vectors_are_current(tmp_path):
    gen_unit_vectors.main(tmp_path)
    stored = ROOT / "tests" / "unit" / "vectors"
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (stored / path.name).read_text(), path.name


def test_roms_are_current(tmp_path):
    gen_tables.main(tmp_path)
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (ROOT / "rtl" / path.name).read_text(), path.name


def test_power_is_unsigned_32_bits():
    corners = [(-32768, -32768)] * 139
    powers = numerics.lane(corners, lane_reference(1))
    assert max(powers) < 2**32
