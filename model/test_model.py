# =============================================================================
# test_model.py : checks of the segment finder reference model
# =============================================================================

import collections
import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import clct_model as model
import gen_cases

# =============================================================================
# Table checks
# =============================================================================


def check_gatti_table(table):
    derived = model.derive_gatti_table()
    wrong = [k for k in range(32) if table[k] != derived[k]]
    assert not wrong, "Gatti table differs at k = %s" % wrong


def check_fit_weights(weights):
    derived = model.derive_fit_weights()
    assert sorted(weights) == sorted(derived)
    wrong = [hex(mask) for mask in derived if weights[mask] != derived[mask]]
    assert not wrong, "fit weights differ for masks %s" % wrong


def check_single_errors(words, columns):
    for data in words:
        word = model.hsiao_encode(data, columns)
        for bit in range(32):
            corrected, status = model.hsiao_decode(word ^ (1 << bit), columns)
            assert status == model.STATUS_CORRECTED, "bit %d of %07x" % (bit, data)
            assert corrected == data, "bit %d of %07x" % (bit, data)


def check_double_errors(words, columns):
    for data in words:
        word = model.hsiao_encode(data, columns)
        for first in range(32):
            for second in range(first + 1, 32):
                _, status = model.hsiao_decode(word ^ (1 << first) ^ (1 << second), columns)
                assert status == model.STATUS_UNCORRECTABLE, "bits %d, %d of %07x" % (first, second, data)


def random_words(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(model.SEGMENT_BITS) for _ in range(count)] + [0, model.SEGMENT_MASK]


def test_gatti_table_matches_mathieson():
    check_gatti_table(model.GATTI_TABLE)


def test_fit_weights_match_least_squares():
    check_fit_weights(model.FIT_WEIGHTS)
    assert len(model.FIT_WEIGHTS) == 22


def test_hsiao_columns_match_construction():
    assert model.HSIAO_COLUMNS == model.derive_hsiao_columns()
    assert len(set(model.HSIAO_COLUMNS)) == 26
    assert all(model.bit_weight(column) % 2 == 1 for column in model.HSIAO_COLUMNS)


def test_hsiao_clean_words():
    for data in random_words(200, 1):
        assert model.hsiao_decode(model.hsiao_encode(data)) == (data, model.STATUS_CLEAN)


def test_hsiao_corrects_every_single_error():
    check_single_errors(random_words(200, 2), model.HSIAO_COLUMNS)


def test_hsiao_flags_every_double_error():
    check_double_errors(random_words(50, 3), model.HSIAO_COLUMNS)

# -----------------------------------------------------------------------------
# Checks that must catch a bad input
# -----------------------------------------------------------------------------


def test_corrupted_gatti_table_is_caught():
    corrupted = list(model.GATTI_TABLE)
    corrupted[9] += 1
    with pytest.raises(AssertionError):
        check_gatti_table(corrupted)


def test_corrupted_fit_weight_is_caught():
    corrupted = dict(model.FIT_WEIGHTS)
    a1, a2, b1, b2 = corrupted[0x2b]
    corrupted[0x2b] = (a1, a2, b1, b2 + 1)
    with pytest.raises(AssertionError):
        check_fit_weights(corrupted)


def test_repeated_hsiao_column_is_caught():
    # data bit 25 given the column of data bit 0
    corrupted = model.HSIAO_COLUMNS[:25] + (model.HSIAO_COLUMNS[0],)
    with pytest.raises(AssertionError):
        check_single_errors(random_words(4, 4), corrupted)

# =============================================================================
# Unit behaviour
# =============================================================================


def layer_of(charges):
    # local strips -1 to 8
    assert len(charges) == 10
    return list(charges)


def test_pedestal_subtraction_clamps_at_zero():
    raw = [[30, 50, 1023] + [0] * 29 for _ in range(model.LAYERS)]
    pedestals = [[40, 50, 3] + [0] * 29 for _ in range(model.LAYERS)]
    charges = model.subtract_pedestals(raw, pedestals)
    assert charges[0][:3] == [0, 0, 1020]


