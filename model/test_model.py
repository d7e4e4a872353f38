import math

import numpy as np
import pytest

import farrow_design
import txcal_model as model
from txcal_model import Lane, MeasurementUnit, Setting


# SIGNALS

def band_limited(length=1024, band=0.25, rms=5000, seed=1):
    """Periodic complex noise with a flat spectrum in |f| < band, rms per rail."""
    rng = np.random.default_rng(seed)
    spectrum = np.zeros(length, dtype=complex)
    edge = int(band * length)
    bins = np.r_[0:edge, length - edge + 1:length]
    spectrum[bins] = rng.normal(size=len(bins)) + 1j * rng.normal(size=len(bins))
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)


def fractional_delay(signal, delay):
    frequencies = np.fft.fftfreq(len(signal))
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequencies * delay))


def to_samples(signal):
    return [(int(round(s.real)), int(round(s.imag))) for s in signal]


def to_complex(outputs):
    return np.array([out.i + 1j * out.q for out in outputs])


def measured_group_delay(inputs, outputs, expected):
    """Delay of outputs against inputs, one period each, fitted to the phase slope."""
    frequencies = np.fft.fftfreq(len(inputs))
    spectrum_in = np.fft.fft(inputs)
    spectrum_out = np.fft.fft(outputs)
    residual = np.angle(spectrum_out * np.conj(spectrum_in)
                        * np.exp(2j * np.pi * frequencies * expected))
    weight = np.abs(spectrum_in) ** 2
    used = weight > 0.01 * weight.max()
    slope = np.sum(frequencies[used] * residual[used] * weight[used]) / np.sum(
        frequencies[used] ** 2 * weight[used])
    return expected - slope / (2 * np.pi)


# FARROW COEFFICIENTS

def test_coefficient_table_matches_design_and_interface_note():
    table = farrow_design.quantize(*farrow_design.design())
    assert table == farrow_design.documented_table()
    assert table == farrow_design.model_table()
    assert farrow_design.passband_error(table) < 0.03


# FRACTIONAL DELAY

def test_impulse_at_zero_fraction_is_exactly_centre_sample():
    rng = np.random.default_rng(2)
    for _ in range(200):
        window = [int(x) for x in rng.integers(-32768, 32768, size=6)]
        assert model.farrow(window, 0) == window[2]
    for amplitude in (1, -1, 32767, -32768):
        assert model.impulse_response(0, amplitude) == [0, 0, amplitude, 0, 0, 0]


@pytest.mark.parametrize("mu", [1024, 2048, 3072])
def test_impulse_response_follows_coefficient_table(mu):
    expected = model.farrow_taps((mu - 2048) / 4096)
    for amplitude in (16384, -16384, 1000, 1):
        response = model.impulse_response(mu, amplitude)
        assert all(abs(r - amplitude * e) <= 0.51 for r, e in zip(response, expected))


def test_impulse_at_half_is_symmetric():
    response = model.impulse_response(2048, 16384)
    assert response == response[::-1]


def test_impulse_near_one_approaches_next_sample():
    response = model.impulse_response(4092, 16384)
    assert abs(response[3] - 16384) <= 16
    assert all(abs(r) <= 16 for position, r in enumerate(response) if position != 3)


def test_fractional_step_moves_group_delay():
    period = 1024
    signal = band_limited(period)
    samples = to_samples(np.tile(signal, 3))
    inputs = np.array([complex(i, q) for i, q in samples[period:2 * period]])
    delays = []
    for mu in range(0, 4096, 256):
        outputs = model.run_chain(samples, Setting(delay=mu))
        delay = measured_group_delay(inputs, to_complex(outputs[period:2 * period]), 2 + mu / 4096)
        assert abs(delay - (2 + mu / 4096)) < 0.01
        delays.append(delay)
    assert all(later > earlier for earlier, later in zip(delays, delays[1:]))


def test_fraction_carry_into_integer_delay_is_seamless():
    samples = to_samples(band_limited(512))
    for delay in (0, 7, 14):
        below = to_complex(model.run_chain(samples, Setting(delay=(delay << 12) | 0xFFF)))
        above = to_complex(model.run_chain(samples, Setting(delay=(delay + 1) << 12)))
        assert np.max(np.abs(below[40:] - above[40:])) <= 8


