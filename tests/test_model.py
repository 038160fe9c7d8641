import filecmp
import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cases  # noqa: E402
from model import gev_float as gf  # noqa: E402
from model import slice_model as sm  # noqa: E402
from model import top_model as tm  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SLICE_CASES = sorted(os.listdir(os.path.join(CASES, "slice")))
TOP_CASES = sorted(os.listdir(os.path.join(CASES, "top")))

# worst phase-aligned relative weight error against the same algorithm in floating point
FLOAT_TOLERANCE = 0.05
# worst direction error against the exact principal eigenvector once the warm start has converged
EXACT_TOLERANCE = 0.05
CONVERGED_FROM = 8

# every check runs once as is and once on a perturbed input that it must reject
modes = pytest.mark.parametrize("bad", [
    pytest.param(False, id="good"),
    pytest.param(True, id="bad", marks=pytest.mark.xfail(strict=True, reason="perturbed input")),
])


def perturb(table, bad):
    if not bad:
        return table
    first = list(table[0])
    first[-1] = first[-1] + 1 if not isinstance(first[-1], tuple) else (first[-1][0] + 1,) + first[-1][1:]
    return [tuple(first)] + list(table[1:])


# arithmetic primitives

@modes
def test_rsh(bad):
    table = [(5, 1, 3), (-5, 1, -2), (4, 0, 4), (3, -2, 12), (-3, 2, -1), (6, 2, 2), (-6, 2, -1), (-2, 2, 0),
             (7, 1, 4), (-7, 1, -3), ((1 << 40) - 1, 40, 1)]
    for x, s, want in perturb(table, bad):
        assert sm.rsh(x, s) == want


@modes
def test_asr(bad):
    table = [(7, 1, 3), (-7, 1, -4), (-1, 70, -1), (1 << 70, 64, 64), (5, 0, 5), (-(1 << 39), 64, -1), (12345, 80, 0)]
    for x, s, want in perturb(table, bad):
        assert sm.asr(x, s) == want


@modes
def test_isqrt(bad):
    table = [(0, 0), (1, 1), (15, 3), (16, 4), ((1 << 30) - 1, 32767), (1 << 30, 32768), (2 * 25, 7)]
    for p, want in perturb(table, bad):
        assert sm.isqrt(p) == want


@modes
def test_recip(bad):
    table = [(1, (32767, 0)), (2, (32767, 1)), (3, (21845, 1)), (1 << 14, (32767, 14)), (32767, (16384, 14)),
             (5, (26214, 2))]
    for x, want in perturb(table, bad):
        assert sm.recip(x) == want
    rng = random.Random(11)
    for x in [rng.randrange(1, 1 << rng.randrange(1, 40)) for _ in range(2000)]:
        dm, n = sm.recip(x)
        assert 1 << 14 <= dm <= (1 << 15) - 1
        assert dm * x < 1 << (n + 15) <= (dm + 1) * x + x


@modes
def test_gn(bad):
    table = [
        ([(40000, -3), (100, 0)], 0, ([(20000, -1), (50, 0)], 1)),
        ([(0, 0)], 5, ([(0, 0)], -10)),
        ([(-32768, 0)], 0, ([(-32768, 0)], 0)),
        ([(32768, 0)], 0, ([(16384, 0)], 1)),
        ([(3, 0)], 2, ([(24576, 0)], -11)),
        ([(65535, 0)], 0, ([(32767, 0)], 1)),
        ([(-65537, 1)], 0, ([(-16384, 0)], 2)),
    ]
    if bad:
        table[0] = ([(40000, -3), (100, 0)], 0, ([(20000, -2), (50, 0)], 1))
    for values, exponent, want in table:
        assert sm.gn(values, exponent) == want


@modes
def test_saturation(bad):
    table = [(40000, 16, 32767), (-40000, 16, -32768), (1 << 17, 18, (1 << 17) - 1), (-5, 18, -5),
             (1 << 45, 40, (1 << 39) - 1)]
    for x, n, want in perturb(table, bad):
        assert sm.sat(x, n) == want


# packets

@modes
def test_bin_packet_layout(bad):
    x = [(1, -1)] + [(0x1234, -0x1234)] * 7
    request = sm.BinRequest(5, 2, 0x80, 4, 6, 16, 10, x)
    want = "858064af" + "0100ffff" + "3412cced" * 7
    if bad:
        want = "858064ae" + want[8:]
    assert sm.encode_bin(request).hex() == want


