"""Reference model unit tests"""

import pytest

import inter_model as m

BASE = [0x0010_0000, 0x0020_0000, 0x0030_0000, 0x0040_0000]
CHROMA = [0x0050_0000, 0x0060_0000, 0x0070_0000, 0x0080_0000]

# Irregular reference rows, hand-worked below
ROW = [3, 900, 17, 512, 1023, 0, 256, 77]
ROW_2D = [3, 900, 17, 512, 1000, 0, 256, 77]


def config(**changes):
    values = dict(
        width=128,
        height=64,
        luma_stride=8,
        chroma_stride=16,
        lcu_stride=2,
        luma_base=list(BASE),
        chroma_base=list(CHROMA),
    )
    values.update(changes)
    return m.Config(**values)


def picture(**changes):
    return m.Picture(config(**changes), m.Memory())


def filter_one(window, fx, fy, taps, before):
    return m.Picture.interpolate(window, 1, 1, fx, fy, taps, before)[0][0]


def check_luma_positions(taps):
    # horizontal only: sum >> 2
    assert filter_one([ROW] * 8, 1, 0, taps, 3) == 13184  # 52739 >> 2
    assert filter_one([ROW] * 8, 2, 0, taps, 3) == 16439  # 65757 >> 2
    assert filter_one([ROW] * 8, 3, 0, taps, 3) == 17891  # 71564 >> 2

    # vertical only: (R << 4) summed, >> 6
    column = [[v] * 8 for v in ROW]
    assert filter_one(column, 0, 1, taps, 3) == 13184  # 843824 >> 6
    assert filter_one(column, 0, 2, taps, 3) == 16439
    assert filter_one(column, 0, 3, taps, 3) == 17891


# Filters
def test_filter_sums():
    for taps in list(m.LUMA_TAPS.values()) + list(m.CHROMA_TAPS.values()):
        assert sum(taps) == 64


def test_luma_each_position():
    check_luma_positions(m.LUMA_TAPS)


def test_luma_full_sample():
    window = [ROW] * 8
    assert filter_one(window, 0, 0, m.LUMA_TAPS, 3) == 512 << 4


def test_luma_two_dimensional():
    # rows alternate ROW_2D and its reverse: h = 13075 and 17563 (fx = 1)
    reverse = ROW_2D[::-1]
    window = [ROW_2D if r % 2 == 0 else reverse for r in range(8)]
    horizontal = m.Picture.interpolate(window, 1, 8, 1, 0, {1: m.LUMA_TAPS[1]}, 0)
    assert [row[0] for row in horizontal] == [13075, 17563] * 4

    # fy = 3 rounds the sums 52302 and 70253 first: 53 * 13076 + 11 * 17563 = 886221, >> 6
    assert filter_one(window, 1, 3, m.LUMA_TAPS, 3) == 13847
    assert m.clip10((13847 + 8) >> 4) == 865


def test_luma_horizontal_range():
    high = [0, 1023, 0, 1023, 1023, 0, 1023, 0]
    low = [1023, 0, 1023, 0, 0, 1023, 0, 1023]
    assert filter_one([high] * 8, 2, 0, m.LUMA_TAPS, 3) == 22506
    assert filter_one([low] * 8, 2, 0, m.LUMA_TAPS, 3) == -6138


def test_luma_vertical_saturates():
    high = [0, 1023, 0, 1023, 1023, 0, 1023, 0]
    low = [1023, 0, 1023, 0, 0, 1023, 0, 1023]

    # h column -6138, 22506, ... gives 2127840 >> 6 = 33247, saturated
    window = [low, high, low, high, high, low, high, low]
    assert filter_one(window, 2, 2, m.LUMA_TAPS, 3) == 32767

    # the opposite pattern stays inside 16 bits: -1080288 >> 6
    window = [high, low, high, low, low, high, low, high]
    assert filter_one(window, 2, 2, m.LUMA_TAPS, 3) == -16880


def test_chroma_each_position():
    row = ROW[:4]
    expected = {1: 13972, 2: 12531, 3: 10293, 4: 7738, 5: 5182, 6: 2844, 7: 1101}
    for position, value in expected.items():
        assert filter_one([row] * 4, position, 0, m.CHROMA_TAPS, 1) == value
        column = [[v] * 4 for v in row]
        assert filter_one(column, 0, position, m.CHROMA_TAPS, 1) == value


def test_wrong_tap_is_caught():
    wrong = dict(m.LUMA_TAPS)
    wrong[1] = (-1, 4, -10, 58, 18, -7, 3, -1)
    with pytest.raises(AssertionError):
        check_luma_positions(wrong)


# Scaling
def test_scaling():
    assert config().recip == [[16384, 8192, 5461, 4096], [16384, 8192, 5461, 4096]]
    assert m.factor(2, 8192) == 16384
    assert m.scale(100, 8192) == 50  # 819200 + 8192 >> 14
    assert m.scale(7, m.factor(3, 8192)) == 11  # 172032 + 8192 >> 14
    assert m.scale(300, m.factor(1, 5461)) == 100