def test_integer_delay_moves_whole_samples():
    samples = to_samples(band_limited(256))
    for delay in (0, 3, 15):
        outputs = model.run_chain(samples, Setting(delay=delay << 12))
        for j in range(40, 256):
            assert (outputs[j].i, outputs[j].q) == samples[j - delay - 2]


# NCO AND ROTATOR

def test_sine_table_points():
    assert model.SINE[0] == 0
    assert model.SINE[512] == 23170
    assert model.SINE[1024] == 32768
    assert len(model.SINE) == 1025
    assert all(abs(value - 32768 * math.sin(math.pi * n / 2048)) <= 0.5
               for n, value in enumerate(model.SINE))


def test_zero_phase_and_frequency_pass_samples_unchanged():
    rng = np.random.default_rng(3)
    points = [(int(i), int(q)) for i, q in rng.integers(-32768, 32768, size=(500, 2))]
    points += [(-32768, -32768), (32767, 32767), (-32768, 32767), (0, 0)]
    for i, q in points:
        assert model.rotate(i, q, 0) == (i, q)
    samples = to_samples(band_limited(128))
    outputs = model.run_chain(samples)
    assert all((out.i, out.q) == samples[j - 2] for j, out in enumerate(outputs) if j >= 2)


def test_quarter_turn_maps_i_q_to_minus_q_i():
    rng = np.random.default_rng(4)
    for i, q in rng.integers(-32767, 32768, size=(500, 2)):
        assert model.rotate(int(i), int(q), 0x4000 << 16) == (-int(q), int(i))
    assert model.rotate(100, -32768, 0x4000 << 16) == (32767, 100)
    samples = to_samples(band_limited(64))
    outputs = model.run_chain(samples, Setting(phase=0x4000))
    for j in range(2, 64):
        i, q = samples[j - 2]
        assert (outputs[j].i, outputs[j].q) == (-q, i)


def test_rotation_matches_angle_within_rounding():
    rng = np.random.default_rng(5)
    for angle in rng.integers(0, 1 << 32, size=200):
        angle = int(angle)
        exact = 20000 * np.exp(2j * np.pi * (angle >> 20) / 4096)
        i, q = model.rotate(20000, 0, angle)
        assert abs(complex(i, q) - exact) < 2


def test_frequency_word_advances_phase_once_per_output():
    freq = 1 << 26
    samples = [(16000, 0)] * 80
    outputs = model.run_chain(samples, Setting(freq=freq))
    for j in range(8, 80):
        assert (outputs[j].i, outputs[j].q) == model.rotate(16000, 0, (j - 2) * freq)


# SLOT MARKERS AND SNAPSHOTS

SNAPSHOT_CASES = [
    (Setting(0x3200, 0x1000, 0), Setting(0x5A00, 0x2400, 0)),
    (Setting(0x5A00, 0x2400, 0), Setting(0x3200, 0x1000, 0)),
]


@pytest.mark.parametrize("old, new", SNAPSHOT_CASES)
def test_delay_change_at_marker(old, new):
    samples = to_samples(band_limited(200, seed=6))
    marker = 100
    changed = model.run_chain(samples, old, {marker: new}, [marker])
    unchanged = model.run_chain(samples, old, {}, [marker])
    old_only = model.run_chain(samples, old)
    new_only = model.run_chain(samples, new)

    position = marker + (old.delay >> 12) + 2
    assert [j for j in range(3, 200) if changed[j].slot] == [position]
    assert [j for j in range(3, 200) if unchanged[j].slot] == [position]
    for j in range(2, position):
        assert changed[j] == old_only[j]
    for j in range(position, 200):
        assert (changed[j].i, changed[j].q) == (new_only[j].i, new_only[j].q)


