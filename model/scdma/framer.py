CODES = 128
FRAME_COUNT_MASK = 0xF


class ModelError(Exception):
    pass


class Frame:
    def __init__(self, chan, number, k, cm_log2):
        self.chan = chan
        self.number = number
        self.k = k
        self.cm = 1 << cm_log2
        self.symbols = [None] * (k * CODES)
        self.written = 0
        self.completed_at = None

    @property
    def minislots(self):
        return CODES // self.cm

    def write(self, si, code, value):
        self.symbols[si * CODES + code] = value
        self.written += 1

    @property
    def complete(self):
        return self.written == self.k * CODES

    # symbols of one mini-slot in drain order
    def minislot(self, index):
        result = []
        for si in range(self.k):
            for code in range(index * self.cm, (index + 1) * self.cm):
                value = self.symbols[si * CODES + code]
                if value is None:
                    raise ModelError(
                        f"channel {self.chan} frame {self.number}: symbol (si {si}, code {code}) "
                        "drained but never written in this frame")
                result.append(value)
        return result


class Channel:
    def __init__(self, index):
        self.index = index
        self.enable = False
        self.k = 2
        self.cm_log2 = 1
        self.count = 0
        self.landing_count = None
        self.filling = None
        self.last_si = 0

    # a landing write meets the next symbol in one core cycle, so its enable,
    # K and Cm act on that symbol and its frame number goes in after the wrap
    def configure(self, value, landing=False):
        was_enabled = self.enable
        self.enable = bool(value & 1)
        self.k = ((value >> 1) & 0x1F) + 1
        self.cm_log2 = (value >> 6) & 0x7
        if landing:
            self.landing_count = (value >> 12) & FRAME_COUNT_MASK
        else:
            self.count = (value >> 12) & FRAME_COUNT_MASK
        if was_enabled and not self.enable and self.filling is not None:
            self.filling = None
            return True
        return False


class Ingress:
    def __init__(self):
        self.channels = [Channel(c) for c in range(8)]

    def symbol(self, chan, code, si, value):
        result = self.take(chan, code, si, value)
        for channel in self.channels:
            if channel.landing_count is not None:
                channel.count = channel.landing_count
                channel.landing_count = None
        return result

    def take(self, chan, code, si, value):
        channel = self.channels[chan]
        wrap = si == 0 and channel.last_si != 0
        channel.last_si = si
        if wrap and channel.enable:
            channel.count = (channel.count + 1) & FRAME_COUNT_MASK

        events = []
        frame = channel.filling
        if not channel.enable:
            events.append("sym_drop")
            return events, None

        if frame is None:
            if not wrap:
                events.append("sym_drop")
                return events, None
            if channel.k < 2 or not 1 <= channel.cm_log2 <= 5:
                raise ModelError(f"channel {chan}: frame opened with K {channel.k}, log2 Cm {channel.cm_log2}")
            frame = Frame(chan, channel.count, channel.k, channel.cm_log2)
            channel.filling = frame

        if si >= frame.k or si != frame.written // CODES:
            channel.filling = None
            events += ["frame_drop", "sym_drop"]
            return events, None

        frame.write(si, code, value)
        if frame.complete:
            channel.filling = None
            return events, frame
        return events, None
