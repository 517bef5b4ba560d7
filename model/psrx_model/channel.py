import math

import numpy as np

from . import phy

SUBCARRIER_SPACING = 15e3
SYMBOL_PERIOD = 1e-3 / phy.SYMBOLS
SINUSOIDS = 16


class Channel:
    """Two-antenna tapped delay line, each tap a sum of sinusoids with the given maximum Doppler.

    The channel is taken as constant within a symbol, so the model has no
    inter-carrier interference.
    """

    def __init__(self, rng, delays_ns, powers_db, doppler_hz, antennas=2):
        powers = 10 ** (np.array(powers_db) / 10)
        self.gains = np.sqrt(powers / powers.sum())
        self.delays = np.array(delays_ns) * 1e-9
        self.doppler = doppler_hz
        shape = (antennas, len(self.delays), SINUSOIDS)
        self.angles = rng.uniform(0, 2 * math.pi, shape)
        self.phases = rng.uniform(0, 2 * math.pi, shape)

    def response(self, subframe):
        """H as (antenna, symbol, subcarrier) for one subframe, continuous across subframes."""
        times = (subframe * phy.SYMBOLS + np.arange(phy.SYMBOLS) + 0.5) * SYMBOL_PERIOD
        rotation = 2 * math.pi * self.doppler * np.cos(self.angles)
        fading = np.exp(1j * (rotation[..., None] * times + self.phases[..., None])).sum(axis=2)
        fading *= self.gains[None, :, None] / math.sqrt(SINUSOIDS)
        frequencies = (np.arange(phy.CARRIER_RES) - phy.CARRIER_RES // 2) * SUBCARRIER_SPACING
        delay_ramp = np.exp(-2j * math.pi * np.outer(self.delays, frequencies))
        return np.einsum("alt,lf->atf", fading, delay_ramp)


def add_noise(rng, signal, snr_db):
    variance = 10 ** (-snr_db / 10)
    noise = rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape)
    return signal + noise * math.sqrt(variance / 2)


class StaticRays:
    """Fixed rays of equal power, the same at both antennas but for a phase of each.

    Two rays tau apart cancel where f tau is an odd multiple of 1/2, so a delay
    of 1 / (2 n 15 kHz) puts exact nulls on the subcarriers n, 3 n, 5 n, ...
    away from the carrier centre.
    """

    def __init__(self, rng, delays_ns, antennas=2):
        self.delays = np.array(delays_ns) * 1e-9
        self.gain = 1 / math.sqrt(len(self.delays))
        self.antenna_phases = rng.uniform(0, 2 * math.pi, antennas)

    def response(self, subframe):
        """H as (antenna, symbol, subcarrier), equal in every symbol."""
        frequencies = (np.arange(phy.CARRIER_RES) - phy.CARRIER_RES // 2) * SUBCARRIER_SPACING
        rays = self.gain * np.exp(-2j * math.pi * np.outer(self.delays, frequencies)).sum(axis=0)
        antennas = np.exp(1j * self.antenna_phases)
        return np.broadcast_to(antennas[:, None, None] * rays[None, None, :],
                               (len(antennas), phy.SYMBOLS, phy.CARRIER_RES))
