# ============================================================================
# control.py
# Reference path timing and merge rules
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Unit figures, cycles from a start pulse to its done pulse
# ----------------------------------------------------------------------------

TWIDDLE_CYCLES   = 5676
IFFT_CYCLES      = 11364
TAP_PASS_CYCLES  = 2058
FFT_CYCLES       = 11364

# last carrier of a captured reference symbol accepted to prs_done
PRS_DONE_LATENCY = 3

# last carrier of a merge symbol accepted to merge_done
MERGE_DONE_LATENCY = 1

# ----------------------------------------------------------------------------
# Core control figures
# ----------------------------------------------------------------------------

FLUSH_CYCLES     = 16
CUT_CYCLES       = 8
TWIDDLE_START    = 0
BIST_CYCLES      = 10245
PRS_BUDGET       = 30000
SYMBOL_CARRIERS  = 2048


def twiddle_ready_cycle(release_cycle, twiddle_cycles=TWIDDLE_CYCLES):
    """First cycle with tw_ready high, counted from the first cycle after
    the core reset or the flush release."""
    start = release_cycle + TWIDDLE_START
    return start + twiddle_cycles + 1


def reference_ready_cycle(prs_done_cycle, tw_ready_cycle,
                          ifft_cycles=IFFT_CYCLES,
                          tap_cycles=TAP_PASS_CYCLES,
                          fft_cycles=FFT_CYCLES):
    """Cycle in which merge_pending rises for a reference symbol whose
    prs_done pulse is in prs_done_cycle."""
    ifft_start = max(prs_done_cycle, tw_ready_cycle) + 1
    tap_start = ifft_start + ifft_cycles + 1
    fft_start = tap_start + tap_cycles + 1
    return fft_start + fft_cycles + 1


def reference_path_cycles(tw_wait=0, prs_done_latency=PRS_DONE_LATENCY,
                          ifft_cycles=IFFT_CYCLES,
                          tap_cycles=TAP_PASS_CYCLES,
                          fft_cycles=FFT_CYCLES):
    """Cycles from the reference symbol's last accepted carrier to the
    smoothed estimate being ready (merge_pending high)."""
    prs_done = prs_done_latency
    tw_ready = prs_done + tw_wait
    return reference_ready_cycle(prs_done, tw_ready, ifft_cycles,
                                 tap_cycles, fft_cycles)


def worst_twiddle_wait(twiddle_cycles=TWIDDLE_CYCLES,
                       prs_done_latency=PRS_DONE_LATENCY):
    """Twiddle wait of a reference symbol that starts in the first cycle
    after a reset and streams at one carrier per two cycles."""
    last_carrier = 2 * (SYMBOL_CARRIERS - 1)
    ready = twiddle_ready_cycle(0, twiddle_cycles)
    return max(0, ready - (last_carrier + prs_done_latency))


# ----------------------------------------------------------------------------
# Symbol schedule
# ----------------------------------------------------------------------------


@dataclass
class Symbol:
    first: int
    prs: bool
    last: int = None
    outcome: list = field(default_factory=list)


@dataclass
class Schedule:
    symbols: list
    events: list


def schedule(symbols, tw_ready_cycle, prs_done_latency=PRS_DONE_LATENCY,
             ifft_cycles=IFFT_CYCLES, tap_cycles=TAP_PASS_CYCLES,
             fft_cycles=FFT_CYCLES, cut_cycles=CUT_CYCLES):
    """Apply the capture, miss, merge and drop rules to a list of symbols.

    Each symbol gives the cycle its bin 0 is accepted (first), whether it
    is a reference symbol, and the cycle its bin 2047 is accepted (last),
    or None when the symbol is cut short. Cycles count from the first cycle
    after reset, with no flush in the list. Returns the symbols with their
    outcomes and a sorted list of (cycle, event) pairs.
    """
    events = []
    busy_until = -1
    pending_from = None
    merging = None
    est_valid = False
    load = True
    ordered = sorted(symbols, key=lambda symbol: symbol.first)

    for index, symbol in enumerate(ordered):
        following = ordered[index + 1].first if index + 1 < len(ordered) else None

        # a merge completes when its symbol passed bin 2047
        if merging is not None and merging.last is not None:
            events.append((merging.last + MERGE_DONE_LATENCY, "merge_done"))
            if not est_valid:
                events.append((merging.last + MERGE_DONE_LATENCY, "est_valid"))
                est_valid = True
            pending_from = None
        merging = None

        if symbol.prs:
            # bin 0 of a reference symbol drops any pending merge, even one
            # that becomes ready in the same cycle
            if pending_from is not None and pending_from <= symbol.first + 1:
                symbol.outcome.append("drop")
                if pending_from <= symbol.first:
                    events.append((symbol.first + 1, "merge_dropped"))
                pending_from = None
            if symbol.first <= busy_until:
                symbol.outcome.append("missed")
                events.append((symbol.first + 1, "prs_missed"))
                continue
            capture_end = None
            if symbol.last is not None:
                capture_end = symbol.last + prs_done_latency
            if capture_end is None or (following is not None
                                       and following <= symbol.last):
                symbol.outcome.append("cut")
                abandon = following + cut_cycles if following is not None else None
                busy_until = abandon if abandon is not None else 1 << 62
                continue
            symbol.outcome.append("captured")
            ifft_start = max(capture_end, tw_ready_cycle) + 1
            tap_start = ifft_start + ifft_cycles + 1
            fft_start = tap_start + tap_cycles + 1
            ready = fft_start + fft_cycles + 1
            events.append((ifft_start, "ifft_start"))
            events.append((tap_start, "tap_start_load" if load else "tap_start"))
            events.append((fft_start, "fft_start"))
            events.append((ready, "ref_done"))
            load = False
            busy_until = ready - 1
            pending_from = ready
        else:
            if pending_from is not None and symbol.first >= pending_from:
                symbol.outcome.append("merge")
                events.append((symbol.first, "merge_start"))
                merging = symbol

    if merging is not None and merging.last is not None:
        events.append((merging.last + MERGE_DONE_LATENCY, "merge_done"))
        if not est_valid:
            events.append((merging.last + MERGE_DONE_LATENCY, "est_valid"))

    events.sort()
    return Schedule(ordered, events)


def merge_symbol(symbols, prs_index, tw_ready_cycle, **figures):
    """Index (in start order) of the data symbol that completes the merge of
    the reference symbol prs_index, or None when it never merges."""
    result = schedule(symbols, tw_ready_cycle, **figures)
    ordered = result.symbols
    if "captured" not in ordered[prs_index].outcome:
        return None
    for index in range(prs_index + 1, len(ordered)):
        symbol = ordered[index]
        if symbol.prs:
            return None
        if "merge" in symbol.outcome and symbol.last is not None:
            return index
    return None
