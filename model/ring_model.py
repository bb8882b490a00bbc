#!/usr/bin/env python3
# =============================================================================
# ring_model.py : cycle-level reference model of the ring fabric
# =============================================================================

import argparse
import heapq
import random
import sys
from collections import deque

STOPS = 8
TAGS = 128
BANKS = 4
FIFO_DEPTH = 4
STARVE_LIMIT = 32
BYPASS_DEPTH = 2
AGE_MODULUS = 1024
AGE_WINDOW = 512
LAP_FIELD_MAX = 3

CW = 0
CCW = 1
BYPASS = 2


# -----------------------------------------------------------------------------
# Flit and age order
# -----------------------------------------------------------------------------

class Flit:
    __slots__ = ("dest", "tag", "beat", "round", "age", "accepted", "lap",
                 "laps", "serial")

    def __init__(self, dest, tag, beat, round_, accepted, serial):
        self.dest = dest
        self.tag = tag
        self.beat = beat
        self.round = round_
        self.age = accepted % AGE_MODULUS
        self.accepted = accepted
        self.lap = 0
        self.laps = 0
        self.serial = serial


class Stats:
    def __init__(self):
        self.lap_histogram = {}
        self.window_laps = {}
        self.refused = 0
        self.ready_waiting = 0
        self.age_window_violations = 0
        self.longest_wait = 0
        self.longest_lifetime = 0
        self.pause_cycles = [0, 0]
        self.errors = []

    def error(self, text):
        if len(self.errors) < 20:
            self.errors.append(text)


def older(a, b, stats):
    # a is older than b when b - a is 1 to 511 modulo 1024
    if abs(a.accepted - b.accepted) >= AGE_WINDOW:
        stats.age_window_violations += 1
    return 0 < (b.age - a.age) % AGE_MODULUS < AGE_WINDOW


# -----------------------------------------------------------------------------
# Ring layout
# -----------------------------------------------------------------------------

# Registers of each ring in flow order. Stage A and stage B of every stop,
# and one turnaround register at each row end.
def ring_layout(ring):
    if ring == CW:
        order = [0, 1, 2, 3, "east", 4, 5, 6, 7, "west"]
    else:
        order = [0, "west", 7, 6, 5, 4, "east", 3, 2, 1]
    kinds = []
    for item in order:
        if isinstance(item, str):
            kinds.append(("T", item))
        else:
            kinds.append(("A", item))
            kinds.append(("B", item))
    return kinds


class Ring:
    def __init__(self, ring):
        self.kinds = ring_layout(ring)
        self.regs = [None] * len(self.kinds)
        self.a_index = [0] * STOPS
        for index, (kind, stop) in enumerate(self.kinds):
            if kind == "A":
                self.a_index[stop] = index

    def shift(self, b_next):
        previous = self.regs
        regs = [None] * len(previous)
        for index, (kind, stop) in enumerate(self.kinds):
            if kind == "B":
                regs[index] = b_next[stop]
            else:
                regs[index] = previous[index - 1]
        self.regs = regs


# -----------------------------------------------------------------------------
# Stop
# -----------------------------------------------------------------------------

class Stop:
    def __init__(self, number):
        self.number = number

        # injector
        self.buffers = [deque(), deque(), deque()]
        self.slice_ready = True
        self.wait_count = [0, 0]
        self.starve = [False, False]
        self.pause = [False, False]
        self.waited = [0, 0]

        # eject queues and lap buffers
        self.queues = [deque(), deque()]
        self.lap_buffers = [None, None]

        # reorder buffer
        self.stages = [None] * BANKS
        self.arrival = [[False, False] for _ in range(TAGS)]
        self.memory = [[None, None] for _ in range(TAGS)]
        self.read_data = None

        # drain and client
        self.drain_tag = 0
        self.drain_beat = 0
        self.drain_grant = None
        self.pending = 0
        self.fifo = deque()
        self.credit = None
        self.expected_tag = 0
        self.expected_beat = 0
        self.rounds = [0] * TAGS
        self.delivered = 0
        self.delivered_in_window = 0
        self.delivered_serials = set()
        self.lap_flags = [False] * (LAP_FIELD_MAX + 1)
        self.deliveries = []

    def offered(self, ring, stats):
        queue = self.queues[ring]
        lap = self.lap_buffers[ring]
        head = queue[0] if queue else None
        if lap is None:
            return head, False
        if head is None:
            return lap, True
        # equal ages go to the lap buffer, which has already waited a lap
        if older(head, lap, stats):
            return head, False
        return lap, True


