import random
import shutil
import subprocess
from pathlib import Path

import pytest

from model import mlg_bits as bits
from model.mlg_rx import Receiver, StreamUnit
from model.mlg_tx import Transmitter, TxSettings

ROOT = Path(__file__).resolve().parents[1]
SPACING = 8
S = 64 * SPACING
START_ROW = 2 * S          # marker that completes marker lock
BLOCK_NS = 66 / 5.15625    # one block on a PCS lane


def run_link(**options):
    settings = TxSettings(spacing=SPACING, **options)
    transmitter = Transmitter(settings)
    words, _ = transmitter.rx_words()
    receiver = Receiver(SPACING, settings.control)
    return transmitter, receiver.run(words)


def non_idle(blocks):
    return [block for block in blocks if not bits.is_idle(block)]


def stream_output(receiver, unit, segment=0):
    stream_unit = receiver.units[unit]
    begin = stream_unit.segments[segment]
    end = stream_unit.segments[segment + 1] if segment + 1 < len(stream_unit.segments) else None
    return stream_unit.aggregate[begin:end]


def check_round_trip(transmitter, receiver, unit, row=START_ROW, segment=0):
    received = stream_output(receiver, unit, segment)
    sent = transmitter.source_from_row(unit, row + 1)
    # the first block may carry descrambler start-up errors in payload bits 0 to 57
    first_mask = ~(((1 << 58) - 1) << 2)
    assert received[0] & first_mask == sent[0] & first_mask
    received = non_idle(received[1:])
    assert len(received) > 100
    assert received == non_idle(sent[1:])[:len(received)]


# PACKAGE AGREEMENT
def test_bits_match_mlg_pkg(tmp_path):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is needed to compare with rtl/mlg_pkg.sv"
    rng = random.Random(3)
    blocks = [rng.getrandbits(66) for _ in range(40)]
    blocks += [bits.mlg_marker(lane, rng.getrandbits(8)) for lane in range(bits.LANES)]
    blocks += [bits.mlg_marker(5, 0x3C) ^ (1 << 40), bits.IDLE_BLOCK, bits.IDLE_BLOCK | 1 << 30]
    states = [rng.getrandbits(58) for _ in blocks]
    lines = []
    for index, (block, state) in enumerate(zip(blocks, states)):
        lines.append(f"    blocks[{index}] = 66'h{block:017x}; states[{index}] = 58'h{state:015x};")
    source = f"""
module pkg_check;
  logic [65:0] blocks [{len(blocks)}];
  logic [57:0] states [{len(blocks)}];
  logic [121:0] scrambled;
  logic [121:0] plain;
  initial begin
{chr(10).join(lines)}
    for (int i = 0; i < {len(blocks)}; i++) begin
      scrambled = mlg_pkg::scramble(states[i], blocks[i][65:2]);
      plain = mlg_pkg::descramble(states[i], blocks[i][65:2]);
      $display("%0d %h %h %h %h %h %h", i, scrambled, plain, mlg_pkg::bip_step(8'h5a, blocks[i]),
               mlg_pkg::marker_lane(blocks[i]), mlg_pkg::is_idle(blocks[i]),
               mlg_pkg::marker_block(blocks[i][9:2], blocks[i][17:10], blocks[i][25:18], blocks[i][33:26]));
    end
    $finish;
  end
endmodule
"""
    (tmp_path / "pkg_check.sv").write_text(source)
    build = subprocess.run([verilator, "--binary", "-j", "2", "-Wno-fatal", "--Mdir", str(tmp_path / "obj"),
                            str(ROOT / "rtl/mlg_pkg.sv"), str(tmp_path / "pkg_check.sv"),
                            "--top-module", "pkg_check"], capture_output=True, text=True)
    assert build.returncode == 0, build.stderr[-2000:]
    run = subprocess.run([str(tmp_path / "obj/Vpkg_check")], capture_output=True, text=True, check=True)
    rows = [line.split() for line in run.stdout.splitlines() if line[:1].isdigit()]
    assert len(rows) == len(blocks)
    for index, scrambled, plain, bip, lane, idle, marker in rows:
        block = blocks[int(index)]
        history = bits.state_to_history(states[int(index)])
        next_history, coded = bits.scramble_payload(history, block >> 2)
        assert int(scrambled, 16) == bits.history_to_state(next_history) << 64 | coded
        next_history, decoded = bits.descramble_payload(history, block >> 2)
        assert int(plain, 16) == bits.history_to_state(next_history) << 64 | decoded
        assert int(bip, 16) == bits.bip_step(0x5A, block)
        found = bits.marker_lane(block)
        assert int(lane, 16) == (0 if found is None else 0x20 | found)
        assert int(idle, 16) == int(bits.is_idle(block))
        fields = [(block >> (2 + 8 * k)) & 0xFF for k in range(4)]
        assert int(marker, 16) == bits.marker_block(*fields)