@modes
def test_weight_packet_layout(bad):
    result = sm.WeightResult(63, 3, -3, 5, [(16384, 0), (-1, 2)] + [(0, 0)] * 6)
    want = "fffd05" + "00400000" + "ffff0200" + "00000000" * 6
    if bad:
        want = "fffd04" + want[6:]
    assert sm.encode_weights(result).hex() == want


@modes
def test_packet_round_trip(bad):
    rng = random.Random(12)
    for _ in range(500):
        x = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(sm.MICS)]
        request = sm.BinRequest(rng.randrange(64), rng.randrange(4), rng.randrange(256), rng.randrange(16),
                                rng.randrange(16), rng.randrange(1, 17), rng.randrange(16), x)
        packet = sm.encode_bin(request)
        if bad:
            packet = bytes([packet[0] ^ 0x40]) + packet[1:]
        back = sm.decode_bin(sm.hex_packet(packet.hex()))
        assert [back.local_bin, back.frame, back.mask, back.speech_shift, back.noise_shift, back.iterations,
                back.loading, back.x] == [request.local_bin, request.frame, request.mask, request.speech_shift,
                                          request.noise_shift, request.iterations, request.loading, request.x]
        result = sm.WeightResult(request.local_bin, request.frame, rng.randrange(-128, 128), rng.randrange(8), x)
        assert sm.decode_weights(sm.encode_weights(result)) == result


# behaviour named in the design plan

def run_requests(requests):
    block = sm.Slice()
    out = []
    for request in requests:
        trace = {}
        out.append((block.process(request, trace), trace))
    return out


@modes
def test_weak_bin_updates(bad):
    rng = random.Random(13)
    amplitude = 0.0 if bad else 5.0
    requests = [sm.BinRequest(0, 0, 0, 4, 6, 1, 10, cases.scenes.quantize(cases.scenes.white(rng, amplitude)))
                for _ in range(64)]
    out = run_requests(requests)
    noise = out[-1][1]["noise"]
    value = sum(noise.diag) / sm.MICS * 2.0 ** noise.exponent
    assert 10 < value < 40


@modes
def test_silent_start_recovers(bad):
    rng = random.Random(14)
    scene = cases.scenes.Scene(rng, 40, speech=4000.0, noise=0.0, activity=1.0)
    requests = [sm.BinRequest(0, 0, 0, 4, 6, 16, 10, [(0, 0)] * sm.MICS) for _ in range(3)]
    requests += [sm.BinRequest(0, 0, 255, 4, 6, 16, 10, scene.frame()[0]) for _ in range(4)]
    out = run_requests(requests)
    for result, trace in out:
        assert any(w != (0, 0) for w in trace["w"])
    last = out[-1][1]
    beam = sum(complex(*w).conjugate() * complex(*x) for w, x in zip(last["wm"], requests[-1].x))
    if bad:
        beam = 0
    assert abs(beam) > 0


@modes
def test_rank_one_noise_clamps(bad):
    x = [(3000, -2000)] * sm.MICS
    loading = 0 if bad else 15
    out = run_requests([sm.BinRequest(0, 0, 0, 4, 1, 1, loading, x) for _ in range(4)])
    assert any(result.flags & sm.PIVOT_CLAMP for result, _ in out)


@modes
def test_zero_input_gives_unit_weights(bad):
    out = run_requests([sm.BinRequest(0, 0, 128, 4, 6, 3, 10, [(0, 0)] * sm.MICS)])
    result, trace = out[0]
    want = [(16384, 0)] + [(0, 0)] * 7
    if bad:
        want[0] = (16383, 0)
    assert result.mantissas == want
    assert result.exponent == 1
    assert result.flags == sm.ZERO_VECTOR | sm.GAIN_UNIT


# committed cases

@modes
@pytest.mark.parametrize("name", SLICE_CASES)
def test_slice_case(name, bad):
    folder = os.path.join(CASES, "slice", name)
    out = sm.run_case(folder)
    expected = [sm.hex_packet(line) for line in sm.read_hex(os.path.join(folder, "weights.hex"))]
    if bad:
        expected[-1] = bytes([expected[-1][0]]) + bytes([expected[-1][1] ^ 1]) + expected[-1][2:]
    text = tm.read_case_text(folder)
    assert text["count"] == len(out) == text["weights"]
    assert out == expected