def test_scaling_rounds_magnitude():
    # the neighbor rule rounds |m|, so halves go away from zero
    assert m.scale(1, 8192) == 1
    assert m.scale(-1, 8192) == -1
    assert m.scale(-3, 8192) == -2
    assert m.scale(-5, 4096) == -1

    # the signed rule rounds toward plus infinity
    assert m.rescale(1, 8192) == 1
    assert m.rescale(-1, 8192) == 0
    assert m.rescale(-3, 8192) == -1
    assert m.rescale(-5, 4096) == -1


def test_scaling_limits():
    assert m.factor(511, 16384) == 8372224
    assert m.scale(32767, m.factor(2, 16384)) == 32767
    assert m.scale(-32768, m.factor(2, 16384)) == -32768
    assert m.clip16(-m.rescale(-32768, 16384)) == 32767
    assert m.clip16(m.temporal(-32768, 4, 16384)) == -32768


def test_same_distance_is_scaled():
    # 3 * 5461 = 16383, so a large vector loses one step; at 2 or 4 it comes back exactly
    assert m.scale(10000, m.factor(3, 5461)) == 9999
    assert m.scale(-10000, m.factor(3, 5461)) == -9999
    assert m.scale(8192, m.factor(3, 5461)) == 8192
    assert m.scale(32767, m.factor(4, 4096)) == 32767

    pic = picture(dist=[[3, 2, 3, 4], [1, 2, 3, 4]])
    set_motion(pic, 0, 1, ((0, 10000, -10000), None))
    pu = m.Pu(x8=1, y8=1, wlog=0, hlog=0, mode=m.FORWARD)
    assert pic.predictor(pu, 0, 0) == (9999, -9999)


def test_temporal_rounding():
    # (R * (1 + |m| * t) - 1) >> 14 with its sign
    assert m.temporal(1, 1, 8192) == 0
    assert m.temporal(3, 1, 8192) == 1
    assert m.temporal(-3, 1, 8192) == -1
    assert m.temporal(100, 1, 8192) == 50
    assert m.temporal(0, 5, 8192) == 0


# Vector prediction
def set_motion(pic, x8, y8, entry):
    pic.motion[(x8, y8)] = entry
    pic.decoded.add((x8, y8))


def test_predictor_rule():
    pic = picture()
    pu = m.Pu(x8=1, y8=1, wlog=0, hlog=0, mode=m.FORWARD)

    # three candidates: x by the least difference, y with B of the other sign
    set_motion(pic, 0, 1, ((0, 1, 5), None))
    set_motion(pic, 1, 0, ((0, 3, -2), None))
    set_motion(pic, 2, 0, ((0, 2, 9), None))
    assert pic.predictor(pu, 0, 0) == (2, 7)

    # two candidates, the third counts as zero
    set_motion(pic, 0, 1, ((0, 4, 4), None))
    set_motion(pic, 1, 0, ((0, 8, -8), None))
    set_motion(pic, 2, 0, (None, None))
    assert pic.predictor(pu, 0, 0) == (6, 2)

    # one candidate is taken as it is
    set_motion(pic, 0, 1, (None, None))
    set_motion(pic, 1, 0, ((0, 7, -7), None))
    assert pic.predictor(pu, 0, 0) == (7, -7)

    # none
    set_motion(pic, 1, 0, (None, None))
    assert pic.predictor(pu, 0, 0) == (0, 0)


def test_predictor_component():
    # one value of the other sign: the average of the two others
    assert m.predict_component(-4, 6, 10) == 8
    assert m.predict_component(6, -4, 10) == 8
    assert m.predict_component(6, 10, -4) == 8
    assert m.predict_component(4, -6, -11) == -8

    # zero has no sign
    assert m.predict_component(0, 5, -5) == 2

    # ties go to (a, b), then (b, c)
    assert m.predict_component(2, 6, 10) == 4
    assert m.predict_component(0, 10, 5) == 7
    assert m.predict_component(10, 0, 5) == 2

    # the average divides toward zero
    assert m.predict_component(-3, -6, -20) == -4
    assert m.predict_component(-1, 0, 50) == 0
    assert m.predict_component(-32768, -32768, 32767) == -32768


def test_predictor_scales_other_reference():
    pic = picture(dist=[[1, 2, 3, 4], [1, 2, 3, 4]])
    pu = m.Pu(x8=1, y8=1, wlog=0, hlog=0, mode=m.FORWARD)
    set_motion(pic, 0, 1, ((1, 40, -40), None))
    assert pic.predictor(pu, 0, 0) == (20, -20)
    assert pic.predictor(pu, 0, 1) == (40, -40)


def test_c_replaced_by_d():
    pic = picture()
    pu = m.Pu(x8=1, y8=1, wlog=0, hlog=0, mode=m.FORWARD)
    set_motion(pic, 0, 0, ((0, 6, 6), None))
    set_motion(pic, 1, 0, ((0, 4, 4), None))
    set_motion(pic, 0, 1, ((0, 8, 8), None))

    # C (2, 0) not yet decoded: D takes its place (8, 4, 6)
    assert pic.predictor(pu, 0, 0) == (5, 5)

    # once decoded, C is used (8, 4, 100)
    set_motion(pic, 2, 0, ((0, 100, 100), None))
    assert pic.predictor(pu, 0, 0) == (6, 6)