# ROUND TRIPS
def test_round_trip_10g():
    transmitter, receiver = run_link(rows=1400)
    assert sorted(receiver.units) == list(range(10))
    for unit in range(10):
        assert len(receiver.streams[unit].starts) == 1
        assert not receiver.streams[unit].losses
        check_round_trip(transmitter, receiver, unit)
        assert non_idle(receiver.units[unit].plain[unit]) == non_idle(stream_output(receiver, unit))


def test_round_trip_40g():
    transmitter, receiver = run_link(control=3, rows=1400)
    assert sorted(receiver.units) == [0, 4, 8, 9]
    for unit in receiver.units:
        check_round_trip(transmitter, receiver, unit)
    for unit in (0, 4):
        hosts = [receiver.host_blocks(host) for host in range(unit, unit + 4)]
        assert [bits.am40_lane(lane[0]) for lane in hosts] == [0, 1, 2, 3]
        assert max(map(len, hosts)) - min(map(len, hosts)) <= 1


def test_host_lanes_carry_scrambled_stream():
    _, receiver = run_link(rows=1200)
    for host in range(10):
        descrambler = bits.Descrambler()
        plain = [descrambler.block(block) for block in receiver.host_blocks(host)]
        assert non_idle(plain) == receiver.host_data(host)


def test_permutation_and_600ns_skew():
    rng = random.Random(11)
    permutation = list(range(bits.LANES))
    rng.shuffle(permutation)
    skew_bits = [rng.randint(0, round(600 / BLOCK_NS * 66)) for _ in range(bits.LANES)]
    skew_bits[permutation[0]] = 0
    skew_bits[permutation[1]] = round(600 / BLOCK_NS * 66)
    transmitter, receiver = run_link(rows=1400, control=1, flat_of_logical=permutation, skew_bits=skew_bits)
    assert [receiver.lane_map[permutation[lane]] for lane in range(bits.LANES)] == list(range(bits.LANES))
    for unit in receiver.units:
        assert not receiver.streams[unit].losses
        check_round_trip(transmitter, receiver, unit)


def test_skew_past_ring_never_starts():
    skew_bits = [0] * bits.LANES
    skew_bits[3] = 70 * 66
    transmitter, receiver = run_link(rows=1400, skew_bits=skew_bits, lead_rows=80)
    assert receiver.streams[1].starts == []
    assert receiver.host_data(1) == []
    for unit in (0, 2, 9):
        check_round_trip(transmitter, receiver, unit)


@pytest.mark.parametrize("blocks, starts", [(61, True), (62, False)])
def test_marker_expiry_at_62_blocks(blocks, starts):
    # A lane 61 blocks ahead holds its marker and 61 blocks, 62 unread entries, when the
    # lagging lane's marker arrives; 62 blocks ahead its marker has expired.
    skew_bits = [0] * bits.LANES
    skew_bits[3] = blocks * 66
    transmitter, receiver = run_link(rows=1400, skew_bits=skew_bits, lead_rows=80)
    if starts:
        assert len(receiver.streams[1].starts) == 1
        assert not receiver.streams[1].losses
        check_round_trip(transmitter, receiver, 1)
    else:
        assert receiver.streams[1].starts == []
        assert receiver.host_data(1) == []
    for unit in (0, 2, 9):
        check_round_trip(transmitter, receiver, unit)


# BIP
def test_bip_errors_counted_per_lane():
    permutation = [(lane + 7) % bits.LANES for lane in range(bits.LANES)]
    bip_errors = {(2, 3 * S), (2, 4 * S), (9, 3 * S), (15, START_ROW)}
    bit_errors = {(11, 3 * S + 40, 30)}
    transmitter, receiver = run_link(rows=4 * S + 100, flat_of_logical=permutation,
                                     bip_errors=bip_errors, bit_errors=bit_errors)
    expected = [0] * bits.LANES
    expected[permutation[2]] = 2
    expected[permutation[9]] = 1
    expected[permutation[11]] = 1
    # the marker that completes lock is never compared
    assert receiver.bip_errors == expected
    check_round_trip(transmitter, receiver, 8)


# IDLE ACCOUNTING
@pytest.mark.parametrize("control", [0, 3])
def test_inserted_idles_balance_markers(control):
    _, receiver = run_link(rows=3 * S + 200, control=control)
    for unit, count in receiver.counts().items():
        assert count["removed"] > 0
        assert count["inserted"] + count["debt"] == count["removed"] - count["regenerated"]
        assert 0 <= count["debt"] <= 2


def test_40g_markers_every_16384_blocks():
    rng = random.Random(7)
    unit = StreamUnit(4, [4, 5, 6, 7])
    unit.start()
    scrambler = bits.Scrambler()
    source = []
    markers_in = 0
    for index in range(4 * bits.AM40_SPACING + 3000):
        if index % 4000 == 0:
            for _ in range(8):
                unit.push(bits.mlg_marker(0, 0), True)
                markers_in += 1
        block = bits.IDLE_BLOCK if rng.random() < 0.2 else bits.data_block(rng.getrandbits(64))
        source.append(block)
        unit.push(scrambler.block(block), False)
    assert unit.regenerated == 8
    assert unit.inserted + unit.debt == markers_in - unit.regenerated
    for slot, host in enumerate(range(4, 8)):
        blocks = unit.host[host]
        bip = 0
        for position, block in enumerate(blocks):
            if position % bits.AM40_SPACING == 0:
                assert bits.am40_lane(block) == slot
                if position:
                    assert bits.marker_bip(block) == bip
                bip = bits.bip_contribution(block)
            else:
                assert bits.am40_lane(block) is None
                bip = bits.bip_step(bip, block)
    received = non_idle(unit.aggregate)
    assert received[1:] == non_idle(source)[1:len(received)]


