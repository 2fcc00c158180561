# =============================================================================
# sweep_bound.py : worst refresh interval of the paced sweep, by search
# =============================================================================
"""Exhaustive search of the slot rules of the paced sweep at small sizes.

Every descriptor pattern with a free cycle in every G cycles and every
configuration pattern (one free cycle in two at most, RATE writes on or off
the pointer's meter) is explored as a state graph. The longest time from a
refresh to the N-th refresh after it must equal the specification's formula
N x 2G + P - 1, or N x 4G + P - 1 with RATE holds, which gives 131,199 and
262,271 cycles at P = G = 128 and N = 512.

    sweep_bound.py [--from-last]

--from-last paces from the last refresh instead of on a fixed phase, the
rule that the specification rejects; the search must then fail.
"""
import sys

SIZES = ((4, 4), (8, 8), (8, 4), (4, 8), (16, 16))
STEPS = 6
LIMITS = (1, 2, 3, 4)


def moves(state, period, spacing, limit, holds, from_last):
    """Next states of one cycle, each with whether the sweep refreshed."""
    phase, due, last_config, busy, rate = state
    result = []

    # A packet, while the descriptor rule still allows one
    if busy < spacing - 1:
        next_due = due + 1 if phase == period - 1 and due != limit else due
        result.append((((phase + 1) % period, next_due, last_config, busy + 1, rate), False))

    # A free cycle: rate 0 no RATE write open, 1 on the pointer's meter, 2 elsewhere
    choices = ["table"] if rate else ["none", "other"] + (["rate_pointer", "rate_other"] if holds else [])
    for choice in choices:
        config = choice != "none" and not last_config
        next_rate = rate
        refresh = False
        if config:
            next_rate = {"table": 0, "rate_pointer": 1, "rate_other": 2}.get(choice, rate)
        else:
            refresh = due != 0 and rate != 1
        pace_end = phase == period - 1
        if pace_end and not refresh and due != limit:
            next_due = due + 1
        elif refresh and not pace_end:
            next_due = due - 1
        else:
            next_due = due
        next_phase = (phase + 1) % period
        if refresh and from_last:
            next_phase = 0
        if refresh and next_rate == 1:
            next_rate = 2
        result.append(((next_phase, next_due, config, 0, next_rate), refresh))
    return result


def worst_interval(period, spacing, limit, steps, holds, from_last):
    """Longest time from a refresh to the end of the steps-th refresh after it."""
    start = (0, 0, False, 0, 0)
    states = {start}
    stack = [start]
    while stack:
        state = stack.pop()
        for following, _ in moves(state, period, spacing, limit, holds, from_last):
            if following not in states:
                states.add(following)
                stack.append(following)

    # longest[s]: cycles from a cycle in state s to the end of the k-th refresh
    previous = {state: 0 for state in states}
    for step in range(steps):
        longest = {state: 0 for state in states}
        changed = True
        while changed:
            changed = False
            for state in states:
                best = 0
                for following, refresh in moves(state, period, spacing, limit, holds, from_last):
                    best = max(best, 1 + (previous[following] if refresh else longest[following]))
                if best > longest[state]:
                    longest[state] = best
                    changed = True
            if max(longest.values()) > 100 * steps * period * spacing:
                return None
        previous = longest
    worst = 0
    for state in states:
        for following, refresh in moves(state, period, spacing, limit, holds, from_last):
            if refresh:
                worst = max(worst, previous[following])
    return worst


def main():
    from_last = sys.argv[1:] == ["--from-last"]
    if sys.argv[1:] and not from_last:
        sys.exit(__doc__)
    failures = 0
    for period, spacing in SIZES:
        for holds in (False, True):
            for limit in LIMITS:
                formula = STEPS * spacing * (4 if holds else 2) + period - 1
                found = worst_interval(period, spacing, limit, STEPS, holds, from_last)
                passed = found == formula
                failures += not passed
                print("%s P %2d G %2d limit %d %-8s worst %5s formula %4d" % (
                    "PASS" if passed else "FAIL", period, spacing, limit,
                    "holds" if holds else "no holds", found, formula))
    if failures:
        print("SWEEP BOUND FAIL: %d cases differ from the formula" % failures)
        sys.exit(1)
    print("SWEEP BOUND PASS: the formula is the worst case in every case")


if __name__ == "__main__":
    main()
