# =============================================================================
# rrp_model.py : reference model of the region request pruner
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

NUM_BINS = 128
LATENCY = 120
PAIRS = 32
SPACING = 96
LAST_WORD_EDGE = 47
LAST_OBJECT_EDGE = 55
MAX_OBJECTS = 8
QUEUE_DEPTH = 8
CLEAR_EDGES = 260
QUIET_EDGES = 192
BUSY_LAST = LATENCY + PAIRS - 1
COUNTER_MAX = 0xFFFF

OKAY = 0
SLVERR = 2

CTRL = 0x000
THRESHOLD = 0x004
ETA_CUT = 0x008
STATUS = 0x00C
CROSSINGS = 0x010
ERR_NO_ACCEPT = 0x014
ERR_SPACING = 0x018
ERR_WORD = 0x01C
ERR_OBJECT = 0x020
ERR_OVERFLOW = 0x024
TABLE_BASE = 0x800
TABLE_WORDS = 512

COUNTERS = (CROSSINGS, ERR_NO_ACCEPT, ERR_SPACING, ERR_WORD, ERR_OBJECT,
            ERR_OVERFLOW)
CONFIG_RESET = {CTRL: 0x00000000, THRESHOLD: 0x00000001, ETA_CUT: 0x00007F00}
CONFIG_BITS = {CTRL: 0x00000001, THRESHOLD: 0x00001FFF, ETA_CUT: 0x00007F7F}

RST_N = 0
S_AXI_ARESETN = 1
BX_RST_N = 2

# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------


@dataclass
class Transfer:
    """One AXI4-Lite transfer as the bench master presents it."""
    scheduled: int
    deadline: int
    write: bool
    address: int
    wdata: int = 0
    wstrb: int = 0xF
    w_lag: int = 0
    response_lag: int = 0
    paired: bool = False


@dataclass
class Stimulus:
    """Port activity of one run, stamped with the clk edge that samples it.

    A reset entry (kind, low, high) holds that reset low at the edges low to
    high - 1, so high is the first edge that samples it at 1. An accept at
    edge n is driven by the bench in the first bx_clk cycle after edge n.
    A transfer may be handshaken at any edge from scheduled + 2 to deadline.
    """
    name: str
    length: int
    words: dict = field(default_factory=dict)
    objects: dict = field(default_factory=dict)
    accepts: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    transfers: list = field(default_factory=list)
    measure: bool = False

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class Corner:
    """Latencies that the interface leaves open, at one extreme.

    BUSY is seen at edges 2 to 152 of a crossing. The two corners put those
    edges two edges early and late, so that no case rests on them exactly.
    A first word is handled 193 edges after the last discarded event at both.
    A first word at the first edge after bx_rst_n falls is handled at both,
    one at the second edge is dropped at the fast corner only, and from the
    third edge on it is dropped at both.
    READY reads 0 from the fifth edge after the fall at the slow corner,
    after the first words are dropped.
    """
    name: str
    accept_sample: int
    accept_arrive: int
    pop_seen: int
    overflow_seen: int
    counter_seen: int
    reset_seen: int
    bx_reset_seen: int
    bx_ready_seen: int
    bx_release_seen: int
    capture_release: int
    quiet_edges: int
    busy_first: int
    busy_last: int


FAST = Corner("fast", accept_sample=2, accept_arrive=1, pop_seen=2,
              overflow_seen=3, counter_seen=2, reset_seen=1, bx_reset_seen=2,
              bx_ready_seen=1, bx_release_seen=2, capture_release=2,
              quiet_edges=QUIET_EDGES + 1, busy_first=0,
              busy_last=BUSY_LAST + 3)
SLOW = Corner("slow", accept_sample=4, accept_arrive=5, pop_seen=8,
              overflow_seen=10, counter_seen=4, reset_seen=4, bx_reset_seen=3,
              bx_ready_seen=4, bx_release_seen=6, capture_release=8,
              quiet_edges=QUIET_EDGES + 1, busy_first=4,
              busy_last=BUSY_LAST - 1)
CORNERS = (FAST, SLOW)

# -----------------------------------------------------------------------------
# Field packing
# -----------------------------------------------------------------------------


def candidate(z0, weight, eta):
    return (z0 & 0x3FF) << 14 | (weight & 0x7F) << 7 | (eta & 0x7F)


def candidate_fields(lane_bits):
    return (lane_bits >> 14) & 0x3FF, (lane_bits >> 7) & 0x7F, lane_bits & 0x7F


