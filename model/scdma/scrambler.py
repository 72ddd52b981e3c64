class Scrambler:
    def __init__(self, seed, enabled):
        self.register = seed & 0x7FFF
        self.enabled = enabled

    def bit(self, value):
        if not self.enabled:
            return value
        feedback = ((self.register >> 14) ^ (self.register >> 13)) & 1
        self.register = ((self.register << 1) | feedback) & 0x7FFF
        return value ^ feedback
