# Tiller-TRK reference model

import math

SLOT_RATE = 152_000_000
ANTENNAS = 4
BEAMS = 4
SRAM_WORDS = 256
MEMORY_CHIPS = 8192
PHASE_MASK = 0xFFFFFFFF
WORD_MASK = 0xFFFFFFFF
LFSR_MASK = 0x3FFF
INTEGRATOR_MASK = 0xFFFFFF
INTEGRATOR_LOW = -2**23
INTEGRATOR_HIGH = 2**23 - 1

# Chip revision in the low byte of ID, by release
CHIP_ID_BASE = 0x54524B00
RELEASE_REVISIONS = {"1.0": 0x01, "1.1": 0x01, "2.0": 0x01, "2.1": 0x01, "2.2": 0x02}
LATEST_RELEASE = "2.2"

CHANNEL_REGISTERS = {
    "CONTROL": 0x00,
    "CARRIER_FREQ": 0x01,
    "CODE_FREQ": 0x02,
    "CODE_LENGTH": 0x03,
    "LFSR1_TAPS": 0x04,
    "LFSR1_OUTPUT": 0x05,
    "LFSR1_INIT": 0x06,
    "LFSR1_LENGTH": 0x07,
    "LFSR2_TAPS": 0x08,
    "LFSR2_OUTPUT": 0x09,
    "LFSR2_INIT": 0x0A,
    "LFSR2_LENGTH": 0x0B,
    "MEM_BASE": 0x0C,
    "SEC_CODE": 0x0D,
    "SEC_CONFIG": 0x0E,
    "CODE_ADDR": 0x0F,
    "CODE_DATA": 0x10,
}

# Writable bits of the configuration registers
REGISTER_MASKS = {
    "CONTROL": 0x0000007F,
    "CARRIER_FREQ": 0xFFFFFFFF,
    "CODE_FREQ": 0x3FFFFFFF,
    "CODE_LENGTH": 0x3FFF,
    "LFSR1_TAPS": 0x3FFF,
    "LFSR1_OUTPUT": 0x3FFF,
    "LFSR1_INIT": 0x3FFF,
    "LFSR1_LENGTH": 0x3FFF,
    "LFSR2_TAPS": 0x3FFF,
    "LFSR2_OUTPUT": 0x3FFF,
    "LFSR2_INIT": 0x3FFF,
    "LFSR2_LENGTH": 0x3FFF,
    "MEM_BASE": 0x1FFF,
    "SEC_CODE": 0xFFFFFFFF,
    "SEC_CONFIG": 0x1FFF00FF,
    "CODE_ADDR": 0xFF,
}

DUMP_REGISTERS = [
    "VE_I", "VE_Q", "E_I", "E_Q", "P_I", "P_Q", "L_I", "L_Q", "VL_I", "VL_Q",
    "SAMPLE_COUNT", "CARRIER_PHASE", "CODE_PHASE", "CODE_CHIP",
]
DUMP_BASE = 0x20
DUMP_STATUS = 0x2E
DUMP_STATUS_WRAP = 1 << 0

TAP_NAMES = ["VE", "E", "P", "L", "VL"]
TAP_POSITIONS = [0, 2, 4, 6, 8]
DELAY_LINE_LENGTH = 9

CONTROL_ENABLE = 1 << 0
CONTROL_MEMORY = 1 << 3
CONTROL_BOC = 1 << 4
CONTROL_SECONDARY = 1 << 5
CONTROL_SECONDARY_SRAM = 1 << 6
CONTROL_ARMED = 1 << 8
CONTROL_RUNNING = 1 << 9


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def parity(value):
    return value.bit_count() & 1


def register_name(register):
    if isinstance(register, str):
        return register
    for name, offset in CHANNEL_REGISTERS.items():
        if offset == register:
            return name
    if DUMP_BASE <= register < DUMP_BASE + len(DUMP_REGISTERS):
        return DUMP_REGISTERS[register - DUMP_BASE]
    if register == DUMP_STATUS:
        return "DUMP_STATUS"
    return None


def chip_id(release=LATEST_RELEASE):
    return CHIP_ID_BASE | RELEASE_REVISIONS[release]


def has_dump_status(release):
    return RELEASE_REVISIONS[release] >= 0x02


