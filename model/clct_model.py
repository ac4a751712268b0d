# =============================================================================
# clct_model.py : bit-exact reference model of the segment finder
# =============================================================================

import math
from collections import namedtuple

LAYERS = 6
CHIP_STRIPS = 32
SECTORS = 4
SECTOR_STRIPS = 8
CHARGE_MAX = 1023
SEGMENT_BITS = 26
SEGMENT_MASK = (1 << SEGMENT_BITS) - 1

SEED_PAIRS = ((2, 3), (1, 4), (0, 5))
SEED_ORDER = ((0, 0), (0, 1), (1, 0), (1, 1))
ROAD_HALF_WIDTH = 24

# Own-strip window on the fitted mid-plane position, from the lower edge of
# local strip 0 to the upper edge of local strip 7. The two sectors at a
# boundary therefore meet without a gap.
OWN_LOW = 16
OWN_HIGH = 272

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_NO_DATA = 3

# =============================================================================
# Tables
# =============================================================================

GATTI_TABLE = (
    0,  0,  0,  0,  2,  3,  5,  6,
    7,  7,  8,  9,  9,  10, 11, 11,
    11, 12, 12, 13, 13, 13, 14, 14,
    14, 14, 15, 15, 15, 15, 16, 16,
)

# layer mask : A1, A2, B1, B2
FIT_WEIGHTS = {
    0x0f: (1843,  410,  410,  819),
    0x17: (1287,  176,  234,  351),
    0x1b: (1126,  102,  205,  205),
    0x1d: (1053,   59,  234,  117),
    0x1e: (1024,    0,  410,    0),
    0x1f: (922,   102,  205,  205),
    0x27: (1097,   73,  146,  146),
    0x2b: (1041,   35,  139,   69),
    0x2d: (1024,    0,  158,    0),
    0x2e: (1053,  -59,  234, -117),
    0x2f: (844,    42,  138,   83),
    0x33: (1024,    0,  120,    0),
    0x35: (1041,  -35,  139,  -69),
    0x36: (1126, -102,  205, -205),
    0x37: (822,    12,  119,   24),
    0x39: (1097,  -73,  146, -146),
    0x3a: (1287, -176,  234, -351),
    0x3b: (822,   -12,  119,  -24),
    0x3c: (1843, -410,  410, -819),
    0x3d: (844,   -42,  138,  -83),
    0x3e: (922,  -102,  205, -205),
    0x3f: (683,     0,  117,    0),
}

HSIAO_COLUMNS = (
    0x07, 0x0b, 0x0d, 0x0e, 0x13, 0x15, 0x16, 0x19, 0x1a, 0x1c,
    0x23, 0x25, 0x26, 0x29, 0x2a, 0x2c, 0x31, 0x32, 0x34, 0x38,
    0x1f, 0x2f, 0x37, 0x3b, 0x3d, 0x3e,
)

# =============================================================================
# Table derivations
# =============================================================================

MATHIESON_K3 = 0.45
MATHIESON_K2 = (math.pi / 2) * (1 - math.sqrt(MATHIESON_K3) / 2)
MATHIESON_GAP = 0.5


def mathieson_integral(u):
    return math.atan(math.sqrt(MATHIESON_K3) * math.tanh(MATHIESON_K2 * u / MATHIESON_GAP))


def mathieson_strip_charge(centre, x):
    return mathieson_integral(centre + 0.5 - x) - mathieson_integral(centre - 0.5 - x)


def mathieson_total():
    return 2 * math.atan(math.sqrt(MATHIESON_K3))


def neighbour_ratio(x):
    return mathieson_strip_charge(1, x) / mathieson_strip_charge(0, x)


def derive_gatti_table():
    ratio_at_centre = neighbour_ratio(0.0)
    table = []
    for k in range(32):
        target = (k + 0.5) / 32
        if target < ratio_at_centre:
            table.append(0)
            continue

        # bisection, the ratio rises monotonically on 0 to 0.5
        low = 0.0
        high = 0.5
        for _ in range(80):
            middle = (low + high) / 2
            if neighbour_ratio(middle) < target:
                low = middle
            else:
                high = middle
        table.append(int(math.floor(32 * low + 0.5)))
    return tuple(table)


