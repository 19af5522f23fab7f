"""Reference model self-tests"""

import pytest

import dulnain_model as dm


def bits(text):
    """Code from 'abcdei fghj' as printed in the standard."""
    return dm._pack(text.replace(" ", ""))


# CRC check values: Catalogue of parametrised CRC algorithms, CRC-8/SMBUS and
# CRC-16/IBM-3740 (also known as CRC-16/CCITT-FALSE)

def test_crc8_check_value():
    assert dm.crc8(b"123456789") == 0xF4


def test_crc16_check_value():
    assert dm.crc16(b"123456789") == 0x29B1


def test_crc8_catches_single_bit_error_in_ack():
    good = dm.ack_word(0x40)
    assert dm.parse_control(good).good

    # D0.2 read as D9.2 is the failing case of the design review
    bad = [good[0], (0x49, False), good[2], good[3]]
    assert not dm.parse_control(bad).good


# 8b/10b code groups: IEEE 802.3, clause 36, tables 36-1 and 36-2 (RD-, RD+)

CODE_GROUPS = [
    ("D0.0", 0x00, False, "100111 0100", "011000 1011"),
    ("D3.0", 0x03, False, "110001 1011", "110001 0100"),
    ("D7.7", 0xE7, False, "111000 1110", "000111 0001"),
    ("D10.2", 0x4A, False, "010101 0101", "010101 0101"),
    ("D11.7", 0xEB, False, "110100 1110", "110100 1000"),
    ("D16.2", 0x50, False, "011011 0101", "100100 0101"),
    ("D17.7", 0xF1, False, "100011 0111", "100011 0001"),
    ("D21.5", 0xB5, False, "101010 1010", "101010 1010"),
    ("K23.7", 0xF7, True, "111010 1000", "000101 0111"),
    ("K27.7", 0xFB, True, "110110 1000", "001001 0111"),
    ("K28.1", 0x3C, True, "001111 1001", "110000 0110"),
    ("K28.3", 0x7C, True, "001111 0011", "110000 1100"),
    ("K28.4", 0x9C, True, "001111 0010", "110000 1101"),
    ("K28.5", 0xBC, True, "001111 1010", "110000 0101"),
    ("K28.6", 0xDC, True, "001111 0110", "110000 1001"),
    ("K28.7", 0xFC, True, "001111 1000", "110000 0111"),
    ("K29.7", 0xFD, True, "101110 1000", "010001 0111"),
    ("K30.7", 0xFE, True, "011110 1000", "100001 0111"),
]


@pytest.mark.parametrize("name,value,control,negative_code,positive_code", CODE_GROUPS)
def test_code_group(name, value, control, negative_code, positive_code):
    assert dm.encode_symbol(value, control, True)[0] == bits(negative_code), name
    assert dm.encode_symbol(value, control, False)[0] == bits(positive_code), name


def test_disparity_starts_negative():
    encoder = dm.Encoder()
    assert encoder.encode(0xBC, control=True) == bits("001111 1010")
    assert encoder.encode(0xBC, control=True) == bits("110000 0101")


def test_round_trip_every_symbol():
    symbols = [(value, False) for value in range(256)]
    symbols += [(value, True) for value in sorted(dm.CONTROL_VALUES)]
    encoder = dm.Encoder()
    decoder = dm.Decoder()
    for value, control in symbols + symbols[::-1]:
        code = encoder.encode(value, control)
        ones = bin(code).count("1")
        assert ones in (4, 5, 6)
        symbol = decoder.decode(code)
        assert (symbol.value, symbol.control) == (value, control)
        assert not symbol.code_error and not symbol.disparity_error
        assert decoder.negative == encoder.negative


def test_disparity_error_detected():
    decoder = dm.Decoder()
    symbol = decoder.decode(bits("110000 0101"))
    assert symbol.disparity_error and symbol.value == 0xBC


def test_code_error_detected():
    decoder = dm.Decoder()
    assert decoder.decode(bits("111111 0000")).code_error
    assert decoder.decode(bits("000000 1111")).code_error


def test_unknown_control_code_rejected():
    with pytest.raises(ValueError):
        dm.encode_symbol(0x00, True, True)


# Word formats

def test_idle_word():
    assert dm.idle_word() == [(0xBC, True), (0xB5, False), (0xB5, False), (0xB5, False)]


def test_init_word_fields():
    word = dm.parse_control(dm.init_word(3, 9, True, False, True))
    assert word.kind == "INIT" and word.good
    assert word.b1 == 0x39 and word.b2 == 0xA0
    assert word.b3 == dm.crc8([0x3C, 0x39, 0xA0])
    assert dm.parse_init(word) == {
        "start_num": 3, "ack_num": 9, "ack_valid": True, "running": False, "link_reset": True,
    }


