# Reference model self-tests

import copy
import math
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import trk_model as trk

L5_STAND_IN_XB_INIT = trk.L5_STAND_IN_XB_INIT
E5A_STAND_IN_START2 = trk.E5A_STAND_IN_START2
E5A_Q_STAND_IN_SECONDARY = trk.E5A_Q_STAND_IN_SECONDARY
E1B_STAND_IN = trk.E1B_STAND_IN
E1C_STAND_IN = trk.E1C_STAND_IN


def textbook_register(stages, taps, init, steps):
    # Shift a list of stages 1..n with the feedback into stage 1, as in the usual drawings
    register = list(init)
    outputs = []
    for _ in range(steps):
        outputs.append(register[stages - 1])
        feedback = 0
        for tap in taps:
            feedback ^= register[tap - 1]
        register = [feedback] + register[:-1]
    return outputs


def periodic_correlation(first, second):
    a = 1 - 2 * numpy.array(first)
    b = 1 - 2 * numpy.array(second)
    return [int(numpy.dot(a, numpy.roll(b, lag))) for lag in range(len(a))]


def run_channel(registers, beams, sram=None, valid=None):
    channel = trk.Channel(sram)
    channel.configure(registers)
    channel.write("CONTROL", registers.get("CONTROL", 0) | trk.CONTROL_ENABLE)
    channel.dump(0)
    for index, word in enumerate(beams):
        channel.step(word, True if valid is None else valid[index])
    return channel


# Front end

def test_sample_bit_positions():
    for antenna in range(4):
        for sample in range(2):
            for bit in range(3):
                samples = trk.unpack_sample_word(1 << (antenna * 6 + sample * 3 + bit))
                expected = [[0] * 4 for _ in range(2)]
                expected[sample][antenna] = -4 if bit == 2 else 1 << bit
                assert samples == expected


def test_sample_round_trip():
    values = trk.stand_in_code(24 * 64, seed=3)
    for index in range(64):
        word = int("".join(map(str, values[24 * index:24 * index + 24])), 2)
        assert trk.pack_sample_word(trk.unpack_sample_word(word)) == word


def test_mixer():
    for x in range(-4, 4):
        assert trk.mix(x, 0) == (x, 0)
        assert trk.mix(x, 1) == (0, -x)
        assert trk.mix(x, 2) == (-x, 0)
        assert trk.mix(x, 7) == (0, x)
    assert trk.mix(-4, 1) == (0, 4)
    assert trk.mix(-4, 2) == (4, 0)


def test_requantize():
    cases = [
        (5, 1, 3), (-5, 1, -2), (-6, 1, -3), (3, 2, 1), (1, 2, 0),
        (-2, 2, 0), (-3, 2, -1), (100, 0, 7), (-100, 0, -7), (-8, 0, -7),
        (2047, 15, 0), (-2048, 11, -1),
    ]
    for total, shift, expected in cases:
        assert trk.requantize(total, shift) == expected, (total, shift)


def test_beam_word():
    weights = [0] * 16
    weights[0] = 0x0100
    weights[4 + 1] = 0x0001
    weights[8 + 0] = 0x0200
    weights[8 + 1] = 0x0200
    weights[8 + 2] = 0x0200
    weights[8 + 3] = 0x0200
    weights[12 + 3] = 0xFF00
    samples = [[3, -4, 1, -1], [-2, 2, 3, 3]]
    words = list(trk.beam_words([trk.pack_sample_word(samples)] * 2, weights, beam_shift=0x0200))
    assert len(words) == 4
    for n, word in enumerate(words):
        x = samples[n % 2]
        mixed = [trk.mix(value, n) for value in x]
        assert trk.beam_sample(word, 0) == (max(-7, min(7, mixed[0][0])), mixed[0][1])
        assert trk.beam_sample(word, 1) == (-mixed[1][1], mixed[1][0])
        total_i = 2 * sum(m[0] for m in mixed)
        total_q = 2 * sum(m[1] for m in mixed)
        assert trk.beam_sample(word, 2) == (trk.requantize(total_i, 2), trk.requantize(total_q, 2))
        assert trk.beam_sample(word, 3) == (-mixed[3][0], -mixed[3][1])
    assert trk.pack_beam(-7, 5, beam=2) == 0x95 << 16


# Carrier table

