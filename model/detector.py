from dataclasses import dataclass, field
from functools import lru_cache

from model.numerics import (POINTS, SUBCARRIERS, SUM_LIMIT, W, cmul, cmul_conj, lane,
                            lane_reference, root_spectrum, sat16, sat32)

ANTENNAS = 8
PAIRS = 4
SAMPLE_BEATS = PAIRS * SUBCARRIERS
LEGAL_NCS = (0, 2, 4, 6, 8, 10, 12, 13, 15, 17, 19, 23, 27, 34, 46, 69)
INDEX_LIMIT = 63
GAIN_RECIPROCAL = 7544     # round(2**20 / 139)
BIN_OFFSET = 70            # half a bin in 1/256 sample, rounded up
MASK_REACH = 2             # bins on either side of a cancelled user's peak


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    root_count: int = 1
    roots: tuple = (1, 1, 1, 1)
    ncs: int = 13
    pass_limit: int = 0
    scale: int = 0x0800
    floor: int = 0

    @property
    def active_roots(self):
        return self.roots[:self.root_count]


def decode_config(beats):
    """The configuration carried by a packet, or None when the packet is illegal."""
    if len(beats) != 2:
        return None
    first, second = beats
    root_count = first & 0x7
    roots = tuple((first >> (8 + 8 * slot)) & 0xff for slot in range(4))
    ncs = (first >> 40) & 0x7f
    if not 1 <= root_count <= 4:
        return None
    if any(not 1 <= roots[slot] <= 138 for slot in range(root_count)):
        return None
    if ncs not in LEGAL_NCS:
        return None
    return Config(root_count=root_count, roots=roots, ncs=ncs,
                  pass_limit=(first >> 48) & 0x3,
                  scale=second & 0xffff,
                  floor=(second >> 16) & 0xffffffff)


def decode_samples(beats):
    """Residual R_a(k) of the eight antennas from the 556 beats of a sample packet."""
    residual = [[None] * SUBCARRIERS for _ in range(ANTENNAS)]
    for index, data in enumerate(beats):
        pair, k = divmod(index, SUBCARRIERS)
        fields = [(data >> (16 * i)) & 0xffff for i in range(4)]
        fields = [f - 0x10000 if f & 0x8000 else f for f in fields]
        residual[2 * pair][k] = (fields[0], fields[1])
        residual[2 * pair + 1][k] = (fields[2], fields[3])
    return residual


# WINDOWS

def window_count(ncs):
    return 1 if ncs == 0 else SUBCARRIERS // ncs


