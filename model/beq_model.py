"""Bit-exact transaction-level model of the beq_slice equalizer."""

USERS = 16
BEAMS = 64
BEATS = 16
BEAMS_PER_BEAT = 4
BANK_WORDS = 256
ACCUMULATOR_BITS = 23
ESTIMATE_MIN = -2048
ESTIMATE_MAX = 2047
ROW_SCALE_ONE = 0x1000
IDENTIFICATION = 0x42455101
COUNTER_MASK = 0xFFFF

OPCODE_WEIGHT_LOW = 0x1
OPCODE_WEIGHT_HIGH = 0x2
OPCODE_ROW_SCALE = 0x3
OPCODE_WEIGHT_THRESHOLD = 0x4
OPCODE_BEAM_THRESHOLD = 0x5
OPCODE_BANK_SWAP = 0x6
OPCODE_STATUS_READ = 0x7

STATUS_IDENTIFICATION = 0x00
STATUS_VECTORS = 0x01
STATUS_SHORT_VECTORS = 0x02
STATUS_STRAY_BEATS = 0x03
STATUS_RESERVED_PACKETS = 0x04
STATUS_BEAM_THRESHOLD = 0x05
STATUS_WEIGHT_THRESHOLD = 0x06
STATUS_ACTIVE_BANK = 0x07
STATUS_UNPAIRED_HIGHS = 0x08


class BankReadError(LookupError):
    """A vector read a weight word that was never written."""


# Two's complement fields

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_component(component):
    if not -128 <= component <= 127:
        raise ValueError(f"component {component} is not an 8-bit value")


def pack_complex(value):
    real, imaginary = value
    check_component(real)
    check_component(imaginary)
    return ((imaginary & 0xFF) << 8) | (real & 0xFF)


def unpack_complex(field):
    return (to_signed(field, 8), to_signed(field >> 8, 8))


def pack_word(values):
    word = 0
    for j, value in enumerate(values):
        word |= pack_complex(value) << (16 * j)
    return word


def unpack_word(word, count=BEAMS_PER_BEAT):
    return [unpack_complex(word >> (16 * j)) for j in range(count)]


# Thresholds

def magnitude(component):
    check_component(component)
    return abs(component)


def vector_maximum(beams):
    return max(magnitude(c) for beam in beams for c in beam)


def beam_threshold(maximum, fraction):
    if not 0 <= maximum <= 128 or not 0 <= fraction <= 255:
        raise ValueError("maximum or fraction out of range")
    return (maximum * fraction) >> 8


def below(component, threshold):
    return magnitude(component) < threshold


def component_flags(values, threshold):
    return [(below(real, threshold), below(imaginary, threshold)) for real, imaginary in values]


# Muted complex product

def mute_enables(weight_flags, beam_flags):
    """Mute enables of the products II, QQ, IQ and QI."""
    weight_real, weight_imaginary = weight_flags
    beam_real, beam_imaginary = beam_flags
    return (weight_real and beam_real,
            weight_imaginary and beam_imaginary,
            weight_real and beam_imaginary,
            weight_imaginary and beam_real)


def muted_product(weight, beam, weight_flags, beam_flags):
    weight_real, weight_imaginary = weight
    beam_real, beam_imaginary = beam
    products = (weight_real * beam_real,
                weight_imaginary * beam_imaginary,
                weight_real * beam_imaginary,
                weight_imaginary * beam_real)
    kept = [0 if muted else product
            for product, muted in zip(products, mute_enables(weight_flags, beam_flags))]
    return (kept[0] - kept[1], kept[2] + kept[3])


def accumulate(weights, beams, weight_threshold, beam_threshold_value):
    """Returns (acc I, acc Q, muted real products) over one vector."""
    if len(weights) != BEAMS or len(beams) != BEAMS:
        raise ValueError("a vector has 64 beams")
    weight_flags = component_flags(weights, weight_threshold)
    beam_flags = component_flags(beams, beam_threshold_value)
    accumulator_real = 0
    accumulator_imaginary = 0
    muted = 0
    for b in range(BEAMS):
        real, imaginary = muted_product(weights[b], beams[b], weight_flags[b], beam_flags[b])
        accumulator_real += real
        accumulator_imaginary += imaginary
        muted += sum(mute_enables(weight_flags[b], beam_flags[b]))

    limit = 1 << (ACCUMULATOR_BITS - 1)
    for value in (accumulator_real, accumulator_imaginary):
        if not -limit <= value < limit:
            raise ArithmeticError(f"accumulator {value} exceeds {ACCUMULATOR_BITS} bits")
    return accumulator_real, accumulator_imaginary, muted


# Row scaling

def saturate(value):
    return max(ESTIMATE_MIN, min(ESTIMATE_MAX, value))


def row_scale(accumulator, factor):
    if not 0 <= factor <= 0xFFFF:
        raise ValueError("row-scale factor is 16-bit unsigned")
    return saturate((accumulator * factor + (1 << 19)) >> 20)


# Packets and port words

def packet(opcode, user=0, address=0, data=0):
    return ((opcode & 0xF) << 60) | ((user & 0xF) << 56) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


def weight_address(bundle, beat):
    return ((bundle & 0xF) << 4) | (beat & 0xF)


def weight_packets(user, bundle, beat, weights):
    """Weight low and weight high packets for the four weights of one word."""
    word = pack_word(weights)
    address = weight_address(bundle, beat)
    return [packet(OPCODE_WEIGHT_LOW, user, address, word & 0xFFFFFFFF),
            packet(OPCODE_WEIGHT_HIGH, user, address, word >> 32)]


def row_scale_packet(user, factor):
    return packet(OPCODE_ROW_SCALE, user, 0, factor & 0xFFFF)


