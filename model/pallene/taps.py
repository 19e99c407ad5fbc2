# ============================================================================
# taps.py
# Tap tracker and echo list reference model
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes and fixed settings
# ----------------------------------------------------------------------------

DELAYS            = 2048
WORD_MASK         = 0xFFFFFFFF
POWER_FRACTION    = 8
POWER_LIMIT       = 1 << (32 - POWER_FRACTION)
SIGNAL_STEP_EXTRA = 6
SIGNAL_STEP_LIMIT = 1 << 31
SIDELOBE_SPAN     = 8
ECHO_MANTISSA     = 8
GUARD_SAMPLES     = 504
GUARD_MARGIN      = 2
ECHO_ENTRIES      = 16
ECHO_EXTRA        = 1
FLOOR_WINDOW      = 1024
PASS_COUNT_LIMIT  = 0xFFFF


# ----------------------------------------------------------------------------
# Index arithmetic
# ----------------------------------------------------------------------------

def bitrev11(n):
    result = 0
    for bit in range(11):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def circular_distance(a, b):
    forward = (a - b) % DELAYS
    return min(forward, DELAYS - forward)


def beyond_guard(delay):
    limit = GUARD_SAMPLES + GUARD_MARGIN
    signed_delay = delay if delay < DELAYS // 2 else delay - DELAYS
    return signed_delay > limit or signed_delay < -limit


# ----------------------------------------------------------------------------
# Tap state
# ----------------------------------------------------------------------------

class TapState:
    def __init__(self, floor_min=1):
        self.short = [0] * DELAYS
        self.long = [0] * DELAYS
        self.floor = 1
        self.noise_floor = 1
        self.loaded = False
        self.passes = 0
        self.reset(floor_min)

    def reset(self, floor_min):
        # Bank content is not cleared by a reset, the load pass overwrites it
        self.floor = effective_floor_min(floor_min)
        self.noise_floor = self.floor
        self.loaded = False
        self.passes = 0


def effective_floor_min(floor_min):
    return max(floor_min & 0xFFFF, 1)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def tap_power(word):
    i = _signed16(word >> 16)
    q = _signed16(word)
    energy = i * i + q * q
    if energy >= POWER_LIMIT:
        return WORD_MASK
    return energy << POWER_FRACTION


def iir_update(state, power, shift):
    if shift == 0:
        return power
    return state + ((power - state + (1 << (shift - 1))) >> shift)


def startup_shift(passes, shift):
    # Pass k after a load (the load pass being k = 1) uses the shift
    # floor(log2 k), up to the configured one, so that a filter starts as a
    # running mean of the passes so far instead of holding the load pass.
    return min(passes.bit_length() - 1, shift)


def is_signal(short, floor, threshold):
    return short > (floor << threshold)


def floor_update(floor, short, signal, floor_shift, floor_min):
    if signal:
        if floor >= SIGNAL_STEP_LIMIT:
            return floor
        return floor + (floor >> (floor_shift + SIGNAL_STEP_EXTRA)) + 1
    target = max(short, effective_floor_min(floor_min))
    rounding = (1 << floor_shift) >> 1
    share = min((target + rounding) >> floor_shift, WORD_MASK >> floor_shift)
    return floor + share - (floor >> floor_shift)


def split_config(tap_config):
    return (tap_config & 0xF,
            (tap_config >> 4) & 0xF,
            (tap_config >> 8) & 0xF,
            (tap_config >> 12) & 0xF)


# ----------------------------------------------------------------------------
# Tap tracker pass
# ----------------------------------------------------------------------------

def tap_pass(state, points, tap_config, floor_min, load):
    short_shift, long_shift, threshold, floor_shift = split_config(tap_config)
    state.floor = max(state.floor, effective_floor_min(floor_min))

    # A load pass is pass 1 and has shifts of 0, so it loads S' = G' = p
    if load:
        state.passes = 1
    else:
        state.passes = min(state.passes + 1, PASS_COUNT_LIMIT)
    short_shift = startup_shift(state.passes, short_shift)
    long_shift = startup_shift(state.passes, long_shift)

    points_out = list(points)
    bins = []
    lowest = None
    for delay in range(DELAYS):
        point = bitrev11(delay)
        power = tap_power(points[point])

        short = iir_update(state.short[delay], power, short_shift)
        long = iir_update(state.long[delay], power, long_shift)
        state.short[delay] = short
        state.long[delay] = long

        floor = state.floor
        signal = is_signal(short, floor, threshold)
        state.floor = floor_update(state.floor, short, signal, floor_shift, floor_min)
        if delay >= FLOOR_WINDOW:
            lowest = state.floor if lowest is None else min(lowest, state.floor)

        if not signal:
            points_out[point] = 0

        # Only a bin whose long-term power reaches twice the threshold may
        # enter the echo list
        echo = signal and long >= floor << (threshold + ECHO_EXTRA)
        bins.append((delay, echo, long))

    # The output is the quietest stretch of the second half, since the floor
    # after bin 2047 sits in the sidelobes of a path near delay 0
    state.noise_floor = lowest
    state.loaded = True
    return points_out, bins


# ----------------------------------------------------------------------------
# Echo list
# ----------------------------------------------------------------------------

def _ranks_above(entry, candidate):
    return (entry[1], -entry[0]) > (candidate[1], -candidate[0])


def echo_power(power):
    # power kept to its eight leading bits, as the list stores it
    drop = max(power.bit_length() - ECHO_MANTISSA, 0)
    return (power >> drop) << drop


def echo_candidates(bins):
    power = [0] * DELAYS
    signal = [False] * DELAYS
    for delay, bin_signal, bin_power in bins:
        power[delay] = bin_power
        signal[delay] = bin_signal

    # Bin 0 needs bin 2047, so it is decided last
    candidates = []
    for delay in list(range(1, DELAYS)) + [0]:
        here = power[delay]
        before = power[(delay - 1) % DELAYS]
        after = power[(delay + 1) % DELAYS]
        if signal[delay] and here > before and here >= after:
            candidates.append((delay, echo_power(here)))
    return candidates


def echo_list(bins, entries=ECHO_ENTRIES):
    table = []
    for candidate in echo_candidates(bins):
        near = [entry for entry in table
                if circular_distance(entry[0], candidate[0]) <= SIDELOBE_SPAN]
        if any(_ranks_above(entry, candidate) for entry in near):
            continue
        table = [entry for entry in table if entry not in near]

        position = 0
        while position < len(table) and _ranks_above(table[position], candidate):
            position += 1
        table.insert(position, candidate)
        del table[entries:]

    return [(delay, power, beyond_guard(delay)) for delay, power in table]
