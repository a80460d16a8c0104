"""Code correlation and accumulation of Oxlip-RDP."""

from .fft import saturate

CODES = 8
BINS = 128
SPECTRUM_BITS = 12
PRODUCT_BITS = 18
SUM_BITS = 24
PRODUCT_SHIFT = 11


def lane_product(bin_point, spectrum_point):
    """Bin (16-bit I/Q) times a stored, already conjugated spectrum value (12-bit I/Q)."""
    xi, xq = bin_point
    si, sq = spectrum_point
    rounding = 1 << (PRODUCT_SHIFT - 1)
    product_i = (xi * si - xq * sq + rounding) >> PRODUCT_SHIFT
    product_q = (xi * sq + xq * si + rounding) >> PRODUCT_SHIFT
    return product_i, product_q


def correlate(bins, spectrum):
    """Products of one period, as products[code][bin].

    bins holds the range FFT output in bin order. spectrum[bin][code] is the
    stored value.
    """
    products = []
    for code in range(CODES):
        products.append([lane_product(bins[k], spectrum[k][code]) for k in range(BINS)])
    return products


def accumulate(sums, products):
    """Add one period's products into sums[code][bin], saturating at 24 bits."""
    return accumulate_counted(sums, products)[0]


def accumulate_counted(sums, products):
    """accumulate(), and the number of I and Q sums that it clipped."""
    if sums is None:
        return [list(row) for row in products], 0
    result = []
    clipped = 0
    for code in range(CODES):
        row = []
        for k in range(BINS):
            old_i, old_q = sums[code][k]
            add_i, add_q = products[code][k]
            wide = (old_i + add_i, old_q + add_q)
            point = (saturate(wide[0], SUM_BITS), saturate(wide[1], SUM_BITS))
            clipped += (point[0] != wide[0]) + (point[1] != wide[1])
            row.append(point)
        result.append(row)
    return result, clipped


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def spectrum_word(point):
    """The 24-bit register value {Q[11:0], I[11:0]} of a stored spectrum value."""
    i, q = point
    mask = (1 << SPECTRUM_BITS) - 1
    return ((q & mask) << SPECTRUM_BITS) | (i & mask)


def spectrum_point(word):
    return (to_signed(word, SPECTRUM_BITS), to_signed(word >> SPECTRUM_BITS, SPECTRUM_BITS))
