import numpy as np

from .turbo import qpp_permutation

ITERATIONS = 8
STATES = 8
NEGATIVE = -1.0e9


# TRELLIS
# State bits (r0, r1, r2) = (D, D^2, D^3) of 1 + D^2 + D^3, branch label w is the
# register input, so u = w ^ r1 ^ r2 and the tail steps are the branches with w = 0.
def _trellis():
    following = np.zeros((STATES, 2), dtype=np.int64)
    systematic = np.zeros((STATES, 2))
    parity = np.zeros((STATES, 2))
    for state in range(STATES):
        r0, r1, r2 = (state >> 2) & 1, (state >> 1) & 1, state & 1
        for w in range(2):
            following[state, w] = (w << 2) | (r0 << 1) | r1
            systematic[state, w] = 1 - 2 * (w ^ r1 ^ r2)
            parity[state, w] = 1 - 2 * (w ^ r0 ^ r2)
    preceding = [[] for _ in range(STATES)]
    for state in range(STATES):
        for w in range(2):
            preceding[following[state, w]].append((state, w))
    preceding = np.array(preceding)
    return following, systematic, parity, preceding


FOLLOWING, SYSTEMATIC, PARITY, PRECEDING = _trellis()
FROM_STATE = PRECEDING[:, :, 0]
FROM_BRANCH = PRECEDING[:, :, 1]


def _siso(systematic, parity, apriori, tail_systematic, tail_parity):
    """Max-log-MAP of one constituent code for a batch of code blocks.

    Arrays are (batch, K) and tails (batch, 3). Returns the extrinsic output.
    """
    batch, k = systematic.shape
    steps = k + 3
    input_llr = np.concatenate([systematic + apriori, tail_systematic], axis=1)
    parity_llr = np.concatenate([parity, tail_parity], axis=1)
    gamma = 0.5 * (SYSTEMATIC[None, None] * input_llr[:, :, None, None]
                   + PARITY[None, None] * parity_llr[:, :, None, None])
    gamma[:, k:, :, 1] = NEGATIVE

    alpha = np.empty((steps + 1, batch, STATES))
    alpha[0] = NEGATIVE
    alpha[0, :, 0] = 0.0
    for t in range(steps):
        candidates = alpha[t][:, FROM_STATE] + gamma[:, t][:, FROM_STATE, FROM_BRANCH]
        alpha[t + 1] = candidates.max(axis=2)
        alpha[t + 1] -= alpha[t + 1][:, :1]

    beta = np.empty((steps + 1, batch, STATES))
    beta[steps] = NEGATIVE
    beta[steps, :, 0] = 0.0
    for t in range(steps - 1, -1, -1):
        candidates = gamma[:, t] + beta[t + 1][:, FOLLOWING]
        beta[t] = candidates.max(axis=2)
        beta[t] -= beta[t][:, :1]

    total = alpha[:k, :, :, None] + gamma.transpose(1, 0, 2, 3)[:k] + beta[1:k + 1][:, :, FOLLOWING]
    zero = np.where(SYSTEMATIC > 0, total, NEGATIVE).max(axis=(2, 3))
    one = np.where(SYSTEMATIC < 0, total, NEGATIVE).max(axis=(2, 3))
    return (zero - one).T - systematic - apriori


def turbo_decode(streams, iterations=ITERATIONS, extrinsic_scale=1.0):
    """Hard decisions (batch, K) from channel LLRs (batch, 3, K + 4) of d0, d1, d2.

    LLRs are positive for a 0. The interleaved constituent runs first and the
    natural one last, as in the decoder of the receiver.
    """
    streams = np.asarray(streams, dtype=float)
    k = streams.shape[2] - 4
    pi = np.array(qpp_permutation(k))
    d0, d1, d2 = streams[:, 0], streams[:, 1], streams[:, 2]
    systematic = d0[:, :k]
    tail_systematic_1 = np.stack([d0[:, k], d2[:, k], d1[:, k + 1]], axis=1)
    tail_parity_1 = np.stack([d1[:, k], d0[:, k + 1], d2[:, k + 1]], axis=1)
    tail_systematic_2 = np.stack([d0[:, k + 2], d2[:, k + 2], d1[:, k + 3]], axis=1)
    tail_parity_2 = np.stack([d1[:, k + 2], d0[:, k + 3], d2[:, k + 3]], axis=1)

    apriori = np.zeros_like(systematic)
    for _ in range(iterations):
        extrinsic = _siso(systematic[:, pi], d2[:, :k], apriori[:, pi], tail_systematic_2, tail_parity_2)
        apriori = np.empty_like(apriori)
        apriori[:, pi] = extrinsic_scale * extrinsic
        extrinsic = _siso(systematic, d1[:, :k], apriori, tail_systematic_1, tail_parity_1)
        posterior = systematic + apriori + extrinsic
        apriori = extrinsic_scale * extrinsic
    return (posterior < 0).astype(np.uint8)
