import argparse
import os
import random
import shutil
import sys

from model import scenes
from model import slice_model as sm
from model import top_model as tm

DEFAULT_SPEECH_SHIFT = 4
DEFAULT_NOISE_SHIFT = 6


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case_text(path, pairs):
    write_lines(path, ["%s %d" % (key, value) for key, value in pairs])


# slice cases

class SliceCase:
    def __init__(self, name):
        self.name = name
        self.requests = []
        self.frames = {}

    def add(self, local_bin, mask, x, speech_shift=DEFAULT_SPEECH_SHIFT, noise_shift=DEFAULT_NOISE_SHIFT,
            iterations=16, loading=10):
        frame = self.frames.get(local_bin, 0)
        self.frames[local_bin] = (frame + 1) & 3
        self.requests.append(sm.BinRequest(local_bin, frame, mask, speech_shift, noise_shift, iterations, loading, x))

    def run(self):
        block = sm.Slice()
        results = []
        traces = []
        for request in self.requests:
            trace = {}
            results.append(block.process(request, trace))
            traces.append(trace)
        return results, traces

    def write(self, root):
        results, traces = self.run()
        folder = os.path.join(root, "slice", self.name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "bins.hex"), [sm.encode_bin(r).hex() for r in self.requests])
        write_lines(os.path.join(folder, "weights.hex"), [sm.encode_weights(r).hex() for r in results])
        write_case_text(os.path.join(folder, "case.txt"), [("count", len(self.requests)), ("weights", len(results))])
        return results, traces


def zero_vector():
    return [(0, 0)] * sm.MICS


def slice_workload():
    case = SliceCase("workload")
    rng = random.Random(1001)
    bins = [scenes.Scene(rng, k, speech=2500.0, noise=400.0) for k in (20, 52, 84, 116)]
    for _ in range(8):
        for j, scene in enumerate(bins):
            x, mask = scene.frame()
            case.add(j, mask, x)
    return case, None


def slice_silent_start():
    case = SliceCase("silent_start")
    rng = random.Random(1002)
    scene = scenes.Scene(rng, 40, speech=4000.0, noise=0.0, activity=1.0)
    for _ in range(3):
        case.add(0, 0, zero_vector())
    for _ in range(6):
        x, _ = scene.frame()
        case.add(0, 255, x)

    def check(results, traces):
        for result in results:
            if all(m == (0, 0) for m in result.mantissas):
                raise AssertionError("silent_start: zero weight vector")
    return case, check


def slice_all_zero():
    case = SliceCase("all_zero")
    for step in range(4):
        for j, mask in enumerate((0, 255, 128)):
            case.add(j, mask, zero_vector(), iterations=1 + 5 * j)
    return case, None


def slice_full_scale():
    case = SliceCase("full_scale")
    x = [(-32768, -32768)] * sm.MICS
    for _ in range(10):
        case.add(0, 255, x)
        case.add(1, 0, x)
    return case, None


def slice_diffuse_point():
    case = SliceCase("diffuse_point")
    rng = random.Random(1005)
    bins = [scenes.Scene(rng, k, speech=3000.0, noise=1500.0, activity=0.5, field="diffuse", sensor=60.0)
            for k in (6, 14)]
    for _ in range(16):
        for j, scene in enumerate(bins):
            x, mask = scene.frame()
            case.add(j, mask, x, speech_shift=2, noise_shift=2, loading=9)
    return case, None


def slice_weak_bin():
    case = SliceCase("weak_bin")
    rng = random.Random(1006)
    for _ in range(40):
        x = scenes.quantize(scenes.white(rng, 5.0))
        case.add(0, 0, x, noise_shift=6)

    def check(results, traces):
        first = traces[0]["noise"]
        if max(first.diag) == 0:
            raise AssertionError("weak_bin: noise covariance still zero")
    return case, check


def slice_rank_one_noise():
    case = SliceCase("rank_one_noise")
    rng = random.Random(1007)
    same = scenes.Scene(rng, 30, speech=0.0, noise=2000.0, field="coherent")
    same.shape = [1.0 + 0j] * sm.MICS
    steered = scenes.Scene(rng, 30, speech=0.0, noise=2000.0, field="coherent")
    for _ in range(6):
        x, _ = same.frame()
        case.add(0, 0, x, loading=15)
        x, _ = steered.frame()
        case.add(1, 0, x, loading=15)
    return case, None