def test_write_after_marker_waits_for_next_marker():
    samples = to_samples(band_limited(200, seed=7))
    old, new = Setting(0x3000), Setting(0x5000)
    outputs = model.run_chain(samples, old, {101: new}, [100, 150])
    old_only = model.run_chain(samples, old)
    new_only = model.run_chain(samples, new)
    assert [(o.i, o.q) for o in outputs[100:155]] == [(o.i, o.q) for o in old_only[100:155]]
    assert [j for j in range(3, 200) if outputs[j].slot] == [105, 155]
    assert [(o.i, o.q) for o in outputs[155:]] == [(o.i, o.q) for o in new_only[155:]]


def test_invalid_sample_enters_as_zero_and_drops_its_marker():
    samples = [(1000 + n, -n) for n in range(60)]
    lane = Lane(chain_count=1)
    lane.chains[0].write(delay=0x3000)
    lane.step(0, 0, True, True)
    outputs = [lane.step(i, q, n != 30, n in (0, 30)) for n, (i, q) in enumerate(samples)]
    assert (outputs[35].i, outputs[35].q) == (0, 0)
    assert not any(out.slot for out in outputs[3:])


# LANE ALIGNMENT AND TRAINING

def test_samples_before_alignment_count_as_zero():
    lane = Lane(chain_count=1)
    lane.chains[0].write(delay=0x3000)
    outputs = [lane.step(100 + n, n, True, n in (10, 11)) for n in range(30)]
    assert all(out.word == 0 and not out.slot for out in outputs[:13])
    assert outputs[13].slot
    assert [(out.i, out.q) for out in outputs[13:18]] == [(0, 0)] * 3 + [(111, 11), (112, 12)]


def lane_frames(lane, frames, marked=(), valid=True):
    """Steps a lane through frames of four cycles, marking chain 0..3 of the listed frames."""
    outputs = []
    for frame in range(frames):
        for chain in range(4):
            sample = (1000 * chain + frame, -frame)
            outputs.append(lane.step(*sample, valid, frame in marked))
    return outputs


@pytest.mark.parametrize("phase", range(4))
def test_lane_aligns_at_fourth_sample_of_marker_run(phase):
    lane = Lane()
    for _ in range(phase):
        lane.step(7, 7, True, False)
    outputs = lane_frames(lane, 20, marked=(5, 12))
    assert lane.status_register() == 1
    assert [out.chain for out in outputs[24:32]] == [0, 1, 2, 3] * 2
    assert all(out.word == 0 and not out.slot for out in outputs[:56])
    assert [(out.i, out.q) for out in outputs[56:60]] == [(12, -12), (1012, -12), (2012, -12), (3012, -12)]
    assert [j for j, out in enumerate(outputs) if out.slot] == [56, 57, 58, 59]
    assert [(out.i, out.q) for out in outputs[60:64]] == [(13, -13), (1013, -13), (2013, -13), (3013, -13)]


def test_lane_sends_from_first_marker_of_chain_0():
    lane = Lane()
    outputs = []
    for frame in range(20):
        for chain in range(4):
            valid = not (chain == 0 and frame == 6)
            outputs.append(lane.step(1000 * chain + frame, 0, valid, frame in (1, 6, 12)))
    assert lane.status_register() == 1
    assert all(out.word == 0 and not out.slot for out in outputs[:56])
    assert [j for j, out in enumerate(outputs) if out.slot] == [56, 57, 58, 59]


def test_short_marker_runs_neither_align_nor_realign():
    for muted in range(4):
        lane = Lane()
        for frame in range(12):
            for chain in range(4):
                lane.step(1000 * chain + frame, 0, chain != muted, frame in (0, 6))
        assert lane.status_register() == 0
        lane_frames(lane, 1, marked=(0,))
        assert lane.status_register() == 1
        for frame in range(12):
            for chain in range(4):
                out = lane.step(1000 * chain + frame, 0, chain != muted, frame in (3, 9))
                assert out.chain == chain
        assert lane.status_register() == 1


