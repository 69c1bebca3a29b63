BEATS_PER_PERIOD = 111
PERIOD = 128


def carries_beat(cycle, phase):
    return (BEATS_PER_PERIOD * (cycle + phase + 1)) // PERIOD != (BEATS_PER_PERIOD * (cycle + phase)) // PERIOD


def evenly_spread(cycles, phase):
    return [carries_beat(cycle, phase) for cycle in range(cycles)]
