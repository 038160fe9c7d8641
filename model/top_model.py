import argparse
import os
import random
import sys

from model import slice_model as sm

BINS = 256
BEATS = 4
FRAME_BEATS = BINS * BEATS
SLICES = 4
REGISTER_BEATS = 2
STEPS = ("stft", "stft_head", "mask", "mask_head", "beam")

STFT_FRAMING = 1
MASK_FRAMING = 2
MASK_DROPPED = 4
STFT_DISCARDED = 8


class Deadlock(Exception):
    pass


# beats and words

class StftBeat:
    def __init__(self, frame, first, data):
        self.frame = frame & 3
        self.first = 1 if first else 0
        self.data = data & ((1 << 64) - 1)

    def word(self):
        return (self.frame << 65) | (self.first << 64) | self.data

    @staticmethod
    def from_word(word):
        return StftBeat((word >> 65) & 3, (word >> 64) & 1, word)


class MaskBeat:
    def __init__(self, frame, first, mask):
        self.frame = frame & 3
        self.first = 1 if first else 0
        self.mask = mask & 0xFF

    def word(self):
        return (self.frame << 9) | (self.first << 8) | self.mask

    @staticmethod
    def from_word(word):
        return MaskBeat((word >> 9) & 3, (word >> 8) & 1, word)


def pack_pair(low, high):
    return (low[0] & 0xFFFF) | (low[1] & 0xFFFF) << 16 | (high[0] & 0xFFFF) << 32 | (high[1] & 0xFFFF) << 48


def vector_beats(x):
    return [pack_pair(x[2 * b], x[2 * b + 1]) for b in range(BEATS)]


def beats_vector(words):
    x = []
    for word in words:
        for half in (word & 0xFFFFFFFF, word >> 32):
            x.append((sm.s16(half), sm.s16(half >> 16)))
    return x


def frame_beats(number, vectors):
    beats = []
    for k, x in enumerate(vectors):
        for b, data in enumerate(vector_beats(x)):
            beats.append(StftBeat(number, k == 0 and b == 0, data))
    return beats


def mask_beats(number, masks):
    return [MaskBeat(number, k == 0, m) for k, m in enumerate(masks)]


def config_word(speech_shift=4, noise_shift=6, iterations=16, loading=10, output_shift=0):
    return speech_shift | noise_shift << 4 | (iterations - 1) << 8 | loading << 12 | output_shift << 16


def config_fields(word):
    return {"speech_shift": word & 0xF, "noise_shift": (word >> 4) & 0xF, "iterations": ((word >> 8) & 0xF) + 1,
            "loading": (word >> 12) & 0xF, "output_shift": (word >> 16) & 0xF}


