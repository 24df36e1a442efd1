import numpy as np


def noise_deviation(snr_db, rate, per_information_bit=True):
    # BPSK at unit symbol energy; snr is Eb/N0 when per_information_bit, else Es/N0
    ratio = 10.0 ** (snr_db / 10.0)
    symbol_ratio = ratio * rate if per_information_bit else ratio
    return np.sqrt(1.0 / (2.0 * symbol_ratio))


def transmit(bits, deviation, generator):
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    return symbols + deviation * generator.standard_normal(symbols.shape)


def natural_llrs(received, deviation):
    # log P(0) / P(1), positive for bit 0
    return 2.0 * received / deviation ** 2


def quantize(llrs, scale):
    # eight-bit two's complement at the port, scale steps per unit of natural LLR
    return np.clip(np.rint(llrs * scale), -128, 127).astype(np.int64)


def awgn_llrs(bits, snr_db, rate, scale, generator, per_information_bit=True):
    deviation = noise_deviation(snr_db, rate, per_information_bit)
    return quantize(natural_llrs(transmit(bits, deviation, generator), deviation), scale)
