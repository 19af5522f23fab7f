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


@pytest.mark.parametrize("empty,link_reset,b2,crc", [
    (False, False, 0x00, 0x7B), (False, True, 0x01, 0x7C), (True, False, 0x02, 0x75),
])
def test_fct_flags(empty, link_reset, b2, crc):
    word = dm.fct_word(0x20, empty=empty, link_reset=link_reset)
    assert word == [(0xDC, True), (0x20, False), (b2, False), (crc, False)]
    parsed = dm.parse_control(word)
    assert parsed.kind == "FCT" and parsed.good
    assert dm.parse_fct(parsed) == {"release_point": 0x20, "empty": empty, "link_reset": link_reset}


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

    # An FCT ahead of the frames sent is ignored and counted
    assert dist.send(queue) is None
    assert not dist.take_fct(9)
    assert dist.ignored_fcts == 1
    assert dist.take_fct(2)
    assert [frame.link_seq for frame in send_all(dist, queue, 63)] == [8, 9]

    # Short frames stop at the window
    dist = dm.Dist(window=16)
    sent = send_all(dist, dm.VcQueue(), 1)
    assert len(sent) == 16


def one_lane_dist():
    dist = dm.Dist(window=64)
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


def test_dist_rewind_after_discard():
    dist = one_lane_dist()
    queue = dm.VcQueue()
    assert len(send_all(dist, queue, 63)) == 4
    assert dist.send(queue) is None

    # The hold limit discards all four frames, so the far end never commits them
    dist.free(0, 4, now=1000)
    assert dist.take_fct(0, empty=True, now=1511)
    assert dist.rewinds == 0 and dist.send(queue, now=1511) is None

    # After 512 quiet cycles the empty FCT returns every charge
    assert dist.take_fct(0, empty=True, now=1512)
    assert dist.rewinds == 1 and dist.lane_words(0) == 0
    frame = dist.send(queue, now=1512)
    assert frame is not None and frame.link_seq == 0


def test_dist_no_rewind_while_far_end_holds_frames():
    dist = one_lane_dist()
    queue = dm.VcQueue()
    send_all(dist, queue, 63)
    dist.free(0, 4, now=0)

    # The far router waits, so every FCT carries an empty bit of 0 and dist waits with it
    for now in (600, 10 ** 6, 10 ** 9):
        assert dist.take_fct(0, empty=False, now=now)
        assert dist.send(queue, now=now) is None
    assert dist.rewinds == 0 and dist.lane_words(0) == 256

    # Two frames released at the far end make room for two more
    assert dist.take_fct(2, empty=False, now=10 ** 9)
    assert [frame.link_seq for frame in send_all(dist, queue, 63, now=10 ** 9)] == [4, 5]


def test_dist_no_rewind_without_quiet_time():
    dist = one_lane_dist()
    for _ in range(3):
        send_one(dist, 63)
    dist.free(0, 3, now=0)

    # A frame held in a replay buffer stops the rewind however old the last discard
    assert send_one(dist, 63, now=600) is not None
    dist.take_fct(0, empty=True, now=5000)
    assert dist.rewinds == 0

    # The quiet time starts again when the last frame leaves the replay buffer
    dist.free(0, 1, now=5000)
    dist.take_fct(0, empty=True, now=5511)
    assert dist.rewinds == 0
    dist.take_fct(0, empty=True, now=5512)
    assert dist.rewinds == 1 and dist.next_seq == 0 and dist.lane_words(0) == 0


def test_dist_rewind_to_any_release_point():
    dist = dm.Dist(window=64)
    queue = dm.VcQueue()
    now = 0
    for link_seq in range(100):
        frame = dist.send(queue_with(queue, 1), now)
        dist.free(frame.lane, 1, now)
        assert dist.take_fct(max(link_seq - 9, 0), now=now)
        now += 10
    assert (dist.next_seq, dist.far_release) == (100, 90)

    # A chip reset of the far end that is not taken as a link reset: its R restarts at 0
    assert not dist.take_fct(0, now=now)
    assert dist.ignored_fcts == 0
    assert dist.take_fct(0, empty=True, now=now + 512)
    assert (dist.next_seq, dist.far_release, dist.rewinds) == (0, 0, 1)
    assert dist.lane_words(0) == 0 and dist.lane_words(1) == 0
    assert dist.send(queue_with(queue, 1), now + 512).link_seq == 0


def test_dist_link_reset_restarts_quiet_time():
    dist = one_lane_dist()
    send_one(dist, 63)
    dist.free(0, 1, now=0)

    # An empty FCT from before the link reset must not rewind to the old R
    dist.link_reset(now=1000)
    assert (dist.next_seq, dist.far_release) == (0, 0)
    assert not dist.take_fct(5, empty=True, now=1100)
    assert dist.rewinds == 0
    dist.take_fct(5, empty=True, now=1512)
    assert dist.rewinds == 1 and dist.next_seq == 5


def queue_with(queue, length):
    queue.push(0, dm.Frame(0, [0] * length))
    return queue


class FarPort:
    """Far reseq fed by dist, with lanes that may lose frames and a router that may wait."""

    def __init__(self):
        self.dist = dm.Dist(window=64)
        self.reseq = dm.Reseq(window=64)
        self.queue = dm.VcQueue()
        self.now = 0
        self.released = []

    def send(self, length, deliver=True):
        frame = self.dist.send(queue_with(self.queue, length), self.now)
        if frame is None:
            self.queue.frames[0].pop()
            return None
        if deliver:
            self.reseq.receive(frame.lane, frame.link_seq, dm.Frame(0, list(frame.payload)))
        self.dist.free(frame.lane, 1, self.now)
        return frame

    def release(self, count):
        for _ in range(count):
            self.released.append(self.reseq.pop().link_seq)

    def fct(self, cycles):
        self.now += cycles
        return self.dist.take_fct(self.reseq.release_point, self.reseq.empty, self.now)


def test_rewind_follows_far_end():
    port = FarPort()

    # Frames 0 to 3 arrive and are released, frames 4 to 11 are lost by a hold-limit discard
    for _ in range(4):
        assert port.send(63) is not None
    port.release(4)
    port.fct(10)
    for _ in range(8):
        assert port.send(63, deliver=False) is not None
    assert port.send(63) is None

    # The far end waits at R = 4 with nothing behind it, and the rewind resumes from there
    port.fct(100)
    assert port.dist.rewinds == 0 and port.send(63) is None
    port.fct(512)
    assert port.dist.rewinds == 1 and port.dist.next_seq == 4
    frame = port.send(63)
    assert frame.link_seq == 4
    port.release(1)
    assert port.released == [0, 1, 2, 3, 4] and port.reseq.skips == 0


def test_waiting_router_never_overruns_far_fifo():
    port = FarPort()

    # The far router takes nothing, so each lane fills to its credit and no further
    while port.send(63) is not None:
        pass
    assert port.reseq.lane_words == [256, 256]
    for _ in range(20):
        port.fct(10 ** 4)
        assert port.send(63) is None
    assert port.dist.rewinds == 0

    # Releases return the credit frame by frame
    port.release(1)
    port.fct(10)
    assert port.send(63).link_seq == 8
    assert port.send(63) is None