def control_word(enable=0, beam=0, memory=0, boc=0, secondary=0, secondary_sram=0):
    word = enable & 1
    word |= (beam & 3) << 1
    word |= (memory & 1) << 3
    word |= (boc & 1) << 4
    word |= (secondary & 1) << 5
    word |= (secondary_sram & 1) << 6
    return word


def frequency_word(frequency, rate=SLOT_RATE):
    return round(frequency / rate * 2**32) % 2**32


def code_frequency_word(chip_rate, rate=SLOT_RATE):
    word = round(chip_rate / rate * 2**32)
    if not 0 <= word < 2**30:
        raise ValueError(f"chip rate {chip_rate} gives CODE_FREQ {word}, limit is 2**30")
    return word


# Samples, mixer and beams

def unpack_sample_word(word):
    samples = []
    for sample in range(2):
        antennas = []
        for antenna in range(ANTENNAS):
            antennas.append(signed(word >> (antenna * 6 + sample * 3), 3))
        samples.append(antennas)
    return samples


def pack_sample_word(samples):
    word = 0
    for sample in range(2):
        for antenna in range(ANTENNAS):
            word |= (samples[sample][antenna] & 7) << (antenna * 6 + sample * 3)
    return word


def mix(x, n):
    phase = n % 4
    if phase == 0:
        return (x, 0)
    if phase == 1:
        return (0, -x)
    if phase == 2:
        return (-x, 0)
    return (0, x)


def weight_parts(register):
    return (signed(register >> 8, 8), signed(register, 8))


def weights_from_registers(weight_registers):
    weights = []
    for beam in range(BEAMS):
        row = []
        for antenna in range(ANTENNAS):
            row.append(weight_parts(weight_registers[beam * 4 + antenna]))
        weights.append(row)
    return weights


def shifts_from_register(beam_shift):
    return [(beam_shift >> (4 * beam)) & 0xF for beam in range(BEAMS)]


def requantize(total, shift):
    if shift > 0:
        total = (total + (1 << (shift - 1))) >> shift
    return max(-7, min(7, total))


def form_beams(mixed, weights, shifts):
    word = 0
    for beam in range(BEAMS):
        total_i = 0
        total_q = 0
        for antenna in range(ANTENNAS):
            wr, wi = weights[beam][antenna]
            mr, mi = mixed[antenna]
            total_i += wr * mr - wi * mi
            total_q += wr * mi + wi * mr
        beam_i = requantize(total_i, shifts[beam])
        beam_q = requantize(total_q, shifts[beam])
        word |= (((beam_i & 0xF) << 4) | (beam_q & 0xF)) << (8 * beam)
    return word


def beam_words(sample_words, weight_registers, beam_shift=0, first_sample=0):
    weights = weights_from_registers(weight_registers)
    shifts = shifts_from_register(beam_shift)
    n = first_sample
    for word in sample_words:
        for antennas in unpack_sample_word(word):
            mixed = [mix(x, n) for x in antennas]
            yield form_beams(mixed, weights, shifts)
            n += 1


def beam_sample(beam_word, beam):
    byte = (beam_word >> (8 * beam)) & 0xFF
    return (signed(byte >> 4, 4), signed(byte, 4))


def pack_beam(beam_i, beam_q, beam=0):
    return (((beam_i & 0xF) << 4) | (beam_q & 0xF)) << (8 * beam)


# Carrier table

COS_TABLE = [round(7 * math.cos(2 * math.pi * (i + 0.5) / 16)) for i in range(16)]
SIN_TABLE = [round(7 * math.sin(2 * math.pi * (i + 0.5) / 16)) for i in range(16)]


def wipe_off(sample_i, sample_q, index):
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    return (sample_i * cosine + sample_q * sine, sample_q * cosine - sample_i * sine)


def largest_product(index):
    return 7 * (abs(COS_TABLE[index]) + abs(SIN_TABLE[index]))


# Integrator addition

def integrate(integrator, term):
    # Return the 24-bit sum and whether the exact sum lies outside the signed 24-bit range
    total = integrator + term

    # Read a register value of 2**23 or more as negative
    if integrator > INTEGRATOR_HIGH:
        total -= 2**24
    return total & INTEGRATOR_MASK, not INTEGRATOR_LOW <= total <= INTEGRATOR_HIGH


