import numpy as np

from model import scenario
from model.detector import Config, cancel, search

# Residual power left by cancelling one user, as a fraction of its power, measured over the
# sweep below: worst 0.2201 at half a bin off the grid, mean 0.0768.
WORST_RESIDUAL = 0.225
MEAN_RESIDUAL = 0.08


def energy(residual):
    return sum(re * re + im * im for row in residual for re, im in row)


def residual_fraction(root, bin, offset, seed):
    rng = np.random.RandomState(seed)
    user = scenario.at_bin(root, 13, bin, 0.25, rng, offset=offset, spread=0.5)
    residual = scenario.scene([user], 13)
    config = Config(root_count=1, roots=(root, 1, 1, 1), ncs=13, pass_limit=1)
    strongest = max(search(residual, config, 0), key=lambda d: d.power)
    return energy(cancel(residual, [strongest])) / energy(residual)


def test_single_user_residual_over_fractional_delays():
    fractions = []
    for step in range(32):
        for root, bin in ((25, 100), (138, 5), (2, 240)):
            fractions.append(residual_fraction(root, bin, step / 32, step))
    print(f"residual worst {max(fractions):.4f} mean {np.mean(fractions):.4f}")
    assert max(fractions) < WORST_RESIDUAL
    assert np.mean(fractions) < MEAN_RESIDUAL


def test_on_grid_user_is_removed():
    assert residual_fraction(25, 100, 0.0, 1) < 1e-3


def test_gain_estimate_tracks_antenna_gain():
    rng = np.random.RandomState(4)
    user = scenario.at_bin(77, 13, 70, 0.3, rng, spread=0.8)
    residual = scenario.scene([user], 13)
    config = Config(root_count=1, roots=(77, 1, 1, 1), ncs=13)
    strongest = max(search(residual, config, 0), key=lambda d: d.power)
    after = cancel(residual, [strongest])
    for antenna in range(8):
        assert energy([after[antenna]]) < 1e-3 * energy([residual[antenna]])