# -----------------------------------------------------------------------------
# Fabric
# -----------------------------------------------------------------------------

class Fabric:
    def __init__(self, depth, buffer_depth, pattern, seed, traffic=True,
                 order="request", ready_delay=0):
        self.depth = depth
        self.depths = (buffer_depth, buffer_depth, BYPASS_DEPTH)
        self.pattern = pattern
        self.random = random.Random(seed)
        self.stops = [Stop(number) for number in range(STOPS)]
        self.rings = [Ring(CW), Ring(CCW)]
        self.top_pause = [False, False]
        self.pending = [deque() for _ in range(STOPS)]
        self.cycle = 0
        self.serial = 0
        self.accepted = 0
        self.stats = Stats()
        self.in_fabric = {}
        self.traffic = traffic

        # Returns with a ready delay or in random order. A slice that holds
        # no beat takes one of its ready beats and presents it until
        # slice_ready takes it.
        self.order = order
        self.ready_delay = ready_delay
        self.held_returns = order != "request" or ready_delay > 0
        self.later = {}
        self.ready = [[] for _ in range(STOPS)]
        self.presented = [None] * STOPS
        self.sequence = 0

        if traffic:
            for tag in range(TAGS):
                for client in range(STOPS):
                    self.request(client, tag, 0)

    # slice choice for one tag, both beats from one slice
    def choose_slice(self):
        if self.pattern == "hotspot" and self.random.random() < 0.5:
            return 0
        return self.random.randrange(STOPS)

    def request(self, client, tag, issue):
        source = self.choose_slice()
        round_ = self.stops[client].rounds[tag]
        if not self.held_returns:
            self.pending[source].append((client, tag, 0, round_))
            self.pending[source].append((client, tag, 1, round_))
            return
        for beat in (0, 1):
            ready = issue + self.random.randint(0, self.ready_delay)
            self.later.setdefault(ready, []).append(
                (source, self.sequence, (client, tag, beat, round_)))
            self.sequence += 1

    def release_ready(self, cycle):
        for source, sequence, entry in self.later.pop(cycle, ()):
            if self.order == "request":
                heapq.heappush(self.ready[source], (sequence, entry))
            else:
                self.ready[source].append(entry)

    def next_return(self, number):
        ready = self.ready[number]
        if not ready:
            return None
        if self.order == "request":
            return heapq.heappop(ready)[1]
        index = self.random.randrange(len(ready))
        ready[index], ready[-1] = ready[-1], ready[index]
        return ready.pop()

    def step(self, warmup):
        cycle = self.cycle
        stats = self.stats
        b_next = [[None] * STOPS, [None] * STOPS]
        starve_now = [[stop.starve[0], stop.starve[1]] for stop in self.stops]
        requests = []
        if self.held_returns:
            self.release_ready(cycle)

        for stop in self.stops:
            self.step_stop(stop, cycle, warmup, b_next, requests)

        # ring and pause registers
        for ring in (CW, CCW):
            self.rings[ring].shift(b_next[ring])
        pause_now = list(self.top_pause)
        for ring in (CW, CCW):
            self.top_pause[ring] = any(flags[ring] for flags in starve_now)
            if self.top_pause[ring]:
                stats.pause_cycles[ring] += 1
        for stop in self.stops:
            stop.pause = list(pause_now)

        if self.traffic:
            for client, tag in requests:
                self.request(client, tag, cycle + 1)
        self.cycle += 1

    def step_stop(self, stop, cycle, warmup, b_next, requests):
        stats = self.stats
        number = stop.number
        depth = self.depth

        # client handshake, client_ready held at 1
        fifo_pop = bool(stop.fifo)
        credit_next = None
        if fifo_pop:
            flit = stop.fifo[0]
            if (flit.tag != stop.expected_tag or flit.beat != stop.expected_beat
                    or flit.round != stop.rounds[flit.tag]
                    or flit.dest != number):
                stats.error("stop %d cycle %d: got tag %d beat %d, expected "
                            "tag %d beat %d" % (number, cycle, flit.tag,
                                                flit.beat, stop.expected_tag,
                                                stop.expected_beat))
            if flit.serial in stop.delivered_serials:
                stats.error("stop %d cycle %d: beat delivered twice"
                            % (number, cycle))
            stop.delivered_serials.add(flit.serial)
            stop.deliveries.append((cycle, flit.tag, flit.beat))
            self.in_fabric.pop(flit.serial, None)
            stop.delivered += 1
            if cycle >= warmup:
                stop.delivered_in_window += 1
            if flit.beat == 1:
                credit_next = flit.tag
                stop.expected_tag = (stop.expected_tag + 1) % TAGS
                stop.expected_beat = 0
            else:
                stop.expected_beat = 1

        # credit seen by the client, tag requested again
        if stop.credit is not None:
            tag = stop.credit
            stop.rounds[tag] ^= 1
            requests.append((number, tag))
        stop.credit = credit_next

        # Drain issue. It counts the entry taken in this cycle, and it is
        # registered before it reaches the arbiter, so the read wins its bank
        # in the next cycle and loads the bank stage on the edge after that.
        drain_request = None
        if stop.pending != FIFO_DEPTH or fifo_pop:
            tag = stop.drain_tag
            if stop.drain_beat == 0:
                if stop.arrival[tag][0] and stop.arrival[tag][1]:
                    drain_request = (tag, 0)
            else:
                drain_request = (tag, 1)
        drain_grant = stop.drain_grant
        stop.drain_grant = drain_request
        stop.pending += (drain_request is not None) - fifo_pop
        if stop.pending > FIFO_DEPTH:
            stats.error("stop %d cycle %d: reads in flight and FIFO exceed %d"
                        % (number, cycle, FIFO_DEPTH))

        # writers: CW queue, CCW queue, bypass, in tie order
        writers = []
        for ring in (CW, CCW):
            flit, from_lap = stop.offered(ring, stats)
            writers.append((flit, ring, from_lap))
        bypass = stop.buffers[BYPASS]
        writers.append((bypass[0] if bypass else None, BYPASS, False))

        stages_next = [None] * BANKS
        granted = [False, False, False]
        for bank in range(BANKS):
            if drain_grant is not None and drain_grant[0] % BANKS == bank:
                stages_next[bank] = ("R", drain_grant[0], drain_grant[1])
                continue
            best = None
            for index, (flit, _, _) in enumerate(writers):
                if flit is None or flit.tag % BANKS != bank:
                    continue
                if best is None or older(flit, writers[best][0], stats):
                    best = index
            if best is not None:
                stages_next[bank] = ("W", writers[best][0])
                granted[best] = True

        # bank edge: write sets arrival, read goes to the capture register
        capture = stop.read_data
        read_next = None
        for bank in range(BANKS):
            entry = stop.stages[bank]
            if entry is None:
                continue
            if entry[0] == "W":
                flit = entry[1]
                if stop.arrival[flit.tag][flit.beat]:
                    stats.error("stop %d cycle %d: write to a full entry"
                                % (number, cycle))
                stop.memory[flit.tag][flit.beat] = flit
                stop.arrival[flit.tag][flit.beat] = True
                lifetime = cycle + 1 - flit.accepted
                if lifetime > stats.longest_lifetime:
                    stats.longest_lifetime = lifetime
            else:
                read_next = stop.memory[entry[1]][entry[2]]
        if drain_grant is not None:
            stop.arrival[drain_grant[0]][drain_grant[1]] = False
        if drain_request is not None:
            tag, beat = drain_request
            if beat == 0:
                stop.drain_beat = 1
            else:
                stop.drain_beat = 0
                stop.drain_tag = (tag + 1) % TAGS
        if fifo_pop:
            stop.fifo.popleft()
        if capture is not None:
            stop.fifo.append(capture)
        stop.read_data = read_next
        stop.stages = stages_next

        # writer pops
        for ring in (CW, CCW):
            if granted[ring]:
                if writers[ring][2]:
                    stop.lap_buffers[ring] = None
                else:
                    stop.queues[ring].popleft()
        if granted[BYPASS]:
            bypass.popleft()

        # ring slots: eject, lap, inject
        for ring in (CW, CCW):
            ring_state = self.rings[ring]
            flit = ring_state.regs[ring_state.a_index[number]]
            ejected = False
            if flit is not None and flit.dest == number:
                if len(stop.queues[ring]) < depth:
                    stop.queues[ring].append(flit)
                    ejected = True
                elif flit.lap > 0 and stop.lap_buffers[ring] is None:
                    stop.lap_buffers[ring] = flit
                    ejected = True
                else:
                    flit.lap = min(flit.lap + 1, LAP_FIELD_MAX)
                    stop.lap_flags[flit.lap] = True
                    flit.laps += 1
                    if cycle >= warmup:
                        laps = stats.window_laps
                        laps[flit.laps] = laps.get(flit.laps, 0) + 1
                if ejected:
                    histogram = stats.lap_histogram
                    histogram[flit.laps] = histogram.get(flit.laps, 0) + 1

            free = flit is None or ejected
            buffer = stop.buffers[ring]
            head = buffer[0] if buffer else None
            allowed = (not stop.pause[ring]) or stop.starve[ring]
            injected = False
            if free and head is not None and allowed:
                b_next[ring][number] = buffer.popleft()
                injected = True
            elif not ejected:
                b_next[ring][number] = flit

            # the count stops while the stop is paused, and the starve bit
            # holds until the beat is placed
            if injected:
                stop.wait_count[ring] = 0
                stop.starve[ring] = False
            elif head is not None and allowed and not stop.starve[ring]:
                if stop.wait_count[ring] == STARVE_LIMIT:
                    stop.starve[ring] = True
                else:
                    stop.wait_count[ring] += 1

            if head is None or injected:
                stop.waited[ring] = 0
            else:
                stop.waited[ring] += 1
                if stop.waited[ring] > stats.longest_wait:
                    stats.longest_wait = stop.waited[ring]

        # slice port
        if self.held_returns:
            entry = self.presented[number]
            if entry is None:
                entry = self.next_return(number)
            waiting = len(self.ready[number]) + (entry is not None)
        else:
            pending = self.pending[number]
            entry = pending[0] if pending else None
            waiting = len(pending)
        if cycle >= warmup:
            stats.ready_waiting += waiting
            if entry is not None and not stop.slice_ready:
                stats.refused += 1
        if self.held_returns:
            self.presented[number] = None if stop.slice_ready else entry
        if stop.slice_ready and entry is not None:
            if not self.held_returns:
                pending.popleft()
            client, tag, beat, round_ = entry
            flit = Flit(client, tag, beat, round_, cycle, self.serial)
            self.in_fabric[self.serial] = flit
            self.serial += 1
            self.accepted += 1
            hops = (client - number) % STOPS
            if hops == 0:
                lane = BYPASS
            elif hops < 4:
                lane = CW
            elif hops > 4:
                lane = CCW
            else:
                lane = CW if beat == 0 else CCW
            stop.buffers[lane].append(flit)
            if len(stop.buffers[lane]) > self.depths[lane]:
                stats.error("stop %d cycle %d: injection buffer overflow"
                            % (number, cycle))
        stop.slice_ready = all(len(stop.buffers[lane]) < self.depths[lane]
                               for lane in (CW, CCW, BYPASS))

    def check(self):
        # every accepted beat is delivered once or still in the fabric
        delivered = sum(stop.delivered for stop in self.stops)
        still = len(self.in_fabric)
        if delivered + still != self.accepted:
            self.stats.error("accepted %d, delivered %d, in fabric %d"
                             % (self.accepted, delivered, still))
        located = set()
        for stop in self.stops:
            for buffer in stop.buffers:
                located.update(flit.serial for flit in buffer)
            for ring in (CW, CCW):
                located.update(flit.serial for flit in stop.queues[ring])
                if stop.lap_buffers[ring] is not None:
                    located.add(stop.lap_buffers[ring].serial)
            for entry in stop.stages:
                if entry is not None and entry[0] == "W":
                    located.add(entry[1].serial)
            for tag in range(TAGS):
                for beat in (0, 1):
                    if stop.arrival[tag][beat]:
                        located.add(stop.memory[tag][beat].serial)
            located.update(flit.serial for flit in stop.fifo)
            if stop.read_data is not None:
                located.add(stop.read_data.serial)
            for entry in stop.stages:
                if entry is not None and entry[0] == "R":
                    located.add(stop.memory[entry[1]][entry[2]].serial)
            if stop.drain_grant is not None:
                tag, beat = stop.drain_grant
                located.add(stop.memory[tag][beat].serial)
        for ring in self.rings:
            located.update(flit.serial for flit in ring.regs
                           if flit is not None)
        if located != set(self.in_fabric):
            self.stats.error("%d beats in flight cannot be located"
                             % len(set(self.in_fabric) - located))


