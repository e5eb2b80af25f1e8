import numpy as np
import pytest

from model import scenario
from model.detector import (LEGAL_NCS, Config, process, window_bins, window_count,
                            window_map)


def span(ncs, window):
    bins = window_bins(ncs)[window]
    return min(bins), max(bins)


def test_ncs_13_examples():
    assert window_count(13) == 10
    assert span(13, 0) == (0, 23)
    assert span(13, 1) == (232, 255)
    assert window_map(13)[0] == (0, 0) and window_map(13)[23] == (0, 3197)
    assert window_map(13)[232] == (1, 0) and window_map(13)[255] == (1, 3189)
    assert all(window_map(13)[n] == (None, None) for n in range(24, 41))


def test_ncs_15_boundary_inside_a_word():
    assert window_map(15)[200][0] == 3 and window_map(15)[201][0] == 2
    assert window_map(15)[201] == (2, 35)
    assert window_map(15)[144][0] == 5 and window_map(15)[145][0] == 4


def test_ncs_0_is_one_window():
    assert window_count(0) == 1
    assert window_map(0) == tuple((0, 139 * n) for n in range(256))


@pytest.mark.parametrize("ncs", [ncs for ncs in LEGAL_NCS if ncs])
def test_windows_are_runs_in_descending_order(ncs):
    bins = window_bins(ncs)
    assert sorted(bins) == list(range(window_count(ncs)))
    for window, members in bins.items():
        assert members == list(range(members[0], members[-1] + 1))
    starts = [bins[v][0] for v in range(1, window_count(ncs))]
    assert starts == sorted(starts, reverse=True)
    assert all(advance < 256 * ncs for window, advance in window_map(ncs) if window is not None)


@pytest.mark.parametrize("ncs", [ncs for ncs in LEGAL_NCS if ncs])
def test_zero_delay_lands_in_own_window(ncs):
    for window in range(1, window_count(ncs)):
        start = 139 - window * ncs
        nearest = round(start * 256 / 139)
        assert window_map(ncs)[nearest][0] == window
        assert window_map(ncs)[nearest][1] <= 70


def test_index_limit():
    roots = (20, 40, 60, 80)
    config = Config(root_count=4, roots=roots, ncs=8, pass_limit=1)
    rng = np.random.RandomState(32)
    windows = window_bins(8)
    users = [scenario.at_bin(80, 8, windows[13][6], 0.35, rng),
             scenario.at_bin(80, 8, windows[12][5], 0.2, rng)]
    outcome = process(scenario.scene(users, 8, 0.002, 32), config)
    assert window_count(8) == 17
    assert [r.index for r in outcome.reports] == [63]
    assert all(d.index <= 63 for search in outcome.detections for d in search)
    assert outcome.passes == 1


def test_users_near_zero_delay_keep_their_preamble():
    config = Config(root_count=1, roots=(25, 1, 1, 1), ncs=13, pass_limit=1)
    for window in range(1, 10):
        for delay in (0.0, 0.1, 0.25, 0.4):
            rng = np.random.RandomState(window)
            user = scenario.User(25, window, delay, scenario.gains(rng, 0.3))
            outcome = process(scenario.scene([user], 13, 0.002, 1), config)
            assert [r.index for r in outcome.reports] == [window], (window, delay)
            assert abs(outcome.reports[0].advance - 256 * delay) <= 70
