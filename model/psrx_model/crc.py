import numpy as np

# Generator polynomials without the D^24 term, section 5.1.1
CRC24A = 0x864CFB
CRC24B = 0x800063


def crc24(bits, polynomial):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= polynomial
    return np.array([(register >> (23 - i)) & 1 for i in range(24)], dtype=np.uint8)


def attach(bits, polynomial):
    bits = np.asarray(bits, dtype=np.uint8)
    return np.concatenate([bits, crc24(bits, polynomial)])


def check(bits, polynomial):
    return not crc24(bits, polynomial).any()