@pytest.mark.parametrize("builder,kind,k_value", [
    (dm.ack_word, "ACK", 0x7C), (dm.nack_word, "NACK", 0x9C), (dm.fct_word, "FCT", 0xDC),
])
def test_checked_control_words(builder, kind, k_value):
    word = builder(0x5A)
    assert word[0] == (k_value, True) and word[2] == (0x00, False)
    parsed = dm.parse_control(word)
    assert parsed.kind == kind and parsed.good and parsed.b1 == 0x5A


def test_data_word_byte_order():
    assert dm.data_word(0x44332211) == [(0x11, False), (0x22, False), (0x33, False), (0x44, False)]


def test_frame_crc_covers_header_payload_and_length():
    words = dm.frame_words(vc=2, link_seq=0x81, lane_seq=0x07, payload=[0x04030201])
    assert words[0] == dm.control_word(dm.K_SDF, 2, 0x81, 0x07)
    crc = dm.crc16([2, 0x81, 0x07, 1, 2, 3, 4, 1])
    assert words[-1] == [(0xFD, True), (1, False), (crc & 0xFF, False), (crc >> 8, False)]
    assert dm.check_frame(words)


def test_bad_frames_detected():
    words = dm.frame_words(vc=0, link_seq=1, lane_seq=1, payload=[1, 2, 3])

    corrupted = [list(word) for word in words]
    corrupted[2][0] = (corrupted[2][0][0] ^ 0x10, False)
    assert not dm.check_frame(corrupted)

    short = words[:2] + words[3:]
    assert not dm.check_frame(short)


# Switch

def test_default_route():
    for vc in range(4):
        assert dm.route_entry(dm.DEFAULT_ROUTE, 0, vc) == (True, 1, vc)
        assert dm.route_entry(dm.DEFAULT_ROUTE, 1, vc) == (True, 0, vc)


def test_release_in_link_order_from_two_lanes():
    switch = dm.Switch()
    switch.receive(0, 1, 1, 0, [0xB])
    switch.receive(0, 1, 3, 0, [0xD])
    switch.step()
    assert switch.transmit(1) == []

    switch.receive(0, 0, 0, 0, [0xA])
    switch.receive(0, 0, 2, 0, [0xC])
    switch.step()
    sent = switch.transmit(1)
    assert [frame.payload for frame in sent] == [[0xA], [0xB], [0xC], [0xD]]
    assert [frame.link_seq for frame in sent] == [0, 1, 2, 3]
    assert [frame.lane for frame in sent] == [0, 1, 0, 1]


def test_window_and_duplicate_drops():
    reseq = dm.Reseq(window=16)
    assert not reseq.receive(0, 16, dm.Frame(0, [1]))
    assert reseq.receive(0, 15, dm.Frame(0, [1]))
    assert not reseq.receive(1, 15, dm.Frame(0, [1]))
    assert reseq.drops == 2


def test_skip_and_late_frame():
    switch = dm.Switch(skip_cycles=100)
    switch.receive(0, 1, 1, 3, [0x11])
    switch.step(99)
    assert switch.transmit(1) == []
    switch.step(1)
    assert [frame.payload for frame in switch.transmit(1)] == [[0x11]]
    assert switch.reseq[0].skips == 1

    # The skipped frame arrives late and is dropped by the window check
    assert not switch.receive(0, 0, 0, 3, [0x10])


def test_window_across_wrap():
    reseq = dm.Reseq(window=48)
    for link_seq in range(250):
        reseq.receive(link_seq % 2, link_seq, dm.Frame(0, [link_seq]))
        reseq.pop()
    for link_seq in (255, 0, 1, 10, 40):
        assert reseq.receive(link_seq % 2, link_seq, dm.Frame(0, [link_seq]))
    assert not reseq.receive(0, 42, dm.Frame(0, [42]))


def test_head_of_line_blocking():
    switch = dm.Switch()
    for link_seq in range(5):
        switch.receive(0, link_seq % 2, link_seq, 0, [link_seq] * 16)
    switch.receive(0, 1, 5, 1, [0xF1])
    switch.receive(1, 0, 0, 2, [0xB2])
    switch.step()

    # VC 0 of port B is full, so A's VC 1 frame waits behind frame 4 while B's frame goes
    assert switch.queues[1].words(0) == 64
    assert list(switch.queues[1].frames[1]) == []
    assert [frame.payload for frame in switch.queues[0].frames[2]] == [[0xB2]]

    switch.transmit(1, limit=1)
    switch.step()
    assert [frame.payload for frame in switch.queues[1].frames[0]][-1] == [4] * 16
    assert [frame.payload for frame in switch.queues[1].frames[1]] == [[0xF1]]


def test_route_discard():
    switch = dm.Switch(route=dm.DEFAULT_ROUTE & ~(0x8 << 4))
    switch.receive(0, 0, 0, 1, [1])
    switch.step()
    assert switch.route_discards[0] == 1
    assert switch.transmit(1) == []


def fill(queue, length):
    for vc in range(4):
        if queue.has_room(vc, dm.Frame(vc, [0] * length)):
            queue.push(vc, dm.Frame(vc, [0] * length))


