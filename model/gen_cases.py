# Abha-SDM test case generator

import math
import os
import random
import sys

import abha_model as model

PEAK_SAMPLE = 7800
NOISE_LSB = 2.0
OUTER_ANGLES = [0.0, 120.0, 240.0]


# Geometry and tables

def standard_matrix():
    # Core 0 is the center core and cores 1 to 3 sit at 0, 120 and 240 degrees
    radians = [math.radians(angle) for angle in OUTER_ANGLES]
    row_x = [0] + [round(4096 * 2 / 3 * math.cos(angle)) for angle in radians]
    row_y = [0] + [round(4096 * 2 / 3 * math.sin(angle)) for angle in radians]
    row_twist = [-4096] + [round(4096 / 3)] * 3
    return row_x + row_y + row_twist


def scaled_twiddle_table(gain):
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / 512
        cosine = model.saturate(math.floor(gain * 16384 * math.cos(angle) + 0.5))
        sine = model.saturate(math.floor(-gain * 16384 * math.sin(angle) + 0.5))
        table.append(model.pack_twiddle(cosine, sine))
    return table


def core_strains(axial, kappa_x, kappa_y, twist):
    strains = [axial]
    for angle in OUTER_ANGLES:
        radians = math.radians(angle)
        strains.append(axial + kappa_x * math.cos(radians) + kappa_y * math.sin(radians) + twist)
    return strains


# Signal synthesis

def grating_layout(generator):
    layout = []
    for core in range(model.CORES):
        gratings = []
        for segment in range(model.SEGMENTS):
            gratings.append({
                "carrier": 16 * segment + 7.5 + generator.uniform(-0.5, 0.5),
                "center": generator.uniform(14.0, 18.0),
                "width": generator.uniform(1.6, 2.0),
                "amplitude": generator.uniform(0.6, 1.0),
                "phase": generator.uniform(0.0, 2 * math.pi),
            })
        layout.append(gratings)
    return layout


def core_signal(gratings, shifts):
    signal = [0.0] * model.SWEEP_POINTS
    for grating, shift in zip(gratings, shifts):
        center = 16 * (grating["center"] + shift / 256)
        width = 16 * grating["width"]
        frequency = 2 * math.pi * grating["carrier"] / 512
        for n in range(model.SWEEP_POINTS):
            envelope = math.exp(-0.5 * ((n - center) / width) ** 2)
            signal[n] += grating["amplitude"] * envelope * math.cos(frequency * n + grating["phase"])
    return signal


def sweep_signals(layout, shifts):
    # shifts[segment][core] in 1/256 bin
    return [core_signal(layout[core], [shifts[segment][core] for segment in range(model.SEGMENTS)])
            for core in range(model.CORES)]


def peak_of(signals):
    return max(abs(value) for signal in signals for value in signal)


def quantize(signal, scale, noise, generator):
    samples = []
    for value in signal:
        sample = round(scale * value + generator.gauss(0.0, noise)) if noise else round(scale * value)
        samples.append(max(-8192, min(8191, sample)))
    return samples


