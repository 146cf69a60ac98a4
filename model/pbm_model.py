# ----------------------------------------------------------------------------
# pbm_model.py  Packet-level reference model of medora-pbm
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

QUEUES            = 24
SEGMENTS          = 128
RING              = 16
ADMIT_SEGMENTS    = 8
ADMIT_DESCRIPTORS = 8
MAX_BEATS         = 64
BEATS_PER_CELL    = 4

# ERR_INJECT kinds
SINGLE = 1
DOUBLE = 2


def stored_beats(length):
    return min(length, MAX_BEATS)


def cells_of(length):
    return (stored_beats(length) + BEATS_PER_CELL - 1) // BEATS_PER_CELL


def error_beats(length, inject, failed_reads=()):
    """Beats that leave with the error flag: a double error on the first
    beat, the last stored beat of a truncated packet, and restored beats
    whose read response was not OKAY."""
    beats = set(failed_reads)
    if inject == DOUBLE:
        beats.add(0)
    if length > MAX_BEATS:
        beats.add(MAX_BEATS - 1)
    return beats


@dataclass
class Packet:
    slice: int
    queue: int
    ident: int
    length: int
    traffic_class: int
    inject: int
    sop: int
    eop: int
    delivered: int = -1
    cut: bool = False
    cut_at: int = -1
    external: bool = False
    failed_reads: set = field(default_factory=set)
    error_beats: set = field(default_factory=set)
    sent_beats: int = 0
    admitted: str = "unknown"


@dataclass
class QueueCells:
    """Cells and segments that one queue holds on chip, without eviction."""
    segments: list = field(default_factory=list)
    tail_free_cell: bool = False

    def add(self, packet_id, cells):
        for _ in range(cells):
            if self.tail_free_cell:
                self.segments[-1].append(packet_id)
                self.tail_free_cell = False
            else:
                self.segments.append([packet_id])
                self.tail_free_cell = True

    def release(self, packet_id):
        freed = 0
        for segment in self.segments:
            while packet_id in segment:
                segment[segment.index(packet_id)] = None
        while self.segments and all(cell is None for cell in self.segments[0]):
            self.segments.pop(0)
            freed += 1
        # an open tail segment is freed when its queue empties
        if not self.segments:
            self.tail_free_cell = False
        return freed

    def descriptors(self):
        return len(self.segments)


class SliceModel:
    """Admission of one slice with on-chip storage only. Evictions and drops
    only free space, so a packet that this model admits with a margin must
    also be admitted by the design."""

    def __init__(self):
        self.free = SEGMENTS
        self.queues = [QueueCells() for _ in range(QUEUES)]
        self.held = {}

    def admissible(self, queue):
        ring_free = RING - self.queues[queue].descriptors()
        return self.free >= ADMIT_SEGMENTS and ring_free >= ADMIT_DESCRIPTORS

    def admit(self, packet):
        cells = cells_of(packet.length)
        queue = self.queues[packet.queue]
        before = queue.descriptors()
        queue.add(packet.ident, cells)
        self.free -= queue.descriptors() - before
        self.held[(packet.queue, packet.ident)] = True

    def release(self, packet):
        if self.held.pop((packet.queue, packet.ident), None):
            self.free += self.queues[packet.queue].release(packet.ident)


@dataclass
class Counters:
    free_segs: int = 0
    enq: int = 0
    deq: int = 0
    admit: int = 0
    tail: int = 0
    empty: int = 0
    trunc: int = 0
    corr: int = 0
    uncorr: int = 0
    rail: int = 0
    evicted: int = 0
    abandoned: int = 0


def onchip_segments(lengths):
    """Segments that a queue's packets hold on chip, packed as the slice
    packs cells."""
    queue = QueueCells()
    for ident, length in enumerate(lengths):
        queue.add(ident, cells_of(length))
    return queue.descriptors()


def tail_victim(queues):
    """Queue that a tail drop takes in a low slice with the region off: the
    fullest queue of the lowest class, ties to the lowest queue. The
    argument maps each queue to its class and packet lengths."""
    candidates = [(traffic_class, -onchip_segments(lengths), queue)
                  for queue, (traffic_class, lengths) in queues.items() if lengths]
    if not candidates:
        return None
    return min(candidates)[2]


def tail_drops(queues, low_water):
    """Packets that tail drop takes from a slice that holds only these
    queues, one at a time while its free segments are fewer than low_water.
    Each drop takes the last packet of the tail victim on the occupancy that
    the drops before it left. The argument maps each queue to its class and
    packet lengths, and the result lists each drop as (queue, position)."""
    remaining = {queue: (traffic_class, list(lengths)) for queue, (traffic_class, lengths) in queues.items()}
    free = SEGMENTS - sum(onchip_segments(lengths) for _, lengths in remaining.values())
    drops = []
    while free < low_water:
        victim = tail_victim(remaining)
        if victim is None:
            break
        lengths = remaining[victim][1]
        before = onchip_segments(lengths)
        lengths.pop()
        free += before - onchip_segments(lengths)
        drops.append((victim, len(lengths)))
    return drops


def empty_answers(requests, answers):
    """Requests are served in order per slice. Each packet sent answers the
    oldest outstanding request of its queue, and every request passed over
    on the way was answered empty."""
    outstanding = list(requests)
    empties = 0
    for queue in answers:
        position = next((i for i, q in enumerate(outstanding) if q == queue), None)
        if position is None:
            return None
        empties += position
        outstanding = outstanding[position + 1:]
    return empties + len(outstanding)
