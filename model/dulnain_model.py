"""Dulnain-SFR reference model"""

from collections import deque
from dataclasses import dataclass, field


# Checks

def crc8(data, crc=0x00):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


# 8b/10b code tables (abcdei and fghj as written in the standard, a first)

DATA_6B = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
K28_6B = ("001111", "110000")

DATA_4B = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
ALTERNATE_7 = ("0111", "1000")
CONTROL_4B = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

CONTROL_VALUES = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}


def _ones(bits):
    return bits.count("1")


def _disparity_after(bits, negative):
    # A balanced sub-block keeps the running disparity, except these four
    if bits in ("000111", "0011"):
        return False
    if bits in ("111000", "1100"):
        return True
    ones = _ones(bits)
    if ones * 2 > len(bits):
        return False
    if ones * 2 < len(bits):
        return True
    return negative


def _pack(bits):
    # Symbol bit a is c[0]
    return sum(1 << position for position, bit in enumerate(bits) if bit == "1")


def encode_symbol(value, control, negative):
    """Encode one byte at running disparity RD- (negative true) or RD+.

    Returns the code with bit a at bit 0 and the running disparity after it.
    """
    if control and value not in CONTROL_VALUES:
        raise ValueError(f"K{value & 0x1F}.{value >> 5} is not a control code")
    low = value & 0x1F
    high = value >> 5
    column = 0 if negative else 1

    if control and low == 28:
        six = K28_6B[column]
    else:
        six = DATA_6B[low][column]
    middle = _disparity_after(six, negative)

    column = 0 if middle else 1
    if control:
        four = CONTROL_4B[high][column]
    elif high == 7 and ((middle and low in (17, 18, 20)) or (not middle and low in (11, 13, 14))):
        four = ALTERNATE_7[column]
    else:
        four = DATA_4B[high][column]
    return _pack(six + four), _disparity_after(four, middle)


def _decode_table():
    table = {}
    for control in (False, True):
        for value in range(256):
            if control and value not in CONTROL_VALUES:
                continue
            for negative in (True, False):
                code, after = encode_symbol(value, control, negative)
                table[(code, negative)] = (value, control, after)
    return table


_DECODE = _decode_table()


@dataclass
class Symbol:
    value: int
    control: bool
    code_error: bool = False
    disparity_error: bool = False


class Encoder:
    def __init__(self):
        self.negative = True

    def encode(self, value, control=False):
        code, self.negative = encode_symbol(value, control, self.negative)
        return code


class Decoder:
    def __init__(self):
        self.negative = True

    def decode(self, code):
        hit = _DECODE.get((code, self.negative))
        if hit is not None:
            value, control, self.negative = hit
            return Symbol(value, control)

        # Valid only in the other running disparity
        hit = _DECODE.get((code, not self.negative))
        if hit is not None:
            value, control, self.negative = hit
            return Symbol(value, control, disparity_error=True)

        # Follow the ones count so that one error does not cascade
        ones = bin(code).count("1")
        if ones > 5:
            self.negative = False
        elif ones < 5:
            self.negative = True
        return Symbol(0, False, code_error=True)


# Words

K_IDLE = 0xBC
K_INIT = 0x3C
K_SDF = 0xFB
K_EDF = 0xFD
K_ACK = 0x7C
K_NACK = 0x9C
K_FCT = 0xDC

CHECKED_CONTROL = {K_INIT, K_ACK, K_NACK, K_FCT}


def control_word(k_value, b1, b2, b3=None):
    """A control word as four (value, control) symbols, with the CRC-8 in b3 where it has one."""
    if k_value in CHECKED_CONTROL:
        b3 = crc8([k_value, b1, b2])
    return [(k_value, True), (b1, False), (b2, False), (b3, False)]


def idle_word():
    return control_word(K_IDLE, 0xB5, 0xB5, 0xB5)


def init_word(start_num, ack_num, ack_valid, running, link_reset):
    b2 = (int(ack_valid) << 7) | (int(running) << 6) | (int(link_reset) << 5)
    return control_word(K_INIT, ((start_num & 0xF) << 4) | (ack_num & 0xF), b2)


def ack_word(lane_seq):
    return control_word(K_ACK, lane_seq & 0xFF, 0x00)


def nack_word(lane_seq):
    return control_word(K_NACK, lane_seq & 0xFF, 0x00)


def fct_word(release_point, empty=False, link_reset=False):
    return control_word(K_FCT, release_point & 0xFF, (int(empty) << 1) | int(link_reset))


def data_word(word):
    return [((word >> (8 * i)) & 0xFF, False) for i in range(4)]


def frame_words(vc, link_seq, lane_seq, payload):
    """SDF, payload words and EDF of one frame."""
    if not 1 <= len(payload) <= 64:
        raise ValueError("payload must be 1 to 64 words")
    sdf = [vc & 0x3, link_seq & 0xFF, lane_seq & 0xFF]
    covered = list(sdf)
    for word in payload:
        covered += [(word >> (8 * i)) & 0xFF for i in range(4)]
    covered.append(len(payload))
    crc = crc16(covered)
    words = [control_word(K_SDF, *sdf)]
    words += [data_word(word) for word in payload]
    words.append(control_word(K_EDF, len(payload), crc & 0xFF, crc >> 8))
    return words