def test_overlap_strips_at_chip_edges_are_zero():
    charges = [[100 + strip for strip in range(32)] for _ in range(model.LAYERS)]
    assert model.sector_strips(charges, 0)[0][0] == 0
    assert model.sector_strips(charges, 3)[0][9] == 0
    assert model.sector_strips(charges, 1)[0] == [107 + strip for strip in range(10)]


def test_plateau_gives_lowest_strip():
    q = layer_of([0, 0, 50, 80, 80, 80, 20, 0, 0, 0])
    assert model.find_cluster_centres(q, 16) == [2]


def test_edge_clusters():
    q = layer_of([90, 90, 0, 0, 0, 0, 0, 40, 50, 60])
    assert model.find_cluster_centres(q, 16) == [-1, 8]


def test_plateau_across_strips_7_and_8_gives_two_centres():
    q = layer_of([0, 0, 0, 0, 0, 0, 0, 10, 60, 60])
    assert model.find_cluster_centres(q, 16) == [7, 8]


def test_threshold_is_exclusive():
    q = layer_of([0, 0, 0, 40, 0, 0, 0, 0, 0, 0])
    assert model.find_cluster_centres(q, 40) == []
    assert model.find_cluster_centres(q, 39) == [2]


def test_cluster_select_keeps_two_largest():
    q = layer_of([0, 50, 0, 90, 0, 50, 0, 70, 0, 0])
    assert model.select_clusters(q, model.find_cluster_centres(q, 16)) == [2, 6]


def test_gatti_positions():
    q = layer_of([0, 0, 30, 100, 50, 0, 0, 0, 0, 0])
    assert model.gatti_position(q, 2) == 96 + model.GATTI_TABLE[16]
    q = layer_of([0, 0, 50, 100, 30, 0, 0, 0, 0, 0])
    assert model.gatti_position(q, 2) == 96 - model.GATTI_TABLE[16]
    q = layer_of([0, 0, 40, 100, 40, 0, 0, 0, 0, 0])
    assert model.gatti_position(q, 2) == 96
    q = layer_of([200, 200, 0, 0, 0, 0, 0, 0, 0, 0])
    assert model.gatti_position(q, -1) == 16
    q = layer_of([0, 0, 0, 0, 0, 0, 0, 0, 100, 300])
    assert model.gatti_position(q, 8) == 288 - model.GATTI_TABLE[10]