def slots_to_wrap(term):
    # Count the slots up to the first wrap when every slot adds the same non-zero term
    if term > 0:
        return INTEGRATOR_HIGH // term + 1
    return INTEGRATOR_LOW // term + 1


# LFSR and code memory

def lfsr_step(state, taps):
    return ((state << 1) | parity(state & taps)) & LFSR_MASK


def lfsr_advance(state, taps, steps):
    for _ in range(steps):
        state = lfsr_step(state, taps)
    return state


def lfsr_period(state, taps, width=14):
    # Compare only the stages of the polynomial, because the stages above it keep older chips.
    mask = (1 << width) - 1
    start = state & mask
    for count in range(1, 2**width + 1):
        state = lfsr_step(state, taps)
        if state & mask == start:
            return count
    return None


def taps_from_polynomial(exponents):
    taps = 0
    for exponent in exponents:
        taps |= 1 << (exponent - 1)
    return taps


def taps_from_octal(text):
    # Read bit n of the octal word as the tap on stage n, as for x**n of the polynomial.
    return (int(text, 8) >> 1) & LFSR_MASK


def bits_from_chips(chips):
    value = 0
    for index, chip in enumerate(chips):
        value |= int(chip) << index
    return value


def read_chip(sram, address):
    address %= MEMORY_CHIPS
    return (sram[address >> 5] >> (address & 31)) & 1


def write_chips(sram, base, chips):
    for offset, chip in enumerate(chips):
        address = (base + offset) % MEMORY_CHIPS
        word = address >> 5
        bit = address & 31
        sram[word] = (sram[word] & ~(1 << bit) & WORD_MASK) | ((chip & 1) << bit)
    return sram


def new_sram():
    return [0] * SRAM_WORDS


def stand_in_code(length, seed):
    # The pattern (xorshift32) stands in for a published code of the same length. The seed is
    # spread and the first outputs are skipped, because xorshift starts poorly from a small seed.
    state = (seed * 0x9E3779B9) & WORD_MASK or 1
    chips = []
    for count in range(length + 32):
        state ^= (state << 13) & WORD_MASK
        state ^= state >> 17
        state ^= (state << 5) & WORD_MASK
        if count >= 32:
            chips.append(state & 1)
    return chips


def full_registers(registers):
    values = {name: 0 for name in REGISTER_MASKS}
    for register, value in registers.items():
        name = register_name(register)
        if name in REGISTER_MASKS:
            values[name] = value & REGISTER_MASKS[name]
    return values


# Code generator

class CodeGenerator:

    def __init__(self, registers, sram):
        self.registers = registers
        self.sram = sram
        self.reset()

    def reset(self):
        self.chip_index = 0
        self.secondary_index = 0
        self.reload_lfsrs()

    def reload_lfsrs(self):
        self.lfsr = [self.registers["LFSR1_INIT"], self.registers["LFSR2_INIT"]]
        self.reload_count = [0, 0]

    def memory_mode(self):
        return (self.registers["CONTROL"] >> 3) & 1

    def primary_chip(self):
        if self.memory_mode():
            return read_chip(self.sram, self.registers["MEM_BASE"] + self.chip_index)
        first = parity(self.lfsr[0] & self.registers["LFSR1_OUTPUT"])
        second = parity(self.lfsr[1] & self.registers["LFSR2_OUTPUT"])
        return first ^ second

    def secondary_chip(self):
        control = self.registers["CONTROL"]
        if not control & CONTROL_SECONDARY:
            return 0
        if not control & CONTROL_SECONDARY_SRAM or self.memory_mode():
            return (self.registers["SEC_CODE"] >> (self.secondary_index % 32)) & 1
        base = (self.registers["SEC_CONFIG"] >> 16) & 0x1FFF
        return read_chip(self.sram, base + self.secondary_index)

    def value(self):
        return self.primary_chip() ^ self.secondary_chip()

    def secondary_length(self):
        return (self.registers["SEC_CONFIG"] & 0xFF) or 1

    def advance(self):
        code_length = self.registers["CODE_LENGTH"]

        # Restart the primary code at its end
        if code_length != 0 and self.chip_index + 1 == code_length:
            self.chip_index = 0
            self.reload_lfsrs()
            if self.secondary_index == self.secondary_length() - 1:
                self.secondary_index = 0
            else:
                self.secondary_index = (self.secondary_index + 1) & 0xFF
            return

        # Step each LFSR or reload it at its own count
        self.chip_index = (self.chip_index + 1) & LFSR_MASK
        for index, prefix in enumerate(["LFSR1", "LFSR2"]):
            length = self.registers[prefix + "_LENGTH"]
            if length != 0 and self.reload_count[index] + 1 == length:
                self.lfsr[index] = self.registers[prefix + "_INIT"]
                self.reload_count[index] = 0
            else:
                self.lfsr[index] = lfsr_step(self.lfsr[index], self.registers[prefix + "_TAPS"])
                self.reload_count[index] = (self.reload_count[index] + 1) & LFSR_MASK


