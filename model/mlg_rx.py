"""Receive reference model: rx words to host lane blocks, without cycle timing."""

import argparse
import heapq
from dataclasses import dataclass, field

from model import mlg_bits as bits
from model.mlg_tx import host_lanes_of, octet_units

LOCK_HEADERS = 64
LOSS_HEADERS = 16
LOSS_MARKERS = 4
BIT_PAD = 16


def deinterleave(words):
    """Bit strings (index = bit time) of the five PCS lanes of one partition."""
    line = "".join(format(word, "080b")[::-1] for word in words)
    return [line[lane::5] for lane in range(5)]


@dataclass
class LaneResult:
    writes: list = field(default_factory=list)        # (time, block, marker flag)
    lock_events: list = field(default_factory=list)   # (time, marker lock)
    block_lock_time: int = None
    bip_errors: int = 0
    last_marker_lane: int = None


def lane_receive(stream, spacing_blocks):
    """Block sync, marker lock and BIP check of one PCS lane bit stream."""
    result = LaneResult()
    position = 0
    block_lock = False
    header_count = 0
    invalid_count = 0
    marker_state = "hunt"
    candidate = None
    count = 0
    misses = 0
    bip = 0

    def drop_marker_lock(time):
        nonlocal marker_state
        if marker_state == "locked":
            result.lock_events.append((time, False))
        marker_state = "hunt"

    def hunt(block, time):
        nonlocal marker_state, candidate, count
        lane = bits.marker_lane(block)
        if lane is not None:
            marker_state = "check"
            candidate = lane
            count = 0
            result.last_marker_lane = lane

    while position + bits.BLOCK_BITS <= len(stream):
        block = int(stream[position:position + bits.BLOCK_BITS][::-1], 2)
        time = position + bits.BLOCK_BITS
        position += bits.BLOCK_BITS
        valid = bits.header_valid(block)

        # BLOCK LOCK, IEEE Std 802.3 Clause 49.2.13.2.2
        header_count += 1
        if not valid:
            invalid_count += 1
            if invalid_count == LOSS_HEADERS or not block_lock:
                if block_lock:
                    drop_marker_lock(time)
                block_lock = False
                marker_state = "hunt"
                header_count = 0
                invalid_count = 0
                position += 1
                continue
        if header_count == LOCK_HEADERS:
            if invalid_count == 0 and not block_lock:
                block_lock = True
                result.block_lock_time = time
                header_count = 0
                continue
            header_count = 0
            invalid_count = 0
        if not block_lock:
            continue

        # MARKER LOCK
        if marker_state == "hunt":
            hunt(block, time)
            continue
        count += 1
        if marker_state == "check":
            if count < spacing_blocks:
                continue
            if bits.marker_lane(block) == candidate:
                marker_state = "locked"
                count = 0
                misses = 0
                bip = bits.bip_contribution(block)
                result.lock_events.append((time, True))
                result.writes.append((time, block, True))
            else:
                marker_state = "hunt"
                hunt(block, time)
            continue
        if count < spacing_blocks:
            bip = bits.bip_step(bip, block)
            result.writes.append((time, block, False))
            continue
        count = 0
        lane = bits.marker_lane(block)
        if lane is not None:
            result.last_marker_lane = lane
        misses = 0 if lane == candidate else misses + 1
        if misses == LOSS_MARKERS:
            drop_marker_lock(time)
            hunt(block, time)
            continue
        if bits.marker_bip(block) != bip:
            result.bip_errors += 1
        bip = bits.bip_contribution(block)
        result.writes.append((time, block, True))
    return result


