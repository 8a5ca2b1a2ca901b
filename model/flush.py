"""Edge-level model of the input FIFO's flush handshake, from the interface specification."""

FABRIC = "fabric"
PIXEL = "pixel"

READY_LOW = "low"
READY_HIGH = "high"
READY_FREE = "free"


class Side:
    """One side of the FIFO: its three flush bits, its reset release and its copies of
    the other side's request and acknowledge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = True
        self.stages = [0, 0]
        self.request = 1
        self.flushed = 0
        self.acknowledge = 0
        self.seen_request = [0, 0]
        self.seen_acknowledge = [0, 0]

    def bits(self):
        return self.request, self.acknowledge

    def busy(self):
        return bool(self.request or self.flushed or self.acknowledge)

    def edge(self, other_bits):
        """One edge of the side's own clock, with the other side's bits as they were
        before it. Returns False while the reset synchronizer still holds the logic."""
        if self.held:
            return False
        active = self.stages[1]
        self.stages = [1, self.stages[0]]
        if not active:
            return False
        seen_request = self.seen_request[1]
        seen_acknowledge = self.seen_acknowledge[1]
        self.seen_request = [other_bits[0], self.seen_request[0]]
        self.seen_acknowledge = [other_bits[1], self.seen_acknowledge[0]]
        request = self.request and not self.flushed
        if self.request:
            flushed = self.flushed or seen_acknowledge
        else:
            flushed = self.flushed and seen_acknowledge
        self.request = int(request)
        self.flushed = int(flushed)
        self.acknowledge = int(seen_request)
        return True


def clock_edges(first, period, until):
    """Rising edges from first on, up to until, in ns."""
    edges = []
    count = 0
    while first + count * period <= until:
        edges.append(first + count * period)
        count += 1
    return edges


def simulate(fabric_edges, pixel_edges, resets):
    """Run the handshake over the given clock edges.

    resets is a list of (time, side, asserted). A reset pin never moves at the time
    of an edge. Both resets are taken as asserted before the first event. Returns
    [(time, rule)] for every clk_fab edge, where rule is what s_ready is after it.
    """
    events = [(time, 0, side, asserted) for time, side, asserted in resets]
    events += [(time, 1, FABRIC, None) for time in fabric_edges]
    events += [(time, 1, PIXEL, None) for time in pixel_edges]
    events.sort(key=lambda event: (event[0], event[1]))
    sides = {FABRIC: Side(), PIXEL: Side()}
    rule = READY_LOW
    ready = []
    index = 0
    while index < len(events):
        time = events[index][0]
        same_time = []
        while index < len(events) and events[index][0] == time:
            same_time.append(events[index])
            index += 1
        for _, kind, side, asserted in same_time:
            if kind == 0:
                if asserted:
                    sides[side].reset()
                else:
                    sides[side].held = False

        # Edges at one time see each other's bits from before that time
        before = {name: sides[name].bits() for name in sides}
        for _, kind, side, _ in same_time:
            if kind != 1:
                continue
            other = PIXEL if side == FABRIC else FABRIC
            sides[side].edge(before[other])
            if side == FABRIC:
                if sides[FABRIC].held or sides[FABRIC].busy():
                    rule = READY_LOW
                elif rule == READY_LOW:
                    rule = READY_HIGH
                else:
                    rule = READY_FREE
                ready.append((time, rule))
    return ready


def ready_edge(ready, release):
    """Number of the clk_fab edge after release after which s_ready is first high."""
    count = 0
    for time, rule in ready:
        if time <= release:
            continue
        count += 1
        if rule == READY_HIGH:
            return count
    return None