def test_c_outside_or_in_row_above():
    pic = picture(height=128)

    # C beyond the right edge: D
    pu = m.Pu(x8=15, y8=9, wlog=0, hlog=0, mode=m.FORWARD)
    set_motion(pic, 14, 9, ((0, 1, 1), None))
    set_motion(pic, 15, 8, ((0, 2, 2), None))
    set_motion(pic, 14, 8, ((0, 3, 3), None))
    assert pic.predictor(pu, 0, 0) == (1, 1)

    # C in the LCU row above is decoded
    pu = m.Pu(x8=7, y8=8, wlog=0, hlog=0, mode=m.FORWARD)
    set_motion(pic, 6, 8, ((0, 1, 1), None))
    set_motion(pic, 7, 7, ((0, 5, 5), None))
    set_motion(pic, 8, 7, ((0, 9, 9), None))
    set_motion(pic, 6, 7, ((0, 3, 3), None))
    assert pic.predictor(pu, 0, 0) == (3, 3)


def test_intra_neighbor_is_available_without_motion():
    pic = picture()
    pu = m.Pu(x8=1, y8=1, wlog=0, hlog=0, mode=m.FORWARD)
    set_motion(pic, 0, 1, ((0, 10, 10), None))
    set_motion(pic, 1, 0, ((0, 20, 20), None))
    set_motion(pic, 2, 0, (None, None))
    set_motion(pic, 0, 0, ((0, 16, 16), None))

    # intra C keeps D out: (10, 20, 0), where D would give (10, 20, 16)
    assert pic.predictor(pu, 0, 0) == (15, 15)


# Modes
def test_direct_b_picture():
    col_base = 0x1000
    entries = [0] * 64
    entries[3 * 16 + 4] = m.col_entry(100, -60, 8192)
    pic = m.Picture(config(b_picture=1, col_base=col_base), m.Memory(col_base, entries))
    pu = m.Pu(x8=9, y8=10, wlog=0, hlog=0, mode=m.SKIP)
    hyps = pic.derive(pu)
    assert hyps == [m.Hypothesis(0, 0, 50, -30), m.Hypothesis(1, 0, -50, 30)]
    assert pic.motion[(9, 10)] == ((0, 50, -30), (0, -50, 30))

    # invalid collocated entry, no neighbors
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.SKIP)
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 0, 0), m.Hypothesis(1, 0, 0, 0)]


def test_symmetric():
    pic = picture(b_picture=1, dist=[[1, 2, 3, 4], [3, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.SYMMETRIC, ref0=1, mvd0=(10, -7))
    assert pic.derive(pu) == [m.Hypothesis(0, 1, 10, -7), m.Hypothesis(1, 0, -15, 10)]
    assert pic.motion[(0, 0)] == ((1, 10, -7), (0, -15, 10))


def test_dual_hypothesis():
    pic = picture(dist=[[1, 2, 3, 4], [1, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.DUAL, ref0=0, ref1=2, mvd0=(5, -5))
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 5, -5), m.Hypothesis(0, 2, 15, -15)]
    assert pic.motion[(0, 0)] == ((0, 5, -5), None)


def test_vector_sum_saturates():
    pic = picture()
    set_motion(pic, 0, 0, ((0, 30000, -30000), None))
    pu = m.Pu(x8=1, y8=0, wlog=0, hlog=0, mode=m.FORWARD, mvd0=(5000, -5000))
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 32767, -32768)]


# Picture edges
def luma_sample(buffer, x, y):
    # 128 wide: 8 lines per line row
    address = BASE[buffer] + (y >> 2) * 8 * 128 + (x >> 4) * 128 + (y & 3) * 32 + (x & 15) * 2
    return m.hash16(address) & 0x3FF


def cb_sample(buffer, x, y):
    address = CHROMA[buffer] + (y >> 2) * 16 * 64 + (x >> 2) * 64 + (y & 3) * 16 + (x & 3) * 4
    return m.hash16(address) & 0x3FF


def test_luma_address():
    assert luma_sample(0, 0, 5) == m.hash16(0x0010_0420) & 0x3FF
    pic = picture()
    assert pic.luma_window(0, 127, 5, 1, 1) == [[m.hash16(0x0010_0000 + 1024 + 7 * 128 + 32 + 30) & 0x3FF]]
    assert pic.chroma_window(1, 1, 5, 6, 1, 1) == [[m.hash16(0x0060_0000 + 1024 + 64 + 32 + 4 + 2) & 0x3FF]]


