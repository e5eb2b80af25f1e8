from dataclasses import dataclass

from model.detector import SUBCARRIERS

SINK_KEEP = 0
SINK_READY = 1
SINK_NEVER = 2
SINK_RANDOM = 3


@dataclass
class Beat:
    data: int
    last: int = 0
    user: int = 0
    idle: int = 0


@dataclass
class Control:
    idle: int = 0
    wait: int = 0
    reset: int = 0
    sink: int = SINK_KEEP


def config_words(root_count=1, roots=(1, 1, 1, 1), ncs=13, pass_limit=0, scale=0x0800,
                 floor=0, reserved=0):
    roots = tuple(roots) + (1,) * (4 - len(roots))
    first = root_count & 0x7
    for slot, root in enumerate(roots):
        first |= (root & 0xff) << (8 + 8 * slot)
    first |= (ncs & 0x7f) << 40 | (pass_limit & 0x3) << 48 | reserved
    second = scale & 0xffff | (floor & 0xffffffff) << 16
    return [first, second]


def packet(words, user):
    beats = [Beat(word, user=user if index == 0 else 0) for index, word in enumerate(words)]
    beats[-1].last = 1
    return beats


def config_packet(**fields):
    return packet(config_words(**fields), 1)


def sample_words(residual):
    words = []
    for pair in range(4):
        for k in range(SUBCARRIERS):
            word = 0
            values = residual[2 * pair][k] + residual[2 * pair + 1][k]
            for index, value in enumerate(values):
                word |= (value & 0xffff) << (16 * index)
            words.append(word)
    return words


def sample_packet(residual):
    return packet(sample_words(residual), 0)


def input_line(item):
    if isinstance(item, Control):
        data = item.wait & 0xffffffff | (item.reset & 0xff) << 32 | (item.sink & 0x7) << 40
        value = item.idle << 72 | 1 << 70 | data
    else:
        value = item.idle << 72 | item.user << 66 | item.last << 65 | item.data
    return f"{value:020x}"


def output_line(data, last):
    return f"{last << 64 | data:020x}"


END_LINE = f"{1 << 71:020x}"


def read_lines(path):
    """Values of a hex case file up to its end marker, without the comment lines."""
    values = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        if value >> 71 & 1:
            break
        values.append(value)
    return values


def parse_input(value):
    idle = value >> 72 & 0xff
    data = value & (2**64 - 1)
    if value >> 70 & 1:
        return Control(idle=idle, wait=data & 0xffffffff, reset=data >> 32 & 0xff,
                       sink=data >> 40 & 0x7)
    return Beat(data, last=value >> 65 & 1, user=value >> 66 & 1, idle=idle)