@pytest.mark.parametrize("mask", sorted(model.FIT_WEIGHTS))
def test_fit_recovers_straight_lines(mask):
    for a, b in ((16, 0), (140, 6), (255, -20), (60, 40)):
        positions = {layer: a + b * (2 * layer - 5) // 2 for layer in model.layer_set(mask)}
        fit = model.fit_positions(positions)
        assert fit.layers == len(positions)
        assert abs(fit.a - a) <= 1
        assert abs(fit.b - b) <= 1
        assert fit.chi2 <= 1


def test_fit_clamps_residuals_and_chi2():
    fit = model.fit_positions({0: 0, 1: 288, 2: 0, 3: 288, 4: 0, 5: 288})
    assert fit.chi2 == 255


def test_enumerator_truncates_past_the_budget():
    clusters = [[model.Cluster(1, 64, 300 - layer), model.Cluster(2, 80, 200 + layer)]
                for layer in range(model.LAYERS)]
    ranked = model.enumerate_candidates(clusters)
    issued, truncated = model.issue_combinations(clusters, 1)
    assert len(ranked) > 2
    assert issued == ranked[:2]
    assert truncated
    assert [item.charge for item in ranked] == sorted((item.charge for item in ranked), reverse=True)


def test_invalid_segment_keeps_only_the_truncation_flag():
    case = gen_cases.build_workload(count=400)
    charges_list = [model.subtract_pedestals(raw, case.config.pedestals) for raw in case.bxs]
    seen = 0
    for charges in charges_list:
        for index in range(model.SECTORS):
            strips = model.sector_strips(charges, index)
            detail = model.sector_detail(strips, case.config.thresholds, -1, 1, index, 2)
            if detail.truncated:
                assert detail.segment == 1
                assert model.sector_segment(strips, case.config.thresholds, -1, 0, index, 2) == 0
                seen += 1
    assert seen > 0


def make_segment(position, slope, layers, quality):
    return model.pack_segment(1, position, slope, layers - 4, quality, 0)


def test_sorter_ranks_layers_then_quality_then_sector():
    segments = [make_segment(100, 0, 5, 2),
                make_segment(400, 0, 6, 9),
                make_segment(600, 0, 5, 1),
                make_segment(900, 0, 5, 1)]
    best, second, dropped = model.sort_segments(segments)
    assert (best, second, dropped) == (segments[1], segments[2], [])


def test_sorter_judges_every_pair_on_the_sector_segments():
    # sector 1 loses to sector 0 and still removes sector 2
    segments = [make_segment(250, 4, 6, 0),
                make_segment(256, 8, 6, 1),
                make_segment(262, 12, 6, 2),
                0]
    best, second, dropped = model.sort_segments(segments)
    assert dropped == [1, 2]
    assert (best, second) == (segments[0], 0)


def test_sorter_duplicate_limits():
    base = make_segment(255, 10, 6, 1)
    assert model.boundary_duplicates(base, make_segment(279, -6, 6, 0))
    assert not model.boundary_duplicates(base, make_segment(280, 10, 6, 0))
    assert not model.boundary_duplicates(base, make_segment(256, -7, 6, 0))
    assert not model.boundary_duplicates(base, make_segment(256, 10, 6, 0) & ~(1 << 25))


def test_sorter_window_limits():
    base = make_segment(255, 10, 6, 1)
    window = model.DuplicateWindow(40, 5, 1)
    assert model.boundary_duplicates(base, make_segment(295, 15, 6, 0), window)
    assert model.boundary_duplicates(base, make_segment(215, 5, 6, 0), window)
    assert not model.boundary_duplicates(base, make_segment(296, 10, 6, 0), window)
    assert not model.boundary_duplicates(base, make_segment(256, 16, 6, 0), window)
    assert not model.boundary_duplicates(base, make_segment(256, 4, 6, 0), window)
    assert model.boundary_duplicates(base, base, model.DuplicateWindow(0, 0, 1))
    assert not model.boundary_duplicates(base, base, model.DuplicateWindow(63, 63, 0))


def test_default_window_is_the_fixed_rule():
    rng = random.Random(7)
    for _ in range(2000):
        lower = make_segment(rng.randrange(200, 300), rng.randrange(-64, 64), 6, rng.randrange(32))
        upper = make_segment(rng.randrange(240, 340), rng.randrange(-64, 64), 6, rng.randrange(32))
        first = model.unpack_segment(lower)
        second = model.unpack_segment(upper)
        fixed = abs(first.position - second.position) <= 24 and abs(first.slope - second.slope) <= 16
        assert model.boundary_duplicates(lower, upper) == fixed
        assert model.boundary_duplicates(lower, upper, model.DEFAULT_WINDOW) == fixed


def test_window_register_fields():
    assert model.window_register(model.DEFAULT_WINDOW) == 0x00011018
    assert model.window_from_register(0x00011018) == model.DEFAULT_WINDOW
    assert model.window_from_register(0xffffffff) == model.DuplicateWindow(63, 63, 1)
    assert model.window_from_register(0xfffec0c0) == model.DuplicateWindow(0, 0, 0)
    assert model.window_from_register(0x5a5fe4e5) == model.DuplicateWindow(0x25, 0x24, 1)
    config = gen_cases.Configuration()
    config.write(gen_cases.ADDRESS_DUP_WINDOW, 0x00003f3f)
    assert config.window == model.DuplicateWindow(63, 63, 0)


def test_best_segment_does_not_depend_on_the_window():
    # Only the lower-ranked segment of a pair is dropped, so the top-ranked
    # valid segment is always sent first.
    rng = random.Random(8)
    windows = [model.DEFAULT_WINDOW, model.DuplicateWindow(0, 0, 1), model.DuplicateWindow(63, 63, 1),
               model.DuplicateWindow(63, 63, 0)]
    for _ in range(2000):
        segments = [make_segment(256 * sector + rng.randrange(-40, 40) % 256, rng.randrange(-20, 20),
                                 rng.choice((4, 5, 6)), rng.randrange(4)) if rng.random() < 0.8 else 0
                    for sector in range(model.SECTORS)]
        best = {model.sort_segments(segments, window)[0] for window in windows}
        assert len(best) == 1


def test_segment_fields_round_trip():
    fit = model.Fit(0x3f, 6, 271, -80, 200)
    fields = model.unpack_segment(model.segment_from_fit(fit, 3, 1))
    assert fields == model.SegmentFields(1, 1023, -64, 6, 25, 1)

# =============================================================================
# Directed physics cases
# =============================================================================

DIRECTED = (
    gen_cases.build_dr1_two_tracks,
    gen_cases.build_dr2_boundary,
    gen_cases.build_dr3_noise,
    gen_cases.build_key_layer_noise,
    gen_cases.build_neighbour_track,
    gen_cases.build_boundary_inclined,
    gen_cases.build_thresholds_pedestals,
    gen_cases.build_sector_enable,
    gen_cases.build_fit_stress,
    gen_cases.build_window_half_strip,
    gen_cases.build_window_narrow,
    gen_cases.build_window_apart,
    gen_cases.build_window_wide,
    gen_cases.build_window_slope,
    gen_cases.build_window_off,
    gen_cases.build_dr11_duplicate_then_apart,
)


@pytest.mark.parametrize("fit_engines", (1, 2, 3))
@pytest.mark.parametrize("build", DIRECTED, ids=lambda build: build.__name__[6:])
def test_directed_case(build, fit_engines):
    case = build()
    assert case.bxs
    assert gen_cases.check_intents(case, fit_engines) == []


def test_intent_check_catches_a_wrong_expectation():
    case = gen_cases.build_dr1_two_tracks()
    case.intents[0] = {"sectors": {0: ([3.0], 6)}}
    assert len(gen_cases.check_intents(case, 2)) == 1


def test_window_cases_change_only_the_second_segment():
    # The testbench plays window_half_strip and switches to window_narrow's
    # outputs in mid-traffic, so every BX must tell the two windows apart.
    half, narrow = gen_cases.half_strip_cases()
    assert half.bxs == narrow.bxs
    for (segments, default_pair), (_, narrow_pair) in zip(half.evaluate(1), narrow.evaluate(1)):
        assert default_pair[0] == narrow_pair[0]
        assert default_pair[1] != narrow_pair[1]
        assert len(model.sort_segments(segments)[2]) == 1
        assert model.sort_segments(segments, gen_cases.NARROW_WINDOW)[2] == []


def test_window_wide_needs_each_field():
    apart, wide, slope = gen_cases.wide_cases()
    assert apart.bxs == wide.bxs == slope.bxs
    default = model.DEFAULT_WINDOW
    kinds = collections.Counter()
    for segments, _ in wide.evaluate(1):
        lower = [sector for sector in range(model.SECTORS - 1)
                 if model.boundary_duplicates(segments[sector], segments[sector + 1], gen_cases.WIDE_WINDOW)]
        assert len(lower) == 1
        position_gap, slope_gap = gen_cases.pair_gaps(segments, lower[0])
        kinds["position" if position_gap > default.position else "slope"] += 1
        assert (position_gap > default.position) != (slope_gap > default.slope)
    assert kinds["position"] == kinds["slope"] == 12


def test_window_off_sends_both_boundary_segments():
    off = gen_cases.build_window_off()
    inclined = gen_cases.build_boundary_inclined()
    pairs = 0
    for (segments, sent), (_, default_pair) in zip(off.evaluate(1), inclined.evaluate(1)):
        dropped = model.sort_segments(segments)[2]
        if dropped:
            pairs += 1
            assert sent != default_pair
            assert segments[dropped[0]] in sent
    assert pairs == 36


def sort_with_flags(segments, flags):
    # the sorter's choice from given duplicate flags, gated by the valid bits
    dropped = set()
    for sector in range(model.SECTORS - 1):
        pair = (sector, sector + 1)
        if flags[sector] and all(segments[k] >> 25 & 1 for k in pair):
            dropped.add(max(pair, key=lambda k: model.segment_rank(segments, k)))
    remaining = [sector for sector in range(model.SECTORS)
                 if segments[sector] >> 25 & 1 and sector not in dropped]
    remaining.sort(key=lambda k: model.segment_rank(segments, k))
    sent = [segments[sector] for sector in remaining[:2]] + [0, 0]
    return sent[0], sent[1]


def duplicate_flags(segments):
    return [model.boundary_duplicates(segments[k], segments[k + 1]) for k in range(model.SECTORS - 1)]


def test_dr11_opens_with_the_review_pair():
    results = gen_cases.build_dr11_duplicate_then_apart().evaluate(1)
    (first, first_pair), (second, second_pair) = results[:2]
    assert [model.unpack_segment(first[k]).position for k in (1, 2)] == [506, 518]
    assert [model.unpack_segment(second[k]).position for k in (1, 2)] == [300, 700]
    assert model.sort_segments(first)[2] == [2]
    assert first_pair == (first[1], 0)
    assert second_pair == (second[1], second[2])


@pytest.mark.parametrize("fit_engines", (1, 2, 3))
def test_dr11_second_segment_needs_the_flags_of_its_own_bx(fit_engines):
    # The model sends what the sorter chooses in a BX's second cycle, with the
    # flags of that BX. In the first cycle the flags are still those of the BX
    # before (idle before the first), and every BX of the case must then give
    # another second segment, or the case could not tell the two apart.
    results = gen_cases.build_dr11_duplicate_then_apart().evaluate(fit_engines)
    previous = [0] * model.SECTORS
    for number, (segments, sent) in enumerate(results):
        assert sent == sort_with_flags(segments, duplicate_flags(segments))
        early = sort_with_flags(segments, duplicate_flags(previous))
        assert early[0] == sent[0]
        assert early[1] != sent[1], "bx %d" % number
        previous = segments


def test_workload_exercises_every_feature():
    case = gen_cases.build_workload()
    results = case.evaluate(2)
    valid = [sum(segments[sector] >> 25 & 1 for segments, _ in results) for sector in range(model.SECTORS)]
    truncated = sum(segment & 1 for segments, _ in results for segment in segments)
    dropped = sum(len(model.sort_segments(segments)[2]) for segments, _ in results)
    assert 1000 <= len(case.bxs) <= 2000
    assert min(valid) > 100
    assert truncated > 0
    assert dropped > 0

# =============================================================================
# Stress cases
# =============================================================================


def active_sectors(raw):
    return [sector for sector in range(model.SECTORS)
            if any(any(row[8 * sector:8 * sector + 8]) for row in raw)]


def test_residuals_share_the_parity_of_the_slope():
    # Hits within a road of a line are never clamped, so no square sum ends
    # in 63 modulo 64 and the stress case needs none.
    rng = random.Random(5)
    for mask in model.FIT_WEIGHTS:
        for _ in range(200):
            centre = rng.randint(60, 228)
            slope = rng.randint(-12, 12)
            positions = {layer: centre + slope * (2 * layer - 5) // 2 + rng.randint(-24, 24)
                         for layer in model.layer_set(mask)}
            fit = model.fit_positions(positions)
            residuals = [2 * x - 2 * fit.a - (2 * layer - 5) * fit.b for layer, x in positions.items()]
            assert all(abs(residual) < 127 and (residual - fit.b) % 2 == 0 for residual in residuals)
            assert gen_cases.square_sum(positions, fit) % 64 != 63


def test_fit_stress_meets_every_rounding_edge():
    case = gen_cases.build_fit_stress()
    cut = case.config.chi2_cut
    assert cut % 2 == 1
    edges = collections.Counter()
    bins = set()
    for raw in case.bxs:
        for sector in active_sectors(raw):
            detail = gen_cases.sector_result(case, raw, sector)
            assert len(detail.issued) == 1
            fit = detail.fits[0]
            bins.add(fit.chi2 // 16)
            if gen_cases.rounding_edges(detail, cut, sector):
                edges[sector, fit.chi2 == cut + 1] += 1
    for sector in range(model.SECTORS):
        assert edges[sector, False] >= 12
        assert edges[sector, True] >= 4
    assert bins >= set(range(gen_cases.SPREAD_BINS))


def segment_with_charge(detail, layer, pick, charge, chi2_cut, sector):
    clusters = [list(row) for row in detail.clusters]
    clusters[layer][pick] = clusters[layer][pick]._replace(charge=charge)
    issued, truncated = model.issue_combinations(clusters, gen_cases.STRESS_FIT_ENGINES)
    fits = [model.fit_combination(clusters, combination) for combination in issued]
    return gen_cases.segment_of_fits(fits, truncated, chi2_cut, sector)


@pytest.fixture(scope="module")
def charge_rank():
    return gen_cases.build_charge_rank()


@pytest.mark.parametrize("fit_engines", (1, 2, 3))
def test_charge_rank_intents(charge_rank, fit_engines):
    assert gen_cases.check_intents(charge_rank, fit_engines) == []


def test_charge_rank_reaches_every_charge_bit(charge_rank):
    cut = charge_rank.config.chi2_cut
    reached = set()
    for raw in charge_rank.bxs:
        for sector in active_sectors(raw):
            detail = gen_cases.sector_result(charge_rank, raw, sector)
            assert detail.truncated
            for layer, row in enumerate(detail.clusters):
                for pick, cluster in enumerate(row):
                    for bit in range(10):
                        charge = cluster.charge ^ (1 << bit)
                        target = (sector, layer, pick, bit, charge >> bit & 1)
                        if target in reached:
                            continue
                        if segment_with_charge(detail, layer, pick, charge, cut, sector) != detail.segment:
                            reached.add(target)
    assert len(reached) == model.SECTORS * model.LAYERS * 2 * 10 * 2

# =============================================================================
# Generated files
# =============================================================================

CASES = os.path.join(gen_cases.REPOSITORY, "tests", "cases")


def generate(directory, fit_engines):
    saved = sys.argv
    sys.argv = ["gen_cases.py", "--output", str(directory), "--fit-engines", str(fit_engines)]
    try:
        return gen_cases.main()
    finally:
        sys.argv = saved


def test_case_files_are_current(tmp_path):
    with open(os.path.join(CASES, "fit_engines.txt")) as handle:
        fit_engines = int(handle.read())
    assert generate(tmp_path, fit_engines) == 0
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(CASES) if not name.startswith("."))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, names, shallow=False)
    assert mismatch == [] and errors == []


