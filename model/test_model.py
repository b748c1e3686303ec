"""Property tests of the reference model, run by pytest or directly."""

import copy
import math
import os
import random
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import tsa_model as model  # noqa: E402

CORDIC_GAIN = 4 / 8 * math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(14))


def tone_run(hz, taps=8, amplitude=1000, frames=48, registers=None):
    words = model.bank_words(make_cases.kaiser_prototype(taps, 5.0), taps) + [0] * 56
    samples = [round(amplitude * math.cos(2 * math.pi * hz / make_cases.SAMPLE_RATE * n))
               for n in range(8 * frames)]
    return model.run(samples, [False] * len(samples), words, [0] * 64,
                     registers or make_cases.registers(0), taps)


# arithmetic

def test_zero_frame_phase():
    assert model.cordic(0, 0) == (0, 18181)
    assert model.ZERO_PHASE == 18181


def test_branch_outputs_match_numpy():
    rng = np.random.default_rng(1)
    for taps in range(6, 10):
        prototype = [int(v) for v in rng.integers(-8192, 8192, 16 * taps)]
        samples = [int(v) for v in rng.integers(-2048, 2048, 8 * 40)]
        for frame in (0, 1, 7, 39):
            padded = np.concatenate([np.zeros(16 * taps, dtype=np.int64),
                                     np.array(samples, dtype=np.int64)])
            newest = 8 * frame + 7 + 16 * taps
            for p, value in enumerate(model.branch_outputs(prototype, samples, frame, taps)):
                indices = p + 16 * np.arange(taps)
                total = int(np.dot(np.array(prototype)[indices], padded[newest - indices]))
                assert value == max(-(1 << 17), min((1 << 17) - 1, total // 1024))


def test_branch_saturation():
    taps = 9
    prototype = [8191] * (16 * taps)
    samples = [2047] * (8 * 30)
    assert set(model.branch_outputs(prototype, samples, 29, taps)) == {(1 << 17) - 1}
    assert set(model.branch_outputs(prototype, [-2048] * 240, 29, taps)) == {-(1 << 17)}


def test_dft_matches_float():
    rng = np.random.default_rng(2)
    for trial in range(200):
        branches = [int(v) for v in rng.integers(-(1 << 17), 1 << 17, 16)]
        frame = trial % 4
        # inverse DFT sign, scaled by 16 / 4
        spectrum = np.fft.ifft(np.array(branches, dtype=float)) * 16 / 4
        # each twiddle is within half an LSB of 2^14 cos and sin
        tolerance = 1 + sum(abs(v) for v in branches) * 0.5 / 65536
        outputs = model.channel_outputs(branches, frame)
        for k in model.CHANNELS:
            real, imaginary = outputs[k]
            sign = -1 if k & frame & 1 else 1
            assert abs(real - sign * spectrum[k].real) <= tolerance
            assert abs(imaginary - sign * spectrum[k].imag) <= tolerance
            assert -(1 << 19) <= real < 1 << 19 and -(1 << 19) <= imaginary < 1 << 19


def test_cordic_phase_and_magnitude():
    # The rounded angle table and the last step's residue leave up to about
    # 3.8 LSB, so the bound here is 4 LSB and not 2.
    rng = random.Random(3)
    errors = []
    for _ in range(20000):
        radius = rng.uniform(1 << 12, (1 << 19) - 1)
        angle = rng.uniform(-math.pi, math.pi)
        real = max(-(1 << 19), min((1 << 19) - 1, round(radius * math.cos(angle))))
        imaginary = max(-(1 << 19), min((1 << 19) - 1, round(radius * math.sin(angle))))
        magnitude, phase = model.cordic(real, imaginary)
        exact = math.atan2(imaginary, real) / (2 * math.pi) * 65536
        error = (phase - exact + 32768) % 65536 - 32768
        errors.append(abs(error))
        size = math.hypot(real, imaginary)
        assert abs(magnitude - CORDIC_GAIN * size) <= 2 + 2e-4 * size
        assert 0 <= magnitude < 1 << 20
    assert max(errors) <= 4
    assert sum(errors) / len(errors) < 1.5
    assert abs(CORDIC_GAIN - 0.823) < 1e-3


def test_cordic_axes():
    size = 300000
    for real, imaginary, phase in ((size, 0, 0), (-size, 0, 32768),
                                   (0, size, 16384), (0, -size, 49152)):
        magnitude, result = model.cordic(real, imaginary)
        assert abs(model.to_signed(result - phase, 16)) <= 4
        assert abs(magnitude - CORDIC_GAIN * size) <= 2 + 2e-4 * size


# channels and tracking

def test_centre_tone_tracked():
    for taps in range(6, 10):
        for k in model.CHANNELS:
            result = tone_run(k * make_cases.CHANNEL_SPACING, taps)
            for frame in result.frames[2 * taps + 4:]:
                assert frame.channel == k
                assert abs(frame.frequency - k * 32768) <= 3
                expected = CORDIC_GAIN * 1000 / 2 * sum(make_cases.kaiser_prototype(taps, 5.0)) / 4096
                assert abs(frame.magnitude - expected) < 0.01 * expected


def test_offset_tone_reads_its_offset():
    for k, offset in ((1, 1e6), (3, 12e6), (3, -12e6), (6, -30e6)):
        hz = k * make_cases.CHANNEL_SPACING + offset
        expected = k * 32768 + round(offset / make_cases.FREQUENCY_UNIT)
        assert make_cases.reading(hz, k) == expected
        # a difference of two CORDIC phases, each within 4 LSB
        for frame in tone_run(hz).frames[24:]:
            assert frame.channel == k
            assert abs(frame.frequency - expected) <= 8


def test_crossover_frequency_continuous():
    # One LSB off a crossover and with HANDOFF_RATIO at 1, rounding noise
    # alone hands a stationary tone back and forth between the two channels.
    handoffs = 0
    for lower in range(1, 7):
        for delta in (-1, 1):
            crossover = lower * 32768 + 16384 + delta
            hz = crossover * make_cases.FREQUENCY_UNIT
            frames = tone_run(hz, frames=160, registers=make_cases.registers(0, ratio=0x10)).frames
            for frame in frames[24:]:
                below = lower * 32768 + frame.readings.difference[lower]
                above = (lower + 1) * 32768 + frame.readings.difference[lower + 1]
                assert abs(below - above) <= 16
                assert frame.channel in (lower, lower + 1)
                assert abs(frame.frequency - crossover) <= 16
                if frame.handoff:
                    handoffs += 1
                    assert abs(frame.frequency - frames[frame.frame - 1].frequency) <= 16
    assert handoffs >= 10


def readings(magnitudes, differences):
    magnitude = [0] + list(magnitudes)
    difference = [0] + list(differences)
    passing = [False] + [model.passes(m, d, 100) for m, d in zip(magnitudes, differences)]
    return model.Readings(magnitude, [0] * 8, difference, passing)


def test_pass_boundaries():
    assert model.passes(100, -16384, 100)
    assert model.passes(100, 16383, 100)
    assert not model.passes(100, 16384, 100)
    assert not model.passes(100, -16385, 100)
    assert not model.passes(99, 0, 100)


def test_tracker_rules():
    settings = model.Settings(make_cases.registers(0, threshold=100, ratio=0x40))
    stitch = [(0xABC << 16) | (8 * a + b) * 0x101 for a in range(8) for b in range(8)]
    tracker = model.Tracker(settings, stitch)

    # ties go to the lower channel
    assert not tracker.step(readings([0, 500, 0, 500, 0, 0, 0], [0] * 7))
    assert tracker.channel == 2 and tracker.offset == 0

    # held up to 3/8 turn, then a handoff adds the entry
    assert not tracker.step(readings([0, 500, 490, 0, 0, 0, 0], [0, -24576, 0, 0, 0, 0, 0]))
    assert tracker.channel == 2
    assert tracker.step(readings([0, 500, 490, 0, 0, 0, 0], [0, -24577, 0, 0, 0, 0, 0]))
    assert tracker.channel == 3 and tracker.offset == stitch[8 * 2 + 3]

    # held at exactly the threshold, then lost below it
    assert not tracker.step(readings([0, 0, 100, 0, 0, 0, 0], [0] * 7))
    assert tracker.channel == 3
    assert not tracker.step(readings([0, 0, 99, 0, 0, 0, 0], [0] * 7))
    assert tracker.channel == 0
    tracker.step(readings([0, 0, 400, 0, 0, 0, 0], [0] * 7))
    assert tracker.channel == 3 and tracker.offset == 0

    # ratio rule, exactly 4 times is not enough
    assert not tracker.step(readings([0, 0, 400, 1600, 0, 0, 0], [0] * 7))
    assert tracker.step(readings([0, 0, 400, 1601, 0, 0, 0], [0] * 7))
    assert tracker.channel == 4

    # loss, then acquisition clears the offset
    assert not tracker.step(readings([0] * 7, [0] * 7))
    assert tracker.channel == 0
    assert not tracker.step(readings([0, 0, 0, 0, 0, 300, 0], [0] * 7))
    assert tracker.channel == 6 and tracker.offset == 0


def only(channel, magnitude=500):
    return readings([magnitude if k == channel else 0 for k in model.CHANNELS], [0] * 7)


def test_stitch_entry_bits():
    # A handoff from 2 to 3 adds 2^b and one back adds 2^11 - 2^b, which
    # leaves a tie that must round up. Without bit b the first phase is lost
    # for b >= 11 and the tie falls short for b <= 26.
    settings = model.Settings(make_cases.registers(0, threshold=100))
    for bit in range(model.OFFSET_BITS):
        stitch = [0] * 64
        stitch[8 * 2 + 3] = 1 << bit
        stitch[8 * 3 + 2] = ((1 << 11) - (1 << bit)) & model.OFFSET_MASK
        tracker = model.Tracker(settings, stitch)
        tracker.step(only(2))
        assert tracker.step(only(3))
        first = 1 if bit == 11 else (1 << bit) >> 12
        assert model.rounded_offset(tracker.offset) == first, bit
        assert tracker.step(only(2))
        assert tracker.offset == 1 << 11
        assert model.rounded_offset(tracker.offset) == 1, bit


def test_rounded_offset():
    assert model.rounded_offset(0x7FF) == 0
    assert model.rounded_offset(0x800) == 1
    assert model.rounded_offset(0x17FF) == 1
    assert model.rounded_offset(0x1800) == 2
    assert model.rounded_offset(0xFFFF7FF) == 0xFFFF
    assert model.rounded_offset(0xFFFF800) == 0
    assert model.rounded_offset(model.OFFSET_MASK) == 0


def test_ratio_case():
    case = make_cases.build("ratio")
    hop = next(f.frame for f in case.result.frames if f.marker)
    tail = case.result.frames[hop + 24:]
    assert all(f.channel == 3 for f in tail)
    assert sum(f.handoff for f in case.result.frames[hop:]) == 1
    megahertz = 1e6 / make_cases.FREQUENCY_UNIT
    tracked = make_cases.reading(247.5e6, 3)
    assert all(abs(f.frequency - tracked) < 0.1 * megahertz for f in tail)

    control, threshold = case.registers[:2]
    without = case.run(make_cases.registers(1, threshold=threshold, ratio=0))
    kept = without.frames[hop - 8:]
    assert all(f.channel == 2 for f in kept)
    # 97.5 MHz above channel 2 is past half a turn, so channel 2 reads the
    # alias at -0.35 turn and reports 97.5 MHz
    stuck = make_cases.reading(247.5e6, 2)
    assert abs(stuck * make_cases.FREQUENCY_UNIT - 97.5e6) < 0.01e6
    # channel 2 sees only the weak leakage, so single readings scatter by
    # up to about 0.5 MHz
    reported = [f.frequency for f in without.frames[hop + 24:]]
    assert abs(sum(reported) / len(reported) - stuck) < 0.5 * megahertz
    assert all(abs(value - stuck) < 3 * megahertz for value in reported)


def test_crossover_tone_stays():
    case = make_cases.build("crossover")
    frames = case.result.frames
    two_tones = next(f.frame for f in frames if f.marker and f.frame > 200)
    channels = {f.channel for f in frames[2 * case.taps + 4:two_tones]}
    assert len(channels) == 1 and channels <= {1, 2}
    assert not any(f.handoff for f in frames[2 * case.taps + 4:two_tones])

    # each step reads at its own frequency on average, single readings
    # scatter by a few tens of LSB with the noise
    crossover = 3 * 16384
    step_up = next(f.frame for f in frames if f.marker)
    step_down = (step_up + two_tones) // 2
    for start, stop, delta in ((2 * case.taps + 4, step_up, 0), (step_up, step_down, 3),
                               (step_down, two_tones, -3)):
        reported = [f.frequency for f in frames[start + 4:stop]]
        assert abs(sum(reported) / len(reported) - crossover - delta) < 4

    assert any(f.settled for f in frames[:two_tones])
    assert frames[-1].timeout and not frames[-1].settled


def test_handoff_phase_continuity():
    case = make_cases.build("handoff")
    frames = case.result.frames
    lost = next(f.frame for f in frames[1:] if frames[f.frame - 1].channel and not f.channel)
    handoffs = [f for f in frames[1:lost] if f.handoff]
    assert len(handoffs) >= 3
    assert {f.frame % 2 for f in handoffs} == {0, 1}
    for frame in handoffs:
        before = frames[frame.frame - 1]
        t = frame.channel
        step = frame.readings.difference[t] + 32768 * (t & 1)
        assert abs(model.to_signed(frame.phase - before.phase - step, 16)) < 400
        # the sweep moves 17 LSB a frame there, and the weaker channel's
        # reading scatters by a few tens more
        assert abs(frame.frequency - before.frequency) < 96
    acquired = next(f for f in frames[lost:] if f.channel)
    assert not acquired.handoff
    assert acquired.phase == model.bandpass_phase(
        acquired.readings.phase[acquired.channel], acquired.channel, acquired.frame)


def half_up(offset):
    return ((offset + (1 << 11)) >> 12) & 0xFFFF


def truncated(offset):
    return (offset >> 12) & 0xFFFF


def ties_down(offset):
    return ((offset + (1 << 11) - 1) >> 12) & 0xFFFF


def ties_away(offset):
    value = model.to_signed(offset, 28)
    if value >= 0:
        return half_up(value)
    return -half_up(-value) & 0xFFFF


def stuck(bit, level):
    if level:
        return lambda value: value | (1 << bit)
    return lambda value: value & ~(1 << bit)


def same(value):
    return value


def replayed_records(case, entry=same, register=same, rounding=half_up):
    """Live records of the case with the offset built as given.

    The tracker's decisions are the model's. entry acts on each entry read by
    a handoff, register on each value that enters the offset register.
    """
    records = []
    offset = 0
    previous = 0
    for frame in case.result.frames:
        t = frame.channel
        if t and not previous:
            offset = register(0)
        elif frame.handoff:
            offset = register((offset + entry(case.stitch[8 * previous + t])) & model.OFFSET_MASK)
        previous = t
        replayed = copy.copy(frame)
        if t:
            replayed.phase = (model.bandpass_phase(frame.readings.phase[t], t, frame.frame)
                              + rounding(offset)) & 0xFFFF
        records.append(model.live_record(frame.frame, replayed))
    return records


def offset_faults():
    """Faults of the offset path as (name, entry, register, rounding)."""
    faults = []
    for bit in range(model.OFFSET_BITS):
        for level in (0, 1):
            faults.append((f"entry bit {bit} stuck at {level}", stuck(bit, level), same, half_up))
            faults.append((f"offset bit {bit} stuck at {level}", same, stuck(bit, level),
                           half_up))
    faults.append(("truncation", same, same, truncated))
    faults.append(("ties rounded down", same, same, ties_down))
    faults.append(("ties rounded away from zero", same, same, ties_away))
    for width in range(16, 28):
        low = (1 << (28 - width)) - 1
        faults.append((f"offset of {width} bits", lambda value, low=low: value & ~low, same,
                       half_up))
    faults.append(("entries rounded to 16 bits",
                   lambda value: ((value + (1 << 11)) >> 12 << 12) & model.OFFSET_MASK, same,
                   half_up))
    return faults


def test_rounding_faults():
    assert ties_down(0x800) == 0 and ties_down(0x801) == 1
    assert ties_away(0x800) == 1 and ties_away(0xFFFF800) == 0xFFFF
    assert ties_away(0xFFFF801) == 0 and ties_away(0xFFFF7FF) == 0xFFFF
    assert truncated(0xFFF) == 0 and half_up(0xFFFF800) == 0


def test_handoff_loops():
    # Eight loops from channel 3 through 2 and 5, then a tail through 5, 2,
    # 3, 2 and 5 that stops on 0x7FF, the tie 0x800 and the negative tie.
    case = make_cases.build("handoff")
    frames = case.result.frames
    acquired = max(f.frame for f in frames[1:] if f.channel and not frames[f.frame - 1].channel)
    assert all(f.channel for f in frames[acquired:])
    handoffs = [f for f in frames[acquired:] if f.handoff]
    loop = make_cases.LOOP_CHANNELS
    route = [loop[(i + 1) % 3] for i in range(3 * make_cases.LOOPS)]
    route += make_cases.TAIL_CHANNELS
    assert [f.channel for f in handoffs] == route
    assert frames[acquired].channel == loop[0]

    # the loop step varies the low byte of the offset at every loop
    closing = [f.offset for f in handoffs[2:3 * make_cases.LOOPS:3]]
    assert len({offset & 0xFF for offset in closing}) == make_cases.LOOPS
    tail = handoffs[3 * make_cases.LOOPS:]
    for frame, stop in zip(tail, make_cases.TAIL_STOPS):
        if stop is not None:
            assert frame.offset == stop
    last = frames[-1]
    assert last.offset == 0xFFFF800 and last.frame - tail[-1].frame >= 6
    assert last.phase == model.bandpass_phase(last.readings.phase[5], 5, last.frame)


def test_handoff_faults():
    # Every stuck bit of the entries and of the offset register, each wrong
    # rounding and each narrower offset must change a live record.
    case = make_cases.build("handoff")
    assert replayed_records(case) == case.result.live
    faults = offset_faults()
    assert len(faults) == 4 * model.OFFSET_BITS + 3 + 13
    missed = [name for name, entry, register, rounding in faults
              if replayed_records(case, entry, register, rounding) == case.result.live]
    assert not missed, missed


def test_neighbour_entries_antisymmetric():
    for name in make_cases.CASE_NAMES:
        case = make_cases.build(name)
        for lower in range(1, 7):
            assert (case.stitch[8 * lower + lower + 1] + case.stitch[8 * (lower + 1) + lower]
                    ) & model.OFFSET_MASK == 0, (name, lower)


def test_rounding_case():
    # Every bin sum that can be odd lies at -1 modulo 2^16 in a dumped frame
    # of each parity, where one LSB more would change the channel word of
    # the history.
    case = make_cases.build("rounding")
    result = case.result
    prototype = model.bank_prototype(case.words, make_cases.ROUNDING_BANK, case.taps)
    assert prototype == [1024] * 16 + [0] * (16 * (case.taps - 1))
    oldest = result.freeze_frame - 127
    reached = set()
    for m in range(oldest, result.freeze_frame + 1):
        branches = model.branch_outputs(prototype, case.stream.samples, m, case.taps)
        for k in model.CHANNELS:
            sums = []
            for table in (model.TWIDDLE_COS, model.TWIDDLE_SIN):
                sums.append(sum(value * (-1 if k * p % 16 >= 8 else 1) * table[k * p % 8]
                                for p, value in enumerate(branches)))
            if k == 4:
                assert all(total % (1 << 14) == 0 for total in sums)
            sign = -1 if k & m & 1 else 1
            word = model.unpack(model.CHANNEL_WORD_FIELDS, result.history[8 * (m - oldest) + k])
            magnitude, phase = model.cordic(sign * (sums[0] >> 16), sign * (sums[1] >> 16))
            assert (word["magnitude"], word["phase"]) == (magnitude >> 1, phase)
            for part in (0, 1):
                if sums[part] % (1 << 16) != (1 << 16) - 1:
                    continue
                raised = list(sums)
                raised[part] += 1
                changed = model.cordic(sign * (raised[0] >> 16), sign * (raised[1] >> 16))
                if (changed[0] >> 1, changed[1]) != (magnitude >> 1, phase):
                    reached.add((k, part == 1, m % 2))
    assert reached == {(k, imaginary, parity) for k, imaginary in make_cases.floor_edge_sums()
                       for parity in (0, 1)}
    assert len(reached) == 24

    # the tone after the patterns is acquired, settles and triggers the dump
    marker = next(f for f in result.frames if f.marker)
    assert result.trigger_frame == marker.frame
    assert all(f.channel == 3 for f in result.frames[marker.frame + 2:])
    assert result.frames[-1].settled


# settling and history

def test_settling_and_history():
    case = make_cases.build("workload")
    result = case.result
    marker = next(f for f in result.frames if f.marker)
    assert marker.frame >= 128 and marker.marker_position == 5
    assert len(result.frames) - marker.frame >= 300
    hop = next(f for f in result.frames[marker.frame:] if f.handoff)
    assert hop.channel - result.frames[hop.frame - 1].channel >= 3
    target, window = case.registers[3:5]
    assert target == make_cases.reading(385e6, 5)
    settled = next(f for f in result.frames if f.settled)
    assert result.settle_time == settled.frame - marker.frame
    assert result.settle_register == 0x10000 | result.settle_time
    assert all(f.settled for f in result.frames[settled.frame:])
    assert abs(settled.frequency - target) <= window

    # the error decays, so the worst reading of each 40 frames shrinks
    errors = [abs(f.frequency - target) for f in result.frames[hop.frame:settled.frame]]
    worst = [max(errors[start:start + 40]) for start in range(0, len(errors) - 39, 40)]
    assert len(worst) >= 3 and worst == sorted(worst, reverse=True)

    assert result.trigger_frame == marker.frame
    assert result.freeze_frame == marker.frame + case.registers[7]
    assert len(result.history) == 1024
    oldest = result.freeze_frame - 127
    assert oldest < marker.frame and hop.frame <= result.freeze_frame
    # A history record is sent only in the two clk_fab cycles of a frame that
    # neither carry nor precede a live record, so the dump needs 512 frames.
    assert len(result.frames) - result.freeze_frame > 512
    for index, word in enumerate(result.history):
        frame = result.frames[oldest + index // 8]
        fields = model.unpack(model.TRACKER_WORD_FIELDS, word)
        assert fields["type"] == 1 and fields["word"] == index % 8
        assert fields["frame"] == frame.frame % 128
        if index % 8 == 0:
            live = model.unpack(model.LIVE_FIELDS, result.live[frame.frame])
            for name in ("channel", "settled", "timeout", "marker", "marker_position",
                         "phase", "frequency"):
                assert fields[name] == live[name]
            assert fields["magnitude"] == frame.magnitude >> 11
        else:
            channel = model.unpack(model.CHANNEL_WORD_FIELDS, word)
            k = index % 8
            assert channel["magnitude"] == frame.readings.magnitude[k] >> 1
            assert model.to_signed(channel["difference"], 16) == frame.readings.difference[k]


def test_settling_dwell_and_timeout():
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=0,
                                                   timeout=3))
    assert settings.settle_dwell == 1
    settling = model.Settling(settings)

    # nothing before the first marker
    settling.step(False, 1, 1000)
    assert not settling.settled

    # timeout once the age reaches SETTLE_TIMEOUT
    settling.step(True, 1, 2000)
    settling.step(False, 1, 2000)
    settling.step(False, 1, 2000)
    assert not settling.timeout
    settling.step(False, 1, 2000)
    assert settling.timeout and settling.age == 3

    # settling after the timeout keeps both flags
    settling.step(False, 1, 1010)
    assert settling.settled and settling.timeout and settling.settle_time == 4

    assert settling.register == 0x30004

    # a marker clears them and the time
    settling.step(True, 0, 0)
    assert not settling.settled and not settling.timeout and settling.age == 0
    assert settling.register == 0


def test_settle_time_register():
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=3,
                                                   timeout=100))
    settling = model.Settling(settings)

    # time 0 from the marker until the check settles, then the distance
    settling.step(True, 1, 1000)
    settling.step(False, 1, 1000)
    assert settling.register == 0
    settling.step(False, 1, 1000)
    assert settling.register == 0x10002

    # markers in two consecutive frames: the second restarts the check
    settling.step(True, 1, 1000)
    assert settling.register == 0
    settling.step(True, 1, 1000)
    settling.step(False, 1, 1000)
    assert settling.register == 0
    settling.step(False, 1, 1000)
    assert settling.register == 0x10002

    # a check that settles in its marker frame reads time 0 with the flag
    settling.settings.settle_dwell = 1
    settling.step(True, 1, 1000)
    assert settling.register == 0x10000

    # a timeout keeps the time at 0
    settling.settings.settle_timeout = 2
    settling.step(True, 1, 2000)
    settling.step(False, 1, 2000)
    settling.step(False, 1, 2000)
    assert settling.register == 0x20000