class StreamUnit:
    """Marker removal, descramble, idle insertion by count, 40G markers, scramble."""

    def __init__(self, unit, host_lanes):
        self.unit = unit
        self.host_lanes = host_lanes
        self.wide = len(host_lanes) == 4
        self.descrambler = bits.Descrambler()
        self.scrambler = bits.Scrambler()
        self.debt = 0
        self.hold = 0                                    # 40G: blocks that may not trigger an insertion
        self.removed = 0
        self.inserted = 0
        self.regenerated = 0
        self.position = 0
        self.bip = [0, 0, 0, 0]
        self.host = {lane: [] for lane in host_lanes}    # scrambled, as on host_data
        self.plain = {lane: [] for lane in host_lanes}   # before scrambling, 40G markers left out
        self.aggregate = []                              # descrambled blocks in stream order
        self.segments = []                               # aggregate index at each stream start

    # A restart after realignment is not a start, so the 40GBASE-R marker cadence runs on.
    def start(self):
        self.descrambler = bits.Descrambler()
        self.segments.append(len(self.aggregate))

    def reset(self):
        """Unit reset (core reset, CONTROL or HOST_ENABLE): the next block sent opens a marker row."""
        self.position = 0
        self.bip = [0, 0, 0, 0]

    def push(self, block, marker):
        if marker:
            self.removed += 1
            self.debt += 1
            return
        plain = self.descrambler.block(block)
        self._emit(plain)
        if bits.is_idle(plain) and self.debt > 0 and self.hold == 0:
            self.debt -= 1
            self.inserted += 1
            self._emit(bits.IDLE_BLOCK)
            if self.wide:
                self.hold = 7
        elif self.hold > 0:
            self.hold -= 1

    def _emit(self, plain):
        self.aggregate.append(plain)
        if self.wide and self.position % (4 * bits.AM40_SPACING) == 0:
            for lane in range(4):
                marker = bits.am40_marker(lane, self.bip[lane])
                self.host[self.host_lanes[lane]].append(marker)
                self.bip[lane] = bits.bip_contribution(marker)
            self.position += 4
            self.debt -= 4
            self.regenerated += 4
        scrambled = self.scrambler.block(plain)
        slot = self.position % 4 if self.wide else 0
        self.host[self.host_lanes[slot]].append(scrambled)
        self.plain[self.host_lanes[slot]].append(plain)
        self.bip[slot] = bits.bip_step(self.bip[slot], scrambled)
        self.position += 1


@dataclass
class StreamState:
    lanes: list                       # logical lanes in stream order
    running: bool = False
    flats: list = None
    read: list = None                 # next write index to read per lane
    starts: list = field(default_factory=list)   # (time, write index of the start marker per lane)
    losses: list = field(default_factory=list)   # (time, reason)