@modes
@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case(name, bad):
    folder = os.path.join(CASES, "top", name)
    text = tm.read_case_text(folder)
    releases = tm.read_release(folder, text["segments"])
    top = tm.Top()
    for index in range(text["segments"]):
        stft, mask, configs, expected = tm.read_segment(folder, index)
        if bad:
            expected[100] ^= 1 << 16
        top.reset()
        beams, tracker = top.run_segment(stft, mask, configs, tm.random_policy(index), releases[index])
        prefix = "seg%d_" % index
        assert [len(stft), len(mask), len(beams), len(configs)] == [
            text[prefix + key] for key in ("stft", "mask", "beam", "frames")]
        assert tracker.status == text[prefix + "status"]
        assert [tm.beam_word(*b) for b in beams] == expected


@modes
@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_timing(name, bad):
    folder = os.path.join(CASES, "top", name)
    text = tm.read_case_text(folder)
    releases = tm.read_release(folder, text["segments"])
    for index in range(text["segments"]):
        stft, mask, configs, _ = tm.read_segment(folder, index)
        if bad:
            # a mask frame for the last stft frame's successor is held for ever
            mask = mask + tm.mask_beats((stft[-1].frame + 1) & 3, [0] * tm.BINS)
        _, status = tm.check_timing(stft, mask, configs, count=4, release=releases[index])
        assert status == text["seg%d_status" % index]


def test_cases_regenerate(tmp_path):
    cases.main(["--out", str(tmp_path)])
    for level in ("slice", "top"):
        compare = filecmp.dircmp(os.path.join(CASES, level), str(tmp_path / level))
        assert not compare.left_only and not compare.right_only
        for sub in compare.subdirs.values():
            assert not sub.left_only and not sub.right_only and not sub.diff_files, sub.diff_files
            _, mismatch, errors = filecmp.cmpfiles(sub.left, sub.right, sub.common_files, shallow=False)
            assert not mismatch and not errors


def test_cases_regenerate_detects_change(tmp_path):
    cases.main(["--out", str(tmp_path), "--only", "slice"])
    target = tmp_path / "slice" / "workload" / "weights.hex"
    lines = target.read_text().splitlines()
    lines[0] = lines[0][:-1] + ("0" if lines[0][-1] != "0" else "1")
    target.write_text("\n".join(lines) + "\n")
    _, mismatch, _ = filecmp.cmpfiles(os.path.join(CASES, "slice", "workload"), str(tmp_path / "slice" / "workload"),
                                      ["weights.hex"], shallow=False)
    assert mismatch == ["weights.hex"]


# frame bookkeeping

def frames(numbers, cut=None):
    stft = []
    configs = []
    x = [[(k, -k)] * sm.MICS for k in range(tm.BINS)]
    for number in numbers:
        beats = tm.frame_beats(number, x)
        stft += beats[:cut] if cut is not None and number == numbers[0] else beats
        configs.append(tm.config_word(iterations=1))
    return stft, configs


def outcome(stft, mask, configs):
    return tm.check_timing(stft, mask, configs, count=4)


@modes
def test_pairing_drop(bad):
    stft, configs = frames([0, 1])
    mask = tm.mask_beats(0, [1] * 256) + tm.mask_beats(1, [2] * 256) + tm.mask_beats(2 if bad else 0, [3] * 256)
    completed, status = outcome(stft, mask, configs)
    assert completed == [0, 1]
    assert status == tm.MASK_DROPPED


@modes
def test_early_first(bad):
    stft, configs = frames([0, 1, 2], cut=100 * tm.BEATS)
    mask = tm.mask_beats(1, [1] * 256) + tm.mask_beats(2, [2] * 256)
    if bad:
        stft, configs = frames([0, 1, 2])
    # if mask frame 1 is held while frame 0 streams in, frame 0 is discarded before it breaks
    for policy in tm.policies(4):
        completed, status = tm.outcome_key(tm.frame_outcome(stft, mask, configs, policy))
        assert completed == [1, 2]
        assert status & ~tm.STFT_DISCARDED == tm.STFT_FRAMING