@pytest.mark.parametrize("unit_number, host_lanes, inserted", [(0, [0, 1, 2, 3], 3), (1, [1], 8)])
def test_40g_insertions_at_least_eight_blocks_apart(unit_number, host_lanes, inserted):
    unit = StreamUnit(unit_number, host_lanes)
    unit.start()
    scrambler = bits.Scrambler()
    for _ in range(8):
        unit.push(bits.mlg_marker(0, 0), True)
    for _ in range(20):
        unit.push(scrambler.block(bits.IDLE_BLOCK), False)
    # a 40G unit owes 4 after its start row and takes idles 0, 8 and 16; a 10G unit takes eight in a row
    assert unit.inserted == inserted
    assert len(unit.aggregate) == 20 + inserted


def test_40g_marker_cadence_runs_on_across_a_restart():
    rng = random.Random(11)
    unit = StreamUnit(0, [0, 1, 2, 3])
    unit.start()
    scrambler = bits.Scrambler()
    for index in range(4 * bits.AM40_SPACING + 3000):
        if index == 5000:
            unit.start()
        block = bits.IDLE_BLOCK if rng.random() < 0.2 else bits.data_block(rng.getrandbits(64))
        unit.push(scrambler.block(block), False)
    for host in range(4):
        rows = [position for position, block in enumerate(unit.host[host]) if bits.am40_lane(block) is not None]
        assert rows == [0, bits.AM40_SPACING]

    # a unit reset starts a new cadence at the next block
    sent = [len(unit.host[host]) for host in range(4)]
    unit.reset()
    unit.start()
    unit.push(scrambler.block(bits.IDLE_BLOCK), False)
    for host in range(4):
        assert bits.am40_lane(unit.host[host][sent[host]]) == host
        assert bits.marker_bip(unit.host[host][sent[host]]) == 0


# MARKER EXPIRY
def relock_case(expiry):
    # logical lane 0 leads lane 1 by 47 blocks and loses block lock after the start
    skew_bits = [0] * bits.LANES
    skew_bits[1] = 47 * 66
    header_errors = {(0, START_ROW + 100 + row) for row in range(32)}
    settings = TxSettings(spacing=SPACING, rows=4 * S + 300, skew_bits=skew_bits, header_errors=header_errors)
    transmitter = Transmitter(settings)
    words, _ = transmitter.rx_words()
    return transmitter, Receiver(SPACING, expiry=expiry).run(words)


def test_relock_waits_for_fresh_markers():
    transmitter, receiver = relock_case(expiry=True)
    stream = receiver.streams[0]
    assert [reason for _, reason in stream.losses] == ["marker lock lost"]
    assert len(stream.starts) == 2
    check_round_trip(transmitter, receiver, 0, row=4 * S, segment=1)


def test_relock_without_expiry_starts_a_ring_period_off():
    _, receiver = relock_case(expiry=False)
    stream = receiver.streams[0]
    _, read, marker = stream.starts[1]
    assert read[0] == marker[0]
    assert read[1] == marker[1] + (S // bits.RING_DEPTH - 1) * bits.RING_DEPTH
    assert [reason for _, reason in stream.losses][1] == "marker rows disagree"


def stopped_case(expiry):
    # stream 0 stopped in mid-period without a loss, logical lane 1 lagging by 47 blocks
    skew_bits = [0] * bits.LANES
    skew_bits[1] = 47 * 66
    settings = TxSettings(spacing=SPACING, rows=4 * S, skew_bits=skew_bits)
    transmitter = Transmitter(settings)
    words, _ = transmitter.rx_words()
    stop_time = transmitter.rx_row_time(0, START_ROW + 300)
    return transmitter, Receiver(SPACING, expiry=expiry).run(words, stops=[(stop_time, 0)])


def test_restart_after_stop_waits_for_next_marker_row():
    transmitter, receiver = stopped_case(expiry=True)
    assert len(receiver.streams[0].starts) == 2
    check_round_trip(transmitter, receiver, 0, row=3 * S, segment=1)


def test_restart_without_expiry_misorders():
    transmitter, receiver = stopped_case(expiry=False)
    stream = receiver.streams[0]
    restart_time, read, marker = stream.starts[1]
    assert read != marker
    # the rows agree in their marker flags until the leading lane reaches its next marker
    received = non_idle(stream_output(receiver, 0, segment=1)[1:])
    assert len(received) > 100
    sent = non_idle(transmitter.source_from_row(0, START_ROW + 1))
    assert not any(received[:30] == sent[index:index + 30] for index in range(len(sent)))
    assert stream.losses[0][1] == "marker rows disagree"
