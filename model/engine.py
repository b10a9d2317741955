"""Measurement engine

Runs once per epoch over satellites 0..15, both bands each, on the long
integrations and latched measurements of the buffer that was current before the
epoch mark. All arithmetic is two's complement on 32 bits unless a step says
otherwise.
"""

from dataclasses import dataclass, field

WORD = 1 << 32
MASK32 = WORD - 1
INVALID = 0x80000000
HISTORY_DEPTH = 64


def s32(value):
    value &= MASK32
    return value - WORD if value & 0x80000000 else value


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def saturate16(value):
    return max(-32768, min(32767, value))


def quotient(numerator, prompt):
    """Return numerator * 4096 / prompt, truncated toward zero and saturated."""
    product = numerator * 4096
    magnitude = abs(product) // abs(prompt)
    return saturate32(magnitude if (product < 0) == (prompt < 0) else -magnitude)


@dataclass
class BandState:
    init: bool = False
    smoothed: int = 0
    carrier_range: int = 0
    cmc_prev: int = 0
    divergence: int = 0
    carrier_prev: int = 0
    history_count: int = 0


@dataclass
class BandInput:
    taps: list            # (I, Q) signed words per tap
    code: int             # latched code measurement
    carrier: int          # latched carrier measurement
    dumps: int            # dump count of the epoch's buffer


@dataclass
class BandResult:
    valid: bool = False
    weak: bool = False
    ok: bool = False
    init_before: bool = False
    sym: int = 0
    ratio: int = 0
    early_late: int = 0
    divergence_flag: bool = False
    gradient_flag: bool = False
    ratio_flag: bool = False
    history_ok: bool = False
    gradient: int = 0