def test_misaligned_run_realigns_at_its_fourth_sample_and_counts():
    lane = Lane()
    lane_frames(lane, 10, marked=(1,))
    lane.step(0, 0, True, False)
    chains = [lane.step(0, 0, True, n < 3).chain for n in range(4)]
    assert chains == [1, 2, 3, 0] and lane.status_register() == 1
    chains = [lane.step(0, 0, True, True).chain for n in range(5)]
    assert chains == [1, 2, 3, 3, 0]
    assert lane.counter == 1
    assert lane.status_register() == 1 | 1 << 8


def test_training_word_and_prbs():
    lane = Lane()
    lane_frames(lane, 4, marked=(0, 1))
    lane.set_training(True)
    outputs = lane_frames(lane, 4)
    words = model.prbs15_words(12)
    for frame in range(4):
        first = 4 * frame
        assert outputs[first].word == model.TRAIN_WORD and outputs[first].slot
        assert [out.word for out in outputs[first + 1:first + 4]] == words[3 * frame:3 * frame + 3]
        assert not any(out.slot for out in outputs[first + 1:first + 4])


def test_prbs_sequence_repeats_after_32767_bits():
    generator = model.Prbs15()
    bits = []
    for _ in range(2048):
        word = generator.word()
        bits.extend((word >> (31 - b)) & 1 for b in range(32))
    assert bits[:1000] == bits[32767:33767]
    assert bits[:1000] != bits[16000:17000]


# TRACKING LOOP

ONE_DEGREE = 65536 // 360
COUPLER_OFFSET = 7      # observation samples from capture start
SYMBOL = 1200
CAPTURE_START = 40


def coupler_taps():
    """Linear-phase path of 16 taps, 7.5 samples of group delay."""
    positions = np.arange(16) - 7.5
    return np.sinc(positions * 0.9) * 0.9 * np.hanning(18)[1:-1]


def close_loop(updates, mirror=False, delay_loop=True, phase_loop=True, analog_phase=0x3000):
    """Chain and coupler path under the tracking loop, one measurement a symbol.

    Returns the delay and phase errors of every result sent and the chain.
    With `mirror` the result handed to the loop is reflected about the set
    point, which turns the loop into positive feedback.
    """
    source = band_limited(4096, band=0.2, rms=4000, seed=8)
    lane = Lane(chain_count=1)
    chain = lane.chains[0]
    chain.write(delay=0x4000)
    chain.set_delay = 0x7000
    chain.set_phase = 0x1000
    chain.write_loop(1 | 1 << 4 | delay_loop << 12 | phase_loop << 13)
    unit = MeasurementUnit()
    rotation = np.exp(2j * np.pi * analog_phase / 65536)
    samples = to_samples(source)
    outputs = []
    errors = []

    for symbol in range(updates + 1):
        start = symbol * SYMBOL
        for n in range(start, start + SYMBOL):
            outputs.append(lane.step(*samples[n % 4096], True, n == start))
        observed = np.convolve(to_complex(outputs), coupler_taps())[:len(outputs)] * rotation

        chain.start_measurement()
        first = start + CAPTURE_START
        reference = [samples[n % 4096] for n in range(first, first + 1024)]
        observation = to_samples(observed[first + COUPLER_OFFSET:first + COUPLER_OFFSET + 1024])
        result = unit.complete(0, reference, observation, first, first + COUPLER_OFFSET + 5000)
        if result.code != model.SENT:
            assert result.code == model.OFFSET_SET and symbol == 0
            continue
        delay, phase = result.delay, result.phase
        errors.append((delay - chain.set_delay, model.signed(phase - chain.set_phase, 16)))
        if mirror:
            delay = 2 * chain.set_delay - delay
            phase = 2 * chain.set_phase - phase
        assert chain.apply_result(delay, phase)
    return errors, chain


def shrinks(errors, floor):
    magnitudes = [abs(e) for e in errors]
    settled = next((n for n, e in enumerate(magnitudes) if e <= floor), len(magnitudes))
    return (all(b < a for a, b in zip(magnitudes[:settled], magnitudes[1:settled + 1]))
            and all(e <= floor for e in magnitudes[settled:]))


