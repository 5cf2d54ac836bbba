"""Transmit-side generator: streams, scrambling, MLG lanes, skew and rx words."""

import argparse
import random
from dataclasses import dataclass, field

from model import mlg_bits as bits

STREAM_UNITS = 10


def octet_units(control):
    """Stream units that carry a stream, with their logical lanes in stream order."""
    units = {}
    for octet in range(2):
        base = 8 * octet
        if control >> octet & 1:
            units[4 * octet] = [base + 2 * (t % 4) + t // 4 for t in range(8)]
        else:
            for pair in range(4):
                unit = 4 * octet + pair
                units[unit] = [2 * unit, 2 * unit + 1]
    for unit in (8, 9):
        units[unit] = [2 * unit, 2 * unit + 1]
    return units


def host_lanes_of(unit, control):
    if unit < 8 and control >> (unit // 4) & 1:
        return [unit, unit + 1, unit + 2, unit + 3]
    return [unit]


class StreamSource:
    """Frames of start, data and terminate blocks between idle runs."""

    def __init__(self, unit, rng, frame_blocks=(2, 24), idle_blocks=(1, 6)):
        self.unit = unit
        self.rng = rng
        self.frame_blocks = frame_blocks
        self.idle_blocks = idle_blocks
        self.sequence = 0
        self.pending = []
        self.log = []

    def _tagged(self):
        payload = (self.unit & 0xFF) | (self.sequence & 0xFFFFFFFF) << 8 | self.rng.getrandbits(24) << 40
        self.sequence += 1
        return payload

    def _refill(self):
        self.pending.extend([bits.IDLE_BLOCK] * self.rng.randint(*self.idle_blocks))
        self.pending.append(bits.control_block(bits.TYPE_START, self._tagged() >> 8))
        for _ in range(self.rng.randint(*self.frame_blocks)):
            self.pending.append(bits.data_block(self._tagged()))
        self.pending.append(bits.control_block(bits.TYPE_TERMINATE))
        self.pending.reverse()

    def next(self):
        if not self.pending:
            self._refill()
        block = self.pending.pop()
        self.log.append(block)
        return block


@dataclass
class TxSettings:
    spacing: int = 8                       # MARKER_SPACING, units of 64 blocks
    control: int = 0                       # CONTROL, bit m: octet m in 40G
    rows: int = 1400                       # lane rows from row 0 (the first marker row)
    lead_rows: int = 64                    # rows sent before row 0
    flat_of_logical: list = field(default_factory=lambda: list(range(bits.LANES)))
    skew_bits: list = field(default_factory=lambda: [0] * bits.LANES)  # per flat lane
    phase_bits: int = 7                    # where the least skewed lane starts inside row 0
    seed: int = 1
    bip_errors: set = field(default_factory=set)     # (logical lane, marker row) with a bad BIP field
    bit_errors: set = field(default_factory=set)     # (logical lane, row, bit) flipped on the line
    header_errors: set = field(default_factory=set)  # (logical lane, row) with sync header 00

    @property
    def spacing_blocks(self):
        return 64 * self.spacing


class Transmitter:
    def __init__(self, settings):
        self.settings = settings
        rng = random.Random(settings.seed)
        self.units = octet_units(settings.control)
        self.sources = {unit: StreamSource(unit, random.Random(rng.getrandbits(32))) for unit in self.units}
        self.scramblers = {unit: bits.Scrambler(rng.getrandbits(58)) for unit in self.units}
        self.lanes = [[] for _ in range(bits.LANES)]   # per logical lane, row -lead_rows first
        self.row_source_index = {unit: {} for unit in self.units}   # data row -> first source block index
        self._build_lanes()

    def first_row(self):
        return -self.settings.lead_rows

    def is_marker_row(self, row):
        return row >= 0 and row % self.settings.spacing_blocks == 0

    def _build_lanes(self):
        s = self.settings
        bip = [0] * bits.LANES
        for row in range(self.first_row(), s.rows):
            if self.is_marker_row(row):
                blocks = []
                for lane in range(bits.LANES):
                    value = bip[lane] ^ (0x01 if (lane, row) in s.bip_errors else 0)
                    blocks.append(bits.mlg_marker(lane, value))
            else:
                blocks = [None] * bits.LANES
                for unit, lanes in self.units.items():
                    self.row_source_index[unit][row] = len(self.sources[unit].log)
                    for lane in lanes:
                        blocks[lane] = self.scramblers[unit].block(self.sources[unit].next())
            for lane in range(bits.LANES):
                block = blocks[lane]
                if self.is_marker_row(row):
                    bip[lane] = bits.bip_contribution(block)
                else:
                    bip[lane] = bits.bip_step(bip[lane], block)

                # line errors, after the BIP
                for error_lane, error_row, bit in s.bit_errors:
                    if error_lane == lane and error_row == row:
                        block ^= 1 << bit
                if (lane, row) in s.header_errors:
                    block &= ~3
                self.lanes[lane].append(block)

    def source_from_row(self, unit, row):
        """Source blocks of a stream from the given data row on."""
        return self.sources[unit].log[self.row_source_index[unit][row]:]

    def lane_bits(self, lane):
        return "".join(format(block, "066b")[::-1] for block in self.lanes[lane])

    def rx_words(self):
        """Per partition, the 80-bit rx words in order, and the number of words."""
        s = self.settings
        base = s.lead_rows * bits.BLOCK_BITS + min(s.skew_bits) + s.phase_bits
        if base - max(s.skew_bits) < 0:
            raise ValueError("lead_rows too small for the skew")
        logical_of_flat = {flat: logical for logical, flat in enumerate(s.flat_of_logical)}
        flat_streams = []
        for flat in range(bits.LANES):
            stream = self.lane_bits(logical_of_flat[flat])
            flat_streams.append(stream[base - s.skew_bits[flat]:])
        cycles = min(len(stream) for stream in flat_streams) // 16
        words = []
        for partition in range(4):
            lanes = [flat_streams[5 * partition + lane][:16 * cycles] for lane in range(5)]
            line = "".join(map("".join, zip(*lanes)))
            words.append([int(line[80 * cycle:80 * cycle + 80][::-1], 2) for cycle in range(cycles)])
        return words, base

    def rx_row_time(self, flat, row):
        """Rx bit time at which the given row has fully arrived on a flat lane."""
        s = self.settings
        base = s.lead_rows * bits.BLOCK_BITS + min(s.skew_bits) + s.phase_bits
        return (row - self.first_row() + 1) * bits.BLOCK_BITS - base + s.skew_bits[flat]


def parse_list(text, count, default):
    if text is None:
        return list(default)
    values = [int(item, 0) for item in text.split(",")]
    if len(values) != count:
        raise argparse.ArgumentTypeError(f"need {count} values")
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.mlg_tx",
                                     description="Write rx words of a generated MLG link, one hex word a line.")
    parser.add_argument("--spacing", type=int, default=8, help="MARKER_SPACING (units of 64 blocks)")
    parser.add_argument("--control", type=lambda v: int(v, 0), default=0, help="CONTROL (bit m: octet m in 40G)")
    parser.add_argument("--rows", type=int, default=1400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--permutation", help="flat lane of each logical lane, 20 comma-separated values")
    parser.add_argument("--skew", help="skew in bits per flat lane, 20 comma-separated values")
    parser.add_argument("--out", default="rx", help="file prefix, rx<p>.hex per partition")
    args = parser.parse_args(argv)

    settings = TxSettings(spacing=args.spacing, control=args.control, rows=args.rows, seed=args.seed,
                          flat_of_logical=parse_list(args.permutation, bits.LANES, range(bits.LANES)),
                          skew_bits=parse_list(args.skew, bits.LANES, [0] * bits.LANES))
    if sorted(settings.flat_of_logical) != list(range(bits.LANES)):
        parser.error("permutation must use every flat lane once")
    words, _ = Transmitter(settings).rx_words()
    for partition, lines in enumerate(words):
        with open(f"{args.out}{partition}.hex", "w") as handle:
            handle.write("".join(f"{word:020x}\n" for word in lines))


if __name__ == "__main__":
    main()