@pytest.mark.parametrize(
    "mv, edge",
    [((-4000, 0), "left"), ((4000, 0), "right"), ((0, -4000), "top"), ((0, 4000), "bottom")],
)
def test_clamp_at_edges(mv, edge):
    pic = picture()
    pu = m.Pu(x8=4, y8=2, wlog=0, hlog=0, mode=m.FORWARD, mvd0=mv)
    luma, cb, _ = pic.predict(pu, pic.derive(pu))
    for y in range(8):
        for x in range(8):
            rx = {"left": 0, "right": 127}.get(edge, 32 + x)
            ry = {"top": 0, "bottom": 63}.get(edge, 16 + y)
            assert luma[y][x] == luma_sample(0, rx, ry)
    for y in range(4):
        for x in range(4):
            rx = {"left": 0, "right": 63}.get(edge, 16 + x)
            ry = {"top": 0, "bottom": 31}.get(edge, 8 + y)
            assert cb[y][x] == cb_sample(0, rx, ry)


def test_clamp_one_sample_outside():
    pic = picture()
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.FORWARD, mvd0=(-4, 0))
    luma, _, _ = pic.predict(pu, pic.derive(pu))
    assert luma[3][0] == luma_sample(0, 0, 3)
    assert luma[3][1] == luma_sample(0, 0, 3)
    assert luma[3][2] == luma_sample(0, 1, 3)


def test_bi_average():
    pic = picture(b_picture=1)
    pu = m.Pu(x8=2, y8=2, wlog=0, hlog=0, mode=m.BI, ref0=0, ref1=1)
    hyps = pic.derive(pu)
    luma, _, _ = pic.predict(pu, hyps)
    a = luma_sample(0, 16, 17)
    b = luma_sample(1, 16, 17)
    assert luma[1][0] == (a + b + 1) >> 1


# Output order
def test_order_8x8():
    order = m.output_order(8, 8)
    assert len(order) == 12
    assert order[0] == [(0, x, 0) for x in range(4)] + [(0, x, 1) for x in range(4)]
    assert order[3] == [(0, x, 6) for x in range(4)] + [(0, x, 7) for x in range(4)]
    assert order[4] == [(0, x, 0) for x in range(4, 8)] + [(0, x, 1) for x in range(4, 8)]
    assert order[8] == [(1, 0, 0), (2, 0, 0), (1, 1, 0), (2, 1, 0), (1, 2, 0), (2, 2, 0), (1, 3, 0), (2, 3, 0)]
    assert order[11][0] == (1, 0, 3)


def test_order_16x16():
    order = m.output_order(16, 16)
    assert len(order) == 48
    assert order[8][0] == (0, 4, 0)
    assert order[31] == [(0, x, 14) for x in range(12, 16)] + [(0, x, 15) for x in range(12, 16)]
    assert order[32][:2] == [(1, 0, 0), (2, 0, 0)]
    assert order[33][:2] == [(1, 4, 0), (2, 4, 0)]
    assert order[47][-1] == (2, 7, 7)


def test_order_32x32():
    order = m.output_order(32, 32)
    assert len(order) == 192
    assert order[48][0] == (0, 16, 0)
    assert order[80][0] == (1, 8, 0)
    assert order[96][0] == (0, 0, 16)
    assert order[144][0] == (0, 16, 16)
    assert order[176][0] == (1, 8, 8)
    assert order[191][-1] == (2, 15, 15)


def test_order_units():
    order = m.output_order(64, 16)
    assert len(order) == 4 * 48
    assert order[96][0] == (0, 32, 0)
    assert len(m.output_order(16, 8)) == 16 + 8
    assert len(m.output_order(8, 16)) == 16 + 8
    assert m.output_order(8, 16)[8][0] == (0, 4, 0)


# Words
def test_vector_word():
    pu = m.Pu(x8=3, y8=4, wlog=1, hlog=2, mode=m.BI)
    word = m.pack_vector_word(m.Hypothesis(1, 2, -3, 5), pu, last=True, index=1)
    assert word == 0x0902_00EE_0005_FFFD


def test_intra_word():
    pic = picture()
    pu = m.Pu(x8=1, y8=2, wlog=0, hlog=0, mode=m.INTRA)
    words, beats = pic.decode(pu)
    assert words == [1 << 36 | 1 << 35 | 1 << 38 | 2 << 47]
    assert beats == []


def test_pu_word():
    pu = m.Pu(x8=3, y8=4, wlog=1, hlog=2, mode=m.BI, ref0=1, ref1=2, pic_start=1,
              mvd0=(-1, 2), mvd1=(0x7FFF, -0x8000))
    word = 0x8000_7FFF_0002_FFFF_32E4_0803
    assert pu.pack() == word
    assert m.Pu.unpack(word) == pu


def test_beat_packing():
    assert m.pack_beat([1, 2, 3, 4, 5, 6, 7, 1023]) == 0x03FF_0007_0006_0005_0004_0003_0002_0001


# Memory
def test_hash():
    assert m.hash16(0) == 0
    assert m.hash16(2) == 0x9E37
    assert m.hash16(4) == 0x3C6E
    assert m.hash16(0x2_0000_0004) == 0x3C6E