def test_loop_converges_in_delay_and_phase():
    errors, chain = close_loop(12)
    delay_errors = [e[0] for e in errors]
    phase_errors = [e[1] for e in errors]
    assert abs(delay_errors[0] - (-2048)) < 40
    assert abs(phase_errors[0] - 0x2000) < ONE_DEGREE
    assert shrinks(delay_errors, 16)
    assert shrinks(phase_errors, 16)
    assert abs(chain.active.delay - 0x4800) <= 24
    assert abs(model.signed(chain.active.phase - 0xE000, 16)) <= 24
    assert chain.updates == len(errors) == 12


def test_positive_feedback_diverges_in_delay():
    errors, _ = close_loop(4, mirror=True, phase_loop=False)
    magnitudes = [abs(e[0]) for e in errors]
    assert all(b > a for a, b in zip(magnitudes, magnitudes[1:]))
    assert magnitudes[-1] > 2 * magnitudes[0]


def test_positive_feedback_diverges_in_phase():
    errors, _ = close_loop(4, mirror=True, delay_loop=False, analog_phase=0x0800)
    magnitudes = [abs(e[1]) for e in errors]
    assert all(b > a for a, b in zip(magnitudes, magnitudes[1:]))
    assert magnitudes[-1] > 2 * magnitudes[0]


def test_loop_arithmetic():
    chain = model.Chain(active=Setting(0x4000, 0x0100, 0x10))
    chain.write_set_points(0x7000, 0xFFF0)
    chain.write_loop(2 | 1 << 4 | 3 << 8 | 7 << 12)
    chain.start_measurement()
    assert chain.apply_result(0x6800, 0x0010)
    assert chain.shadow == Setting(0x4200, 0x00F0, (0x10 - (0x2000 >> 3)) & 0xFFFF_FFFF)
    assert chain.pending and chain.updates == 1

    clamped = model.Chain(active=Setting(0x0100))
    clamped.write_loop(1 << 12)
    clamped.start_measurement()
    clamped.apply_result(0x1000, 0)
    assert clamped.shadow.delay == 0
    clamped = model.Chain(active=Setting(0xFF00))
    clamped.write_set_points(0x1000)
    assert clamped.set_delay == 0x1000
    clamped.write_set_points(0xFF000)
    assert clamped.set_delay == -0x1000
    clamped.write_set_points(0x1000)
    clamped.write_loop(1 << 12)
    clamped.start_measurement()
    clamped.apply_result(-0x7FFFF, 0)
    assert clamped.shadow.delay == 0xFFFF


def test_repeated_results_replace_each_other():
    chain = model.Chain(active=Setting(0x4000))
    chain.write_loop(1 | 1 << 12)
    for _ in range(3):
        chain.start_measurement()
        chain.apply_result(-0x1000, 0)
    assert chain.shadow.delay == 0x4800
    assert chain.updates == 3


def test_result_dropped_after_software_write_or_new_setting():
    chain = model.Chain(active=Setting(0x4000))
    chain.write_loop(1 << 12)
    assert not chain.apply_result(0, 0)
    chain.start_measurement()
    chain.write(delay=0x2000)
    assert not chain.apply_result(0, 0)
    assert chain.dropped and not chain.pending and chain.shadow.delay == 0x2000

    chain.start_measurement()
    chain.activate(chain.take_snapshot())
    assert not chain.apply_result(0, 0)

    chain.start_measurement()
    chain.activate(chain.take_snapshot())
    assert chain.apply_result(0, 0)
    assert not chain.dropped and chain.pending


def test_result_dropped_when_a_software_write_waits_at_its_start():
    chain = model.Chain(active=Setting(0x4000))
    chain.write_loop(1 << 12)
    chain.write(delay=0x5000)
    chain.start_measurement()
    assert not chain.apply_result(0, 0)
    assert chain.shadow.delay == 0x5000

    chain.take_snapshot()
    chain.start_measurement()
    assert not chain.apply_result(0, 0)

    chain.activate(Setting(0x5000))
    chain.start_measurement()
    assert chain.apply_result(0, 0)