def test_timeout_off():
    # SETTLE_TIMEOUT 0: a check far from its target runs on without a timeout
    # and settles whenever it comes within the window
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=2, timeout=0))
    settling = model.Settling(settings)
    settling.step(True, 1, 5000)
    for _ in range(3000):
        settling.step(False, 1, 5000)
        assert not settling.timeout and not settling.settled
    assert settling.age == 3000
    settling.step(False, 1, 1000)
    settling.step(False, 1, 1000)
    assert settling.register == 0x10000 | 3002

    # the age still stops at 0xFFFF
    settling.step(True, 1, 5000)
    for _ in range(70000):
        settling.step(False, 1, 5000)
    assert settling.age == 0xFFFF and not settling.timeout


def test_timeout_written_during_check():
    # A new value holds from the next frame on. Written before the frame in
    # which the timeout is due, 0 keeps it off. Written after, the flag stays.
    for late, flagged in ((False, False), (True, True)):
        settings = model.Settings(make_cases.registers(0, target=1000, window=10, timeout=4))
        settling = model.Settling(settings)
        settling.step(True, 1, 5000)
        for age in range(1, 4 + late):
            settling.step(False, 1, 5000)
            assert settling.timeout == (age >= 4)
        settings.settle_timeout = 0
        for _ in range(100):
            settling.step(False, 1, 5000)
        assert settling.timeout == flagged

    # a nonzero value reached long ago flags the first frame that uses it
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, timeout=0))
    settling = model.Settling(settings)
    settling.step(True, 1, 5000)
    for _ in range(50):
        settling.step(False, 1, 5000)
    settings.settle_timeout = 1
    settling.step(False, 1, 5000)
    assert settling.timeout and settling.register == 0x20000


