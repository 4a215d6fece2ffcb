"""Self-checks of the reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
from xtc_model import (  # noqa: E402
    COMMAND, COMMAND_SWAP, ID, ID_VALUE, MONITOR, PATHS, PHASES, SUBCARRIERS, ModelError, finish_sum,
    lms_pass, read_taps, round_half_even, saturate, unpack_sample, vector_rows,
)

TAPS = read_taps()


# Rounding and saturation

ROUNDING = [(96, 2), (160, 2), (-96, -2), (-160, -2), (32, 0), (-32, 0), (33, 1), (95, 1), (224, 4), (0, 0)]
SATURATION = [(127 * 64 + 31, 127), (127 * 64 + 32, 127), (128 * 64, 127), (-128 * 64 - 32, -128),
              (-129 * 64, -128), (5 * 64, 5)]


def check_rounding(cases):
    for value, expected in cases:
        assert round_half_even(value) == expected, value


def check_saturation(cases):
    for value, expected in cases:
        assert finish_sum(value) == expected, value
    assert saturate(5000, 12) == 2047
    assert saturate(-5000, 12) == -2048
    assert saturate(1 << 20, 20) == (1 << 19) - 1


def test_rounding():
    check_rounding(ROUNDING)


def test_saturation():
    check_saturation(SATURATION)


# Datapath at the ports

def stream_bench(taps_entries, probability, seed, cycles=500):
    """Writes a tap set, swaps it in, plays random gapped vectors and records both streams."""
    bench = make_cases.Bench("check", seed, TAPS)
    make_cases.power_up(bench)
    traffic = make_cases.Traffic(bench, uniform=True, junk=True)
    bench.spawn("clk", traffic.process())
    inputs = {}
    outputs = {}

    def record():
        while True:
            if bench.clk.in_valid:
                inputs[bench.clk_cycle] = bench.clk.in_data
            if bench.model.out_valid:
                outputs[bench.clk_cycle] = bench.model.out_data
            yield 1
    bench.spawn("clk", record())
    master = make_cases.Master(bench)

    def main():
        yield make_cases.at(10)
        if taps_entries is not None:
            yield from master.write_taps(taps_entries)
            yield from master.write(COMMAND, COMMAND_SWAP)
        traffic.random(probability)
        yield from master.wait_clk(cycles)
        traffic.idle()
        yield from master.wait_clk(20)
    bench.run(main())
    return inputs, outputs


def direct_outputs(entries, inputs):
    """y_s[n] straight from the formula of the datapath, over all valid vectors since reset."""
    taps = [[unpack_sample(entries[TAPS * path + t]) for t in range(TAPS)] for path in range(PATHS)]
    streams = [[] for _ in range(SUBCARRIERS)]
    for cycle in sorted(inputs):
        rows = vector_rows(inputs[cycle])
        for s in range(SUBCARRIERS):
            streams[s].extend(rows[s])

    def sample(s, n):
        return streams[s][n] if n >= 0 else (0, 0)

    def filter_from(path, source, n):
        real = imaginary = 0
        for t in range(TAPS):
            a, b = taps[path][t]
            c, d = sample(source, n - t)
            real += a * c - b * d
            imaginary += a * d + b * c
        return real, imaginary

    lower = {1: 4, 2: 6, 3: 8}
    upper = {0: 5, 1: 7, 2: 9}
    expected = {}
    for index, cycle in enumerate(sorted(inputs)):
        words = []
        for s in range(SUBCARRIERS):
            for p in range(PHASES):
                n = PHASES * index + p
                terms = [filter_from(s, s, n)]
                if s in lower:
                    terms.append(filter_from(lower[s], s - 1, n))
                if s in upper:
                    terms.append(filter_from(upper[s], s + 1, n))
                real = sum(term[0] for term in terms)
                imaginary = sum(term[1] for term in terms)
                words.append((finish_sum(real) & 0xFF) | (finish_sum(imaginary) & 0xFF) << 8)
        expected[cycle + 6] = sum(word << (16 * w) for w, word in enumerate(words))
    return expected


def datapath_entries():
    rng = random.Random(5)
    return make_cases.random_entries(rng, TAPS, direct=(-128, 127), spread=128, cross=128)


def check_datapath(wrong_tap=False):
    entries = datapath_entries()
    inputs, outputs = stream_bench(entries, 0.6, seed=21)
    assert len(inputs) > 200
    if wrong_tap:
        entries = list(entries)
        entries[TAPS * 6 + TAPS - 1] ^= 0x0001
    assert direct_outputs(entries, inputs) == outputs


def check_identity(latency=6):
    inputs, outputs = stream_bench(None, 0.8, seed=22)
    assert {cycle + latency: data for cycle, data in inputs.items()} == outputs


def test_datapath_against_formula():
    check_datapath()


def test_identity_taps_pass_samples():
    check_identity()


# LMS on a known channel

def channel_streams(length=2048, seed=3):
    rng = random.Random(seed)
    x_a = [(make_cases.gaussian_sample(rng, 32), make_cases.gaussian_sample(rng, 32)) for _ in range(length)]
    x_b = [(make_cases.gaussian_sample(rng, 32), make_cases.gaussian_sample(rng, 32)) for _ in range(length)]
    direct_a, direct_b, cross_ab, cross_ba = make_cases.MILD_CHANNEL

    def through(own, other, own_taps, other_taps, n):
        real = imaginary = 0
        for t in range(2):
            for (a, b), stream in ((own_taps[t], own), (other_taps[t], other)):
                c, d = stream[n - t] if n >= t else (0, 0)
                real += a * c - b * d
                imaginary += a * d + b * c
        return finish_sum(real), finish_sum(imaginary)

    y_a = [through(x_a, x_b, direct_a, cross_ba, n) for n in range(length)]
    y_b = [through(x_b, x_a, direct_b, cross_ab, n) for n in range(length)]
    return x_a, x_b, y_a, y_b


def error_power(weights, x_a, x_b, y_a, y_b):
    total = 0
    for n in range(len(x_a)):
        z = {"a": [0, 0], "b": [0, 0]}
        for m, output, inputs in ((0, "a", y_a), (3, "a", y_b), (1, "b", y_b), (2, "b", y_a)):
            for t in range(TAPS):
                a, b = weights[TAPS * m + t]
                c, d = inputs[n - t] if n >= t else (0, 0)
                z[output][0] += a * c - b * d
                z[output][1] += a * d + b * c
        for x, name in ((x_a[n], "a"), (x_b[n], "b")):
            total += (x[0] - round_half_even(z[name][0])) ** 2 + (x[1] - round_half_even(z[name][1])) ** 2
    return total / len(x_a)


def check_lms(maximum_ratio):
    x_a, x_b, y_a, y_b = channel_streams()
    seed = [(64, 0) if t == 0 and m < 2 else (0, 0) for m in range(4) for t in range(TAPS)]
    weight_real = [w[0] for w in seed]
    weight_imaginary = [w[1] for w in seed]
    accumulator_real = [4096 * w for w in weight_real]
    accumulator_imaginary = [4096 * w for w in weight_imaginary]
    lms_pass(weight_real, weight_imaginary, accumulator_real, accumulator_imaginary,
             x_a, x_b, y_a, y_b, 4, TAPS)
    fitted = list(zip(weight_real, weight_imaginary))
    before = error_power(seed, x_a, x_b, y_a, y_b)
    after = error_power(fitted, x_a, x_b, y_a, y_b)
    assert after < maximum_ratio * before, (before, after)

    # the direct taps move toward the inverse of the channel's direct gain (about 64 / 0.85)
    assert 68 <= weight_real[0] <= 84
    assert 68 <= weight_real[TAPS] <= 84


def test_lms_converges_at_k4():
    check_lms(0.2)


# Register port

def check_register_read(acknowledge_delay=4):
    bench = make_cases.Bench("check", 1, TAPS)
    make_cases.power_up(bench)
    master = make_cases.Master(bench)
    found = {}

    def main():
        yield make_cases.at(12)
        raised = bench.cfg_cycle
        found["value"] = yield from master.read(ID)
        found["delay"] = master.acknowledge_cycle - raised
        found["action"] = bench.last_event("action")[1] == make_cases.action_cycle(raised)
    bench.run(main())
    assert found["value"] == ID_VALUE | TAPS
    assert found["action"]
    assert found["delay"] == acknowledge_delay


def test_register_read_through_bridge():
    check_register_read()


def check_read_after_config_reset(raise_offset=0):
    """A read of ID raised raise_offset cycles after the first cycle outside a configuration reset."""
    bench = make_cases.Bench("check", 1, TAPS)
    make_cases.power_up(bench)
    found = {}

    def main():
        yield make_cases.at(20)
        outside = make_cases.config_reset(bench)
        yield make_cases.at(outside + raise_offset)
        bench.cfg.reg_req = 1
        bench.cfg.reg_we = 0
        bench.cfg.reg_addr = ID
        yield 6
        found["ack"] = bench.reg_ack_at(bench.cfg_cycle - 1)
        found["data"] = bench.reg_rdata_at(bench.cfg_cycle - 1)
        bench.cfg.reg_req = 0
        yield 6
    bench.run(main())
    assert found == {"ack": 1, "data": ID_VALUE | TAPS}


def test_read_in_first_cycle_after_config_reset():
    check_read_after_config_reset()


def test_request_in_first_config_reset_has_no_outcome():
    bench = make_cases.Bench("check", 1, TAPS)
    make_cases.power_up(bench)

    def main():
        yield make_cases.at(3)
        bench.cfg.reg_req = 1
        yield 4
    with pytest.raises(ModelError):
        bench.run(main())


def check_refused_read(offset=-3):
    """A read of MONITOR with a compute reset from offset cycles after its action cycle."""
    bench = make_cases.Bench("check", 1, TAPS)
    make_cases.power_up(bench)
    master = make_cases.Master(bench)
    found = {}

    def main():
        yield make_cases.at(20)
        make_cases.compute_reset(bench, make_cases.action_cycle(bench.cfg_cycle) + offset)
        found["during"] = yield from master.read(MONITOR)
        found["after"] = yield from master.read(MONITOR)
        found["actions"] = len(bench.events("action"))
    bench.run(main())
    assert found == {"during": 0, "after": 3, "actions": 1}


def test_read_refused_in_compute_reset():
    check_refused_read()


# Each check above fails on a wrong expectation

@pytest.mark.xfail(strict=True)
@pytest.mark.parametrize("check, argument", [
    (check_rounding, [(96, 1)]),
    (check_rounding, [(-96, -1)]),
    (check_saturation, [(128 * 64, 128)]),
    (check_datapath, True),
    (check_identity, 5),
    (check_lms, 0.0001),
    (check_register_read, 3),
    (check_read_after_config_reset, -1),
    (check_refused_read, -4),
], ids=["rounding_up", "rounding_negative", "saturation", "datapath", "identity", "lms", "register_read",
        "read_after_config_reset", "refused_read"])
def test_check_can_fail(check, argument):
    check(argument)