def test_collocated_region():
    memory = m.Memory(0x80, [0x1111_2222_3333_4444, 0x5555_6666_7777_8888])
    assert memory.read16(0x80) == 0x4444
    assert memory.read16(0x8E) == 0x5555
    assert memory.read64(0x88) == 0x5555_6666_7777_8888
    assert memory.read16(0x90) == m.hash16(0x90)
    assert memory.read16(0x7E) == m.hash16(0x7E)


def test_registers_round_trip():
    cfg = config(b_picture=1, col_base=0x12_3456_7880, dist=[[1, 2, 3, 511], [16, 5, 6, 7]],
                 refmap=[[3, 2, 1, 0], [0, 1, 2, 3]])
    registers = cfg.registers()
    assert m.Config.from_registers(registers) == cfg
    assert registers[m.REFMAP] == 0xE41B
    assert registers[0x0A0 + 4 * 3] == 511
    assert registers[0x0A0 + 4 * 4] == 16
    assert registers[0x080 + 4 * 3] == 32
    assert registers[0x080 + 4 * 4] == 1024
    assert 0x018 not in registers and 0x018 not in m.CONFIG_REGISTERS
    assert not [a for a in m.CONFIG_REGISTERS if 0x0C0 <= a <= 0x0FC]

    # fields are cut to 9 and 15 bits
    registers[0x0A0] = 0xFFFF_FE05
    registers[0x080] = 0xFFFF_8123
    cfg = m.Config.from_registers(registers)
    assert cfg.dist[0][0] == 0x005 and cfg.recip[0][0] == 0x0123


# Stream legality check of the generator
def test_stream_check():
    import gen_cases

    cfg = gen_cases.picture_config(16, 16, 0, gen_cases.plane_bases(0))
    builder = gen_cases.PictureBuilder(cfg, m.Memory(), (1, 0))
    builder.add(0, 0, 8, 8, m.INTRA)
    builder.add(8, 0, 8, 8, m.FORWARD)
    builder.add(0, 8, 16, 8, m.SKIP)
    gen_cases.check_picture(cfg, builder)

    # overlap
    builder.add(8, 8, 8, 8, m.INTRA)
    with pytest.raises(AssertionError):
        gen_cases.check_picture(cfg, builder)

    # out of z-order
    builder = gen_cases.PictureBuilder(cfg, m.Memory(), (1, 0))
    builder.add(8, 0, 8, 8, m.INTRA)
    builder.add(0, 0, 8, 8, m.INTRA)
    builder.add(0, 8, 16, 8, m.INTRA)
    with pytest.raises(AssertionError):
        gen_cases.check_picture(cfg, builder)


# Motion hidden behind intra blocks
def test_hidden_motion_cases():
    import random

    import gen_cases

    segment = gen_cases.hidden_motion_segment(random.Random(1), None)
    assert len(gen_cases.hidden_motion_pus(segment, across=True)) >= 3
    assert gen_cases.hidden_motion_pus(segment, across=False)


@pytest.mark.parametrize("between, hidden", [(m.INTRA, True), (m.FORWARD, False)])
def test_hidden_motion_needs_intra_between(between, hidden):
    import gen_cases

    cfg = gen_cases.picture_config(64, 192, 0, gen_cases.plane_bases(0))
    segment = gen_cases.Segment(cfg.col_base)
    pus = {
        (16, 48): (16, m.FORWARD, dict(mv0=(100, 60))),
        (16, 128): (16, m.FORWARD, {}),
    }
    if between != m.INTRA:
        pus[(16, 112)] = (16, between, dict(mv0=(0, 0)))
    gen_cases.sparse_picture(segment, cfg, (1, 0), pus)
    assert bool(gen_cases.hidden_motion_pus(segment, across=True)) == hidden


# Rules of the standard, worked through the model
class PlantedMemory(m.Memory):
    """Zero everywhere except the planted 16-bit words."""

    def __init__(self, words, col_base=0, col_entries=()):
        super().__init__(col_base, col_entries)
        self.words = words

    def read16(self, address):
        offset = address - self.col_base
        if 0 <= offset < 8 * len(self.col_entries):
            return super().read16(address)
        return self.words.get(address, 0)


def luma_address(buffer, x, y):
    return BASE[buffer] + (y >> 2) * 8 * 128 + (x >> 4) * 128 + (y & 3) * 32 + (x & 15) * 2


def test_two_dimensional_rounding():
    # 57 * 14 = 798: the horizontal step gives 200 where truncation gave 199, so 13 where it gave 12
    window = [[0, 0, 0, 14, 0, 0, 0, 0]] * 8
    assert filter_one(window, 1, 2, m.LUMA_TAPS, 3) == 200
    assert m.clip10((200 + 8) >> 4) == 13
    assert (64 * 200 + 512) >> 10 == 13

    # one fraction alone keeps sum >> 2, which the final step makes (798 + 32) >> 6
    assert filter_one(window, 1, 0, m.LUMA_TAPS, 3) == 199
    assert m.clip10((199 + 8) >> 4) == (798 + 32) >> 6 == 12

    # chroma: 62 * 17 = 1054 gives 264, then 17
    window = [[0, 17, 0, 0]] * 4
    assert filter_one(window, 1, 4, m.CHROMA_TAPS, 1) == 264
    assert m.clip10((264 + 8) >> 4) == 17
    assert filter_one(window, 1, 0, m.CHROMA_TAPS, 1) == 263