# -----------------------------------------------------------------------------
# Directed scenarios
# -----------------------------------------------------------------------------

class ScenarioRandom:
    # xorshift32, repeated by the testbench to build the same traffic
    def __init__(self, seed):
        self.state = seed

    def next(self):
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return state


def spread_tags(generator, start, client, count, mask):
    # tags 0 to count - 1 of one client, each beat from a drawn slice
    beats = []
    for tag in range(count):
        for beat in (0, 1):
            while True:
                source = generator.next() % STOPS
                if mask >> source & 1:
                    break
            beats.append((start, source, client, tag, beat))
    return beats


def hotspot_beats(seed, clients, gap):
    # every slice returns 128 tags to one client after another
    generator = ScenarioRandom(seed)
    beats = []
    for index, client in enumerate(clients):
        beats += spread_tags(generator, index * gap, client, TAGS, 0xFF)
    return beats


def older_bypass_beats(lap_ring, far_count, near_count, bypass_cycle,
                       lap_slice, lap_cycle, partner_slice):
    # Client 5 gets tag 0 by its bypass first, so that the drain waits for
    # tag 1 next. Bank 0 tags 4 to 124 flood stop 5 from three slices on each
    # ring, the ring of the lapping beat taking the later ones. Tag 124 beat 1
    # follows by the bypass, and tag 1 beat 0 (bank 1) from a slice on the
    # lapping ring.
    clockwise, counter = (2, 3, 4), (6, 7, 0)
    if lap_ring == CCW:
        far, near = clockwise, counter
    else:
        far, near = counter, clockwise
    beats = [(0, 5, 5, 0, 0), (0, 5, 5, 0, 1), (0, partner_slice, 5, 1, 1)]
    flood = [(tag, beat) for tag in range(BANKS, TAGS, BANKS) for beat in (0, 1)]
    last_tag, last_beat = flood.pop()
    for index in range(far_count):
        tag, beat = flood[index]
        beats.append((0, far[index % 3], 5, tag, beat))
    for index in range(near_count):
        tag, beat = flood[far_count + index]
        beats.append((0, near[index % 3], 5, tag, beat))
    beats.append((bypass_cycle, 5, 5, last_tag, last_beat))
    beats.append((lap_cycle, lap_slice, 5, 1, 0))
    return beats