def test_restarted_flag():
    def fresh(**values):
        settings = model.Settings(make_cases.registers(0, target=1000, window=10, **values))
        return model.Settling(settings)

    # the first marker finds no check
    settling = fresh(dwell=3)
    settling.step(True, 1, 5000)
    assert not settling.restarted

    # markers in two consecutive frames, the first not settled
    settling.step(True, 1, 5000)
    assert settling.restarted

    # sticky until a clear, and a restart in the frame of the clear is kept
    settling.step(False, 1, 5000)
    assert settling.restarted
    settling.clear()
    assert not settling.restarted
    settling.clear()
    settling.step(True, 1, 5000)
    assert settling.restarted

    # markers in two consecutive frames, the first settled in its own frame
    settling = fresh(dwell=1)
    settling.step(True, 1, 1000)
    assert settling.settled
    settling.step(True, 1, 1000)
    assert not settling.restarted

    # a check that timed out is not open
    settling = fresh(dwell=8, timeout=2)
    settling.step(True, 1, 5000)
    settling.step(False, 1, 5000)
    settling.step(False, 1, 5000)
    assert settling.timeout
    settling.step(True, 1, 5000)
    assert not settling.restarted

    # a marker in the frame in which the channelizer restarts, and one in
    # the frame after a restart without a marker
    for restart_frame_marker in (True, False):
        settling = fresh(dwell=8)
        settling.step(True, 1, 5000)
        settling.step(False, 1, 5000)
        settling.step(restart_frame_marker, 1, 5000, restart=True)
        assert settling.active == restart_frame_marker
        if not restart_frame_marker:
            settling.step(True, 1, 5000)
        assert not settling.restarted

    # with SETTLE_TIMEOUT 0 a check that never settles stays open
    settling = fresh(dwell=8, timeout=0)
    settling.step(True, 1, 5000)
    for _ in range(5000):
        settling.step(False, 1, 5000)
    assert not settling.restarted
    settling.step(True, 1, 5000)
    assert settling.restarted


