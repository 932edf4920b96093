import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import efp_model as model
import gen_cases


def quiet_samples(setting, shape):
    """Noiseless samples with one copy of shape per push, level at the baselines."""
    total = model.pairs_needed(setting) * 2
    signal = [0] * total
    for start in model.push_samples(setting):
        for bin_index, height in enumerate(shape):
            signal[start + bin_index] += height
    return [min(model.SAMPLE_MAX, value) for value in signal]


def test_pushes_start_on_even_samples():
    rng = random.Random(3)
    for depth in model.DEPTHS:
        for _ in range(50):
            intervals = [rng.randint(model.shortest_interval(depth), 3000)
                         for _ in range(model.histogram_count(depth))]
            setting = model.Setting(depth, intervals, frames=3)
            assert all(start % 2 == 0 for start in model.push_samples(setting))


def test_intervals_hold_only_whole_pairs():
    with pytest.raises(ValueError):
        model.Setting(4, [128.5] + [128] * 7).check()
    with pytest.raises(ValueError):
        model.Setting(4, [0x10000] + [128] * 7).check()


def test_short_interval_and_zero_frames_refused():
    for depth in model.DEPTHS:
        shortest = model.shortest_interval(depth)
        intervals = [shortest] * model.histogram_count(depth)
        intervals[-1] = shortest - 1
        with pytest.raises(model.RefusedStart) as refused:
            model.Setting(depth, intervals).start()
        assert refused.value.interval_short
        with pytest.raises(model.RefusedStart) as refused:
            model.Setting(depth, [shortest] * model.histogram_count(depth), frames=0).start()
        assert not refused.value.interval_short


@pytest.mark.parametrize("depth", model.DEPTHS)
def test_active_pushes_never_share_a_column(depth):
    setting = gen_cases.shortest_setting(depth, frames=2)
    for columns in model.column_use(setting):
        assert len(columns) <= depth
        assert len(set(columns)) == len(columns)


def test_shortest_intervals_cover_every_pair_four_times():
    setting = gen_cases.shortest_setting(4, frames=2)
    first, last, pairs, rmw = model.rate_window(setting)
    starts = model.push_pairs(setting)
    assert set(model.coverage(setting)[starts[first]:starts[last]]) == {4}
    assert rmw == 8 * pairs


@pytest.mark.parametrize("depth", model.DEPTHS)
def test_minimum_removes_overlaps(depth):
    shape = [0] * model.WINDOW_BINS
    for bin_index, height in [(0, 50), (1, 70), (300, 90), (301, 15), (777, 200), (1023, 33)]:
        shape[bin_index] = height
    setting = gen_cases.mixed_setting(depth, frames=3)
    setting.baseline_even = setting.baseline_odd = setting.threshold = 0
    result = model.accumulate(quiet_samples(setting, shape), setting)
    assert result.spectrum == [3 * height for height in shape]
    assert any(row != result.spectrum for row in result.histograms)


def test_equal_intervals_leave_the_overlap():
    shape = [0] * model.WINDOW_BINS
    shape[10] = 100
    setting = model.Setting(4, [128] * 8, frames=2)
    result = model.accumulate(quiet_samples(setting, shape), setting)
    assert result.spectrum[10] == 200
    assert result.spectrum[10 + 256] == 100


def test_lane_baseline_and_threshold():
    assert model.lane(40, 41, 0) == 0
    assert model.lane(41, 41, 0) == 0
    assert model.lane(50, 41, 9) == 9
    assert model.lane(49, 41, 9) == 0
    assert model.lane(1023, 0, 0) == 1023


def test_saturation_and_flag():
    setting = model.Setting(4, gen_cases.mixed_setting(4, frames=1).intervals)
    shape = [0] * model.WINDOW_BINS
    shape[5] = 10
    samples = quiet_samples(setting, shape)
    full = {(histogram, 5): model.WORD_MAX - 3 for histogram in range(8)}
    result = model.accumulate(samples, setting, full)
    assert result.saturated
    assert result.spectrum[5] == model.WORD_MAX

    exact = {(histogram, 5): model.WORD_MAX - 10 for histogram in range(8)}
    result = model.accumulate(samples, setting, exact)
    assert not result.saturated
    assert result.spectrum[5] == model.WORD_MAX


@pytest.mark.parametrize("depth", model.DEPTHS)
def test_memory_map_is_one_to_one(depth):
    seen = set()
    for histogram in range(model.histogram_count(depth)):
        for bin_index in range(model.WINDOW_BINS):
            macro, address = model.memory_location(histogram, bin_index, depth)
            assert 0 <= macro < 2 * depth and 0 <= address < 1024
            seen.add((macro, address))
    assert len(seen) == model.histogram_count(depth) * model.WINDOW_BINS


def test_beats_and_words_round_trip():
    spectrum = [0x1234_5678 + index for index in range(model.WINDOW_BINS)]
    stream = model.beats(spectrum)
    assert len(stream) == 2048
    assert stream[0] == 0x5678 and stream[1] == 0x1234
    samples = [index % 1024 for index in range(400)]
    assert model.samples_from_words(model.words_from_samples(samples)) == samples


def test_generated_peaks_survive_minimum():
    setting = gen_cases.mixed_setting(4, frames=2)
    setting.baseline_even = gen_cases.LEVEL_EVEN
    setting.baseline_odd = gen_cases.LEVEL_ODD
    setting.threshold = 0
    samples = gen_cases.synthesize(setting, random.Random(7), noise=(0, 0))
    result = model.accumulate(samples, setting)
    for flight, height, width in gen_cases.PEAKS:
        if width == 1 and height < 900:
            assert result.spectrum[flight] == setting.frames * height, flight


def test_mbist_run_length():
    assert model.march_cycles() == 20480
    assert model.mbist_cycles() == 20498
    assert model.mbist_cycles() < model.MBIST_CYCLE_LIMIT
    boundary = model.MBIST_LEAD_CYCLES + model.march_cycles()
    assert boundary == 20494
    assert model.mbist_completes(boundary)
    assert model.mbist_completes(model.mbist_cycles())
    assert not model.mbist_completes(boundary - 1)
    assert not model.mbist_completes(0)