# Each scenario lists (cycle, slice, client, tag, beat): the slice starts to
# present the beat in that cycle, behind any beat it already holds.
SCENARIOS = {
    # the drain's reads of tag 0 and then an older clockwise beat hold bank 0
    # while tags 4 and 8 fill the CCW queue of stop 0, so tag 8 beat 1 laps
    # once
    "lap": {
        "watch": 0,
        "cycles": 30,
        "beats": [(0, 0, 0, 0, 0), (0, 0, 0, 0, 1), (1, 1, 0, 4, 0),
                  (1, 1, 0, 4, 1), (1, 1, 0, 8, 0), (1, 1, 0, 8, 1),
                  (1, 7, 0, 12, 0)],
    },
    # slice 0 streams beats two hops clockwise past stop 1, whose beat for
    # client 3 starves until the pause opens a slot, and slice 3 returns the
    # other beat of the tag by its bypass
    "starve": {
        "watch": 1,
        "cycles": 150,
        "beats": [(0, 0, 2, tag, beat) for tag in range(40) for beat in (0, 1)]
                 + [(5, 1, 3, 0, 0), (5, 3, 3, 0, 1)],
    },
    # beat 1 of tag 0 comes one hop counter-clockwise and beat 0 by the
    # bypass, and both ask for bank 0 in the same cycle
    "drain": {
        "watch": 0,
        "cycles": 14,
        "beats": [(0, 1, 0, 0, 1), (3, 0, 0, 0, 0)],
    },
    # every slice returns all tags of each client in turn, so that flits lap
    # at every stop and contending ages straddle the timebase's boundaries
    "hotspots": {
        "watch": 6,
        "cycles": 2800,
        "beats": hotspot_beats(205, (6, 5, 1, 0, 2, 3, 4, 7), 330),
    },
    # tag 1 beat 0 laps at stop 5 and waits in the CCW lap buffer while the
    # older tag 124 beat 1 waits in the bypass buffer for bank 0, which the
    # CW queue holds
    "bypass_ccw": {
        "watch": 5,
        "cycles": 120,
        "beats": older_bypass_beats(CCW, 22, 38, 12, 0, 13, 4),
    },
    # the same with the rings swapped, tag 1 beat 0 in the CW lap buffer
    "bypass_cw": {
        "watch": 5,
        "cycles": 120,
        "beats": older_bypass_beats(CW, 28, 32, 26, 3, 27, 6),
    },
}