def test_restart_in_first_record():
    # The channelizer restarts in the frame of its first live record after a
    # start. That frame ends the check that was running, clears the flags
    # and keeps the time. A marker in it begins a check, which the next
    # marker finds open.
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=3, timeout=0))
    settling = model.Settling(settings)
    settling.step(True, 1, 1000)
    settling.step(False, 1, 1000)
    settling.step(False, 1, 1000)
    assert settling.register == 0x10002
    settling.step(False, 1, 5000, restart=True)
    assert not settling.active and settling.register == 0x00002

    settling.step(True, 1, 5000)
    settling.step(False, 1, 5000)
    settling.step(True, 1, 5000, restart=True)
    assert settling.active and not settling.restarted and settling.register == 0
    settling.step(True, 1, 5000)
    assert settling.restarted


def test_markers_without_record():
    # Frames without a live record, while stopped and between a start and
    # its first record, never reach the check. Their markers start nothing,
    # and SETTLE_TIME keeps its value and flags until the restart.
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=4, timeout=0))
    settling = model.Settling(settings)
    settling.step(True, 1, 1000)
    for _ in range(3):
        settling.step(False, 1, 1000)
    assert settling.register == 0x10003
    for marker in (True, False, True, True):
        settling.step(marker, 0, 0, recorded=False)
    assert settling.register == 0x10003 and not settling.restarted
    settling.step(False, 1, 5000, restart=True)
    assert settling.register == 0x00003 and not settling.active
    settling.step(True, 1, 5000)
    assert not settling.restarted
    settling.step(True, 1, 5000)
    assert settling.restarted


