# Abha-SDM model self-test

import cmath
import math
import random
import sys

import abha_model as model


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def random_word(generator, limit):
    return (generator.randint(-limit, limit), generator.randint(-limit, limit))


def test_window_against_hann():
    worst = 0.0
    for n in range(512):
        exact = 32768 * math.sin(math.pi * n / 512) ** 2
        worst = max(worst, abs(model.window_coefficient(n) - exact))
    check(worst <= 0.5 + 1e-9, f"coefficient off by {worst:.3f} LSB")

    generator = random.Random(1)
    for _ in range(4000):
        n = generator.randrange(512)
        sample = generator.randint(-8192, 8191)
        exact = sample * math.sin(math.pi * n / 512) ** 2
        error = abs(model.window(sample, n, False) - exact)
        check(error <= 0.63, f"window({sample}, {n}) off by {error:.3f}")
        check(model.window(sample, n, True) == sample, "bypass changes the sample")

    check(model.window(-8192, 256, False) == -8192, "full-scale peak")
    check(model.window(8191, 0, False) == 0, "window start is not 0")


def test_twiddle_table():
    table = model.twiddle_table()
    check(len(table) == 256, "table length")
    for k, word in enumerate(table):
        cosine, sine = model.unpack_twiddle(word)
        exact = 16384 * cmath.exp(-2j * math.pi * k / 512)
        check(abs(cosine - exact.real) <= 0.5 and abs(sine - exact.imag) <= 0.5,
              f"twiddle {k} is ({cosine}, {sine})")
    check(table[0] == 0x00004000, "word 0")
    check(table[128] == 0xC0000000, "word 128")


def test_butterfly_rounding():
    unit = (16384, 0)
    check(model.forward_butterfly((3, -3), (0, 0), unit) == ((2, -1), (2, -1)),
          "forward rounding of halves")
    check(model.forward_butterfly((-32768, 32767), (-32768, 32767), unit)
          == ((-32768, 32767), (0, 0)), "forward sum at full scale")
    check(model.forward_butterfly((32767, 0), (-32768, 0), (32767, 0))
          == ((0, 0), (32767, 0)), "forward saturation")
    check(model.inverse_butterfly((10, 20), (3, 5), (0, -16384))
          == ((5, 23), (15, 17)), "inverse conjugate twiddle")
    check(model.inverse_butterfly((32767, -32768), (1, -1), unit)
          == ((32767, -32768), (32766, -32767)), "inverse saturation")


def test_range_transform_against_dft():
    generator = random.Random(2)
    table = model.twiddle_table()
    worst = 0.0
    squares = 0.0
    count = 0
    for trial in range(3):
        if trial == 0:
            words = [(generator.randint(-8192, 8191), 0) for _ in range(512)]
        else:
            words = [random_word(generator, 11000) for _ in range(512)]
        result = model.range_transform(words, table)
        values = [complex(*word) for word in words]
        for k in range(512):
            exact = sum(values[n] * cmath.exp(-2j * math.pi * k * n / 512)
                        for n in range(512)) / 512
            error = abs(complex(*result[model.bit_reverse(k, 9)]) - exact)
            worst = max(worst, error)
            squares += error * error
            count += 1
    rms = math.sqrt(squares / count)
    print(f"  range transform error worst {worst:.3f} LSB, rms {rms:.3f} LSB")
    check(worst <= 4.0, f"range transform off by {worst:.3f} LSB")
    check(rms <= 1.2, f"range transform rms error {rms:.3f} LSB")


def test_inverse_against_idft():
    generator = random.Random(3)
    table = model.twiddle_table()
    worst = 0.0
    for _ in range(3):
        words = [random_word(generator, 1800) for _ in range(512)]
        result = model.inverse_transforms(words, table)
        for segment in range(16):
            bins = []
            for j in range(16):
                address = model.bit_reverse(16 * segment + j, 9)
                bins.append(complex(*words[address]))
            points = model.local_spectrum(result, segment)
            for n in range(32):
                exact = sum(bins[j] * cmath.exp(2j * math.pi * j * n / 32) for j in range(16))
                worst = max(worst, abs(complex(*points[n]) - exact))
    print(f"  inverse transform worst error {worst:.3f} LSB")
    check(worst <= 3.5, f"inverse transform off by {worst:.3f} LSB")


