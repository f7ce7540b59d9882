# ============================================================================
# gsu_model.py : reference model of the gather-scatter unit
# ============================================================================

ADDRESS_MASK = (1 << 34) - 1
WORD_MASK = (1 << 64) - 1
HALF_MASK = (1 << 32) - 1

OP_GATHER_STRIDED = 1
OP_SCATTER_STRIDED = 2
OP_GATHER_INDEXED = 3
OP_SCATTER_INDEXED = 4
OP_CONFIG = 15

GATHERS = (OP_GATHER_STRIDED, OP_GATHER_INDEXED)
SCATTERS = (OP_SCATTER_STRIDED, OP_SCATTER_INDEXED)
INDEXED = (OP_GATHER_INDEXED, OP_SCATTER_INDEXED)

# Unwritten memory
HASH_MULTIPLIER = 0x9E3779B97F4A7C15
NONZERO_BITS = 0x0000000100000001


def initial_word(vault, word):
    # Bits 0 and 32 are forced high so that no 4-byte half is ever zero,
    # which keeps a failed element (read as zero) apart from real data.
    key = ((vault & 3) << 29) | (word & ((1 << 29) - 1))
    value = ((key + 1) * HASH_MULTIPLIER) & WORD_MASK
    value ^= value >> 29
    return value | NONZERO_BITS


def clamp(value, low, high):
    return max(low, min(high, value))


class Config:

    def __init__(self):
        self.vault_shift = 3
        self.bank_shift = 3
        self.busy = 8

    def load(self, beat):
        self.vault_shift = clamp((beat >> 32) & 0xF, 3, 12)
        self.bank_shift = clamp((beat >> 40) & 0x1F, 3, 24)
        self.busy = clamp((beat >> 48) & 0x3F, 1, 63)

    def locate(self, address):
        shift = self.vault_shift
        address &= ADDRESS_MASK
        vault = (address >> shift) & 3
        low = address & ((1 << shift) - 1)
        vault_address = ((address >> (shift + 2)) << shift) | low
        return vault, vault_address & HALF_MASK

    def bank(self, vault_address):
        return (vault_address >> self.bank_shift) & 0xF


class Memory:
    """Sparse vault memory, kept in 4-byte halves.

    A half written by a scatter that a reset may cut keeps its previous
    value as an alternative, with the packet number of that scatter, and a
    later read accepts either.
    """

    def __init__(self):
        self.halves = {}
        self.alternatives = {}
        self.cut_by = {}

    def read_half(self, vault, vault_address):
        word = vault_address >> 3
        upper = (vault_address >> 2) & 1
        key = (vault, word, upper)
        if key in self.halves:
            value = self.halves[key]
        else:
            value = (initial_word(vault, word) >> (32 * upper)) & HALF_MASK
        return value, self.alternatives.get(key)

    def cut_scatter(self, vault, vault_address):
        word = vault_address >> 3
        upper = (vault_address >> 2) & 1
        return self.cut_by.get((vault, word, upper))

    def write_half(self, vault, vault_address, value, cut_packet=None):
        word = vault_address >> 3
        upper = (vault_address >> 2) & 1
        key = (vault, word, upper)
        old, old_alternative = self.read_half(vault, vault_address)
        if cut_packet is not None:
            if old_alternative is not None:
                raise ValueError("a second cut write to %r" % (key,))
            self.alternatives[key] = old
            self.cut_by[key] = cut_packet
        else:
            self.alternatives.pop(key, None)
            self.cut_by.pop(key, None)
        self.halves[key] = value & HALF_MASK

    def preload(self, vault, vault_address, value):
        self.halves[(vault, vault_address >> 3, 0)] = value & HALF_MASK
        self.halves[(vault, vault_address >> 3, 1)] = (value >> 32) & HALF_MASK

    def read(self, vault, vault_address, size):
        low, low_alternative = self.read_half(vault, vault_address)
        if size == 4:
            return low, low_alternative
        high, high_alternative = self.read_half(vault, vault_address + 4)
        value = low | (high << 32)
        if low_alternative is None and high_alternative is None:
            return value, None
        if low_alternative is not None and high_alternative is not None:
            if self.cut_scatter(vault, vault_address) != self.cut_scatter(vault, vault_address + 4):
                raise ValueError("halves of one word cut by two scatters")
        if low_alternative is None:
            low_alternative = low
        if high_alternative is None:
            high_alternative = high
        return value, low_alternative | (high_alternative << 32)


class Header:

    def __init__(self, beat):
        self.opcode = beat & 0xF
        self.size = 8 if (beat >> 4) & 1 else 4
        self.count = (beat >> 16) & 0xFFFF
        stride = (beat >> 32) & HALF_MASK
        self.stride = stride - (1 << 32) if stride >> 31 else stride
        self.base = (beat >> 64) & ADDRESS_MASK
        self.index_base = (beat >> 128) & ADDRESS_MASK

    def data_lines(self):
        if self.opcode in SCATTERS and self.count:
            return (self.count * self.size + 63) // 64
        return 0


