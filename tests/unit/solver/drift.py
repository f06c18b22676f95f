import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chain
import correction
import make_vectors
import solver

BAND_EDGE = 3.0e6 / 21.524476e6


def resampler_error():
    """Worst error against an ideal fractional delay at the band edge, and power-weighted over the band, in dB."""
    frequencies = np.linspace(-BAND_EDGE, BAND_EDGE, 401)
    edge = -200.0
    mean = -200.0
    for fraction in range(-16384, 16385, 512):
        taps = np.array(solver.resampler_taps(fraction)) / 32768.0
        offsets = np.arange(-solver.RESAMPLE_REACH, solver.RESAMPLE_REACH + 1)
        response = np.exp(2j * np.pi * np.outer(frequencies, offsets)) @ taps
        ideal = np.exp(2j * np.pi * frequencies * fraction / 32768.0)
        error = np.abs(response - ideal) ** 2
        edge = max(edge, 10 * np.log10(error.max() + 1e-20))
        mean = max(mean, 10 * np.log10(error.mean() + 1e-20))
    return edge, mean


def delayed(shaped, delay, count, gain=0.25 / 16 * 4):
    signal = np.array([complex(*sample) for sample in shaped])
    index = np.arange(count) + 200 - delay
    whole = np.floor(index).astype(int)
    part = index - whole
    kernel = np.arange(-24, 25)
    output = np.zeros(count, dtype=complex)
    for offset in kernel:
        window = np.sinc(part - offset) * (0.54 + 0.46 * np.cos(np.pi * (part - offset) / 25))
        output += window * signal[whole + offset]
    output *= gain
    return [(int(round(v.real)), int(round(v.imag))) for v in output]


def estimate(shaped, transmitted, delay, move, phase):
    """Lag from the first capture, fraction from the second, which sees the delay moved by move samples."""
    gain = 0.25 / 16 * 4 * np.exp(1j * np.radians(phase))
    metrics = solver.lag_metrics(transmitted, delayed(shaped, delay, 512, gain))
    lag, _ = solver.peak_lag(metrics)
    aligned = delayed(shaped, delay + move - lag, 512, gain)
    fraction = solver.fractional_lag(solver.fraction_sums(transmitted, aligned))
    return lag, fraction, lag + fraction / 32768.0 - (delay + move)


def estimator_error(shaped):
    """Error of lag + fraction against the delay of the second capture, over delay, drift and loop phase."""
    transmitted = [tuple(sample) for sample in shaped[200:712]]
    lines = []
    errors = []
    # 0.18 sample is the move between the two captures of a pair at 100 ppm
    for phase in (0.0, 22.5, 43.25, 67.5):
        worst = 0.0
        for step in range(33):
            for move in (-0.18, 0.0, 0.18):
                _, _, error = estimate(shaped, transmitted, -1.0 + step / 16.0, move, phase)
                errors.append(error)
                worst = max(worst, abs(error))
        lines.append((phase, worst))
    edges = [estimate(shaped, transmitted, delay, 0.0, 0.0) for delay in (-3.6, 3.6)]
    return lines, float(np.sqrt(np.mean(np.square(errors)))), edges


def tap_delay(taps):
    """Delay of a set of FIR taps at DC, in samples relative to the reference tap."""
    values = np.array([complex(*tap) for tap in taps])
    return float((np.arange(len(values)) * values).sum().real / values.sum().real) - correction.FIR_REFERENCE_TAP


def closed_loop(shaped, drift_ppm, solves, start, spacing, linear_only=False):
    config = chain.adaptation_config()
    loop = chain.ClosedLoop(shaped, chain.Amplifier(), config, drift_ppm=drift_ppm)
    loop.position = start
    before = loop.residual()
    lines = []
    after = []
    for number in range(solves):
        problem = solver.LINEAR if number % 2 == 0 or linear_only else solver.NONLINEAR
        events = []
        state = {}
        accepted = solver.solve(problem, config, loop.capture, events, state)
        loop.apply(events)
        # adc phase of the second capture, as the model's feedback timing sets it
        drift = (1.0e-6 * drift_ppm * (loop.position + 512)) % 1.0
        total = state["lag"] + state.get("fraction", 0) / 32768.0
        main = None
        if accepted and problem == solver.LINEAR:
            main = int(np.argmax([abs(complex(*tap)) for tap in loop.fir_taps]))
        loop.position += spacing[problem]
        residual = loop.residual()
        if number >= 2:
            after.append(residual)
        lines.append((number, problem, accepted, state["lag"], state.get("fraction", 0), total, drift,
                      main, tap_delay(loop.fir_taps), residual))
    return before, after, lines


