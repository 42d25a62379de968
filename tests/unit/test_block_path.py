"""Unit test of block_path: packets, blocks, order, discards and stream stability."""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

TUNERS = 4
CHANNELS = 4 * TUNERS
SNAPSHOT = 2 + 9 * TUNERS
STAT_LENGTH = 7 + 10 * TUNERS
DATA_LENGTH = 5 + 256
SYNC = 0xDBBCA55A

SOURCES = [
    ROOT / "rtl/common/clock_gate.sv",
    ROOT / "rtl/common/sram_512x32.sv",
    ROOT / "tb/cells/sg13g2_slgcp_1.v",
    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    ROOT / "rtl/top/timebase.sv",
    ROOT / "rtl/top/packer.sv",
    ROOT / "rtl/top/arbiter.sv",
    ROOT / "rtl/top/stats.sv",
    ROOT / "rtl/top/out_fifo.sv",
    ROOT / "rtl/top/block_path.sv",
    ROOT / "tests/unit/tb_block_path.sv",
]


@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    build = tmp_path_factory.mktemp("block_path")
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-O2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH",
        "+define+FUNCTIONAL", "--top-module", "tb_block_path",
        "-Mdir", str(build / "obj"), "-o", "sim",
    ] + [str(source) for source in SOURCES]
    print("building the harness with Verilator")
    result = subprocess.run(command, capture_output=True, text=True, cwd=build)
    assert result.returncode == 0, result.stderr[-4000:]
    return build / "obj" / "sim"


def run(simulator, test, seed=1):
    print(f"running {test}")
    result = subprocess.run(
        [str(simulator), f"+test={test}", f"+verilator+seed+{seed}"],
        capture_output=True, text=True, timeout=120,
    )
    assert result.returncode == 0, result.stderr[-4000:]
    return result.stdout.splitlines()


class Partition:
    """Time base and block position of one partition, as the plan states them."""

    def __init__(self):
        self.active = False
        self.epoch = 0
        self.offset = 0
        self.ended = 0
        self.load = None
        self.index = 0
        self.sequence = 0
        self.blocks = {}          # sequence -> dict(epoch, offset, samples[tuner])
        self.complete = []        # sequences of complete blocks
        self.partial = []         # sequences discarded by a restart

    def sample(self, marker, restart, data):
        if not self.active and not marker:
            return
        is_restart = marker and (restart or not self.active)
        if marker:
            self.ended = self.epoch
            if self.load is not None:
                self.epoch = self.load
                self.load = None
            elif self.active:
                self.epoch = (self.epoch + 1) & 0xFFFFFFFF
            self.offset = 0
        else:
            self.offset = (self.offset + 1) & 0xFFFFFFFF
        if is_restart:
            if self.active and self.index != 2047:
                self.partial.append(self.sequence)
            self.index = 0
        else:
            self.index = (self.index + 1) % 2048
        if self.index == 0:
            if self.active:
                self.sequence += 1
            else:
                self.sequence = 0
            self.blocks[self.sequence] = {
                "epoch": self.epoch, "offset": self.offset,
                "samples": [[] for _ in range(TUNERS)],
            }
        block = self.blocks[self.sequence]
        for tuner in range(TUNERS):
            block["samples"][tuner].append((data >> (4 * tuner)) & 0xF)
        if self.index == 2047:
            self.complete.append(self.sequence)
        self.active = True


def parse(lines):
    partitions = [Partition() for _ in range(4)]
    snapshots = [[] for _ in range(4)]
    words = []
    errors = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "V":
            partition = partitions[int(fields[2])]
            partition.sample(fields[3] == "1", fields[4] == "1", int(fields[5], 16))
        elif fields[0] == "L":
            partitions[int(fields[2])].load = int(fields[3], 16)
        elif fields[0] == "SNAP":
            p = int(fields[2])
            snapshots[p].append({
                "cycle": int(fields[1]), "serial": int(fields[3]),
                "word0": int(fields[4], 16), "epoch": partitions[p].ended,
            })
        elif fields[0] == "W":
            words.append((int(fields[1]), int(fields[2], 16), fields[3] == "1"))
        elif fields[0] == "TBERROR":
            errors.append(line)
    assert any(line.startswith("END") for line in lines), "simulation did not finish"
    return partitions, snapshots, words, errors


def split_packets(words):
    packets = []
    position = 0
    while position < len(words):
        assert words[position][1] == SYNC, f"no sync word at stream word {position}"
        length = words[position + 1][1] & 0xFFFF
        packet = words[position:position + length]
        assert len(packet) == length, "stream ends inside a packet"
        for number, (_, _, last) in enumerate(packet):
            assert last == (number == length - 1), f"tlast wrong in packet at word {position}"
        packets.append(packet)
        position += length
    return packets


