"""Reference model of the circle_lde engine (Mersenne-31 circle FFT, blowup 2)."""

import os
import sys

P = (1 << 31) - 1
LANES = 8
LANE_BITS = 32
MIN_LOG_SIZE = 4
MAX_LOG_SIZE = 11


# M31 field

def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return (a * b) % P


def inverse(a):
    if a % P == 0:
        raise ZeroDivisionError("zero has no inverse in M31")
    return pow(a, P - 2, P)


def rotate_right(value, places):
    """Multiply by 2^-places: 2^31 = 1 mod p, so this is a 31-bit right rotation."""
    places %= 31
    return ((value >> places) | (value << (31 - places))) & P


# circle group

IDENTITY = (1, 0)
GENERATOR = (2, 1268011823)


def point_mul(first, second):
    x1, y1 = first
    x2, y2 = second
    return ((x1 * x2 - y1 * y2) % P, (x1 * y2 + y1 * x2) % P)


def conjugate(point):
    return (point[0], (-point[1]) % P)


def point_pow(point, exponent):
    result = IDENTITY
    base = point
    while exponent:
        if exponent & 1:
            result = point_mul(result, base)
        base = point_mul(base, base)
        exponent >>= 1
    return result


def on_circle(point):
    x, y = point
    return (x * x + y * y) % P == 1


def double_x(x):
    return (2 * x * x - 1) % P


def subgroup_generator(log_order):
    """Generator of the circle subgroup of order 2^log_order."""
    return point_pow(GENERATOR, 1 << (31 - log_order))


def point_order(point):
    order = 1
    while point != IDENTITY:
        point = point_mul(point, point)
        order <<= 1
        if order > (1 << 31):
            raise ValueError("point order is not a power of two")
    return order


# domains and bit-reversed order

def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def bit_reversed(values):
    bits = len(values).bit_length() - 1
    return [values[bit_reverse(j, bits)] for j in range(len(values))]


def domain_natural(offset, log_size):
    """Half coset offset * G_(log_size-1)^i followed by its conjugates."""
    step = subgroup_generator(log_size - 1)
    half = []
    point = offset
    for _ in range(1 << (log_size - 1)):
        half.append(point)
        point = point_mul(point, step)
    return half + [conjugate(point) for point in half]


def domain_stored(offset, log_size):
    return bit_reversed(domain_natural(offset, log_size))


def input_offset(log_size):
    return subgroup_generator(log_size + 1)


def coset_offset(log_size, coset):
    offset = subgroup_generator(log_size + 2)
    if coset == 1:
        offset = point_mul(offset, subgroup_generator(log_size))
    return offset


def input_domain(log_size):
    return domain_stored(input_offset(log_size), log_size)


def coset_domain(log_size, coset):
    return domain_stored(coset_offset(log_size, coset), log_size)


def extended_domain(log_size):
    """The 2N-point canonic domain (offset G_(n+2), half coset step G_n), stored order."""
    return domain_stored(subgroup_generator(log_size + 2), log_size + 1)


# twiddles

