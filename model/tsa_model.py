"""Bit-exact reference model of the Alvine-TSA settling analyzer."""

TWIDDLE_COS = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137)
TWIDDLE_SIN = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

CHANNELS = range(1, 8)
QUARTER_TURN = 1 << 14
HOLD_LIMIT = 3 << 13
HISTORY_FRAMES = 128
OFFSET_BITS = 28
OFFSET_MASK = (1 << OFFSET_BITS) - 1

# record layouts, (field, lowest bit, width)
LIVE_FIELDS = (
    ("type", 62, 2),
    ("sequence", 56, 6),
    ("marker", 55, 1),
    ("marker_position", 52, 3),
    ("channel", 49, 3),
    ("settled", 48, 1),
    ("timeout", 47, 1),
    ("dropped", 46, 1),
    ("handoff", 45, 1),
    ("phase", 29, 16),
    ("frequency", 11, 18),
    ("magnitude", 0, 11),
)

TRACKER_WORD_FIELDS = (
    ("type", 62, 2),
    ("word", 59, 3),
    ("frame", 52, 7),
    ("channel", 49, 3),
    ("settled", 48, 1),
    ("timeout", 47, 1),
    ("marker", 46, 1),
    ("marker_position", 43, 3),
    ("phase", 27, 16),
    ("frequency", 9, 18),
    ("magnitude", 0, 9),
)

