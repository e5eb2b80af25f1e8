import numpy as np

from model import scenario
from model.cases import Case, users_scene
from model.detector import window_bins
from model.packets import SINK_NEVER, SINK_READY


def combiner_parked_word():
    case = Case("combiner_parked_word", [
        "The sink is never ready from the first line. Occasion 0 (root 70, Ncs 6, 15 users) "
        "gives 15 detections and its closing beat, which fill the 16-beat report FIFO.",
        "Occasion 1 (roots 40 and 95, Ncs 13, pass limit 0) runs behind the full FIFO. The "
        "peak picker stalls at its first detection of root slot 0 (window 9) before it has "
        "taken profile word 36, and antenna 0 of slot 1 runs up to the lane hold, so the "
        "combiner keeps its word 36 as a parked write for about 2,600 cycles until the sink "
        "turns ready. The picker then reads word 36 again and must still find slot 0's user at "
        "bin 72 (window 8) there, and slot 1's profile must still receive the parked word.",
        "Slot 0 also has a strong user at bin 0 and slot 1 has none near it. At every root "
        "boundary antenna 0 of the next root completes word 0 before the picker has taken it, "
        "so that word is parked as well. If it never reached the profile, slot 1 would add its "
        "antennas to slot 0's bins 0 and 1 and report a false preamble 10."])
    case.control(sink=SINK_NEVER)

    # FIFO fill
    rng = np.random.RandomState(131)
    case.config(root_count=1, roots=(70,), ncs=6, pass_limit=0, scale=0x0300)
    windows = window_bins(6)
    users = [scenario.at_bin(70, 6, windows[window][len(windows[window]) // 2], 0.1, rng)
             for window in range(1, 16)]
    occasion = case.samples(users_scene(users, 6, seed=131))
    assert len(occasion.outcome.reports) == 15

    # Stall in slot 0 and root boundary
    case.config(root_count=2, roots=(40, 95), ncs=13, pass_limit=0)
    windows = window_bins(13)
    users = [scenario.at_bin(40, 13, 0, 0.3, rng),
             scenario.at_bin(40, 13, windows[9][10], 0.2, rng),
             scenario.at_bin(40, 13, 72, 0.2, rng),
             scenario.at_bin(95, 13, windows[5][10], 0.2, rng)]
    occasion = case.samples(users_scene(users, 13, seed=132))
    assert [(report.index, report.bin) for report in occasion.outcome.reports] == [
        (9, 51), (8, 72), (0, 0), (15, 146)]

    case.control(wait=5000, sink=SINK_READY)
    return case


RUNS = (combiner_parked_word,)
