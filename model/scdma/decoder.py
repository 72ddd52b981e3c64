from dataclasses import dataclass, field

from scdma import rs
from scdma.framer import Ingress, ModelError
from scdma.scrambler import Scrambler
from scdma.tcm import Viterbi, constellation

CHAN_CFG = 0x100
PROFILE = 0x1000
COUNTER_NAMES = ["sym_drop", "frame_drop", "desc_discard", "codewords", "corrected", "uncorrectable"]
COUNTER_BASE = 0x010


@dataclass(frozen=True)
class Profile:
    index: int
    entry: int

    @property
    def const(self):
        return constellation(self.entry & 7)

    @property
    def t(self):
        return min(16, (self.entry >> 3) & 0x1F)

    @property
    def k(self):
        k = max(1, (self.entry >> 8) & 0xFF)
        return min(k, 255 - 2 * self.t)

    @property
    def n(self):
        return self.k + 2 * self.t

    @property
    def shorten(self):
        return bool((self.entry >> 16) & 1)

    @property
    def seed(self):
        return (self.entry >> 17) & 0x7FFF

    @property
    def scramble(self):
        return bool((self.entry >> 32) & 1)


def codeword_sizes(profile, total_bytes):
    full, remainder = divmod(total_bytes, profile.n)
    sizes = [profile.n] * full
    if profile.shorten and remainder > 2 * profile.t:
        sizes.append(remainder)
    return sizes


@dataclass
class Output:
    chan: int
    data: int
    last: bool = False
    burst_end: bool = False
    uncorrectable: bool = False
    corrected: int = 0

    def word(self):
        return ((self.chan << 24) | (int(self.last) << 20) | (int(self.burst_end) << 19)
                | (int(self.uncorrectable) << 18) | (self.corrected << 8) | self.data)


@dataclass
class CodewordRecord:
    chan: int
    burst: tuple
    index: int
    received: list
    result: object
    burst_end: bool


@dataclass
class BurstRecord:
    chan: int
    frame: int
    start: int
    length: int
    profile: Profile
    symbols: int
    total_bytes: int
    codewords: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    parked: list = field(default_factory=list)
    lost: bool = False
    finished: bool = False
    first_output: int = None


# viterbi, descrambler, byte packer, codeword framer and RS decoder of one burst
class BurstChain:
    def __init__(self, block, record, cm, k):
        self.block = block
        self.record = record
        profile = record.profile
        self.cm = cm
        self.k = k
        self.viterbi = Viterbi(profile.const)
        self.scrambler = Scrambler(profile.seed, profile.scramble)
        self.sizes = codeword_sizes(profile, record.total_bytes)
        self.minislots_left = record.length
        self.saved_frame = None
        self.frame_lost = False
        self.byte = 0
        self.byte_bits = 0
        self.framed = 0
        self.codeword = []
        self.codeword_index = 0

    # a codeword is unfinished or still to come
    @property
    def codeword_pending(self):
        return self.codeword_index < len(self.sizes)

    def symbol(self, value):
        for bits in self.viterbi.symbol(*value):
            self._bits(bits)

    def end(self):
        for bits in self.viterbi.flush():
            self._bits(bits)
        self.record.finished = True

    def _bits(self, bits):
        for bit in bits:
            self.byte = (self.byte << 1) | self.scrambler.bit(bit)
            self.byte_bits += 1
            if self.byte_bits == 8:
                self._byte(self.byte)
                self.byte = 0
                self.byte_bits = 0

    def _byte(self, value):
        if self.framed >= self.record.total_bytes:
            return
        self.framed += 1
        if self.codeword_index >= len(self.sizes):
            return
        self.codeword.append(value)
        if len(self.codeword) == self.sizes[self.codeword_index]:
            last = self.codeword_index == len(self.sizes) - 1
            self.block.codeword(self, self.codeword, last)
            self.codeword = []
            self.codeword_index += 1