def test_case_file_format():
    for name in os.listdir(CASES):
        if not name.endswith(".count.hex"):
            continue
        stem = os.path.join(CASES, name[:-len(".count.hex")])
        lines = {}
        for kind in ("count", "strips", "config", "expect"):
            with open("%s.%s.hex" % (stem, kind)) as handle:
                text = handle.read().splitlines()
            assert text[0] == gen_cases.HEADER
            lines[kind] = text[1:]
        count = int(lines["count"][0], 16)
        assert len(lines["strips"]) == count
        assert len(lines["expect"]) == count
        assert all(len(line) == 480 for line in lines["strips"])
        assert all(len(line) == 39 for line in lines["expect"])
        assert all(len(line) == 11 for line in lines["config"])
        assert lines["config"][-1] == "fff00000000"

# =============================================================================
# Sector partition cases
# =============================================================================


@pytest.fixture(scope="module")
def sector_cases():
    return {case.name: case for case in gen_cases.build_sector_cases()}


def test_sector_strip_word_follows_the_strip_format():
    strips = [[100 * layer + place for place in range(gen_cases.LOCAL_STRIPS)] for layer in range(model.LAYERS)]
    for beat in range(2):
        word = gen_cases.sector_beat_word(strips, beat)
        for j in range(3):
            for strip in range(-1, model.SECTOR_STRIPS + 1):
                assert word >> (10 * (10 * j + strip + 1)) & 0x3ff == strips[3 * beat + j][strip + 1]