def test_segment_gating():
    table = model.twiddle_table()
    segment = 12
    carrier = 16 * segment + 5
    samples = [round(2000 * math.cos(2 * math.pi * carrier * n / 512 + 0.4))
               for n in range(512)]
    spectra = model.core_spectra(samples, table, True)
    for g in range(16):
        peak = max(spectra[g])
        if g == segment:
            check(all(900 <= value <= 1100 for value in spectra[g]),
                  f"segment {g} is not flat near 1000: {spectra[g]}")
        else:
            check(peak <= 20, f"segment {g} holds {peak} from segment {segment}")


def test_magnitude():
    check(model.magnitude(-32768, -32768) == 45056, "full-scale magnitude")
    check(model.magnitude(5, -3) == 6, "small magnitude")
    check(model.magnitude(0, -7) == 7, "axis magnitude")
    generator = random.Random(4)
    for _ in range(4000):
        i, q = random_word(generator, 32767)
        exact = math.hypot(i, q)
        if exact < 64:
            continue
        ratio = model.magnitude(i, q) / exact
        check(0.97 <= ratio <= 1.07, f"magnitude({i}, {q}) ratio {ratio:.4f}")


def test_correlate_lags():
    magnitudes = [0] * 32
    reference = [0] * 32
    magnitudes[10] = 1000
    reference[12] = 200
    correlation = model.correlate(magnitudes, reference)
    check(len(correlation) == 15, "lag count")
    for lag in range(-7, 8):
        expected = 200000 if lag == -2 else 0
        check(correlation[lag + 7] == expected, f"C[{lag}] = {correlation[lag + 7]}")

    full = model.correlate([45056] * 32, [255] * 32)
    check(full[7] == 45056 * 255 * 32 and full[7] < 1 << 29, "zero-lag full scale")
    check(full[0] == 45056 * 255 * 25, "edge lag overlap")


def test_interpolation_against_parabola():
    generator = random.Random(5)
    for _ in range(20000):
        peak = generator.randint(-6, 6)
        correlation = [generator.randint(0, 1 << 20) for _ in range(15)]
        center = max(correlation) + generator.randint(1, 1 << 18)
        correlation[peak + 7] = center
        strain, edge = model.peak_and_strain(correlation)
        before = correlation[peak + 6]
        after = correlation[peak + 8]
        vertex = 0.5 * (after - before) / (2 * center - before - after)
        error = abs(strain - 256 * (peak + vertex))
        check(edge == 0, "edge flag inside the lags")
        check(error <= 0.5 + 1e-9, f"strain {strain} against {256 * (peak + vertex):.3f}")

    # Check ties, rounding half away from zero and the edges
    tie = [0] * 15
    tie[9] = tie[12] = 50
    check(model.peak_and_strain(tie) == (512, 0), "tie takes the smallest lag")
    half = [0] * 15
    half[6], half[7], half[8] = 0, 257, 2
    check(model.peak_and_strain(half) == (1, 0), "half rounds away from zero")
    half[6], half[8] = 2, 0
    check(model.peak_and_strain(half) == (-1, 0), "negative half rounds away from zero")
    edge_high = list(range(15))
    check(model.peak_and_strain(edge_high) == (1792, 1), "edge at +7")
    edge_low = list(range(15, 0, -1))
    check(model.peak_and_strain(edge_low) == (-1792, 1), "edge at -7")
    check(model.peak_and_strain([7] * 15) == (-1792, 1), "flat correlation")


def test_combiner():
    identity = [4096, 0, 0, 0, 0, 4096, 0, 0, 0, 0, 4096, 0]
    check(model.combine(identity, [100, -200, 300, 5]) == (100, -200, 300), "identity rows")
    halves = [2048] * 4 + [-2048] * 4 + [1, 0, 0, 0]
    check(model.combine(halves, [1, 0, 0, 0]) == (1, 0, 0), "rounding of halves")
    check(model.combine(halves, [-1, 0, 0, 0]) == (0, 1, 0), "rounding of negative halves")
    check(model.combine(halves, [3, 0, 0, 0]) == (2, -1, 0), "rounding of three halves")
    large = [32767] * 4 + [-32768] * 4 + [32767, -32768, 0, 0]
    check(model.combine(large, [1920] * 4) == (32767, -32768, 0), "combiner saturation")


def test_result_word():
    word = model.result_word(-1, 2, -3, 12, 0x5A, 0b1001)
    check(word == 0x95ACFFFD0002FFFF, f"result word {word:016x}")


