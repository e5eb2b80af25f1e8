import numpy as np
import pytest

from model import scenario
from model.cases import users_r5
from model.detector import (Config, Detection, Detector, cancel_list, decode_config, process,
                            window_bins)
from model.packets import config_packet, config_words, packet, sample_packet

QUIET = [[(0, 0)] * 139 for _ in range(8)]


def feed(detector, beats):
    for beat in beats:
        detector.beat(beat.data, beat.last, beat.user)


def closing(detector):
    data, last = detector.pending[-1].beats[-1]
    assert last == 1
    return data


# CONFIGURATION

def test_defaults():
    assert Detector().config == Config(1, (1, 1, 1, 1), 13, 0, 0x0800, 0)


@pytest.mark.parametrize("fields", [
    dict(root_count=0), dict(root_count=5), dict(root_count=7),
    dict(root_count=1, roots=(0,)), dict(root_count=2, roots=(5, 139)),
    dict(root_count=3, roots=(5, 5, 255)), dict(root_count=4, roots=(5, 5, 5, 0)),
    dict(ncs=1), dict(ncs=14), dict(ncs=70), dict(ncs=127)])
def test_illegal_fields(fields):
    assert decode_config(config_words(**fields)) is None


def test_legal_packet_ignores_reserved_and_unchecked_roots():
    words = config_words(root_count=2, roots=(7, 138, 0, 200), ncs=69, pass_limit=3,
                         scale=0x1234, floor=0xdeadbeef, reserved=0xfffc_8000_0000_00f8)
    words[1] |= 0xffff << 48
    config = decode_config(words)
    assert config == Config(2, (7, 138, 0, 200), 69, 3, 0x1234, 0xdeadbeef)


@pytest.mark.parametrize("count", [1, 3])
def test_config_length(count):
    detector = Detector()
    feed(detector, packet((config_words(ncs=69) * 2)[:count], 1))
    assert detector.config == Config() and detector.config_error == 1


# PACKETS AND FLAGS

def test_flags_and_numbering():
    detector = Detector()
    feed(detector, sample_packet(QUIET)[:100] + sample_packet(QUIET)[-1:])
    feed(detector, config_packet(ncs=3))
    feed(detector, sample_packet(QUIET))
    assert closing(detector) == 0 | 1 << 26 | 1 << 27

    too_long = sample_packet(QUIET)
    too_long[-1].last = 0
    feed(detector, too_long + packet([0, 0], 0))
    feed(detector, sample_packet(QUIET))
    assert closing(detector) == 1 | 1 << 27

    feed(detector, sample_packet(QUIET))
    assert closing(detector) == 2


def test_configuration_applies_to_next_occasion():
    detector = Detector()
    feed(detector, config_packet(root_count=2, roots=(5, 6), ncs=0, pass_limit=2))
    feed(detector, sample_packet(QUIET))
    feed(detector, config_packet(root_count=1, roots=(9,)))
    feed(detector, sample_packet(QUIET))
    assert [o.config.ncs for o in detector.pending] == [0, 13]


def test_reset_clears_state():
    detector = Detector()
    feed(detector, sample_packet(QUIET))
    feed(detector, config_packet(root_count=2, roots=(5, 6)))
    feed(detector, config_packet(root_count=0))
    feed(detector, sample_packet(QUIET)[:300])
    feed(detector, sample_packet(QUIET))
    detector.reset(1)
    assert detector.config == Config() and detector.config_error == 0
    feed(detector, sample_packet(QUIET))
    output = detector.finish()
    assert [data for data, last in output if last] == [0, 0]


# SEARCH RULES

def test_neighbour_window_lobe_is_rejected():
    rng = np.random.RandomState(42)
    users = [scenario.User(2, 0, 0.05, scenario.gains(rng, 0.3)),
             scenario.User(2, 4, 0.05, scenario.gains(rng, 0.25))]
    config = Config(root_count=1, roots=(2, 1, 1, 1), ncs=13, pass_limit=0)
    outcome = process(scenario.scene(users, 13, 0.002, 42), config)
    assert sorted((r.index, r.bin, r.advance) for r in outcome.reports) == [(0, 0, 0), (4, 160, 0)]
    assert outcome.stats["rejected"] >= 2


def test_masked_user_found_after_reported_user_is_cancelled():
    config = Config(root_count=1, roots=(44, 1, 1, 1), ncs=13, pass_limit=3)
    outcome = process(scenario.scene(users_r5(), 13, 0.003, 5), config)
    first, second, third = outcome.detections[:3]
    assert sorted(d.index for d in first) == [2, 5, 7]
    assert [d.index for d in second] == [7]
    assert [d.index for d in third] == [9]
    assert [(r.index, r.search) for r in outcome.reports] == [(7, 0), (5, 0), (2, 0), (9, 2)]
    assert outcome.passes == 3


def test_cancel_list_order():
    def detection(index, power):
        return Detection(index, 0, 0, power, 0, 1, 0)

    found = [detection(3, 10), detection(4, 20), detection(5, 10), detection(6, 30)]
    assert [d.index for d in cancel_list(found, set())] == [6, 4]
    assert [d.index for d in cancel_list(found, {6, 4})] == [3, 5]


def test_pass_limit_zero():
    config = Config(root_count=1, roots=(44, 1, 1, 1), ncs=13, pass_limit=0)
    outcome = process(scenario.scene(users_r5(), 13, 0.003, 5), config)
    assert outcome.searches == 1 and outcome.passes == 0 and len(outcome.reports) == 3


def test_floor_and_threshold():
    rng = np.random.RandomState(3)
    users = [scenario.at_bin(9, 13, window_bins(13)[2][5], 0.2, rng)]
    residual = scenario.scene(users, 13, 0.002, 3)
    power = process(residual, Config(roots=(9, 1, 1, 1))).reports[0].power
    assert not process(residual, Config(roots=(9, 1, 1, 1), floor=power)).reports
    assert process(residual, Config(roots=(9, 1, 1, 1), floor=power - 1)).reports
