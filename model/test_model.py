"""Hand-worked checks of the reference model."""

import math
import os
import random

import pytest

import gen_cases
import seg_model as model


# Stimulus built from the interface's packet formats

def header(well):
    return (1 << 63) | well


def write(address, data):
    return (1 << 63) | (1 << 60) | (address << 16) | data


def read(address):
    return (1 << 63) | (2 << 60) | (address << 16)


def beats(well, samples):
    packet = [header(well)]
    for j in range(0, 64, 4):
        packet.append(samples[j] | samples[j + 1] << 12 | samples[j + 2] << 24 | samples[j + 3] << 36)
    return packet


def stimulus(*packets):
    return [("B", beat) for packet in packets for beat in packet]


def records(items):
    return [item[1] for item in model.run(items) if item[0] == "E"]


# Records packed from the interface's tables

def event(well, length, mean, stdv, level, shift, scale, sequence, split=0):
    return (split << 125 | well << 113 | length << 103 | (mean & 0x1FFFF) << 86 | stdv << 70
            | (level & 0xFFFF) << 54 | (shift & 0xFFF) << 42 | scale << 31 | sequence)


def response(op, address, data, sequence):
    return 1 << 126 | op << 124 | address << 112 | data << 96 | sequence


# Arithmetic

def test_isqrt_and_t_zero_rules():
    # flat windows: N = 0 and V = 0
    assert model.t_statistic(3, [5, 5, 5], [5, 5, 5]) == 0
    # flat windows at two levels: V = 0 with N = 3 saturates
    assert model.t_statistic(3, [0, 0, 0], [1, 1, 1]) == 511
    # N = 100, V = 3 * 10000 - 10000 = 20000, isqrt = 141, 100 * 443 // 2256 = 19
    assert model.t_statistic(3, [0, 0, 0], [0, 0, 100]) == 19
    # N = 100, V = 6 * 10000 - 10000 = 50000, isqrt = 223, 100 * 627 // 3568 = 17
    assert model.t_statistic(6, [0] * 6, [0] * 5 + [100]) == 17
    # N = 2999, V = 2, isqrt = 1: far above full scale
    assert model.t_statistic(3, [0, 0, 1], [1000, 1000, 1000]) == 511
    # a missing sample in either window
    assert model.t_statistic(3, [None, 0, 0], [100, 100, 100]) == 0