def chip_sequence(registers, count, sram=None):
    # Return chip xor secondary chip for each chip from the start, without the BOC subcarrier
    generator = CodeGenerator(full_registers(registers), sram if sram is not None else new_sram())
    chips = []
    for _ in range(count):
        chips.append(generator.value())
        generator.advance()
    return chips


# Channel

class Channel:

    def __init__(self, sram=None, release=LATEST_RELEASE):
        self.sram = sram if sram is not None else new_sram()
        self.dump_status = has_dump_status(release)
        self.reset()

    def reset(self):
        self.registers = {name: 0 for name in REGISTER_MASKS}
        self.code = CodeGenerator(self.registers, self.sram)
        self.running = False
        self.clear_state()
        self.dumps = {name: 0 for name in DUMP_REGISTERS}
        if self.dump_status:
            self.dumps["DUMP_STATUS"] = 0

    def clear_state(self):
        self.slot = 0
        self.carrier_phase = 0
        self.code_phase = 0
        self.code.reset()
        self.delay_line = [0] * DELAY_LINE_LENGTH
        self.integrators = [0] * (2 * len(TAP_NAMES))
        self.wrapped = False
        self.sample_count = 0

    @property
    def armed(self):
        return bool(self.registers["CONTROL"] & CONTROL_ENABLE) and not self.running

    def configure(self, registers):
        for register, value in registers.items():
            self.write(register, value)

    def write(self, register, value):
        name = register_name(register)
        if name == "CODE_DATA":
            address = self.registers["CODE_ADDR"]
            self.sram[address] = value & WORD_MASK
            self.registers["CODE_ADDR"] = (address + 1) & 0xFF
        elif name in REGISTER_MASKS:
            self.registers[name] = value & REGISTER_MASKS[name]

    def read(self, register):
        name = register_name(register)
        if name == "CONTROL":
            value = self.registers["CONTROL"]
            value |= CONTROL_ARMED if self.armed else 0
            value |= CONTROL_RUNNING if self.running else 0
            return value
        if name == "CODE_DATA":
            address = self.registers["CODE_ADDR"]
            self.registers["CODE_ADDR"] = (address + 1) & 0xFF
            return self.sram[address]
        if name in REGISTER_MASKS:
            return self.registers[name]
        if name in self.dumps:
            return self.dumps[name]
        return 0

    def start(self):
        self.clear_state()
        self.running = True

    def code_value(self):
        value = self.code.value()
        if self.registers["CONTROL"] & CONTROL_BOC:
            value ^= self.code_phase >> 31
        return value

    def step(self, beam_word, valid=True):
        if not self.running:
            return

        # Form the code value from the state at the start of the slot
        code_value = self.code_value()

        # Wipe off the carrier and correlate
        if valid:
            beam = (self.registers["CONTROL"] >> 1) & 3
            sample_i, sample_q = beam_sample(beam_word, beam)
            wiped_i, wiped_q = wipe_off(sample_i, sample_q, self.carrier_phase >> 28)
            for tap, position in enumerate(TAP_POSITIONS):
                sign = -1 if self.delay_line[position] else 1
                self.integrators[2 * tap], wrapped_i = integrate(self.integrators[2 * tap], sign * wiped_i)
                self.integrators[2 * tap + 1], wrapped_q = integrate(self.integrators[2 * tap + 1], sign * wiped_q)
                self.wrapped = self.wrapped or wrapped_i or wrapped_q
            self.sample_count = (self.sample_count + 1) & INTEGRATOR_MASK

        # Advance both NCOs
        self.carrier_phase = (self.carrier_phase + self.registers["CARRIER_FREQ"]) & PHASE_MASK
        total = self.code_phase + self.registers["CODE_FREQ"]
        code_phase = total & PHASE_MASK

        # Shift the delay line on a quarter-chip tick
        if code_phase >> 30 != self.code_phase >> 30:
            self.delay_line = [code_value] + self.delay_line[:-1]
        self.code_phase = code_phase

        # Advance the code on a carry out of bit 31
        if total >> 32:
            self.code.advance()
        self.slot += 1

    def dump(self, epoch_number):
        epoch = (epoch_number & 0xFF) << 24
        words = {}

        # Copy and restart the integrators
        for index, name in enumerate(DUMP_REGISTERS[:10]):
            words[name] = epoch | self.integrators[index]
        words["SAMPLE_COUNT"] = epoch | self.sample_count
        if self.dump_status:
            words["DUMP_STATUS"] = epoch | (DUMP_STATUS_WRAP if self.wrapped else 0)
        self.integrators = [0] * (2 * len(TAP_NAMES))
        self.wrapped = False
        self.sample_count = 0

        # Start an armed channel or stop a disabled one
        enable = self.registers["CONTROL"] & CONTROL_ENABLE
        if enable and not self.running:
            self.start()
        elif not enable and self.running:
            self.running = False

        # Take the phases of the first slot after the epoch
        words["CARRIER_PHASE"] = self.carrier_phase
        words["CODE_PHASE"] = self.code_phase
        words["CODE_CHIP"] = epoch | (self.code.secondary_index << 16) | self.code.chip_index
        self.dumps = words
        return dict(words)

    def dump_words(self):
        return [self.dumps[name] for name in DUMP_REGISTERS]