def test_sector_case_file_format():
    stems = [name[:-len(".setup.hex")] for name in os.listdir(CASES) if name.endswith(".setup.hex")]
    assert sorted(stems) == sorted(case.name for case in gen_cases.build_sector_cases())
    for stem in stems:
        lines = {}
        for kind in ("setup", "strips", "expect"):
            with open(os.path.join(CASES, "%s.%s.hex" % (stem, kind))) as handle:
                text = handle.read().splitlines()
            assert text[0] == gen_cases.HEADER
            lines[kind] = text[1:]
        assert len(lines["setup"]) == 5
        count = int(lines["setup"][0], 16)
        assert 1 <= count <= 1024
        assert len(lines["strips"]) == count
        assert len(lines["expect"]) == count
        assert all(len(line) == 150 for line in lines["strips"])
        assert all(len(line) == 7 for line in lines["expect"])


def test_sector_cases_tie_every_index(sector_cases):
    indices = {case.index for case in sector_cases.values() if case.enable and any(case.evaluate(1))}
    assert indices == set(range(model.SECTORS))


def test_sector_steady_gives_its_own_segment_in_every_bx(sector_cases):
    segments = sector_cases["sector_steady"].evaluate(1)
    assert all(segment >> 25 & 1 for segment in segments)
    assert len(set(segments)) == len(segments)