def test_carrier_table():
    print("cos", trk.COS_TABLE)
    print("sin", trk.SIN_TABLE)
    assert trk.COS_TABLE == [7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7]
    assert trk.SIN_TABLE == [1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1]
    for index in range(16):
        exact = 7 * math.cos(2 * math.pi * (index + 0.5) / 16)
        assert abs(trk.COS_TABLE[index] - exact) < 0.5

    largest = 0
    for index in range(16):
        for sample_i in range(-7, 8):
            for sample_q in range(-7, 8):
                wiped = trk.wipe_off(sample_i, sample_q, index)
                largest = max(largest, abs(wiped[0]), abs(wiped[1]))
    assert largest == 70
    assert [trk.largest_product(index) for index in range(16)] == [56, 70, 70, 56] * 4


# GPS C/A

def test_ca_first_chips():
    # First ten chips in octal, IS-GPS-200, Table 3-Ia (leading digit is chip 1)
    published = {1: "1440", 2: "1620", 3: "1710", 4: "1744"}
    for prn, octal in published.items():
        chips = trk.chip_sequence(trk.gps_ca(prn), 10)
        text = "".join(map(str, chips))
        assert text[0] == "1"
        assert "1" + format(int(text[1:], 2), "03o") == octal, (prn, text)
        print(f"PRN {prn}: {text} = {octal} octal")


def test_ca_convention_matches_textbook():
    for prn in [1, 17, 32]:
        first, second = trk.CA_PHASE_SELECT[prn]
        g1 = textbook_register(10, [3, 10], [1] * 10, 1023)
        register = [1] * 10
        g2 = []
        for _ in range(1023):
            g2.append(register[first - 1] ^ register[second - 1])
            feedback = 0
            for tap in [2, 3, 6, 8, 9, 10]:
                feedback ^= register[tap - 1]
            register = [feedback] + register[:-1]
        expected = [a ^ b for a, b in zip(g1, g2)]
        assert trk.chip_sequence(trk.gps_ca(prn), 1023) == expected


def test_ca_gold_properties():
    assert trk.lfsr_period(0x3FF, trk.CA_G1_TAPS, width=10) == 1023
    assert trk.lfsr_period(0x3FF, trk.CA_G2_TAPS, width=10) == 1023
    codes = {}
    for prn in range(1, 33):
        chips = trk.chip_sequence(trk.gps_ca(prn), 2 * 1023)
        assert chips[:1023] == chips[1023:], prn
        assert sum(chips[:1023]) == 512, prn
        codes[prn] = chips[:1023]

    # Check the three-valued Gold correlation (-65, -1, 63)
    allowed = {-65, -1, 63}
    automatic = periodic_correlation(codes[1], codes[1])
    assert automatic[0] == 1023
    assert set(automatic[1:]) <= allowed
    for prn in [2, 3, 4, 31]:
        assert set(periodic_correlation(codes[1], codes[prn])) <= allowed, prn


# GPS L5

def test_l5_short_cycle():
    registers = trk.gps_l5_i5(L5_STAND_IN_XB_INIT, neuman_hoffman=False)
    assert trk.lfsr_period(0x1FFF, trk.L5_XA_TAPS, width=13) == 8191
    assert trk.lfsr_period(0x1FFF, trk.L5_XB_TAPS, width=13) == 8191

    # Build the code from textbook registers, XA restarted after 8190 chips
    xa = textbook_register(13, [9, 10, 12, 13], [1] * 13, 8190)
    xb_init = [(L5_STAND_IN_XB_INIT >> stage) & 1 for stage in range(13)]
    xb = textbook_register(13, [1, 3, 4, 6, 7, 8, 12, 13], xb_init, 10230)
    expected = [xa[index % 8190] ^ xb[index] for index in range(10230)]

    chips = trk.chip_sequence(registers, 2 * 10230)
    assert chips[:10230] == expected
    assert chips[10230:] == expected

    generator = trk.CodeGenerator(trk.full_registers(registers), trk.new_sram())
    for _ in range(8190):
        generator.advance()
    assert generator.lfsr[0] == 0x1FFF
    assert generator.reload_count == [0, 8190]
    assert generator.chip_index == 8190