# GPS C/A, IS-GPS-200, Table 3-Ia (G2 phase-select taps)
CA_PHASE_SELECT = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}
CA_G1_TAPS = taps_from_polynomial([3, 10])
CA_G2_TAPS = taps_from_polynomial([2, 3, 6, 8, 9, 10])
CA_LENGTH = 1023

# GPS L5, IS-GPS-705 (XA and XB polynomials, XA short cycle, Neuman-Hoffman codes)
L5_XA_TAPS = taps_from_polynomial([9, 10, 12, 13])
L5_XB_TAPS = taps_from_polynomial([1, 3, 4, 6, 7, 8, 12, 13])
L5_LENGTH = 10230
L5_XA_LENGTH = 8190
L5_I5_NEUMAN_HOFFMAN = "0000110101"
L5_Q5_NEUMAN_HOFFMAN = "00000100110101001110"

# Galileo Open Service Signal-In-Space Interface Control Document (E5a primary code
# feedback taps in octal, secondary codes CS20_1 for E5a-I and CS25_1 for E1-C)
E5A_REGISTER1_TAPS = taps_from_octal("40503")
E5A_REGISTER2_TAPS = taps_from_octal("50661")
E5A_LENGTH = 10230
E5A_I_SECONDARY = "10000100001011101001"
E5A_Q_SECONDARY_LENGTH = 100
E1_LENGTH = 4092
E1C_SECONDARY = "0011100000001010110110010"


def lfsr_pair(taps1, output1, init1, length1, taps2, output2, init2, length2):
    return {
        "LFSR1_TAPS": taps1,
        "LFSR1_OUTPUT": output1,
        "LFSR1_INIT": init1,
        "LFSR1_LENGTH": length1,
        "LFSR2_TAPS": taps2,
        "LFSR2_OUTPUT": output2,
        "LFSR2_INIT": init2,
        "LFSR2_LENGTH": length2,
    }


def gps_ca(prn):
    first, second = CA_PHASE_SELECT[prn]
    registers = {
        "CONTROL": control_word(),
        "CODE_FREQ": code_frequency_word(1.023e6),
        "CODE_LENGTH": CA_LENGTH,
        "MEM_BASE": 0,
        "SEC_CODE": 0,
        "SEC_CONFIG": 0,
    }
    registers.update(lfsr_pair(CA_G1_TAPS, 1 << 9, 0x3FF, 0,
                               CA_G2_TAPS, (1 << (first - 1)) | (1 << (second - 1)), 0x3FF, 0))
    return registers


