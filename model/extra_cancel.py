import numpy as np

from model import scenario
from model.cases import Case, as_config, users_scene
from model.detector import cancel_list, reference, search, window_bins
from model.extra_reference import (GAIN_TIE, GAIN_TIE_PERIOD, add_reference, estimate_sum,
                                   nearest_tie, place_gain_tie)
from model.numerics import SUBCARRIERS

STEP = 2**15               # rounding step of a product, before the shift


def middle_bins(ncs):
    return {window: bins[len(bins) // 2] for window, bins in window_bins(ncs).items()}


def listed(residual, config):
    return cancel_list(search(residual, config, 0), set())


def on_step(value, term):
    """A real estimate product that lies at most 1 above a rounding step, with bit 1 of the
    product of its imaginary part and the low byte of the reference's imaginary part set."""
    exact = value[0] * term[0] + value[1] * term[1] + 2**14
    return exact % STEP < 2 and value[1] * term[1] >> 1 & 1


def place_on_step(samples, ref, subcarrier, reach=256):
    base_re, base_im = samples[subcarrier]
    term_re, term_im = ref[subcarrier]
    offsets = np.arange(-reach, reach + 1)
    re = base_re + offsets[:, None]
    im = base_im + offsets[None, :]
    exact = re * term_re + im * term_im + 2**14
    fits = (exact % STEP < 2) & ((im * term_im) >> 1 & 1 == 1)
    distance = np.maximum(abs(offsets)[:, None], abs(offsets)[None, :])
    distance = np.where(fits, distance, reach + 1)
    row, column = np.unravel_index(np.argmin(distance), distance.shape)
    if distance[row, column] > reach:
        raise ValueError("no product on a rounding step")
    samples[subcarrier] = (int(re[row, 0]), int(im[0, column]))


def tune_antenna(samples, ref):
    """Puts one real estimate product of an antenna just on a rounding step, and the real
    estimate sum on a gain rounding tie."""
    for _ in range(3):
        total = estimate_sum(samples, ref)
        add_reference(samples, ref, nearest_tie(total) - total)
    # The product on the step goes where the reference's real part is weakest, because the
    # tie is then reached on the strongest.
    subcarrier = min(range(SUBCARRIERS), key=lambda k: abs(ref[k][0]))
    place_on_step(samples, ref, subcarrier)
    place_gain_tie(samples, ref, {subcarrier})
    return subcarrier


# RUNS

def cancel_second_gain_step():
    case = Case("cancel_second_gain_step", [
        "Root 97, Ncs 13, pass limit 1 and scale 0x0380. Search 0 reports users A (window 8) "
        "and B (window 4) and cancels both, with B in the second entry of the cancel list. "
        "Search 1 reports the weak user C (window 1).",
        "On antenna 0 one of B's real estimate products lies at most 1 above a rounding step, "
        "with bit 1 of the product of the sample's imaginary part and the low byte of the "
        "reference's imaginary part set, and B's real estimate sum equals 65,536 modulo "
        "131,072, where the gain scaling ends exactly on a half. Any loss in that low bit of "
        "the second user's multiplier on antenna 0 lowers the product by 1 and the gain by a "
        "step.",
        "C's power in search 1 carries what the subtraction of B left on antenna 0."])
    middle = middle_bins(13)
    fields = dict(root_count=1, roots=(97,), ncs=13, pass_limit=1, scale=0x0380)
    config = as_config(fields)
    case.config(**fields)
    users = [scenario.at_bin(97, 13, middle[8], 0.3, np.random.RandomState(2)),
             scenario.at_bin(97, 13, middle[4], 0.15, np.random.RandomState(102)),
             scenario.at_bin(97, 13, middle[1], 0.04, np.random.RandomState(202))]
    residual = [list(row) for row in users_scene(users, 13, noise=0.002, seed=2)]
    second = listed(residual, config)[1]
    ref = reference(second.root, second.bin)
    subcarrier = tune_antenna(residual[0], ref)
    assert listed(residual, config)[1].bin == second.bin

    assert (estimate_sum(residual[0], ref) - GAIN_TIE) % GAIN_TIE_PERIOD == 0
    assert on_step(residual[0][subcarrier], ref[subcarrier])
    assert all(-32768 <= part < 32768 for value in residual[0] for part in value)
    outcome = case.samples(residual).outcome
    assert [(r.index, r.search) for r in outcome.reports] == [(8, 0), (4, 0), (1, 1)]
    return case


RUNS = (cancel_second_gain_step,)
