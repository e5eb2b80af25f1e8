import dataclasses

import numpy as np

from model import scenario
from model.cases import Case, users_scene
from model.detector import cancel_list, window_bins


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


RUNS = (peak_list_order,)