def test_restarted_with_frame_flags():
    # A marker that restarts an open check and settles in its own frame
    # sets bit 11 in the same frame update as the settled flag
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=1, timeout=0))
    settling = model.Settling(settings)
    settling.step(True, 1, 5000)
    settling.step(False, 1, 5000)
    assert not settling.restarted and not settling.settled
    settling.clear()
    settling.step(True, 1, 1000)
    assert settling.restarted and settling.settled and settling.register == 0x10000


def test_timeout_lowered_below_age():
    # SETTLE_TIMEOUT lowered below the age of an open check times it out in
    # the first frame that uses it, and the next marker finds no open check.
    # A check that has settled does not time out.
    settings = model.Settings(make_cases.registers(0, target=1000, window=10, dwell=8, timeout=0x400))
    settling = model.Settling(settings)
    settling.step(True, 1, 5000)
    for _ in range(50):
        settling.step(False, 1, 5000)
    assert not settling.timeout
    settings.settle_timeout = 16
    settling.step(False, 1, 5000)
    assert settling.timeout and settling.register == 0x20000
    settings.settle_timeout = 0x400
    for _ in range(5):
        settling.step(False, 1, 5000)
    assert settling.timeout
    settling.step(True, 1, 5000)
    assert not settling.restarted

    settings.settle_dwell = 1
    settling.step(True, 1, 1000)
    for _ in range(50):
        settling.step(False, 1, 5000)
    settings.settle_timeout = 16
    settling.step(False, 1, 5000)
    assert settling.register == 0x10000