def round_half_away(numerator, denominator):
    sign = -1 if (numerator < 0) != (denominator < 0) else 1
    numerator = abs(numerator)
    denominator = abs(denominator)
    return sign * ((2 * numerator + denominator) // (2 * denominator))


def layer_set(mask):
    return [layer for layer in range(LAYERS) if mask >> layer & 1]


def derive_fit_weights():
    weights = {}
    for mask in range(1 << LAYERS):
        layers = layer_set(mask)
        n = len(layers)
        if n < 4:
            continue
        u = [2 * layer - 5 for layer in layers]
        su = sum(u)
        suu = sum(value * value for value in u)
        e = n * suu - su * su
        weights[mask] = (
            round_half_away(4096 * suu, e),
            round_half_away(-4096 * su, e),
            round_half_away(4096 * 2 * n, e),
            round_half_away(-4096 * 2 * su, e),
        )
    return weights


def bit_weight(value):
    return bin(value).count("1")


def derive_hsiao_columns():
    weight3 = [value for value in range(64) if bit_weight(value) == 3]
    weight5 = [value for value in range(64) if bit_weight(value) == 5]
    return tuple(weight3 + weight5)

# =============================================================================
# Strip input and pedestals
# =============================================================================


def subtract_pedestals(raw, pedestals):
    return [[max(0, raw[layer][strip] - pedestals[layer][strip])
             for strip in range(CHIP_STRIPS)]
            for layer in range(LAYERS)]


def sector_strips(charges, index):
    # local strips -1 to 8 at list positions 0 to 9
    sector = []
    for layer in range(LAYERS):
        row = []
        for local in range(-1, SECTOR_STRIPS + 1):
            chip = SECTOR_STRIPS * index + local
            row.append(charges[layer][chip] if 0 <= chip < CHIP_STRIPS else 0)
        sector.append(row)
    return sector

# =============================================================================
# Peak finder, cluster select and Gatti
# =============================================================================

Cluster = namedtuple("Cluster", "strip pos charge")


def charge_at(q, strip):
    return q[strip + 1]


def find_cluster_centres(q, threshold):
    centres = []
    if charge_at(q, -1) > threshold and charge_at(q, -1) >= charge_at(q, 0):
        centres.append(-1)
    for strip in range(SECTOR_STRIPS):
        peak = charge_at(q, strip)
        if peak > threshold and peak > charge_at(q, strip - 1) and peak >= charge_at(q, strip + 1):
            centres.append(strip)
    if charge_at(q, 8) > threshold and charge_at(q, 8) >= charge_at(q, 7):
        centres.append(8)
    return centres


def select_clusters(q, centres):
    ranked = sorted(centres, key=lambda strip: (-charge_at(q, strip), strip))
    return ranked[:2]


def gatti_position(q, strip, table=GATTI_TABLE):
    peak = charge_at(q, strip)
    if strip == -1:
        direction = 1
        neighbour = charge_at(q, 0)
    elif strip == SECTOR_STRIPS:
        direction = -1
        neighbour = charge_at(q, 7)
    else:
        below = charge_at(q, strip - 1)
        above = charge_at(q, strip + 1)
        if above > below:
            direction = 1
            neighbour = above
        elif below > above:
            direction = -1
            neighbour = below
        else:
            direction = 0
            neighbour = 0
    index = min(31, (32 * neighbour) // peak)
    return 32 * (strip + 1) + direction * table[index]


def layer_clusters(q, threshold, table=GATTI_TABLE):
    centres = select_clusters(q, find_cluster_centres(q, threshold))
    return [Cluster(strip, gatti_position(q, strip, table), charge_at(q, strip))
            for strip in centres]

# =============================================================================
# Combination enumerator
# =============================================================================

Combination = namedtuple("Combination", "seed choice charge")


def seed_list(clusters):
    seeds = []
    for first, second in SEED_PAIRS:
        for i, j in SEED_ORDER:
            if i < len(clusters[first]) and j < len(clusters[second]):
                seeds.append((first, second, i, j))
    return seeds


def road_choice(clusters, seed):
    first, second, i, j = seed
    x_first = clusters[first][i].pos
    x_second = clusters[second][j].pos
    d = second - first
    choice = [None] * LAYERS
    choice[first] = i
    choice[second] = j
    for layer in range(LAYERS):
        if layer in (first, second):
            continue
        predicted = x_first * (second - layer) + x_second * (layer - first)
        nearest = None
        nearest_distance = None
        for number, cluster in enumerate(clusters[layer]):
            distance = abs(d * cluster.pos - predicted)
            if distance > ROAD_HALF_WIDTH * d:
                continue
            if nearest is None or distance < nearest_distance:
                nearest = number
                nearest_distance = distance
        choice[layer] = nearest
    return tuple(choice)


def combination_charge(clusters, choice):
    return sum(clusters[layer][pick].charge
               for layer, pick in enumerate(choice) if pick is not None)


def layer_count(choice):
    return sum(1 for pick in choice if pick is not None)


def enumerate_candidates(clusters):
    candidates = []
    seen = set()
    for number, seed in enumerate(seed_list(clusters)):
        choice = road_choice(clusters, seed)
        if layer_count(choice) >= 4 and choice not in seen:
            candidates.append(Combination(number, choice, combination_charge(clusters, choice)))
        seen.add(choice)
    return sorted(candidates, key=lambda item: (-item.charge, item.seed))


def issue_combinations(clusters, fit_engines):
    ranked = enumerate_candidates(clusters)
    budget = 2 * fit_engines
    return ranked[:budget], len(ranked) > budget

# =============================================================================
# Fit engine
# =============================================================================

Fit = namedtuple("Fit", "mask layers a b chi2")


def fit_positions(positions, weights=FIT_WEIGHTS):
    # positions: layer -> x in 1/32 strip
    mask = 0
    for layer in positions:
        mask |= 1 << layer
    a1, a2, b1, b2 = weights[mask]

    sx = sum(positions.values())
    sux = sum((2 * layer - 5) * x for layer, x in positions.items())
    a = (a1 * sx + a2 * sux + 2048) >> 12
    b = (b1 * sux + b2 * sx + 2048) >> 12

    total = 0
    for layer, x in positions.items():
        residual = 2 * x - 2 * a - (2 * layer - 5) * b
        error = min(abs(residual), 127)
        total += error * error
    chi2 = min(255, total >> 6)
    return Fit(mask, len(positions), a, b, chi2)


def fit_combination(clusters, combination, weights=FIT_WEIGHTS):
    positions = {layer: clusters[layer][pick].pos
                 for layer, pick in enumerate(combination.choice) if pick is not None}
    return fit_positions(positions, weights)

# =============================================================================
# Best-segment select and segment format
# =============================================================================


def eligible(fit, chi2_cut):
    return fit.chi2 <= chi2_cut and OWN_LOW <= fit.a < OWN_HIGH


def select_best(fits, chi2_cut):
    # fits in candidate rank order, result is a rank or None
    ranks = [rank for rank, fit in enumerate(fits) if eligible(fit, chi2_cut)]
    if not ranks:
        return None
    return min(ranks, key=lambda rank: (-fits[rank].layers, fits[rank].chi2, rank))


def saturate(value, low, high):
    return max(low, min(high, value))


def pack_segment(valid, position, slope, layers, quality, truncated):
    word = (valid & 1) << 25
    word |= (position & 0x3ff) << 15
    word |= (slope & 0x7f) << 8
    word |= (layers & 0x3) << 6
    word |= (quality & 0x1f) << 1
    word |= truncated & 1
    return word


def segment_from_fit(fit, index, truncated):
    return pack_segment(1,
                        256 * index + fit.a - OWN_LOW,
                        saturate(fit.b, -64, 63),
                        fit.layers - 4,
                        min(31, fit.chi2 >> 3),
                        truncated)


SegmentFields = namedtuple("SegmentFields", "valid position slope layers quality truncated")


def unpack_segment(word):
    slope = word >> 8 & 0x7f
    if slope >= 64:
        slope -= 128
    return SegmentFields(word >> 25 & 1,
                         word >> 15 & 0x3ff,
                         slope,
                         (word >> 6 & 0x3) + 4,
                         word >> 1 & 0x1f,
                         word & 1)

# =============================================================================
# Sector partition
# =============================================================================

SectorResult = namedtuple("SectorResult", "clusters issued truncated fits best segment")


def sector_detail(strips, thresholds, chi2_cut, enable, index, fit_engines):
    clusters = [layer_clusters(strips[layer], thresholds[layer]) for layer in range(LAYERS)]
    issued, truncated = issue_combinations(clusters, fit_engines)
    fits = [fit_combination(clusters, combination) for combination in issued]
    best = select_best(fits, chi2_cut)

    if not enable:
        segment = 0
    elif best is None:
        segment = int(truncated)
    else:
        segment = segment_from_fit(fits[best], index, int(truncated))
    return SectorResult(clusters, issued, truncated, fits, best, segment)


def sector_segment(strips, thresholds, chi2_cut, enable, index, fit_engines):
    return sector_detail(strips, thresholds, chi2_cut, enable, index, fit_engines).segment

# =============================================================================
# Sorter
# =============================================================================


# Boundary-duplicate window: position and slope limits and the enable, as in
# the DUP_WINDOW register. The reset value is release 1.2's fixed rule.
DuplicateWindow = namedtuple("DuplicateWindow", "position slope enable")
DEFAULT_WINDOW = DuplicateWindow(24, 16, 1)


def window_register(window):
    return (window.enable & 1) << 16 | (window.slope & 0x3f) << 8 | (window.position & 0x3f)


def window_from_register(value):
    return DuplicateWindow(value & 0x3f, value >> 8 & 0x3f, value >> 16 & 1)


def boundary_duplicates(lower, upper, window=DEFAULT_WINDOW):
    first = unpack_segment(lower)
    second = unpack_segment(upper)
    if not (window.enable and first.valid and second.valid):
        return False
    return (abs(first.position - second.position) <= window.position
            and abs(first.slope - second.slope) <= window.slope)


def segment_rank(segments, sector):
    fields = unpack_segment(segments[sector])
    return (-fields.layers, fields.quality, sector)


def sort_segments(segments, window=DEFAULT_WINDOW):
    # returns best, second and the sectors dropped as duplicates
    dropped = set()
    for sector in range(SECTORS - 1):
        if boundary_duplicates(segments[sector], segments[sector + 1], window):
            pair = (sector, sector + 1)
            dropped.add(max(pair, key=lambda k: segment_rank(segments, k)))

    remaining = [sector for sector in range(SECTORS)
                 if segments[sector] >> 25 & 1 and sector not in dropped]
    remaining.sort(key=lambda k: segment_rank(segments, k))
    sent = [segments[sector] for sector in remaining[:2]]
    while len(sent) < 2:
        sent.append(0)
    return sent[0], sent[1], sorted(dropped)

# =============================================================================
# SEC-DED code
# =============================================================================


def hsiao_check_bits(data, columns=HSIAO_COLUMNS):
    check = 0
    for bit in range(SEGMENT_BITS):
        if data >> bit & 1:
            check ^= columns[bit]
    return check


def hsiao_encode(data, columns=HSIAO_COLUMNS):
    data &= SEGMENT_MASK
    return hsiao_check_bits(data, columns) << SEGMENT_BITS | data


def hsiao_decode(word, columns=HSIAO_COLUMNS):
    # returns the corrected data and the status
    data = word & SEGMENT_MASK
    syndrome = (word >> SEGMENT_BITS) ^ hsiao_check_bits(data, columns)
    if syndrome == 0:
        return data, STATUS_CLEAN
    if syndrome in columns:
        return data ^ (1 << columns.index(syndrome)), STATUS_CORRECTED
    if bit_weight(syndrome) == 1:
        return data, STATUS_CORRECTED
    return data, STATUS_UNCORRECTABLE


def readout_word(event, status, sector, segment):
    return (event & 3) << 30 | (status & 3) << 28 | (sector & 3) << 26 | (segment & SEGMENT_MASK)

# =============================================================================
# Bunch crossing
# =============================================================================


def process_bx(raw, pedestals, thresholds, chi2_cut, enables, fit_engines=1, window=DEFAULT_WINDOW):
    # returns the four sector segments and the trigger pair (best, second)
    charges = subtract_pedestals(raw, pedestals)
    segments = [sector_segment(sector_strips(charges, index),
                               thresholds,
                               chi2_cut,
                               enables >> index & 1,
                               index,
                               fit_engines)
                for index in range(SECTORS)]
    best, second, _ = sort_segments(segments, window)
    return segments, (best, second)