def test_two_dimensional_rounding_in_prediction():
    # P picture, 8x8 PU at (16, 16) with vector (1, 2): every row of buffer 0 holds 14 at x = 16
    words = {luma_address(0, 16, y): 14 for y in range(8, 40)}
    pic = m.Picture(config(), PlantedMemory(words))
    pu = m.Pu(x8=2, y8=2, wlog=0, hlog=0, mode=m.FORWARD, mvd0=(1, 2))
    luma, _, _ = pic.predict(pu, pic.derive(pu))
    assert luma[0][0] == 13


def bi_picture(first, second):
    # 8x8 PU at (16, 16), vectors (2, 0): tap 1 of the half-sample filter (4) reads x = 14
    words = {}
    for buffer, samples in ((0, first), (1, second)):
        for k, value in enumerate(samples):
            words[luma_address(buffer, 13 + k, 16)] = value
    pic = m.Picture(config(b_picture=1), PlantedMemory(words))
    pu = m.Pu(x8=2, y8=2, wlog=0, hlog=0, mode=m.BI, ref0=0, ref1=1, mvd0=(2, 0), mvd1=(2, 0))
    hyps = pic.derive(pu)
    luma, _, _ = pic.predict(pu, hyps)
    return [pic.interpolate(pic.luma_window(b, 13, 13, 8, 8), 1, 1, 2, 0, m.LUMA_TAPS, 3)[0][0]
            for b in (0, 1)], luma[0][0]


def test_bi_average_of_rounded_samples():
    # intermediates 8 and 24: (1 + 2 + 1) >> 1 = 2, where (8 + 24 + 16) >> 5 gave 1
    intermediates, sample = bi_picture([0, 8, 0, 0, 0, 0, 0, 0], [0, 24, 0, 0, 0, 0, 0, 0])
    assert intermediates == [8, 24]
    assert sample == 2

    # 20000 and -4000: (1023 + 0 + 1) >> 1 = 512, where 500 came from the sum
    intermediates, sample = bi_picture([0, 0, 0, 1000, 1000, 0, 0, 0], [3, 0, 727, 0, 0, 727, 0, 3])
    assert intermediates == [20000, -4000]
    assert sample == 512


def test_predictor_of_three_neighbors():
    # P picture 32x16, 8x8 PUs on list 0 index 0: (8, 8) has (4, -20), (16, 0) (8, -8), (24, 0) (100, 30)
    pic = picture(width=32, height=16, dist=[[1, 2, 3, 4], [1, 2, 3, 4]])
    set_motion(pic, 1, 1, ((0, 4, -20), None))
    set_motion(pic, 2, 0, ((0, 8, -8), None))
    set_motion(pic, 3, 0, ((0, 100, 30), None))
    pu = m.Pu(x8=2, y8=1, wlog=0, hlog=0, mode=m.FORWARD, mvd0=(0, 0))
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 6, -14)]


def test_predictor_scaling_rounds_magnitude():
    # P picture 16x8, index 0 at distance 1, index 1 at 2; PU (0, 0) on index 1 with (-1, -3)
    pic = m.Picture(config(width=16, height=8, dist=[[1, 2, 3, 4], [1, 1, 1, 1]]), m.Memory())
    assert pic.config.recip[0][1] == 8192
    first = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.FORWARD, ref0=1, mvd0=(-1, -3))
    assert pic.derive(first) == [m.Hypothesis(0, 1, -1, -3)]
    second = m.Pu(x8=1, y8=0, wlog=0, hlog=0, mode=m.FORWARD, ref0=0)
    assert pic.derive(second) == [m.Hypothesis(0, 0, -1, -2)]


def test_temporal_direct_b_picture():
    # B picture 16x16, collocated (1, 3) at distance 2, both lists index 0 at distance 1
    entries = [m.col_entry(1, 3, 16384 // 2)] + [0] * 15
    pic = m.Picture(config(width=16, height=16, b_picture=1, col_base=0x1000, dist=[[1, 1, 1, 1], [1, 1, 1, 1]]),
                    m.Memory(0x1000, entries))
    pu = m.Pu(x8=0, y8=0, wlog=1, hlog=1, mode=m.SKIP)
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 0, 1), m.Hypothesis(1, 0, 0, -1)]