def describe(flit):
    return "t%d.%d" % (flit.tag, flit.beat)


def run_scenario(name, depth, buffer_depth):
    scenario = SCENARIOS[name]
    fabric = Fabric(depth, buffer_depth, "uniform", 1, traffic=False)
    watch = fabric.stops[scenario["watch"]]
    tags = sorted({beat[3] for beat in scenario["beats"]
                   if beat[2] == watch.number})
    print("scenario %s, stop %d watched, EJECT_DEPTH %d"
          % (name, watch.number, depth))
    for cycle in range(scenario["cycles"]):
        for start, source, client, tag, beat in scenario["beats"]:
            if start == cycle:
                fabric.pending[source].append((client, tag, beat, 0))
        events = []
        for stop in fabric.stops:
            pending = fabric.pending[stop.number]
            if stop.slice_ready and pending:
                client, tag, beat, _ = pending[0]
                events.append("slice %d takes t%d.%d for client %d"
                              % (stop.number, tag, beat, client))
        for ring, label in ((CW, "cw"), (CCW, "ccw")):
            ring_state = fabric.rings[ring]
            flit = ring_state.regs[ring_state.a_index[watch.number]]
            if flit is not None and flit.dest == watch.number:
                events.append("%s stage A %s lap %d" % (label, describe(flit),
                                                       flit.lap))
            queue = " ".join(describe(flit) for flit in watch.queues[ring])
            if queue:
                events.append("%s queue %s" % (label, queue))
            if watch.lap_buffers[ring] is not None:
                events.append("%s lap buffer %s"
                              % (label, describe(watch.lap_buffers[ring])))
            if watch.buffers[ring]:
                events.append("%s wait %d%s%s" % (
                    label, watch.waited[ring],
                    " starve" if watch.starve[ring] else "",
                    " pause" if watch.pause[ring] else ""))
        if watch.drain_grant is not None:
            events.append("drain grant t%d.%d" % watch.drain_grant)
        for bank, entry in enumerate(watch.stages):
            if entry is not None and entry[0] == "W":
                events.append("bank %d write %s" % (bank, describe(entry[1])))
            elif entry is not None:
                events.append("bank %d read t%d.%d" % (bank, entry[1],
                                                       entry[2]))
        arrived = " ".join("t%d.%d" % (tag, beat) for tag in tags
                           for beat in (0, 1) if watch.arrival[tag][beat])
        if arrived:
            events.append("arrived %s" % arrived)
        if watch.fifo:
            events.append("client_valid %s" % describe(watch.fifo[0]))
        if fabric.top_pause[CW] or fabric.top_pause[CCW]:
            events.append("top pause cw %d ccw %d" % tuple(fabric.top_pause))
        print("cycle %3d  %s" % (cycle, ", ".join(events)))
        fabric.step(0)
    fabric.check()
    laps = max(fabric.stats.lap_histogram) if fabric.stats.lap_histogram else 0
    print("most_laps %d, longest_inject_wait %d, errors %d"
          % (laps, fabric.stats.longest_wait, len(fabric.stats.errors)))
    print_expectation(name, scenario["cycles"], fabric)
    return 1 if fabric.stats.errors else 0