def restarts_from_records(live):
    """STATUS bit 11 after each frame as the testbench takes it from the
    live records of one start of the channelizer."""
    flags = []
    running = False
    restarted = False
    previous = None
    for record in live:
        fields = model.unpack(model.LIVE_FIELDS, record)
        if fields["marker"]:
            if running and not previous["settled"] and not previous["timeout"]:
                restarted = True
            running = True
        flags.append(restarted)
        previous = fields
    return flags


def test_restarted_in_cases():
    first = {"crossover": 241, "handoff": 534}
    for name in make_cases.CASE_NAMES:
        result = make_cases.build(name).result
        flags = [frame.restarted for frame in result.frames]
        assert restarts_from_records(result.live) == flags, name
        assert flags.index(True) == first[name] if name in first else not any(flags), name


def case_folder():
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    return here if os.path.isdir(here) else os.path.join("tests", "cases")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines()[1:]]


def test_cases_unchanged():
    # No case turns the timeout off, so the records of release 1.3 stand
    for name in make_cases.CASE_NAMES:
        directory = os.path.join(case_folder(), name)
        files = {key: read_hex(os.path.join(directory, key + ".hex"))
                 for key in ("info", "regs", "coef", "stitch", "stimulus", "live", "hist")}
        assert files["regs"][6] != 0
        frames, history, taps = files["info"]
        samples = [model.to_signed(word, 12) for word in files["stimulus"]]
        markers = [bool(word >> 12) for word in files["stimulus"]]
        rerun = model.run(samples, markers, files["coef"], files["stitch"], files["regs"], taps,
                          armed=history > 0)
        assert rerun.live == files["live"] and len(rerun.live) == frames, name
        assert rerun.history == files["hist"], name