def test_skip_p_picture_is_temporal():
    # P picture 16x16, collocated (6, -10) at distance 4, list 0 index 0 at distance 2
    entries = [m.col_entry(6, -10, 16384 // 4)] + [0] * 15
    pic = m.Picture(config(width=16, height=16, col_base=0x1000, dist=[[2, 1, 1, 1], [1, 1, 1, 1]]),
                    m.Memory(0x1000, entries))
    pu = m.Pu(x8=0, y8=0, wlog=1, hlog=1, mode=m.SKIP)
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 3, -5)]
    assert pic.motion[(1, 1)] == ((0, 3, -5), None)

    # an intra collocated block gives (0, 0), whatever the neighbors hold
    entries[0] = m.col_entry(6, -10, 4096, valid=0)
    pic = m.Picture(config(width=32, height=16, col_base=0x1000, dist=[[2, 1, 1, 1], [1, 1, 1, 1]]),
                    m.Memory(0x1000, entries))
    set_motion(pic, 2, 0, ((0, 40, 40), None))
    assert pic.derive(pu) == [m.Hypothesis(0, 0, 0, 0)]


def test_direct_on_intra_collocated_block():
    # B picture 32x16: PU (0, 0) forward with (12, -8); PU (16, 0) direct on the LCU's second entry, not valid
    entries = [m.col_entry(50, 50, 8192), m.col_entry(50, 50, 8192, valid=0)] + [0] * 14
    pic = m.Picture(config(width=32, height=16, b_picture=1, col_base=0x1000), m.Memory(0x1000, entries))
    first = m.Pu(x8=0, y8=0, wlog=1, hlog=1, mode=m.FORWARD, mvd0=(12, -8))
    assert pic.derive(first) == [m.Hypothesis(0, 0, 12, -8)]
    direct = m.Pu(x8=2, y8=0, wlog=1, hlog=1, mode=m.SKIP)
    assert pic.derive(direct) == [m.Hypothesis(0, 0, 12, -8), m.Hypothesis(1, 0, 0, 0)]


def rectangle_picture():
    # A (3, 4) = (10, 10), B (4, 3) = (20, 20) on index 1, C (6, 3) = (60, 60), D (3, 3) = (90, 90)
    pic = picture(dist=[[1, 1, 1, 1], [1, 1, 1, 1]])
    set_motion(pic, 3, 4, ((0, 10, 10), None))
    set_motion(pic, 4, 3, ((1, 20, 20), None))
    set_motion(pic, 6, 3, ((0, 60, 60), None))
    set_motion(pic, 3, 3, ((0, 90, 90), None))
    return pic


def test_rectangular_halves():
    # vertical split: the left half takes A
    pic = rectangle_picture()
    left = m.Pu(x8=4, y8=4, wlog=0, hlog=1, mode=m.FORWARD)
    assert pic.predictor(left, 0, 0) == (10, 10)

    # the right half takes C, or D in its place
    set_motion(pic, 4, 4, ((0, 30, 30), None))
    set_motion(pic, 4, 3, ((0, 77, 77), None))
    right = m.Pu(x8=5, y8=4, wlog=0, hlog=1, mode=m.FORWARD)
    assert pic.predictor(right, 0, 0) == (60, 60)
    pic.decoded.discard((6, 3))
    assert pic.predictor(right, 0, 0) == (77, 77)

    # horizontal split: the top half takes B, the bottom half takes A
    pic = rectangle_picture()
    set_motion(pic, 4, 3, ((0, 20, 20), None))
    top = m.Pu(x8=4, y8=4, wlog=1, hlog=0, mode=m.FORWARD)
    assert pic.predictor(top, 0, 0) == (20, 20)
    set_motion(pic, 4, 4, ((0, 20, 20), None))
    set_motion(pic, 3, 5, ((0, -10, 40), None))
    bottom = m.Pu(x8=4, y8=5, wlog=1, hlog=0, mode=m.FORWARD)
    assert pic.predictor(bottom, 0, 0) == (-10, 40)


def test_rectangular_half_needs_same_index():
    pic = rectangle_picture()

    # top half: B is on index 1, so the three-value rule gives (10, 20, 60) -> 15
    top = m.Pu(x8=4, y8=4, wlog=1, hlog=0, mode=m.FORWARD)
    assert pic.predictor(top, 0, 0) == (15, 15)
    assert pic.predictor(top, 0, 1) == (20, 20)

    # a square PU never takes one neighbor alone
    square = m.Pu(x8=4, y8=4, wlog=0, hlog=0, mode=m.FORWARD)
    set_motion(pic, 5, 3, ((0, 30, 30), None))
    assert pic.predictor(square, 0, 0) == (15, 15)

    # nor does a direct PU's spatial predictor
    assert pic.predictor(top, 0, 1, split=False) == (15, 15)