def check(lines, expect_no_discard):
    partitions, snapshots, words, errors = parse(lines)
    assert not errors, errors[:5]
    packets = split_packets(words)
    print(f"  {len(words)} words, {len(packets)} packets")

    sent = [[] for _ in range(CHANNELS)]
    data_tags = []
    stat_packets = [[] for _ in range(4)]
    discard_seen = [0] * CHANNELS
    for packet in packets:
        values = [word for _, word, _ in packet]
        kind = values[1] >> 24
        tag = (values[1] >> 16) & 0xFF
        length = values[1] & 0xFFFF
        if kind == 1:
            assert length == DATA_LENGTH
            p, t = tag >> 3, tag & 7
            assert p < 4 and t < TUNERS, f"bad tag {tag:#x}"
            channel = p * TUNERS + t
            sequence = values[2]
            block = partitions[p].blocks[sequence]
            assert sequence in partitions[p].complete, f"channel {tag:#x} sent block {sequence} that never completed"
            assert values[3] == block["epoch"], f"channel {tag:#x} block {sequence} epoch {values[3]:#x} != {block['epoch']:#x}"
            assert values[4] == block["offset"], f"channel {tag:#x} block {sequence} offset {values[4]} != {block['offset']}"
            samples = block["samples"][t]
            for w in range(256):
                expected = 0
                for s in range(8):
                    expected |= samples[8 * w + s] << (4 * s)
                assert values[5 + w] == expected, f"channel {tag:#x} block {sequence} word {w}: {values[5 + w]:08x} != {expected:08x}"
            sent[channel].append(sequence)
            data_tags.append((packet[0][0], channel))
        elif kind == 2:
            assert length == STAT_LENGTH
            p = tag
            assert p < 4
            number = len(stat_packets[p])
            assert values[2] == number, f"statistics sequence {values[2]} != {number}"
            snapshot = snapshots[p][number]
            assert values[3] == snapshot["epoch"], f"statistics epoch {values[3]:#x} != {snapshot['epoch']:#x} on {p}"
            assert values[4] == 0
            assert values[5] == snapshot["word0"]
            for address in range(1, SNAPSHOT):
                expected = (p << 28) | (snapshot["serial"] << 16) | address
                assert values[5 + address] == expected, f"statistics {p} word {address}"
            for t in range(TUNERS):
                count = values[5 + SNAPSHOT + t]
                channel = p * TUNERS + t
                assert count >= discard_seen[channel], "discard count went down"
                discard_seen[channel] = count
            stat_packets[p].append(packet[0][0])
        else:
            raise AssertionError(f"unknown packet type {kind}")

    # Every snapshot sent once
    for p in range(4):
        assert len(stat_packets[p]) == len(snapshots[p]), f"partition {p}: {len(stat_packets[p])} statistics packets for {len(snapshots[p])} snapshots"

    # Statistics go first at a packet boundary
    for p in range(4 if expect_no_discard else 0):
        for snapshot, start in zip(snapshots[p], stat_packets[p]):
            late = [c for c, _ in data_tags if snapshot["cycle"] + 400 < c < start]
            assert not late, f"data packet at {late[0]} went ahead of statistics of partition {p} waiting since {snapshot['cycle']}"

    # Blocks: sent in order, newer ones discarded, counts add up
    for channel in range(CHANNELS):
        p, t = divmod(channel, TUNERS)
        partition = partitions[p]
        assert sent[channel] == sorted(set(sent[channel])), f"channel {channel} sent blocks out of order"
        complete = partition.complete
        missing = [s for s in complete if s not in sent[channel]]
        discarded = len(missing) + len(partition.partial)
        assert discard_seen[channel] == discarded, f"channel {channel}: discard count {discard_seen[channel]} != {discarded}"
        if expect_no_discard:
            assert not missing, f"channel {channel} lost blocks {missing[:4]} with the stream ready"
        if complete:
            assert sent[channel][0] == complete[0], f"channel {channel}: first block not kept"
    print(f"  discards per channel {discard_seen}")
    return data_tags, stat_packets, partitions, discard_seen


def test_steady(simulator):
    data_tags, stat_packets, _, _ = check(run(simulator, "steady"), expect_no_discard=True)
    order = [channel for _, channel in data_tags]
    assert order == [k % CHANNELS for k in range(len(order))], f"round robin order {order[:20]}"
    assert sum(len(s) for s in stat_packets) > 20
    print(f"  {len(order)} data packets in round-robin order")


def test_toggle(simulator):
    data_tags, _, _, _ = check(run(simulator, "toggle", seed=7), expect_no_discard=True)
    print(f"  {len(data_tags)} data packets with tready toggling")


def test_stall(simulator):
    data_tags, _, _, discards = check(run(simulator, "stall", seed=3), expect_no_discard=False)
    assert len(data_tags) > 16
    assert min(discards) >= 1, "the stall must make every channel discard"
    print(f"  {len(data_tags)} data packets after a long stall")


def test_restart(simulator):
    _, _, partitions, _ = check(run(simulator, "restart"), expect_no_discard=True)
    assert len(partitions[1].partial) == 1, "restart on a block boundary must not discard"
    assert len(partitions[2].partial) == 1
    print("  restart discards counted")
