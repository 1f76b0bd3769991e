import random

from model import blt_model


def hand_lfsr_step(value):
    bits = [(value >> i) & 1 for i in range(16)]
    feedback = bits[0] ^ bits[2] ^ bits[3] ^ bits[5]
    return value // 2 + feedback * 32768


def hand_ranks(window):
    result = []
    for i in range(len(window)):
        below = sum(1 for j in range(len(window)) if window[j] < window[i])
        tied_before = sum(1 for j in range(i) if window[j] == window[i])
        result.append(below + tied_before)
    return result


def test_lfsr_first_values():
    # 0xace1: bits 0, 2, 3, 5 are 1, 0, 0, 1, so the new bit 15 is 0 and the value halves
    expected = [0xACE1, 0x5670, 0xAB38, 0x559C, 0x2ACE, 0x1567, 0x8AB3, 0x4559]
    value = blt_model.LFSR_SEED
    seen = [value]
    for _ in range(len(expected) - 1):
        value = blt_model.lfsr_next(value)
        seen.append(value)
    assert seen == expected

    value = 0xACE1
    for _ in range(1000):
        assert blt_model.lfsr_next(value) == hand_lfsr_step(value)
        value = hand_lfsr_step(value)


def test_lfsr_period():
    value = blt_model.lfsr_next(blt_model.LFSR_SEED)
    period = 1
    while value != blt_model.LFSR_SEED:
        value = blt_model.lfsr_next(value)
        period += 1
    assert period == 65535


def test_dither_fields():
    assert blt_model.dither(0xACE1, 4) == (0x1, 0xC)
    assert blt_model.dither(0xACE1, 7) == (0x61, 0x2C)
    assert blt_model.dither(0xACE1, 1) == (1, 0)
    assert blt_model.dither(0xACE1, 0) == (1, 0)
    assert blt_model.dither(0x5670, 4) == (0x0, 0x6)


def test_deviation():
    assert blt_model.deviation(1990, 2000) == -10
    assert blt_model.deviation(0, 4095) == -4095
    assert blt_model.deviation(4095, 0) == 4095
    assert blt_model.result_word(-10, False, 0, False, 5) & 0x1FFF == 0x1FF6
    assert blt_model.result_word(-4095, False, 0, False, 5) & 0x1FFF == 0x1001


def test_pulse_threshold():
    # k = 9.0 and v = 1.0 give 144 * 16 = 2304, and dev 3 gives 9 * 256 = 2304, not above it
    assert not blt_model.pulse_test(3, 16, 0x90)
    assert not blt_model.pulse_test(-3, 16, 0x90)
    assert blt_model.pulse_test(4, 16, 0x90)
    assert blt_model.pulse_test(-4, 16, 0x90)
    assert blt_model.pulse_test(3, 16, 0x80)
    assert blt_model.pulse_test(1, 0, 0x90)
    assert not blt_model.pulse_test(0, 0, 0x90)
    # 255 * 65535 = 16711425 lies between 255**2 * 256 and 256**2 * 256
    assert not blt_model.pulse_test(255, 0xFFFF, 0xFF)
    assert blt_model.pulse_test(256, 0xFFFF, 0xFF)


def test_variance_update():
    # v 4.0, dev 1: d = 16 - 64 = -48, (-48 + 5) >> 4 = floor(-2.6875) = -3
    assert blt_model.update_variance(64, 1, 5, 4, 16) == 61
    # v 1.25, dev 0: -20 >> 4 = -2
    assert blt_model.update_variance(20, 0, 0, 4, 16) == 18
    # floor at vmin 1.0
    assert blt_model.update_variance(17, 0, 0, 4, 16) == 16
    assert blt_model.update_variance(17, 0, 0, 4, 0) == 15
    # d = 144 - 16 = 128, (128 + 1) >> 4 = 8
    assert blt_model.update_variance(16, 3, 1, 4, 16) == 24
    # shift 0 acts as 1: (0 - 40 + 1) >> 1 = -20
    assert blt_model.update_variance(40, 0, 1, 0, 0) == 20
    # saturation: d = 160000 - 65520 = 94480, (94480 + 1) >> 1 = 47240
    assert blt_model.update_variance(0xFFF0, 100, 1, 1, 16) == 0xFFFF
    # shift 7, v 63: with r 64 the step is (-63 + 64) >> 7 = 0, with r 0 it is -1
    assert blt_model.update_variance(63, 0, 64, 7, 16) == 63
    assert blt_model.update_variance(63, 0, 0, 7, 16) == 62


def test_midrange():
    tail = [2000, 2003, 1998, 2001, 2002, 1999, 2000]
    # lo 1998 and hi 2005: 4003 rounds up to 2002
    assert blt_model.midrange(tail, 2005) == (1998 + 2005 + 1) // 2
    assert blt_model.midrange(tail, 2005) == 2002
    # lo 1990 and hi 2003: (3993 + 1) >> 1 = 1997
    assert blt_model.midrange(tail, 1990) == 1997
    # an even sum needs no rounding: (1998 + 2004) / 2 = 2001
    assert blt_model.midrange(tail, 2004) == 2001
    assert blt_model.midrange([0] * 7, 4095) == 2048
    assert blt_model.midrange([4095] * 7, 4095) == 4095
    assert blt_model.midrange([0] * 7, 1) == 1
    assert blt_model.midrange([0] * 7, 0) == 0


