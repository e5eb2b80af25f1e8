import numpy as np

from model import scenario
from model.cases import Case, users_scene
from model.detector import Config, window_bins
from model.packets import config_packet

# Ncs of 16 samples and more, with the bin of window 0 that holds the user
WIDE_WINDOWS = ((17, 24, 43), (19, 28, 76), (23, 36, 101), (27, 44, 118))


def ingest_config_reset():
    case = Case("ingest_config_reset", [
        "A legal configuration packet (roots 43 and 76, Ncs 17) is followed by one with an "
        "illegal Ncs (16), which is dropped, and rst_n goes low for 4 cycles in the first "
        "cycle after its last beat. The reset returns the configuration to its defaults and "
        "clears the configuration error flag, so occasion 0 runs with root 1 and Ncs 13 and "
        "closes without the flag.",
        "Occasions 1 to 4 use Ncs 17, 19, 23 and 27, the legal values from 16 samples up, with "
        "one root and pass limit 0. Each holds one user late in window 0, at bin 24, 28, 36 "
        "or 44 (13 to 24 samples), so window 0 must span all of its Ncs samples for the user "
        "to be reported with its full timing advance.",
        "Occasion 5 returns to root 1 and Ncs 13 with the users of occasion 0. A configuration "
        "packet with an illegal root count is dropped after the legal one, so the occasion "
        "closes with the flag set."])

    # Dropped packet and reset
    case.config(root_count=2, roots=(43, 76), ncs=17, pass_limit=1)
    case.send(config_packet(root_count=1, roots=(43,), ncs=16))
    case.control(reset=4)

    rng = np.random.RandomState(5)
    users = [scenario.at_bin(1, 13, 50, 0.25, rng), scenario.at_bin(1, 13, 200, 0.2, rng)]
    occasion = case.samples(users_scene(users, 13, seed=5))
    assert occasion.config == Config() and occasion.number == 0
    assert occasion.beats[-1][0] >> 26 & 1 == 0

    # Wide windows
    for ncs, bin, root in WIDE_WINDOWS:
        assert bin in window_bins(ncs)[0]
        case.config(root_count=1, roots=(root,), ncs=ncs, pass_limit=0)
        user = scenario.at_bin(root, ncs, bin, 0.25, np.random.RandomState(ncs))
        outcome = case.samples(users_scene([user], ncs, seed=ncs)).outcome
        assert [(report.index, report.bin) for report in outcome.reports] == [(0, bin)]

    case.config(root_count=1, roots=(1,), ncs=13, pass_limit=0)
    case.send(config_packet(root_count=0, roots=(43,), ncs=17))
    occasion = case.samples(users_scene(users, 13, seed=6))
    assert occasion.beats[-1][0] >> 26 & 1 == 1
    return case


RUNS = (ingest_config_reset,)