def test_each_measurement_in_flight_is_judged_alone():
    chain = model.Chain(active=Setting(0x4000))
    chain.write_loop(1 << 12)
    chain.start_measurement(0)
    chain.write(delay=0x3000)
    chain.start_measurement(1)
    assert not chain.apply_result(0, 0, 0)
    assert not chain.apply_result(0, 0, 1)

    chain.activate(chain.take_snapshot())
    chain.start_measurement(0)
    chain.activate(Setting(0x3800))
    chain.start_measurement(1)
    assert not chain.apply_result(0, 0, 0)
    assert chain.apply_result(0, 0, 1)


def test_pending_clears_when_its_snapshot_goes_active():
    samples = [(1000, 0)] * 120
    lane = Lane(chain_count=1)
    chain = lane.chains[0]
    chain.write_loop(1 << 12)
    chain.set_delay = 0x1000
    for n in range(40):
        lane.step(*samples[n], True, n == 0)
    chain.start_measurement()
    chain.apply_result(0x0000, 0)
    assert chain.pending and chain.loop_register() >> 16 & 3 == 3
    for n in range(40, 52):
        lane.step(*samples[n], True, n == 50)
    assert chain.pending
    assert lane.step(*samples[52], True, False).slot
    assert not chain.pending and chain.active.delay == 0x1000
    assert chain.loop_register() >> 16 & 3 == 0


def test_result_after_snapshot_stays_pending():
    lane = Lane(chain_count=1)
    chain = lane.chains[0]
    chain.write_loop(1 << 12)
    chain.set_delay = 0x1000
    for n in range(40):
        lane.step(1000, 0, True, n == 0)
    chain.start_measurement()
    chain.apply_result(0x0800, 0)
    lane.step(1000, 0, True, True)
    chain.apply_result(0x0000, 0)
    lane.step(1000, 0, True, False)
    assert lane.step(1000, 0, True, False).slot
    assert chain.active.delay == 0x0800
    assert chain.pending and chain.shadow.delay == 0x1000
    for n in range(30):
        lane.step(1000, 0, True, n == 25)
    assert not chain.pending and chain.active.delay == 0x1000


def test_software_write_shows_until_active():
    lane = Lane(chain_count=1)
    chain = lane.chains[0]
    for n in range(30):
        lane.step(1000, 0, True, n == 0)
    chain.write(phase=0)
    assert chain.loop_register() >> 16 & 3 == 2
    for n in range(3):
        lane.step(1000, 0, True, n == 0)
    assert chain.loop_register() >> 16 & 3 == 0


# CORRELATOR AND ERROR DETECTOR

def synthetic_capture(lag, phase_turns, seed=9, rms=5000):
    signal = band_limited(4096, rms=rms, seed=seed)
    observed = fractional_delay(signal, lag) * np.exp(2j * np.pi * phase_turns)
    reference = to_samples(signal[200:1224])
    observation = to_samples(observed[200:1224])
    return reference, observation


def measured(reference, observation, unit=None):
    """Result of a capture, after a first one that sets the common offset to zero."""
    unit = unit or MeasurementUnit()
    if not unit.offset_valid:
        unit.complete(0, reference, observation, 0, 0)
    return unit.complete(0, reference, observation, 0, 0)


@pytest.mark.parametrize("lag, phase_turns", [(5.3, 40 / 360), (9.75, -0.3), (1.0, 0.5), (13.5, 0.0)])
def test_synthetic_capture(lag, phase_turns):
    reference, observation = synthetic_capture(lag, phase_turns)
    result = measured(reference, observation)
    assert result.code == model.SENT
    expected_lags = {math.floor(lag), math.ceil(lag)} if lag % 1 == 0.5 else {round(lag)}
    assert result.peak_lag in expected_lags

    lags = np.array([complex(re, im) for re, im in result.lags]) * 1024
    powers = np.abs(lags) ** 2
    k = result.peak_lag
    fraction = (powers[k + 1] - powers[k - 1]) / (2 * (2 * powers[k] - powers[k - 1] - powers[k + 1]))
    assert abs(result.fraction - 4096 * fraction) <= 2
    assert abs(result.delay / 4096 - lag) < 0.1

    exact = np.angle(lags[k]) / (2 * np.pi) * 65536
    assert abs(model.signed(result.phase - round(exact), 16)) <= 3
    assert abs(model.signed(result.phase - round(phase_turns * 65536), 16)) < ONE_DEGREE