def test_l5_neuman_hoffman():
    # IS-GPS-705, Neuman-Hoffman codes: 10 chips for I5, 20 chips for Q5
    assert len(trk.L5_I5_NEUMAN_HOFFMAN) == 10
    assert len(trk.L5_Q5_NEUMAN_HOFFMAN) == 20
    primary = trk.chip_sequence(trk.gps_l5_i5(L5_STAND_IN_XB_INIT, neuman_hoffman=False), 10230)
    chips = trk.chip_sequence(trk.gps_l5_i5(L5_STAND_IN_XB_INIT), 11 * 10230)
    for period in range(11):
        secondary = int(trk.L5_I5_NEUMAN_HOFFMAN[period % 10])
        part = chips[period * 10230:(period + 1) * 10230]
        assert part == [chip ^ secondary for chip in primary], period


# Galileo E5a

def test_e5a_registers():
    assert trk.lfsr_period(0x3FFF, trk.E5A_REGISTER1_TAPS) == 16383
    assert trk.lfsr_period(0x3FFF, trk.E5A_REGISTER2_TAPS) == 16383
    registers = trk.galileo_e5a_i(E5A_STAND_IN_START2)
    registers["CONTROL"] = 0
    chips = trk.chip_sequence(registers, 2 * 10230)
    assert chips[:10230] == chips[10230:]
    assert chips[:10230] != chips[1:10231]

    # Build the code from textbook registers truncated to 10230 chips
    first = textbook_register(14, [1, 6, 8, 14], [1] * 14, 10230)
    start = [(E5A_STAND_IN_START2 >> stage) & 1 for stage in range(14)]
    second = textbook_register(14, [4, 5, 7, 8, 12, 14], start, 10230)
    assert chips[:10230] == [a ^ b for a, b in zip(first, second)]


def test_e5a_i_secondary():
    # CS20_1 in hexadecimal, Galileo OS SIS ICD, secondary codes
    assert int(trk.E5A_I_SECONDARY, 2) == 0x842E9
    registers = trk.galileo_e5a_i(E5A_STAND_IN_START2)
    primary_registers = dict(registers, CONTROL=0)
    primary = trk.chip_sequence(primary_registers, 10230)
    chips = trk.chip_sequence(registers, 21 * 10230)
    for period in range(21):
        secondary = int(trk.E5A_I_SECONDARY[period % 20])
        part = chips[period * 10230:(period + 1) * 10230]
        assert part == [chip ^ secondary for chip in primary], period


def test_e5a_q_secondary_from_sram():
    sec_base = 4096 + 37
    sram = trk.write_chips(trk.new_sram(), sec_base, E5A_Q_STAND_IN_SECONDARY)
    registers = trk.galileo_e5a_q(E5A_STAND_IN_START2, sec_base)
    primary = trk.chip_sequence(dict(registers, CONTROL=0), 10230)
    chips = trk.chip_sequence(registers, 2 * 10230, sram)
    assert chips[:10230] == [chip ^ E5A_Q_STAND_IN_SECONDARY[0] for chip in primary]
    assert chips[10230:] == [chip ^ E5A_Q_STAND_IN_SECONDARY[1] for chip in primary]

    # Run a 3-chip primary code past the wrap of the 100-chip secondary code
    short = dict(registers, CODE_LENGTH=3)
    short_primary = trk.chip_sequence(dict(short, CONTROL=0), 3)
    chips = trk.chip_sequence(short, 3 * 250, sram)
    for period in range(250):
        secondary = E5A_Q_STAND_IN_SECONDARY[period % 100]
        assert chips[3 * period:3 * period + 3] == [chip ^ secondary for chip in short_primary]

    # Check that memory mode takes the secondary code from the register
    control = trk.control_word(memory=1, secondary=1, secondary_sram=1)
    memory = dict(short, CONTROL=control, SEC_CODE=0x2, SEC_CONFIG=(sec_base << 16) | 2)
    plain = trk.chip_sequence(dict(memory, SEC_CODE=0), 6, sram)
    chips = trk.chip_sequence(memory, 6, sram)
    assert chips[:3] == plain[:3]
    assert chips[3:] == [1 ^ chip for chip in plain[3:]]


# Galileo E1

def test_e1_memory_codes():
    sram = trk.new_sram()
    trk.write_chips(sram, 0, E1B_STAND_IN)
    trk.write_chips(sram, 4096, E1C_STAND_IN)
    assert trk.chip_sequence(trk.galileo_e1b(0), 2 * 4092, sram) == E1B_STAND_IN * 2

    # CS25_1 in hexadecimal, Galileo OS SIS ICD, secondary codes
    assert int(trk.E1C_SECONDARY, 2) << 3 == 0x380AD90
    chips = trk.chip_sequence(trk.galileo_e1c(4096), 26 * 4092, sram)
    for period in range(26):
        secondary = int(trk.E1C_SECONDARY[period % 25])
        part = chips[period * 4092:(period + 1) * 4092]
        assert part == [chip ^ secondary for chip in E1C_STAND_IN], period


