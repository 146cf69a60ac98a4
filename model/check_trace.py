#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trace.py  Replays a bench transcript through the reference model
# ----------------------------------------------------------------------------

import sys
from collections import defaultdict

import pbm_model as model

# cycles of doubt about when a slice frees a sent packet's segments
SLACK = 16


class Epoch:
    """Everything between two core resets."""

    def __init__(self):
        self.packets = {}
        self.order = defaultdict(list)
        self.requests = defaultdict(list)
        self.answers = defaultdict(list)
        self.injects = {}
        self.written = set()
        self.rail_off = False
        self.header_failed = False
        self.axi_errors = 0
        self.victim_rounds = {}
        self.finished_rounds = []
        self.region_resets = 0
        self.region_writes = 0


def parse(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("T "):
                lines.append((number, text.split()[1:]))
    return lines


def check(path):
    problems = []
    epochs = [Epoch()]
    counters = {}
    global_counters = {}
    ended = False

    # Blocks belong to the region, whose life does not follow the epochs.
    # The region goes on writing for a few cycles after a core reset, a rail
    # drop or an isolation request is marked, so the append points are
    # forgotten only once the region is seen in reset.
    appended = {}

    def note(message):
        problems.append(message)

    # ========================================================================
    # Replay
    # ========================================================================

    for number, words in parse(path):
        try:
            kind = words[1]
            args = words[2:]
            if kind in ("K", "B"):
                cycle = None
            else:
                cycle = int(words[0])
        except (IndexError, ValueError):
            note(f"line {number}: unreadable transcript line")
            continue
        epoch = epochs[-1]
        try:
            if kind == "E":
                s, q, ident, length, traffic_class, inject = map(int, args[:6])
                expected_inject = epoch.injects.pop((s, q), 0)
                if inject != expected_inject:
                    note(f"line {number}: slice {s} queue {q} packet {ident} carries injection {inject}, "
                         f"expected {expected_inject}")
                if epoch.order[(s, q)] and ident <= epoch.order[(s, q)][-1]:
                    note(f"line {number}: slice {s} queue {q} packet numbers go backwards")
                if s in epoch.victim_rounds:
                    epoch.victim_rounds[s]["queues"].setdefault(q, (traffic_class, []))[1].append(length)
                    epoch.victim_rounds[s]["idents"].setdefault(q, []).append(ident)
                packet = model.Packet(s, q, ident, length, traffic_class, inject, cycle - length + 1, cycle)
                # A closed segment of a packet still arriving can be written
                # out ahead of its end, so its W record may come first.
                packet.external = (s, q, ident) in epoch.written
                epoch.packets[(s, q, ident)] = packet
                epoch.order[(s, q)].append(ident)
            elif kind == "I":
                s, q, what = map(int, args[:3])
                epoch.injects[(s, q)] = what
            elif kind == "R":
                s, q = map(int, args[:2])
                epoch.requests[s].append((cycle, q))
            elif kind == "D":
                s, q, ident, beats = map(int, args[:4])
                errors = set() if args[4] == "-" else {int(b) for b in args[4].split(",")}
                packet = epoch.packets.get((s, q, ident))
                if packet is None:
                    note(f"line {number}: slice {s} queue {q} packet {ident} sent but never enqueued")
                    continue
                if packet.delivered >= 0 or packet.cut:
                    note(f"line {number}: slice {s} queue {q} packet {ident} sent twice")
                packet.delivered = cycle
                packet.sent_beats = beats
                packet.error_beats = errors
                epoch.answers[s].append(q)
            elif kind == "C":
                s, q, ident = map(int, args[:3])
                packet = epoch.packets.get((s, q, ident))
                if packet is None:
                    note(f"line {number}: cut packet {ident} unknown")
                    continue
                if not epoch.rail_off and not epoch.header_failed:
                    note(f"line {number}: slice {s} queue {q} packet {ident} cut with the rail on")
                packet.cut = True
                packet.cut_at = cycle
                epoch.answers[s].append(q)
            elif kind == "F":
                s, q, ident, beat = map(int, args[:4])
                packet = epoch.packets.get((s, q, ident))
                if packet is None:
                    note(f"line {number}: failed read of unknown packet {ident}")
                    continue
                packet.failed_reads.add(beat)
            elif kind == "W":
                s, q, ident = map(int, args[:3])
                epoch.written.add((s, q, ident))
                if (s, q, ident) in epoch.packets:
                    epoch.packets[(s, q, ident)].external = True
            elif kind == "S":
                # blocks are only appended to, with rewinds after an abandoned eviction
                s, q, block, slot = map(int, args[:4])
                if slot > appended.get(block, -1) + 1:
                    note(f"line {number}: block {block} slot {slot} written past its append point")
                appended[block] = slot
                epoch.region_writes += 1
            elif kind == "X":
                s, q, ident = map(int, args[:3])
                if s in epoch.victim_rounds:
                    epoch.victim_rounds[s]["drops"].append((q, ident))
            elif kind == "G":
                pass
            elif kind == "P":
                if args[0] == "core_reset":
                    epochs.append(Epoch())
                elif args[0] == "region_reset":
                    appended = {}
                    epoch.region_resets += 1
                    epoch.region_writes = 0
                    epoch.axi_errors = 0
                elif args[0] == "axi_error":
                    epoch.axi_errors += int(args[1])
                elif args[0] in ("header_slverr", "header_read_slverr"):
                    epoch.header_failed = True
                elif args[0] == "victim":
                    # a victim round of one slice runs to the next one
                    s, q = int(args[1]), int(args[2])
                    if s in epoch.victim_rounds:
                        epoch.finished_rounds.append((s, epoch.victim_rounds[s]))
                    epoch.victim_rounds[s] = {"line": number, "bench": q, "queues": {}, "idents": {}, "drops": [],
                                              "low_water": None}
                elif args[0] == "victim_end":
                    s = int(args[1])
                    if s in epoch.victim_rounds:
                        epoch.finished_rounds.append((s, epoch.victim_rounds.pop(s)))
                elif args[0] == "low_water":
                    # the first mark set in a round is the one that orders its drops
                    s, value = int(args[1]), int(args[2])
                    if s in epoch.victim_rounds and epoch.victim_rounds[s]["low_water"] is None:
                        epoch.victim_rounds[s]["low_water"] = value
                elif args[0] in ("rail_off", "iso_on"):
                    epoch.rail_off = True
            elif kind == "K":
                if args[0] == "g":
                    global_counters = {args[i]: int(args[i + 1], 16 if args[i] in ("id", "ctrl", "status") else 10)
                                       for i in range(1, len(args) - 1, 2)}
                else:
                    values = {args[i]: int(args[i + 1]) for i in range(1, len(args) - 1, 2)}
                    counters[int(args[0])] = model.Counters(
                        free_segs=values["free"], enq=values["enq"], deq=values["deq"], admit=values["admit"],
                        tail=values["tail"], empty=values["empty"], trunc=values["trunc"], corr=values["corr"],
                        uncorr=values["uncorr"], rail=values["rail"], evicted=values["evicted"],
                        abandoned=values["abandoned"])
            elif kind == "B":
                pass
            elif kind == "Z":
                ended = True
            else:
                note(f"line {number}: unknown transcript record {kind}")
        except (IndexError, ValueError, KeyError):
            note(f"line {number}: unreadable {kind} record")

    if not ended:
        note("transcript has no end record, so the run did not finish")
    if not counters:
        note("transcript has no counter records")

    epoch = epochs[-1]

    # ========================================================================
    # Order and content of every packet sent
    # ========================================================================

    for (s, q), idents in epoch.order.items():
        last = -1
        for ident in idents:
            packet = epoch.packets[(s, q, ident)]
            if packet.delivered < 0:
                continue
            if packet.delivered < last:
                note(f"slice {s} queue {q} packet {ident} left before an older packet")
            last = packet.delivered
            if packet.sent_beats != model.stored_beats(packet.length):
                note(f"slice {s} queue {q} packet {ident} sent {packet.sent_beats} beats of {packet.length}")
            expected = model.error_beats(packet.length, packet.inject, packet.failed_reads)
            if packet.error_beats != expected:
                note(f"slice {s} queue {q} packet {ident} error beats {sorted(packet.error_beats)}, "
                     f"expected {sorted(expected)}")

    # ========================================================================
    # Victim rounds: the model's tail drops under the round's mark
    # ========================================================================

    # A round without a mark of its own is judged as one drop.
    rounds = epoch.finished_rounds + sorted(epoch.victim_rounds.items())
    for s, victim_round in rounds:
        where = f"slice {s} victim round at line {victim_round['line']}"
        queues = victim_round["queues"]
        if model.tail_victim(queues) is None:
            note(f"{where}: no packet enqueued")
            continue
        low_water = victim_round["low_water"]
        if low_water is None:
            low_water = model.SEGMENTS - sum(model.onchip_segments(lengths) for _, lengths in queues.values()) + 1
        drops = model.tail_drops(queues, low_water)
        if drops[0][0] != victim_round["bench"]:
            note(f"{where}: bench expects queue {victim_round['bench']}, model queue {drops[0][0]}")
        expected = sorted((q, victim_round["idents"][q][position]) for q, position in drops)
        if sorted(victim_round["drops"]) != expected:
            note(f"{where}: dropped {victim_round['drops']} under a mark of {low_water}, model expects {expected}")

    # ========================================================================
    # Admission, replayed with on-chip storage only
    # ========================================================================

    for s in range(4):
        counter = counters.get(s)
        packets = sorted((p for p in epoch.packets.values() if p.slice == s), key=lambda p: p.sop)
        exact = (counter is not None and counter.tail == 0 and counter.rail == 0 and
                 not any(p.external for p in packets) and not epoch.rail_off)

        # Releases are moved by the slack: the upper bound on occupancy frees
        # later than the transcript shows, the lower bound earlier.
        for bound in ("upper", "lower"):
            state = model.SliceModel()
            events = []
            for packet in packets:
                events.append((packet.sop, 1, packet))
                if packet.delivered >= 0:
                    shift = SLACK if bound == "upper" else -SLACK - model.stored_beats(packet.length)
                    events.append((packet.delivered + shift, 0, packet))
                # A packet cut at a stale block frees all it held.
                if packet.cut:
                    shift = SLACK if bound == "upper" else -SLACK - model.stored_beats(packet.length)
                    events.append((packet.cut_at + shift, 0, packet))
            events.sort(key=lambda event: (event[0], event[1]))
            for _, what, packet in events:
                if what == 0:
                    state.release(packet)
                    continue
                ok = state.admissible(packet.queue)
                kept = packet.delivered >= 0 or packet.cut
                if bound == "upper":
                    if ok:
                        packet.admitted = "must"
                    # A kept packet is held whatever the slack let this bound
                    # free before it, so it always counts here.
                    if ok or kept:
                        state.admit(packet)
                    if ok and not kept and exact:
                        note(f"slice {s} queue {packet.queue} packet {packet.ident} refused with room for it")
                else:
                    if not ok and packet.admitted != "must":
                        packet.admitted = "never"
                    if ok and kept:
                        state.admit(packet)
                    if not ok and kept and exact:
                        note(f"slice {s} queue {packet.queue} packet {packet.ident} admitted without room for it")

        must_lost = sum(1 for p in packets if p.admitted == "must" and p.delivered < 0 and not p.cut)
        if counter is not None and not exact and must_lost > counter.tail + counter.rail:
            note(f"slice {s}: {must_lost} packets that had room were lost, but only "
                 f"{counter.tail + counter.rail} tail or rail drops were counted")


    # ========================================================================
    # Counters
    # ========================================================================

    total_evicted = 0
    total_abandoned = 0
    for s, counter in sorted(counters.items()):
        packets = [p for p in epoch.packets.values() if p.slice == s]
        offered = len(packets)
        delivered = sum(1 for p in packets if p.delivered >= 0)
        cut = sum(1 for p in packets if p.cut)
        dropped = offered - delivered - cut
        dropped_external = sum(1 for p in packets if p.delivered < 0 and not p.cut and p.external)
        truncated_sent = sum(1 for p in packets if p.delivered >= 0 and p.length > model.MAX_BEATS)
        truncated_offered = sum(1 for p in packets if p.length > model.MAX_BEATS)
        singles = sum(1 for p in packets if p.delivered >= 0 and p.inject == model.SINGLE)
        doubles = sum(1 for p in packets if p.delivered >= 0 and p.inject == model.DOUBLE)
        empties = model.empty_answers([q for _, q in epoch.requests[s]], epoch.answers[s])
        total_evicted += counter.evicted
        total_abandoned += counter.abandoned

        if counter.free_segs != model.SEGMENTS:
            note(f"slice {s}: FREE_SEGS {counter.free_segs} after draining")
        if counter.enq + counter.admit != offered:
            note(f"slice {s}: ENQ_PKTS {counter.enq} + ADMIT_DROPS {counter.admit} against {offered} offered")
        if not delivered <= counter.deq <= delivered + cut:
            note(f"slice {s}: DEQ_PKTS {counter.deq} against {delivered} sent and {cut} cut")
        drops = counter.admit + counter.tail + counter.rail
        if not dropped <= drops <= dropped + cut:
            note(f"slice {s}: {drops} drops counted against {dropped} lost and {cut} cut")
        if counter.rail > dropped_external + cut:
            note(f"slice {s}: RAIL_DROPS {counter.rail}, only {dropped_external} lost packets touched external data")
        # A block whose header write or header read failed loses its packets
        # as a stale one.
        if counter.rail and not epoch.rail_off and not epoch.header_failed:
            note(f"slice {s}: RAIL_DROPS {counter.rail} with the rail on")
        if dropped - dropped_external > counter.admit + counter.tail:
            note(f"slice {s}: {dropped - dropped_external} on-chip packets lost, "
                 f"{counter.admit + counter.tail} admission and tail drops counted")
        if not truncated_sent <= counter.trunc <= truncated_offered:
            note(f"slice {s}: TRUNCATED {counter.trunc} against {truncated_sent} to {truncated_offered}")
        if counter.corr < singles or (singles == 0 and counter.corr != 0 and
                                      not any(p.inject == model.SINGLE for p in packets)):
            note(f"slice {s}: ECC_CORR {counter.corr} with {singles} single errors sent")
        if counter.uncorr < doubles or (doubles == 0 and counter.uncorr != 0 and
                                        not any(p.inject == model.DOUBLE for p in packets)):
            note(f"slice {s}: ECC_UNCORR {counter.uncorr} with {doubles} double errors sent")
        if empties is None:
            note(f"slice {s}: a packet was sent without a request")
        elif counter.rail == 0 and counter.empty != empties:
            note(f"slice {s}: EMPTY_REQS {counter.empty}, model {empties}")
        elif counter.rail and not counter.empty <= empties <= counter.empty + counter.rail:
            note(f"slice {s}: EMPTY_REQS {counter.empty}, model {empties} with {counter.rail} rail drops")

    if global_counters:
        if global_counters.get("id") != 0x50424D01:
            note("ID register wrong")
        # The region's counters restart at every region reset, and the
        # slices' only at a core reset.
        evicted = global_counters.get("evicted", -1)
        abandoned = global_counters.get("abandoned", -1)
        if evicted + abandoned != epoch.region_writes:
            note(f"EVT_EVICTED {evicted} + EVT_ABANDONED {abandoned} against {epoch.region_writes} "
                 f"segment writes since the region reset")
        if epoch.region_resets <= 1 and evicted != total_evicted:
            note(f"EVT_EVICTED {evicted} against {total_evicted} from the slices")
        if epoch.region_resets <= 1 and abandoned != total_abandoned:
            note(f"EVT_ABANDONED {abandoned} against {total_abandoned} from the slices")
        if evicted > total_evicted or abandoned > total_abandoned:
            note(f"EVT_EVICTED {evicted} or EVT_ABANDONED {abandoned} above the slices' "
                 f"{total_evicted} and {total_abandoned}")
        if global_counters.get("axi_err") != epoch.axi_errors:
            note(f"EVT_AXI_ERR {global_counters.get('axi_err')} against {epoch.axi_errors} "
                 f"responses other than OKAY since the region reset")
    else:
        note("transcript has no global counter record")

    return problems


def main():
    if len(sys.argv) < 2:
        print("usage: check_trace.py TRANSCRIPT...")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            problems = check(path)
        except OSError as error:
            problems = [f"cannot read: {error}"]
        if problems:
            status = 1
            print(f"MODEL FAIL {path}")
            for problem in problems[:30]:
                print(f"  {problem}")
        else:
            print(f"MODEL PASS {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