def test_event_statistics_by_hand():
    # S = -380, Q = 7600, n = 20: D = 152000 - 144400 = 7600, isqrt = 87
    assert model.event_statistics(20, -380, 7600) == (-304, 69)
    # trunc toward zero: 16 * -1 / 3 = -5.33
    assert model.event_statistics(3, -1, 1) == (-5, 16 * math.isqrt(2) // 3)


def test_level_zero_divisor():
    assert model.Rescale(0).level(0) == 0
    assert model.Rescale(0).level(16) == 32767
    assert model.Rescale(0).level(-16) == -32768
    rescale = model.Rescale(0)
    rescale.level(16)
    assert rescale.scale == 1


def test_rescale_steps_double_while_the_sign_holds():
    rescale = model.Rescale(64)
    shifts = []
    for _ in range(5):
        rescale.level(16 * 1000)
        shifts.append(rescale.shift)
    assert shifts == [1, 3, 7, 15, 23]
    rescale.level(-16 * 1000)
    assert rescale.shift == 22
    # |d| = 256 = 4 * scale leaves the scale alone
    rescale = model.Rescale(64)
    rescale.level(256)
    assert (rescale.scale, rescale.e2, rescale.g2) == (64, 0, 0)


# Peak pickers on given t-statistics

def picks(points, short_thresh=22, long_thresh=144, height=3):
    config = {model.REG_SHORT_THRESH: short_thresh, model.REG_LONG_THRESH: long_thresh,
              model.REG_PEAK_HEIGHT: height}
    short = model.Detector()
    long = model.Detector()
    found = []
    for i, (short_t, long_t) in enumerate(points):
        boundary = model.evaluate_point(short, long, short_t, long_t, config)
        if boundary is not None:
            found.append((i, i - boundary[0], boundary[1]))
    return found


def test_short_peak_masks_the_long_detector():
    # The short detector arms at point 1, is confirmed at 2 and emits at 3 (dist 2). Its last
    # mask, 5 - 2 + 1 = 4 at point 3, covers points 3 to 6, so the long detector first runs at
    # point 7, where it only takes 300 as its starting value and never arms.
    points = [(0, 0), (100, 0), (50, 0), (50, 0), (50, 0), (50, 0), (50, 0),
              (50, 300), (50, 300), (50, 100), (50, 100), (50, 100), (50, 100)]
    assert picks(points) == [(3, 1, "short")]


def test_long_peak_needs_dist_above_half():
    points = [(0, 0), (0, 300), (0, 100), (0, 100), (0, 100), (0, 100), (0, 100)]
    assert picks(points) == [(4, 1, "long")]


def test_pending_peak_is_emitted_at_dist_l():
    points = [(0, 0)] + [(0, 300)] * 8
    assert picks(points) == [(6, 1, "long")]
    points = [(0, 0)] + [(100, 0)] * 8
    assert picks(points) == [(6, 1, "short")]
    points = [(0, 0)] + [(0, 100)] * 8
    assert picks(points) == []


def test_arming_point_runs_no_armed_step():
    # The short detector arms at point 4, the point where the long one emits, so it does not
    # mask the long detector until point 5.
    points = [(0, 0), (0, 300), (0, 100), (0, 100), (100, 100), (50, 0), (50, 0)]
    assert picks(points) == [(4, 1, "long"), (6, 4, "short")]


def test_short_detector_runs_first():
    # The short detector, armed below its threshold at point 3, crosses it at point 4 and
    # resets the long detector before the long one can emit at that point.
    points = [(0, 0), (0, 300), (0, 100), (10, 100), (100, 100), (50, 0), (50, 0)]
    assert picks(points) == [(6, 4, "short")]


# Detection and events

def test_flat_signal_gives_no_boundary():
    assert records(stimulus(*[beats(9, [100] * 64) for _ in range(3)])) == []


def test_clean_step_gives_one_boundary_at_the_step():
    # The baseline is the first sample (100), so c is 0 then 100. The short detector peaks at
    # point 32 (t = 511) and emits at point 34, sample 38, with a tail of 6 samples.
    found = records(stimulus(beats(5, [100] * 32 + [200] * 32)))
    assert found == [event(5, 32, 0, 0, 0, 0, 64, 0)]


def test_no_history_burst():
    # Baseline 520 from the first sample: c = 0, then -20 (19 samples), then 280.
    found = records(stimulus(beats(7, [520] + [500] * 19 + [800] * 44)))
    assert found == [event(7, 20, -304, 69, -304, 0, 64, 0)]


def test_scale_init_applies_to_a_well_with_no_history():
    found = records(stimulus([write(model.REG_SCALE_INIT, 100)], beats(7, [100] * 32 + [200] * 32)))
    assert found == [response(1, 4, 100, 0), event(7, 32, 0, 0, 0, 0, 100, 1)]


def test_tail_keeps_the_baseline_it_was_summed_with():
    # Burst 1 has baseline 100 and ends with six samples of 200, so the baseline steps to 101.
    # The boundary at sample 58 is confirmed in burst 2 and its tail is taken out of the first
    # event. A spurious boundary follows at sample 64, because in clean data the one-code
    # baseline step is a level change between two flat windows. The six samples 58 to 63 keep
    # c = 100 (mean 1600), not 99.
    found = records(stimulus(beats(5, [100] * 58 + [200] * 6), beats(5, [200] * 64)))
    assert found == [event(5, 58, 0, 0, 0, 0, 64, 0), event(5, 6, 1600, 0, 1651, 0, 62, 1)]


def test_split_at_1023_samples():
    found = records(stimulus(*[beats(0xABC, [4095] * 64) for _ in range(32)]))
    # The second record sees the scale after one step down: |d| = 0 < 4 * 64, e2 = 1, 64 - 2.
    assert found == [event(0xABC, 1023, 0, 0, 0, 0, 64, 0, split=1),
                     event(0xABC, 1023, 0, 0, 0, 0, 62, 1, split=1)]


def test_boundary_at_the_first_sample_after_a_split_is_dropped():
    # Samples 0 to 1022 at 1000 close a split event. The level change at sample 1023 is the
    # first sample of the next event, so its boundary (tail 6, event length 6) is dropped.
    # Burst 15 ends with one sample above the baseline, so bursts 16 and 17 are raised by
    # one code each to keep c = 500. The level falls back at sample 1100.
    samples = [1000] * 1023 + [1500] + [1501] * 64 + [1502] * 12 + [1002] * 52
    packets = [beats(3, samples[j:j + 64]) for j in range(0, len(samples), 64)]
    segmenter = model.Segmenter()
    found = []
    for item in stimulus(*packets):
        found += [output[1] for output in segmenter.apply(item)]
    assert found == [event(3, 1023, 0, 0, 0, 0, 64, 0, split=1),
                     event(3, 77, 8000, 0, 8258, 0, 62, 1)]
    assert segmenter.statistics.dropped_boundaries == 1


def test_same_well_in_a_row_matches_the_context_path():
    rng = random.Random(7)
    first = [rng.randint(1500, 2500) for _ in range(64)]
    second = [rng.randint(1500, 2500) for _ in range(64)]
    other = [rng.randint(1500, 2500) for _ in range(64)]
    in_a_row = records(stimulus(beats(1, first), beats(1, second)))
    around = records(stimulus(beats(1, first), beats(2, other), beats(1, second)))
    strip = 0xFFFF

    def of_well(found, well):
        return [record & ~strip for record in found if (record >> 113) & 0xFFF == well]

    assert len(in_a_row) > 5
    assert of_well(in_a_row, 1) == of_well(around, 1)


def test_boundaries_per_burst_within_the_bound():
    rng = random.Random(11)
    core = model.Core(model.Statistics())
    for _ in range(60):
        core.burst(4, [rng.randint(0, 4095) for _ in range(64)])
    alternating = model.Core(model.Statistics())
    for n in range(4):
        alternating.burst(5, [2300 - 600 * (((64 * n + j) // 3) % 2) - n for j in range(64)])
    assert max(count for _, count in core.statistics.burst_records) <= 22
    assert max(count for _, count in alternating.statistics.burst_records) == 22


# Packets, registers and resets

def test_register_reads_and_writes():
    items = stimulus([read(0x00), read(0x01), read(0x05), read(0x42),
                      write(0x01, 0xFFFF), write(0x00, 0x1234), write(0x42, 7), read(0x01)])
    assert records(items) == [
        response(2, 0x00, 0x5E05, 0),
        response(2, 0x01, 22, 1),
        response(2, 0x05, 0, 2),
        response(2, 0x42, 0, 3),
        response(1, 0x01, 0x1FF, 4),
        response(1, 0x00, 0x5E05, 5),
        response(1, 0x42, 0, 6),
        response(2, 0x01, 0x1FF, 7),
    ]


def test_framing_rules():
    burst = beats(6, [100] * 32 + [200] * 32)
    items = stimulus(burst[5:9], burst[:7], [(1 << 63) | (3 << 60)], burst[7:], burst, [read(0x05)])
    assert records(items) == [event(6, 32, 0, 0, 0, 0, 64, 0), response(2, 0x05, 1, 1)]


def test_link_reset_drops_a_partial_packet():
    burst = beats(6, [100] * 32 + [200] * 32)
    items = (stimulus(burst[:9]) + [("L", 8)] + stimulus(burst[9:], [read(0x05)])
             + stimulus(burst) + [("L", 8)] + stimulus([read(0x05)]))
    assert records(items) == [response(2, 0x05, 0, 0), event(6, 32, 0, 0, 0, 0, 64, 1),
                              response(2, 0x05, 1, 2)]


def test_core_reset_restarts_everything():
    burst = beats(6, [100] * 32 + [200] * 32)
    items = (stimulus([write(0x03, 9)], burst[:5]) + [("C", 8)]
             + stimulus(burst[5:], [read(0x03)], burst, [read(0x05)]))
    assert model.run(items) == [("E", response(1, 0x03, 9, 0)), ("R",),
                                ("E", response(2, 0x03, 3, 0)),
                                ("E", event(6, 32, 0, 0, 0, 0, 64, 1)),
                                ("E", response(2, 0x05, 1, 2))]


# Context and files

def test_context_round_trip():
    context = model.Context()
    context.samples = list(range(4087, 4096))
    context.baseline = 4095
    context.step = model.STEP_DOWN
    context.short.value, context.short.dist, context.short.valid, context.short.armed = 511, 5, True, True
    context.long.value, context.long.dist, context.long.mask = 300, 5, 6
    context.event = model.Event(1023, -(1 << 22), (1 << 34) - 1)
    context.rescale.shift, context.rescale.scale = -2048, 2047
    context.rescale.e1, context.rescale.e2, context.rescale.g1, context.rescale.g2 = 3, 2, 1, 0
    packed = context.pack()
    assert packed < 1 << 273
    assert model.Context.unpack(packed).pack() == packed
    assert (packed >> 132) & 0xFFF == 4095
    assert (packed >> 244) & 0xFFF == 0x800
    assert model.CLEARED_CONTEXT == 0b10 << 144


def test_expected_file_marks_every_packet():
    case = gen_cases.Stimulus("marks", [])
    case.read(0x05)
    case.beats([gen_cases.reserved_header(3)])
    case.beats(beats(7, [100] * 64)[:5])
    case.beats(beats(7, [100] * 64))
    _, expected, _ = gen_cases.render(case)
    assert [line for line in expected.splitlines() if line[0] != "#"] == [
        f"E {response(2, 0x05, 0, 0):032x}", "P", "P"]


def test_unparsed_line_is_an_error():
    assert model.parse_stimulus("# note\nB 8000000000000001\nG 3\nW\n") == [
        ("B", 1 << 63 | 1), ("G", 3), ("W",)]
    with pytest.raises(ValueError):
        model.parse_stimulus("B 80000001\n")


@pytest.fixture(scope="module")
def rendered():
    return gen_cases.render_all()


def test_case_files_are_up_to_date(rendered):
    gen_cases.check(rendered)
    for name, (stim, expected, _, _) in rendered.items():
        for suffix, text in ((".stim", stim), (".exp", expected)):
            path = os.path.join(gen_cases.CASES, name + suffix)
            with open(path) as existing:
                assert existing.read() == text, f"{path} differs from model/gen_cases.py"
        assert stim.startswith(gen_cases.BANNER)
        assert model.run(model.parse_stimulus(stim)) == [
            ("E", int(line[2:], 16)) if line[0] == "E" else ("R",)
            for line in expected.splitlines() if line and line[0] in "ER"]


def test_case_check_rejects_a_limits_case_without_splits(rendered):
    stim, expected, summary, stimulus = rendered["limits"]
    broken = dict(rendered)
    broken["limits"] = (stim, expected, dict(summary, splits=0), stimulus)
    with pytest.raises(AssertionError):
        gen_cases.check(broken)