def test_bank_mapping():
    for address in range(512):
        banks = {model.bank_location(core, address, 1)[0] for core in range(4)}
        check(banks == {4, 5, 6, 7}, f"capture of word {address} meets in a bank")
    for core in range(4):
        for bit in range(9):
            for address in range(512):
                if address & (1 << bit):
                    continue
                first = model.bank_location(core, address, 0)
                second = model.bank_location(core, address | (1 << bit), 0)
                check(first[0] != second[0], "butterfly operands share a bank")
                check({first[0], second[0]} <= {2 * (core & 1), 2 * (core & 1) + 1},
                      "operand outside its group")


def test_identifier():
    check(model.IDENTIFIER == 0xAB5D0101, f"ID {model.IDENTIFIER:08x}")


def test_loss_events():
    loss = model.LossRegister()
    check(loss.read() == 0, "LOSS after construction")
    events = [
        ({"sweep_dropped": True}, 0x1),
        ({"sweep_aborted": True}, 0x2),
        ({"host_dropped": True}, 0x4),
    ]
    for event, bit in events:
        loss.reset()
        before = loss.read()
        after = loss.clock(**event)
        check(before == 0 and after == bit, f"{event} gave {before:x} then {after:x}")
        for _ in range(3):
            loss.clock()
        check(loss.read() == bit, f"{event} did not hold its bit")

    loss.reset()
    check(loss.clock(sweep_dropped=True, sweep_aborted=True, host_dropped=True) == 0x7,
          "three events on one edge")
    loss.reset()
    check(loss.read() == 0, "reset leaves bits set")


def test_loss_clear():
    loss = model.LossRegister()
    loss.clock(sweep_dropped=True, host_dropped=True)
    check(loss.clock(clear=0x0) == 0x5, "a write of 0 clears a bit")
    check(loss.clock(clear=0x4) == 0x1, "write 1 to bit 2")
    check(loss.clock(clear=0x2) == 0x1, "clearing a clear bit sets it")
    check(loss.clock(clear=0xFFFFFFFF) == 0, "write of all ones")

    # Let a count on the clearing edge win
    loss.clock(sweep_aborted=True)
    check(loss.clock(sweep_aborted=True, clear=0x2) == 0x2, "clear beat a count on its edge")
    check(loss.clock(sweep_dropped=True, clear=0x3) == 0x1, "clear of bit 1 beside a count of bit 0")

    # Keep bits 31 to 3 at 0
    loss.reset()
    for clear in (0xFFFFFFF8, 0x8, 0x80000000):
        value = loss.clock(sweep_dropped=True, sweep_aborted=True, host_dropped=True, clear=clear)
        check(value == 0x7, f"clear {clear:08x} gave {value:08x}")
        check(loss.read() >> 3 == 0, "bits 31 to 3 are not 0")


def test_write_status():
    ok = model.STATUS_OK
    refused = model.STATUS_REFUSED
    bad = model.STATUS_BAD_ADDRESS
    for run in (0, 1):
        for idle in (0, 1):
            for data in (0x0, 0x7, 0xFFFFFFFF):
                status = model.write_status(model.ADDRESS_LOSS, data, run, idle, 0)
                check(status == ok, f"LOSS write of {data:x} with run {run}, idle {idle}: {status}")
    for address in (0x0000, 0x0002, 0x0003, 0x0004, 0x0005, 0x0006, 0x0007,
                    0x0009, 0x000F, 0x001C, 0x0020, 0x0400, 0xFFFF):
        check(model.write_status(address, 1, 0, 1, 0) == bad, f"write to {address:04x}")
    check(model.write_status(model.ADDRESS_CTRL, 0x3, 1, 0, 0) == refused, "clk_sel change while run")
    check(model.write_status(model.ADDRESS_CTRL, 0x5, 1, 0, 0) == ok, "CTRL write that keeps clk_sel")
    for address in (0x0010, 0x001B, 0x0100, 0x03FF):
        check(model.write_status(address, 1, 1, 1, 0) == refused, f"table {address:04x} while run")
        check(model.write_status(address, 1, 0, 0, 0) == refused, f"table {address:04x} while busy")
        check(model.write_status(address, 1, 0, 1, 0) == ok, f"table {address:04x} while idle")


TESTS = [
    test_window_against_hann,
    test_twiddle_table,
    test_butterfly_rounding,
    test_range_transform_against_dft,
    test_inverse_against_idft,
    test_segment_gating,
    test_magnitude,
    test_correlate_lags,
    test_interpolation_against_parabola,
    test_combiner,
    test_result_word,
    test_bank_mapping,
    test_identifier,
    test_loss_events,
    test_loss_clear,
    test_write_status,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        name = test.__name__
        print(f"RUN  {name}", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"PASS {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