def beam_word(first, value):
    return (1 if first else 0) << 32 | (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


# frame bookkeeping

class Frame:
    def __init__(self, index, number, config):
        self.index = index
        self.number = number
        self.config = config
        self.words = []
        self.masks = []
        self.state = "alive"
        self.masked = False
        self.started = False
        self.vectors_done = False
        self.masks_done = False
        self.read = 0

    @property
    def parity(self):
        return self.number & 1

    def live(self):
        return self.state in ("alive", "complete")


class MaskFrame:
    def __init__(self, number):
        self.number = number
        self.decision = None
        self.target = None
        self.count = 1

    def kept(self):
        return self.decision == "pair" and self.target.live()


class Release:
    def __init__(self, lags="0", before=None):
        for code in lags:
            if code not in "0e":
                raise ValueError("lags letter %s has no order of acceptance" % code)
        self.lags = lags
        # mask frame i wholly through the mask head before bin 0 of STFT frame j is accepted, a timing that the
        # bench gives but no order of release does
        self.before = dict(before or {})

    def gates(self, stft, mask):
        starts = [k for k, beat in enumerate(stft) if beat.first]
        numbers = [stft[k].frame for k in starts]
        mask_starts = [k for k, beat in enumerate(mask) if beat.first]
        mask_gates = {}
        pointer = 0
        for i, position in enumerate(mask_starts):
            found = [j for j in range(pointer, min(pointer + 2, len(starts))) if numbers[j] == mask[position].frame]
            if found:
                anchor = found[0]
                pointer = anchor + 1
            else:
                anchor = max(pointer - 1, 0)
            mask_gates[position] = anchor + 1 if self.lags[i % len(self.lags)] == "0" else anchor
        stft_gates = {}
        for i, j in self.before.items():
            end = mask_starts[i + 1] if i + 1 < len(mask_starts) else len(mask)
            stft_gates[starts[j]] = max(end, stft_gates.get(starts[j], 0))
        return mask_gates, stft_gates


class FrameTracker:
    def __init__(self, stft, mask, configs, release=None):
        self.stft = stft
        self.mask = mask
        self.configs = configs
        self.mask_gates, self.stft_gates = release.gates(stft, mask) if release else ({}, {})
        self.stft_index = 0
        self.stft_register = []
        self.stft_frame = None
        self.stft_position = 0
        self.stft_dropping = True
        self.stft_starts = 0
        self.mask_index = 0
        self.mask_register = []
        self.mask_frame = None
        self.mask_dropping = True
        self.held = None
        self.blocking = None
        self.decision_due = False
        self.newest = None
        self.frames = []
        self.vector_slots = {}
        self.mask_slots = {}
        self.completed = []
        self.beam_queue = []
        self.status = 0
        self.events = []
        self.steps = {"stft": self.stft_step, "stft_head": self.stft_head_step, "mask": self.mask_step,
                      "mask_head": self.mask_head_step, "beam": self.beam_step}
        self.checks = {"stft": self.stft_enabled, "stft_head": self.stft_head_enabled, "mask": self.mask_enabled,
                       "mask_head": self.mask_head_enabled, "beam": self.beam_enabled}

    # stft port

    def stft_enabled(self):
        if self.stft_index >= len(self.stft) or len(self.stft_register) >= REGISTER_BEATS:
            return False
        # a held mask frame is decided again in the cycle after a bin 0, before the next one can come
        if self.stft[self.stft_index].first and self.decision_due:
            return False
        end = self.stft_gates.get(self.stft_index)
        return end is None or self.mask_index - len(self.mask_register) >= end

    def stft_step(self):
        beat = self.stft[self.stft_index]
        self.stft_index += 1
        if beat.first:
            self.stft_starts += 1
            if self.stft_frame is not None:
                self.raise_status(STFT_FRAMING, "stft frame %d broken at beat %d" % (
                    self.stft_frame.index, self.stft_position))
                if self.stft_frame.live():
                    self.remove(self.stft_frame, "broken")
            self.start_stft(beat)
            return
        if self.stft_frame is None:
            if not self.stft_dropping:
                self.raise_status(STFT_FRAMING, "stft frame longer than 256 bins")
                self.stft_dropping = True
            self.stft_register.append((None, 0, 0))
            return
        self.stft_register.append((self.stft_frame, self.stft_position, beat.data))
        self.stft_position += 1
        if self.stft_position == FRAME_BEATS:
            self.stft_frame = None

    def start_stft(self, beat):
        if len(self.frames) >= len(self.configs):
            raise ValueError("more stft frames than configuration lines")

        # a number used again while its frame is still filled or waits for masks
        for frame in self.frames:
            if frame.state == "alive" and frame.number == beat.frame:
                self.remove(frame, "dropped")

        frame = Frame(len(self.frames), beat.frame, self.configs[len(self.frames)])
        self.frames.append(frame)
        self.newest = frame
        self.stft_frame = frame
        self.stft_position = 1
        self.stft_dropping = False
        self.stft_register.append((frame, 0, beat.data))
        self.decision_due = self.held is not None
        self.events.append("stft frame %d number %d accepted" % (frame.index, frame.number))

    # stft head

    def stft_head_enabled(self):
        if not self.stft_register:
            return False
        frame, position, _ = self.stft_register[0]
        if frame is None or not frame.live():
            return True
        return self.slot_free(self.vector_slots, frame.parity, position // BEATS, frame)

    def stft_head_step(self):
        frame, position, data = self.stft_register.pop(0)
        if frame is None or not frame.live():
            return
        self.vector_slots[(frame.parity, position // BEATS)] = frame
        frame.words.append(data)
        if position == 0:
            frame.started = True
        if position == FRAME_BEATS - 1:
            frame.vectors_done = True
            self.check_complete(frame)

    # mask port

    def mask_enabled(self):
        if self.decision_due:
            return True
        if self.mask_index >= len(self.mask) or len(self.mask_register) >= REGISTER_BEATS:
            return False
        # nothing is taken behind a held bin 0 until the head has taken it
        if self.blocking is not None:
            return False
        return self.stft_starts >= self.mask_gates.get(self.mask_index, 0)

    def mask_step(self):
        if self.decision_due:
            self.decision_due = False
            self.decide(self.held)
            return
        beat = self.mask[self.mask_index]
        self.mask_index += 1
        if beat.first:
            if self.mask_frame is not None:
                self.raise_status(MASK_FRAMING, "mask frame broken at beat %d" % self.mask_frame.count)
                target = self.mask_frame.target
                if target is not None and target.state == "alive":
                    self.remove(target, "discarded")
            self.mask_frame = MaskFrame(beat.frame)
            self.mask_dropping = False
            self.mask_register.append((self.mask_frame, 0, beat.mask))
            self.decide(self.mask_frame)
            return
        if self.mask_frame is None:
            if not self.mask_dropping:
                self.raise_status(MASK_FRAMING, "mask frame longer than 256 bins")
                self.mask_dropping = True
            self.mask_register.append((None, 0, 0))
            return
        current = self.mask_frame
        self.mask_register.append((current, current.count, beat.mask))
        current.count += 1
        if current.count == BINS:
            self.mask_frame = None

    def decide(self, mask_frame):
        number = mask_frame.number
        matches = [f for f in self.frames if f.state == "alive" and f.number == number and not f.masked]
        if matches:
            frame = matches[0]
            mask_frame.decision = "pair"
            mask_frame.target = frame
            frame.masked = True
            self.held = None
            self.events.append("mask frame number %d paired with stft frame %d" % (number, frame.index))

            # older frames without masks are passed
            for older in self.frames[:frame.index]:
                if older.state == "alive" and not older.masked:
                    self.remove(older, "discarded")
        elif self.newest is None or (number - self.newest.number) % 4 == 1:
            if self.held is None:
                self.events.append("mask frame number %d held" % number)
            mask_frame.decision = "hold"
            self.held = mask_frame
            self.blocking = mask_frame

            # the mask stream is ahead of every frame without masks
            for frame in self.frames:
                if frame.state == "alive" and not frame.masked:
                    self.remove(frame, "discarded")
        else:
            mask_frame.decision = "drop"
            self.held = None
            self.raise_status(MASK_DROPPED, "mask frame number %d dropped" % number)

    # mask head

    def mask_head_enabled(self):
        if not self.mask_register:
            return False
        mask_frame, k, _ = self.mask_register[0]
        if mask_frame is None:
            return True
        if not mask_frame.kept():
            return mask_frame.decision != "hold"
        target = mask_frame.target
        if k == 0 and not target.started:
            return False
        return self.slot_free(self.mask_slots, target.parity, k, target)

    def mask_head_step(self):
        mask_frame, k, value = self.mask_register.pop(0)
        if mask_frame is not None and mask_frame is self.blocking:
            self.blocking = None
        if mask_frame is None or not mask_frame.kept():
            return
        target = mask_frame.target
        self.mask_slots[(target.parity, k)] = target
        target.masks.append(value)
        if k == BINS - 1:
            target.masks_done = True
            self.check_complete(target)

    # completion and beam reads

    def check_complete(self, frame):
        if frame.state == "alive" and frame.vectors_done and frame.masks_done:
            frame.state = "complete"
            self.completed.append(frame)
            self.beam_queue.append(frame)
            self.events.append("stft frame %d complete" % frame.index)

    def beam_enabled(self):
        return bool(self.beam_queue)

    def beam_step(self):
        frame = self.beam_queue[0]
        k = frame.read
        for slots in (self.vector_slots, self.mask_slots):
            if slots.get((frame.parity, k)) is frame:
                del slots[(frame.parity, k)]
        frame.read += 1
        if frame.read == BINS:
            self.beam_queue.pop(0)

    def slot_free(self, slots, parity, k, frame):
        owner = slots.get((parity, k))
        return owner is None or owner is frame

    def remove(self, frame, state):
        frame.state = state
        if state == "discarded":
            self.raise_status(STFT_DISCARDED, "stft frame %d discarded" % frame.index)
        else:
            self.events.append("stft frame %d %s" % (frame.index, state))
        for slots in (self.vector_slots, self.mask_slots):
            for key in [key for key, owner in slots.items() if owner is frame]:
                del slots[key]

    def raise_status(self, bit, text):
        self.status |= bit
        self.events.append(text)

    # schedule

    def enabled(self):
        return [name for name in STEPS if self.checks[name]()]

    def step(self, name):
        if not self.checks[name]():
            raise ValueError("%s is not enabled" % name)
        self.steps[name]()

    def run(self, policy):
        while True:
            name = policy(lambda name: self.checks[name]())
            if name is None:
                break
            self.steps[name]()
        if self.stft_index < len(self.stft) or self.mask_index < len(self.mask):
            raise Deadlock("stalled at stft beat %d of %d, mask beat %d of %d" % (
                self.stft_index, len(self.stft), self.mask_index, len(self.mask)))
        return self


# a policy is given the test of whether a step is enabled and names the next step, or None when none is
def priority_policy(order):
    names = tuple(order) + tuple(name for name in STEPS if name not in order)

    def choose(enabled):
        for name in names:
            if enabled(name):
                return name
        return None
    return choose


def random_policy(seed, burst=64):
    rng = random.Random(seed)
    state = {"name": None, "left": 0}

    def choose(enabled):
        if state["left"] > 0 and state["name"] is not None and enabled(state["name"]):
            state["left"] -= 1
            return state["name"]
        names = [name for name in STEPS if enabled(name)]
        if not names:
            return None
        state["name"] = rng.choice(names)
        state["left"] = rng.randrange(burst)
        return state["name"]
    return choose


# ports ahead of the heads and behind them, each input ahead of the other, the beam early and late
ORDERS = [("stft", "mask", "stft_head", "mask_head", "beam"), ("mask", "stft", "mask_head", "stft_head", "beam"),
          ("stft_head", "mask_head", "beam", "stft", "mask"), ("mask_head", "stft_head", "beam", "mask", "stft"),
          ("beam", "stft", "stft_head", "mask", "mask_head"), ("beam", "mask", "mask_head", "stft", "stft_head"),
          ("stft", "stft_head", "beam", "mask", "mask_head"), ("mask", "mask_head", "beam", "stft", "stft_head")]


def policies(count=24):
    out = [priority_policy(order) for order in ORDERS]
    out += [random_policy(seed, burst) for seed in range(count) for burst in (1, 300)]
    return out


def frame_outcome(stft, mask, configs, policy, release=None):
    return FrameTracker(stft, mask, configs, release).run(policy)


def outcome_key(tracker):
    return [f.index for f in tracker.completed], tracker.status


def check_timing(stft, mask, configs, count=24, release=None):
    reference = None
    for policy in policies(count):
        tracker = frame_outcome(stft, mask, configs, policy, release)
        key = outcome_key(tracker)
        masks = [f.masks for f in tracker.completed]
        if reference is None:
            reference, reference_masks = key, masks
        elif key != reference or masks != reference_masks:
            raise AssertionError("outcome depends on timing: %s against %s" % (key, reference))
    return reference


# beam

def beam_value(result, x, output_shift):
    acc_re = 0
    acc_im = 0
    for (wr, wi), (xr, xi) in zip(result.mantissas, x):
        acc_re += wr * xr + wi * xi
        acc_im += wr * xi - wi * xr
    shift = 15 + output_shift - result.exponent
    return sm.sat16(sm.rsh(acc_re, shift)), sm.sat16(sm.rsh(acc_im, shift))


class Top:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slices = [sm.Slice() for _ in range(SLICES)]
        self.flags = 0

    def run_segment(self, stft, mask, configs, policy=None, release=None):
        tracker = frame_outcome(stft, mask, configs, policy or priority_policy(ORDERS[0]), release)
        beams = []
        for frame in tracker.completed:
            beams += self.beam_frame(frame)
        return beams, tracker

    def beam_frame(self, frame, traces=None):
        fields = config_fields(frame.config)
        out = []
        for k in range(BINS):
            x = beats_vector(frame.words[BEATS * k:BEATS * (k + 1)])
            request = sm.BinRequest(k // SLICES, frame.number, frame.masks[k], fields["speech_shift"],
                                    fields["noise_shift"], fields["iterations"], fields["loading"], x)
            trace = {} if traces is not None else None
            result = self.slices[k % SLICES].process(request, trace)
            if traces is not None:
                traces.append(trace)
            self.flags |= result.flags
            out.append((k == 0, beam_value(result, x, fields["output_shift"])))
        return out


# case files

def read_words(path):
    return [int(line, 16) for line in sm.read_hex(path)]


def read_case_text(folder):
    with open(os.path.join(folder, "case.txt")) as handle:
        return {key: int(value) for key, value in (line.split() for line in handle if line.strip())}


def read_segment(folder, index):
    name = os.path.join(folder, "seg%d_" % index)
    stft = [StftBeat.from_word(w) for w in read_words(name + "stft.hex")]
    mask = [MaskBeat.from_word(w) for w in read_words(name + "mask.hex")]
    return stft, mask, read_words(name + "config.hex"), read_words(name + "beam.hex")


# the bench's lags letters and the timing that a segment needs beyond them, for cases that are played with them
def read_release(folder, segments):
    path = os.path.join(folder, "release.txt")
    if not os.path.exists(path):
        return [None] * segments
    lags = "0"
    before = [{} for _ in range(segments)]
    with open(path) as handle:
        for key, *values in (line.split() for line in handle if line.strip()):
            if key == "lags":
                lags = values[0]
            else:
                before[int(key.split("_")[0][3:])][int(values[0])] = int(values[1])
    return [Release(lags, pairs) for pairs in before]


def check_case(folder, events=False):
    text = read_case_text(folder)
    releases = read_release(folder, text["segments"])
    top = Top()
    failures = 0
    for index in range(text["segments"]):
        stft, mask, configs, expected = read_segment(folder, index)
        top.reset()
        beams, tracker = top.run_segment(stft, mask, configs, release=releases[index])
        got = [beam_word(*b) for b in beams]
        if events:
            for line in tracker.events:
                print("seg%d %s" % (index, line))
        bad = [k for k, (a, b) in enumerate(zip(got, expected)) if a != b]
        status = text["seg%d_status" % index]
        if len(got) != len(expected) or bad or tracker.status != status:
            failures += 1
            print("FAIL %s seg%d: %d beams, %d expected, first mismatch %s, status %d, %d expected" % (
                folder, index, len(got), len(expected), bad[0] if bad else "-", tracker.status, status))
        else:
            print("PASS %s seg%d: %d beams, status %d" % (folder, index, len(got), status))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.top_model")
    parser.add_argument("--check", metavar="CASE_DIR", required=True)
    parser.add_argument("--events", action="store_true")
    args = parser.parse_args(argv)
    return 1 if check_case(args.check, args.events) else 0


if __name__ == "__main__":
    sys.exit(main())