def test_correlation_of_known_vectors():
    reference = [(1000, 0)] * 1024
    observation = [(0, 1000)] * 1024
    lags = model.correlate(observation, reference)
    assert lags == [(0, (1009 * 1000 * 1000) >> 10)] * 16
    reference = [(-32768, -32768)] * 1024
    lags = model.correlate(reference, reference)
    assert lags[0] == ((1009 * 2 * 32768 * 32768) >> 10, 0)
    assert lags[0][0] < 1 << 31


def test_cordic_phase_against_atan2():
    rng = np.random.default_rng(10)
    vectors = [(int(x), int(y)) for x, y in rng.integers(-(1 << 31), 1 << 31, size=(2000, 2))]
    vectors += [(1 << 30, 0), (-(1 << 30), 0), (0, 1 << 30), (0, -(1 << 30)),
                ((1 << 31) - 1, (1 << 31) - 1), (-(1 << 31), -(1 << 31)), (-(1 << 31), 1)]
    for x, y in vectors:
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs(model.signed(model.cordic_phase(x, y) - round(exact), 16)) <= 3
    assert model.cordic_phase(-(1 << 30), 0) == 0x8000
    assert model.CORDIC_ANGLES[0] == 8192


def test_all_zero_reference():
    reference, observation = [(0, 0)] * 1024, synthetic_capture(5.0, 0.0)[1]
    unit = MeasurementUnit()
    assert measured(reference, observation, unit=unit).code == model.FAIL_REF_ENERGY
    unit.ref_energy_min = 0
    assert unit.complete(0, reference, observation, 0, 0).code == model.FAIL_PEAK
    unit.peak_min = 0
    assert unit.complete(0, reference, observation, 0, 0).code == model.FAIL_EDGE
    assert unit.failed == 3 and unit.sent == 0


def test_invalid_reference_sample():
    reference, observation = synthetic_capture(5.0, 0.0)
    flags = [True] * 1024
    flags[700] = False
    unit = MeasurementUnit()
    unit.complete(0, reference, observation, 0, 0)
    assert unit.complete(0, reference, observation, 0, 0, flags).code == model.FAIL_REF_INVALID


@pytest.mark.parametrize("value", [32767, -32768])
def test_clipped_observation(value):
    reference, observation = synthetic_capture(5.0, 0.0)
    observation[512] = (observation[512][0], value)
    assert measured(reference, observation).code == model.FAIL_CLIP


@pytest.mark.parametrize("lag", [0.1, 14.8])
def test_peak_at_edge_lag(lag):
    reference, observation = synthetic_capture(lag, 0.2)
    result = measured(reference, observation)
    assert result.code == model.FAIL_EDGE
    assert result.peak_lag in (0, 15)


def test_tie_takes_lowest_lag():
    powers = [5, 9, 9, 1, 9] + [0] * 11
    assert model.peak_lag(powers) == 1
    powers = [9] + [1] * 14 + [9]
    assert model.peak_lag(powers) == 0
    assert model.peak_fraction([4, 9, 9], 1)[2] == 2048
    assert model.peak_fraction([9, 9, 4], 1)[2] == -2048
    flat = [(1000, -1000)] * 1024
    result = measured(flat, flat)
    assert result.code == model.FAIL_EDGE and result.peak_lag == 0


def test_denominator_positive_at_every_interior_peak():
    rng = np.random.default_rng(11)
    for _ in range(2000):
        powers = [int(p) for p in rng.integers(0, 4, size=16)]
        k = model.peak_lag(powers)
        if 1 <= k <= 14:
            assert model.peak_fraction(powers, k)[1] > 0
    assert model.peak_fraction([9, 4, 9], 1) == (0, -10, None)


