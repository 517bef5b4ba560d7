from dataclasses import dataclass, field

from . import coding, phy
from .turbo import qpp_sizes

# Bit position and width of every field in the 256-bit descriptor
LAYOUT = {
    "tag": (0, 8), "first_prb": (8, 6), "prb_count": (14, 6), "qam16": (20, 1),
    "rv": (21, 2), "rv_first": (23, 2), "combine": (25, 1), "decode": (26, 1),
    "c_init": (32, 31),
    "k": (64, 13), "code_blocks": (77, 2), "e": (79, 15),
    "tbs": (96, 15), "gamma": (111, 2),
    "zc_length": (128, 10), "cyclic_shift": (138, 4), "occ": (142, 1),
    "q0": (160, 10), "q1": (170, 10), "q2": (180, 10), "q3": (192, 10),
}

def _smooth(n):
    for p in (2, 3, 5):
        while n % p == 0:
            n //= p
    return n == 1


@dataclass
class Descriptor:
    tag: int
    first_prb: int
    prb_count: int
    qam16: int
    rv: int
    rv_first: int
    combine: int
    decode: int
    c_init: int
    k: int
    code_blocks: int
    e: int
    tbs: int
    gamma: int
    zc_length: int
    cyclic_shift: int
    occ: int
    q: list = field(default_factory=list)

    @property
    def qm(self):
        return 4 if self.qam16 else 2

    @property
    def lengths(self):
        c = self.code_blocks
        return [self.e if r < c - self.gamma else self.e + self.qm for r in range(c)]

    def words(self):
        roots = {f"q{d}": self.q[d] for d in range(4)}
        packed = 0
        for name, (lsb, width) in LAYOUT.items():
            value = int(roots[name] if name in roots else getattr(self, name))
            if value >> width:
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            packed |= value << lsb
        return [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(8)]

    @classmethod
    def from_words(cls, words):
        packed = sum(int(w) << (32 * i) for i, w in enumerate(words))
        fields = {name: (packed >> lsb) & ((1 << width) - 1) for name, (lsb, width) in LAYOUT.items()}
        roots = [fields.pop(f"q{d}") for d in range(4)]
        return cls(q=roots, **fields)

    def refuse_cause(self):
        """REFUSE_CAUSE that a push of this descriptor gives, 0 when it is taken."""
        if not _smooth(self.prb_count) or not 3 <= self.prb_count <= 50 \
                or self.first_prb + self.prb_count > 50:
            return 2
        c = self.code_blocks
        if not 1 <= c <= 3 or self.k > coding.MAX_K or self.k not in qpp_sizes():
            return 3
        expected = self.tbs + 24 + (24 * c if c > 1 else 0)
        if c * self.k != expected:
            return 3
        if self.gamma >= c or sum(self.lengths) != 108 * self.prb_count * self.qm:
            return 3
        return 0


def build(tag, first_prb, prb_count, qam16, tbs, rv, c_init, groups, cyclic_shift, occ,
          combine=0, rv_first=0, decode=1):
    qm = 4 if qam16 else 2
    c, k, _ = coding.segment(tbs)
    g = 108 * prb_count * qm
    lengths, gamma = coding.rm_lengths(g, qm, c)
    zc_length = phy.largest_prime_below(12 * prb_count)
    q = [phy.zc_root(u, zc_length) for u in groups]
    return Descriptor(tag=tag, first_prb=first_prb, prb_count=prb_count, qam16=qam16, rv=rv,
                      rv_first=rv_first, combine=combine, decode=decode, c_init=c_init, k=k,
                      code_blocks=c, e=lengths[0], tbs=tbs, gamma=gamma, zc_length=zc_length,
                      cyclic_shift=cyclic_shift, occ=occ, q=q)