def gps_l5_i5(xb_init, neuman_hoffman=True):
    # XB initial state of the PRN as a register value, stage n in bit n-1
    registers = {
        "CONTROL": control_word(secondary=int(neuman_hoffman)),
        "CODE_FREQ": code_frequency_word(10.23e6),
        "CODE_LENGTH": L5_LENGTH,
        "MEM_BASE": 0,
        "SEC_CODE": bits_from_chips(L5_I5_NEUMAN_HOFFMAN) if neuman_hoffman else 0,
        "SEC_CONFIG": len(L5_I5_NEUMAN_HOFFMAN) if neuman_hoffman else 0,
    }
    registers.update(lfsr_pair(L5_XA_TAPS, 1 << 12, 0x1FFF, L5_XA_LENGTH,
                               L5_XB_TAPS, 1 << 12, xb_init & 0x1FFF, 0))
    return registers


def galileo_e5a_i(start2, start1=LFSR_MASK):
    # Start values as register values, stage n in bit n-1, with register 1 at all ones
    registers = {
        "CONTROL": control_word(secondary=1),
        "CODE_FREQ": code_frequency_word(10.23e6),
        "CODE_LENGTH": E5A_LENGTH,
        "MEM_BASE": 0,
        "SEC_CODE": bits_from_chips(E5A_I_SECONDARY),
        "SEC_CONFIG": len(E5A_I_SECONDARY),
    }
    registers.update(lfsr_pair(E5A_REGISTER1_TAPS, 1 << 13, start1, 0,
                               E5A_REGISTER2_TAPS, 1 << 13, start2, 0))
    return registers


def galileo_e5a_q(start2, sec_base, start1=LFSR_MASK):
    # The 100-chip secondary code must be written to the SRAM at sec_base
    registers = {
        "CONTROL": control_word(secondary=1, secondary_sram=1),
        "CODE_FREQ": code_frequency_word(10.23e6),
        "CODE_LENGTH": E5A_LENGTH,
        "MEM_BASE": 0,
        "SEC_CODE": 0,
        "SEC_CONFIG": ((sec_base & 0x1FFF) << 16) | E5A_Q_SECONDARY_LENGTH,
    }
    registers.update(lfsr_pair(E5A_REGISTER1_TAPS, 1 << 13, start1, 0,
                               E5A_REGISTER2_TAPS, 1 << 13, start2, 0))
    return registers


def galileo_e1b(mem_base):
    # The 4092-chip code must be written to the SRAM at mem_base
    registers = {
        "CONTROL": control_word(memory=1, boc=1),
        "CODE_FREQ": code_frequency_word(1.023e6),
        "CODE_LENGTH": E1_LENGTH,
        "MEM_BASE": mem_base & 0x1FFF,
        "SEC_CODE": 0,
        "SEC_CONFIG": 0,
    }
    registers.update(lfsr_pair(0, 0, 0, 0, 0, 0, 0, 0))
    return registers


def galileo_e1c(mem_base):
    registers = galileo_e1b(mem_base)
    registers["CONTROL"] = control_word(memory=1, boc=1, secondary=1)
    registers["SEC_CODE"] = bits_from_chips(E1C_SECONDARY)
    registers["SEC_CONFIG"] = len(E1C_SECONDARY)
    return registers


# Stand-in patterns from stand_in_code, used where the published figures are not typed in
L5_STAND_IN_XB_INIT = bits_from_chips(stand_in_code(13, seed=705)) or 1
E5A_STAND_IN_START2 = bits_from_chips(stand_in_code(14, seed=5)) or 1
E5A_Q_STAND_IN_SECONDARY = stand_in_code(E5A_Q_SECONDARY_LENGTH, seed=100)
E1B_STAND_IN = stand_in_code(E1_LENGTH, seed=11)
E1C_STAND_IN = stand_in_code(E1_LENGTH, seed=12)


def print_carrier_table():
    print("index   cos   sin")
    for index in range(16):
        print(f"{index:5d} {COS_TABLE[index]:5d} {SIN_TABLE[index]:5d}")


if __name__ == "__main__":
    print_carrier_table()
