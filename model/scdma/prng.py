MASK64 = (1 << 64) - 1


# splitmix64, so that the cases never depend on the host's random module
class Prng:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return (self.next64() >> 16) % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def bytes(self, count):
        return [self.below(256) for _ in range(count)]

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items

    # sum of four uniforms, unit variance, in 1/256 steps
    def gauss256(self):
        total = 0
        for _ in range(4):
            total += self.next64() >> 48
        return ((total - 2 * 65536) * 443) >> 16
