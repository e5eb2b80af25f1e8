import numpy as np

from model import scenario
from model.cases import Case, as_config, users_scene
from model.detector import cancel_list, reference, search, window_bins
from model.numerics import SUBCARRIERS, cmul_conj, rha

GAIN_TIE = 2**16           # estimate sum whose gain scaling ends exactly on a half
GAIN_TIE_PERIOD = 2**17


def middle_bins(ncs):
    return {window: bins[len(bins) // 2] for window, bins in window_bins(ncs).items()}


def listed(residual, config):
    return cancel_list(search(residual, config, 0), set())


def estimate_sum(samples, ref):
    return sum(cmul_conj(value, term)[0] for value, term in zip(samples, ref))


def near_step(value, term):
    """A real product that lies at most 63 above a rounding step, with bit 6 of its low
    partial product (real part times the low byte of the reference) set."""
    exact = value[0] * term[0] + value[1] * term[1] + 2**14
    return exact % 2**15 < 64 and value[0] * term[0] >> 6 & 1


def place_near_step(samples, ref, subcarrier):
    base = samples[subcarrier]
    for radius in range(1, 64):
        for re in range(-radius, radius + 1):
            for im in range(-radius, radius + 1):
                if max(abs(re), abs(im)) != radius:
                    continue
                value = (base[0] + re, base[1] + im)
                if near_step(value, ref[subcarrier]):
                    samples[subcarrier] = value
                    return
    raise ValueError("no product near a rounding step")


def nearest_tie(total):
    target = total - (total - GAIN_TIE) % GAIN_TIE_PERIOD
    return target + GAIN_TIE_PERIOD if total - target > GAIN_TIE_PERIOD // 2 else target


def add_reference(samples, ref, amount):
    """Adds amount / 139 times the reference, which moves the real estimate sum by about
    amount."""
    for k in range(SUBCARRIERS):
        samples[k] = (samples[k][0] + rha(amount * ref[k][0] / (32768 * SUBCARRIERS)),
                      samples[k][1] + rha(amount * ref[k][1] / (32768 * SUBCARRIERS)))


def place_gain_tie(samples, ref, keep):
    """Moves the real estimate sum exactly onto a gain rounding tie."""
    total = estimate_sum(samples, ref)
    order = sorted((k for k in range(SUBCARRIERS) if k not in keep),
                   key=lambda k: -abs(ref[k][0]))
    for k in order:
        base = samples[k]
        rest = total - cmul_conj(base, ref[k])[0]
        guess = round((nearest_tie(total) - total) * 32768 / ref[k][0])
        for step in sorted(range(-4, 5), key=abs):
            value = (base[0] + guess + step, base[1])
            if (rest + cmul_conj(value, ref[k])[0] - GAIN_TIE) % GAIN_TIE_PERIOD == 0:
                samples[k] = value
                return
    raise ValueError("no subcarrier reaches the gain tie")


def tune_second_user(residual, config):
    """Puts the second listed user's real gain estimate on a rounding tie on every antenna,
    with one product just above a rounding step on each odd antenna."""
    residual = [list(row) for row in residual]
    second = listed(residual, config)[1]
    ref = reference(second.root, second.bin)
    # Products near a step go where the reference's real part is weakest, so that trimming
    # the sum, which starts from the strongest, leaves them alone.
    weakest = sorted(range(SUBCARRIERS), key=lambda k: abs(ref[k][0]))
    for antenna, samples in enumerate(residual):
        for _ in range(3):
            total = estimate_sum(samples, ref)
            add_reference(samples, ref, nearest_tie(total) - total)
        keep = set()
        if antenna % 2:
            subcarrier = weakest[antenna]
            place_near_step(samples, ref, subcarrier)
            keep.add(subcarrier)
        place_gain_tie(samples, ref, keep)
    return residual, second


# RUNS

def reference_root_inverse():
    case = Case("reference_root_inverse", [
        "Root 14, Ncs 13, pass limit 1 and scale 0x0380. The strongest user A (window 8) heads "
        "the cancel list, so the canceller builds its reference from the inverse of 14 "
        "modulo 139 (10), an entry that no other case looks up.",
        "A weak user C (window 1) stays under the threshold in search 0 and is reported in "
        "search 1 only when A has been cancelled, because A dominates the profile mean."])
    middle = middle_bins(13)
    fields = dict(root_count=1, roots=(14,), ncs=13, pass_limit=1, scale=0x0380)
    case.config(**fields)
    users = [scenario.at_bin(14, 13, middle[8], 0.3, np.random.RandomState(1)),
             scenario.at_bin(14, 13, middle[4], 0.15, np.random.RandomState(2)),
             scenario.at_bin(14, 13, middle[1], 0.04, np.random.RandomState(3))]
    outcome = case.samples(users_scene(users, 13, noise=0.002, seed=5)).outcome
    assert [(r.index, r.search) for r in outcome.reports] == [(8, 0), (4, 0), (1, 1)]
    assert [user.index for user in cancel_list(outcome.detections[0], set())] == [8, 4]
    return case


def reference_gain_ties():
    case = Case("reference_gain_ties", [
        "Root 41, Ncs 13, pass limit 1 and scale 0x0380. Search 0 reports users A (window 8) "
        "and B (window 4) and cancels both, with B in the second entry of the cancel list. "
        "Search 1 reports the weak user C (window 1).",
        "The samples are trimmed so that B's real estimate sum on every antenna equals 65,536 "
        "modulo 131,072, where the gain scaling by 7544 / 2^20 ends exactly on a half and "
        "rounds up. Half-up rounding is not symmetric, so a reference of the wrong sign "
        "gives a gain one step off.",
        "On each odd antenna one of B's estimate products lies less than 64 above a rounding "
        "step, with bit 6 of the product of its real part and the low byte of the reference "
        "set, so any loss in the low partial product of the second user's multiplier also "
        "moves the gain a step.",
        "C's power in search 1 carries what the subtraction of B left on every antenna."])
    middle = middle_bins(13)
    fields = dict(root_count=1, roots=(41,), ncs=13, pass_limit=1, scale=0x0380)
    config = as_config(fields)
    case.config(**fields)
    users = [scenario.at_bin(41, 13, middle[8], 0.3, np.random.RandomState(2)),
             scenario.at_bin(41, 13, middle[4], 0.15, np.random.RandomState(102)),
             scenario.at_bin(41, 13, middle[1], 0.04, np.random.RandomState(202))]
    residual, second = tune_second_user(users_scene(users, 13, noise=0.002, seed=2), config)
    assert listed(residual, config)[1].bin == second.bin

    ref = reference(second.root, second.bin)
    for antenna, samples in enumerate(residual):
        assert (estimate_sum(samples, ref) - GAIN_TIE) % GAIN_TIE_PERIOD == 0
        assert all(-32768 <= part < 32768 for value in samples for part in value)
        if antenna % 2:
            assert any(near_step(value, term) for value, term in zip(samples, ref))
    outcome = case.samples(residual).outcome
    assert [(r.index, r.search) for r in outcome.reports] == [(8, 0), (4, 0), (1, 1)]
    return case


RUNS = (reference_root_inverse, reference_gain_ties)