def object_word(eta_lo, eta_hi, phi, z_lo, z_hi):
    return ((eta_lo & 0x7F) << 32 | (eta_hi & 0x7F) << 25 | (phi & 0x1F) << 20
            | (z_lo & 0x3FF) << 10 | (z_hi & 0x3FF))


def object_fields(bits):
    return ((bits >> 32) & 0x7F, (bits >> 25) & 0x7F, (bits >> 20) & 0x1F,
            (bits >> 10) & 0x3FF, bits & 0x3FF)


def table_word(least, greatest):
    return (greatest & 0xFFFF) << 16 | (least & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def zlo(index):
    return -(-index * 1024 // NUM_BINS)


def clamp(value, low, high):
    return max(low, min(high, value))

# -----------------------------------------------------------------------------
# Crossing arithmetic
# -----------------------------------------------------------------------------


def window_sums(bin_sums):
    return [sum(bin_sums[max(b - 2, 0):min(b + 3, NUM_BINS)])
            for b in range(NUM_BINS)]


def find_vertices(windows, threshold, faults=()):
    eligible = [True] * NUM_BINS
    vertices = []
    for _ in range(4):
        best = None
        for b in range(NUM_BINS):
            if not eligible[b]:
                continue
            if best is None or windows[b] > windows[best]:
                best = b
            elif "tie_high" in faults and windows[b] == windows[best]:
                best = b
        if best is None or windows[best] < threshold:
            break
        vertices.append(best)
        reach = 3 if "mask_narrow" in faults else 4
        for b in range(best - reach, best + reach + 1):
            if 0 <= b < NUM_BINS:
                eligible[b] = False
    return vertices


def vertex_range(b):
    return zlo(max(b - 2, 0)), zlo(min(b + 3, NUM_BINS)) - 1


def request_word(number, vertex, obj_index, vertices, objects, table):
    """Word of pair (vertex, obj_index), and the table words it reads."""
    word = (number & 0xFFF) << 52 | (obj_index & 7) << 49 | (vertex & 3) << 47
    if vertex >= len(vertices) or obj_index >= len(objects):
        return word | 1 << 46, ()
    eta_lo, eta_hi, phi, z_lo, z_hi = object_fields(objects[obj_index])
    window_low, window_high = vertex_range(vertices[vertex])
    low_z = max(z_lo, window_low)
    high_z = min(z_hi, window_high)
    if low_z > high_z:
        return word | 1 << 46, ()
    used = []
    rows = 0
    for layer in range(4):
        least_index = layer << 7 | eta_lo
        greatest_index = layer << 7 | eta_hi
        used += [least_index, greatest_index]
        if table[least_index] is None or table[greatest_index] is None:
            raise ValueError(f"pair ({vertex}, {obj_index}) reads table words "
                             f"{least_index} and {greatest_index}, and one "
                             "was never written")
        least = signed16(table[least_index])
        greatest = signed16(table[greatest_index] >> 16)
        row_lo = clamp((low_z + least + 512) // 64, 0, 31)
        row_hi = clamp((high_z + greatest + 512) // 64, 0, 31)
        rows |= (row_hi << 5 | row_lo) << (10 * layer)
    narrowed = int((low_z, high_z) != (window_low, window_high))
    return word | phi << 41 | narrowed << 40 | rows, tuple(used)

# -----------------------------------------------------------------------------
# Per-edge history
# -----------------------------------------------------------------------------


class Steps:
    """A register value. set() makes a value seen from an edge on.

    A value set by transfer n of the master is hidden from value(edge,
    before=m) for m <= n: the master presents transfers one at a time, so a
    read never sees a write that comes after it in the list.
    """

    def __init__(self, initial):
        self.changes = [(-1, initial, None)]

    def set(self, edge, value, order=None):
        index = len(self.changes)
        while index > 0 and self.changes[index - 1][0] > edge:
            index -= 1
        self.changes.insert(index, (edge, value, order))

    def value(self, edge, before=None):
        result = None
        for change_edge, value, order in self.changes:
            if change_edge > edge:
                break
            if before is None or order is None or order < before:
                result = value
        return result


class Crossing:

    def __init__(self, first_edge, number, threshold, eta_cut):
        self.first_edge = first_edge
        self.number = number
        self.threshold = threshold
        self.eta_min = eta_cut & 0x7F
        self.eta_max = (eta_cut >> 8) & 0x7F
        self.lane_hits = [[] for _ in range(4)]
        self.objects = []
        self.object_frame = "none"
        self.killed_at = None
        self.counts = None
        self.bin_sums = None
        self.windows = None
        self.vertices = None
        self.words = None


class Accept:

    def __init__(self, number, sample):
        self.number = number
        self.sample = sample
        self.popped = None
        self.flushed = False

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------


class Model:
    """Runs one stimulus at one timing corner.

    Every value that a read can return is kept as the value seen at an edge,
    that is held just before it. faults names deliberate errors, used only to
    show that a case can fail: fill_no_forward, fill_short_forward,
    fill_byte_forward, no_saturate, tie_high, mask_narrow.
    """

    def __init__(self, stimulus, corner, faults=()):
        self.stim = stimulus
        self.corner = corner
        self.faults = set(faults)

    # -------------------------------------------------------------------------
    # Reset intervals
    # -------------------------------------------------------------------------

    def _intervals(self, kind):
        return sorted((low, high) for k, low, high in self.stim.resets
                      if k == kind)

    def _core_reset(self, edge):
        return any(low <= edge <= high for low, high in self.core_resets)

    def _capture_blocked(self, edge):
        release = self.corner.capture_release
        return any(low - 1 <= edge < high + release
                   for low, high in self.core_resets + self.bx_resets)

    def _axi_release(self, edge):
        """Edge from which a transfer scheduled at edge can be presented.

        clk_axi may rise on every clk edge for a few edges after a joint
        reset, so the release edge itself is taken as the earliest.
        """
        for low, high in self.axi_resets:
            if low - 2 <= edge < high:
                return high
        return edge

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self):
        stim = self.stim
        corner = self.corner
        length = stim.length
        self.core_resets = self._intervals(RST_N)
        self.bx_resets = self._intervals(BX_RST_N)
        self.axi_resets = self._intervals(S_AXI_ARESETN)

        self.config = {address: Steps(value)
                       for address, value in CONFIG_RESET.items()}
        self.table = [None] * TABLE_WORDS
        self.table_history = []
        self.counter_events = {address: [] for address in COUNTERS}
        self.status = [0] * (length + 1)
        self.requests = {}
        self.crossings = []
        self.config_reads = set()
        self.log = []

        self.ready = False
        self.cleared = False
        self.previous_ready = 0
        self.previous_cleared = 0
        self.ready_held_until = None
        self.cleared_from = None
        self.last_event = None
        self.bx_hold = False
        self.overflow_flag = False
        self.overflow_seen = set()
        self.status_hold = None
        self.core_queue = []
        self.captured = []
        self.arrivals = {}
        self.last_processed = None
        self.frame = None
        self.frame_last = None

        samples = {}
        for edge, number in sorted(stim.accepts):
            samples.setdefault(edge + corner.accept_sample, []).append(number)
        bx_assert = {}
        bx_release = {}
        for low, high in self.bx_resets:
            bx_assert.setdefault(low + corner.bx_reset_seen - 1, low)
            bx_release[high + corner.bx_release_seen] = True
        core_assert = {low: high for low, high in self.core_resets}
        axi_assert = {low: high for low, high in self.axi_resets}
        self.earliest = {}
        previous = None
        for transfer in stim.transfers:
            edge = self._axi_release(transfer.scheduled) + 2
            if previous is not None:
                edge = max(edge, previous + 2)
            self.earliest[id(transfer)] = previous = edge
        transfers_at = {}
        for index, transfer in enumerate(stim.transfers):
            transfers_at.setdefault(self.nominal(transfer), []).append(index)

        for t in range(length):
            if t in core_assert:
                self._core_reset_assert(t, core_assert[t])
            if t in bx_assert:
                self._bx_reset_assert(t, bx_assert[t])
            if t in bx_release:
                self._bx_reset_release(t)
            if t in axi_assert:
                for address, value in CONFIG_RESET.items():
                    self.config[address].set(t + corner.reset_seen, value)
            if t in self.overflow_seen and not self._core_reset(t):
                self.overflow_flag = True
            self._update_ready(t)
            self._record_status(t)
            for index in transfers_at.get(t, ()):
                self._apply_transfer(index, t)
            for number in samples.get(t, ()):
                self._capture(t, number)
            for entry in self.arrivals.pop(t, ()):
                self._arrive(t, entry)
            if not self._core_reset(t):
                self._intake(t)
                self._objects(t)
            for crossing in self.crossings[-2:]:
                if crossing.words is None and crossing.killed_at is None \
                        and t == crossing.first_edge + LAST_OBJECT_EDGE + 1:
                    self._finish(crossing)
        self._collect_requests()
        return self

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def _flush_queue(self, t):
        self.core_queue = []
        self.arrivals = {}
        for entry in self.captured:
            if entry.popped is None:
                entry.popped = t
                entry.flushed = True

    def _core_reset_assert(self, t, high):
        corner = self.corner
        for crossing in self.crossings:
            if crossing.killed_at is None and \
                    t <= crossing.first_edge + BUSY_LAST + 1:
                crossing.killed_at = t
        self.status_hold = (t, t + corner.reset_seen, high, self.status[t - 1])
        self.frame = None
        self._flush_queue(t)
        self.ready = False
        self.cleared = False
        self.cleared_from = high + CLEAR_EDGES
        self.overflow_flag = False
        self.last_processed = None
        self.last_event = high
        for address in COUNTERS:
            self.counter_events[address].append((t + corner.reset_seen, None))
        self.log.append((t, "core reset, released at", high))

    def _bx_reset_assert(self, t, low):
        self._flush_queue(t)
        self.ready = False
        self.ready_held_until = low + self.corner.bx_ready_seen - 1
        self.bx_hold = True
        self.log.append((t, "bx reset seen by the core", None))

    def _bx_reset_release(self, t):
        self.bx_hold = False
        self.last_event = t if self.last_event is None \
            else max(self.last_event, t)
        self.log.append((t, "bx release seen by the core", None))

    # -------------------------------------------------------------------------
    # Readiness and status
    # -------------------------------------------------------------------------

    def _update_ready(self, t):
        if self.cleared_from is not None and t >= self.cleared_from:
            self.cleared = True
        if self.ready or self.bx_hold or not self.cleared:
            return
        if self._core_reset(t):
            return
        if self.last_event is not None and \
                t - self.last_event < self.corner.quiet_edges:
            return
        self.ready = True
        self.log.append((t, "ready", None))

    def _busy(self, t):
        corner = self.corner
        for crossing in reversed(self.crossings):
            first = crossing.first_edge
            if t > first + corner.busy_last:
                break
            if t >= first + corner.busy_first and \
                    (crossing.killed_at is None or t < crossing.killed_at):
                return 1
        return 0

    def _record_status(self, t):
        """STATUS as a read handshaken at t sees it.

        READY and CLEARED are registers set at the edge at which the core
        becomes ready or cleared, so a read sees them one edge later than
        the first-word rules do. After bx_rst_n falls, READY may keep its
        value until ready_held_until.
        """
        previous_ready = self.previous_ready
        previous_cleared = self.previous_cleared
        if self.ready_held_until is None or t >= self.ready_held_until:
            self.previous_ready = int(self.ready)
        self.previous_cleared = int(self.cleared)
        self.status[t] = self._status_value(t, previous_ready,
                                            previous_cleared)

    def _status_value(self, t, ready, cleared):
        if self.status_hold is not None:
            low, zero_from, high, old = self.status_hold
            if low <= t < zero_from:
                return old
            if zero_from <= t <= high:
                return 0
        return ready | self._busy(t) << 1 | int(self.overflow_flag) << 2 \
            | cleared << 3

    def _count(self, address, edge):
        self.counter_events[address].append(
            (edge + self.corner.counter_seen, 1))

    # -------------------------------------------------------------------------
    # Accept queue
    # -------------------------------------------------------------------------

    def _occupancy(self, t):
        pop_seen = self.corner.pop_seen
        return sum(1 for entry in self.captured
                   if not entry.flushed and
                   (entry.popped is None or entry.popped + pop_seen > t))

    def _capture(self, t, number):
        if self._capture_blocked(t):
            self.log.append((t, "accept lost in reset", number))
            return
        if self._occupancy(t) >= QUEUE_DEPTH:
            seen = t + self.corner.overflow_seen
            self.overflow_seen.add(seen)
            self.counter_events[ERR_OVERFLOW].append((seen, 1))
            self.log.append((t, "accept lost to overflow", number))
            return
        entry = Accept(number, t)
        self.captured.append(entry)
        arrive = t + self.corner.accept_arrive
        self.arrivals.setdefault(arrive, []).append(entry)

    def _arrive(self, t, entry):
        if entry.popped is not None:
            return
        if not self.ready:
            entry.popped = t
            self.last_event = max(self.last_event or t, t)
            self.log.append((t, "accept discarded", entry.number))
            return
        self.core_queue.append(entry)

    # -------------------------------------------------------------------------
    # Candidate intake and the first-word rules
    # -------------------------------------------------------------------------

    def _intake(self, t):
        valid, first, last, data = self.stim.words.get(t, (0, 0, 0, 0))
        if first:
            self.frame = None
            self._first_word(t)
        taken = False
        if self.frame is not None and t <= self.frame_last:
            taken = True
            self._fill(self.frame, t, valid, data)
            if last:
                self.frame = None
        else:
            self.frame = None
        if valid and not taken:
            self._count(ERR_WORD, t)

    def _first_word(self, t):
        if not self.ready:
            self.last_event = max(self.last_event or t, t)
            self.log.append((t, "first word dropped, not ready", None))
            return
        if not self.core_queue:
            self._count(ERR_NO_ACCEPT, t)
            self.log.append((t, "first word dropped, no accept", None))
            return
        entry = self.core_queue.pop(0)
        entry.popped = t
        if self.last_processed is not None and \
                t - self.last_processed < SPACING:
            self._count(ERR_SPACING, t)
            self.log.append((t, "first word dropped, spacing", entry.number))
            return
        self.config_reads.add(t)
        if not self.config[CTRL].value(t) & 1:
            self.log.append((t, "first word dropped, disabled",
                             entry.number))
            return
        crossing = Crossing(t, entry.number,
                            max(self.config[THRESHOLD].value(t + 1), 1),
                            self.config[ETA_CUT].value(t + 1))
        self.crossings.append(crossing)
        self.last_processed = t
        self.frame = crossing
        self.frame_last = t + LAST_WORD_EDGE
        self._count(CROSSINGS, t)
        self.log.append((t, "crossing processed", entry.number))

    def _fill(self, crossing, t, valid, data):
        for lane in range(4):
            if not valid >> lane & 1:
                continue
            z0, weight, eta = candidate_fields(data >> (24 * lane))
            if crossing.eta_min <= eta <= crossing.eta_max:
                crossing.lane_hits[lane].append(
                    (t, (z0 * NUM_BINS) >> 10, weight))

    # -------------------------------------------------------------------------
    # Objects
    # -------------------------------------------------------------------------

    def _objects(self, t):
        valid, first, last, data = self.stim.objects.get(t, (0, 0, 0, 0))
        if not (valid or first or last):
            return
        owner = None
        for crossing in reversed(self.crossings):
            if crossing.killed_at is not None:
                continue
            if 0 <= t - crossing.first_edge <= LAST_OBJECT_EDGE:
                owner = crossing
            break
        if owner is None:
            if valid:
                self._count(ERR_OBJECT, t)
            return
        if owner.object_frame == "none" and first:
            owner.object_frame = "open"
        if valid:
            if owner.object_frame == "open" and \
                    len(owner.objects) < MAX_OBJECTS:
                owner.objects.append(data)
            else:
                self._count(ERR_OBJECT, t)
        if owner.object_frame == "open" and last:
            owner.object_frame = "closed"

    # -------------------------------------------------------------------------
    # Histogram, vertices and requests
    # -------------------------------------------------------------------------

    def _lane_counts(self, hits):
        if self.faults & {"fill_no_forward", "fill_byte_forward",
                          "fill_short_forward"}:
            return self._faulty_counts(hits)
        counts = [0] * NUM_BINS
        for _, b, weight in hits:
            total = counts[b] + weight
            counts[b] = total if "no_saturate" in self.faults \
                else min(total, 255)
        return counts

    def _faulty_counts(self, hits):
        """Fill whose read misses writes still in flight.

        fill_no_forward adds to the stale SRAM byte when the word was hit one
        or two edges before. fill_short_forward does so only for a hit three
        edges before, as a forwarding path one stage short would.
        fill_byte_forward forwards only the byte that the youngest hit on the
        word wrote, into whichever byte is being updated, and writes that byte
        alone.
        """
        depth = 4 if "fill_short_forward" in self.faults else 3
        memory = [0] * NUM_BINS
        pending = []
        for edge, b, weight in hits:
            for item in [item for item in pending if edge - item[0] >= depth]:
                memory[item[1]] = item[2]
                pending.remove(item)
            base = memory[b]
            if "fill_short_forward" in self.faults:
                for item in pending:
                    if item[1] == b and edge - item[0] < 3:
                        base = item[2]
            if "fill_byte_forward" in self.faults:
                same_word = [item for item in pending if item[1] // 4 == b // 4]
                if same_word:
                    base = same_word[-1][2]
            pending.append((edge, b, min(base + weight, 255)))
        for item in pending:
            memory[item[1]] = item[2]
        return memory

    def _finish(self, crossing):
        crossing.counts = [self._lane_counts(hits)
                           for hits in crossing.lane_hits]
        crossing.bin_sums = [sum(lane[b] for lane in crossing.counts)
                             for b in range(NUM_BINS)]
        crossing.windows = window_sums(crossing.bin_sums)
        crossing.vertices = find_vertices(crossing.windows,
                                          crossing.threshold, self.faults)
        words = []
        for k in range(PAIRS):
            word, _ = request_word(crossing.number, k // 8, k % 8,
                                   crossing.vertices, crossing.objects,
                                   self.table)
            words.append(word)
        crossing.words = words

    def _collect_requests(self):
        for crossing in self.crossings:
            if crossing.words is None:
                continue
            for k, word in enumerate(crossing.words):
                edge = crossing.first_edge + LATENCY + k
                if crossing.killed_at is not None and \
                        edge >= crossing.killed_at:
                    continue
                if edge >= self.stim.length:
                    raise ValueError(f"request word at edge {edge} falls "
                                     "after the end of the run")
                self.requests[edge] = (word, int(k == 0), int(k == PAIRS - 1))

    # -------------------------------------------------------------------------
    # Register interface
    # -------------------------------------------------------------------------

    def nominal(self, transfer):
        """Earliest handshake edge of a transfer, where a write is applied.

        The master presents one transfer at a time, so a handshake falls at
        least one clk_axi cycle after the one before it.
        """
        return self.earliest[id(transfer)]

    def counter(self, address, t):
        value = 0
        events = sorted(self.counter_events[address],
                        key=lambda item: (item[0], item[1] is not None))
        for edge, delta in events:
            if edge > t:
                break
            value = 0 if delta is None else min(value + delta, COUNTER_MAX)
        return value

    def table_value(self, index, t, before=None):
        value = None
        for edge, table_index, data, order in self.table_history:
            if edge >= t:
                break
            if table_index == index and (before is None or order < before):
                value = data
        return value

    def table_allowed(self, t, before=None):
        status = self.status[t]
        return not self.config[CTRL].value(t, before) & 1 \
            and not status & 2 and bool(status & 8)

    def read_value(self, address, t, before=None):
        """Response and data of a read handshaken at edge t."""
        address &= ~3
        if address in CONFIG_RESET:
            return OKAY, self.config[address].value(t, before)
        if address == STATUS:
            return OKAY, self.status[t]
        if address in COUNTERS:
            return OKAY, self.counter(address, t)
        if address >= TABLE_BASE:
            if not self.table_allowed(t, before):
                return SLVERR, 0
            value = self.table_value((address - TABLE_BASE) // 4, t, before)
            if value is None:
                raise ValueError(f"read of table address {address:#05x} "
                                 "before this run wrote it")
            return OKAY, value
        return SLVERR, 0

    def write_response(self, address, t, before=None):
        address &= ~3
        if address in CONFIG_RESET:
            return OKAY
        if address >= TABLE_BASE:
            return OKAY if self.table_allowed(t, before) else SLVERR
        return SLVERR

    def _apply_transfer(self, index, t):
        transfer = self.stim.transfers[index]
        if not transfer.write:
            return
        address = transfer.address & ~3
        mask = 0
        for byte in range(4):
            if transfer.wstrb >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address in CONFIG_RESET:
            old = self.config[address].value(t + 1)
            value = (old & ~mask | transfer.wdata & mask) & CONFIG_BITS[address]
            if address == THRESHOLD and value == 0:
                value = 1
            self.config[address].set(t + 1, value, index)
        elif address >= TABLE_BASE and self.table_allowed(t):
            table_index = (address - TABLE_BASE) // 4
            old = self.table[table_index]
            if old is None:
                if mask != 0xFFFFFFFF:
                    raise ValueError("partial write to an unwritten table "
                                     "word")
                old = 0
            value = old & ~mask | transfer.wdata & mask
            self.table[table_index] = value
            self.table_history.append((t, table_index, value, index))