def test_sector_disabled_hides_segments(sector_cases):
    case = sector_cases["sector_disabled"]
    assert case.enable == 0
    assert not any(case.evaluate(1))
    enabled = [case.detail(strips, 1, enable=1).segment for strips in case.bxs]
    assert sum(segment >> 25 & 1 for segment in enabled) > len(case.bxs) // 2
    assert any(segment & 1 for segment in enabled)


def test_sector_combinations_step_down_from_every_class(sector_cases):
    case = sector_cases["sector_combinations"]
    classes = [gen_cases.combination_class(case, strips) for strips in case.bxs]
    steps = set(zip(classes, classes[1:]))
    order = gen_cases.COMBINATION_CLASSES
    wanted = {(high, low) for high in order for low in order if order[high] > order[low]}
    assert wanted <= steps


def test_sector_ranks_leave_the_choice_to_the_charge(sector_cases):
    case = sector_cases["sector_ranks"]
    deltas = set()
    first_seeds = set()
    for strips in case.bxs:
        detail = case.detail(strips, 1)
        assert len(detail.fits) == 2
        assert detail.fits[0].layers == detail.fits[1].layers
        assert detail.fits[0].chi2 == detail.fits[1].chi2
        deltas.add(detail.issued[0].charge - detail.issued[1].charge)
        first_seeds.add(detail.issued[0].seed)
    assert {0, 1, 15, 16, 31} <= deltas
    assert len(first_seeds) > 1


def test_sector_roads_rebuild_the_model_segment(sector_cases):
    case = sector_cases["sector_roads"]
    assert len(case.bxs) == 12 * 4 * 2 * 2 * 2
    for strips in case.bxs:
        detail = case.detail(strips, 1)
        listed = model.seed_list(detail.clusters)
        choices = [model.road_choice(detail.clusters, seed) for seed in listed]
        assert gen_cases.segment_of_choices(detail.clusters, choices, case.chi2_cut, case.index, 1) == detail.segment


def test_sector_roads_put_clusters_on_the_edges(sector_cases):
    case = sector_cases["sector_roads"]
    edges = collections.Counter()
    for strips in case.bxs:
        clusters = case.detail(strips, 1).clusters
        for first, second, i, j in model.seed_list(clusters):
            d = second - first
            for layer in range(model.LAYERS):
                if layer in (first, second):
                    continue
                predicted = clusters[first][i].pos * (second - layer) + clusters[second][j].pos * (layer - first)
                for cluster in clusters[layer]:
                    if abs(d * cluster.pos - predicted) == model.ROAD_HALF_WIDTH * d:
                        edges[d] += 1
    assert all(edges[d] >= 64 for d in (1, 3, 5))
