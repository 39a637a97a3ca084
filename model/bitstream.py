# Bit strings in stream order


class BitWriter:
    """Collects bits with the first bit of the stream first."""

    def __init__(self):
        self.parts = []
        self.length = 0

    def write(self, value, width):
        if width:
            self.parts.append(format(value & ((1 << width) - 1), f"0{width}b")[::-1])
            self.length += width

    def write_bits(self, bits):
        self.parts.append(bits)
        self.length += len(bits)

    def bits(self):
        return "".join(self.parts)


def bits_of(value, width):
    """Stream-order bit string of the low width bits of value."""
    return format(value & ((1 << width) - 1), f"0{width}b")[::-1] if width else ""


def value_of(bits):
    """Integer whose bit i is the i-th bit of the string."""
    return int(bits[::-1], 2) if bits else 0
