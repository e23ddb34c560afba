"""Field-sync PN511 and PN63 of ATSC A/53 Part 2, section 5.3.

PN511: generator x^9 + x^7 + x^6 + x^4 + x^3 + x + 1, preload 010000000 into
stages X1 to X9, output taken from X9. PN63: generator x^6 + x + 1, preload
100111. Bit 1 is sent as +5 and bit 0 as -5.
"""


def lfsr_bits(degrees, preload, length):
    order = max(degrees)
    stages = [int(bit) for bit in preload]
    bits = []
    for _ in range(length):
        out = stages[-1]
        bits.append(out)
        feedback = out
        for degree in degrees:
            if 0 < degree < order:
                feedback ^= stages[order - degree - 1]
        stages = [feedback] + stages[:-1]
    return bits


PN511 = lfsr_bits((9, 7, 6, 4, 3, 1, 0), "010000000", 511)
PN511_SIGNS = [1 if bit else -1 for bit in PN511]
PN63 = lfsr_bits((6, 1, 0), "100111", 63)
PN63_SIGNS = [1 if bit else -1 for bit in PN63]

# first 32 bits as printed in the standard
FIRST_WORD = 0x017FCAAE


def check():
    word = 0
    for bit in PN511[:32]:
        word = (word << 1) | bit
    if word != FIRST_WORD:
        raise ValueError(f"PN511 starts {word:08X}, expected {FIRST_WORD:08X}")
    if sum(PN511) != 256:
        raise ValueError(f"PN511 has {sum(PN511)} ones, expected 256")
    if sum(PN63) != 32:
        raise ValueError(f"PN63 has {sum(PN63)} ones, expected 32")


if __name__ == "__main__":
    check()
    for row in range(0, 511, 64):
        print("".join(str(bit) for bit in PN511[row:row + 64]))