CHANNEL_WORD_FIELDS = (
    ("type", 62, 2),
    ("word", 59, 3),
    ("frame", 52, 7),
    ("pass", 51, 1),
    ("phase", 35, 16),
    ("difference", 19, 16),
    ("magnitude", 0, 19),
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack(fields, values):
    word = 0
    for name, low, width in fields:
        value = values[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


# coefficient words

def bank_words(prototype, taps):
    """Pack 16*taps prototype coefficients into the eight words of one bank."""
    words = []
    for cycle in range(8):
        word = 0
        for slot in range(taps):
            word |= (prototype[7 - cycle + 16 * slot] & 0x3FFF) << (14 * slot)
            word |= (prototype[15 - cycle + 16 * slot] & 0x3FFF) << (14 * (taps + slot))
        words.append(word)
    return words


def bank_prototype(coefficient_words, bank, taps):
    prototype = [0] * (16 * taps)
    for cycle in range(8):
        word = coefficient_words[8 * bank + cycle]
        for slot in range(taps):
            prototype[7 - cycle + 16 * slot] = to_signed(word >> (14 * slot), 14)
            prototype[15 - cycle + 16 * slot] = to_signed(word >> (14 * (taps + slot)), 14)
    return prototype


# channelizer

def branch_outputs(prototype, samples, frame, taps):
    outputs = []
    for branch in range(16):
        total = 0
        for tap in range(taps):
            index = 8 * frame + 7 - branch - 16 * tap
            if index >= 0:
                total += prototype[branch + 16 * tap] * samples[index]
        outputs.append(saturate(total >> 10, 18))
    return outputs


def channel_outputs(branches, frame):
    """Bins 1 to 7 as (real, imaginary), index 0 unused."""
    outputs = [None]
    for k in CHANNELS:
        real = 0
        imaginary = 0
        for p, value in enumerate(branches):
            i = k * p % 16
            sign = -1 if i >= 8 else 1
            real += value * sign * TWIDDLE_COS[i % 8]
            imaginary += value * sign * TWIDDLE_SIN[i % 8]
        real >>= 16
        imaginary >>= 16
        if k & frame & 1:
            real, imaginary = -real, -imaginary
        outputs.append((real, imaginary))
    return outputs


def cordic(real, imaginary):
    """Vectoring CORDIC, returns (magnitude, phase)."""
    if real >= 0:
        x, y, z = 4 * real, 4 * imaginary, 0
    else:
        x, y, z = -4 * real, -4 * imaginary, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x >> 3, z & 0xFFFF


ZERO_PHASE = cordic(0, 0)[1]


class Settings:
    """Register values 1 to 8, cut to their documented widths."""

    def __init__(self, registers):
        control, threshold, ratio, target, window, dwell, timeout, post = registers
        self.run = control & 1
        self.bank = (control >> 1) & 7
        self.marker_trigger = (control >> 4) & 1
        self.threshold = threshold & 0xFFFFF
        self.handoff_ratio = ratio & 0xFF
        self.settle_target = target & 0x3FFFF
        self.settle_window = window & 0xFFFF
        self.settle_dwell = max(1, dwell & 0xFF)
        self.settle_timeout = timeout & 0xFFFF
        self.post_trigger = post & 0x7F


class Readings:
    """Per-channel results of one frame, index 0 unused."""

    def __init__(self, magnitude, phase, difference, passing):
        self.magnitude = magnitude
        self.phase = phase
        self.difference = difference
        self.passing = passing


def passes(magnitude, difference, threshold):
    return -QUARTER_TURN <= difference < QUARTER_TURN and magnitude >= threshold


class Channelizer:
    def __init__(self, prototype, samples, taps, threshold):
        self.prototype = prototype
        self.samples = samples
        self.taps = taps
        self.threshold = threshold
        self.previous_phase = [ZERO_PHASE] * 8

    def frame(self, m):
        branches = branch_outputs(self.prototype, self.samples, m, self.taps)
        bins = channel_outputs(branches, m)
        magnitude = [0] * 8
        phase = [0] * 8
        difference = [0] * 8
        passing = [False] * 8
        for k in CHANNELS:
            magnitude[k], phase[k] = cordic(*bins[k])
            difference[k] = to_signed(phase[k] - self.previous_phase[k], 16)
            passing[k] = passes(magnitude[k], difference[k], self.threshold)
        self.previous_phase = phase
        return Readings(magnitude, phase, difference, passing)


def strongest(readings, exclude=0):
    """Passing channel of largest magnitude, lowest number on a tie, 0 if none."""
    best = 0
    for k in CHANNELS:
        if k != exclude and readings.passing[k]:
            if best == 0 or readings.magnitude[k] > readings.magnitude[best]:
                best = k
    return best


class Tracker:
    def __init__(self, settings, stitch):
        self.settings = settings
        self.stitch = stitch
        self.channel = 0
        self.offset = 0

    def held(self, readings):
        t = self.channel
        if readings.magnitude[t] < self.settings.threshold:
            return False
        if not -HOLD_LIMIT <= readings.difference[t] < HOLD_LIMIT:
            return False
        ratio = self.settings.handoff_ratio
        if ratio == 0:
            return True
        limit = ratio * readings.magnitude[t]
        return not any(readings.passing[j] and 16 * readings.magnitude[j] > limit
                       for j in CHANNELS if j != t)

    def step(self, readings):
        """Decide one frame, returns True on a handoff."""
        if self.channel == 0:
            self.channel = strongest(readings)
            self.offset = 0
            return False
        if self.held(readings):
            return False
        new = strongest(readings, exclude=self.channel)
        if new == 0:
            self.channel = 0
            return False
        self.offset = (self.offset + self.stitch[8 * self.channel + new]) & OFFSET_MASK
        self.channel = new
        return True


def bandpass_phase(phase, k, frame):
    return (phase + ((k * frame) & 1) * 32768) & 0xFFFF


def rounded_offset(offset):
    """Offset in 2^-28 turn to 2^-16 turn, nearest, a tie rounds up."""
    return ((offset + (1 << 11)) >> 12) & 0xFFFF


class Settling:
    def __init__(self, settings):
        self.settings = settings
        self.active = False
        self.age = 0
        self.count = 0
        self.settled = False
        self.timeout = False
        self.settle_time = 0
        self.restarted = False

    def step(self, marker, channel, frequency, restart=False, recorded=True):
        """One frame. restart marks the frame of the first live record after
        a start, in which the channelizer restarts and ends the check that
        was running. A frame without a live record (recorded False), while
        stopped or before that first record, never reaches the check, so its
        marker starts nothing."""
        if not recorded:
            return
        if restart:
            self.active = False
            self.settled = False
            self.timeout = False
        if marker:
            if self.active and not self.settled and not self.timeout:
                self.restarted = True
            self.active = True
            self.age = 0
            self.count = 0
            self.settled = False
            self.timeout = False
            self.settle_time = 0
        elif self.active:
            self.age = min(self.age + 1, 0xFFFF)
        if not self.active or self.settled:
            return
        target = self.settings.settle_target
        if channel and abs(frequency - target) <= self.settings.settle_window:
            self.count += 1
        else:
            self.count = 0
        timeout = self.settings.settle_timeout
        if self.count >= self.settings.settle_dwell:
            self.settled = True
            self.settle_time = self.age
        elif timeout and self.age >= timeout:
            # also a timeout lowered below the age, in its first frame
            self.timeout = True

    def clear(self):
        """COMMAND clear, ahead of the frame's own update, so that a restart
        in the same frame sets the flag again. The flag is set in that
        update, together with the frame's settled and timeout flags."""
        self.restarted = False

    @property
    def register(self):
        """SETTLE_TIME as read on the ring, with the flags in bits 16 and 17."""
        return self.settle_time | self.settled << 16 | self.timeout << 17


class History:
    def __init__(self, settings, armed):
        self.settings = settings
        self.state = "armed" if armed else "idle"
        self.remaining = 0
        self.buffer = [None] * HISTORY_FRAMES
        self.last_frame = None
        self.dump = []
        self.first_frame = None

    def step(self, m, marker, words):
        if self.state not in ("armed", "triggered"):
            return
        if self.first_frame is None:
            self.first_frame = m
        self.buffer[m % HISTORY_FRAMES] = words
        if self.state == "armed":
            if not (marker and self.settings.marker_trigger):
                return
            self.state = "triggered"
            self.remaining = self.settings.post_trigger
        elif self.remaining:
            self.remaining -= 1
        if self.state == "triggered" and self.remaining == 0:
            self.freeze(m)

    def freeze(self, m):
        self.state = "done"
        self.last_frame = m
        if m - self.first_frame + 1 < HISTORY_FRAMES:
            raise ValueError("dump before 128 frames were recorded")
        for frame in range(m - HISTORY_FRAMES + 1, m + 1):
            self.dump.extend(self.buffer[frame % HISTORY_FRAMES])


class FrameResult:
    """Everything the model decided for one frame."""

    def __init__(self, m, readings, marker, marker_position, channel, handoff, offset,
                 phase, frequency, magnitude, settled, timeout, restarted=False):
        self.frame = m
        self.readings = readings
        self.marker = marker
        self.marker_position = marker_position
        self.channel = channel
        self.handoff = handoff
        self.offset = offset
        self.phase = phase
        self.frequency = frequency
        self.magnitude = magnitude
        self.settled = settled
        self.timeout = timeout
        self.restarted = restarted


class Result:
    def __init__(self):
        self.frames = []
        self.live = []
        self.history = []
        self.trigger_frame = None
        self.freeze_frame = None
        self.settle_time = 0
        self.settle_register = 0
        self.restarted = False


def frame_markers(markers, m):
    for position in range(8):
        if markers[8 * m + position]:
            return True, position
    return False, 0


def history_words(m, readings, result):
    frame = m % HISTORY_FRAMES
    words = [pack(TRACKER_WORD_FIELDS, {
        "type": 1, "word": 0, "frame": frame,
        "channel": result.channel,
        "settled": int(result.settled),
        "timeout": int(result.timeout),
        "marker": int(result.marker),
        "marker_position": result.marker_position,
        "phase": result.phase,
        "frequency": result.frequency,
        "magnitude": result.magnitude >> 11,
    })]
    for k in CHANNELS:
        words.append(pack(CHANNEL_WORD_FIELDS, {
            "type": 1, "word": k, "frame": frame,
            "pass": int(readings.passing[k]),
            "phase": readings.phase[k],
            "difference": readings.difference[k] & 0xFFFF,
            "magnitude": readings.magnitude[k] >> 1,
        }))
    return words


def live_record(m, result):
    return pack(LIVE_FIELDS, {
        "type": 0,
        "sequence": m % 64,
        "marker": int(result.marker),
        "marker_position": result.marker_position,
        "channel": result.channel,
        "settled": int(result.settled),
        "timeout": int(result.timeout),
        "dropped": 0,
        "handoff": int(result.handoff),
        "phase": result.phase,
        "frequency": result.frequency,
        "magnitude": result.magnitude >> 9,
    })


def run(samples, markers, coefficient_words, stitch, registers, taps=8, armed=False):
    """Run a whole stream, whose length must be a multiple of eight samples.

    samples are signed 12-bit integers and markers booleans, one per sample.
    registers holds the values of registers 1 to 8. With armed set the history
    records from frame 0 on.
    """
    if len(samples) % 8 or len(markers) != len(samples):
        raise ValueError("stream must be whole frames with one marker per sample")
    if not 6 <= taps <= 9:
        raise ValueError("TAPS must be 6 to 9")
    settings = Settings(registers)
    prototype = bank_prototype(coefficient_words, settings.bank, taps)
    channelizer = Channelizer(prototype, samples, taps, settings.threshold)
    tracker = Tracker(settings, [entry & OFFSET_MASK for entry in stitch])
    settling = Settling(settings)
    history = History(settings, armed)
    result = Result()

    for m in range(len(samples) // 8):
        readings = channelizer.frame(m)
        marker, position = frame_markers(markers, m)
        handoff = tracker.step(readings)
        t = tracker.channel
        if t:
            phase = (bandpass_phase(readings.phase[t], t, m)
                     + rounded_offset(tracker.offset)) & 0xFFFF
            frequency = t * 32768 + readings.difference[t]
            magnitude = readings.magnitude[t]
        else:
            phase = frequency = magnitude = 0
        settling.step(marker, t, frequency)
        frame = FrameResult(m, readings, marker, position, t, handoff, tracker.offset,
                            phase, frequency, magnitude, settling.settled, settling.timeout,
                            settling.restarted)
        result.frames.append(frame)
        result.live.append(live_record(m, frame))

        was_armed = history.state == "armed"
        history.step(m, marker, history_words(m, readings, frame))
        if was_armed and history.state != "armed":
            result.trigger_frame = m
        if history.last_frame == m:
            result.freeze_frame = m

    result.history = history.dump
    result.settle_time = settling.settle_time
    result.settle_register = settling.register
    result.restarted = settling.restarted
    return result
