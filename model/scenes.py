import cmath
import math

MICS = 8
RATE = 48000
FFT = 512
SPACING = 0.035
SOUND = 343.0


def frequency(k):
    return k * RATE / FFT


def steering(k, cosine):
    delay = SPACING * cosine / SOUND
    return [cmath.exp(-2j * math.pi * frequency(k) * i * delay) for i in range(MICS)]


def gaussian(rng, sigma):
    # box-muller on the stdlib generator keeps the streams fixed across versions
    u1 = 1.0 - rng.random()
    u2 = rng.random()
    radius = sigma * math.sqrt(-math.log(u1))
    return complex(radius * math.cos(2 * math.pi * u2), radius * math.sin(2 * math.pi * u2))


def white(rng, sigma):
    return [gaussian(rng, sigma) for _ in range(MICS)]


def diffuse(rng, k, sigma, waves=24):
    field = [0j] * MICS
    for _ in range(waves):
        h = steering(k, 2 * rng.random() - 1)
        a = gaussian(rng, sigma / math.sqrt(waves))
        field = [f + a * g for f, g in zip(field, h)]
    return field


def quantize(values):
    out = []
    for v in values:
        re = max(-32768, min(32767, int(math.floor(v.real + 0.5))))
        im = max(-32768, min(32767, int(math.floor(v.imag + 0.5))))
        out.append((re, im))
    return out


def soft_mask(speech_power, noise_power):
    if speech_power + noise_power <= 0:
        return 0
    return max(0, min(255, int(math.floor(255 * speech_power / (speech_power + noise_power) + 0.5))))


class Scene:
    def __init__(self, rng, k, speech=3000.0, noise=300.0, activity=0.6, field="white", cosine=None,
                 sensor=0.0):
        self.rng = rng
        self.k = k
        self.speech = speech
        self.noise = noise
        self.activity = activity
        self.field = field
        self.sensor = sensor
        if cosine is None:
            cosine = 2 * rng.random() - 1
        self.h = steering(k, cosine)
        self.shape = steering(k, 2 * rng.random() - 1)

    def frame(self):
        rng = self.rng
        active = rng.random() < self.activity
        s = gaussian(rng, self.speech) if active else 0j
        if self.field == "white":
            n = white(rng, self.noise)
        elif self.field == "diffuse":
            n = diffuse(rng, self.k, self.noise)
        elif self.field == "coherent":
            a = gaussian(rng, self.noise)
            n = [a * g for g in self.shape]
        else:
            raise ValueError(self.field)
        if self.sensor:
            n = [a + b for a, b in zip(n, white(rng, self.sensor))]
        x = [s * h + v for h, v in zip(self.h, n)]
        noise_power = self.noise ** 2 + self.sensor ** 2
        return quantize(x), soft_mask(abs(s) ** 2, noise_power)
