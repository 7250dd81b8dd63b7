# Phase-noise channel for the test vectors

import numpy as np

from ussela_pnt_model import TONES, cluster_map

FFT_SIZE = 2048
CYCLIC_PREFIX = 144
SAMPLE_RATE = FFT_SIZE * 120e3
FIRST_BIN = -(TONES // 2)


def tone_bins():
    return (FIRST_BIN + np.arange(TONES)) % FFT_SIZE


def data_tones(rng, count, modulation, amplitude):
    if modulation == "qpsk":
        levels = np.array([-1.0, 1.0]) * amplitude
    elif modulation == "16qam":
        levels = np.array([-3.0, -1.0, 1.0, 3.0]) * amplitude / np.sqrt(5.0)
    else:
        raise ValueError(modulation)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def pilot_mask_and_values(settings, symbol_number, last_index=TONES - 1):
    clusters = cluster_map(settings, last_index, symbol_number)
    mask = np.array(clusters.member, dtype=bool)
    values = np.zeros(last_index + 1, dtype=complex)
    for k, pilot in enumerate(clusters.pilot):
        if pilot is not None:
            values[k] = settings.amplitude * complex(pilot[0], pilot[1])
    return mask, values


def transmitted_symbol(rng, settings, symbol_number, modulation, data_amplitude=None):
    """Ideal tones of one layer: data everywhere, pilots A p at the cluster tones."""
    amplitude = settings.amplitude if data_amplitude is None else data_amplitude
    tones = data_tones(rng, TONES, modulation, amplitude)
    mask, pilots = pilot_mask_and_values(settings, symbol_number)
    tones[mask] = pilots[mask]
    return tones, mask


class PhaseNoiseChannel:
    """One TRP's path: a gain, a Wiener phase process across symbols, and AWGN."""

    def __init__(self, rng, linewidth_hz=0.0, snr_db=None, gain=1.0, phase=0.0):
        self.rng = rng
        self.step_deviation = np.sqrt(2 * np.pi * linewidth_hz / SAMPLE_RATE)
        self.snr_db = snr_db
        self.gain = gain * np.exp(1j * phase)
        self.phase = 0.0

    def phase_samples(self):
        steps = self.rng.normal(0.0, self.step_deviation, CYCLIC_PREFIX + FFT_SIZE)
        samples = self.phase + np.cumsum(steps)
        self.phase = samples[-1]
        return samples[CYCLIC_PREFIX:]

    def apply(self, tones):
        bins = tone_bins()
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[bins] = tones * self.gain

        if self.step_deviation > 0:
            time = np.fft.ifft(spectrum) * np.exp(1j * self.phase_samples())
            spectrum = np.fft.fft(time)
        received = spectrum[bins]

        if self.snr_db is not None:
            power = np.mean(np.abs(tones * self.gain) ** 2)
            deviation = np.sqrt(power / 2 * 10 ** (-self.snr_db / 10))
            received = received + self.rng.normal(0, deviation, TONES) + 1j * self.rng.normal(0, deviation, TONES)
        return received


class NeighbourFlipChannel:
    """One TRP's path with an ICI tap from the lower neighbour whose sign flips every symbol, and AWGN."""

    def __init__(self, rng, center, neighbour, snr_db=None):
        self.rng = rng
        self.center = center
        self.neighbour = neighbour
        self.snr_db = snr_db

    def apply(self, tones):
        lower = np.concatenate(([0], tones[:-1]))
        received = self.center * tones + self.neighbour * lower
        self.neighbour = -self.neighbour

        if self.snr_db is not None:
            power = np.mean(np.abs(tones) ** 2)
            deviation = np.sqrt(power / 2 * 10 ** (-self.snr_db / 10))
            received = received + self.rng.normal(0, deviation, TONES) + 1j * self.rng.normal(0, deviation, TONES)
        return received


def quantize(tones):
    i = np.clip(np.round(tones.real), -32768, 32767).astype(int)
    q = np.clip(np.round(tones.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]