# layouts and files

def test_record_round_trip():
    rng = random.Random(4)
    for fields in (model.LIVE_FIELDS, model.TRACKER_WORD_FIELDS, model.CHANNEL_WORD_FIELDS):
        assert sum(width for _, _, width in fields) == 64
        covered = 0
        for _, low, width in fields:
            mask = ((1 << width) - 1) << low
            assert covered & mask == 0
            covered |= mask
        for _ in range(200):
            values = {name: rng.getrandbits(width) for name, _, width in fields}
            word = model.pack(fields, values)
            assert word < 1 << 64
            assert model.unpack(fields, word) == values
        name, _, width = fields[-1]
        values[name] = 1 << width
        try:
            model.pack(fields, values)
        except ValueError:
            pass
        else:
            raise AssertionError("out-of-range field packed")


def test_coefficient_layout():
    rng = random.Random(5)
    for taps in range(6, 10):
        prototype = [rng.randrange(-8192, 8192) for _ in range(16 * taps)]
        words = model.bank_words(prototype, taps)
        assert all(word < 1 << (28 * taps) for word in words)
        for cycle, word in enumerate(words):
            for slot in range(2 * taps):
                value = model.to_signed(word >> (14 * slot), 14)
                if slot < taps:
                    assert value == prototype[7 - cycle + 16 * slot]
                else:
                    assert value == prototype[15 - cycle + 16 * (slot - taps)]
        garbage = [word | (rng.getrandbits(256 - 28 * taps) << (28 * taps)) for word in words]
        bank = 3
        memory = [0] * 64
        memory[8 * bank:8 * bank + 8] = garbage
        assert model.bank_prototype(memory, bank, taps) == prototype