def test_block_value():
    # 32007 / 16 = 2000.44 and 32008 / 16 = 2000.5, which rounds up
    assert blt_model.block_value(32007) == 2000
    assert blt_model.block_value(32008) == 2001
    assert blt_model.block_value(32023) == 2001
    assert blt_model.block_value(32024) == 2002
    assert blt_model.block_value(7) == 0
    assert blt_model.block_value(8) == 1
    # 16 values of 4095 give 65520, and (65520 + 8) >> 4 = 4095 stays in 12 bits
    assert blt_model.block_value(16 * 4095) == 4095
    # low 12 bits only: (65535 + 2000 + 8) >> 4 = 4221 = 4096 + 125
    assert blt_model.block_value(65535 + 2000) == 125


def test_block_and_window():
    channel = blt_model.Channel(2000, 16, 30000, [2000] * 7, list(range(100, 132)))
    config = blt_model.Config(0, 4, 0x90, 16)

    # midrange (2000 + 2002 + 1) >> 1 = 2001
    blt_model.process_sample(channel, 2002, 2, 0, config)
    assert channel.block_sum == 32001
    assert channel.window == list(range(100, 132))

    # (30007 + 2001 + 8) >> 4 = 32016 >> 4 = 2001, where the floor would give 2000
    channel.block_sum = 30007
    blt_model.process_sample(channel, 2002, 3, 0, config)
    assert channel.block_sum == 0
    assert channel.window == list(range(101, 132)) + [2001]
    assert channel.next_baseline == 101
    assert channel.baseline == 2000
    assert channel.tail == [2000] * 5 + [2002, 2002]

    # (30006 + 2001 + 8) >> 4 = 32015 >> 4 = 2000
    channel.block_sum = 30006
    blt_model.process_sample(channel, 2002, 3, 0, config)
    assert channel.window == list(range(102, 132)) + [2001, 2000]


def test_block_sum_of_an_inconsistent_image():
    config = blt_model.Config(31, 4, 0x90, 16)

    # 0xffff + 2000 = 67535, kept modulo 2**16 as 1999
    channel = blt_model.Channel(2000, 16, 0xFFFF, [2000] * 7, [0] * 32)
    blt_model.process_sample(channel, 2000, 0, 0, config)
    assert channel.block_sum == 1999

    # (67535 + 8) >> 4 = 4221, whose low 12 bits are 125
    channel = blt_model.Channel(2000, 16, 0xFFFF, [2000] * 7, [0] * 32)
    blt_model.process_sample(channel, 2000, 3, 0, config)
    assert channel.block_sum == 0
    assert channel.window == [0] * 31 + [125]
    assert channel.next_baseline == 125


def test_ranks_with_ties():
    window = [100] * 32
    window[3] = 50
    window[7] = 50
    window[10] = 200
    expected = hand_ranks(window)
    assert expected[3] == 0
    assert expected[7] == 1
    assert expected[0] == 2
    assert expected[8] == 8
    assert expected[11] == 10
    assert expected[31] == 30
    assert expected[10] == 31
    assert blt_model.ranks(window) == expected
    assert blt_model.quantile(window, 1) == 50
    assert blt_model.quantile(window, 2) == 100
    assert blt_model.quantile(window, 31) == 200


def test_ranks_random_windows():
    generator = random.Random(5)
    for _ in range(300):
        window = [generator.randrange(6) for _ in range(32)]
        ranks = blt_model.ranks(window)
        assert ranks == hand_ranks(window)
        assert sorted(ranks) == list(range(32))
        for rank in (0, 8, 31):
            assert blt_model.quantile(window, rank) == sorted(window)[rank]


def test_state_word_fields():
    channel = blt_model.Channel(0x123, 0x4567, 0x89AB, [0x100 + j for j in range(7)], [0])
    word = channel.state_word()
    assert word & 0xFFF == 0x123
    assert (word >> 12) & 0xFFFF == 0x4567
    assert (word >> 28) & 0xFFFF == 0x89AB
    for j in range(7):
        assert (word >> (44 + 12 * j)) & 0xFFF == 0x100 + j
    assert word >> 116 == 0x106
    assert word == 0x106_105_104_103_102_101_100_89AB_4567_123


def test_window_word_fields():
    window = [0xA00 + i for i in range(32)]
    word = blt_model.pack_window(window)
    assert word & 0xFFF == 0xA00
    assert (word >> 120) & 0xFFF == 0xA0A
    assert word >> 372 == 0xA1F
    assert word < 1 << 384
    assert blt_model.unpack_window(word) == window


def test_image_round_trip():
    generator = random.Random(9)
    beats = [generator.getrandbits(128) for _ in range(512)]
    for n in range(128):
        state = beats[4 * n]
        block_sum = (state >> 28) & 0xFFFF
        beats[4 * n] = state & ~(0xFFFF << 28) | (block_sum % 49141) << 28
    channels = blt_model.channels_from_image(beats)
    assert blt_model.image_from_channels(channels) == beats