@modes
def test_long_frame(bad):
    stft, configs = frames([0, 1])
    extra = [] if bad else [tm.StftBeat(1, 0, 0)] * 8
    stft = stft[:2048] + extra
    mask = tm.mask_beats(0, [1] * 256) + tm.mask_beats(1, [2] * 256)
    completed, status = outcome(stft, mask, configs)
    assert completed == [0, 1]
    assert status == tm.STFT_FRAMING


@modes
def test_lost_mask_beat(bad):
    stft, configs = frames([0, 1])
    first = tm.mask_beats(0, [1] * 256)
    if not bad:
        del first[37]
    mask = first + tm.mask_beats(1, [2] * 256)
    completed, status = outcome(stft, mask, configs)
    assert completed == [1]
    assert status == tm.MASK_FRAMING | tm.STFT_DISCARDED


@modes
def test_lost_masks(bad):
    stft, configs = frames([0, 1, 2, 3])
    mask = tm.mask_beats(2, [3] * 256) + tm.mask_beats(3, [4] * 256)
    if bad:
        mask = tm.mask_beats(1, [2] * 256) + mask
    # mask frame 2 must come behind stft frame 1. Ahead of it (d = 2) it is dropped and the block stops.
    orders = [("stft", "stft_head", "mask", "mask_head", "beam"), ("stft", "stft_head", "beam", "mask", "mask_head"),
              ("beam", "stft", "stft_head", "mask", "mask_head")]
    for order in orders:
        tracker = tm.FrameTracker(stft, mask, configs).run(tm.priority_policy(order))
        assert tm.outcome_key(tracker) == ([2, 3], tm.STFT_DISCARDED)


# order of acceptance at the ports

def stream(spec):
    stft = []
    configs = []
    x = [[(k, -k)] * sm.MICS for k in range(tm.BINS)]
    for number, beats in spec:
        stft += tm.frame_beats(number, x)[:beats]
        configs.append(tm.config_word(iterations=1))
    return stft, configs


def masks(*numbers):
    return [beat for number in numbers for beat in tm.mask_beats(number, [number + 1] * tm.BINS)]


def advance(tracker, stft_at, mask_at, exclude=()):
    # every enabled step, the ports no further than the given beats
    while True:
        names = [name for name in tracker.enabled() if name not in exclude and
                 not (name == "stft" and tracker.stft_index >= stft_at) and
                 not (name == "mask" and tracker.mask_index >= mask_at)]
        if not names:
            return tracker
        tracker.step(names[0])


def finish(tracker):
    return tm.outcome_key(tracker.run(tm.priority_policy(tm.ORDERS[0])))


@modes
def test_pairing_while_bin0_waits(bad):
    stft, configs = stream([(3, None), (1, None)])
    mask = masks(3, 2 if bad else 1)
    tracker = advance(tm.FrameTracker(stft, mask, configs), tm.FRAME_BEATS + 1, tm.BINS, exclude=("beam",))

    # bin 0 of frame 1 waits for slot 1 behind frame 3, unread, when mask frame 1 comes
    tracker.step("mask")
    assert not tracker.frames[1].started and tracker.frames[1].masked
    assert finish(tracker) == ([0, 1], 0)
    assert tm.check_timing(stft, mask, configs, count=4, release=tm.Release("0")) == ([0, 1], 0)


@modes
def test_break_at_acceptance(bad):
    stft, configs = stream([(0, None if bad else 400), (0, None)])
    mask = masks(0, 0)
    tracker = advance(tm.FrameTracker(stft, mask, configs), 400, tm.BINS)

    # the first beat of the new frame 0 breaks the cut one while it still waits in the input register
    tracker.step("stft")
    assert tracker.frames[0].state == "broken" and not tracker.frames[1].started
    tracker.step("mask")
    assert tracker.frames[1].masked and tracker.status == tm.STFT_FRAMING
    assert finish(tracker) == ([1], tm.STFT_FRAMING)
    release = tm.Release("0", {0: 1})
    assert tm.check_timing(stft, mask, configs, count=4, release=release) == ([1], tm.STFT_FRAMING)