def layer_twiddles(domain, layer):
    """Forward twiddles of the layer with stride 2^layer over a stored-order domain."""
    stride = 1 << layer
    twiddles = []
    for group in range(len(domain) // (2 * stride)):
        x, y = domain[2 * stride * group]
        if layer == 0:
            twiddles.append(y)
            continue
        for _ in range(layer - 1):
            x = double_x(x)
        twiddles.append(x)
    return twiddles


def transform_twiddles(domain):
    log_size = len(domain).bit_length() - 1
    return [layer_twiddles(domain, layer) for layer in range(log_size)]


def inverse_twiddles(log_size):
    forward = transform_twiddles(input_domain(log_size))
    return [[inverse(t) for t in layer] for layer in forward]


def forward_twiddles(log_size, coset):
    return transform_twiddles(coset_domain(log_size, coset))


# twiddle table layout

def table_slot(log_size, layer, group):
    """Word and lane of twiddle `group` of the layer with stride 2^layer."""
    size = 1 << log_size
    words = size // LANES
    count = size >> (layer + 1)
    if count >= LANES:
        return (words - (size >> (layer + 3)) + group // LANES, group % LANES)
    lane_base = {4: 0, 2: 4, 1: 6}[count]
    return (words - 1, lane_base + group)


def build_table(twiddles, log_size):
    size = 1 << log_size
    table = [[0] * LANES for _ in range(size // LANES)]
    for layer, layer_values in enumerate(twiddles):
        for group, value in enumerate(layer_values):
            word, lane = table_slot(log_size, layer, group)
            table[word][lane] = value
    return table


def table_twiddle(table, log_size, layer, group):
    word, lane = table_slot(log_size, layer, group)
    return table[word][lane]


def twiddle_tables(log_size):
    """Tables I, F0 and F1, each N/8 words of eight lanes."""
    return {
        "I": build_table(inverse_twiddles(log_size), log_size),
        "F0": build_table(forward_twiddles(log_size, 0), log_size),
        "F1": build_table(forward_twiddles(log_size, 1), log_size),
    }


# butterflies

def inverse_butterfly(a, b, twiddle):
    return (a + b) % P, ((a - b) * twiddle) % P


def forward_butterfly(a, b, twiddle):
    product = (b * twiddle) % P
    return (a + product) % P, (a - product) % P


# transforms

def log2_exact(size):
    log_size = size.bit_length() - 1
    if size != 1 << log_size:
        raise ValueError("size %d is not a power of two" % size)
    return log_size


def inverse_layer(values, table, layer):
    log_size = log2_exact(len(values))
    stride = 1 << layer
    result = list(values)
    for group in range(len(values) // (2 * stride)):
        twiddle = table_twiddle(table, log_size, layer, group)
        base = 2 * stride * group
        for offset in range(stride):
            low = base + offset
            high = low + stride
            result[low], result[high] = inverse_butterfly(result[low], result[high], twiddle)
    return result


def forward_layer(values, table, layer):
    log_size = log2_exact(len(values))
    stride = 1 << layer
    result = list(values)
    for group in range(len(values) // (2 * stride)):
        twiddle = table_twiddle(table, log_size, layer, group)
        base = 2 * stride * group
        for offset in range(stride):
            low = base + offset
            high = low + stride
            result[low], result[high] = forward_butterfly(result[low], result[high], twiddle)
    return result


def scale(values, log_size):
    return [rotate_right(value, log_size) for value in values]


def transform_trace(column, tables=None):
    """Values after every layer of one column, as (label, values) pairs in pipeline order."""
    log_size = log2_exact(len(column))
    check_canonical(column)
    if tables is None:
        tables = twiddle_tables(log_size)
    trace = []

    values = list(column)
    for layer in range(log_size):
        values = inverse_layer(values, tables["I"], layer)
        trace.append(("inverse stride %d" % (1 << layer), values))

    coefficients = scale(values, log_size)
    trace.append(("scaled", coefficients))

    for coset, name in ((0, "F0"), (1, "F1")):
        values = coefficients
        for layer in reversed(range(log_size)):
            values = forward_layer(values, tables[name], layer)
            trace.append(("coset %d stride %d" % (coset, 1 << layer), values))
    return trace


def interpolate(column, tables=None):
    """Scaled coefficients of a stored-order column (coefficient k at position k)."""
    log_size = log2_exact(len(column))
    if tables is None:
        tables = twiddle_tables(log_size)
    values = list(column)
    for layer in range(log_size):
        values = inverse_layer(values, tables["I"], layer)
    return scale(values, log_size)


def evaluate_coset(coefficients, coset, tables=None):
    log_size = log2_exact(len(coefficients))
    if tables is None:
        tables = twiddle_tables(log_size)
    values = list(coefficients)
    for layer in reversed(range(log_size)):
        values = forward_layer(values, tables["F%d" % coset], layer)
    return values


def lde(column, log_size, tables=None):
    """Both cosets of the blowup-2 extension, each in stored (bit-reversed) order."""
    if len(column) != 1 << log_size:
        raise ValueError("column has %d values, expected %d" % (len(column), 1 << log_size))
    check_canonical(column)
    if tables is None:
        tables = twiddle_tables(log_size)
    coefficients = interpolate(column, tables)
    return evaluate_coset(coefficients, 0, tables), evaluate_coset(coefficients, 1, tables)


# direct evaluation

def basis_factors(point, log_size):
    x, y = point
    factors = [y]
    for _ in range(log_size - 1):
        factors.append(x)
        x = double_x(x)
    return factors


def evaluate_direct(coefficients, point):
    """Sum of c_k y^k0 x^k1 pi(x)^k2 ... at one point (k0 is the LSB of k)."""
    log_size = log2_exact(len(coefficients))
    basis = [1]
    for factor in basis_factors(point, log_size):
        basis = basis + [(value * factor) % P for value in basis]
    return sum(c * b for c, b in zip(coefficients, basis)) % P


# words and streams

def check_canonical(values):
    for value in values:
        if not 0 <= value < P:
            raise ValueError("value %#x is not canonical" % value)


def pack_word(lanes):
    if len(lanes) != LANES:
        raise ValueError("a word holds eight lanes")
    check_canonical(lanes)
    word = 0
    for lane, value in enumerate(lanes):
        word |= value << (LANE_BITS * lane)
    return word


def unpack_word(word):
    return [(word >> (LANE_BITS * lane)) & 0xFFFFFFFF for lane in range(LANES)]


def column_beats(values):
    """Stored-order values as 256-bit words, position j in word j/8, lane j mod 8."""
    if len(values) % LANES:
        raise ValueError("value count must be a multiple of eight")
    return [pack_word(values[start:start + LANES]) for start in range(0, len(values), LANES)]


def output_beats(coset0, coset1):
    return column_beats(coset0) + column_beats(coset1)


def twiddle_load_beats(log_size, tables=None):
    if tables is None:
        tables = twiddle_tables(log_size)
    return [pack_word(word) for name in ("I", "F0", "F1") for word in tables[name]]


def word_hex(word):
    return "%064x" % word


def read_hex(path):
    """Words of a $readmemh file, skipping // comments and blank lines."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def print_trace(log_size, column_index, cases_directory):
    """Print every layer of one case column as stored-order words."""
    size = 1 << log_size
    beats = size // LANES
    words = read_hex("%s/n%02d_input.hex" % (cases_directory, log_size))
    column_words = words[column_index * beats:(column_index + 1) * beats]
    column = [lane for word in column_words for lane in unpack_word(word)]
    print("input")
    for index, word in enumerate(column_words):
        print("  %4d %s" % (index, word_hex(word)))
    for label, values in transform_trace(column):
        print(label)
        for index, word in enumerate(column_beats(values)):
            print("  %4d %s" % (index, word_hex(word)))


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: circle_lde_model.py LOG_SIZE [COLUMN]")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    print_trace(int(sys.argv[1]), int(sys.argv[2]) if len(sys.argv) == 3 else 0,
                os.path.join(root, "tests", "cases"))