class Block:
    def __init__(self, descriptor_groups):
        self.groups = [(chan, frame, list(words)) for chan, frame, words in descriptor_groups]
        self.group_used = [False] * len(self.groups)
        self.profiles = {}
        self.profile_stage = 0
        self.output = []
        self.bursts = []
        self.frames = []
        self.symbol_index = 0
        self.reset()

    def reset(self):
        self.ingress = Ingress()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.context = [None] * 8
        self.profile_stage = 0
        self.events = []

    def count(self, name):
        self.counters[name] = min(0xFFFF, self.counters[name] + 1)

    # a frame period of the channel is lost, so a saved burst cannot go on
    def frame_lost(self, chan):
        if self.context[chan] is not None:
            self.context[chan].frame_lost = True

    def apb_write(self, address, data, landing=False):
        if CHAN_CFG <= address < CHAN_CFG + 32 and address % 4 == 0:
            chan = (address - CHAN_CFG) // 4
            channel = self.ingress.channels[chan]
            enabled = channel.enable
            if channel.configure(data, landing):
                self.count("frame_drop")
            if enabled and not channel.enable:
                self.frame_lost(chan)
        elif PROFILE <= address < PROFILE + 512 * 8:
            index = (address - PROFILE) // 8
            if address % 8 == 0:
                self.profile_stage = data
            else:
                self.profiles[index] = (data << 32) | self.profile_stage
        elif COUNTER_BASE <= address < COUNTER_BASE + 24 and address % 4 == 0:
            self.counters[COUNTER_NAMES[(address - COUNTER_BASE) // 4]] = 0
        else:
            raise ModelError(f"APB write to unmodelled address {address:#x}")

    def symbol(self, chan, code, si, i, q):
        value = (i - 256 if i >= 128 else i, q - 256 if q >= 128 else q)
        events, frame = self.ingress.symbol(chan, code, si, value)
        for event in events:
            self.count(event)
        # a symbol dropped in hunt loses a frame, as a rejection does. Drops of
        # a disabled channel come after the clear that has already lost one.
        if "sym_drop" in events:
            self.frame_lost(chan)
        if frame is not None:
            frame.completed_at = self.symbol_index
            frame.outputs_before = len(self.output)
            self.frames.append(frame)
            self.drain(frame)
            frame.outputs_after = len(self.output)
        self.symbol_index += 1

    # descriptor answers follow the bench: first unused group with the key
    def answer(self, chan, number):
        for index, (group_chan, group_frame, words) in enumerate(self.groups):
            if not self.group_used[index] and group_chan == chan and group_frame == number:
                self.group_used[index] = True
                return words
        raise ModelError(f"no descriptor group for channel {chan} frame {number}")

    def drain(self, frame):
        chan = frame.chan
        position = 0

        saved = self.context[chan]
        if saved is not None:
            self.context[chan] = None
            if frame.number == (saved.saved_frame + 1) & 0xF and not saved.frame_lost:
                if (saved.cm, saved.k) != (frame.cm, frame.k):
                    raise ModelError(f"channel {chan}: K or Cm changed under a spanning burst")
                position = self.run_burst(saved, frame, 0)
            elif saved.codeword_pending:
                saved.record.lost = True
                self.output.append(Output(chan, 0, True, True, True, 0))
                self.events.append(("ctx_drop", chan, frame.number))
            else:
                # every codeword has left, so only padding was lost
                saved.record.finished = True

        words = self.answer(chan, frame.number)
        for index, word in enumerate(words):
            kind = word >> 30
            word_chan = (word >> 27) & 7
            word_frame = (word >> 23) & 0xF
            profile_index = (word >> 14) & 0x1FF
            start = (word >> 8) & 0x3F
            length = word & 0xFF
            if kind >= 2 or word_chan != chan or word_frame != frame.number:
                self.count("desc_discard")
                continue
            if kind == 1:
                if index != len(words) - 1:
                    raise ModelError(f"channel {chan} frame {frame.number}: end of frame before the group ends")
                return
            if length == 0 or start < position or start >= frame.minislots:
                self.count("desc_discard")
                continue
            if profile_index not in self.profiles:
                raise ModelError(f"burst reads profile {profile_index}, never written")
            profile = Profile(profile_index, self.profiles[profile_index])
            symbols = length * frame.cm * frame.k
            record = BurstRecord(chan, frame.number, start, length, profile, symbols,
                                 symbols * profile.const.bits // 8)
            self.bursts.append(record)
            chain = BurstChain(self, record, frame.cm, frame.k)
            position = self.run_burst(chain, frame, start)
        raise ModelError(f"channel {chan} frame {frame.number}: descriptor group has no end of frame")

    def run_burst(self, chain, frame, start):
        chain.record.frames.append(frame.number)
        stop = min(frame.minislots, start + chain.minislots_left)
        for index in range(start, stop):
            for value in frame.minislot(index):
                chain.symbol(value)
        chain.minislots_left -= stop - start
        if chain.minislots_left == 0:
            chain.end()
        else:
            chain.saved_frame = frame.number
            chain.record.parked.append(len(chain.codeword))
            self.context[frame.chan] = chain
        return stop

    def codeword(self, chain, received, last):
        record = chain.record
        t = record.profile.t
        result = rs.decode(received, t)
        if not record.codewords:
            record.first_output = len(self.output)
        for index, byte in enumerate(result.data):
            output = Output(record.chan, byte)
            if index == len(result.data) - 1:
                output.last = True
                output.burst_end = last
                output.uncorrectable = result.uncorrectable
                output.corrected = result.corrected
            self.output.append(output)
        record.codewords.append(CodewordRecord(record.chan, (record.frame, record.start),
                                               chain.codeword_index, list(received), result, last))
        self.count("codewords")
        if result.uncorrectable:
            self.count("uncorrectable")
        elif result.corrected:
            self.count("corrected")

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]
