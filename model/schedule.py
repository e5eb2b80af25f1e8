from model.detector import INDEX_LIMIT, window_count

FIRST_PROFILE = 2330    # search start to the first root's complete profile
ROOT_STEP = 2053        # one root's lane input and boundary wait
PICK_TAIL = 137         # last complete profile to the end of the search
CANCEL_GAP = 434        # end of a search to the start of the next, SRAM 0 cancelled
CLOSING_TRANSFER = 1    # end of the last search to the closing beat's transfer


def search_cycles(config, reports, number):
    """Cycles of search `number`, from its first lane read to its end."""
    last = config.root_count - 1
    index = last * window_count(config.ncs)
    cycles = FIRST_PROFILE + ROOT_STEP * last + PICK_TAIL

    # Window 0 of the last root is decided last, and only when it has an index.
    if index > INDEX_LIMIT:
        cycles -= 1
    elif any(report.search == number and report.index == index for report in reports):
        cycles += 1
    return cycles


def processing_cycles(config, outcome):
    """C - T - 2 of an occasion whose report sink is ready throughout."""
    cycles = sum(search_cycles(config, outcome.reports, number)
                 for number in range(outcome.searches))
    return cycles + CANCEL_GAP * outcome.passes + CLOSING_TRANSFER
