import argparse
import os
import random
import sys

import numpy as np

from model import scenes
from model import slice_model as sm


def matrix(values):
    return np.array([[complex(re, im) for re, im in row] for row in values])


def vector(values):
    return np.array([complex(re, im) for re, im in values])


def loaded(a, loading):
    return a + 2.0 ** (13 - loading) * np.eye(a.shape[0])


def ban_gain(a, w):
    aw = a @ w
    den = np.real(np.vdot(w, aw))
    num = np.real(np.vdot(aw, aw))
    if den <= 0 or num == 0:
        return 1.0
    return np.sqrt(num / a.shape[0]) / den


def principal(a, s, loading):
    lower = np.linalg.cholesky(loaded(a, loading))
    inverse = np.linalg.inv(lower)
    c = inverse @ s @ inverse.conj().T
    _, vectors = np.linalg.eigh((c + c.conj().T) / 2)
    u = inverse.conj().T @ vectors[:, -1]
    w = u / np.linalg.norm(u)
    return w * ban_gain(a, w)


def power(a, s, loading, warm, iterations):
    lower = np.linalg.cholesky(loaded(a, loading))
    inverse = np.linalg.inv(lower)
    c = inverse @ s @ inverse.conj().T
    v = lower.conj().T @ warm
    if not np.any(v):
        v = np.eye(a.shape[0])[0]
    for _ in range(iterations):
        v = c @ v
        if not np.any(v):
            v = np.eye(a.shape[0])[0]
        v = v / np.max(np.abs(v))
    u = inverse.conj().T @ v
    w = u / np.linalg.norm(u)
    return w * ban_gain(a, w)


def from_trace(trace, exact=True):
    a = matrix(trace["A"])
    s = matrix(trace["S"])
    request = trace["request"]
    try:
        if exact:
            weights = principal(a, s, request.loading)
        else:
            weights = power(a, s, request.loading, vector(trace["warm"]) / 16384.0, request.iterations)
    except np.linalg.LinAlgError:
        return None
    return weights


def model_weights(result):
    return np.array(sm.weight_value(result))


def phase_error(model, reference):
    inner = np.vdot(model, reference)
    rotation = inner / abs(inner) if abs(inner) > 0 else 1.0
    return np.linalg.norm(model * rotation - reference) / np.linalg.norm(reference)


def direction_error(model, reference):
    inner = abs(np.vdot(model, reference))
    cosine = inner / (np.linalg.norm(model) * np.linalg.norm(reference))
    return float(np.sqrt(max(0.0, 1.0 - cosine * cosine)))


def compare_case(case_dir, skip=0):
    block = sm.Slice()
    rows = []
    for index, packet in enumerate(sm.read_packets(case_dir)):
        request = sm.decode_bin(packet)
        trace = {}
        result = block.process(request, trace)
        if index < skip:
            continue
        rows.append(compare(trace, result, index))
    return [row for row in rows if row is not None]


def compare(trace, result, index):
    weights = model_weights(result)
    same = from_trace(trace, exact=False)
    exact = from_trace(trace, exact=True)
    if same is None or exact is None:
        return None
    condition = np.linalg.cond(loaded(matrix(trace["A"]), trace["request"].loading))
    return {"index": index, "flags": result.flags, "gain": sm.gain_value(trace["gain"]),
            "loading": trace["request"].loading, "condition": condition, "error": phase_error(weights, same),
            "shape": direction_error(weights, same), "direction": direction_error(weights, exact)}


def random_rows(count, seed):
    rng = random.Random(seed)
    rows = []
    for _ in range(count):
        block = sm.Slice()
        scene = scenes.Scene(rng, rng.randrange(1, 256), speech=rng.choice((300.0, 3000.0, 12000.0)),
                             noise=rng.choice((30.0, 300.0, 3000.0)), field=rng.choice(("white", "diffuse")),
                             sensor=rng.choice((0.0, 10.0, 100.0)))
        speech_shift = rng.randrange(6)
        noise_shift = rng.randrange(6)
        iterations = rng.randrange(1, 17)
        loading = rng.randrange(16)
        for index in range(12):
            x, mask = scene.frame()
            trace = {}
            request = sm.BinRequest(0, 0, mask, speech_shift, noise_shift, iterations, loading, x)
            result = block.process(request, trace)
            row = compare(trace, result, index)
            if row is not None:
                rows.append(row)
    return rows


def quantile(values, q):
    values = sorted(values)
    if not values:
        return float("nan")
    return values[min(len(values) - 1, int(q * len(values)))]


def report(name, rows):
    errors = [row["error"] for row in rows]
    shapes = [row["shape"] for row in rows]
    directions = [row["direction"] for row in rows if row["flags"] == 0]
    print("%-22s %4d bins  error median %.4f p99 %.4f worst %.4f  shape worst %.4f  exact GEV median %.4f" % (
        name, len(rows), quantile(errors, 0.5), quantile(errors, 0.99), max(errors or [float("nan")]),
        max(shapes or [float("nan")]), quantile(directions, 0.5)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gev_float")
    parser.add_argument("cases", nargs="*", help="slice case folders")
    parser.add_argument("--random", type=int, default=0, metavar="COUNT")
    parser.add_argument("--skip", type=int, default=0, metavar="PACKETS")
    args = parser.parse_args(argv)
    for case_dir in args.cases:
        report(os.path.basename(os.path.normpath(case_dir)), compare_case(case_dir, args.skip))
    if args.random:
        rows = random_rows(args.random, 3001)
        report("random", rows)
        for limit in (100, 1000, 10000):
            report("random, condition<%d" % limit, [row for row in rows if row["condition"] < limit])
    return 0


if __name__ == "__main__":
    sys.exit(main())
