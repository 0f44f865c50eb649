# ----------------------------------------------------------------------------
# scenario.py  Whole data path run over one test case
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from formats import GROUPS, Config
from group import Group, Stop
from top import Top

# The bench holds valid low after the last line, so the groups write their
# idle markers and the last regions can close.
TRAILING_CYCLES = 64


@dataclass(frozen=True)
class GroupStop:
    """Bench positions: valid samples driven before the stop and the restart command."""
    stop_position:    int
    restart_position: int


@dataclass
class Outcome:
    groups: list
    top:    object

    @property
    def records(self):
        return self.top.records

    @property
    def hazards(self):
        return [(group, cycle, text)
                for group, result in enumerate(self.groups)
                for cycle, text in result.hazards]


class Case:

    def __init__(self, name, tape, config=Config(), valid=None, stops=None, start_position=0):
        self.name = name
        self.tape = tape
        self.config = config
        if valid is None:
            valid = [np.ones(tape.length, dtype=bool) for _ in range(GROUPS)]
        self.valid = [np.asarray(pattern, dtype=bool) for pattern in valid]
        self.cycles = len(self.valid[0])
        assert all(len(pattern) == self.cycles for pattern in self.valid)
        assert all(pattern.sum() <= tape.length for pattern in self.valid)
        self.stops = dict(stops or {})
        self.start_position = start_position

    def group_inputs(self, group):
        valid = np.concatenate((self.valid[group], np.zeros(TRAILING_CYCLES, dtype=bool)))
        data = self.tape.group_cycles(group, valid, fill_seed=1000 + group)
        return valid, data

    def cycle_of(self, group, count):
        """Cycle in which the bench drives its count-th valid sample."""
        cycles = np.flatnonzero(self.valid[group])
        return int(cycles[count - 1])

    def schedule(self, group, stop_latency, restart_latency):
        stop = self.stops.get(group)
        if stop is None:
            return []
        last_cycle = self.cycle_of(group, stop.stop_position) + stop_latency
        ready_cycle = self.cycle_of(group, stop.restart_position) + restart_latency
        return [Stop(last_cycle, ready_cycle)]

    def run(self, stop_latency=8, restart_latency=16, check_bounds=True):
        results = []
        for group in range(GROUPS):
            valid, data = self.group_inputs(group)
            model = Group(self.config, self.start_position, check_bounds)
            results.append(model.run(valid, data, self.schedule(group, stop_latency,
                                                                restart_latency)))
        streams = [[word for _, word in result.words] for result in results]
        top = Top(self.config).run(streams)
        return Outcome(results, top)
