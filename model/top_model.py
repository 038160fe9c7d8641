import argparse
import os
import random
import sys

from model import slice_model as sm

BINS = 256
BEATS = 4
FRAME_BEATS = BINS * BEATS
SLICES = 4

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
        self.vectors_done = False
        self.masks = []
        self.mask_state = None
        self.state = "receiving"
        self.read = 0

    @property
    def parity(self):
        return self.number & 1

    def alive(self):
        return self.state in ("receiving", "complete")


class MaskFrame:
    def __init__(self, number, target):
        self.number = number
        self.target = target
        self.count = 0


class FrameTracker:
    def __init__(self, stft, mask, configs):
        self.stft = stft
        self.mask = mask
        self.configs = configs
        self.stft_index = 0
        self.mask_index = 0
        self.stft_frame = None
        self.stft_position = 0
        self.stft_dropping = True
        self.mask_frame = None
        self.mask_dropping = True
        self.newest = None
        self.frames = []
        self.held = []
        self.vector_slots = {}
        self.mask_slots = {}
        self.completed = []
        self.beam_queue = []
        self.status = 0
        self.events = []

    # stft input

    def stft_action(self):
        beat = self.stft[self.stft_index]
        if self.stft_dropping or self.stft_frame is None:
            if beat.first:
                return "start"
            return "drop" if self.stft_dropping else "long"
        if beat.first:
            return "early"
        return "store"

    def stft_enabled(self):
        if self.stft_index >= len(self.stft):
            return False
        action = self.stft_action()
        if action in ("start", "early"):
            return self.slot_free(self.vector_slots, self.stft[self.stft_index].frame & 1, 0, self.stft_frame)
        if action == "store" and self.stft_frame.state == "receiving":
            k = self.stft_position // BEATS
            return self.slot_free(self.vector_slots, self.stft_frame.parity, k, self.stft_frame)
        return True

    def stft_step(self):
        beat = self.stft[self.stft_index]
        action = self.stft_action()
        self.stft_index += 1
        if action == "drop":
            return
        if action == "long":
            self.raise_status(STFT_FRAMING, "stft frame longer than 256 bins")
            self.stft_dropping = True
            return
        if action == "early":
            self.raise_status(STFT_FRAMING, "stft frame %d broken at beat %d" % (
                self.stft_frame.index, self.stft_position))
            if self.stft_frame.alive():
                self.remove(self.stft_frame, "dropped")
        if action in ("start", "early"):
            self.start_stft(beat)
            return
        frame = self.stft_frame
        if frame.state == "receiving":
            self.vector_slots[(frame.parity, self.stft_position // BEATS)] = frame
            frame.words.append(beat.data)
        self.stft_position += 1
        if self.stft_position == FRAME_BEATS:
            frame.vectors_done = True
            self.stft_frame = None
            self.check_complete(frame)

    def start_stft(self, beat):
        if len(self.frames) >= len(self.configs):
            raise ValueError("more stft frames than configuration lines")
        frame = Frame(len(self.frames), beat.frame, self.configs[len(self.frames)])
        self.frames.append(frame)
        self.held.append(frame)
        self.newest = frame
        self.stft_frame = frame
        self.stft_dropping = False
        self.vector_slots[(frame.parity, 0)] = frame
        frame.words.append(beat.data)
        self.stft_position = 1
        self.events.append("stft frame %d number %d starts" % (frame.index, frame.number))

    # mask input

    def mask_action(self):
        beat = self.mask[self.mask_index]
        if self.mask_dropping or self.mask_frame is None:
            if beat.first:
                return "start"
            return "drop" if self.mask_dropping else "long"
        if beat.first:
            return "early"
        return "store"

    def pairing(self, number):
        for frame in self.held:
            if frame.number == number and frame.mask_state is None and frame.alive():
                return "pair", frame
        if self.newest is None or (number - self.newest.number) % 4 == 1:
            return "hold", None
        return "drop", None

    def passed(self):
        return [frame for frame in self.held if frame.alive() and frame.mask_state is None]

    def mask_enabled(self):
        if self.mask_index >= len(self.mask):
            return False
        beat = self.mask[self.mask_index]
        action = self.mask_action()
        if action in ("start", "early"):
            decision, frame = self.pairing(beat.frame)
            if decision == "hold":
                return bool(self.passed())
            if decision == "pair":
                broken = self.mask_frame.target if self.mask_frame is not None else None
                return self.slot_free(self.mask_slots, frame.parity, 0, broken)
            return True
        if action == "store":
            target = self.mask_frame.target
            if target is not None and target.alive():
                return self.slot_free(self.mask_slots, target.parity, self.mask_frame.count, target)
        return True

    def mask_step(self):
        beat = self.mask[self.mask_index]
        action = self.mask_action()
        if action in ("start", "early") and self.pairing(beat.frame)[0] == "hold":
            # the beat stays held, only the frames that it has passed are discarded
            for frame in self.passed():
                self.remove(frame, "discarded")
            return
        self.mask_index += 1
        if action == "drop":
            return
        if action == "long":
            self.raise_status(MASK_FRAMING, "mask frame longer than 256 bins")
            self.mask_dropping = True
            return
        if action == "early":
            self.raise_status(MASK_FRAMING, "mask frame broken at beat %d" % self.mask_frame.count)
            target = self.mask_frame.target
            if target is not None and target.alive():
                self.remove(target, "discarded")
        if action in ("start", "early"):
            self.start_mask(beat)
            return
        self.store_mask(beat)

    def start_mask(self, beat):
        decision, frame = self.pairing(beat.frame)
        self.mask_dropping = False
        if decision == "drop":
            self.raise_status(MASK_DROPPED, "mask frame number %d dropped" % beat.frame)
            self.mask_frame = MaskFrame(beat.frame, None)
        else:
            frame.mask_state = "receiving"
            self.mask_frame = MaskFrame(beat.frame, frame)
            self.events.append("mask frame number %d paired with stft frame %d" % (beat.frame, frame.index))
            for older in list(self.held):
                if older.index < frame.index and older.alive() and older.mask_state != "done":
                    self.remove(older, "discarded")
        self.store_mask(beat)

    def store_mask(self, beat):
        current = self.mask_frame
        target = current.target
        if target is not None and target.alive():
            self.mask_slots[(target.parity, current.count)] = target
            target.masks.append(beat.mask)
        current.count += 1
        if current.count == BINS:
            if target is not None and target.alive():
                target.mask_state = "done"
                self.check_complete(target)
            self.mask_frame = None

    # completion and beam reads

    def check_complete(self, frame):
        if frame.state == "receiving" and frame.vectors_done and frame.mask_state == "done":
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
            self.held.remove(frame)

    def slot_free(self, slots, parity, k, frame):
        # a frame that the same beat breaks gives its slots up first
        owner = slots.get((parity, k))
        return owner is None or owner is frame

    def remove(self, frame, state):
        frame.state = state
        if state == "discarded":
            self.raise_status(STFT_DISCARDED, "stft frame %d discarded" % frame.index)
        else:
            self.events.append("stft frame %d dropped" % frame.index)
        for slots in (self.vector_slots, self.mask_slots):
            for key in [key for key, owner in slots.items() if owner is frame]:
                del slots[key]
        if frame in self.held:
            self.held.remove(frame)

    def raise_status(self, bit, text):
        self.status |= bit
        self.events.append(text)

    # schedule

    def run(self, policy):
        steps = {"stft": self.stft_step, "mask": self.mask_step, "beam": self.beam_step}
        checks = {"stft": self.stft_enabled, "mask": self.mask_enabled, "beam": self.beam_enabled}
        while True:
            enabled = [name for name in ("stft", "mask", "beam") if checks[name]()]
            if not enabled:
                break
            steps[policy(enabled)]()
        if self.stft_index < len(self.stft) or self.mask_index < len(self.mask):
            raise Deadlock("stalled at stft beat %d of %d, mask beat %d of %d" % (
                self.stft_index, len(self.stft), self.mask_index, len(self.mask)))
        return self


def priority_policy(order):
    def choose(enabled):
        for name in order:
            if name in enabled:
                return name
    return choose


def random_policy(seed, burst=64):
    rng = random.Random(seed)
    state = {"name": None, "left": 0}

    def choose(enabled):
        if state["name"] in enabled and state["left"] > 0:
            state["left"] -= 1
            return state["name"]
        state["name"] = rng.choice(enabled)
        state["left"] = rng.randrange(burst)
        return state["name"]
    return choose


def policies(count=24):
    orders = [("stft", "mask", "beam"), ("mask", "stft", "beam"), ("beam", "stft", "mask"),
              ("beam", "mask", "stft"), ("stft", "beam", "mask"), ("mask", "beam", "stft")]
    out = [priority_policy(order) for order in orders]
    out += [random_policy(seed, burst) for seed in range(count) for burst in (1, 300)]
    return out


def frame_outcome(stft, mask, configs, policy):
    tracker = FrameTracker(stft, mask, configs).run(policy)
    return tracker


def outcome_key(tracker):
    return [f.index for f in tracker.completed], tracker.status


def check_timing(stft, mask, configs, count=24):
    reference = None
    for policy in policies(count):
        key = outcome_key(frame_outcome(stft, mask, configs, policy))
        if reference is None:
            reference = key
        elif key != reference:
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

    def run_segment(self, stft, mask, configs, policy=None):
        tracker = frame_outcome(stft, mask, configs, policy or priority_policy(("stft", "mask", "beam")))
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


def check_case(folder, events=False):
    text = read_case_text(folder)
    top = Top()
    failures = 0
    for index in range(text["segments"]):
        stft, mask, configs, expected = read_segment(folder, index)
        top.reset()
        beams, tracker = top.run_segment(stft, mask, configs)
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