def slice_random_config():
    case = SliceCase("random_config")
    rng = random.Random(1008)
    levels = (30.0, 300.0, 3000.0, 12000.0)
    bins = [scenes.Scene(rng, rng.randrange(1, 256), speech=rng.choice(levels), noise=rng.choice(levels),
                         field=rng.choice(("white", "diffuse", "coherent"))) for _ in range(4)]
    for _ in range(6):
        for j, scene in enumerate(bins):
            x, mask = scene.frame()
            if rng.random() < 0.3:
                mask = rng.choice((0, 255, rng.randrange(256)))
            case.add(j, mask, x, speech_shift=rng.randrange(16), noise_shift=rng.randrange(16),
                     iterations=rng.randrange(1, 17), loading=rng.randrange(16))
    return case, None


def random_level(rng):
    if rng.random() < 0.25:
        return 0.0
    return 2.0 ** rng.uniform(-1.0, 15.0)


def level_profile(rng):
    return [random_level(rng) for _ in range(sm.MICS)], [random_level(rng) for _ in range(sm.MICS)]


def slice_dynamic_range():
    case = SliceCase("dynamic_range")
    rng = random.Random(1009)

    # noise of a few LSBs, then a full-scale frame of mixed signs that raises the noise block exponent by
    # about 27 bits and leaves only a few bits in the noise diagonal
    quiet = [1.0, 2.0, 3.0, 5.0]
    for _ in range(2):
        for j, level in enumerate(quiet):
            for _ in range(3):
                x = scenes.quantize(scenes.white(rng, level))
                case.add(j, 0, x, noise_shift=rng.randrange(3), iterations=2, loading=rng.randrange(16))
            x = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(sm.MICS)]
            case.add(j, 255, x, iterations=2, loading=rng.randrange(16))
        quiet = quiet[1:] + quiet[:1]

    # speech and noise levels per microphone from zero to full scale, drawn again now and then
    profiles = [level_profile(rng) for _ in range(4)]
    for packet in range(64):
        j = packet % 4
        if rng.random() < 0.25:
            profiles[j] = level_profile(rng)
        speech, noise = profiles[j]
        s = scenes.gaussian(rng, 1.0)
        x = [s * a + scenes.gaussian(rng, b) for a, b in zip(speech, noise)]
        mask = rng.choice((0, 255, rng.randrange(256)))
        case.add(j, mask, scenes.quantize(x), speech_shift=rng.randrange(4), noise_shift=rng.randrange(4),
                 iterations=rng.choice((1, 2, rng.randrange(1, 17))), loading=rng.randrange(8, 16))

    def check(results, traces):
        lengths = [max(t["noise"].diag).bit_length() for t in traces]
        if not any(1 <= n <= 3 for n in lengths):
            raise AssertionError("dynamic_range: noise diagonal never down to three bits")
    return case, check


SLICE_CASES = [slice_workload, slice_silent_start, slice_all_zero, slice_full_scale, slice_diffuse_point,
               slice_weak_bin, slice_rank_one_noise, slice_random_config, slice_dynamic_range]


# top cases

class TopSegment:
    def __init__(self):
        self.stft = []
        self.mask = []
        self.configs = []
        self.before = {}

    def frame(self, number, vectors, masks, config, cut=None, lost=None):
        beats = tm.frame_beats(number, vectors)
        self.stft += beats[:cut] if cut is not None else beats
        self.configs.append(config)
        if masks is not None:
            self.masks(number, masks, lost)

    def masks(self, number, masks, lost=None):
        beats = tm.mask_beats(number, masks)
        if lost is not None:
            del beats[lost]
        self.mask += beats


class TopCase:
    def __init__(self, name, lags=None):
        self.name = name
        self.lags = lags
        self.segments = []
        self.checks = []

    def segment(self):
        segment = TopSegment()
        self.segments.append(segment)
        return segment

    def write(self, root):
        folder = os.path.join(root, "top", self.name)
        os.makedirs(folder, exist_ok=True)
        pairs = [("segments", len(self.segments))]
        top = tm.Top()
        results = []
        for index, segment in enumerate(self.segments):
            release = tm.Release(self.lags, segment.before) if self.lags else None
            completed, status = tm.check_timing(segment.stft, segment.mask, segment.configs, release=release)
            top.reset()
            beams, tracker = top.run_segment(segment.stft, segment.mask, segment.configs, release=release)
            if [f.index for f in tracker.completed] != completed or tracker.status != status:
                raise AssertionError("%s: outcome differs from the timing check" % self.name)
            name = "seg%d" % index
            write_lines(os.path.join(folder, name + "_stft.hex"), ["%017x" % b.word() for b in segment.stft])
            write_lines(os.path.join(folder, name + "_mask.hex"), ["%03x" % b.word() for b in segment.mask])
            write_lines(os.path.join(folder, name + "_config.hex"), ["%08x" % c for c in segment.configs])
            write_lines(os.path.join(folder, name + "_beam.hex"), ["%09x" % tm.beam_word(*b) for b in beams])
            pairs += [(name + "_stft", len(segment.stft)), (name + "_mask", len(segment.mask)),
                      (name + "_beam", len(beams)), (name + "_frames", len(segment.configs)),
                      (name + "_status", status)]
            results.append((beams, tracker, top.flags))
        write_case_text(os.path.join(folder, "case.txt"), pairs)
        if self.lags:
            lines = ["lags %s" % self.lags]
            for index, segment in enumerate(self.segments):
                lines += ["seg%d_before %d %d" % (index, i, j) for i, j in sorted(segment.before.items())]
            write_lines(os.path.join(folder, "release.txt"), lines)
        for check in self.checks:
            check(results)
        return results