def test_case_files():
    case = make_cases.build("ratio")
    with tempfile.TemporaryDirectory() as directory:
        make_cases.write_case(directory, case)
        expected = {
            "info.hex": (3, 8), "regs.hex": (8, 8), "coef.hex": (64, 64),
            "stitch.hex": (64, 7), "stimulus.hex": (8 * case.stream.frames, 4),
            "live.hex": (case.stream.frames, 16), "hist.hex": (0, 16),
        }
        contents = {}
        for name, (count, digits) in expected.items():
            with open(os.path.join(directory, name)) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith("//") and "model/make_cases.py" in lines[0]
            assert len(lines) - 1 == count
            assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:])
            contents[name] = [int(line, 16) for line in lines[1:]]
    assert contents["info.hex"] == [case.stream.frames, 0, case.taps]
    stimulus = contents["stimulus.hex"]
    samples = [model.to_signed(word, 12) for word in stimulus]
    markers = [bool(word >> 12) for word in stimulus]
    assert all(word >> 13 == 0 for word in stimulus)
    rerun = model.run(samples, markers, contents["coef.hex"], contents["stitch.hex"],
                      contents["regs.hex"], contents["info.hex"][2])
    assert rerun.live == contents["live.hex"]


def test_run_checks_inputs():
    for bad in (dict(taps=5), dict(taps=10)):
        try:
            model.run([0] * 8, [False] * 8, [0] * 64, [0] * 64, make_cases.registers(0), **bad)
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad}")


if __name__ == "__main__":
    failed = 0
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