def print_expectation(name, cycles, fabric):
    # Figures that the testbench compares: the lap flags of each stop, one
    # octal digit per stop with stop 0 last, and for each client the number
    # of beats taken in the window, the cycle of the last one and a
    # signature over the cycle, tag and beat of each.
    flags = 0
    for stop in fabric.stops:
        for lap in range(1, LAP_FIELD_MAX + 1):
            if stop.lap_flags[lap]:
                flags |= 1 << (3 * stop.number + lap - 1)
    counts, lasts, signatures = [], [], []
    for stop in fabric.stops:
        signature = 0x811C9DC5
        for cycle, tag, beat in stop.deliveries:
            value = cycle * 256 + tag * 2 + beat
            signature = ((signature ^ value) * 16777619) & 0xFFFFFFFF
        counts.append(len(stop.deliveries))
        lasts.append(stop.deliveries[-1][0] if stop.deliveries else -1)
        signatures.append(signature)
    print("expect %s window %d flags %08o" % (name, cycles, flags))
    print("expect %s counts %s" % (name, " ".join("%d" % n for n in counts)))
    print("expect %s lasts %s" % (name, " ".join("%d" % n for n in lasts)))
    print("expect %s signatures %s"
          % (name, " ".join("%08x" % n for n in signatures)))