def test_memory_address_wrap():
    sram = trk.new_sram()
    trk.write_chips(sram, 8000, E1B_STAND_IN)
    assert sram[0] != 0
    assert trk.read_chip(sram, 8192 + 5) == trk.read_chip(sram, 5)
    assert trk.chip_sequence(trk.galileo_e1b(8000), 4092, sram) == E1B_STAND_IN


# Channel

def test_channel_start_and_stop():
    channel = trk.Channel()
    channel.configure(dict(trk.gps_ca(1), CARRIER_FREQ=1000))
    assert channel.read("CONTROL") & (trk.CONTROL_ARMED | trk.CONTROL_RUNNING) == 0
    channel.write("CONTROL", channel.read("CONTROL") | trk.CONTROL_ENABLE)
    assert channel.read("CONTROL") & trk.CONTROL_ARMED
    channel.step(trk.pack_beam(3, 1))
    assert channel.carrier_phase == 0

    first = channel.dump(1)
    assert first["SAMPLE_COUNT"] == 1 << 24
    assert channel.read("CONTROL") & trk.CONTROL_RUNNING
    assert not channel.read("CONTROL") & trk.CONTROL_ARMED
    for _ in range(5):
        channel.step(trk.pack_beam(3, 1))

    # Stop after the dump of the next epoch
    channel.write("CONTROL", channel.read("CONTROL") & ~trk.CONTROL_ENABLE)
    assert channel.running
    second = channel.dump(2)
    assert second["SAMPLE_COUNT"] == (2 << 24) | 5
    assert second["CARRIER_PHASE"] == 5000
    assert not channel.running
    channel.step(trk.pack_beam(3, 1))
    third = channel.dump(3)
    assert third["SAMPLE_COUNT"] == 3 << 24
    assert third["P_I"] == 3 << 24
    assert third["CARRIER_PHASE"] == 5000


def test_channel_constant_code():
    registers = dict(trk.gps_ca(1), LFSR1_OUTPUT=0, LFSR2_OUTPUT=0, CODE_FREQ=2**29 + 12345)
    valid = [index % 3 != 0 for index in range(30)]
    channel = run_channel(registers, [trk.pack_beam(3, -2)] * 30, valid=valid)
    words = channel.dump(7)
    count = sum(valid)
    for tap in trk.TAP_NAMES:
        assert words[tap + "_I"] == (7 << 24) | (count * (3 * 7 + -2 * 1)) & 0xFFFFFF
        assert words[tap + "_Q"] == (7 << 24) | (count * (-2 * 7 - 3 * 1)) & 0xFFFFFF
    assert words["SAMPLE_COUNT"] == (7 << 24) | count


def test_channel_beam_select():
    registers = dict(trk.gps_ca(1), LFSR1_OUTPUT=0, LFSR2_OUTPUT=0)
    for beam in range(4):
        registers["CONTROL"] = trk.control_word(beam=beam)
        word = trk.pack_beam(1, 0, beam) | trk.pack_beam(-7, -7, (beam + 1) % 4)
        words = run_channel(registers, [word] * 4).dump(0)
        assert words["P_I"] == 4 * 7
        assert words["P_Q"] == 4 * -1 & 0xFFFFFF