@lru_cache(maxsize=None)
def window_map(ncs):
    """(window, advance) of every bin, with window None where the bin lies in no window."""
    nwin = window_count(ncs)
    span = 256 * ncs
    bins = []
    for n in range(POINTS):
        q = SUBCARRIERS * n
        if ncs == 0:
            bins.append((0, q))
            continue

        # A bin joins the window that starts up to half a bin above its centre, because the
        # peak of a user at the start of a window can fall up to half a bin early.
        position = q + BIN_OFFSET
        if position < span:
            bins.append((0, q))
            continue
        x = 256 * SUBCARRIERS - position
        v = -(-x // span)
        start = 256 * SUBCARRIERS - v * span
        bins.append((v, max(0, q - start)) if v < nwin else (None, None))
    return tuple(bins)


def window_bins(ncs):
    bins = {}
    for n, (v, _) in enumerate(window_map(ncs)):
        if v is not None:
            bins.setdefault(v, []).append(n)
    return bins


# SEARCH

@dataclass
class Detection:
    index: int
    search: int
    advance: int
    power: int
    slot: int
    root: int
    bin: int
    masked: bool = False


def profile(residual, root):
    reference = lane_reference(root)
    pdp = None
    for antenna in range(ANTENNAS):
        powers = lane(residual[antenna], reference)
        pdp = powers if pdp is None else [sat32(a + b) for a, b in zip(pdp, powers)]
    return pdp


def profile_mean(pdp):
    total = 0
    for value in pdp:
        total = sat32(total + value)
    return total >> 8


def pick(pdp, config, slot, search, stats=None, cancelled=()):
    """Detections of one root's profile, in decision order.

    cancelled holds the (root, bin) of every user cancelled earlier in the occasion.
    """
    ncs = config.ncs
    nwin = window_count(ncs)
    mapping = window_map(ncs)
    threshold = (profile_mean(pdp) * config.scale) >> 8
    detections = []
    for v, bins in sorted(window_bins(ncs).items(), reverse=True):
        index = slot * nwin + v
        if index > INDEX_LIMIT:
            continue
        peak = max(pdp[n] for n in bins)
        d = min(n for n in bins if pdp[n] == peak)
        if ncs != 0:
            neighbours = [(d + offset) % POINTS for offset in (-2, -1, 1, 2)]
            if any(mapping[n][0] != v and pdp[n] > peak for n in neighbours):
                if stats is not None:
                    stats["rejected"] += 1
                continue
        root = config.roots[slot]
        masked = any(r == root and (d - b + MASK_REACH) % POINTS <= 2 * MASK_REACH
                     for r, b in cancelled)
        if peak > threshold and peak > config.floor:
            if masked and stats is not None:
                stats["masked"] += 1
            detections.append(Detection(index=index, search=search, advance=mapping[d][1],
                                        power=peak, slot=slot, root=root, bin=d,
                                        masked=masked))
    return detections


def search(residual, config, number, stats=None, cancelled=()):
    detections = []
    for slot, root in enumerate(config.active_roots):
        pdp = profile(residual, root)
        if stats is not None:
            stats["pdp_saturated"] += sum(1 for value in pdp if value == SUM_LIMIT)
            stats["sum_saturated"] += sum(pdp) >= SUM_LIMIT
        detections += pick(pdp, config, slot, number, stats, cancelled)
    return detections


def cancel_list(detections, cancelled):
    candidates = [d for d in detections if d.index not in cancelled]
    return sorted(candidates, key=lambda d: -d.power)[:2]


# CANCELLER

def reference(root, delay):
    spectrum = root_spectrum(root)
    return [cmul(spectrum[k], W[k * delay % POINTS]) for k in range(SUBCARRIERS)]


def gain(samples, ref):
    acc_re = 0
    acc_im = 0
    for k in range(SUBCARRIERS):
        p = cmul_conj(samples[k], ref[k])
        acc_re += p[0]
        acc_im += p[1]
    return ((acc_re * GAIN_RECIPROCAL + 2**19) >> 20, (acc_im * GAIN_RECIPROCAL + 2**19) >> 20)


def cancel(residual, users, stats=None):
    refs = [reference(user.root, user.bin) for user in users]
    result = []
    for samples in residual:
        gains = [gain(samples, ref) for ref in refs]
        updated = []
        for k in range(SUBCARRIERS):
            re, im = samples[k]
            for g, ref in zip(gains, refs):
                s = cmul(g, ref[k])
                re -= s[0]
                im -= s[1]
            if stats is not None and (sat16(re) != re or sat16(im) != im):
                stats["subtraction_saturated"] += 1
            updated.append((sat16(re), sat16(im)))
        result.append(updated)
    return result


# OCCASION

@dataclass
class Outcome:
    detections: list
    reports: list
    passes: int
    searches: int
    stats: dict = field(default_factory=dict)


def process(residual, config):
    stats = {"rejected": 0, "masked": 0, "pdp_saturated": 0, "sum_saturated": 0,
             "subtraction_saturated": 0}
    reported = set()
    cancelled = set()
    masks = []
    found = []
    reports = []
    number = 0
    while True:
        detections = search(residual, config, number, stats, masks)
        found.append(detections)
        for detection in detections:
            if detection.index not in reported and not detection.masked:
                reported.add(detection.index)
                reports.append(detection)
        listed = cancel_list(detections, cancelled)
        if number >= config.pass_limit or not listed:
            break
        cancelled.update(user.index for user in listed)
        masks += [(user.root, user.bin) for user in listed]
        residual = cancel(residual, listed, stats)
        number += 1
    return Outcome(detections=found, reports=reports, passes=number, searches=number + 1,
                   stats=stats)


def report_beat(detection):
    return (detection.index | detection.search << 6 | detection.advance << 8
            | detection.power << 32)


def closing_beat(occasion, count, passes, config_error, sample_error):
    return occasion | count << 16 | passes << 24 | config_error << 26 | sample_error << 27


# BLOCK

@dataclass
class Occasion:
    number: int
    config: Config
    outcome: Outcome
    beats: list                # (tdata, tlast)


class Detector:
    """The block's reports for a stream of input beats, without cycle timing."""

    def __init__(self):
        self.output = []
        self.occasions = []
        self._clear()

    def _clear(self):
        self.config = Config()
        self.config_error = 0
        self.sample_error = 0
        self.occasion_number = 0
        self.pending = []
        self.packet = None
        self.kind = None
        self.discarding = False

    def beat(self, data, last, user):
        if self.discarding:
            self.discarding = not last
            return
        if self.packet is None:
            self.packet = []
            self.kind = "config" if user else "samples"
        self.packet.append(data)
        if self.kind == "config":
            if last:
                config = decode_config(self.packet)
                if config is None:
                    self.config_error = 1
                else:
                    self.config = config
                self.packet = None
            return
        count = len(self.packet)
        if count < SAMPLE_BEATS and last:
            self.sample_error = 1
            self.packet = None
        elif count == SAMPLE_BEATS:
            if last:
                self._occasion(decode_samples(self.packet))
            else:
                self.sample_error = 1
                self.discarding = True
            self.packet = None

    def _occasion(self, residual):
        config = self.config
        outcome = process(residual, config)
        beats = [(report_beat(d), 0) for d in outcome.reports]
        beats.append((closing_beat(self.occasion_number, len(outcome.reports), outcome.passes,
                                   self.config_error, self.sample_error), 1))
        occasion = Occasion(self.occasion_number, config, outcome, beats)
        self.occasions.append(occasion)
        self.pending.append(occasion)
        self.occasion_number = (self.occasion_number + 1) % 2**16
        self.config_error = 0
        self.sample_error = 0

    def reset(self, delivered):
        """Reset the block. The first `delivered` pending occasions left before it, the rest are lost."""
        for occasion in self.pending[:delivered]:
            self.output += occasion.beats
        for occasion in self.pending[delivered:]:
            occasion.beats = []
        self._clear()

    def finish(self):
        for occasion in self.pending:
            self.output += occasion.beats
        self.pending = []
        return self.output