class Receiver:
    def __init__(self, spacing, control=0, host_enable=0x3FF, expiry=True):
        self.spacing_blocks = 64 * spacing
        self.control = control
        self.host_enable = host_enable
        self.expiry = expiry

    def run(self, words, stops=()):
        """stops: (bit time, unit) at which a running stream is stopped without a loss, as a CONTROL change does."""
        self.stops = stops
        self.lane_results = []
        for partition in range(4):
            for stream in deinterleave(words[partition]):
                self.lane_results.append(lane_receive(stream, self.spacing_blocks))
        self.bip_errors = [result.bip_errors for result in self.lane_results]
        self.lane_map = [result.last_marker_lane for result in self.lane_results]
        self._deskew()
        return self

    # DESKEW BY MARKERS
    def _deskew(self):
        self.units = {}
        self.streams = {}
        for unit, lanes in octet_units(self.control).items():
            hosts = host_lanes_of(unit, self.control)
            if not any(self.host_enable >> host & 1 for host in hosts):
                continue
            self.units[unit] = StreamUnit(unit, hosts)
            self.streams[unit] = StreamState(lanes)

        self.written = [[] for _ in range(bits.LANES)]
        self.marker_index = [None] * bits.LANES
        self.marker_locked = [False] * bits.LANES
        self.flat_of_logical = {}

        events = []
        for flat, result in enumerate(self.lane_results):
            for time, locked in result.lock_events:
                events.append((time, 0, flat, ("lock", locked)))
            for time, block, marker in result.writes:
                events.append((time, 1, flat, ("write", block, marker)))
        for time, unit in self.stops:
            events.append((time, 0, -1, ("stop", unit)))
        heapq.heapify(events)
        while events:
            time, _, flat, event = heapq.heappop(events)
            if event[0] == "stop":
                stream = self.streams[event[1]]
                if stream.running:
                    stream.running = False
                self.units[event[1]].reset()
                continue
            if event[0] == "lock":
                self.marker_locked[flat] = event[1]
                self.marker_index[flat] = None
                if not event[1]:
                    for unit, stream in self.streams.items():
                        if stream.running and flat in stream.flats:
                            self._stop(stream, time, "marker lock lost")
                continue
            self._write(flat, time, event[1], event[2])

    def _write(self, flat, time, block, marker):
        self.written[flat].append((block, marker))
        if marker and self.marker_locked[flat] and bits.marker_lane(block) is not None:
            self.marker_index[flat] = len(self.written[flat]) - 1
            self.flat_of_logical[bits.marker_lane(block)] = flat
        for unit, stream in self.streams.items():
            if stream.running and flat in stream.flats:
                self._check_skew(stream, time)
            if stream.running:
                self._drain(unit, stream, time)
            else:
                self._try_start(unit, stream, time)

    def _unexpired(self, flat):
        index = self.marker_index[flat]
        if index is None:
            return False
        further = len(self.written[flat]) - 1 - index
        return further < bits.SKEW_LIMIT or not self.expiry

    def _try_start(self, unit, stream, time):
        flats = [self.flat_of_logical.get(lane) for lane in stream.lanes]
        if None in flats:
            return
        if not all(self.marker_locked[flat] and self._unexpired(flat) for flat in flats):
            return
        # A lane reads from the ring entry at its marker's address, which holds a newer
        # block once the lane has written a ring's worth since the marker.
        stream.running = True
        stream.flats = flats
        stream.read = []
        for flat in flats:
            index = self.marker_index[flat]
            newest = len(self.written[flat]) - 1
            stream.read.append(index + bits.RING_DEPTH * ((newest - index) // bits.RING_DEPTH))
        stream.starts.append((time, list(stream.read), [self.marker_index[flat] for flat in flats]))
        self.units[unit].start()
        self._drain(unit, stream, time)

    def _stop(self, stream, time, reason):
        stream.running = False
        stream.losses.append((time, reason))

    def _check_skew(self, stream, time):
        depth = [len(self.written[flat]) - read for flat, read in zip(stream.flats, stream.read)]
        if max(depth) > bits.SKEW_LIMIT:
            self._stop(stream, time, "skew")

    def _drain(self, unit, stream, time):
        while all(read < len(self.written[flat]) for flat, read in zip(stream.flats, stream.read)):
            row = [self.written[flat][read] for flat, read in zip(stream.flats, stream.read)]
            if len({marker for _, marker in row}) > 1:
                self._stop(stream, time, "marker rows disagree")
                return
            for block, marker in row:
                self.units[unit].push(block, marker)
            stream.read = [read + 1 for read in stream.read]

    # RESULTS
    def host_blocks(self, host):
        for unit in self.units.values():
            if host in unit.host:
                return unit.host[host]
        return []

    def host_data(self, host):
        """Descrambled blocks of a host lane, idles and 40G markers left out."""
        for unit in self.units.values():
            if host in unit.plain:
                return [block for block in unit.plain[host] if not bits.is_idle(block)]
        return []

    def counts(self):
        return {unit: {"removed": su.removed, "inserted": su.inserted, "regenerated": su.regenerated,
                       "debt": su.debt} for unit, su in self.units.items()}


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith(("#", "//"))]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.mlg_rx",
                                     description="Run the receive model on rx<p>.hex files and print counts.")
    parser.add_argument("prefix", help="file prefix, rx<p>.hex per partition")
    parser.add_argument("--spacing", type=int, default=8)
    parser.add_argument("--control", type=lambda v: int(v, 0), default=0)
    args = parser.parse_args(argv)

    words = [read_hex(f"{args.prefix}{partition}.hex") for partition in range(4)]
    receiver = Receiver(args.spacing, args.control).run(words)
    print("flat  logical  bip_errors")
    for flat in range(bits.LANES):
        print(f"{flat:4d}  {str(receiver.lane_map[flat]):>7}  {receiver.bip_errors[flat]:10d}")
    print("unit  removed  inserted  regenerated  host blocks")
    for unit, count in receiver.counts().items():
        sizes = "/".join(str(len(receiver.host_blocks(host))) for host in receiver.units[unit].host_lanes)
        print(f"{unit:4d}  {count['removed']:7d}  {count['inserted']:8d}  {count['regenerated']:11d}  {sizes}")


if __name__ == "__main__":
    main()