# -----------------------------------------------------------------------------
# Summary of traffic runs
# -----------------------------------------------------------------------------

def read_runs(paths):
    runs = []
    for path in paths:
        run = None
        for line in open(path):
            key, _, value = line.strip().partition(" ")
            value = value.strip()
            if key == "depth":
                run = {}
                runs.append(run)
            if run is not None and key:
                run[key] = value
    return runs


def lap_counts(text):
    counts = {}
    for item in text.split():
        laps, count = item.split(":")
        counts[int(laps)] = int(count)
    return counts


def summarize(paths):
    # one line for each set of runs that differ only in seed
    groups = {}
    for run in read_runs(paths):
        key = (run["pattern"], run["order"], int(run["ready_delay"]),
               int(run["inject_depth"]), int(run["depth"]))
        groups.setdefault(key, []).append(run)
    row = "%-8s %-7s %-5s %-6s %-5s %-11s %-11s %-5s %-10s %-7s %s"
    print(row % ("pattern", "order", "delay", "inject", "depth", "slowest",
                 "mean", "laps", "first", "second", "over_two"))
    failed = 0
    for key in sorted(groups):
        runs = groups[key]
        slowest = [float(run["slowest_client_rate"]) for run in runs]
        mean = [float(run["mean_client_rate"]) for run in runs]
        laps = [lap_counts(run["laps_in_window"]) for run in runs]
        first = [counts.get(1, 0) for counts in laps]
        second = [counts.get(2, 0) for counts in laps]
        most = [int(run["most_laps"]) for run in runs]
        over_two = sum(1 for value in most if value > 2)
        failed += sum(1 for run in runs
                      if not run["self_check"].startswith("PASS"))
        print(row % (key + ("%.3f-%.3f" % (min(slowest), max(slowest)),
                            "%.3f-%.3f" % (min(mean), max(mean)),
                            max(most),
                            "%d-%d" % (min(first), max(first)),
                            "%d-%d" % (min(second), max(second)),
                            "%d of %d" % (over_two, len(runs)))))
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="ring fabric reference model")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--inject-depth", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--pattern", choices=("uniform", "hotspot"),
                        default="uniform")
    parser.add_argument("--order", choices=("request", "random"),
                        default="request")
    parser.add_argument("--ready-delay", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--warmup", type=int, default=None)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS))
    parser.add_argument("--summarize", nargs="+", metavar="FILE")
    args = parser.parse_args()

    if args.summarize:
        return summarize(args.summarize)
    if args.scenario:
        return run_scenario(args.scenario, args.depth, args.inject_depth)

    warmup = args.warmup
    if warmup is None:
        warmup = min(1000, args.cycles // 10)
    fabric = Fabric(args.depth, args.inject_depth, args.pattern, args.seed,
                    order=args.order, ready_delay=args.ready_delay)
    for _ in range(args.cycles):
        fabric.step(warmup)
    fabric.check()

    stats = fabric.stats
    window = args.cycles - warmup
    rates = [stop.delivered_in_window / window for stop in fabric.stops]
    most_laps = max(stats.lap_histogram) if stats.lap_histogram else 0
    ejected = sum(stats.lap_histogram.values())
    lapped = sum(count * laps for laps, count in stats.lap_histogram.items())

    print("depth                %d" % args.depth)
    print("inject_depth         %d" % args.inject_depth)
    print("pattern              %s" % args.pattern)
    print("order                %s" % args.order)
    print("ready_delay          %d" % args.ready_delay)
    print("seed                 %d" % args.seed)
    print("cycles               %d (rates after cycle %d)"
          % (args.cycles, warmup))
    print("slowest_client_rate  %.3f" % min(rates))
    print("mean_client_rate     %.3f" % (sum(rates) / len(rates)))
    print("client_rates         %s" % " ".join("%.3f" % r for r in rates))
    print("most_laps            %d" % most_laps)
    print("laps_per_flit        %.4f" % (lapped / ejected if ejected else 0.0))
    print("lap_histogram        %s" % " ".join(
        "%d:%d" % (laps, stats.lap_histogram[laps])
        for laps in sorted(stats.lap_histogram)))
    print("laps_in_window       %s" % " ".join(
        "%d:%d" % (laps, stats.window_laps[laps])
        for laps in sorted(stats.window_laps)))
    print("slice_refused        %.3f" % (stats.refused / (STOPS * window)))
    print("ready_beats_waiting  %.1f"
          % (stats.ready_waiting / (STOPS * window)))
    print("longest_inject_wait  %d" % stats.longest_wait)
    print("longest_lifetime     %d" % stats.longest_lifetime)
    print("pause_cycles         cw %d ccw %d" % tuple(stats.pause_cycles))
    print("age_window_misses    %d" % stats.age_window_violations)
    print("beats_accepted       %d" % fabric.accepted)
    print("beats_delivered      %d" % sum(s.delivered for s in fabric.stops))
    if stats.errors or stats.age_window_violations:
        print("self_check           FAIL")
        for text in stats.errors:
            print("  " + text)
        return 1
    print("self_check           PASS (every beat once, in tag order)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
