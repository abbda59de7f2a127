"""ISDB-T mode 3 stimulus with a co-channel analog TV interferer"""

import functools

import numpy as np

CARRIERS = 5617
ANTENNAS = 4
FFT_SIZE = 8192
CENTRE = 2808
SAMPLE_BITS = 12
FULL_SCALE = (1 << (SAMPLE_BITS - 1)) - 1

# Analog TV lines, in carriers of 125/126 kHz from the OFDM centre. The OFDM
# centre sits 1/7 MHz above the channel centre, so the video carrier lands
# on carrier 900. A small offset keeps the tones off the FFT bins.
VIDEO_CARRIER = 900.37
CHROMA_CARRIER = VIDEO_CARRIER + 3579.545 / (125 / 126)
SOUND_CARRIER = VIDEO_CARRIER + 4500.0 / (125 / 126)
LINE_SPACING = 15.734 / (125 / 126)
CHROMA_LEVEL_DB = -10.0
SOUND_LEVEL_DB = -8.0
SOUND_DEVIATION = 25.0

QAM_LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / np.sqrt(42.0)
PILOT_AMPLITUDE = 4.0 / 3.0


def lorentz(offset, width):
    return 1.0 / (1.0 + (offset / width) ** 2)


def interferer_profile(peak_db):
    """Interferer power per carrier, relative to the noise."""
    k = np.arange(CARRIERS, dtype=float)

    # video carrier and its line-rate sidebands, mostly above it (VSB)
    video = lorentz(k - VIDEO_CARRIER, 0.7)
    for m in range(1, 13):
        level = 10 ** ((-15.0 - 1.0 * m) / 10)
        video += level * lorentz(k - VIDEO_CARRIER - m * LINE_SPACING, 0.7)
        if m <= 4:
            video += level * 0.3 * lorentz(k - VIDEO_CARRIER + m * LINE_SPACING, 0.7)

    # chroma subcarrier with its sidebands
    chroma = lorentz(k - CHROMA_CARRIER, 1.5)
    for m in range(1, 7):
        level = 10 ** ((-12.0 - 1.0 * m) / 10)
        chroma += level * (lorentz(k - CHROMA_CARRIER - m * LINE_SPACING, 1.5)
                           + lorentz(k - CHROMA_CARRIER + m * LINE_SPACING, 1.5))

    # FM sound spread over its deviation
    sound = 1.0 / (1.0 + (np.abs(k - SOUND_CARRIER) / SOUND_DEVIATION) ** 8)
    sound += 0.5 * lorentz(k - SOUND_CARRIER, 1.0)
    sound /= sound.max()

    profile = (video
               + 10 ** (CHROMA_LEVEL_DB / 10) * chroma
               + 10 ** (SOUND_LEVEL_DB / 10) * sound)
    return 10 ** (peak_db / 10) * profile


def qam64(rng, count):
    re = QAM_LEVELS[rng.integers(0, 8, count)]
    im = QAM_LEVELS[rng.integers(0, 8, count)]
    return re + 1j * im


def complex_normal(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2.0)


class Symbol:
    def __init__(self, data, branch, estimate, pilots):
        self.data = data
        self.branch = branch
        self.estimate = estimate
        self.pilots = pilots

    def carrier(self, k):
        """Branch and estimate of carrier k as lists of four (re, im) pairs."""
        x = [(int(self.branch[k, a, 0]), int(self.branch[k, a, 1])) for a in range(ANTENNAS)]
        h = [(int(self.estimate[k, a, 0]), int(self.estimate[k, a, 1])) for a in range(ANTENNAS)]
        return x, h


class Stimulus:
    """Carriers of a four-antenna receiver, one symbol at a time.

    interference_db is the interferer power above the noise at the video
    carrier, per antenna, or None for no interferer. snr_db is the mean
    signal-to-noise ratio per antenna. estimate_error_db is the power of the
    channel estimation error relative to the mean channel power. The
    multipath delays are in FFT samples (63/512 us).
    """

    def __init__(self, seed, interference_db=40.0, snr_db=20.0, estimate_error_db=-30.0,
                 pilots=True, headroom=3.0, taps=4, delay_spread=16.0):
        self.seed = seed
        self.pilots = pilots
        self.estimate_error = 10 ** (estimate_error_db / 10)
        self.noise_power = 10 ** (-snr_db / 10)
        rng = np.random.default_rng([seed, 0])
        k = np.arange(CARRIERS) - CENTRE

        # draw the multipath channel of every antenna
        delays = np.concatenate(([0.0], np.sort(rng.uniform(1.0, 4.0 * delay_spread, taps - 1))))
        powers = np.exp(-delays / delay_spread)
        powers /= powers.sum()
        gains = complex_normal(rng, (ANTENNAS, taps)) * np.sqrt(powers)
        phase = np.exp(-2j * np.pi * np.outer(k, delays) / FFT_SIZE)
        self.channel = phase @ gains.T

        # draw the interferer signature, drifting slowly across carriers
        skew = rng.uniform(-4.0, 4.0, ANTENNAS)
        weight = complex_normal(rng, ANTENNAS)
        weight /= np.sqrt(np.mean(np.abs(weight) ** 2))
        self.signature = weight * np.exp(-2j * np.pi * np.outer(k, skew) / FFT_SIZE)

        if interference_db is None:
            self.profile = np.zeros(CARRIERS)
        else:
            self.profile = interferer_profile(interference_db) * self.noise_power

        # set the quantiser so that the strongest carrier keeps its headroom
        power = (np.abs(self.channel) ** 2
                 + self.profile[:, None] * np.abs(self.signature) ** 2
                 + self.noise_power)
        self.scale = FULL_SCALE / (headroom * np.sqrt(power.max()))

    def affected(self):
        """Carriers where the interferer is above the noise."""
        return self.profile > self.noise_power

    def quantise(self, value):
        parts = np.stack((value.real, value.imag), axis=-1) * self.scale
        return np.clip(np.round(parts), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)

    @functools.lru_cache(maxsize=8)
    def symbol(self, n):
        rng = np.random.default_rng([self.seed, 1, n])
        data = qam64(rng, CARRIERS)

        # place BPSK scattered pilots every twelfth carrier, stepping by three
        pilots = np.zeros(CARRIERS, dtype=bool)
        if self.pilots:
            pilots[3 * (n % 4)::12] = True
            signs = rng.integers(0, 2, CARRIERS) * 2 - 1
            data = np.where(pilots, PILOT_AMPLITUDE * signs, data)

        # sum the wanted signal, the interferer and the noise per antenna
        interferer = complex_normal(rng, CARRIERS) * np.sqrt(self.profile)
        noise = complex_normal(rng, (CARRIERS, ANTENNAS)) * np.sqrt(self.noise_power)
        received = self.channel * data[:, None] + interferer[:, None] * self.signature + noise

        # add the estimation error to the channel
        error = complex_normal(rng, (CARRIERS, ANTENNAS)) * np.sqrt(self.estimate_error)
        estimate = self.channel + error

        return Symbol(data, self.quantise(received), self.quantise(estimate), pilots)
