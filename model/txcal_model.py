"""Bit-accurate reference model of TXCAL."""

import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

CHAINS_PER_LANE = 4
MAX_DELAY = 15
TAPS = 6
CAPTURE_LENGTH = 1024
LAGS = 16
CORRELATION_LENGTH = CAPTURE_LENGTH - LAGS + 1
LAG_SHIFT = 10
TRAIN_WORD = 0x8000_7FFF

# MEASUREMENT CODES
NONE = 0
SENT = 1
OFFSET_SET = 2
REFUSED_PENDING = 3
REFUSED_INVALID = 4
REFUSED_BUSY = 5
FAIL_REF_INVALID = 6
FAIL_REF_ENERGY = 7
FAIL_PEAK = 8
FAIL_CLIP = 9
FAIL_EDGE = 10
FAIL_DENOM = 11
FAIL_RANGE = 12
ABANDONED = 13


# FORMATS

def signed(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def pack(i, q):
    """32-bit port word, I in bits 15:0 and Q in 31:16."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


# FARROW INTERPOLATOR

FARROW_C0 = (262, -1116, 4974)    # x 2^-13
FARROW_C1 = (-11, 88, -1236)      # x 2^-10
FARROW_C2 = (-131, 558, -439)     # x 2^-10
FARROW_C3 = (44, -352, 848)       # x 2^-10


def fraction_powers(mu):
    """V, V2 and V3 of a 12-bit fraction mu."""
    v1 = mu - 2048
    v2 = (v1 * v1) >> 11
    v3 = (v2 * v1) >> 12
    return v1, v2, v3


def farrow(window, mu):
    """One rail of the interpolator: window w[0..5] and fraction mu (0..4095)."""
    v1, v2, v3 = fraction_powers(mu)
    sums = [window[i] + window[5 - i] for i in range(3)]
    differences = [window[i] - window[5 - i] for i in range(3)]
    b0 = sum(c * s for c, s in zip(FARROW_C0, sums))
    b1 = sum(c * e for c, e in zip(FARROW_C1, differences))
    b2 = sum(c * s for c, s in zip(FARROW_C2, sums))
    b3 = sum(c * e for c, e in zip(FARROW_C3, differences))
    total = b0 + ((v1 * b1) >> 9) + ((v2 * b2) >> 10) + ((v3 * b3) >> 10)
    return saturate16((total + 4096) >> 13)


def farrow_taps(v):
    """Real-valued taps h[0..5] of the coefficient table at centred fraction v."""
    taps = [0.0] * TAPS
    for i in range(3):
        c0 = FARROW_C0[i] / 8192
        c1 = FARROW_C1[i] / 1024
        c2 = FARROW_C2[i] / 1024
        c3 = FARROW_C3[i] / 1024
        taps[i] = c0 + v * c1 + v * v * c2 + v ** 3 * c3
        taps[5 - i] = c0 - v * c1 + v * v * c2 - v ** 3 * c3
    return taps


def impulse_response(mu, amplitude=16384):
    """Outputs for a single sample of `amplitude` placed at each window position in turn."""
    response = []
    for position in range(TAPS):
        window = [0] * TAPS
        window[position] = amplitude
        response.append(farrow(window, mu))
    return response


# NCO AND ROTATOR

SINE = tuple(round_half_up(32768 * math.sin(math.pi * n / 2048)) for n in range(1025))


def cos_sin(angle):
    """Cosine and sine of a 32-bit angle, 2^32 to a turn, scaled by 32768."""
    quadrant = (angle >> 30) & 3
    index = (angle >> 20) & 0x3FF
    low = SINE[index]
    high = SINE[1024 - index]
    return ((high, low), (-low, high), (-high, -low), (low, -high))[quadrant]


def rotate(i, q, angle):
    cosine, sine = cos_sin(angle)
    rotated_i = saturate16((i * cosine - q * sine + 16384) >> 15)
    rotated_q = saturate16((i * sine + q * cosine + 16384) >> 15)
    return rotated_i, rotated_q


# TRAINING PATTERN

class Prbs15:
    """PRBS-15, x^15 + x^14 + 1, 32 bits a word, most significant bit first."""

    def __init__(self):
        self.state = 0x7FFF

    def word(self):
        value = 0
        for _ in range(32):
            bit = ((self.state >> 14) ^ (self.state >> 13)) & 1
            self.state = ((self.state << 1) | bit) & 0x7FFF
            value = (value << 1) | bit
        return value


def prbs15_words(count):
    generator = Prbs15()
    return [generator.word() for _ in range(count)]


# CHAIN SETTINGS AND TRACKING LOOP

@dataclass(frozen=True)
class Setting:
    delay: int = 0    # u4.12
    phase: int = 0    # u0.16
    freq: int = 0     # u0.32


@dataclass
class Chain:
    """Shadow and active settings, set points and loop state of one chain.

    A flag raised by a write is carried by the next snapshot and clears when
    that snapshot becomes active.
    """
    shadow: Setting = field(default_factory=Setting)
    active: Setting = field(default_factory=Setting)
    accumulator: int = 0
    set_delay: int = 0        # s8.12
    set_phase: int = 0        # u0.16
    delay_shift: int = 0
    phase_shift: int = 0
    freq_shift: int = 0
    delay_loop: bool = False
    phase_loop: bool = False
    freq_loop: bool = False
    dropped: bool = False
    updates: int = 0
    update_new: bool = False
    update_taken: bool = False
    change_new: bool = False
    change_taken: bool = False
    software_new: bool = False
    software_taken: bool = False
    disturbed: list = field(default_factory=lambda: [True, True])    # per capture buffer

    @property
    def pending(self):
        return self.update_new or self.update_taken

    @property
    def changed(self):
        return self.change_new or self.change_taken

    @property
    def software_waiting(self):
        """A software write is in the shadow copy and not yet active."""
        return self.software_new or self.software_taken

    def write(self, delay=None, phase=None, freq=None):
        """Software write of the shadow copy."""
        self.shadow = Setting(
            self.shadow.delay if delay is None else delay & 0xFFFF,
            self.shadow.phase if phase is None else phase & 0xFFFF,
            self.shadow.freq if freq is None else freq & 0xFFFF_FFFF)
        self.change_new = True
        self.software_new = True
        self.disturbed = [True, True]

    def write_set_points(self, delay=None, phase=None):
        """Writes of SET_DELAY (20-bit s8.12 register value) and SET_PHASE."""
        if delay is not None:
            self.set_delay = signed(delay, 20)
        if phase is not None:
            self.set_phase = phase & 0xFFFF

    def write_loop(self, value):
        """Write of the LOOP register."""
        self.delay_shift = value & 0xF
        self.phase_shift = (value >> 4) & 0xF
        self.freq_shift = (value >> 8) & 0xF
        self.delay_loop = bool(value >> 12 & 1)
        self.phase_loop = bool(value >> 13 & 1)
        self.freq_loop = bool(value >> 14 & 1)

    def loop_register(self):
        return (self.delay_shift | self.phase_shift << 4 | self.freq_shift << 8
                | self.delay_loop << 12 | self.phase_loop << 13 | self.freq_loop << 14
                | self.pending << 16 | self.changed << 17
                | self.dropped << 18 | (self.updates & 0xFF) << 24)

    def start_measurement(self, buffer=0):
        self.disturbed[buffer] = self.software_waiting

    def loop_update(self, delay_error, phase_error):
        """Setting that a result would write, computed against the active copy."""
        error_delay = delay_error - self.set_delay
        delay = self.active.delay - (error_delay >> self.delay_shift)
        delay = max(0, min(0xFFFF, delay))
        error_phase = signed(phase_error - self.set_phase, 16)
        phase = (self.active.phase - (error_phase >> self.phase_shift)) & 0xFFFF
        freq = (self.active.freq - ((error_phase << 8) >> self.freq_shift)) & 0xFFFF_FFFF
        return Setting(delay, phase, freq)

    def apply_result(self, delay_error, phase_error, buffer=0):
        """Result from the measurement bus. Returns False when it is dropped."""
        if self.disturbed[buffer]:
            self.dropped = True
            return False
        update = self.loop_update(delay_error, phase_error)
        self.shadow = Setting(
            update.delay if self.delay_loop else self.shadow.delay,
            update.phase if self.phase_loop else self.shadow.phase,
            update.freq if self.freq_loop else self.shadow.freq)
        self.update_new = True
        self.change_new = True
        self.dropped = False
        self.updates = (self.updates + 1) & 0xFF
        return True

    def take_snapshot(self):
        self.update_taken = self.update_taken or self.update_new
        self.change_taken = self.change_taken or self.change_new
        self.software_taken = self.software_taken or self.software_new
        self.update_new = False
        self.change_new = False
        self.software_new = False
        return self.shadow

    def activate(self, setting):
        if setting != self.active:
            self.disturbed = [True, True]
        self.active = setting
        self.update_taken = False
        self.change_taken = False
        self.software_taken = False


# LANE

@dataclass
class LaneOutput:
    i: int
    q: int
    slot: bool
    chain: int

    @property
    def word(self):
        return pack(self.i, self.q)


class Lane:
    """One lane, stepped once per core cycle with the sample at its input pins.

    step() returns the output of the chain whose sample enters in that cycle,
    for the same chain-sample index. The hardware sends it a fixed number of
    cycles later, which this model leaves out. The lane aligns at the last
    sample of a marker run as long as the lane has chains, which is its last
    chain. Samples up to that one enter the delay line as zero. The lane sends
    nothing before the first marker of its chain 0 after alignment.
    """

    def __init__(self, chain_count=CHAINS_PER_LANE):
        self.chains = [Chain() for _ in range(chain_count)]
        depth = chain_count * (MAX_DELAY + TAPS)
        self.history = deque(([0, 0, None] for _ in range(depth)), maxlen=depth)
        self.counter = 0
        self.aligned = False
        self.sending = False
        self.misaligned = 0
        self.run_length = 0    # marked samples before this one in the current run
        self.training = False
        self.prbs = Prbs15()

    def set_training(self, on):
        if on and not self.training:
            self.prbs = Prbs15()
        self.training = on

    def status_register(self):
        return int(self.aligned) | self.misaligned << 8

    def sample(self, back):
        return self.history[-1 - back]

    def step(self, i, q, valid=True, slot=False):
        chain_count = len(self.chains)
        last = chain_count - 1
        marked = bool(valid and slot)

        # alignment by runs of marked samples, one for each chain
        index = self.counter
        was_aligned = self.aligned
        if marked and self.run_length == last:
            if self.aligned and index != last:
                self.misaligned = min(255, self.misaligned + 1)
            self.aligned = True
            index = last
        self.run_length = min(self.run_length + 1, chain_count) if marked else 0
        self.counter = (index + 1) % chain_count

        chain = self.chains[index]
        snapshot = chain.take_snapshot() if (marked and was_aligned) else None
        live = valid and was_aligned
        self.history.append([i, q, snapshot] if live else [0, 0, None])
        if not was_aligned:
            return LaneOutput(0, 0, False, index)

        # snapshot at the centre under the old delay
        centre = self.sample(chain_count * (2 + (chain.active.delay >> 12)))
        activated = centre[2] is not None
        if activated:
            chain.activate(centre[2])
            centre[2] = None

        # interpolation, rotation and accumulator
        delay = chain.active.delay >> 12
        mu = chain.active.delay & 0xFFF
        window = [self.sample(chain_count * (delay + k)) for k in range(TAPS)]
        farrow_i = farrow([w[0] for w in window], mu)
        farrow_q = farrow([w[1] for w in window], mu)
        angle = (chain.accumulator + (chain.active.phase << 16)) & 0xFFFF_FFFF
        out_i, out_q = rotate(farrow_i, farrow_q, angle)
        chain.accumulator = (chain.accumulator + chain.active.freq) & 0xFFFF_FFFF

        if activated and index == 0:
            self.sending = True
        if not self.sending:
            return LaneOutput(0, 0, False, index)
        if self.training:
            if index == 0:
                return LaneOutput(*unpack(TRAIN_WORD), True, index)
            return LaneOutput(*unpack(self.prbs.word()), False, index)
        return LaneOutput(out_i, out_q, activated, index)


def run_chain(samples, setting=Setting(), changes=None, markers=()):
    """Outputs of a single chain for complex samples (i, q).

    `changes` maps a sample index to the shadow setting written just before
    that sample enters, and `markers` lists the marked sample indices. A
    marked zero sample aligns the lane first, and the first sample is always
    marked, with the starting `setting` as its snapshot. Returns one
    LaneOutput per sample.
    """
    lane = Lane(chain_count=1)
    lane.chains[0].write(setting.delay, setting.phase, setting.freq)
    lane.step(0, 0, True, True)
    changes = changes or {}
    marked = set(markers) | {0}
    outputs = []
    for index, (i, q) in enumerate(samples):
        if index in changes:
            new = changes[index]
            lane.chains[0].write(new.delay, new.phase, new.freq)
        outputs.append(lane.step(i, q, True, index in marked))
    return outputs


# CORRELATOR AND ERROR DETECTOR

CORDIC_ANGLES = tuple(round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                      for i in range(16))


def correlate(observation, reference):
    """R[0..15] as (re, im) pairs from two 1,024-sample captures of (i, q)."""
    obs = np.asarray(observation, dtype=np.int64).reshape(-1, 2)
    ref = np.asarray(reference, dtype=np.int64).reshape(-1, 2)
    ref_i = ref[:CORRELATION_LENGTH, 0]
    ref_q = ref[:CORRELATION_LENGTH, 1]
    lags = []
    for k in range(LAGS):
        obs_i = obs[k:k + CORRELATION_LENGTH, 0]
        obs_q = obs[k:k + CORRELATION_LENGTH, 1]
        real = int(np.sum(obs_i * ref_i + obs_q * ref_q))
        imaginary = int(np.sum(obs_q * ref_i - obs_i * ref_q))
        lags.append((real >> LAG_SHIFT, imaginary >> LAG_SHIFT))
    return lags


def reference_energy(reference):
    ref = np.asarray(reference, dtype=np.int64).reshape(-1, 2)
    return int(np.sum(ref[:, 0] * ref[:, 0] + ref[:, 1] * ref[:, 1])) >> 10


def lag_powers(lags):
    return [re * re + im * im for re, im in lags]


def peak_lag(powers):
    return powers.index(max(powers))


def peak_fraction(powers, k):
    """Numerator, denominator and fraction (s.12) of the peak interpolation."""
    numerator = powers[k + 1] - powers[k - 1]
    denominator = 2 * powers[k] - powers[k - 1] - powers[k + 1]
    if denominator <= 0:
        return numerator, denominator, None
    magnitude = (abs(numerator) << 11) // denominator
    return numerator, denominator, -magnitude if numerator < 0 else magnitude


def cordic_phase(x, y):
    """Angle of x + jy, 2^16 to a turn."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return z & 0xFFFF


def clipped(observation):
    obs = np.asarray(observation, dtype=np.int64)
    return bool(np.any((obs == -32768) | (obs == 32767)))


@dataclass
class Result:
    code: int
    chain: int
    lags: list
    energy: int
    peak_power: int
    peak_lag: int
    fraction: int = None
    stamp: int = None
    delay: int = None    # s8.12, when sent
    phase: int = None    # u0.16, when sent


class MeasurementUnit:
    """Correlator, error detector, common offset and the top's measurement registers."""

    def __init__(self):
        self.ref_energy_min = 0x1000
        self.peak_min = 1
        self.core_reset()

    def core_reset(self):
        self.offset = 0
        self.offset_valid = False
        self.sent = 0
        self.failed = 0
        self.refused = 0
        self.last_code = NONE
        self.last_chain = 0
        self.last_delay = 0
        self.last_phase = 0
        self.last_energy = 0
        self.last_peak_power = 0
        self.lag_store = {}

    def observation_reset(self):
        self.offset_valid = False

    def invalidate_offset(self):
        self.offset_valid = False

    def common_offset_register(self):
        return self.offset | self.offset_valid << 16

    def status_register(self, capture_busy=False, correlator_busy=False):
        return (int(capture_busy) | correlator_busy << 1 | self.offset_valid << 2
                | self.last_code << 8 | self.last_chain << 16)

    def record(self, code, chain):
        self.last_code = code
        self.last_chain = chain
        if code == SENT:
            self.sent = (self.sent + 1) & 0xFFFF
        elif FAIL_REF_INVALID <= code <= FAIL_RANGE:
            self.failed = (self.failed + 1) & 0xFFFF
        elif REFUSED_PENDING <= code <= REFUSED_BUSY:
            self.refused = (self.refused + 1) & 0xFFFF

    def request(self, chain, pending=False, lane_aligned=True, last_valid=True,
                capture_busy=False, buffer_free=True):
        """MEAS_START for a chain. Returns the refusal code, or None when accepted."""
        if pending:
            code = REFUSED_PENDING
        elif not lane_aligned or not last_valid:
            code = REFUSED_INVALID
        elif capture_busy or not buffer_free:
            code = REFUSED_BUSY
        else:
            return None
        self.record(code, chain)
        return code

    def abandon(self, chain):
        self.record(ABANDONED, chain)

    def complete(self, chain, reference, observation, ref_stamp, obs_stamp,
                 reference_valid=True):
        """Correlation and error detection of one capture.

        `reference` and `observation` are 1,024 (i, q) samples, the stamps
        are the counter values of their first samples, and `reference_valid`
        is one flag for the whole capture or one per sample.
        """
        lags = correlate(observation, reference)
        self.lag_store[chain] = lags
        powers = lag_powers(lags)
        k = peak_lag(powers)
        energy = reference_energy(reference)
        result = Result(NONE, chain, lags, energy, powers[k] >> 32, k)
        self.last_energy = result.energy
        self.last_peak_power = result.peak_power

        if not self.offset_valid:
            self.offset = (obs_stamp - ref_stamp) & 0xFFFF
            self.offset_valid = True
            result.code = OFFSET_SET
        else:
            result.code = self.check(result, powers, observation, reference_valid,
                                     ref_stamp, obs_stamp)
        if result.code == SENT:
            result.delay = ((k + result.stamp) << 12) + result.fraction
            result.phase = cordic_phase(*lags[k])
            self.last_delay = result.delay & 0xFFFFF
            self.last_phase = result.phase
        self.record(result.code, chain)
        return result

    def check(self, result, powers, observation, reference_valid, ref_stamp, obs_stamp):
        k = result.peak_lag
        if not np.all(reference_valid):
            return FAIL_REF_INVALID
        if result.energy < self.ref_energy_min:
            return FAIL_REF_ENERGY
        if result.peak_power < self.peak_min:
            return FAIL_PEAK
        if clipped(observation):
            return FAIL_CLIP
        if not 1 <= k <= LAGS - 2:
            return FAIL_EDGE
        _, _, result.fraction = peak_fraction(powers, k)
        if result.fraction is None:
            return FAIL_DENOM
        result.stamp = signed(obs_stamp - ref_stamp - self.offset, 16)
        if not -120 <= k + result.stamp <= 120:
            return FAIL_RANGE
        return SENT
