import functools
import random

import pytest

from model import blt_model

LEVEL = 2000
VISITS = 64
SETTLED = 8
K_NINE = 0x90
VMIN_ONE = 16


def run_quiet(level, sigma, start_variance, shift, visits, seed=1):
    generator = random.Random(seed)
    slice_model = blt_model.Slice()
    slice_model.configure(blt_model.Config(8, shift, K_NINE, VMIN_ONE))
    start = int(level)
    channels = [blt_model.Channel(start, start_variance, 12 * start, [start] * 7, [start] * 32) for _ in range(128)]
    slice_model.supply_image(blt_model.image_from_channels(channels))

    visits_seen = []
    samples = []
    for _ in range(visits):
        square_sum = 0
        pulses = 0
        for position in range(1024):
            ch0 = round(generator.gauss(level, sigma))
            ch1 = round(generator.gauss(level, sigma))
            samples += [ch0, ch1]
            slice_model.sample(int(position == 0), ch0, ch1)
            word = slice_model.results[-1]
            for field, flag in ((word & 0x1FFF, word >> 13), ((word >> 14) & 0x1FFF, word >> 27)):
                dev = field - 0x2000 if field & 0x1000 else field
                square_sum += dev * dev
                pulses += flag & 1
        image = slice_model.images_out[-1]
        out = blt_model.channels_from_image(image)
        visits_seen.append({
            "variance": sum(channel.variance for channel in out) / 128 / 16,
            "mean_square": square_sum / 2048,
            "pulses": pulses,
            "baselines": [channel.baseline for channel in out],
        })
        slice_model.supply_image(image)

    mean = sum(samples) / len(samples)
    noise_variance = sum((x - mean) ** 2 for x in samples) / len(samples)
    return visits_seen, noise_variance


@functools.lru_cache(maxsize=None)
def quiet(sigma, start_variance, level=LEVEL):
    return run_quiet(level, sigma, start_variance, 4, VISITS)


def settled_mean(visits, key):
    return sum(visit[key] for visit in visits[SETTLED:]) / (len(visits) - SETTLED)


def flagged_share(visits):
    return sum(visit["pulses"] for visit in visits) / (2048 * len(visits))


# quiet wells on an integer level

@pytest.mark.parametrize("sigma", [1, 2])
@pytest.mark.parametrize("start_variance", [4, 640])
def test_quiet_well_within_a_quarter_of_noise_variance(sigma, start_variance):
    visits, noise_variance = quiet(sigma, start_variance)
    assert start_variance / 16 != pytest.approx(noise_variance, rel=0.25)
    for visit in visits[SETTLED:]:
        assert visit["variance"] == pytest.approx(noise_variance, rel=0.25)
        assert visit["baselines"].count(LEVEL) >= 0.95 * 128
    assert flagged_share(visits) < 0.01


@pytest.mark.parametrize("sigma", [1, 2])
def test_quiet_well_start_is_forgotten(sigma):
    low, _ = quiet(sigma, 4)
    high, _ = quiet(sigma, 640)
    assert settled_mean(low, "variance") == pytest.approx(settled_mean(high, "variance"), rel=0.02)


# quiet well halfway between two codes

def test_quiet_well_halfway_level():
    # the baseline is a whole code, so half a count of offset adds 0.25 to what the tracker sees
    # and the variance reads about 26% over the noise variance at 1 LSB
    visits, noise_variance = quiet(1, 4, LEVEL + 0.5)
    for visit in visits[SETTLED:]:
        assert set(visit["baselines"]) <= {LEVEL, LEVEL + 1}
        assert visit["variance"] == pytest.approx(visit["mean_square"], rel=0.25)
    assert settled_mean(visits, "variance") == pytest.approx(noise_variance + 0.25, rel=0.1)
    assert flagged_share(visits) < 0.01


# update rounding at shift 7

def test_dither_lets_variance_fall_at_shift_seven(monkeypatch):
    dithered, noise_variance = run_quiet(LEVEL, 1, 63, 7, 32)
    assert 63 / 16 != pytest.approx(noise_variance, rel=0.25)
    reached = [index for index, visit in enumerate(dithered) if visit["variance"] == pytest.approx(noise_variance, rel=0.25)]
    assert reached
    for visit in dithered[reached[0]:]:
        assert visit["variance"] == pytest.approx(noise_variance, rel=0.25)

    monkeypatch.setattr(blt_model, "dither", lambda lfsr, shift: (64, 64))
    constant_half, noise_variance = run_quiet(LEVEL, 1, 63, 7, 32)
    assert all(visit["variance"] >= 63 / 16 for visit in constant_half)
    assert constant_half[-1]["variance"] != pytest.approx(noise_variance, rel=0.25)
