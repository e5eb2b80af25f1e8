import dataclasses

import numpy as np

from model import scenario
from model.cases import Case, users_scene
from model.detector import cancel_list, window_bins
from model.packets import SINK_NEVER, SINK_READY


def trimmed(user, antenna, gain):
    gains = list(user.gains)
    gains[antenna] = gain
    return dataclasses.replace(user, gains=tuple(gains))


def peak_list_order():
    case = Case("peak_list_order", [
        "Root 53, Ncs 13, pass limit 1, scale 0x0380 and no noise. Search 0 decides user A "
        "(window 8) first, the strongest user B (window 5) next and user C (window 2) last.",
        "C's gain on antenna 7 is trimmed so that its power ends 2 below A's (36,843,791 "
        "against 36,843,793), and the two differ only in their five lowest bits. A enters the "
        "cancel list at the head and moves to the second entry under B, and C must not "
        "displace it, so B and A are cancelled.",
        "Search 1 reports a weak user D in window 0, which the threshold hid in search 0. Its "
        "power includes the sidelobes of C, the user left in the residual, so cancelling C "
        "instead of A changes that beat."])
    windows = window_bins(13)
    middle = {window: windows[window][len(windows[window]) // 2] for window in (0, 2, 5, 8)}
    case.config(root_count=1, roots=(53,), ncs=13, pass_limit=1, scale=0x0380)

    # Antenna 7 of C carries a tiny gain, which moves its peak power a few units at a time.
    users = [scenario.at_bin(53, 13, middle[8], 0.12, np.random.RandomState(1)),
             scenario.at_bin(53, 13, middle[5], 0.4, np.random.RandomState(2)),
             trimmed(scenario.at_bin(53, 13, middle[2], 0.1287, np.random.RandomState(4)),
                     7, -0.0002),
             scenario.at_bin(53, 13, middle[0], 0.05, np.random.RandomState(3))]
    outcome = case.samples(users_scene(users, 13, noise=0.0)).outcome

    first, strongest, last = outcome.detections[0]
    assert [first.index, strongest.index, last.index] == [8, 5, 2]
    assert 0 < first.power - last.power < 16 and first.power >> 5 == last.power >> 5
    assert [user.index for user in cancel_list(outcome.detections[0], set())] == [5, 8]
    assert [(report.index, report.search) for report in outcome.reports] == [(8, 0), (5, 0),
                                                                              (2, 0), (0, 1)]
    return case


def peak_stall_handover():
    case = Case("peak_stall_handover", [
        "The report sink is not ready from the start until 6,000 cycles after the last beat of "
        "occasion 2. Occasions 0 and 1 (root 63, Ncs 13, pass limit 0) report seven users "
        "each, so that with their closing beats they fill the 16-beat report FIFO.",
        "Occasion 2: roots 29 and 110, Ncs 13, pass limit 1. Root 29 holds a user in window 1 "
        "and the strongest user of the occasion in window 0. The report of window 1 finds the "
        "FIFO full, so the peak picker stalls with the decision of window 0 waiting behind it, "
        "and the profile of root 110 completes during the stall. Root 110 must wait until that "
        "decision has left, because the decision lists its user under the root being picked.",
        "Both users of root 29 are cancelled, and search 1 reports a weak user of root 110 in "
        "window 5, which the threshold of search 0 hid. Had the strong user been listed under "
        "root 110, it would have stayed in the residual and kept that user hidden."])
    windows = window_bins(13)
    middle = {window: bins[len(bins) // 2] for window, bins in windows.items()}
    case.control(sink=SINK_NEVER)

    # seven reports and a closing beat per occasion
    case.config(root_count=1, roots=(63,), ncs=13, pass_limit=0)
    for seed in (11, 12):
        rng = np.random.RandomState(seed)
        users = [scenario.at_bin(63, 13, middle[window], 0.1, rng) for window in range(2, 9)]
        outcome = case.samples(users_scene(users, 13, seed=seed)).outcome
        assert [report.index for report in outcome.reports] == list(range(8, 1, -1))

    case.config(root_count=2, roots=(29, 110), ncs=13, pass_limit=1)
    rng = np.random.RandomState(5)
    users = [scenario.at_bin(29, 13, middle[1], 0.1, rng),
             scenario.at_bin(29, 13, middle[0], 0.3, rng),
             scenario.at_bin(110, 13, middle[5], 0.06, rng)]
    outcome = case.samples(users_scene(users, 13, seed=7)).outcome

    # The profile of root 110 is complete about 4,400 cycles after the last beat, so the sink
    # stays stalled well past it.
    case.control(wait=6000, sink=SINK_READY)

    assert [(report.index, report.search) for report in outcome.reports] == [(1, 0), (0, 0),
                                                                              (15, 1)]
    listed = cancel_list(outcome.detections[0], set())
    assert [(user.index, user.root) for user in listed] == [(0, 29), (1, 29)]
    return case


RUNS = (peak_list_order, peak_stall_handover)