def weight_threshold_packet(threshold):
    return packet(OPCODE_WEIGHT_THRESHOLD, 0, 0, threshold & 0xFF)


def beam_threshold_packet(fraction):
    return packet(OPCODE_BEAM_THRESHOLD, 0, 0, fraction & 0xFF)


def bank_swap_packet():
    return packet(OPCODE_BANK_SWAP)


def status_read_packet(address):
    return packet(OPCODE_STATUS_READ, 0, address)


def beat_line(valid, start, tag, data):
    return (int(valid) << 69) | (int(start) << 68) | ((tag & 0xF) << 64) | (data & ((1 << 64) - 1))


def estimate_word(user, tag, estimate):
    real, imaginary = estimate
    return ((user & 0xF) << 28) | ((tag & 0xF) << 24) | ((imaginary & 0xFFF) << 12) | (real & 0xFFF)


def vector_beats(beams):
    return [pack_word(beams[BEAMS_PER_BEAT * k:BEAMS_PER_BEAT * (k + 1)]) for k in range(BEATS)]


# Slice state

class Slice:
    """Packets and vectors take effect one at a time, in the order they are given."""

    def __init__(self):
        self.banks = [[[None] * BANK_WORDS for _ in range(2)] for _ in range(USERS)]
        self.core_reset()

    def core_reset(self):
        self.fraction = 0
        self.weight_threshold = 0
        self.active_bank = 0
        self.row_scale = [[ROW_SCALE_ONE, ROW_SCALE_ONE] for _ in range(USERS)]
        self.staged_low = [0] * USERS
        self.staged = [False] * USERS
        self.vectors_completed = 0
        self.short_vectors = 0
        self.stray_beats = 0
        self.reserved_packets = 0
        self.unpaired_highs = 0
        self.open_tag = 0
        self.open_beats = None
        self.muted_products = 0
        self.real_products = 0

    @property
    def loading_bank(self):
        return 1 - self.active_bank

    def status(self, address):
        values = {
            STATUS_IDENTIFICATION: IDENTIFICATION,
            STATUS_VECTORS: self.vectors_completed,
            STATUS_SHORT_VECTORS: self.short_vectors,
            STATUS_STRAY_BEATS: self.stray_beats,
            STATUS_RESERVED_PACKETS: self.reserved_packets,
            STATUS_BEAM_THRESHOLD: self.fraction,
            STATUS_WEIGHT_THRESHOLD: self.weight_threshold,
            STATUS_ACTIVE_BANK: self.active_bank,
            STATUS_UNPAIRED_HIGHS: self.unpaired_highs,
        }
        return values.get(address, 0)

    def packet(self, word):
        """Executes one config packet and returns the status response, or None."""
        opcode = (word >> 60) & 0xF
        user = (word >> 56) & 0xF
        address = (word >> 32) & 0xFF
        data = word & 0xFFFFFFFF

        if opcode == OPCODE_WEIGHT_LOW:
            self.staged_low[user] = data
            self.staged[user] = True
        elif opcode == OPCODE_WEIGHT_HIGH:
            # A high half pairs only with a low half staged since the last core reset
            if self.staged[user]:
                self.banks[user][self.loading_bank][address] = (data << 32) | self.staged_low[user]
            else:
                self.unpaired_highs = (self.unpaired_highs + 1) & COUNTER_MASK
        elif opcode == OPCODE_ROW_SCALE:
            self.row_scale[user][self.loading_bank] = data & 0xFFFF
        elif opcode == OPCODE_WEIGHT_THRESHOLD:
            self.weight_threshold = data & 0xFF
        elif opcode == OPCODE_BEAM_THRESHOLD:
            self.fraction = data & 0xFF
        elif opcode == OPCODE_BANK_SWAP:
            self.active_bank = self.loading_bank
        elif opcode == OPCODE_STATUS_READ:
            return self.status(address)
        else:
            self.reserved_packets = (self.reserved_packets + 1) & COUNTER_MASK
        return None

    def weights(self, user, tag):
        bank = self.banks[user][self.active_bank]
        weights = []
        for beat in range(BEATS):
            word = bank[weight_address(tag, beat)]
            if word is None:
                raise BankReadError(f"user {user} bank {self.active_bank} word "
                                    f"0x{weight_address(tag, beat):02x} was never written")
            weights += unpack_word(word)
        return weights

    def vector(self, tag, beams):
        """Equalizes one complete vector and returns its 16 estimates as (user, tag, (I, Q))."""
        self.vectors_completed = (self.vectors_completed + 1) & COUNTER_MASK
        threshold = beam_threshold(vector_maximum(beams), self.fraction)
        estimates = []
        for user in range(USERS):
            real, imaginary, muted = accumulate(self.weights(user, tag), beams,
                                                self.weight_threshold, threshold)
            self.muted_products += muted
            self.real_products += 4 * BEAMS
            factor = self.row_scale[user][self.active_bank]
            estimates.append((user, tag, (row_scale(real, factor), row_scale(imaginary, factor))))
        return estimates

    def beat(self, valid, start, tag, data):
        """Takes one cycle of the beam link and returns the estimates of a vector it completes."""
        if not valid:
            return []

        if start:
            if self.open_beats is not None:
                self.short_vectors = (self.short_vectors + 1) & COUNTER_MASK
            self.open_tag = tag & 0xF
            self.open_beats = []
        elif self.open_beats is None:
            self.stray_beats = (self.stray_beats + 1) & COUNTER_MASK
            return []

        self.open_beats += unpack_word(data)
        if len(self.open_beats) < BEAMS:
            return []
        beams = self.open_beats
        self.open_beats = None
        return self.vector(self.open_tag, beams)