def scene_bank(rng, speech=3000.0, noise=300.0, fields=("white", "diffuse")):
    return [scenes.Scene(rng, max(k, 1), speech=speech, noise=noise, field=rng.choice(fields)) for k in range(tm.BINS)]


def frame_data(bank):
    pairs = [scene.frame() for scene in bank]
    return [x for x, _ in pairs], [m for _, m in pairs]


def top_workload():
    case = TopCase("workload")
    bank = scene_bank(random.Random(2001))
    segment = case.segment()
    vectors, masks = frame_data(bank)
    segment.frame(0, vectors, masks, tm.config_word(iterations=16, output_shift=1))
    return case


def top_basic():
    case = TopCase("basic")
    bank = scene_bank(random.Random(2002))
    segment = case.segment()
    for number in range(2):
        vectors, masks = frame_data(bank)
        segment.frame(number, vectors, masks, tm.config_word(iterations=1, output_shift=1))
    return case


def top_framing():
    case = TopCase("framing")
    rng = random.Random(2003)
    bank = scene_bank(rng)
    segment = case.segment()
    config = tm.config_word(iterations=1, output_shift=1)
    vectors, masks = frame_data(bank)
    segment.frame(0, vectors, None, config, cut=100 * tm.BEATS)
    vectors, masks = frame_data(bank)
    segment.frame(1, vectors, masks, config, lost=37)
    for number in (2, 3):
        vectors, masks = frame_data(bank)
        segment.frame(number, vectors, masks, config)
    return case


def top_pairing():
    case = TopCase("pairing")
    rng = random.Random(2004)
    bank = scene_bank(rng)
    segment = case.segment()
    config = tm.config_word(iterations=1, output_shift=1)
    for number in range(3):
        vectors, masks = frame_data(bank)
        segment.frame(number, vectors, masks, config)
        if number == 1:
            segment.masks(0, [rng.randrange(256) for _ in range(tm.BINS)])
    return case


def top_config_per_frame():
    case = TopCase("config_per_frame")
    rng = random.Random(2005)
    profiles = [level_profile(rng) for _ in range(tm.BINS)]
    segment = case.segment()
    configs = [tm.config_word(4, 6, 1, 10, 0), tm.config_word(2, 3, 1, 6, 3), tm.config_word(7, 9, 1, 13, 1)]
    for number, config in enumerate(configs):
        vectors = []
        masks = []
        for speech, noise in profiles:
            s = scenes.gaussian(rng, 1.0)
            vectors.append(scenes.quantize([s * a + scenes.gaussian(rng, b) for a, b in zip(speech, noise)]))
            masks.append(rng.choice((0, 255, rng.randrange(4), rng.randrange(256))))
        segment.frame(number, vectors, masks, config)
    return case


def top_reset_split():
    case = TopCase("reset_split")
    bank = scene_bank(random.Random(2006))
    config = tm.config_word(iterations=1, output_shift=1)
    for frames in (2, 1):
        segment = case.segment()
        for number in range(frames):
            vectors, masks = frame_data(bank)
            segment.frame(number, vectors, masks, config)
    return case


def top_full_scale():
    case = TopCase("full_scale")
    rng = random.Random(2007)
    segment = case.segment()
    x = [(-32768, -32768)] * sm.MICS
    for number in range(2):
        masks = [rng.choice((0, 255, rng.randrange(256))) for _ in range(tm.BINS)]
        segment.frame(number, [x] * tm.BINS, masks, tm.config_word(iterations=1, output_shift=0))

    def check(results):
        beams = results[0][0]
        if not any(v in (32767, -32768) for _, value in beams for v in value):
            raise AssertionError("full_scale: no saturated beam output")
    case.checks.append(check)
    return case