@dataclass
class ControlWord:
    kind: str
    b1: int
    b2: int
    b3: int
    good: bool


KIND_OF = {K_IDLE: "IDLE", K_INIT: "INIT", K_SDF: "SDF", K_EDF: "EDF",
           K_ACK: "ACK", K_NACK: "NACK", K_FCT: "FCT"}


def parse_control(symbols):
    """Classify a received control word. A word that must be dropped is not good."""
    (k_value, control), *rest = symbols
    b1, b2, b3 = (value for value, _ in rest)
    kind = KIND_OF.get(k_value) if control else None
    good = kind is not None and not any(flag for _, flag in rest)
    if good and k_value in CHECKED_CONTROL:
        good = crc8([k_value, b1, b2]) == b3
    return ControlWord(kind or "UNKNOWN", b1, b2, b3, good)


def parse_init(word):
    return {
        "start_num": word.b1 >> 4,
        "ack_num": word.b1 & 0xF,
        "ack_valid": bool(word.b2 & 0x80),
        "running": bool(word.b2 & 0x40),
        "link_reset": bool(word.b2 & 0x20),
    }


def parse_fct(word):
    return {
        "release_point": word.b1,
        "empty": bool(word.b2 & 0x02),
        "link_reset": bool(word.b2 & 0x01),
    }


def check_frame(words):
    """True if SDF, payload and EDF of a received frame agree in length and CRC-16."""
    sdf, *payload, edf = words
    if sdf[0] != (K_SDF, True) or edf[0] != (K_EDF, True):
        return False
    if any(control for word in payload for _, control in word):
        return False
    if edf[1][0] != len(payload) or not 1 <= len(payload) <= 64:
        return False
    covered = [value for value, _ in sdf[1:]]
    covered += [value for word in payload for value, _ in word]
    covered.append(edf[1][0])
    return crc16(covered) == edf[2][0] | (edf[3][0] << 8)


# Switch

DEFAULT_ROUTE = 0xBA98FEDC
REGION_WORDS = 64
LENGTH_ENTRIES = 4
LANE_FIFO_WORDS = 256
REWIND_QUIET_CYCLES = 512


@dataclass
class Frame:
    vc: int
    payload: list
    link_seq: int = 0
    lane: int = 0


def route_entry(route, port, vc):
    """(enabled, output port, output VC) of one ROUTE entry."""
    nibble = (route >> (4 * (4 * port + vc))) & 0xF
    return bool(nibble & 0x8), (nibble >> 2) & 0x1, nibble & 0x3


class Reseq:
    """Release of one port's received frames in link order."""

    def __init__(self, window=32, skip_cycles=0x40 * 256):
        self.window = window
        self.skip_cycles = skip_cycles
        self.release_point = 0
        self.slots = {}
        self.lane_words = [0, 0]
        self.waiting_since = None
        self.drops = 0
        self.skips = 0

    def offset(self, link_seq):
        return (link_seq - self.release_point) % 256

    def receive(self, lane, link_seq, frame):
        """Store a good frame from a lane, or drop it and return False."""
        offset = self.offset(link_seq)
        if offset >= self.window or offset in self.slots:
            self.drops += 1
            return False
        words = len(frame.payload) + 1
        if self.lane_words[lane] + words > LANE_FIFO_WORDS:
            raise OverflowError(f"lane {lane} FIFO overrun at link {link_seq}")
        self.lane_words[lane] += words
        frame.link_seq = link_seq
        frame.lane = lane
        self.slots[offset] = frame
        return True

    @property
    def empty(self):
        """The FCT empty bit: both lane FIFOs hold no word."""
        return not any(self.lane_words)

    def head(self):
        return self.slots.get(0)

    def pop(self):
        frame = self.slots.pop(0)
        self.lane_words[frame.lane] -= len(frame.payload) + 1
        self._advance()
        return frame

    def _advance(self):
        self.release_point = (self.release_point + 1) % 256
        self.slots = {offset - 1: frame for offset, frame in self.slots.items()}
        self.waiting_since = None

    def tick(self, now):
        """Apply the skip rule at core cycle now and report whether a number was skipped."""
        if 0 in self.slots or not self.slots:
            self.waiting_since = None
            return False
        if self.waiting_since is None:
            self.waiting_since = now
        if now - self.waiting_since >= self.skip_cycles:
            self.skips += 1
            self._advance()
            return True
        return False


class VcQueue:
    """Four 64-word regions with a four-entry length FIFO each."""

    def __init__(self):
        self.frames = [deque() for _ in range(4)]

    def words(self, vc):
        return sum(len(frame.payload) for frame in self.frames[vc])

    def has_room(self, vc, frame):
        return (len(self.frames[vc]) < LENGTH_ENTRIES
                and self.words(vc) + len(frame.payload) <= REGION_WORDS)

    def push(self, vc, frame):
        assert self.has_room(vc, frame)
        self.frames[vc].append(frame)