def report(name, before, after, lines, show_fall=True):
    print(name)
    print("  solve problem accepted lag fraction total adc_phase fir_main fir_delay residual_dB")
    for number, problem, accepted, lag, fraction, total, drift, main, delay, residual in lines:
        print(f"  {number} {problem} {accepted} {lag:+d} {fraction:+6d} {total:+.3f} {drift:.3f} {main} "
              f"{delay:+.3f} {residual:.1f}")
    fall = before - max(after)
    if show_fall:
        print(f"  residual {before:.1f} dB before, {max(after):.1f} dB worst from the third solve on, fall {fall:.1f} dB")
    return fall


def main():
    chain.FIR_TAPS = make_vectors.fir_taps()
    status = 0

    edge, mean = resampler_error()
    print(f"resampler error over +-3.0 MHz, worst fraction: {edge:.1f} dB at the band edge, {mean:.1f} dB band average")
    if edge > -40.0:
        print("FAIL resampler error")
        status = 1

    shaped = chain.rrc_samples(chain.null_codes(560000))
    lines, rms, edges = estimator_error(shaped)
    for phase, worst in lines:
        print(f"delay estimate, loop phase {phase:5.2f} deg, delay -1 to +1 and move -0.18 to +0.18 sample: "
              f"worst error {worst:.4f} sample")
    print(f"delay estimate rms error {rms:.4f} sample")
    if max(worst for _, worst in lines) > 0.05:
        print("FAIL estimator error")
        status = 1
    for lag, fraction, error in edges:
        print(f"delay at the search edge: lag {lag:+d}, fraction {fraction:+6d}, error {error:+.4f} sample")
        if abs(error) > 0.05:
            print("FAIL estimator error at the search edge")
            status = 1

    spacing = (25000, 82000)
    for ppm in (0.0, make_vectors.ADC_DRIFT_PPM):
        before, after, lines = closed_loop(shaped, ppm, 7, 90000, spacing)
        fall = report(f"closed loop, adc {ppm:.1f} ppm slow", before, after, lines)
        if fall < 4.0:
            print("FAIL residual fall")
            status = 1
        mains = [line[7] for line in lines if line[7] is not None]
        if any(main != correction.FIR_REFERENCE_TAP for main in mains):
            print("FAIL main tap moved")
            status = 1

    # linear solves only, with the adc phase stepping 0.1 sample from 0.05 to 0.85 and never wrapping inside a
    # capture, so the loop delay crosses a half sample and the lag moves by one
    before, after, lines = closed_loop(shaped, 100.0, 9, 99988, (1000, 1000), linear_only=True)
    report("linear solves, adc 100 ppm slow, half-sample crossing", before, after, lines, show_fall=False)
    lags = [line[3] for line in lines]
    offsets = [line[5] + line[6] for line in lines]
    delays = [line[8] for line in lines]
    spread = max(offsets) - min(offsets)
    step = max(abs(delays[index + 1] - delays[index]) for index in range(len(delays) - 1))
    print(f"  lags {lags}, spread of lag + fraction + adc phase {spread:.3f} sample, "
          f"largest move of the fir delay between swaps {step:.3f} sample")
    if len(set(lags)) < 2:
        print("FAIL no integer-lag change in the crossing case")
        status = 1
    if spread > 0.05:
        print("FAIL total delay not continuous")
        status = 1
    if step > 0.05:
        print("FAIL fir delay moved at a swap")
        status = 1
    if any(line[7] != correction.FIR_REFERENCE_TAP for line in lines):
        print("FAIL main tap moved")
        status = 1
    print("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
