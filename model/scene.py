"""Scene cells and stream beats, computed the same way by the testbench (tb/bsi_tb.sv)."""

MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9

# Cell kinds of a dwell
CELLS_NOISE = 0
CELLS_UNIFORM = 1
CELLS_ZERO = 2


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def cell_word(salt, doppler, range_bin):
    return mix32(salt ^ ((((doppler << 8) | range_bin) * GOLDEN) & MASK32))


def noise_cell(salt, doppler, range_bin, shift):
    # Leading zeros of the upper half give a geometric level, so the power has an exponential-like tail
    word = cell_word(salt, doppler, range_bin)
    zeros = 16 - (word >> 16).bit_length()
    level = min(zeros, 15)
    return ((level << 6) | (word & 0x3F)) << shift


def cell(salt, shift, targets, doppler, range_bin, kind=CELLS_NOISE):
    planted = targets.get((range_bin, doppler))
    if planted is not None:
        return planted
    if kind == CELLS_UNIFORM:
        return cell_word(salt, doppler, range_bin) & 0xFFF
    if kind == CELLS_ZERO:
        return 0
    return noise_cell(salt, doppler, range_bin, shift)


def data_beat(salt, shift, targets, index, kind=CELLS_NOISE):
    doppler = index // 32
    first_bin = 8 * (index % 32)
    beat = 0
    for k in range(8):
        beat |= cell(salt, shift, targets, doppler, first_bin + k, kind) << (16 * k)
    return beat


def dwell_header(beam, sequence):
    return (sequence & 0xFF) << 16 | 0xA << 12 | 0x1 << 8 | (beam & 0xF)


def config_beats(revisits, codebook, scales):
    header = 0xA << 12 | 0x2 << 8 | ((revisits - 1) & 0xF)
    codes = 0
    low_scales = 0
    high_scales = 0
    for k in range(8):
        codes |= (codebook[2 * k] | codebook[2 * k + 1] << 4) << (16 * k)
        low_scales |= scales[k] << (16 * k)
        high_scales |= scales[k + 8] << (16 * k)
    return [header, codes, low_scales, high_scales]