def test_channel_prompt_alignment():
    # Drive the code itself, 5 quarter chips late, so that the prompt tap matches every slot
    slots = 4 * 4 * 300
    registers = dict(trk.gps_ca(3), CODE_FREQ=2**28)
    chips = trk.chip_sequence(registers, slots // 16 + 2)
    beams = []
    for slot in range(slots):
        quarter = slot // 4 - 5
        chip = chips[quarter // 4] if quarter >= 0 else 0
        beams.append(trk.pack_beam(-7 if chip else 7, 0))
    words = run_channel(registers, beams).dump(1)

    def value(name):
        return trk.signed(words[name], 24)

    assert value("P_I") == slots * 49
    assert value("P_Q") == -slots * 7
    assert abs(value("E_I") - slots * 49 // 2) < slots * 49 // 8
    assert abs(value("L_I") - slots * 49 // 2) < slots * 49 // 8
    assert abs(value("VE_I")) < slots * 49 // 8
    assert abs(value("VL_I")) < slots * 49 // 8


def test_channel_delay_line_with_boc():
    sram = trk.write_chips(trk.new_sram(), 0, E1B_STAND_IN)
    code_freq = 2**30 // 3 + 777
    registers = dict(trk.galileo_e1b(0), CODE_FREQ=code_freq)
    chips = trk.chip_sequence(registers, 200, sram)
    channel = run_channel(registers, [0] * 1000, sram)
    quarters = 1000 * code_freq // 2**30
    for position in range(trk.DELAY_LINE_LENGTH):
        quarter = quarters - 1 - position
        expected = chips[quarter // 4] ^ (quarter % 4 >= 2) if quarter >= 0 else 0
        assert channel.delay_line[position] == expected, position
    assert channel.code.chip_index == 1000 * code_freq // 2**32


def test_channel_dump_phases():
    registers = dict(trk.gps_ca(2), CARRIER_FREQ=0xF0000001, CODE_FREQ=2**30 - 1, CODE_LENGTH=10)
    registers["CONTROL"] = trk.control_word(secondary=1)
    registers["SEC_CONFIG"] = 6
    channel = run_channel(registers, [0] * 500)
    words = channel.dump(300)
    chips = 500 * (2**30 - 1) // 2**32
    assert words["CARRIER_PHASE"] == (500 * 0xF0000001) % 2**32
    assert words["CODE_PHASE"] == (500 * (2**30 - 1)) % 2**32
    assert words["CODE_CHIP"] == (300 % 256) << 24 | ((chips // 10) % 6) << 16 | chips % 10
    assert channel.read(0x2D) == words["CODE_CHIP"]
    assert channel.dump_words()[11] == words["CARRIER_PHASE"]


def test_channel_carrier_wipe_off():
    carrier_freq = trk.frequency_word(152e6 / 50)
    slots = 2000
    beams = []
    for slot in range(slots):
        angle = 2 * math.pi * ((slot * carrier_freq) % 2**32) / 2**32
        beams.append(trk.pack_beam(round(7 * math.cos(angle)), round(7 * math.sin(angle))))
    registers = dict(trk.gps_ca(1), LFSR1_OUTPUT=0, LFSR2_OUTPUT=0, CARRIER_FREQ=carrier_freq)
    words = run_channel(registers, beams).dump(0)
    assert trk.signed(words["P_I"], 24) > 40 * slots
    assert abs(trk.signed(words["P_Q"], 24)) < 5 * slots


def test_channel_registers():
    channel = trk.Channel()
    channel.write("CODE_FREQ", 0xFFFFFFFF)
    assert channel.read(0x02) == 0x3FFFFFFF
    channel.write("SEC_CONFIG", 0xFFFFFFFF)
    assert channel.read("SEC_CONFIG") == 0x1FFF00FF
    channel.write("CONTROL", 0xFFFFFFFF)
    assert channel.read("CONTROL") == 0x7F | trk.CONTROL_ARMED
    assert channel.read(0x11) == 0
    assert channel.read(0x2E) == 0
    assert channel.read(0x2F) == 0
    assert channel.read(0x3F) == 0
    channel.write("P_I", 5)
    assert channel.read("P_I") == 0

    # Access CODE_DATA with the address stepping and wrapping at 256
    channel.write("CODE_ADDR", 254)
    for word in [0x11111111, 0x22222222, 0x33333333]:
        channel.write("CODE_DATA", word)
    assert channel.read("CODE_ADDR") == 1
    assert channel.sram[254] == 0x11111111
    assert channel.sram[0] == 0x33333333
    channel.write("CODE_ADDR", 255)
    assert channel.read("CODE_DATA") == 0x22222222
    assert channel.read("CODE_DATA") == 0x33333333
    assert channel.read("CODE_ADDR") == 1

    channel.reset()
    assert channel.read("CONTROL") == 0
    assert channel.read("CODE_ADDR") == 0


def test_integrator_wrap():
    registers = dict(trk.gps_ca(1), LFSR1_OUTPUT=0, LFSR2_OUTPUT=0)
    words = run_channel(registers, [trk.pack_beam(-7, 0)] * 10).dump(255)
    assert words["VL_I"] == (255 << 24) | (2**24 - 490)
    assert words["VL_Q"] == (255 << 24) | 70


# Wrap flag and chip revision

# Constant code and carrier index 0, so that every slot adds the same product to every integrator
CONSTANT_INDEX_ZERO = dict(trk.gps_ca(1), LFSR1_OUTPUT=0, LFSR2_OUTPUT=0, CARRIER_FREQ=0)
FULL_SCALE = trk.pack_beam(7, 7)
FULL_SCALE_NEGATIVE = trk.pack_beam(-7, -7)
FULL_SCALE_SLOTS = 149_797


def started_channel(registers=CONSTANT_INDEX_ZERO, release=trk.LATEST_RELEASE):
    channel = trk.Channel(release=release)
    channel.configure(registers)
    channel.write("CONTROL", registers.get("CONTROL", 0) | trk.CONTROL_ENABLE)
    channel.dump(0)
    return channel


def run_slots(channel, word, slots):
    for _ in range(slots):
        channel.step(word)


def wrapped_channel(release=trk.LATEST_RELEASE):
    # Preset the integrators one slot short of the wrap of full-scale input, then add that slot
    channel = started_channel(release=release)
    channel.integrators = [56 * (FULL_SCALE_SLOTS - 1), 42 * (FULL_SCALE_SLOTS - 1)] * 5
    channel.step(FULL_SCALE)
    return channel


def wrap_bit(words):
    return words["DUMP_STATUS"] & trk.DUMP_STATUS_WRAP


def check_full_scale(word, product_i, product_q):
    # Dump a copy one slot before the wrap, then the channel at the wrap
    channel = started_channel()
    run_slots(channel, word, FULL_SCALE_SLOTS - 1)
    before = copy.deepcopy(channel).dump(1)
    channel.step(word)
    after = channel.dump(1)
    print(f"product {product_i}: P_I 0x{before['P_I']:08x} after {FULL_SCALE_SLOTS - 1} slots, "
          f"0x{after['P_I']:08x} after {FULL_SCALE_SLOTS}, DUMP_STATUS 0x{after['DUMP_STATUS']:08x}")

    for words, slots, wrap in [(before, FULL_SCALE_SLOTS - 1, 0), (after, FULL_SCALE_SLOTS, 1)]:
        assert words["DUMP_STATUS"] == (1 << 24) | wrap, slots
        for tap in trk.TAP_NAMES:
            assert words[tap + "_I"] == (1 << 24) | (product_i * slots) & trk.INTEGRATOR_MASK
            assert words[tap + "_Q"] == (1 << 24) | (product_q * slots) & trk.INTEGRATOR_MASK
    assert channel.read("DUMP_STATUS") == after["DUMP_STATUS"]


def test_wrap_full_scale():
    assert trk.largest_product(0) == 7 * 7 + 7 * 1 == 56
    assert trk.slots_to_wrap(56) == FULL_SCALE_SLOTS
    assert 56 * (FULL_SCALE_SLOTS - 1) == 8_388_576
    assert 56 * FULL_SCALE_SLOTS == 8_388_632
    assert trk.slots_to_wrap(70) == 119_838
    check_full_scale(FULL_SCALE, 56, 42)


def test_wrap_full_scale_negative():
    assert trk.slots_to_wrap(-56) == FULL_SCALE_SLOTS
    check_full_scale(FULL_SCALE_NEGATIVE, -56, -42)


def test_integrator_addition_bounds():
    high = 2**23 - 1
    low = -2**23
    cases = [
        (high - 5, 5, high, False), (high - 5, 6, low, True), (high, 0, high, False),
        (low + 5, -5, low, False), (low + 5, -6, high, True), (low, 0, low, False),
        (high, -70, high - 70, False), (low, 70, low + 70, False), (-1, 1, 0, False),
    ]
    for integrator, term, total, wrapped in cases:
        assert trk.integrate(integrator & trk.INTEGRATOR_MASK, term) == (total & trk.INTEGRATOR_MASK, wrapped)
        assert trk.integrate(integrator, term) == (total & trk.INTEGRATOR_MASK, wrapped)


def test_wrap_any_integrator():
    # Preset one integrator at a time so that one slot takes it to 2**23 - 1 or one past it
    terms = [56, 42] * 5
    for index, term in enumerate(terms):
        for margin, wrap in [(0, 0), (1, 1)]:
            channel = started_channel()
            channel.integrators[index] = 2**23 - 1 - term + margin
            channel.step(FULL_SCALE)
            words = channel.dump(1)
            assert wrap_bit(words) == wrap, (trk.DUMP_REGISTERS[index], margin)
    print(f"each of the {len(terms)} integrators sets WRAP alone")


def test_wrap_held_and_restarted():
    # Hold WRAP through the additions after the wrap, none of which wraps again
    channel = wrapped_channel()
    run_slots(channel, FULL_SCALE, 1000)
    words = channel.dump(1)
    assert trk.signed(words["P_I"], 24) == 56 * (FULL_SCALE_SLOTS + 1000) - 2**24
    assert wrap_bit(words) == 1

    # Restart with the integrators, so the next integration stays one slot short of a wrap
    run_slots(channel, FULL_SCALE, FULL_SCALE_SLOTS - 1)
    words = channel.dump(2)
    assert words["DUMP_STATUS"] == 2 << 24
    assert words["P_I"] == (2 << 24) | 56 * (FULL_SCALE_SLOTS - 1)
    print("WRAP held to the end of the integration, clear in the next")


def test_wrap_not_running():
    channel = trk.Channel()
    run_slots(channel, FULL_SCALE, 10)
    assert channel.dump(5)["DUMP_STATUS"] == 5 << 24

    # Stop a channel that wraps in its last integration
    channel = wrapped_channel()
    channel.write("CONTROL", channel.read("CONTROL") & ~trk.CONTROL_ENABLE)
    assert channel.dump(1)["DUMP_STATUS"] == (1 << 24) | trk.DUMP_STATUS_WRAP
    assert not channel.running
    for epoch in (2, 3):
        run_slots(channel, FULL_SCALE, 10)
        words = channel.dump(epoch)
        assert words["DUMP_STATUS"] == epoch << 24
        assert words["P_I"] == epoch << 24
    print("a stopped channel dumps WRAP = 0")


def test_wrap_soft_reset():
    channel = wrapped_channel()
    channel.dump(1)
    assert channel.read(trk.DUMP_STATUS) == (1 << 24) | trk.DUMP_STATUS_WRAP
    channel.reset()
    assert channel.read(trk.DUMP_STATUS) == 0

    # Reset in the middle of an integration that has wrapped
    channel = wrapped_channel()
    channel.reset()
    assert channel.dump(1)["DUMP_STATUS"] == 1 << 24
    print("soft reset clears the dump and the integration's flag")


def test_dump_status_register():
    channel = trk.Channel()
    for epoch in (255, 256, 300):
        channel.dump(epoch)
        assert channel.read(0x2E) == (epoch % 256) << 24
        assert channel.read("DUMP_STATUS") == channel.read(0x2E)

    # Carry the epoch of the other dump words
    channel = wrapped_channel()
    words = channel.dump(0x1A7)
    assert words["DUMP_STATUS"] == 0xA7000001
    assert words["DUMP_STATUS"] >> 24 == words["P_I"] >> 24 == words["CODE_CHIP"] >> 24
    channel.write("DUMP_STATUS", 0)
    channel.write(0x2E, 0)
    assert channel.read(0x2E) == 0xA7000001

    # Release 2.1 has no DUMP_STATUS, and its other dump words are the same
    older = wrapped_channel(release="2.1")
    older_words = older.dump(0x1A7)
    assert older.read(0x2E) == 0
    assert "DUMP_STATUS" not in older_words
    assert older_words == {name: words[name] for name in trk.DUMP_REGISTERS}
    print(f"DUMP_STATUS 0x{words['DUMP_STATUS']:08x} at epoch 0x1A7")


def test_chip_id():
    assert trk.chip_id() == 0x54524B02
    assert trk.chip_id("2.2") == 0x54524B02
    for release in ("1.0", "1.1", "2.0", "2.1"):
        assert trk.chip_id(release) == 0x54524B01, release
        assert not trk.has_dump_status(release)
    assert trk.has_dump_status("2.2")
    print(f"ID 0x{trk.chip_id():08x}, revision {trk.chip_id() & 0xFF}")


def test_helper_frequencies():
    assert trk.gps_ca(1)["CODE_FREQ"] == round(1.023e6 / 152e6 * 2**32)
    assert trk.galileo_e5a_i(1)["CODE_FREQ"] < 2**30
    assert trk.frequency_word(-1e6) == 2**32 - round(1e6 / 152e6 * 2**32)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    passed = 0
    failed = 0
    for name, test in tests:
        print(f"running {name}", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