@modes
def test_hold_passes_waiting_frame(bad):
    stft, configs = stream([(1, None), (2 if bad else 3, None), (0, None)])
    mask = masks(1, 0)
    tracker = advance(tm.FrameTracker(stft, mask, configs), tm.FRAME_BEATS + 1, tm.BINS, exclude=("beam",))

    # mask frame 0 is one ahead of frame 3, whose bin 0 waits for slot 1 behind frame 1
    tracker.step("mask")
    assert tracker.held is not None and tracker.frames[1].state == "discarded"
    assert not tracker.frames[1].started
    assert finish(tracker) == ([0, 2], tm.STFT_DISCARDED)
    assert tm.check_timing(stft, mask, configs, count=4, release=tm.Release("e")) == ([0, 2], tm.STFT_DISCARDED)


@modes
def test_two_breaks_discard_nothing(bad):
    stft, configs = stream([(0, 400), (1, None if bad else 1), (2, None)])
    mask = masks(0, 2)
    tracker = advance(tm.FrameTracker(stft, mask, configs), 400, tm.BINS)

    # frame 0 broken by frame 1, frame 1 by frame 2, both first beats still in the input register
    tracker.step("stft")
    tracker.step("stft")
    tracker.step("mask")
    assert [f.state for f in tracker.frames] == ["broken", "broken", "alive"]
    assert finish(tracker) == ([2], tm.STFT_FRAMING)
    release = tm.Release("0", {0: 1})
    assert tm.check_timing(stft, mask, configs, count=4, release=release) == ([2], tm.STFT_FRAMING)


@modes
def test_same_edge_mask_first(bad):
    stft, configs = stream([(0, None), (2, None)])
    mask = masks(0, 2)
    tracker = advance(tm.FrameTracker(stft, mask, configs), tm.FRAME_BEATS, tm.BINS)

    # bin 0 of frame 2 and of mask frame 2 taken at one edge: the mask is decided against frame 0
    for name in ("stft", "mask") if bad else ("mask", "stft"):
        tracker.step(name)
    assert tracker.status == tm.MASK_DROPPED and not tracker.frames[1].masked


@modes
def test_number_used_again(bad):
    stft, configs = stream([(0, None), (2 if bad else 0, None)])
    mask = masks(0)
    tracker = advance(tm.FrameTracker(stft, mask, configs), tm.FRAME_BEATS + 1, 0)

    # frame 0 waits for its masks when the number comes again: dropped without a status bit, slots freed
    assert tracker.frames[0].state == "dropped" and tracker.status == 0
    assert tracker.frames[0] not in tracker.vector_slots.values()
    assert finish(tracker) == ([1], 0)


@modes
def test_beam_rounding(bad):
    result = sm.WeightResult(0, 0, 15, 0, [(1, 0)] + [(0, 0)] * 7)
    table = [((3, 0), 1, (2, 0)), ((-3, 0), 1, (-1, 0)), ((40000, 0), 0, (32767, 0)), ((-5, 7), 0, (-5, 7))]
    for x, shift, want in perturb(table, bad):
        assert tm.beam_value(result, [x] + [(0, 0)] * 7, shift) == want
    result = sm.WeightResult(0, 0, 17, 0, [(0, 1)] + [(0, 0)] * 7)
    assert tm.beam_value(result, [(100, 3)] + [(0, 0)] * 7, 0) == (12, -400)


# floating point

def diffuse_rows():
    folder = os.path.join(CASES, "slice", "diffuse_point")
    block = sm.Slice()
    rows = []
    for index, packet in enumerate(sm.read_packets(folder)):
        trace = {}
        result = block.process(sm.decode_bin(packet), trace)
        rows.append((index, result, trace))
    return rows


@modes
def test_diffuse_point_against_float(bad):
    worst = 0.0
    for index, result, trace in diffuse_rows():
        weights = gf.model_weights(result)
        if bad and index == 20:
            weights = weights * np.array([1.2] + [1.0] * 7)
        reference = gf.from_trace(trace, exact=False)
        assert reference is not None
        worst = max(worst, gf.phase_error(weights, reference))
    assert worst <= FLOAT_TOLERANCE


@modes
def test_diffuse_point_converges(bad):
    gains = []
    for index, result, trace in diffuse_rows():
        if index < CONVERGED_FROM:
            continue
        weights = gf.model_weights(result)
        if bad and index == 20:
            weights = weights[::-1]
        assert gf.direction_error(weights, gf.from_trace(trace, exact=True)) <= EXACT_TOLERANCE
        gains.append(sm.gain_value(trace["gain"]))
    assert min(gains) > 2.0