@dataclass
class Engine:
    num_taps: int
    states: dict = field(default_factory=dict)
    history: dict = field(default_factory=dict)

    def reset(self):
        """Clear the flops under rst_n; the history SRAM keeps its contents."""
        self.states = {}

    def state(self, satellite, band):
        return self.states.setdefault((satellite, band), BandState())

    def wrap(self, value, settings):
        value = s32(value)
        half = settings["CODE_PERIOD"] >> 1
        if value > half:
            return s32(value - settings["CODE_PERIOD"])
        if value < -half:
            return s32(value + settings["CODE_PERIOD"])
        return value

    def band(self, epoch, satellite, band, data, settings):
        """Update one satellite-band and return its result."""
        result = BandResult()
        state = self.state(satellite, band)
        suffix = "_L1" if band == 0 else "_L5"
        prompt_tap = self.num_taps // 2
        last_tap = self.num_taps - 1

        # Tell valid, weak and ok apart
        result.valid = data.dumps != 0
        prompt = data.taps[prompt_tap][0]
        result.weak = result.valid and prompt <= 0
        result.ok = result.valid and not result.weak
        result.init_before = state.init

        # Form the deformation metrics
        if result.ok:
            taps = [tap[0] for tap in data.taps]
            result.sym = quotient(taps[0] - taps[last_tap], prompt)
            result.ratio = quotient(taps[0] + taps[last_tap], prompt)
            result.early_late = quotient(taps[prompt_tap - 1] - taps[prompt_tap + 1], prompt)

        # Smooth the code and follow the code-minus-carrier
        code_mm = ((data.code * settings["CODE_SCALE" + suffix]) >> 18) & MASK32
        cmc = None
        if result.valid and not state.init:
            state.smoothed = s32(code_mm)
            state.carrier_range = 0
            cmc = self.wrap(code_mm, settings)
            state.divergence = 0
            state.carrier_prev = data.carrier
            state.init = True
        elif result.valid:
            carrier_step = s32(data.carrier - state.carrier_prev)
            carrier_mm = s32((carrier_step * s32(settings["LAMBDA" + suffix])) >> 24)
            state.carrier_range = s32(state.carrier_range + carrier_mm)
            predicted = s32(state.smoothed + carrier_mm)
            state.smoothed = s32(predicted + (self.wrap(code_mm - predicted, settings) >> settings["SMOOTH_SHIFT"]))
            cmc = self.wrap(code_mm - state.carrier_range, settings)
            step = self.wrap(cmc - state.cmc_prev, settings)
            state.divergence = s32(state.divergence + (s32(step - state.divergence) >> settings["DIV_SHIFT"]))
            state.carrier_prev = data.carrier

            # Compare with the entry of 64 epochs ago
            old = self.history.get((satellite, band, epoch % HISTORY_DEPTH), INVALID)
            result.history_ok = state.history_count == HISTORY_DEPTH and old != INVALID
            result.gradient = self.wrap(cmc - s32(old), settings) if result.history_ok else 0
        if cmc is not None:
            state.cmc_prev = cmc

        # Write this epoch's history entry
        self.history[(satellite, band, epoch % HISTORY_DEPTH)] = (cmc & MASK32) if cmc is not None else INVALID
        state.history_count = min(HISTORY_DEPTH, state.history_count + 1)

        # Compare with the thresholds
        result.divergence_flag = result.valid and result.init_before and abs(state.divergence) > settings["DIV_THRESH"]
        result.gradient_flag = result.history_ok and abs(result.gradient) > settings["GRAD_THRESH"]
        nominal = s32(settings["RATIO_NOM" + suffix])
        result.ratio_flag = result.ok and abs(s32(result.ratio - nominal)) > settings["RATIO_THRESH"]
        return result

    def abandon(self, epoch, satellite):
        """Mark a satellite of an abandoned epoch in the history."""
        for band in (0, 1):
            state = self.state(satellite, band)
            self.history[(satellite, band, epoch % HISTORY_DEPTH)] = INVALID
            state.history_count = min(HISTORY_DEPTH, state.history_count + 1)

    def satellite(self, epoch, satellite, inputs, settings, overrun):
        """Process both bands of a satellite and return its four record words and loop error."""
        l1 = self.band(epoch, satellite, 0, inputs[0], settings)
        l5 = self.band(epoch, satellite, 1, inputs[1], settings)
        state_l1 = self.state(satellite, 0)
        state_l5 = self.state(satellite, 1)

        # Collect the flags
        deform = l1.ok and l5.ok and abs(s32(l1.sym - l5.sym)) > settings["DEF_THRESH"]
        bits = [l1.valid, l5.valid, l1.weak, l5.weak,
                l1.divergence_flag, l5.divergence_flag, l1.gradient_flag, l5.gradient_flag,
                l1.ratio_flag, l5.ratio_flag, deform, l1.init_before, l5.init_before,
                l1.history_ok, l5.history_ok]
        alarm = any(bits[4:11])
        bits.append(alarm)
        flags = sum(int(bool(bit)) << i for i, bit in enumerate(bits))

        # Combine the bands
        cross = (l1.sym - l5.sym) & MASK32 if l1.ok and l5.ok else 0
        iono_free = 0
        if state_l1.init and state_l5.init and l1.valid and l5.valid:
            product = s32(settings["IF_K1"]) * state_l1.smoothed - s32(settings["IF_K5"]) * state_l5.smoothed
            product = ((product + (1 << 63)) % (1 << 64)) - (1 << 63)
            iono_free = (product >> 16) & MASK32
        smoothed_l1 = state_l1.smoothed & MASK32 if state_l1.init else 0
        smoothed_l5 = state_l5.smoothed & MASK32 if state_l5.init else 0

        # Pack the record
        words = [
            ((epoch & 0xFFFF) << 48) | ((satellite & 0xF) << 40) | ((overrun & 0xFF) << 32) | flags,
            (smoothed_l1 << 32) | smoothed_l5,
            (iono_free << 32) | cross,
            ((saturate16(state_l1.divergence) & 0xFFFF) << 48) | ((saturate16(state_l5.divergence) & 0xFFFF) << 32)
            | ((saturate16(l1.gradient) & 0xFFFF) << 16) | (saturate16(l5.gradient) & 0xFFFF),
        ]
        loop_error = s32(l5.early_late - l1.early_late) if l1.ok and l5.ok else 0
        return words, loop_error