def send_all(dist, queue, length, now=0):
    sent = []
    while True:
        fill(queue, length)
        frame = dist.send(queue, now)
        if frame is None:
            return sent
        sent.append(frame)


def test_dist_credit_and_window():
    dist = dm.Dist(window=16)
    queue = dm.VcQueue()

    # Four frames of 63 words and their headers fill each lane to exactly 256 words
    sent = send_all(dist, queue, 63)
    assert [frame.lane for frame in sent] == [0, 1] * 4
    assert dist.lane_words(0) == 256 and dist.lane_words(1) == 256

    # A lane entry opens no credit, an FCT ahead of the frames sent is ignored
    dist.enter_run()
    assert dist.send(queue) is None
    assert not dist.take_fct(9)
    assert dist.take_fct(2)
    assert [frame.link_seq for frame in send_all(dist, queue, 63)] == [8, 9]

    # Short frames stop at the window
    dist = dm.Dist(window=16)
    sent = send_all(dist, dm.VcQueue(), 1)
    assert len(sent) == 16


def one_lane_dist(skip=1):
    dist = dm.Dist(window=64, skip=skip)
    dist.lane_up = [True, False]
    return dist


def send_one(dist, length, now=0):
    queue = dm.VcQueue()
    queue.push(0, dm.Frame(0, [0] * length))
    return dist.send(queue, now)


def test_dist_exact_fit():
    dist = one_lane_dist()
    for length in (60, 60, 60, 60, 11):
        assert send_one(dist, length) is not None
    assert dist.lane_words(0) == 256
    assert send_one(dist, 1) is None


def test_dist_recovery_after_lane_entry():
    dist = one_lane_dist(skip=1)
    queue = dm.VcQueue()
    assert len(send_all(dist, queue, 63)) == 4

    # No frame is in doubt before a lane entry, however long the wait
    assert dist.send(queue, now=0) is None
    assert dist.send(queue, now=100000) is None

    # After the entry the waiting frame goes once R_far has stood for 4 skip units
    dist.enter_run()
    assert dist.send(queue, now=100001) is None
    assert dist.send(queue, now=100001 + 4 * 256 - 1) is None
    frame = dist.send(queue, now=100001 + 4 * 256)
    assert frame is not None and frame.link_seq == 4
    assert dist.recoveries == 1 and dist.lane_words(0) == 64

    # R_far passing the recovered frames returns nothing for them
    assert dist.take_fct(4)
    assert dist.lane_words(0) == 64


def test_dist_recovery_wait_restarts_on_fct():
    dist = one_lane_dist(skip=1)
    for _ in range(6):
        assert send_one(dist, 40) is not None
    assert dist.lane_words(0) == 246
    dist.enter_run()
    assert send_one(dist, 63, now=0) is None

    # R_far moves by one frame, which does not make room for the next, and the wait starts again
    assert dist.take_fct(1)
    assert dist.lane_words(0) == 205
    assert send_one(dist, 63, now=2000) is None
    assert send_one(dist, 63, now=2000 + 1023) is None
    assert send_one(dist, 63, now=2000 + 1024) is not None


def test_dist_no_recovery_once_released():
    dist = one_lane_dist(skip=1)
    queue = dm.VcQueue()
    send_all(dist, queue, 63)
    dist.enter_run()

    # R_far passes every frame in flight at the entry, and the frames sent after it are not in doubt
    assert dist.take_fct(4)
    assert len(send_all(dist, queue, 63)) == 4
    assert dist.send(queue, now=0) is None
    assert dist.send(queue, now=10 ** 6) is None
    assert dist.recoveries == 0


def test_dist_recovery_covers_both_lanes_and_chains():
    dist = dm.Dist(window=64, skip=1)
    queue = dm.VcQueue()
    assert len(send_all(dist, queue, 63)) == 8
    dist.enter_run()
    assert dist.send(queue, now=0) is None
    assert dist.send(queue, now=1024) is not None
    assert dist.lane_words(0) + dist.lane_words(1) == 64

    # The frames sent after the recovery stay in doubt while R_far lies before the recovery point,
    # so a second recovery needs no lane entry
    assert len(send_all(dist, queue, 63, now=1024)) == 7
    assert dist.send(queue, now=2000) is None
    assert dist.send(queue, now=2000 + 1024) is not None
    assert dist.recoveries == 2


def test_dist_no_recovery_after_wrap():
    dist = one_lane_dist(skip=1)
    dist.enter_run()

    # Bring the link numbers round to 252, then fill the lane with frames around number 0
    for _ in range(252):
        assert send_one(dist, 1) is not None
        assert dist.take_fct(dist.next_seq)
    for length in (1, 1, 1, 64, 64, 64):
        assert send_one(dist, length) is not None
    assert dist.next_seq == 2 and dist.lane_words(0) == 201
    assert send_one(dist, 64, now=0) is None
    assert send_one(dist, 64, now=10 ** 6) is None
    assert dist.recoveries == 0
