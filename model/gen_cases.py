#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : request streams and expected lines of every run
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gsu_model as gm

SCRIPT = "model/gen_cases.py"

# Marker actions
SETUP = 1
BARRIER = 2
RESET = 3
RESUME = 4
END = 5
HOLD = 6
WATCH = 7
TALLY = 8

# Reset masks
RESET_CORE = 1
RESET_LINK = 2


def reset_vault(n):
    return 4 << n


RESET_ALL = 0x3F
RESET_VAULTS = 0x3C

# Reset triggers
AFTER_DELAY = 0
HALF_SENT_LINE = 1
VAULT_READ_IN_RANGE = 2
REQUEST_BEATS = 3

# Figures
FIGURE_GATHER = 1
FIGURE_SCATTER = 2
FIGURE_GATHER64 = 3
FIGURE_GATHER16 = 4

# Record sizes in bits
REQUEST_BITS = 544
RESPONSE_BITS = 1184
PRELOAD_BITS = 128

# Address regions
MiB = 1 << 20


def region(n):
    return n * 64 * MiB


def vault_word(vault, bank, row=0):
    """Address of a word in one vault and bank under the reset mapping."""
    return ((bank + 16 * row) << 5) | (vault << 3)


# Return slots of a partition at the package queue depth of 26, from the
# vault-channel partition chapter, section 7.2
RETURN_SLOTS = 52


