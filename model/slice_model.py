import argparse
import math
import os
import sys

MICS = 8
BINS = 64
BIN_PACKET_BYTES = 36
WEIGHT_PACKET_BYTES = 35

PIVOT_CLAMP = 1
ZERO_VECTOR = 2
GAIN_UNIT = 4

# weight value is wm * 2^(we - 15) with w at 2^14 for 1.0, so the exponent
# of the gain ge needs 30 added (the unit-gain case sends we = 1 likewise)
WEIGHT_EXPONENT_OFFSET = 30

UPPER = [(i, j) for i in range(MICS) for j in range(i + 1, MICS)]
UNIT = [(16384, 0)] + [(0, 0)] * (MICS - 1)

MAX40 = (1 << 39) - 1
MIN40 = -(1 << 39)


def rsh(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    if s == 0:
        return x
    return x << -s


def asr(x, s):
    if s < 0:
        raise ValueError("negative alignment shift %d" % s)
    return x >> s


def sat(x, n):
    high = (1 << (n - 1)) - 1
    if x > high:
        return high
    low = -(1 << (n - 1))
    if x < low:
        return low
    return x


def sat16(x):
    if x > 32767:
        return 32767
    if x < -32768:
        return -32768
    return x


def sat40(x):
    if x > MAX40:
        return MAX40
    if x < MIN40:
        return MIN40
    return x


def mag(x):
    return x if x >= 0 else -x - 1


def isqrt(p):
    return math.isqrt(p)


def recip(x):
    if x <= 0:
        raise ValueError("recip of non-positive value")
    n = x.bit_length() - 1
    return ((1 << (n + 15)) - 1) // x, n


def gn(values, exponent):
    largest = 0
    for re, im in values:
        largest = max(largest, mag(re), mag(im))
    r = largest.bit_length() - 15
    out = [(sat16(rsh(re, r)), sat16(rsh(im, r))) for re, im in values]
    return out, exponent + r


def scale(value, dm):
    return sat16(rsh(value[0] * dm, 15)), sat16(rsh(value[1] * dm, 15))


def conj(value):
    return value[0], -value[1]


class Covariance:
    def __init__(self):
        self.diag = [0] * MICS
        self.upper = [(0, 0)] * len(UPPER)
        self.exponent = 0

    def copy(self):
        other = Covariance()
        other.diag = list(self.diag)
        other.upper = list(self.upper)
        other.exponent = self.exponent
        return other


class BinState:
    def __init__(self):
        self.speech = Covariance()
        self.noise = Covariance()
        self.weights = list(UNIT)


class BinRequest:
    def __init__(self, local_bin, frame, mask, speech_shift, noise_shift, iterations, loading, x):
        self.local_bin = local_bin
        self.frame = frame
        self.mask = mask
        self.speech_shift = speech_shift
        self.noise_shift = noise_shift
        self.iterations = iterations
        self.loading = loading
        self.x = list(x)


class WeightResult:
    def __init__(self, local_bin, frame, exponent, flags, mantissas):
        self.local_bin = local_bin
        self.frame = frame
        self.exponent = exponent
        self.flags = flags
        self.mantissas = list(mantissas)

    def __eq__(self, other):
        return (self.local_bin, self.frame, self.exponent, self.flags, self.mantissas) == \
            (other.local_bin, other.frame, other.exponent, other.flags, other.mantissas)


# packets

def u16(x):
    return x & 0xFFFF


def s16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def s8(x):
    x &= 0xFF
    return x - 0x100 if x & 0x80 else x


def encode_bin(request):
    data = [
        (request.local_bin & 0x3F) | ((request.frame & 3) << 6),
        request.mask & 0xFF,
        (request.speech_shift & 0xF) | ((request.noise_shift & 0xF) << 4),
        ((request.iterations - 1) & 0xF) | ((request.loading & 0xF) << 4),
    ]
    for re, im in request.x:
        data += [u16(re) & 0xFF, u16(re) >> 8, u16(im) & 0xFF, u16(im) >> 8]
    return bytes(data)


def decode_bin(packet):
    if len(packet) != BIN_PACKET_BYTES:
        raise ValueError("bin packet of %d bytes" % len(packet))
    x = []
    for i in range(MICS):
        b = packet[4 + 4 * i:8 + 4 * i]
        x.append((s16(b[0] | b[1] << 8), s16(b[2] | b[3] << 8)))
    return BinRequest(packet[0] & 0x3F, packet[0] >> 6, packet[1], packet[2] & 0xF, packet[2] >> 4,
                      (packet[3] & 0xF) + 1, packet[3] >> 4, x)


def encode_weights(result):
    data = [(result.local_bin & 0x3F) | ((result.frame & 3) << 6), result.exponent & 0xFF, result.flags & 7]
    for re, im in result.mantissas:
        data += [u16(re) & 0xFF, u16(re) >> 8, u16(im) & 0xFF, u16(im) >> 8]
    return bytes(data)


def decode_weights(packet):
    if len(packet) != WEIGHT_PACKET_BYTES:
        raise ValueError("weight packet of %d bytes" % len(packet))
    mantissas = []
    for i in range(MICS):
        b = packet[3 + 4 * i:7 + 4 * i]
        mantissas.append((s16(b[0] | b[1] << 8), s16(b[2] | b[3] << 8)))
    return WeightResult(packet[0] & 0x3F, packet[0] >> 6, s8(packet[1]), packet[2], mantissas)


def packet_hex(packet):
    return packet.hex()


def hex_packet(line):
    return bytes.fromhex(line.strip())


# covariance update

def update_covariance(cov, x, weight, shift):
    power = [re * re + im * im for re, im in x]
    dmax = max(cov.diag)
    pmax = max(power)
    new_exponent = -32
    if dmax > 0:
        new_exponent = max(new_exponent, dmax.bit_length() + cov.exponent - 30)
    if pmax > 0:
        new_exponent = max(new_exponent, pmax.bit_length() - 30)
    rshift = new_exponent - cov.exponent
    tshift = 8 + shift

    def step(stored, outer):
        r = rsh(stored, rshift)
        p = rsh(outer, new_exponent)
        return r + rsh((p - r) * weight, tshift)

    out = Covariance()
    out.exponent = new_exponent
    out.diag = [step(cov.diag[i], power[i]) for i in range(MICS)]
    upper = []
    for (i, j), (re, im) in zip(UPPER, cov.upper):
        xr, xi = x[i]
        yr, yi = x[j]
        upper.append((step(re, xr * yr + xi * yi), step(im, xi * yr - xr * yi)))
    out.upper = upper
    for d in out.diag:
        if not 0 <= d < 1 << 31:
            raise ArithmeticError("diagonal value out of range")
    for re, im in upper:
        if not (-(1 << 31) <= re < 1 << 31 and -(1 << 31) <= im < 1 << 31):
            raise ArithmeticError("covariance entry out of range")
    if not -128 <= new_exponent <= 127:
        raise ArithmeticError("block exponent out of range")
    return out


def normalize(cov):
    dmax = max(cov.diag)
    matrix = [[(0, 0)] * MICS for _ in range(MICS)]
    if dmax == 0:
        return matrix
    h = dmax.bit_length() - 14
    for i in range(MICS):
        matrix[i][i] = (sat16(rsh(cov.diag[i], h)), 0)
    for (i, j), (re, im) in zip(UPPER, cov.upper):
        entry = (sat16(rsh(re, h)), sat16(rsh(im, h)))
        matrix[i][j] = entry
        matrix[j][i] = (entry[0], -entry[1])
    return matrix


# cholesky factor

def cholesky(a, loading):
    delta = 1 << (28 - loading)
    lower = [[(0, 0)] * MICS for _ in range(MICS)]
    dms = [0] * MICS
    ns = [0] * MICS
    clamp = False
    for j in range(MICS):
        acc = sat40((a[j][j][0] << 15) + delta)
        for k in range(j):
            lr, li = lower[j][k]
            acc = sat40(acc - (lr * lr + li * li))
        p = acc
        if p <= 0:
            p = delta
            clamp = True
        root = isqrt(p)
        lower[j][j] = (root, 0)
        dm, n = recip(root)
        dms[j] = dm
        ns[j] = n
        for i in range(j + 1, MICS):
            ar = a[i][j][0] << 15
            ai = a[i][j][1] << 15
            for k in range(j):
                pr, pi = lower[i][k]
                qr, qi = lower[j][k]
                ar = sat40(ar - (pr * qr + pi * qi))
                ai = sat40(ai - (pi * qr - pr * qi))
            q = (sat(rsh(ar, n), 18), sat(rsh(ai, n), 18))
            lower[i][j] = scale(q, dm)
    return lower, dms, ns, clamp


# whitening

def whiten_rows(s, lower, dms, ns):
    y = [[(0, 0)] * MICS for _ in range(MICS)]
    ey = [0] * MICS
    for i in range(MICS):
        f = max([-15] + ey[:i])
        accs = []
        for j in range(i, MICS):
            sh = f + 15
            ar = asr(s[i][j][0] << 15, sh)
            ai = asr(s[i][j][1] << 15, sh)
            for k in range(i):
                lr, li = lower[i][k]
                yr, yi = y[k][j]
                sh = f - ey[k]
                ar = sat40(ar - asr(lr * yr - li * yi, sh))
                ai = sat40(ai - asr(lr * yi + li * yr, sh))
            accs.append((ar, ai))
        mantissas, e = gn(accs, f)
        for j, m in zip(range(i, MICS), mantissas):
            y[i][j] = scale(m, dms[i])
        ey[i] = e - ns[i]
    return y, ey


def c_entry(c, ec, ed, k, j):
    if k > j:
        return c[k][j], ec[k]
    if k == j:
        return c[k][k], ed[k]
    return conj(c[j][k]), ec[j]


def whiten_columns(y, ey, lower, dms, ns):
    c = [[(0, 0)] * MICS for _ in range(MICS)]
    ec = [None] * MICS
    ed = [0] * MICS
    for i in range(MICS):
        if i > 0:
            f = max([ey[j] - 15 for j in range(i)] + ec[1:i] + ed[:i])
            accs = []
            for j in range(i):
                yr, yi = y[j][i]
                sh = f - ey[j] + 15
                ar = asr(yr << 15, sh)
                ai = asr(-yi << 15, sh)
                for k in range(i):
                    (cr, ci), e = c_entry(c, ec, ed, k, j)
                    lr, li = lower[i][k]
                    sh = f - e
                    ar = sat40(ar - asr(lr * cr - li * ci, sh))
                    ai = sat40(ai - asr(lr * ci + li * cr, sh))
                accs.append((ar, ai))
            mantissas, e = gn(accs, f)
            for j, m in enumerate(mantissas):
                c[i][j] = scale(m, dms[i])
            ec[i] = e - ns[i]
            f = max(ey[i] - 15, ec[i])
        else:
            f = ey[0] - 15
        yr, yi = y[i][i]
        sh = f - ey[i] + 15
        ar = asr(yr << 15, sh)
        ai = asr(-yi << 15, sh)
        for k in range(i):
            lr, li = lower[i][k]
            cr, ci = c[i][k]
            sh = f - ec[i]
            ar = sat40(ar - asr(lr * cr + li * ci, sh))
            ai = sat40(ai - asr(li * cr - lr * ci, sh))
        mantissas, e = gn([(ar, ai)], f)
        c[i][i] = scale(mantissas[0], dms[i])
        ed[i] = e - ns[i]
    return c, ec, ed


# power iterations

def warm_start(lower, weights):
    v = []
    for i in range(MICS):
        sr = si = 0
        for k in range(i, MICS):
            lr, li = lower[k][i]
            wr, wi = weights[k]
            sr += lr * wr + li * wi
            si += lr * wi - li * wr
        v.append((sr, si))
    if all(re == 0 and im == 0 for re, im in v):
        return list(UNIT), 0, True
    v, ev = gn(v, 0)
    return v, ev, False


def iteration_matrix(c, ec, ed):
    fc = max(ec[1:] + ed)
    rows = []
    for i in range(MICS):
        row = []
        for j in range(MICS):
            (cr, ci), e = c_entry(c, ec, ed, i, j)
            row.append((cr, ci, fc - e))
        rows.append(row)
    return rows, fc


def iterate(rows, fc, v, ev):
    x = []
    for row in rows:
        ar = ai = 0
        for (cr, ci, sh), (vr, vi) in zip(row, v):
            ar += (cr * vr - ci * vi) >> sh
            if ar > MAX40:
                ar = MAX40
            elif ar < MIN40:
                ar = MIN40
            ai += (cr * vi + ci * vr) >> sh
            if ai > MAX40:
                ai = MAX40
            elif ai < MIN40:
                ai = MIN40
        x.append((ar, ai))
    if all(re == 0 and im == 0 for re, im in x):
        return list(UNIT), 0, True
    v, ev = gn(x, fc + ev)
    return v, ev, False


# mapping back and normalization

def back_substitute(lower, dms, ns, v, ev):
    u = [(0, 0)] * MICS
    eu = [0] * MICS
    for i in range(MICS - 1, -1, -1):
        f = max([ev - 15] + eu[i + 1:])
        sh = f - ev + 15
        ar = asr(v[i][0] << 15, sh)
        ai = asr(v[i][1] << 15, sh)
        for k in range(i + 1, MICS):
            lr, li = lower[k][i]
            ur, ui = u[k]
            sh = f - eu[k]
            ar = sat40(ar - asr(lr * ur + li * ui, sh))
            ai = sat40(ai - asr(lr * ui - li * ur, sh))
        mantissas, e = gn([(ar, ai)], f)
        u[i] = scale(mantissas[0], dms[i])
        eu[i] = e - ns[i]
    return u, eu


def unit_norm(u, eu):
    g = max(eu)
    aligned = [(rsh(re, g - e), rsh(im, g - e)) for (re, im), e in zip(u, eu)]
    n2 = sum(re * re + im * im for re, im in aligned)
    if n2 == 0:
        return list(UNIT), aligned, n2, True
    dm, n = recip(isqrt(n2))
    w = [(sat16(rsh(re * dm, n + 1)), sat16(rsh(im * dm, n + 1))) for re, im in aligned]
    return w, aligned, n2, False


# blind analytic normalization

def analytic_gain(a, w):
    products = []
    for i in range(MICS):
        sr = si = 0
        for j in range(MICS):
            ar, ai = a[i][j]
            wr, wi = w[j]
            sr += ar * wr - ai * wi
            si += ar * wi + ai * wr
        products.append((sr, si))
    products, _ = gn(products, 0)
    num = 0
    den = 0
    for (wr, wi), (ur, ui) in zip(w, products):
        den += wr * ur + wi * ui
        num += ur * ur + ui * ui
    gain = {"a": den, "b": num}
    if den <= 0 or num == 0:
        gain["unit"] = True
        return list(w), 1, gain
    sb = isqrt(2 * num)
    dm, n = recip(den)
    gr = sb * dm
    beta = gr.bit_length()
    gm = sat16(rsh(gr, beta - 15))
    ge = beta - 32 - n
    gain.update(unit=False, sb=sb, dm=dm, n=n, gr=gr, gm=gm, ge=ge)
    wm = [(sat16(rsh(re * gm, 15)), sat16(rsh(im * gm, 15))) for re, im in w]
    return wm, ge + WEIGHT_EXPONENT_OFFSET, gain


# one bin

def compute_bin(state, request, trace=None):
    x = request.x
    speech = update_covariance(state.speech, x, request.mask, request.speech_shift)
    noise = update_covariance(state.noise, x, 255 - request.mask, request.noise_shift)
    a = normalize(noise)
    s = normalize(speech)
    flags = 0

    lower, dms, ns, clamp = cholesky(a, request.loading)
    if clamp:
        flags |= PIVOT_CLAMP
    y, ey = whiten_rows(s, lower, dms, ns)
    c, ec, ed = whiten_columns(y, ey, lower, dms, ns)

    v, ev, zero = warm_start(lower, state.weights)
    if zero:
        flags |= ZERO_VECTOR
    vectors = [(list(v), ev)]
    rows, fc = iteration_matrix(c, ec, ed)
    for _ in range(request.iterations):
        v, ev, zero = iterate(rows, fc, v, ev)
        if zero:
            flags |= ZERO_VECTOR
        vectors.append((list(v), ev))

    u, eu = back_substitute(lower, dms, ns, v, ev)
    w, aligned, n2, zero = unit_norm(u, eu)
    if zero:
        flags |= ZERO_VECTOR
    wm, we, gain = analytic_gain(a, w)
    if gain["unit"]:
        flags |= GAIN_UNIT

    if trace is not None:
        trace.update(
            request=request, speech_before=state.speech, noise_before=state.noise, speech=speech, noise=noise,
            warm=list(state.weights), A=a, S=s, L=lower, dm=dms, n=ns, Y=y, eY=ey, C=c, eC=ec, eD=ed, Fc=fc,
            v=vectors, u=u, eu=eu, aligned=aligned, n2=n2, w=w, gain=gain, wm=wm, we=we, flags=flags)

    state.speech = speech
    state.noise = noise
    state.weights = w
    return WeightResult(request.local_bin, request.frame, we, flags, wm)


def weight_value(result):
    factor = 2.0 ** (result.exponent - 15)
    return [complex(re, im) * factor for re, im in result.mantissas]


def gain_value(gain):
    if gain["unit"]:
        return 1.0
    return gain["gm"] * 2.0 ** (gain["ge"] + 14)


class Slice:
    def __init__(self):
        self.bins = [BinState() for _ in range(BINS)]

    def process(self, request, trace=None):
        return compute_bin(self.bins[request.local_bin], request, trace)

    def process_packet(self, packet, trace=None):
        return encode_weights(self.process(decode_bin(packet), trace))

    def intermediates(self, request):
        trace = {}
        result = self.process(request, trace)
        return result, trace


# case files and dump

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_packets(case_dir):
    return [hex_packet(line) for line in read_hex(os.path.join(case_dir, "bins.hex"))]


def run_case(case_dir):
    block = Slice()
    return [block.process_packet(packet) for packet in read_packets(case_dir)]


def fmt(value, bits):
    if isinstance(value, tuple):
        return "%s:%s" % (fmt(value[0], bits), fmt(value[1], bits))
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def dump_matrix(lines, name, matrix, bits, lower=False, upper=False):
    for i, row in enumerate(matrix):
        cells = []
        for j, value in enumerate(row):
            if (lower and j > i) or (upper and j < i):
                cells.append("." * (2 * ((bits + 3) // 4) + 1))
            else:
                cells.append(fmt(value, bits))
        lines.append("%s[%d] %s" % (name, i, " ".join(cells)))


def dump_covariance(lines, name, cov):
    lines.append("%s E %d" % (name, cov.exponent))
    lines.append("%s D %s" % (name, " ".join(fmt(d, 32) for d in cov.diag)))
    for row in range(MICS - 1):
        cells = [fmt(value, 32) for (i, j), value in zip(UPPER, cov.upper) if i == row]
        lines.append("%s R[%d] %s" % (name, row, " ".join(cells)))


def dump(trace, result):
    lines = []
    request = trace["request"]
    lines.append("bin %d frame %d mask %d a_s %d a_n %d iterations %d loading %d" % (
        request.local_bin, request.frame, request.mask, request.speech_shift, request.noise_shift,
        request.iterations, request.loading))
    lines.append("x %s" % " ".join(fmt(value, 16) for value in request.x))
    lines.append("warm %s" % " ".join(fmt(value, 16) for value in trace["warm"]))
    dump_covariance(lines, "speech", trace["speech"])
    dump_covariance(lines, "noise", trace["noise"])
    dump_matrix(lines, "A", trace["A"], 16)
    dump_matrix(lines, "S", trace["S"], 16)
    dump_matrix(lines, "L", trace["L"], 16, lower=True)
    lines.append("dm %s" % " ".join(fmt(value, 16) for value in trace["dm"]))
    lines.append("n %s" % " ".join("%d" % value for value in trace["n"]))
    dump_matrix(lines, "Y", trace["Y"], 16, upper=True)
    lines.append("eY %s" % " ".join("%d" % value for value in trace["eY"]))
    dump_matrix(lines, "C", trace["C"], 16, lower=True)
    lines.append("eC - %s" % " ".join("%d" % value for value in trace["eC"][1:]))
    lines.append("eD %s" % " ".join("%d" % value for value in trace["eD"]))
    lines.append("Fc %d" % trace["Fc"])
    for index, (v, ev) in enumerate(trace["v"]):
        lines.append("v%d ev %d %s" % (index, ev, " ".join(fmt(value, 16) for value in v)))
    lines.append("u %s" % " ".join(fmt(value, 16) for value in trace["u"]))
    lines.append("eu %s" % " ".join("%d" % value for value in trace["eu"]))
    lines.append("n2 %x" % trace["n2"])
    lines.append("w %s" % " ".join(fmt(value, 16) for value in trace["w"]))
    gain = trace["gain"]
    lines.append("gain a %s b %x" % (fmt(gain["a"], 40), gain["b"]))
    if gain["unit"]:
        lines.append("gain unit")
    else:
        lines.append("gain sb %x dm %x n %d gr %x gm %x ge %d value %.6g" % (
            gain["sb"], gain["dm"], gain["n"], gain["gr"], gain["gm"], gain["ge"], gain_value(gain)))
    lines.append("wm %s" % " ".join(fmt(value, 16) for value in trace["wm"]))
    lines.append("we %d (%s)" % (trace["we"], fmt(trace["we"], 8)))
    lines.append("flags %x" % trace["flags"])
    lines.append("packet %s" % packet_hex(encode_weights(result)))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.slice_model")
    parser.add_argument("--dump", nargs=2, metavar=("CASE_DIR", "INDEX"))
    parser.add_argument("--check", metavar="CASE_DIR")
    args = parser.parse_args(argv)
    if args.dump:
        case_dir, index = args.dump[0], int(args.dump[1])
        packets = read_packets(case_dir)
        if not 0 <= index < len(packets):
            parser.error("packet %d not in %s" % (index, case_dir))
        block = Slice()
        for packet in packets[:index]:
            block.process_packet(packet)
        result, trace = block.intermediates(decode_bin(packets[index]))
        print(dump(trace, result))
        return 0
    if args.check:
        out = run_case(args.check)
        expected = [hex_packet(line) for line in read_hex(os.path.join(args.check, "weights.hex"))]
        bad = [i for i, (got, want) in enumerate(zip(out, expected)) if got != want]
        if len(out) != len(expected) or bad:
            print("FAIL %s: %d packets, %d expected, first mismatch %s" % (
                args.check, len(out), len(expected), bad[0] if bad else "-"))
            return 1
        print("PASS %s: %d weight packets" % (args.check, len(out)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