def test_second_vectors_round_signed():
    # symmetric: -((mv0 * DIST[1][0] * RECIP[0][ref0] + 8192) >> 14), here t = 1 and 16384 / 2
    pic = picture(b_picture=1, dist=[[2, 3, 3, 4], [1, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.SYMMETRIC, ref0=0, mvd0=(-3, 3))
    assert pic.derive(pu) == [m.Hypothesis(0, 0, -3, 3), m.Hypothesis(1, 0, 1, -2)]

    # 16384 / 3 = 5461 keeps 30000 * 5461 / 16384 at 9999
    pic = picture(b_picture=1, dist=[[3, 2, 3, 4], [1, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.SYMMETRIC, ref0=0, mvd0=(30000, -30000))
    assert pic.derive(pu)[1] == m.Hypothesis(1, 0, -9999, 9999)

    # dual hypothesis: (mv0 * DIST[0][ref1] * RECIP[0][ref0] + 8192) >> 14
    pic = picture(dist=[[2, 1, 3, 4], [1, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.DUAL, ref0=0, ref1=1, mvd0=(-3, 3))
    assert pic.derive(pu) == [m.Hypothesis(0, 0, -3, 3), m.Hypothesis(0, 1, -1, 2)]
    pic = picture(dist=[[3, 1, 3, 4], [1, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.DUAL, ref0=0, ref1=1, mvd0=(30000, -30000))
    assert pic.derive(pu)[1] == m.Hypothesis(0, 1, 9999, -9999)


def test_second_vectors_saturate():
    pic = picture(b_picture=1, dist=[[1, 2, 3, 4], [511, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.SYMMETRIC, ref0=0, mvd0=(-32768, 32767))
    assert pic.derive(pu)[1] == m.Hypothesis(1, 0, 32767, -32768)

    pic = picture(dist=[[1, 511, 3, 4], [1, 1, 1, 1]])
    pu = m.Pu(x8=0, y8=0, wlog=0, hlog=0, mode=m.DUAL, ref0=0, ref1=1, mvd0=(-32768, 100))
    assert pic.derive(pu)[1] == m.Hypothesis(0, 1, -32768, 32767)


def test_collocated_entry_layout():
    assert m.col_entry(-2, 3, 0x7FFF) == 0x0000_FFFF_0003_FFFE
    assert m.col_entry(1, 1, 4096, valid=0) == 0x0000_1000_0001_0001
    entries = [m.col_entry(5, 6, 0x1234) | 0xFFFF << 48] + [0] * 15
    pic = m.Picture(config(col_base=0x2000), m.Memory(0x2000, entries))
    assert pic.collocated(m.Pu(x8=1, y8=1, wlog=0, hlog=0, mode=m.SKIP)) == (1, (5, 6), 0x1234)


def test_large_skip_is_derived_by_quarters():
    # P picture 32x32, one 32x32 skip PU; each 16x16 quarter has its own collocated entry
    entries = [0] * 16
    entries[0] = m.col_entry(8, 8, 8192)
    entries[1] = m.col_entry(-8, 4, 8192)
    entries[4] = m.col_entry(16, 0, 8192, valid=0)
    entries[5] = m.col_entry(0, -16, 8192)
    pic = m.Picture(config(width=32, height=32, col_base=0x1000, dist=[[2, 1, 1, 1], [1, 1, 1, 1]]),
                    m.Memory(0x1000, entries))
    pu = m.Pu(x8=0, y8=0, wlog=2, hlog=2, mode=m.SKIP)
    words, beats = pic.decode(pu)
    vectors = [(m.signed16(w), m.signed16(w >> 16), (w >> 38) & 0x1FF, (w >> 47) & 0x1FF, (w >> 56) & 3) for w in words]
    assert vectors == [(8, 8, 0, 0, 1), (-8, 4, 2, 0, 1), (0, 0, 0, 2, 1), (0, -16, 2, 2, 1)]
    assert all((w >> 35) & 1 for w in words)
    assert len(beats) == 4 * (32 + 16)
    assert pic.motion[(3, 0)] == ((0, -8, 4), None)


def test_large_direct_falls_back_to_the_whole_pu():
    # B picture 48x32: a 16x32 forward PU with (12, -8) on the left, then a 32x32 direct PU at (16, 0)
    entries = [0] * 16
    entries[1] = m.col_entry(4, 4, 8192, valid=0)
    entries[2] = m.col_entry(4, 4, 8192)
    entries[5] = m.col_entry(4, 4, 8192, valid=0)
    entries[6] = m.col_entry(4, 4, 8192, valid=0)
    pic = m.Picture(config(width=48, height=32, b_picture=1, col_base=0x1000), m.Memory(0x1000, entries))
    left = m.Pu(x8=0, y8=0, wlog=1, hlog=2, mode=m.FORWARD, mvd0=(12, -8))
    pic.decode(left)
    direct = m.Pu(x8=2, y8=0, wlog=2, hlog=2, mode=m.SKIP)
    whole = (pic.predictor(direct, 0, 0, split=False), pic.predictor(direct, 1, 0, split=False))
    words, _ = pic.decode(direct)
    assert len(words) == 8
    first = [(m.signed16(w), m.signed16(w >> 16)) for w in words[0:2]]
    second = [(m.signed16(w), m.signed16(w >> 16)) for w in words[2:4]]
    fourth = [(m.signed16(w), m.signed16(w >> 16)) for w in words[6:8]]
    assert first == list(whole) and fourth == list(whole)
    assert whole[0] == (12, -8)
    # the second quarter's entry is valid: temporal vectors, not the fallback
    assert second != list(whole)