def header_beat(opcode, size=8, count=1, stride=0, base=0, index_base=0):
    beat = opcode & 0xF
    beat |= (1 if size == 8 else 0) << 4
    beat |= (count & 0xFFFF) << 16
    beat |= (stride & HALF_MASK) << 32
    beat |= (base & ADDRESS_MASK) << 64
    beat |= (index_base & ADDRESS_MASK) << 128
    return beat


def config_beat(vault_shift=3, bank_shift=3, busy=8):
    beat = OP_CONFIG
    beat |= (vault_shift & 0xF) << 32
    beat |= (bank_shift & 0x1F) << 40
    beat |= (busy & 0x3F) << 48
    return beat


def scatter_lines(size, values):
    per_line = 64 // size
    lines = []
    for j, value in enumerate(values):
        if j % per_line == 0:
            lines.append(0)
        lines[-1] |= (value & ((1 << (8 * size)) - 1)) << (8 * size * (j % per_line))
    return lines


class Element:
    """One element of a descriptor as the bench needs to judge it."""

    def __init__(self, value, alternative, vault, index_vault, cut_packet=None):
        self.value = value
        self.alternative = alternative
        self.vault = vault
        self.index_vault = index_vault
        self.cut_packet = cut_packet


class Response:
    """One response line with what the bench needs to judge it."""

    def __init__(self, packet, opcode, size, last, elements=None, status=0):
        self.packet = packet
        self.opcode = opcode
        self.size = size
        self.last = last
        self.elements = elements or []
        self.status = status
        self.vaults = 0
        self.index_vaults = 0
        self.figure = 0


class Model:
    """Executes packets in arrival order, as the unit appears at its ports."""

    def __init__(self):
        self.config = Config()
        self.memory = Memory()
        self.cut_vaults = 0
        self.packet_number = 0

    def reset_core(self):
        self.config = Config()

    def element_addresses(self, header):
        # Per element: unit address and the vault of its index word
        addresses = []
        if header.opcode in INDEXED:
            index_base = header.index_base & ~7
            for i in range(header.count):
                word_address = (index_base + 8 * (i if header.size == 8 else i // 2)) & ADDRESS_MASK
                index_vault, index_vault_address = self.config.locate(word_address)
                word, alternative = self.memory.read(index_vault, index_vault_address, 8)
                if alternative is not None:
                    raise ValueError("index word at %#x may be cut by a reset" % word_address)
                if header.size == 8:
                    index = word
                else:
                    index = (word >> (32 * (i & 1))) & HALF_MASK
                address = (header.base + index * header.size) & ADDRESS_MASK
                addresses.append((address, index_vault))
        else:
            for i in range(header.count):
                address = (header.base + i * header.stride) & ADDRESS_MASK
                addresses.append((address, None))
        return addresses

    def packet(self, beats):
        """Run one packet and return its response lines."""
        number = self.packet_number
        self.packet_number += 1
        header = Header(beats[0])
        if header.opcode == OP_CONFIG:
            self.config.load(beats[0])
            return []
        if header.count == 0 or header.opcode not in GATHERS + SCATTERS:
            return []
        if len(beats) != 1 + header.data_lines():
            raise ValueError("packet %d has %d beats" % (number, len(beats)))

        size = header.size
        aligned = ~(size - 1)
        per_line = 64 // size
        elements = []
        for j, (address, index_vault) in enumerate(self.element_addresses(header)):
            vault, vault_address = self.config.locate(address & aligned)
            cut_packet = None
            if header.opcode in GATHERS:
                value, alternative = self.memory.read(vault, vault_address, size)
                if alternative is not None:
                    cut_packet = self.memory.cut_scatter(vault, vault_address)
                    if cut_packet is None:
                        cut_packet = self.memory.cut_scatter(vault, vault_address + 4)
            else:
                line = beats[1 + j // per_line]
                value = (line >> (8 * size * (j % per_line))) & ((1 << (8 * size)) - 1)
                cut = self.cut_vaults >> vault & 1
                if index_vault is not None:
                    cut |= self.cut_vaults >> index_vault & 1
                writer = number if cut else None
                self.memory.write_half(vault, vault_address, value, writer)
                if size == 8:
                    self.memory.write_half(vault, vault_address + 4, value >> 32, writer)
                alternative = None
            elements.append(Element(value, alternative, vault, index_vault, cut_packet))

        if header.opcode in SCATTERS:
            status = header.opcode | (header.count << 16)
            response = Response(number, header.opcode, size, True, status=status)
            for element in elements:
                response.vaults |= 1 << element.vault
                if element.index_vault is not None:
                    response.index_vaults |= 1 << element.index_vault
            return [response]

        lines = []
        for start in range(0, len(elements), per_line):
            last = start + per_line >= len(elements)
            lines.append(Response(number, header.opcode, size, last, elements[start:start + per_line]))
        return lines


def line_data(response, alternative=False):
    if not response.elements:
        return response.status
    data = 0
    for j, element in enumerate(response.elements):
        value = element.value
        if alternative and element.alternative is not None:
            value = element.alternative
        data |= value << (8 * response.size * j)
    return data
