# ============================================================================
# vlsu_model.py : reference model of the VLSU at its ports
# ============================================================================

from dataclasses import dataclass, field

LANES = 16
MEMORY_BYTES = 1 << 16
LANE_BITS = 36
BEAT_BITS = LANES * LANE_BITS
LOAD_BITS = LANES * 32

MODE_UNIT = 0
MODE_STRIDED = 1
MODE_INDEXED = 2
MODE_RESERVED = 3


# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

def bank_of(address):
    return (address >> 3) & 7


def half_of(address):
    return (address >> 2) & 1


def row_of(address):
    return (address >> 8) & 0xFF


def macro_of(address):
    total = 0
    for shift in range(6, 16, 2):
        total += (address >> shift) & 3
    return total & 3


def word_of(address):
    """Word number in the whole memory (64-bit words)."""
    return (address >> 3) & 0x1FFF


# ----------------------------------------------------------------------------
# Command word
# ----------------------------------------------------------------------------

@dataclass
class Command:
    store: bool = False
    mode: int = MODE_UNIT
    tag: int = 0
    base: int = 0
    stride: int = 0
    mask: int = 0xFFFF
    reserved: int = 0

    def encode(self):
        word = self.mask & 0xFFFF
        word |= (self.stride & 0xFFFF) << 16
        word |= (self.base & 0xFFFF) << 32
        word |= (self.tag & 0x3F) << 48
        word |= (self.mode & 3) << 54
        word |= (1 if self.store else 0) << 56
        word |= (self.reserved & 0x7F) << 57
        return word

    @classmethod
    def decode(cls, word):
        stride = (word >> 16) & 0xFFFF
        if stride & 0x8000:
            stride -= 0x10000
        return cls(store=bool((word >> 56) & 1),
                   mode=(word >> 54) & 3,
                   tag=(word >> 48) & 0x3F,
                   base=(word >> 32) & 0xFFFF,
                   stride=stride,
                   mask=word & 0xFFFF,
                   reserved=(word >> 57) & 0x7F)

    def beats_needed(self):
        if self.mode == MODE_RESERVED:
            return 0
        if self.mode == MODE_INDEXED:
            return 2 if self.store else 1
        return 1 if self.store else 0


# ----------------------------------------------------------------------------
# Lane beats
# ----------------------------------------------------------------------------

def make_beat(values, enables=None):
    """Pack 16 lane values (32 bits) and byte enables (4 bits) into a beat."""
    beat = 0
    for lane in range(LANES):
        enable = 0xF if enables is None else enables[lane]
        field_value = (values[lane] & 0xFFFFFFFF) | ((enable & 0xF) << 32)
        beat |= field_value << (LANE_BITS * lane)
    return beat


def beat_lane(beat, lane):
    field_value = (beat >> (LANE_BITS * lane)) & ((1 << LANE_BITS) - 1)
    return field_value & 0xFFFFFFFF, field_value >> 32


def lane_addresses(command, index_beat=0):
    addresses = []
    for lane in range(LANES):
        if command.mode == MODE_UNIT:
            address = command.base + 4 * lane
        elif command.mode == MODE_STRIDED:
            address = command.base + lane * command.stride
        elif command.mode == MODE_INDEXED:
            address = command.base + beat_lane(index_beat, lane)[0]
        else:
            address = command.base
        addresses.append(address & 0xFFFF)
    return addresses


def performed_lanes(command, addresses):
    if command.mode == MODE_RESERVED:
        return [False] * LANES
    return [bool((command.mask >> lane) & 1) and addresses[lane] % 4 == 0
            for lane in range(LANES)]


def has_error(command, addresses):
    if command.mode == MODE_RESERVED:
        return True
    return any(((command.mask >> lane) & 1) and addresses[lane] % 4 != 0
               for lane in range(LANES))


def busiest_bank_words(addresses, performed):
    """Largest number of distinct words that one bank serves."""
    words = {}
    for address, taken in zip(addresses, performed):
        if taken:
            words.setdefault(bank_of(address), set()).add(word_of(address))
    return max((len(w) for w in words.values()), default=0)


def conflict_free(addresses, performed):
    return busiest_bank_words(addresses, performed) <= 1


# ----------------------------------------------------------------------------
# Memory and results
# ----------------------------------------------------------------------------

@dataclass
class Result:
    tag: int
    error: bool
    load_beat: int = None
    known_bytes: int = None     # bit per byte of the load beat that is defined


@dataclass
class VlsuModel:
    data: bytearray = field(default_factory=lambda: bytearray(MEMORY_BYTES))
    known: bytearray = field(default_factory=lambda: bytearray(MEMORY_BYTES))

    def forget(self):
        """Memory contents become undefined (power-up, BIST)."""
        self.known = bytearray(MEMORY_BYTES)

    def write_byte(self, address, value):
        self.data[address] = value & 0xFF
        self.known[address] = 1

    def perform(self, command, beats=()):
        beats = list(beats)
        if len(beats) != command.beats_needed():
            raise ValueError("command needs %d lane beats, got %d"
                             % (command.beats_needed(), len(beats)))
        index_beat = beats[0] if command.mode == MODE_INDEXED and beats else 0
        addresses = lane_addresses(command, index_beat)
        performed = performed_lanes(command, addresses)
        result = Result(tag=command.tag, error=has_error(command, addresses))

        if command.store:
            data_beat = beats[-1] if beats else 0
            # Lanes in ascending order, so the highest lane's byte stays
            for lane in range(LANES):
                if not performed[lane]:
                    continue
                value, enables = beat_lane(data_beat, lane)
                for k in range(4):
                    if (enables >> k) & 1:
                        self.write_byte(addresses[lane] + k, value >> (8 * k))
            return result

        load_beat = 0
        known_bytes = 0
        for lane in range(LANES):
            for k in range(4):
                byte_number = 4 * lane + k
                if not performed[lane]:
                    known_bytes |= 1 << byte_number
                    continue
                address = addresses[lane] + k
                if self.known[address]:
                    load_beat |= self.data[address] << (8 * byte_number)
                    known_bytes |= 1 << byte_number
        result.load_beat = load_beat
        result.known_bytes = known_bytes
        return result