class Dist:
    """Striping of a port's outgoing frames over its two lanes, with the credit rule.

    Each frame is charged to its lane when it is sent and returned when R_far passes it. A good
    FCT with the empty bit set rewinds N and R_far to its R and clears every charge, provided that
    for the 512 core cycles before it no replay buffer of the port held a frame and no frame was
    written.
    """

    def __init__(self, window=32):
        self.window = window
        self.next_seq = 0
        self.far_release = 0
        self.outstanding = {}
        self.last_lane = 1
        self.next_vc = 0
        self.lane_up = [True, True]
        self.held = [0, 0]
        self.quiet_since = 0
        self.rewinds = 0
        self.ignored_fcts = 0

    def _in_flight(self):
        return (self.next_seq - self.far_release) % 256

    def lane_words(self, lane):
        return sum(words for owner, words in self.outstanding.values() if owner == lane)

    def can_take(self, lane, frame):
        return (self.lane_up[lane]
                and self._in_flight() < self.window
                and self.lane_words(lane) + len(frame.payload) + 1 <= LANE_FIFO_WORDS)

    def free(self, lane, frames, now):
        """Frames leave the replay buffer of a lane (acknowledged or discarded) at core cycle now."""
        assert 0 < frames <= self.held[lane]
        self.held[lane] -= frames
        if not any(self.held):
            self.quiet_since = now

    def link_reset(self, now):
        """Link reset at core cycle now: held frames are discarded and the quiet count restarts."""
        self.next_seq = 0
        self.far_release = 0
        self.outstanding = {}
        self.held = [0, 0]
        self.quiet_since = now

    def quiet(self, now):
        return self.quiet_since is not None and now - self.quiet_since >= REWIND_QUIET_CYCLES

    def take_fct(self, release_point, empty=False, now=0):
        """Take a good FCT at core cycle now, or return False if its value is ignored."""
        if empty and self.quiet(now):
            self.next_seq = release_point
            self.far_release = release_point
            self.outstanding = {}
            self.rewinds += 1
            return True

        ahead = (release_point - self.far_release) % 256
        if ahead > self._in_flight():
            # Count a value ahead of the frames sent, not an older one overtaken on the other lane
            if ahead < 128:
                self.ignored_fcts += 1
            return False
        for _ in range(ahead):
            self.outstanding.pop(self.far_release, None)
            self.far_release = (self.far_release + 1) % 256
        return True

    def send(self, queue, now=0):
        """Stripe one frame from the queue at core cycle now and return it, or None if none can go."""
        for step in range(4):
            vc = (self.next_vc + step) % 4
            if not queue.frames[vc]:
                continue
            frame = queue.frames[vc][0]
            usable = [lane for lane in (0, 1) if self.can_take(lane, frame)]
            if not usable:
                return None
            lane = usable[0] if len(usable) == 1 else 1 - self.last_lane
            queue.frames[vc].popleft()
            self.next_vc = (vc + 1) % 4
            self.last_lane = lane
            self.held[lane] += 1
            self.quiet_since = None
            frame = Frame(vc, frame.payload, self.next_seq, lane)
            self.outstanding[self.next_seq] = (lane, len(frame.payload) + 1)
            self.next_seq = (self.next_seq + 1) % 256
            return frame
        return None


class Switch:
    """Frame-level model of both ports, the router and the output queues."""

    def __init__(self, route=DEFAULT_ROUTE, window=32, skip_cycles=0x40 * 256):
        self.route = route
        self.reseq = [Reseq(window, skip_cycles), Reseq(window, skip_cycles)]
        self.queues = [VcQueue(), VcQueue()]
        self.dist = [Dist(window), Dist(window)]
        self.next_port = 0
        self.route_discards = [0, 0]
        self.now = 0

    def receive(self, port, lane, link_seq, vc, payload):
        stored = self.reseq[port].receive(lane, link_seq, Frame(vc, list(payload)))
        self.reseq[port].tick(self.now)
        return stored

    def route_one(self):
        """Copy or discard one head frame, round robin between ports, and say if one moved."""
        for step in range(2):
            port = (self.next_port + step) % 2
            frame = self.reseq[port].head()
            if frame is None:
                continue
            enabled, out_port, out_vc = route_entry(self.route, port, frame.vc)
            if not enabled:
                self.reseq[port].pop()
                self.route_discards[port] += 1
            elif self.queues[out_port].has_room(out_vc, frame):
                self.reseq[port].pop()
                self.queues[out_port].push(out_vc, Frame(out_vc, frame.payload))
            else:
                # Head-of-line blocking: this port waits, the other may go
                continue
            self.next_port = 1 - port
            return True
        return False

    def step(self, cycles=1):
        """Move every frame that can move, then let time pass for the skip rule."""
        while self.route_one():
            pass
        self.now += cycles
        for reseq in self.reseq:
            reseq.tick(self.now)
        while self.route_one():
            pass

    def transmit(self, port, limit=None):
        """Frames that dist of a port stripes onto its lanes, in order."""
        sent = []
        while limit is None or len(sent) < limit:
            frame = self.dist[port].send(self.queues[port], self.now)
            if frame is None:
                break
            sent.append(frame)
        return sent