class Stream:
    """Collects one run: request records, expected lines and preloads."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = gm.Model()
        self.requests = []
        self.responses = []
        self.preloads = []

    # Request side

    def marker(self, action, fields):
        data = action
        for lsb, value in fields:
            data |= value << lsb
        self.requests.append((1, self.model.packet_number, data, 0, 0))

    def setup(self, gap=0, stall=0, limit_us=200, stall_edges=1):
        self.marker(SETUP, [(8, gap), (16, stall), (32, limit_us), (64, stall_edges)])

    def barrier(self):
        self.marker(BARRIER, [])

    def reset(self, mask, trigger=AFTER_DELAY, delay=0, align=None, vault=0,
              low=0, high=0, vault_cycles=32, settle=0):
        offset = 0 if align is None else 0x80 | align
        self.marker(RESET, [(8, mask), (16, trigger), (24, offset), (32, delay),
                            (64, low), (96, high), (128, vault), (160, vault_cycles),
                            (192, settle)])

    def resume(self):
        self.marker(RESUME, [])

    def end(self):
        self.marker(END, [])

    def hold(self, edges):
        self.marker(HOLD, [(32, edges)])

    def watch(self, low, high):
        self.marker(WATCH, [(64, low), (96, high)])

    def tally(self):
        self.marker(TALLY, [])

    def packet(self, beats, figure=0, figure_lines=None, response_figure=0,
               figure_responses=None, watched=False):
        number = self.model.packet_number
        for k, beat in enumerate(beats):
            flag = 0
            if figure and k > 0 and (figure_lines is None or (k - 1) in figure_lines):
                flag = figure
            self.requests.append((0, number, beat, k == 0, (k == len(beats) - 1, flag, watched and k == 0)))
        lines = self.model.packet(beats)
        for k, line in enumerate(lines):
            if response_figure and (figure_responses is None or k in figure_responses):
                line.figure = response_figure
        self.responses.extend(lines)
        return lines

    # Descriptors

    def gather(self, base, count, stride, size=8, **figure):
        return self.packet([gm.header_beat(gm.OP_GATHER_STRIDED, size, count, stride, base)], **figure)

    def scatter(self, base, count, stride, size=8, values=None, **figure):
        values = values if values is not None else self.values(count, size)
        header = gm.header_beat(gm.OP_SCATTER_STRIDED, size, count, stride, base)
        return self.packet([header] + gm.scatter_lines(size, values), **figure)

    def indexed_gather(self, base, index_base, count, size=8, **figure):
        header = gm.header_beat(gm.OP_GATHER_INDEXED, size, count, 0, base, index_base)
        return self.packet([header], **figure)

    def indexed_scatter(self, base, index_base, count, size=8, values=None, **figure):
        values = values if values is not None else self.values(count, size)
        header = gm.header_beat(gm.OP_SCATTER_INDEXED, size, count, 0, base, index_base)
        return self.packet([header] + gm.scatter_lines(size, values), **figure)

    def configure(self, vault_shift=3, bank_shift=3, busy=8):
        self.packet([gm.config_beat(vault_shift, bank_shift, busy)])

    def values(self, count, size):
        # Both halves non-zero, so that a failed element stays visible
        values = []
        for _ in range(count):
            value = self.random.getrandbits(8 * size) | gm.NONZERO_BITS
            values.append(value & ((1 << (8 * size)) - 1))
        return values

    def indices(self, index_base, indices, size, through_unit=True):
        """Place an index vector, by a scatter or by preload."""
        if through_unit:
            self.scatter(index_base, len(indices), size, size, values=list(indices))
            return
        words = {}
        for i, index in enumerate(indices):
            k = i if size == 8 else i // 2
            shift = 0 if size == 8 else 32 * (i & 1)
            words[k] = words.get(k, 0) | (index << shift)
        for k, word in sorted(words.items()):
            vault, vault_address = self.model.config.locate((index_base & ~7) + 8 * k)
            self.model.memory.preload(vault, vault_address, word)
            self.preloads.append((vault, vault_address, word))

    # Cuts by a reset

    def cut(self, vaults):
        self.model.cut_vaults = vaults

    # Output

    def write(self, directory):
        header = "// generated by %s, run %s\n" % (SCRIPT, self.name)
        path = os.path.join(directory, self.name)
        with open(path + ".req.hex", "w") as out:
            out.write(header)
            for kind, number, data, first, extra in self.requests:
                last, flag, watched = extra if kind == 0 else (0, 0, 0)
                record = data | (int(first) << 512) | (int(last) << 513) | (flag << 514)
                record |= int(watched) << 518
                record |= kind << 520
                record |= (number & 0xFFFF) << 528
                out.write("%0*x\n" % (REQUEST_BITS // 4, record))
            out.write("%0*x\n" % (REQUEST_BITS // 4, (0xFF << 520)))
        with open(path + ".rsp.hex", "w") as out:
            out.write(header)
            for line in self.responses:
                out.write("%0*x\n" % (RESPONSE_BITS // 4, response_record(line)))
            out.write("%0*x\n" % (RESPONSE_BITS // 4, 1 << (RESPONSE_BITS - 1)))
        with open(path + ".mem.hex", "w") as out:
            out.write(header)
            for vault, vault_address, word in self.preloads:
                record = word | (vault_address << 64) | (vault << 96) | (1 << 126)
                out.write("%0*x\n" % (PRELOAD_BITS // 4, record))
            out.write("%0*x\n" % (PRELOAD_BITS // 4, 1 << 127))


def response_record(line):
    record = gm.line_data(line)
    record |= gm.line_data(line, alternative=True) << 512
    codes = 0
    alternatives = 0
    cut_packets = set()
    words = line.size // 4
    for j, element in enumerate(line.elements):
        index_vault = element.index_vault or 0
        codes |= (element.vault | (index_vault << 2)) << (4 * j)
        if element.alternative is not None:
            alternatives |= ((1 << words) - 1) << (words * j)
            cut_packets.add(element.cut_packet)
    if len(cut_packets) > 1:
        raise ValueError("packet %d has a line read from %d cut scatters" % (line.packet, len(cut_packets)))
    record |= codes << 1024
    record |= (line.packet & 0xFFFF) << 1088
    record |= alternatives << 1104
    record |= int(line.last) << 1120
    record |= int(line.size == 8) << 1122
    record |= int(line.opcode in gm.INDEXED) << 1123
    record |= int(not line.elements) << 1124
    record |= line.figure << 1125
    record |= line.vaults << 1128
    record |= line.index_vaults << 1132
    record |= len(line.elements) << 1140
    if cut_packets:
        record |= (cut_packets.pop() & 0xFFFF) << 1152
        record |= 1 << 1168
    return record


# ============================================================================
# Runs
# ============================================================================


def run_workload(s):
    s.setup(gap=0, stall=0, limit_us=40)
    count = 8192
    lines = count * 8 // 64

    # The window lies inside one descriptor, whose rate the specification states
    window = set(range(64, lines - 64))

    # Gathers
    s.gather(region(1), count, 8, response_figure=FIGURE_GATHER, figure_responses=window)
    s.gather(region(1) + count * 8, count, 8)
    s.barrier()

    # Scatters
    s.scatter(region(2), count, 8, figure=FIGURE_SCATTER, figure_lines=window)
    s.scatter(region(2) + count * 8, count, 8)
    s.barrier()

    # Read back
    s.gather(region(2), 2 * count, 8)
    s.end()


def run_strided(s):
    s.setup(gap=30, stall=30, limit_us=20)
    r = s.random

    # Two elements, the second the last one in vault 1
    s.gather(region(3), 2, 8)
    s.gather(region(3) + 8, 2, 8)

    # Counts 1 to 9 back to back, both sizes, both directions
    for size in (4, 8):
        for count in range(1, 10):
            s.gather(region(3) + 0x1000 * count + 4 * count, count, size)
        for count in range(1, 10):
            s.scatter(region(4) + 0x1000 * count + (size * count), count, size, size)
        for count in range(1, 10):
            s.gather(region(4) + 0x1000 * count + (size * count), count, size, size)

    # Negative, zero, odd and large strides
    for size in (4, 8):
        s.gather(region(5) + 0x8000, 40, -size, size)
        s.gather(region(5) + 0x8000, 33, -3 * size - 1, size)
        s.gather(region(5) + 0x123, 17, 0, size)
        s.gather(region(5), 21, 12, size)
        s.gather(region(5) + 0x40, 25, 0x10000 + size, size)
        s.scatter(region(6) + 0x9000 + size, 30, -size, size)
        s.gather(region(6) + 0x9000 + size - 29 * size, 30, size, size)
        s.scatter(region(6) + 0x20000, 19, 5 * size + 3, size)
        s.gather(region(6) + 0x20000, 19, 5 * size + 3, size)

    # One address written many times, the highest element is written last
    for size in (4, 8):
        s.scatter(region(6) + 0x40000 + size, 13, 0, size)
        s.gather(region(6) + 0x40000, 16 // size * 2, size, size)

    # Wrap at the top of the address space
    s.scatter((1 << 34) - 40, 12, 8, 8)
    s.gather((1 << 34) - 40, 12, 8, 8)
    s.gather(16, 20, -4, 4)

    # Dropped headers: reserved opcodes and count zero
    for opcode in (0, 5, 9, 14):
        s.packet([gm.header_beat(opcode, 8, 5, 8, region(3))])
    s.packet([gm.header_beat(gm.OP_SCATTER_STRIDED, 8, 0, 8, region(3))])
    s.packet([gm.header_beat(gm.OP_GATHER_STRIDED, 4, 0, 8, region(3))])

    # Random mix
    for _ in range(60):
        size = r.choice((4, 8))
        count = r.choice((1, 2, 3, 7, 8, 9, 15, 16, 17, 31, 64, 100))
        stride = r.choice((size, size, 2 * size, -size, 0, 24, 64, 4096 + size, -100))
        base = region(7) + r.randrange(0, 1 << 20)
        if r.random() < 0.5:
            s.gather(base, count, stride, size)
        else:
            s.scatter(base, count, stride, size)
            s.gather(base, count, stride, size)
    s.end()


def run_indexed(s):
    s.setup(gap=20, stall=30, limit_us=40)
    r = s.random

    # Indices scattered through the unit, then used
    for size in (4, 8):
        for count in (1, 2, 5, 9, 16, 33, 100):
            index_base = region(8) + 0x10000 * count + size * 64
            base = region(9) + 0x1000 * count
            indices = [r.randrange(0, 4096) for _ in range(count)]
            s.indices(index_base, indices, size)
            s.indexed_gather(base, index_base, count, size)
            s.indexed_scatter(base + 0x100000, index_base, count, size)
            if count == 100:
                s.gather(base + 0x100000, 4096 // size, size, size)

    # Large indices wrap modulo the address space
    index_base = region(8) + 0x800000
    s.indices(index_base, [(1 << 63) + 5, (1 << 34) - 1, 7, 0x3FFFFFFFF], 8)
    s.indexed_gather(region(9), index_base, 4, 8)
    s.indices(index_base + 64, [0xFFFFFFFF, 0x80000000, 1, 2, 3], 4)
    s.indexed_gather(region(9), index_base + 64, 5, 4)

    # Index base with low bits set, which are ignored
    s.indexed_gather(region(9), index_base + 64 + 5, 5, 4)

    # All four vaults return index words together
    index_base = region(8) + 0x900000
    indices = [r.randrange(0, 1 << 16) for _ in range(256)]
    s.indices(index_base, indices, 8, through_unit=False)
    s.indexed_gather(region(10), index_base, 256, 8)
    indices = [r.randrange(0, 1 << 16) for _ in range(512)]
    s.indices(index_base + 0x1000, indices, 4, through_unit=False)
    s.indexed_gather(region(10), index_base + 0x1000, 512, 4)

    # Element 0 in vault 0, every following element in vault 1
    index_base = region(8) + 0xA00000
    indices = [0] + [1 + 4 * k for k in range(1, 160)]
    s.indices(index_base, indices, 8, through_unit=False)
    s.indexed_gather(region(11), index_base, len(indices), 8)
    s.indices(index_base + 0x2000, [0] + [2 + 8 * k for k in range(1, 160)], 4, through_unit=False)
    s.indexed_gather(region(11), index_base + 0x2000, 160, 4)

    # Banks of vaults 0 and 2 held busy, so that their index words return in bursts
    # while those of vaults 1 and 3 return at once
    for size, shift in ((8, 3), (4, 3), (8, 4)):
        s.barrier()
        s.configure(vault_shift=shift, busy=63)
        index_base = region(64) + 0x10000 * size + 0x1000 * shift
        count = 256 if size == 8 else 512
        s.indices(index_base, [r.randrange(0, 1 << 14) for _ in range(count)], size, through_unit=False)
        s.gather(index_base + 0x100000, 32, 16, 8)
        s.gather(index_base + 0x100000 + 0x400, 32, 16, 8)
        s.indexed_gather(region(65), index_base, count, size)
        s.indexed_gather(region(65) + 0x40000, index_base, count, size)
        s.indexed_gather(region(65), index_base + 0x200, count // 2, size)
    s.barrier()
    s.configure()

    # Index words reused by descriptors back to back, with no barrier between them
    index_base = region(66)
    s.indices(index_base, [r.randrange(0, 1 << 12) for _ in range(96)], 8, through_unit=False)
    for k in range(4):
        s.indexed_gather(region(67) + 0x1000 * k, index_base + 8 * k, 96 - 4 * k, 8)
        s.indexed_gather(region(67), index_base, 3 + k, 8)
    s.indices(index_base + 0x1000, [r.randrange(0, 1 << 12) for _ in range(200)], 4, through_unit=False)
    for k in range(3):
        s.indexed_gather(region(67) + 0x800 * k, index_base + 0x1000 + 4 * k, 200 - 8 * k, 4)

    # Random mix
    for k in range(30):
        size = r.choice((4, 8))
        count = r.choice((1, 3, 8, 16, 17, 50))
        index_base = region(12) + 0x1000 * k
        s.indices(index_base, [r.randrange(0, 1 << 20) for _ in range(count)], size,
                  through_unit=r.random() < 0.5)
        if r.random() < 0.5:
            s.indexed_gather(region(13), index_base, count, size)
        else:
            s.indexed_scatter(region(13), index_base, count, size)
            s.indexed_gather(region(13), index_base, count, size)
    s.end()


def run_config(s):
    s.setup(gap=10, stall=20, limit_us=20)
    r = s.random

    # An indexed gather, then a new interleave while it is queued
    index_base = region(14)
    s.indices(index_base, [r.randrange(0, 1 << 12) for _ in range(64)], 8)
    s.barrier()
    s.indexed_gather(region(15), index_base, 64, 8)
    s.configure(vault_shift=6)
    s.gather(region(15), 64, 8)
    s.indexed_gather(region(15), index_base, 64, 8)
    s.configure(vault_shift=3)
    s.indexed_gather(region(15), index_base, 64, 8)

    # Scatter under one interleave, gather under others
    for shift in (3, 4, 5, 8, 12):
        s.configure(vault_shift=shift, bank_shift=r.choice((3, 5, 9)))
        s.scatter(region(16) + 0x10000 * shift, 100, 8)
        s.gather(region(16) + 0x10000 * shift, 100, 8)
        s.configure(vault_shift=(shift + 4) % 10 + 3)
        s.gather(region(16) + 0x10000 * shift, 100, 8)
        s.gather(region(16) + 0x10000 * shift, 50, 4, 4)

    # Out-of-range values are clamped
    s.configure(vault_shift=0, bank_shift=0, busy=0)
    s.gather(region(17), 64, 8)
    s.configure(vault_shift=15, bank_shift=31, busy=63)
    s.gather(region(17), 64, 8)
    s.configure(vault_shift=13, bank_shift=25, busy=2)
    s.gather(region(17), 64, 8)

    # Back to back configuration beats
    s.configure(vault_shift=4)
    s.configure(vault_shift=7, bank_shift=6, busy=3)
    s.configure(vault_shift=5)
    s.gather(region(17) + 0x100000, 80, 8)
    s.configure()
    s.gather(region(17) + 0x100000, 80, 8)
    s.end()


def run_interleave64(s):
    s.setup(gap=0, stall=0, limit_us=20)
    count = 1024
    descriptors = 4
    lines = count * 8 // 64
    total = lines * descriptors
    s.configure(vault_shift=6)
    for d in range(descriptors):
        window = set(k for k in range(lines) if 32 <= d * lines + k < total - 32)
        s.gather(region(18) + d * count * 8, count, 8, response_figure=FIGURE_GATHER64,
                 figure_responses=window)
    s.scatter(region(19), 512, 8)
    s.gather(region(19), 512, 8)

    # At a 16-byte interleave two consecutive lane groups have two lanes for
    # each partition, and the rate is still one element per vault a cycle
    s.configure(vault_shift=4)
    count = 2048
    lines = count * 8 // 64
    window = set(range(32, lines - 32))
    s.gather(region(40), count, 8, response_figure=FIGURE_GATHER16, figure_responses=window)
    s.end()


def run_busy(s):
    s.setup(gap=10, stall=10, limit_us=40)
    for busy in (1, 2, 3, 4, 5, 6, 7, 8, 13, 63):
        for bank_shift in (3, 7):
            s.barrier()
            s.configure(busy=busy, bank_shift=bank_shift)
            s.barrier()
            count = 12 if busy > 20 else 40

            # One bank of one vault, then two banks, then unit stride
            s.gather(region(20), count, 32 << bank_shift, 8)
            s.scatter(region(21), count, 32 << bank_shift, 8)
            s.gather(region(21), count, 32 << bank_shift, 8)
            s.gather(region(20), count, 16 << bank_shift, 4)
            s.gather(region(20), 4 * count, 8, 8)

    # Queue credits of partition 0 used up behind one bank, under long response stalls
    s.barrier()
    s.configure(busy=63)
    s.barrier()
    s.setup(gap=0, stall=2, limit_us=95, stall_edges=400)
    s.gather(region(62), 64, 512, 8)
    s.gather(region(63), 2048, 8, 8)
    s.scatter(region(62) + 0x100000, 40, 512, 8)
    s.gather(region(62) + 0x100000, 40, 512, 8)
    s.gather(region(62), 64, 512, 8)

    # Full rate at a busy time of 16 cycles. A unit-stride stream comes back
    # to each bank of a vault every 16 elements, which is the four beats that
    # the bank rule asks for, so no element waits for its bank.
    s.barrier()
    s.setup(gap=0, stall=0, limit_us=95)
    s.configure(busy=16)
    count = 4096
    lines = count * 8 // 64
    window = set(range(32, lines - 32))
    s.gather(region(64), count, 8, response_figure=FIGURE_GATHER, figure_responses=window)
    s.barrier()
    s.scatter(region(65), count, 8, figure=FIGURE_SCATTER, figure_lines=window)
    s.gather(region(65), count, 8)
    s.barrier()
    s.configure()
    s.end()


HOTBANK_COUNT = 65535


def run_hotbank(s, count=HOTBANK_COUNT):
    s.setup(gap=0, stall=50, limit_us=200)
    r = s.random

    # A one-beat bank time keeps the maximum count inside the run-time budget
    s.configure(busy=3)

    # Every index lands in bank 0 of its vault
    index_base = region(22)
    indices = [128 * r.randrange(0, 1 << 16) + 2 * r.randrange(0, 4) for _ in range(count)]
    s.indices(index_base, indices, 4, through_unit=False)
    s.indexed_gather(region(23), index_base, count, 4)
    s.gather(region(23), 64, 8)
    s.end()


def run_reset_core(s):
    s.setup(gap=20, stall=20, limit_us=20)

    # Vault resets of idle partitions, with every return slot at the head in
    # turn. Every return buffer starts at slot 0 after the power-on reset,
    # vault v first takes 13 * v elements, and each round adds one element to
    # every vault. The testbench records at most 128 resets of a vault in one
    # run, and reset_vault uses most of those of vault 1, so these rounds
    # stand here.
    rounds = RETURN_SLOTS // 4
    base = region(31)
    for vault in range(1, 4):
        s.gather(base + vault_word(vault, 0), rounds * vault, 32)
    for k in range(rounds):
        s.barrier()
        s.reset(RESET_VAULTS, AFTER_DELAY, vault_cycles=64)

        # Dropped headers keep the partitions idle under the reset for a while
        for _ in range(8):
            s.packet([gm.header_beat(0, 8, 1, 8, base)])
        s.gather(base + 0x10000 + 32 * k, 4, 8)
    s.barrier()

    # Traffic cut by the reset
    s.scatter(region(24) + 0x80000, 64, 8)
    s.barrier()
    s.cut(0xF)
    s.reset(RESET_CORE, AFTER_DELAY, delay=300)
    for k in range(6):
        s.gather(region(25) + 0x1000 * k, 200, 8)
        s.scatter(region(24) + 0x1000 * k, 200, 8)
    s.configure(vault_shift=5)
    s.indexed_gather(region(25), region(24) + 0x80000, 64, 8)
    s.resume()
    s.cut(0)
    s.model.reset_core()

    # Offered in the first cycle after the reset
    s.gather(region(26), 40, 8)
    s.scatter(region(26) + 0x1000, 40, 4, 4)
    for k in range(6):
        s.gather(region(24) + 0x1000 * k, 200, 8)
    s.indexed_gather(region(25), region(24) + 0x80000, 64, 8)

    # Second reset, while the request bus is busy
    s.barrier()
    s.cut(0xF)
    s.reset(RESET_CORE, REQUEST_BEATS, delay=37)
    s.scatter(region(27), 640, 8)
    s.scatter(region(27) + 0x10000, 640, 8)
    s.resume()
    s.cut(0)
    s.model.reset_core()
    s.gather(region(27), 640, 8)
    s.gather(region(26), 40, 8)
    s.end()


def run_reset_link(s):
    s.setup(gap=10, stall=60, limit_us=20)

    # A gather response cut half way
    s.scatter(region(28), 256, 8)
    s.barrier()
    s.cut(0xF)
    s.reset(RESET_LINK, HALF_SENT_LINE, delay=13, align=0)
    s.gather(region(28), 256, 8)
    s.gather(region(29), 256, 4, 4)
    s.scatter(region(28) + 0x10000, 128, 8)
    s.resume()
    s.cut(0)
    s.gather(region(29) + 0x4000, 24, 8)
    s.gather(region(28), 256, 8)
    s.gather(region(28) + 0x10000, 128, 8)

    # A scatter packet cut half way
    s.barrier()
    s.cut(0xF)
    s.reset(RESET_LINK, REQUEST_BEATS, delay=21, align=1)
    s.scatter(region(30), 512, 8)
    s.scatter(region(30) + 0x10000, 512, 8)
    s.resume()
    s.cut(0)
    s.gather(region(30), 512, 8)
    s.gather(region(30) + 0x10000, 512, 8)
    s.gather(region(29), 100, 8)

    # Whole packets taken in the window of the reset, in each clk_core cycle
    # of clk_vault0. A configuration beat taken at the second clk_link edge
    # after the fall applies to the gather after the reset, whose vault
    # differs between shifts 3 and 4. A one-line scatter taken at the first
    # and second edges may be written or not, and its line must not reach the
    # scatter sent after the reset. The request bus has no gaps here, so that
    # each beat is offered in the cycle that the hold marker allows.
    base = region(92)
    s.barrier()
    s.setup(gap=0, stall=60, limit_us=40)
    for offset in range(4):
        shift = 4 if offset % 2 == 0 else 3
        s.barrier()
        s.reset(RESET_LINK, AFTER_DELAY, align=offset)
        s.hold(1)
        s.configure(vault_shift=shift)
        s.resume()
        s.gather(base + 0x1000 * offset + 8, 1, 8)

        s.barrier()
        s.cut(0xF)
        s.reset(RESET_LINK, AFTER_DELAY, align=offset)
        s.hold(0)
        s.scatter(base + 0x100000 + 0x1000 * offset, 8, 8)
        s.resume()
        s.cut(0)
        s.scatter(base + 0x200000 + 0x1000 * offset, 8, 8)
        s.gather(base + 0x100000 + 0x1000 * offset, 8, 8)
        s.gather(base + 0x200000 + 0x1000 * offset, 8, 8)

    # Link reset while a full descriptor queue holds the request bus back and
    # the last three packets taken wait in link_ingress. The response bus is
    # held, so a long gather fills the queue, and 69 packets follow it. The
    # reset falls 100 cycles after the last of them, a configuration beat.
    # Every gather taken must still read its elements, and the configuration
    # must apply to the gathers after the reset. The gathers that are never
    # taken read nothing.
    watched = region(94)
    s.barrier()
    s.watch(watched >> 2, region(95) >> 2)
    s.setup(gap=0, stall=100, limit_us=40)
    s.reset(RESET_LINK, REQUEST_BEATS, delay=70, settle=100, align=0)
    s.gather(region(93), 4000, 8)
    for k in range(68):
        s.gather(watched + 0x100 * k, 1 + k % 4, 8, watched=True)
    s.configure(vault_shift=4)
    for k in range(4):
        s.gather(watched + 0x10000 + 0x100 * k, 1 + k, 8, watched=True)
    s.resume()
    s.setup(gap=10, stall=60, limit_us=40)

    # The first element of a region has one vault and vault address under
    # every shift, so this gather passes whether or not the configuration
    # applied. It follows the configuration, which waits for every earlier
    # element to leave its queue.
    s.gather(region(95), 1, 8)
    s.barrier()
    s.tally()
    s.gather(region(95) + 8, 1, 8)
    s.configure()
    s.end()


def run_reset_vault(s):
    s.setup(gap=10, stall=20, limit_us=80)
    r = s.random
    for n in range(4):
        base = region(32 + n)

        # Mixed traffic, the vault reset lands in the middle of it
        s.barrier()
        s.cut(1 << n)
        s.reset(reset_vault(n), AFTER_DELAY, delay=150 + 37 * n, align=n, vault_cycles=32 + 8 * n)
        for k in range(4):
            s.gather(base + 0x1000 * k, 150, 8)
            s.scatter(base + 0x100000 + 0x1000 * k, 150, 8)
        s.gather(base + 0x8000, 64, 4, 4)
        s.barrier()
        s.cut(0)
        for k in range(4):
            s.gather(base + 0x100000 + 0x1000 * k, 150, 8)

    # Index fetches outstanding in the vault under reset
    for n in range(4):
        base = region(36 + n)
        index_base = base + 0x200000
        count = 256
        indices = [1 + k for k in r.sample(range(1 << 12), count)]
        s.indices(index_base, indices, 8, through_unit=False)
        s.indices(index_base + 0x10000, indices, 4, through_unit=False)
        low = s.model.config.locate(index_base)[1]
        s.barrier()
        s.cut(1 << n)
        s.reset(reset_vault(n), VAULT_READ_IN_RANGE, vault=n, low=low, high=low + 0x800)
        s.indexed_scatter(base, index_base, count, 8)
        s.indexed_gather(base + 0x100000, index_base, count, 8)
        s.indexed_scatter(base + 0x200000 + 0x40000, index_base + 0x10000, count, 4)
        s.barrier()
        s.cut(0)

        # Canary at the base, where a zero index would land
        s.gather(base, 64, 8)
        s.indexed_gather(base, index_base, count, 8)
        s.gather(base + 0x240000, 64, 4, 4)
        s.indexed_gather(base + 0x240000, index_base + 0x10000, count, 4)

    # Vault reset while index words of every vault are returning, with the vector at each
    # word alignment and the reset at several points of it. Every element lies in another
    # vault, so only an element whose index word came from the vault under reset may fail.
    for n in range(4):
        for alignment in range(4):
            base = region(68 + n) + 0x1000000 * alignment
            index_base = base + 0x400000 + 8 * alignment
            offset = (64 * alignment + 16 * n + 8) % 256
            count = 256
            others = [v for v in range(4) if v != n]
            indices = [4 * r.randrange(0, 1 << 12) + r.choice(others) for _ in range(count)]
            s.indices(index_base, indices, 8, through_unit=False)
            low = s.model.config.locate(index_base + 8 * offset)[1]
            s.barrier()
            s.cut(1 << n)
            s.reset(reset_vault(n), VAULT_READ_IN_RANGE, vault=n, low=low, high=low + 0x100)
            s.indexed_gather(base, index_base, count, 8)
            s.indexed_gather(base + 0x100000, index_base, count, 8)
            s.barrier()
            s.cut(0)
            s.indexed_gather(base, index_base, count, 8)

    # The same with the index buffer full of unread words, behind elements on one bank
    s.configure(busy=13)
    for n in (2, 3):
        base = region(72 + n)
        index_base = base + 0x400000 + 8 * n
        count = 600
        others = [v for v in range(4) if v != n]
        indices = [64 * r.randrange(0, 1 << 10) + r.choice(others) for _ in range(count)]
        s.indices(index_base, indices, 8, through_unit=False)
        s.barrier()
        s.cut(1 << n)
        s.reset(reset_vault(n), AFTER_DELAY, delay=700 + 90 * n, align=n)
        s.indexed_gather(base, index_base, count, 8)
        s.barrier()
        s.cut(0)
        s.indexed_gather(base, index_base, count // 4, 8)
    s.configure()

    # A scatter and a gather of one address queued behind a vault reset, at
    # several depths of the queue. When the reset ends, the first entries
    # issue on free banks, the next ones wait for the bank of the last of
    # them, and the pair must still issue in order. One vault stays up in
    # each round, and its traffic holds the others back until the reset has
    # taken effect, so that no element of the pair is issued before it.
    layouts = [(first, depth) for depth in (2, 4, 8, 11, 16, 20, 24)
               for first in (1, 3, 9, depth) if first <= depth and first < 15]
    for k, start in enumerate(range(0, len(layouts), 3)):
        base = region(76 + k)
        vault_up = k % 4
        vaults_down = [v for v in range(4) if v != vault_up]
        s.barrier()
        s.reset(sum(reset_vault(v) for v in vaults_down), AFTER_DELAY, vault_cycles=320)
        s.gather(base + vault_word(vault_up, 0), 64, 32)
        addresses = []
        for vault, (first, depth) in zip(vaults_down, layouts[start:start + 3]):

            # First entries on banks 1 and up, the rest on the last of those, the pair on bank 15
            s.gather(base + vault_word(vault, 1), first, 32)
            if depth > first:
                s.gather(base + vault_word(vault, first, 1), depth - first, 512)
            address = base + vault_word(vault, 15, 40)
            s.scatter(address, 1, 8)
            s.gather(address, 1, 8)
            addresses.append(address)
        s.barrier()
        for address in addresses:
            s.gather(address, 1, 8)

    # Failed elements in every word of the vault 1 gather FIFO
    # Each one-element gather has a response line of its own, so only the
    # error bit of its element can flag that line. The slow line of vault 0
    # holds back the responses, so the vault 1 elements behind it are written
    # to the FIFO. A round moves the FIFO on by four words and fails the older
    # element of two of them.
    s.barrier()
    s.setup(gap=0, stall=0, limit_us=120)
    s.configure(busy=32)
    base = region(90)
    for half in range(2):

        # Two words on without a reset, so the second half fails the other two
        if half:
            s.barrier()
            s.gather(region(91), 4, 512)
            for j in range(12):
                s.gather(base + vault_word(1, j), 1, 8)
        for k in range(32):
            s.barrier()
            s.cut(1 << 1)
            s.reset(reset_vault(1), AFTER_DELAY, delay=64, align=0)
            s.gather(region(91) + vault_word(0, k % 16), 4, 512)
            for j in range(18):
                s.gather(base + vault_word(1, j % 16, j // 16), 1, 8)
            s.barrier()
            s.cut(0)
    s.configure()
    s.end()


def run_reset_all(s):
    s.setup(gap=20, stall=20, limit_us=20)
    r = s.random

    # Every reset together, asserted in each clk_core cycle of a clk_vault cycle
    for offset in range(4):
        base = region(40 + offset)
        s.barrier()
        s.cut(0xF)
        s.reset(RESET_ALL, AFTER_DELAY, delay=r.randrange(30, 200), align=offset)
        s.configure(vault_shift=r.choice((3, 4, 6)), busy=r.choice((3, 8, 11)))
        for k in range(3):
            s.gather(base + 0x1000 * k, 160, 8)
            s.scatter(base + 0x100000 + 0x1000 * k, 160, r.choice((4, 8)) * 2, 8)
        s.resume()
        s.cut(0)
        s.model.reset_core()

        # Offered in the first cycle after the resets
        s.gather(base + 0x200000, 40, 8)
        s.scatter(base + 0x300000, 80, 8)
        s.gather(base + 0x300000, 80, 8)
        s.gather(base, 160, 8)

    # Link and vault resets without the core reset, so that the divided clocks keep
    # running and each release also falls in every clk_core cycle of their periods.
    # The configuration is sent ahead of the barrier, because a link reset leaves
    # it undecided whether a configuration beat behind it was received.
    for offset in range(4):
        base = region(60 + offset)
        s.configure(vault_shift=r.choice((3, 4, 6)), busy=r.choice((3, 8, 11)))
        s.barrier()
        s.cut(0xF)
        s.reset(RESET_ALL & ~RESET_CORE, AFTER_DELAY, delay=r.randrange(30, 200), align=offset)
        for k in range(3):
            s.gather(base + 0x1000 * k, 160, 8)
            s.scatter(base + 0x100000 + 0x1000 * k, 160, r.choice((4, 8)) * 2, 8)
        s.resume()
        s.cut(0)

        # Offered in the first cycle after the resets
        s.gather(base + 0x200000, 40, 8)
        s.scatter(base + 0x300000, 80, 8)
        s.gather(base + 0x300000, 80, 8)
        s.gather(base + 0x100000, 160, 16, 8)
    s.configure()
    s.end()


def run_ordering(s):
    s.setup(gap=30, stall=40, limit_us=70)
    r = s.random

    # Scatter, then gather of one address, in many vault and bank pairs
    for k in range(24):
        address = region(44) + r.randrange(0, 1 << 16) * 8
        s.scatter(address, 1, 8)
        s.gather(address, 1, 8)
        s.scatter(address, 2, 0, 8)
        s.gather(address, 1, 8)

    # Gather, then scatter of one address
    for k in range(16):
        address = region(45) + k * 512
        s.gather(address, 8, 8)
        s.scatter(address, 8, 8)
    s.gather(region(45), 128, 8)

    # Repeated indices inside one descriptor
    index_base = region(46)
    indices = [3, 3, 7, 3, 7, 7, 1, 3, 1, 1, 3, 7]
    s.indices(index_base, indices, 8)
    s.indexed_scatter(region(47), index_base, len(indices), 8)
    s.indexed_gather(region(47), index_base, len(indices), 8)
    s.gather(region(47), 8, 8)

    # New interleave right behind an indexed gather, with each index in another vault under each mapping
    for size in (8, 4):
        index_base = region(49) + 0x1000 * size
        s.indices(index_base, [1, 2, 5, 6], size)
        s.barrier()
        s.indexed_gather(region(50), index_base, 4, size)
        s.configure(vault_shift=6)
        s.indexed_gather(region(50), index_base, 4, size)
        s.gather(region(50), 8, size, size)
        s.configure(vault_shift=3)
        s.gather(region(50), 8, size, size)

    # New interleave right behind a one-element gather
    for shift in (4, 3, 6, 3):
        s.gather(region(51) + 8, 1, 8)
        s.configure(vault_shift=shift)
        s.gather(region(51) + 8, 1, 8)

    # Indexed gathers whose elements each fall in another vault
    for count in range(1, 10):
        index_base = region(52) + 0x100 * count
        s.indices(index_base, [(5 * k + count) % 64 for k in range(count)], 8)
        s.indexed_gather(region(53), index_base, count, 8)

    # Index words from every partition in one cycle at 16-byte interleave
    s.configure(vault_shift=4)
    for size in (8, 4):
        index_base = region(54) + 0x10000 * size
        s.indices(index_base, [s.random.randrange(0, 1 << 12) for _ in range(128)], size)
        s.indexed_gather(region(55), index_base, 128, size)
        s.indexed_gather(region(55), index_base, 128, size)
    s.configure()

    # Return ports held back by long response stalls under a continuous stream
    s.barrier()
    s.setup(gap=0, stall=20, limit_us=40, stall_edges=150)
    for k in range(4):
        s.gather(region(56) + 0x1000 * k, 256, 8)
        s.gather(region(56) + 0x8000 + 0x1000 * k, 64, 4096 + 8, 8)
    s.barrier()
    s.setup(gap=30, stall=40, limit_us=70)

    # Request bus held back by a full descriptor queue and a full scatter buffer, with gaps
    s.barrier()
    s.configure(busy=63)
    for k in range(80):
        s.gather(region(57) + 0x10000 * k, 1, 8)
    s.scatter(region(58), 2048, 8, 8)
    s.gather(region(57), 4, 8, 8)
    for k in range(24):
        s.scatter(region(58) + 0x40000 + 512 * k, 3, 8, 8)
    s.gather(region(58), 2048, 8, 8)
    s.barrier()
    s.configure()

    # One bank, many elements in order
    s.scatter(region(48), 32, 512, 8)
    s.scatter(region(48), 32, 512, 8)
    s.gather(region(48), 32, 512, 8)
    s.end()


RUNS = {
    "workload": run_workload,
    "strided": run_strided,
    "indexed": run_indexed,
    "config": run_config,
    "interleave64": run_interleave64,
    "busy": run_busy,
    "hotbank": run_hotbank,
    "reset_core": run_reset_core,
    "reset_link": run_reset_link,
    "reset_vault": run_reset_vault,
    "reset_all": run_reset_all,
    "ordering": run_ordering,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for index, name in enumerate(sorted(RUNS)):
        if args.runs and name not in args.runs:
            continue
        stream = Stream(name, seed=1000 + index)
        RUNS[name](stream)
        stream.write(args.out)
        print("%-12s %6d requests %6d lines %6d preloads" %
              (name, len(stream.requests), len(stream.responses), len(stream.preloads)))


if __name__ == "__main__":
    main()
