import math
from fractions import Fraction

import numpy as np

SAMPLE_RATE = 160e6
BAND_CENTRE_MHZ = 2442
SAMPLES_PER_US = 160
BLE_SYMBOL = 160
BLE_DEVIATION = 250e3
WIFI_SPACING = 312.5e3

ADVERTISING_AA = 0x8E89BED6

STF_VALUES = {k: v for k, v in zip(
    range(-24, 25, 4),
    [1 + 1j, -1 - 1j, 1 + 1j, -1 - 1j, -1 - 1j, 1 + 1j, 0,
     -1 - 1j, -1 - 1j, 1 + 1j, 1 + 1j, 1 + 1j, 1 + 1j])}

LTF_VALUES = dict(zip(range(-26, 27), [
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0, 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]))

PILOTS = {-21: 1, -7: 1, 7: 1, 21: -1}


# channels and frequency words

def ble_channel_mhz(channel):
    if channel == 37:
        return 2402
    if channel == 38:
        return 2426
    if channel == 39:
        return 2480
    if channel <= 10:
        return 2404 + 2 * channel
    return 2428 + 2 * (channel - 11)


def wifi_channel_mhz(channel):
    return 2412 + 5 * (channel - 1)


def frequency_word(offset_hz):
    exact = Fraction(offset_hz).limit_denominator(10 ** 9) / Fraction(160_000_000) * 2 ** 32
    magnitude = math.floor(abs(exact) + Fraction(1, 2))
    return (magnitude if exact >= 0 else -magnitude) % 2 ** 32


def lane_frequency_word(rf_mhz):
    return frequency_word((rf_mhz - BAND_CENTRE_MHZ) * 1e6)


# ble

def access_address_bits(aa):
    return [(aa >> k) & 1 for k in range(32)]


def preamble_bits(aa):
    first = aa & 1
    return [first ^ 1 ^ ((7 - k) & 1) for k in range(8)]


def ble_packet_bits(aa, payload):
    return preamble_bits(aa) + access_address_bits(aa) + list(payload)


def gaussian_pulse(bt=0.5, span=3):
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt) * BLE_SYMBOL
    t = np.arange(-span * BLE_SYMBOL, span * BLE_SYMBOL + 1)
    pulse = np.exp(-t * t / (2 * sigma * sigma))
    return pulse / pulse.sum()


def gfsk(bits, tone_samples=0):
    levels = np.repeat(2.0 * np.asarray(bits, dtype=float) - 1.0, BLE_SYMBOL)
    levels = np.concatenate((levels, np.ones(tone_samples)))
    pulse = gaussian_pulse()
    half = len(pulse) // 2
    padded = np.concatenate((np.full(half, levels[0]), levels, np.full(half, levels[-1])))
    frequency = BLE_DEVIATION * np.convolve(padded, pulse, mode="valid")
    phase = 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE
    return np.exp(1j * phase)


def tone(count, offset_hz):
    return np.exp(2j * np.pi * offset_hz * np.arange(count) / SAMPLE_RATE)


# wifi

def ofdm(values, count, start_us):
    t = np.arange(count) / SAMPLE_RATE - start_us * 1e-6
    signal = np.zeros(count, dtype=complex)
    for k, value in values.items():
        if value:
            signal += value * np.exp(2j * np.pi * k * WIFI_SPACING * t)
    return signal


def wifi_stf():
    scaled = {k: v * math.sqrt(13 / 6) for k, v in STF_VALUES.items()}
    return ofdm(scaled, 8 * SAMPLES_PER_US, 0) / math.sqrt(52)


def wifi_ltf():
    return ofdm(LTF_VALUES, 8 * SAMPLES_PER_US, 1.6) / math.sqrt(52)


def wifi_data(symbols, rng):
    parts = []
    data_carriers = [k for k in range(-26, 27) if k and k not in PILOTS]
    for _ in range(symbols):
        values = dict(PILOTS)
        points = rng.choice([-1, 1], size=(len(data_carriers), 2))
        for k, (re, im) in zip(data_carriers, points):
            values[k] = (re + 1j * im) / math.sqrt(2)
        parts.append(ofdm(values, 4 * SAMPLES_PER_US, 0.8) / math.sqrt(52))
    return np.concatenate(parts) if parts else np.zeros(0, complex)


def wifi_preamble(data_symbols, rng, stf=True, ltf=True):
    parts = []
    if stf:
        parts.append(wifi_stf())
    if ltf:
        parts.append(wifi_ltf())
    parts.append(wifi_data(data_symbols, rng))
    return np.concatenate(parts)


# band

class Band:
    def __init__(self, length, seed):
        self.rng = np.random.default_rng(seed)
        self.signal = np.zeros(length, dtype=complex)

    def add(self, waveform, start, rf_offset_hz, amplitude):
        end = min(len(self.signal), start + len(waveform))
        n = np.arange(start, end)
        phase = self.rng.uniform(0, 2 * np.pi)
        rotation = np.exp(1j * (2 * np.pi * rf_offset_hz * n / SAMPLE_RATE + phase))
        self.signal[start:end] += amplitude * waveform[:end - start] * rotation

    def samples(self, noise_rms):
        noise = self.rng.normal(0, noise_rms, size=(2, len(self.signal)))
        i = np.clip(np.round(self.signal.real + noise[0]), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(self.signal.imag + noise[1]), -2048, 2047).astype(np.int64)
        return i, q


def db(value):
    return 10 ** (value / 20)