def test_thresholds():
    reference, observation = synthetic_capture(5.0, 0.0, rms=1000)
    unit = MeasurementUnit()
    result = measured(reference, observation, unit=unit)
    assert result.code == model.SENT
    unit.ref_energy_min = result.energy + 1
    assert unit.complete(0, reference, observation, 0, 0).code == model.FAIL_REF_ENERGY
    unit.ref_energy_min = result.energy
    unit.peak_min = result.peak_power + 1
    assert unit.complete(0, reference, observation, 0, 0).code == model.FAIL_PEAK


# TIME STAMPS AND COMMON OFFSET

def test_first_measurement_sets_offset_only():
    reference, observation = synthetic_capture(5.3, 0.1)
    unit = MeasurementUnit()
    result = unit.complete(3, reference, observation, 0xFFF0, 0x0123)
    assert result.code == model.OFFSET_SET and result.delay is None
    assert unit.common_offset_register() == (0x0123 - 0xFFF0) & 0xFFFF | 1 << 16
    assert unit.sent == 0 and unit.failed == 0
    assert unit.status_register() >> 8 & 0xF == model.OFFSET_SET
    result = unit.complete(3, reference, observation, 0xFFF0 + 40, 0x0123 + 40)
    assert result.code == model.SENT and result.stamp == 0


def capture_pair(lag, reference_start, observation_start, signal):
    observed = fractional_delay(signal, lag)
    reference = to_samples(signal[reference_start:reference_start + 1024])
    observation = to_samples(observed[observation_start:observation_start + 1024])
    return reference, observation


def test_observation_reset_does_not_move_later_measurements():
    signal = band_limited(4096, seed=12)
    unit = MeasurementUnit()
    obs_counter = 7000

    def capture(start, counter_base):
        reference, observation = capture_pair(6.4, start, start + 2, signal)
        return unit.complete(1, reference, observation, start, counter_base + start + 2)

    assert capture(100, obs_counter).code == model.OFFSET_SET
    before = capture(1300, obs_counter)

    unit.observation_reset()
    obs_counter = -2500
    assert capture(2500, obs_counter).code == model.OFFSET_SET
    after = capture(1300, obs_counter)
    assert before.code == after.code == model.SENT
    assert before.delay == after.delay


def test_later_observation_start_gives_same_delay():
    signal = band_limited(4096, seed=13)
    unit = MeasurementUnit()
    reference, observation = capture_pair(6.4, 500, 500, signal)
    unit.complete(0, reference, observation, 500, 900)
    result = unit.complete(0, reference, observation, 500, 900)
    reference, later = capture_pair(6.4, 500, 501, signal)
    shifted = unit.complete(0, reference, later, 500, 901)
    assert shifted.peak_lag == result.peak_lag - 1
    assert shifted.delay == result.delay


def test_invalidated_offset_is_set_again():
    reference, observation = synthetic_capture(5.0, 0.0)
    unit = MeasurementUnit()
    unit.complete(0, reference, observation, 10, 20)
    unit.invalidate_offset()
    assert unit.complete(0, reference, observation, 10, 30).code == model.OFFSET_SET
    assert unit.offset == 20
    unit.core_reset()
    assert not unit.offset_valid


def test_range_check():
    reference, observation = synthetic_capture(5.0, 0.0)
    unit = MeasurementUnit()
    unit.complete(0, reference, observation, 0, 0)
    assert unit.complete(0, reference, observation, 0, 115).code == model.SENT
    assert unit.complete(0, reference, observation, 0, 116).code == model.FAIL_RANGE
    assert unit.complete(0, reference, observation, 0, -125).code == model.SENT
    assert unit.complete(0, reference, observation, 0, -126).code == model.FAIL_RANGE


def test_refusals():
    unit = MeasurementUnit()
    assert unit.request(4, pending=True, lane_aligned=False) == model.REFUSED_PENDING
    assert unit.request(4, last_valid=False, capture_busy=True) == model.REFUSED_INVALID
    assert unit.request(4, buffer_free=False) == model.REFUSED_BUSY
    assert unit.request(4) is None
    assert unit.refused == 3
    unit.abandon(4)
    assert unit.status_register() >> 8 == model.ABANDONED | 4 << 8
