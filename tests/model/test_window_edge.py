import itertools
import math
import multiprocessing
from collections import Counter, defaultdict

import numpy as np

from model import scenario
from model.cases import release_reports
from model.detector import (INDEX_LIMIT, SUBCARRIERS, Config, cancel_list, process, profile,
                            window_count, window_map)
from model.numerics import POINTS

PROCESSES = 4
ROOT = 25
OTHER_ROOT = 77
NOISE = 0.002


# HELPERS

def run_all(work, jobs):
    with multiprocessing.Pool(PROCESSES) as pool:
        return pool.map(work, jobs, chunksize=max(1, len(jobs) // (8 * PROCESSES)))


def make_config(ncs, roots=(ROOT,)):
    return Config(root_count=len(roots), roots=tuple(roots) + (1,) * (4 - len(roots)), ncs=ncs,
                  pass_limit=3, scale=0x0800)


def position(user, ncs):
    """Peak position in bins."""
    return (user.delay - user.preamble * ncs) % SUBCARRIERS * POINTS / SUBCARRIERS


def landings(config, slot, user):
    """(bin, index) of the two bins either side of the user's peak, index None where ignored."""
    nwin = window_count(config.ncs)
    low = math.floor(position(user, config.ncs))
    result = []
    for bin in (low % POINTS, (low + 1) % POINTS):
        window = window_map(config.ncs)[bin][0]
        index = None if window is None else slot * nwin + window
        result.append((bin, index if index is not None and index <= INDEX_LIMIT else None))
    return result


def landing_indices(config, planted):
    return [{index for _, index in landings(config, slot, user) if index is not None}
            for slot, user in planted]


def attributable(indices, choices):
    """The most reports that can each be given to a different planted user."""
    return max(sum(index in users for index, users in zip(order, owners))
               for owners in itertools.permutations(choices)
               for order in itertools.permutations(indices))


def masks(outcome):
    """(root, bin) of the users cancelled before each search."""
    cancelled = set()
    result = [[]]
    for detections in outcome.detections[:-1]:
        listed = cancel_list(detections, cancelled)
        cancelled.update(user.index for user in listed)
        result.append(result[-1] + [(user.root, user.bin) for user in listed])
    return result


def within_mask(detection, entries):
    return any(root == detection.root and (detection.bin - bin + 2) % POINTS <= 4
               for root, bin in entries)


# SINGLE USER

def single_user(job):
    ncs, window, step, amplitude, seed = job
    rng = np.random.RandomState(seed)
    user = scenario.User(ROOT, window, step / 8, scenario.gains(rng, amplitude))
    residual = scenario.scene([user], ncs, NOISE, seed)
    outcome = process(residual, make_config(ncs))
    peak = None
    if not outcome.reports:
        pdp = profile(residual, ROOT)
        peak = pdp.index(max(pdp))
    return job, user, outcome, peak


def judge_single(config, user, outcome, peak):
    """The case the specification allows for this placement, or a fault."""
    bins = dict(landings(config, 0, user))
    if not outcome.reports:
        window = window_map(config.ncs)[peak][0]
        if peak in bins and (window is None or window > INDEX_LIMIT):
            return "none"
        return f"fault: no report, peak at bin {peak}"
    if len(outcome.reports) > 1:
        return f"fault: reports {[(r.index, r.bin, r.search) for r in outcome.reports]}"
    report = outcome.reports[0]
    if report.bin not in bins or bins[report.bin] != report.index:
        return f"fault: index {report.index} at bin {report.bin}, allowed {bins}"
    if report.advance != window_map(config.ncs)[report.bin][1]:
        return f"fault: advance {report.advance} at bin {report.bin}"
    return "own" if report.index == user.preamble else "neighbour"


def sweep(jobs):
    counts = defaultdict(Counter)
    faults = []
    for (ncs, window, step, amplitude, _), user, outcome, peak in run_all(single_user, jobs):
        case = judge_single(make_config(ncs), user, outcome, peak)
        key = (ncs, amplitude)
        counts[key][case.split(":")[0]] += 1
        counts[key]["placements"] += 1
        counts[key]["release second"] += len(release_reports(outcome)) > len(outcome.reports)
        if case.startswith("fault"):
            faults.append((ncs, window, step / 8, amplitude, case))

    for (ncs, amplitude), count in sorted(counts.items()):
        print(f"\nNcs {ncs} amplitude {amplitude}: {count['placements']} placements, own window "
              f"{count['own']}, neighbouring window {count['neighbour']}, no window "
              f"{count['none']}, faults {count['fault']}, release 1.0 second preambles "
              f"{count['release second']}")
    return counts, faults


def test_single_user_sweep_ncs_13():
    amplitudes = (0.03, 0.1, 0.3)
    jobs = [(13, window, step, amplitude, 100000 * tier + 1000 * window + step)
            for tier, amplitude in enumerate(amplitudes)
            for window in range(10) for step in range(104)]
    counts, faults = sweep(jobs)
    assert not faults, faults[:10]
    for amplitude in amplitudes:
        count = counts[(13, amplitude)]
        assert count["own"] + count["neighbour"] + count["none"] == 1040
        assert 38 <= count["release second"] <= 44


def test_single_user_other_ncs():
    jobs = []
    for ncs, stride in ((2, 4), (6, 3), (27, 1), (69, 1)):
        steps = [s for s in range(8 * ncs) if s < 12 or s >= 8 * ncs - 12 or s % 8 == 0]
        windows = range(0, min(window_count(ncs), INDEX_LIMIT + 1), stride)
        jobs += [(ncs, window, step, 0.1, 1000 * window + step)
                 for window in windows for step in steps]
    counts, faults = sweep(jobs)
    assert not faults, faults[:10]
    assert 0.2 < counts[(2, 0.1)]["release second"] / counts[(2, 0.1)]["placements"] < 0.3
    assert counts[(6, 0.1)]["release second"] > 0


# TWO USERS

def two_users(job):
    mode, ncs, first, second, ratio, seed = job
    rng = np.random.RandomState(seed)
    roots = (ROOT, OTHER_ROOT) if mode == "root" else (ROOT,)
    planted = [(0, scenario.User(ROOT, *first, scenario.gains(rng, 0.2)))]
    slot = 1 if mode == "root" else 0
    planted.append((slot, scenario.User(roots[slot], *second, scenario.gains(rng, 0.2 * ratio))))
    residual = scenario.scene([user for _, user in planted], ncs, NOISE, seed)
    return job, planted, process(residual, make_config(ncs, roots))


def two_user_jobs():
    rng = np.random.RandomState(2024)
    jobs = []
    for ncs in (2, 6, 13):
        nwin = min(window_count(ncs), INDEX_LIMIT + 1)
        modes = ("same", "beside") if ncs == 2 else ("same", "root", "beside")
        for mode in modes:
            for _ in range(40):
                window = rng.randint(1, nwin)
                first = (window, ncs - 0.5 + rng.randint(4) / 8)
                if mode == "beside":
                    second = (window - 1, rng.randint(13) / 8)
                    ratio = float(rng.choice([0.1, 0.3, 0.6]))
                else:
                    other = rng.randint(nwin)
                    while mode == "same" and abs(other - window) <= 1:
                        other = rng.randint(nwin)
                    second = (other, rng.randint(8 * ncs) / 8)
                    if mode == "root" and rng.randint(2):
                        second = first
                    ratio = float(rng.choice([0.1, 0.3, 1.0]))
                jobs.append((mode, ncs, first, second, ratio, len(jobs)))
    return jobs


def separation(planted, index, ncs):
    """Bins from the planted user of an index to the nearest other user of the same root."""
    users = [user for _, user in planted]
    lost = [user for user, choices in zip(users, landing_indices(make_config(ncs), planted))
            if index in choices]
    return min(abs((position(a, ncs) - position(b, ncs) + 128) % POINTS - 128)
               for a in lost for b in users if b is not a and b.root == a.root)


def test_two_users():
    counts = defaultdict(Counter)
    faults = []
    for job, planted, outcome in run_all(two_users, two_user_jobs()):
        mode, ncs = job[:2]
        config = make_config(ncs, (ROOT, OTHER_ROOT) if mode == "root" else (ROOT,))
        choices = landing_indices(config, planted)
        reported = {r.index for r in outcome.reports}
        before = {r.index for r in release_reports(outcome)}
        count = counts[(ncs, mode)]
        count["scenes"] += 1
        count["reports"] += len(reported)
        count["release false"] += len(before) - attributable(before, choices)
        if attributable(reported, choices) < len(reported):
            faults.append((job, "report beyond the planted users", sorted(reported)))

        # a user lost against release 1.0 must lie within two bins of a cancelled user
        if attributable(reported, choices) < attributable(before, choices):
            entries = masks(outcome)
            for index in (before - reported) & set().union(*choices):
                found = [(s, d) for s, detections in enumerate(outcome.detections)
                         for d in detections if d.index == index]
                if not all(within_mask(d, entries[s]) for s, d in found):
                    faults.append((job, "lost", index))
                    continue
                count["lost"] += 1
                count["farthest"] = max(count["farthest"], separation(planted, index, ncs))

    for (ncs, mode), count in sorted(counts.items()):
        print(f"\nNcs {ncs} {mode}: {count['scenes']} scenes, {count['reports']} reports, "
              f"release 1.0 false preambles {count['release false']}, preambles lost to the cost "
              f"rule {count['lost']}, at most {count['farthest']:.2f} bins from the other user")
    assert not faults, faults[:10]
    assert all(count["farthest"] < 4 for count in counts.values())
    assert sum(count["release false"] for count in counts.values()) > 0


# COST

def cost_jobs():
    jobs = []
    for ratio in (0.3, 0.6):
        for eighths in range(4, 21):
            for first in (11.5, 12.0, 12.5):
                second = eighths / 8 - 13 + first
                if second < 0:
                    continue
                # Windows 1 to 5 keep the first user's peak at least 0.2 bin from the next
                # window's bins, so it is always reported in its own window.
                for window in range(1, 6):
                    for draw in range(2):
                        seed = 7919 * window + 31 * eighths + int(8 * first) + 100003 * draw
                        jobs.append(("beside", 13, (window, first), (window - 1, second), ratio,
                                     seed))
    return jobs


def onset(rows):
    return min(s for s, _ in rows if all(n == total for t, (n, total) in rows if t >= s))


def test_cost_of_the_mask():
    table = defaultdict(lambda: [0, 0])
    before = defaultdict(lambda: [0, 0])
    for job, planted, outcome in run_all(two_users, cost_jobs()):
        (_, first), (_, second) = planted
        key = (job[4], 13 - first.delay + second.delay)
        both = {first.preamble, second.preamble}
        table[key][0] += both <= {r.index for r in outcome.reports}
        table[key][1] += 1
        if both <= {r.index for r in release_reports(outcome)}:
            before[key][0] += both <= {r.index for r in outcome.reports}
            before[key][1] += 1

    for ratio in (0.3, 0.6):
        rows = sorted((s, entry) for (r, s), entry in table.items() if r == ratio)
        kept = sorted((s, entry) for (r, s), entry in before.items() if r == ratio)
        print(f"\nratio {ratio}: " + ", ".join(f"{s:.3f} {n}/{total}" for s, (n, total) in rows))
        print(f"ratio {ratio}: every placement reported from {onset(rows):.3f} samples, every "
              f"one that release 1.0 reported from {onset(kept):.3f}")
        assert all(n == 0 for s, (n, _) in rows if s < 1.0)
        assert 1.375 <= onset(kept) <= onset(rows) <= 2.0