def top_lost_masks():
    case = TopCase("lost_masks")
    bank = scene_bank(random.Random(2008))
    segment = case.segment()
    config = tm.config_word(iterations=1, output_shift=1)
    vectors, masks = frame_data(bank)
    segment.frame(0, vectors, None, config)
    for number in (1, 2, 3):
        vectors, masks = frame_data(bank)
        segment.frame(number, vectors, masks, config)
    return case


# played by the framing test with lags 000e: the bench anchors each mask frame to the STFT frame of its number among
# the next two and sends it one cycle after that frame's bin 0 is accepted, or with e (every fourth mask frame) one
# cycle after the bin 0 before it
def top_accept_order():
    case = TopCase("accept_order", lags="000e")
    bank = scene_bank(random.Random(2009))
    config = tm.config_word(iterations=1, output_shift=1)

    def add(segment, number, masks=True, cut=None):
        vectors, values = frame_data(bank)
        segment.frame(number, vectors, values if masks else None, config, cut=cut)

    # frame 0 cut at bin 100 by a new frame 0, after its own mask frame; the next mask frame 0 pairs with the new one
    segment = case.segment()
    add(segment, 0, cut=100 * tm.BEATS)
    add(segment, 0)

    # frame 2 (1 lost upstream) paired while its bin 0 waits for slot 0 behind the new frame 0
    add(segment, 2)

    # frame 0 without masks waits for slot 0 behind frame 2 when mask frame 1 comes: held, it passes frame 0 and
    # then pairs with frame 1
    add(segment, 0, masks=False)
    add(segment, 1)

    # frame 2 again, cut after 100 beats by a frame numbered 1 that is paired while it waits for slot 1 behind frame 1
    add(segment, 2, masks=False, cut=100)
    add(segment, 1)

    # mask frames through the mask head before the cut and before their number comes again, which the bench gives
    # with hundreds of cycles to spare
    segment.before = {0: 1, 2: 5, 3: 6}

    # frame 0 cut at bin 100 by frame 1 after its own mask frame, frame 1 cut after one beat by frame 2 while its bin 0
    # waits for slot 1 behind frame 3: mask frame 2 pairs and nothing is discarded
    segment = case.segment()
    add(segment, 3)
    add(segment, 0, cut=100 * tm.BEATS)
    add(segment, 1, masks=False, cut=1)
    add(segment, 2)
    segment.before = {1: 2}

    # frame 0 without masks cut one beat short by frame 1: broken at the port, so pairing frame 1 discards nothing
    segment = case.segment()
    add(segment, 0, masks=False, cut=tm.FRAME_BEATS - 1)
    add(segment, 1)
    return case


TOP_CASES = [top_workload, top_basic, top_framing, top_pairing, top_config_per_frame, top_reset_split,
             top_full_scale, top_lost_masks, top_accept_order]


def top_summary(case, results):
    parts = []
    for index, (beams, tracker, flags) in enumerate(results):
        zero = sum(1 for _, value in beams if value == (0, 0))
        clamp = sum(1 for _, value in beams for v in value if v in (32767, -32768))
        parts.append("seg%d %d beams (%d zero, %d clamped parts) status %d flags %s" % (
            index, len(beams), zero, clamp, tracker.status, flag_names(flags)))
    return "top/%-16s %s" % (case.name, "; ".join(parts))


def flag_names(flags):
    names = [name for bit, name in ((sm.PIVOT_CLAMP, "PIVOT_CLAMP"), (sm.ZERO_VECTOR, "ZERO_VECTOR"),
                                     (sm.GAIN_UNIT, "GAIN_UNIT")) if flags & bit]
    return "+".join(names) or "-"


def summary(name, results, traces):
    flags = 0
    for result in results:
        flags |= result.flags
    gains = [sm.gain_value(t["gain"]) for t in traces]
    return "slice/%-14s %3d packets  flags %-31s gain %.3g..%.3g  we %d..%d" % (
        name, len(results), flag_names(flags), min(gains), max(gains),
        min(r.exponent for r in results), max(r.exponent for r in results))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--only", choices=("slice", "top"))
    args = parser.parse_args(argv)
    for level in ("slice", "top"):
        if args.only in (None, level):
            shutil.rmtree(os.path.join(args.out, level), ignore_errors=True)
    if args.only in (None, "slice"):
        for make in SLICE_CASES:
            case, check = make()
            results, traces = case.write(args.out)
            if check:
                check(results, traces)
            print(summary(case.name, results, traces))
    if args.only in (None, "top"):
        for make in TOP_CASES:
            case = make()
            print(top_summary(case, case.write(args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