def reference_table(samples, twiddles, window_bypass):
    table = []
    for core in range(model.CORES):
        spectra = model.core_spectra(samples[core], twiddles, window_bypass)
        rows = []
        for magnitudes in spectra:
            peak = max(magnitudes)
            if peak == 0:
                rows.append([0] * model.SEGMENT_POINTS)
            else:
                rows.append([(510 * value + peak) // (2 * peak) for value in magnitudes])
        table.append(rows)
    return model.pack_reference(table)


def bend_plan(sweep, generator, curvature):
    shifts = []
    for segment in range(model.SEGMENTS):
        axial = 150 * math.sin(0.5 * sweep + 0.3 * segment)
        bend = curvature * (0.75 + 0.25 * math.sin(0.7 * sweep + 0.2 * segment))
        angle = 0.6 * segment + 0.4 * sweep
        twist = 120 * math.cos(0.3 * sweep - 0.25 * segment)
        strains = core_strains(axial, bend * math.cos(angle), bend * math.sin(angle), twist)
        shifts.append([round(value + generator.uniform(-15, 15)) for value in strains])
    return shifts


def zero_plan():
    return [[0] * model.CORES for _ in range(model.SEGMENTS)]


# Case assembly

class Case:
    def __init__(self, name, description, window_bypass, matrix, twiddles):
        self.name = name
        self.description = description
        self.window_bypass = window_bypass
        self.matrix = matrix
        self.twiddles = twiddles
        self.reference = None
        self.sweeps = []
        self.plans = []
        self.results = []
        self.events = {}

    def run(self):
        self.results = []
        for index, samples in enumerate(self.sweeps):
            self.results.append(model.run_sweep(samples, self.twiddles, self.reference, self.matrix,
                                                self.window_bypass, index % 256, self.events))


def build_grating_case(case, layout, plans, generator, noise, overdrive=None):
    # Scale every sweep and the unstrained reference sweep alike
    signals = [sweep_signals(layout, plan) for plan in plans]
    unstrained = sweep_signals(layout, zero_plan())
    scale = PEAK_SAMPLE / max(peak_of(unstrained), max(peak_of(signal) for signal in signals))

    reference_samples = [quantize(signal, scale, 0, generator) for signal in unstrained]
    case.reference = reference_table(reference_samples, case.twiddles, case.window_bypass)

    for index, signal in enumerate(signals):
        samples = []
        for core in range(model.CORES):
            gain = overdrive(index, core) if overdrive else 1.0
            if gain == 0:
                samples.append([0] * model.SWEEP_POINTS)
            else:
                samples.append(quantize(signal[core], gain * scale, noise, generator))
        case.sweeps.append(samples)
    case.plans = plans
    case.run()


def strain_errors(case, cores=range(model.CORES), segments=range(model.SEGMENTS)):
    errors = []
    for plan, result in zip(case.plans, case.results):
        for segment in segments:
            for core in cores:
                errors.append(result["strains"][segment][core] - plan[segment][core])
    return errors


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


# Cases

def stream_case():
    generator = random.Random(101)
    case = Case("stream", "Fourteen sweeps of four-core gratings under a slowly turning bend and "
                "twist with noise of 2 LSB", 0, standard_matrix(), model.twiddle_table())
    layout = grating_layout(generator)
    plans = [bend_plan(sweep, generator, 700) for sweep in range(14)]
    build_grating_case(case, layout, plans, generator, NOISE_LSB)

    errors = strain_errors(case)
    print(f"  strain error rms {rms(errors):.1f}, worst {max(map(abs, errors))} (1/256 bin)")
    assert rms(errors) < 40, "measured strains do not follow the applied shifts"
    assert all(result["edges"] == [0] * 16 for result in case.results), "edge flag in the stream"

    output_errors = []
    for plan, result in zip(case.plans, case.results):
        for segment in range(model.SEGMENTS):
            applied = model.combine(case.matrix, plan[segment])
            for row in range(3):
                output_errors.append(result["outputs"][segment][row] - applied[row])
    print(f"  combiner output error rms {rms(output_errors):.1f} against the applied strains")
    assert rms(output_errors) < 40, "combiner outputs do not follow the applied bend"
    return case


def segment12_case():
    generator = random.Random(102)
    case = Case("segment12", "Grating shift in segment 12 alone, none in its mirror "
                "partner segment 3 or elsewhere", 0, standard_matrix(), model.twiddle_table())
    layout = grating_layout(generator)
    plans = []
    for shifts in ([640, 448, -384, 256], [-512, 300, 700, -200]):
        plan = zero_plan()
        plan[12] = shifts
        plans.append(plan)
    build_grating_case(case, layout, plans, generator, NOISE_LSB)

    for plan, result in zip(case.plans, case.results):
        for segment in range(model.SEGMENTS):
            for core in range(model.CORES):
                strain = result["strains"][segment][core]
                if segment == 12:
                    assert abs(strain - plan[12][core]) <= 64, f"segment 12 core {core} reads {strain}"
                else:
                    assert abs(strain) <= 16, f"segment {segment} core {core} reads {strain}"
        print(f"  segment 12 strains {result['strains'][12]}, segment 3 strains {result['strains'][3]}")
    return case


def rect_case():
    generator = random.Random(103)
    case = Case("rect", "Rectangular window (bypass) on two sweeps of bent gratings", 1,
                standard_matrix(), model.twiddle_table())
    layout = grating_layout(generator)
    plans = [bend_plan(sweep, generator, 800) for sweep in (3, 9)]
    build_grating_case(case, layout, plans, generator, NOISE_LSB)

    errors = strain_errors(case)
    print(f"  strain error rms {rms(errors):.1f}, worst {max(map(abs, errors))} (1/256 bin)")
    assert rms(errors) < 40, "measured strains do not follow the applied shifts"
    return case


def edge_case():
    generator = random.Random(104)
    matrix = [32767] * 4 + [-32768] * 4 + standard_matrix()[8:]
    case = Case("edge", "Peaks beyond lag 7, a silent core with a flat correlation, clipped "
                "full-scale samples and a saturating combiner", 0, matrix, model.twiddle_table())
    layout = grating_layout(generator)
    plans = [bend_plan(sweep, generator, 600) for sweep in (2, 5)]
    for index, plan in enumerate(plans):
        for segment in range(model.SEGMENTS):
            if segment % 3 == index:
                plan[segment][:3] = [2304, 2304, 2304]
            elif segment % 3 == index + 1:
                plan[segment][:3] = [-2304, -2304, -2304]

    # Silence core 3, and clip core 0 of the second sweep at full scale
    def overdrive(index, core):
        if core == 3:
            return 0.0
        if index == 1 and core == 0:
            return 6.0
        return 1.0

    build_grating_case(case, layout, plans, generator, NOISE_LSB, overdrive)

    clipped = sum(1 for sample in case.sweeps[1][0] if sample in (-8192, 8191))
    print(f"  {clipped} samples of core 0 at full scale in sweep 1")
    assert clipped >= 32, "too few full-scale samples"
    assert all(sample == 0 for sweep in case.sweeps for sample in sweep[3])

    high_edges = low_edges = 0
    saturated_high = saturated_low = inside = 0
    for result in case.results:
        for segment in range(model.SEGMENTS):
            strains = result["strains"][segment]
            assert result["edges"][segment] & 8, "silent core without its edge flag"
            assert strains[3] == -1792, "flat correlation does not give lag -7"
            high_edges += sum(1 for core in range(3) if strains[core] == 1792)
            low_edges += sum(1 for core in range(3) if strains[core] == -1792)
            for value in result["raw_outputs"][segment][:2]:
                if value > model.WORD_MAX:
                    saturated_high += 1
                elif value < model.WORD_MIN:
                    saturated_low += 1
                else:
                    inside += 1
    print(f"  edges at +7: {high_edges}, at -7: {low_edges}, combiner outputs above range "
          f"{saturated_high}, below {saturated_low}, inside {inside}")
    assert high_edges and low_edges, "edge flags at both ends expected"
    assert saturated_high and saturated_low and inside, "combiner saturation both ways expected"
    return case


def overload_case():
    generator = random.Random(105)
    case = Case("overload", "Twiddle table at twice its gain and an offset second "
                "sweep, so that both transforms saturate", 0, standard_matrix(), scaled_twiddle_table(2.0))
    layout = grating_layout(generator)
    plans = [bend_plan(sweep, generator, 600) for sweep in (4, 8)]
    build_grating_case(case, layout, plans, generator, NOISE_LSB)

    # Offset the second sweep, which puts energy into range bin 511 through the window
    case.sweeps[1] = [[min(8191, sample + 1500) for sample in samples] for samples in case.sweeps[1]]
    case.events = {}
    case.run()

    print(f"  clamps in the range transform {case.events.get('range_clips', 0)}, "
          f"in the inverse transforms {case.events.get('inverse_clips', 0)}")
    assert case.events.get("range_clips", 0) > 0, "range transform never saturates"
    assert case.events.get("inverse_clips", 0) > 0, "inverse transforms never saturate"
    return case


# Output files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def sample_word(samples, n):
    word = 0
    for core in range(model.CORES):
        word |= (samples[core][n] & 0x3FFF) << (14 * core)
    return word


def write_case(root, case):
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)

    write_lines(os.path.join(directory, "samples.hex"),
                [f"{sample_word(samples, n):014x}" for samples in case.sweeps
                 for n in range(model.SWEEP_POINTS)])
    write_lines(os.path.join(directory, "twiddle.hex"), [f"{word:08x}" for word in case.twiddles])
    write_lines(os.path.join(directory, "reference.hex"), [f"{word:08x}" for word in case.reference])
    write_lines(os.path.join(directory, "matrix.hex"),
                [f"{value & 0xFFFFFFFF:08x}" for value in case.matrix])
    write_lines(os.path.join(directory, "expected.hex"),
                [f"{word:016x}" for result in case.results for word in result["words"]])

    strain_lines = []
    for index, result in enumerate(case.results):
        for segment in range(model.SEGMENTS):
            strains = " ".join(f"{value:6d}" for value in result["strains"][segment])
            outputs = " ".join(f"{value:6d}" for value in result["outputs"][segment])
            strain_lines.append(f"{index:3d} {segment:2d} {strains}  {result['edges'][segment]:x}  {outputs}")
    write_lines(os.path.join(directory, "strains.txt"), strain_lines)

    write_lines(os.path.join(directory, "case.txt"), [
        f"sweeps {len(case.sweeps)}",
        f"window_bypass {case.window_bypass}",
        f"description {case.description}",
    ])


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    builders = [stream_case, segment12_case, rect_case, edge_case, overload_case]
    for builder in builders:
        name = builder.__name__.replace("_case", "")
        print(f"case {name}", flush=True)
        case = builder()
        write_case(root, case)
        print(f"  wrote {len(case.sweeps)} sweeps to {os.path.join(root, case.name)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
