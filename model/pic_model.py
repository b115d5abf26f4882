"""Bit-exact transaction-level model of the interference canceller."""

import copy
from collections import deque

import numpy as np

FRAME_CHIPS = 38400
WINDOW_CHIPS = 128
FRAME_WINDOWS = 300
LOOKBACK = 63
TICK_OFFSET = 384
USERS = 8
FINGERS = 64
SLOTS = 16
SAMPLE_WINDOW = (32, 95)

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
WINDOW = 0x03
WINDOW_CYCLES_MAX = 0x04
LATE_WINDOW = 0x05
ABANDONED = 0x06
MISSING_EST = 0x07
LATE_EST = 0x08
STALE_EST = 0x09
RES_DROP = 0x0A
SYM_DROP = 0x0B
USER_CODE = 0x10
USER_CFG = 0x18
FINGER_LO = 0x80
COUNTERS = (WINDOW_CYCLES_MAX, LATE_WINDOW, ABANDONED, MISSING_EST, LATE_EST,
            STALE_EST, RES_DROP, SYM_DROP)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, int(value)))


def wrap(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def spreading_factor(sf_code):
    return 16 << sf_code


def symbols_per_frame(sf):
    return FRAME_CHIPS // sf


def symbol_low(sf, window):
    return ((WINDOW_CHIPS * window - LOOKBACK) % FRAME_CHIPS) // sf


def symbol_high(sf, window):
    return ((WINDOW_CHIPS * window + WINDOW_CHIPS - 1) % FRAME_CHIPS) // sf


def is_before(m, reference, nsym):
    return (m - reference) % nsym >= nsym // 2


# code generators

def _recurrence(seed, taps, length):
    sequence = np.zeros(length, dtype=np.uint8)
    sequence[:25] = seed
    step = 25 - max(taps)
    for start in range(0, length - 25, step):
        stop = min(start + step, length - 25)
        value = np.zeros(stop - start, dtype=np.uint8)
        for tap in taps:
            value ^= sequence[start + tap:stop + tap]
        sequence[start + 25:stop + 25] = value
    return sequence


_Y_SEQUENCE = None
_SCRAMBLING = {}
_CODES = {}


def x_sequence(number, length):
    seed = np.array([(number >> bit) & 1 for bit in range(24)] + [1], dtype=np.uint8)
    return _recurrence(seed, (0, 3), length)


def y_sequence(length):
    return _recurrence(np.ones(25, dtype=np.uint8), (0, 1, 2, 3), length)


def scrambling_bits(number):
    """Return z (c_long,1) and z2 (c_long,2, masked taps) for frame chips 0..38399."""
    global _Y_SEQUENCE
    if number in _SCRAMBLING:
        return _SCRAMBLING[number]
    length = FRAME_CHIPS + 25
    if _Y_SEQUENCE is None:
        _Y_SEQUENCE = y_sequence(length)
    x = x_sequence(number, length)
    y = _Y_SEQUENCE
    end = FRAME_CHIPS
    z = x[:end] ^ y[:end]
    z2 = (x[4:end + 4] ^ x[7:end + 7] ^ x[18:end + 18]
          ^ y[4:end + 4] ^ y[6:end + 6] ^ y[17:end + 17])
    _SCRAMBLING[number] = (z, z2)
    return z, z2


def bit_reverse(value, width):
    result = 0
    for bit in range(width):
        result |= ((value >> bit) & 1) << (width - 1 - bit)
    return result


def ovsf_bits(sf, index):
    width = sf.bit_length() - 1
    reversed_index = bit_reverse(index, width)
    chips = np.arange(sf)
    masked = chips & reversed_index
    parity = np.zeros(sf, dtype=np.uint8)
    for bit in range(width):
        parity ^= ((masked >> bit) & 1).astype(np.uint8)
    return parity


def code_bits(number, sf_code, index):
    """I and Q code bits of one user over the frame (bit 1 means -1)."""
    key = (number, sf_code, index)
    if key in _CODES:
        return _CODES[key]
    sf = spreading_factor(sf_code)
    z, z2 = scrambling_bits(number)
    chips = np.arange(FRAME_CHIPS)
    channel = ovsf_bits(sf, index % sf)[chips % sf]
    i_bits = z ^ channel
    q_bits = z ^ (chips & 1).astype(np.uint8) ^ z2[chips & ~1] ^ channel
    _CODES[key] = (i_bits, q_bits)
    return i_bits, q_bits


def code_signs(number, sf_code, index):
    i_bits, q_bits = code_bits(number, sf_code, index)
    return 1 - 2 * i_bits.astype(np.int64), 1 - 2 * q_bits.astype(np.int64)


# word formats

def finger_word(enable, delay, h, amp):
    return ((int(enable) << 63) | ((delay & 0x7F) << 56)
            | ((h[0] & 0xFFF) << 36) | ((h[1] & 0xFFF) << 24)
            | ((amp[0] & 0xFFF) << 12) | (amp[1] & 0xFFF))


def unpack_finger(word):
    return {
        "enable": (word >> 63) & 1,
        "delay": (word >> 56) & 0x7F,
        "h": (wrap(word >> 36, 12), wrap(word >> 24, 12)),
        "amp": (wrap(word >> 12, 12), wrap(word, 12)),
    }


def user_config_word(enable, sf_code, index, w1, w2):
    return (int(enable) | (sf_code << 1) | ((index & 0x7F) << 3)
            | ((w1 & 0xFF) << 16) | ((w2 & 0xFF) << 24))


def estimate_word(user, symbol, value):
    return (user << 61) | ((symbol & 0xFFF) << 48) | (saturate(value, 16) & 0xFFFF)


def symbol_word(user, symbol, missing, value):
    return (user << 29) | ((symbol & 0xFFF) << 17) | (int(missing) << 16) | (value & 0xFFFF)


def residual_word(first, phase, a0, a1):
    return ((int(first) << 39) | (phase << 38)
            | ((a1[1] & 0x1FF) << 27) | ((a1[0] & 0x1FF) << 18)
            | ((a0[1] & 0x1FF) << 9) | (a0[0] & 0x1FF))


def decode_samples(words):
    """Split 32-bit sample words into (a0_i, a0_q, a1_i, a1_q) int arrays."""
    words = np.asarray(words, dtype=np.int64)
    fields = []
    for shift in (0, 8, 16, 24):
        value = (words >> shift) & 0xFF
        fields.append(value - ((value & 0x80) << 1))
    return fields


# pass plan

def next_fit_groups(fingers_by_user, lanes):
    """Group one stream's users (in user order) into passes by next fit."""
    groups = []
    current = []
    size = 0
    for user, fingers in fingers_by_user:
        if current and size + len(fingers) > lanes:
            groups.append(current)
            current = []
            size = 0
        current.append((user, fingers))
        size += len(fingers)
    if current:
        groups.append(current)
    return groups


class Pic:
    """State of the block between chip-time events."""

    def __init__(self, lanes, mode="design", stage1_full=None):
        self.lanes = lanes
        self.mode = mode
        self.stage1_full = stage1_full
        self.stage1_log = {}
        self.finger_table = [0] * FINGERS
        self.res_words = []
        self.sym_words = []
        self.window_log = []
        self.segment_log = []
        self.epoch = 0
        # the hold flag lasts less than a chip here, so a read never sees it set
        self.hold = False
        self.reset_core()

    # resets and restart

    def reset_core(self):
        self.user_code = [0] * USERS
        self.user_cfg = [0] * USERS
        self.run = 0
        self.staged_low = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.window_last = 0
        self.window_wf0 = 0
        self.restart_pending = False
        self.restart_done = False
        self.next_window = None
        self.last_started = None
        self.clear_stores()

    def clear_stores(self):
        self.estimates = [dict() for _ in range(USERS)]
        self.carry = {1: [dict() for _ in range(USERS)], 2: [dict() for _ in range(USERS)]}

    def front_end_reset(self, in_progress):
        if in_progress:
            self.count(ABANDONED)
        self.restart_done = False
        self.restart_pending = False
        self.next_window = None
        if self.run:
            self.restart_pending = True

    def sample_pointer(self, frame_chip):
        """Restart rule: sample the frame window while chip-in-window is 32..95."""
        low, high = SAMPLE_WINDOW
        if not self.restart_pending or not low <= frame_chip % WINDOW_CHIPS <= high:
            return None
        window = frame_chip // WINDOW_CHIPS
        self.restart_pending = False
        self.restart_done = True
        self.next_window = window + 2
        self.window_wf0 = self.next_window % FRAME_WINDOWS
        self.last_started = None
        self.epoch += 1
        self.clear_stores()
        return window

    def count(self, address, amount=1):
        self.counters[address] = min(0xFFFF, self.counters[address] + amount)

    # registers

    def user(self, number):
        cfg = self.user_cfg[number]
        sf_code = (cfg >> 1) & 3
        sf = spreading_factor(sf_code)
        return {
            "enable": cfg & 1,
            "sf_code": sf_code,
            "sf": sf,
            "nsym": symbols_per_frame(sf),
            "index": (cfg >> 3) & 0x7F,
            "w1": (cfg >> 16) & 0xFF,
            "w2": (cfg >> 24) & 0xFF,
            "code": self.user_code[number],
        }

    def write(self, address, data):
        if address == CTRL:
            start = (data & 1) and not self.run
            self.run = data & 1
            if start:
                self.restart_pending = True
                self.restart_done = False
                self.next_window = None
            elif not self.run:
                self.restart_pending = False
                self.restart_done = False
                self.next_window = None
        elif address in COUNTERS:
            self.counters[address] = 0
        elif USER_CODE <= address < USER_CODE + USERS:
            # code numbers are acknowledged and ignored while running
            if not self.run:
                self.user_code[address - USER_CODE] = data & 0xFFFFFF
        elif USER_CFG <= address < USER_CFG + USERS:
            number = address - USER_CFG
            fixed = 0x3FE
            if self.run:
                data = (data & ~fixed) | (self.user_cfg[number] & fixed)
            self.user_cfg[number] = data & 0xFFFF03FF
        elif FINGER_LO <= address < FINGER_LO + 2 * FINGERS:
            finger = (address - FINGER_LO) >> 1
            if address & 1:
                self.finger_table[finger] = ((data & 0xFFFFFFFF) << 32) | self.staged_low
            else:
                self.staged_low = data & 0xFFFFFFFF

    def read(self, address):
        if address == ID:
            return 0x50490100 | (self.lanes & 0xFF)
        if address == CTRL:
            return self.run
        if address == STATUS:
            return int(self.restart_done) | (int(self.hold) << 1)
        if address == WINDOW:
            return (self.window_last & 0x1FF) | ((self.window_wf0 & 0x1FF) << 16)
        if address in COUNTERS:
            return self.counters[address]
        if USER_CODE <= address < USER_CODE + USERS:
            return self.user_code[address - USER_CODE]
        if USER_CFG <= address < USER_CFG + USERS:
            return self.user_cfg[address - USER_CFG]
        if FINGER_LO <= address < FINGER_LO + 2 * FINGERS:
            word = self.finger_table[(address - FINGER_LO) >> 1]
            return (word >> 32) if address & 1 else (word & 0xFFFFFFFF)
        return 0

    # estimate intake

    def intake_enabled(self):
        return bool(self.run and self.restart_done)

    def offer_estimate(self, word):
        """Return True when the estimate is taken (stored or dropped as stale)."""
        if not self.intake_enabled():
            return False
        number = (word >> 61) & 7
        symbol = (word >> 48) & 0xFFF
        value = wrap(word, 16)
        user = self.user(number)
        nsym = user["nsym"]
        low = symbol_low(user["sf"], self.next_window % FRAME_WINDOWS)
        # A number past the frame's last symbol is compared without the wrap. If it is
        # still stored, it lands on the symbol that far from m_low in the next frame.
        if symbol < nsym:
            distance = (symbol - low) % nsym
        else:
            distance = symbol - low
        if distance < SLOTS:
            symbol = (low + distance) % nsym
            self.estimates[number][symbol] = value
            if self.last_started is not None:
                high = symbol_high(user["sf"], self.last_started)
                if not is_before(high, symbol, nsym):
                    self.count(LATE_EST)
            return True
        if distance >= nsym // 2:
            self.count(STALE_EST)
            return True
        return False

    # window processing

    def snapshot(self):
        saved = {key: copy.deepcopy(value) for key, value in self.__dict__.items()
                 if key not in ("res_words", "sym_words", "window_log", "segment_log", "stage1_full", "stage1_log")}
        return (saved, len(self.res_words), len(self.sym_words), len(self.window_log), len(self.segment_log),
                dict(self.stage1_log))

    def restore(self, saved):
        state, res_count, sym_count, log_count, segment_count, stage1_log = saved
        self.__dict__.update(state)
        del self.res_words[res_count:]
        del self.sym_words[sym_count:]
        del self.window_log[log_count:]
        del self.segment_log[segment_count:]
        self.stage1_log = stage1_log

    def can_start(self):
        return bool(self.run and self.restart_done and self.next_window is not None)

    def term(self, estimate, weight, amp):
        weighted = saturate((estimate * weight) >> 7, 16)
        return (saturate((weighted * amp[0]) >> 11, 12), saturate((weighted * amp[1]) >> 11, 12))

    def stage_estimate(self, stage, number, symbol, low_next, nsym):
        """Estimate used for a term, and whether it counts as missing."""
        if stage == 1:
            if symbol in self.estimates[number]:
                return self.estimates[number][symbol], False
            return 0, True
        if self.mode == "requirement":
            return saturate(self.stage1_full.get((self.epoch, number, symbol), 0), 16), False
        if is_before(symbol, low_next, nsym):
            return saturate(self.carry[1][number].get(symbol, 0), 16), False
        return self.estimates[number].get(symbol, 0), False

    def process_window(self, absolute_window, samples):
        """Run both stages of one window; samples(chips) gives (4, n, 2) stream samples."""
        window = absolute_window % FRAME_WINDOWS
        following = (window + 1) % FRAME_WINDOWS
        self.window_last = window
        self.last_started = window
        self.next_window = absolute_window + 1
        users = [self.user(number) for number in range(USERS)]
        chips = WINDOW_CHIPS * absolute_window + np.arange(WINDOW_CHIPS)
        frame_chips = chips % FRAME_CHIPS
        scaled = samples(chips).astype(np.int64) << 2

        fingers = []
        for finger in range(FINGERS):
            word = unpack_finger(self.finger_table[finger])
            number = finger >> 3
            user = users[number]
            if not (word["enable"] and user["enable"]):
                continue
            antenna = (finger >> 2) & 1
            delay = word["delay"]
            code_chips = (frame_chips - (delay >> 1)) % FRAME_CHIPS
            code_i, code_q = code_signs(user["code"], user["sf_code"], user["index"])
            fingers.append({
                "finger": finger,
                "user": number,
                "stream": 2 * antenna + (delay & 1),
                "h": word["h"],
                "amp": word["amp"],
                "code_i": code_i[code_chips],
                "code_q": code_q[code_chips],
                "symbols": code_chips // user["sf"],
            })

        stats = {"window": window, "passes": 0, "power_in": 0, "power_out": 0}
        residual = [None] * 4
        for stage in (1, 2):
            for stream in range(4):
                on_stream = [f for f in fingers if f["stream"] == stream]
                if not on_stream:
                    if stage == 2:
                        residual[stream] = scaled[stream].copy()
                        stats["passes"] += 1
                    continue
                by_user = []
                for finger in on_stream:
                    if by_user and by_user[-1][0] == finger["user"]:
                        by_user[-1][1].append(finger)
                    else:
                        by_user.append((finger["user"], [finger]))
                groups = next_fit_groups(by_user, self.lanes)
                stats["passes"] += 2 * len(groups) - 1
                value = scaled[stream].copy()
                own = {}
                for position, group in enumerate(groups):
                    total = np.zeros((WINDOW_CHIPS, 2), dtype=np.int64)
                    for number, members in group:
                        user = users[number]
                        weight = user["w1"] if stage == 1 else user["w2"]
                        low_next = symbol_low(user["sf"], following)
                        user_sum = np.zeros((WINDOW_CHIPS, 2), dtype=np.int64)
                        for finger in members:
                            unique, inverse = np.unique(finger["symbols"], return_inverse=True)
                            terms = np.zeros((len(unique), 2), dtype=np.int64)
                            for slot, symbol in enumerate(unique):
                                estimate, missing = self.stage_estimate(stage, number, int(symbol), low_next, user["nsym"])
                                if missing:
                                    self.count(MISSING_EST, 1)
                                terms[slot] = self.term(estimate, weight, finger["amp"])
                            term_i = terms[inverse, 0]
                            term_q = terms[inverse, 1]
                            user_sum[:, 0] += term_i * finger["code_i"] - term_q * finger["code_q"]
                            user_sum[:, 1] += term_i * finger["code_q"] + term_q * finger["code_i"]
                        own[number] = user_sum
                        total += user_sum
                    value = saturate(value - total, 16)
                residual[stream] = value
                for finger in on_stream:
                    number = finger["user"]
                    despread_in = saturate((value + own[number]) >> 2, 12)
                    in_i = despread_in[:, 0]
                    in_q = despread_in[:, 1]
                    product_i = in_i * finger["code_i"] + in_q * finger["code_q"]
                    product_q = in_q * finger["code_i"] - in_i * finger["code_q"]
                    carry = self.carry[stage][number]
                    for symbol in np.unique(finger["symbols"]):
                        chosen = finger["symbols"] == symbol
                        sum_i = int(product_i[chosen].sum())
                        sum_q = int(product_q[chosen].sum())
                        compensated = (finger["h"][0] * sum_i + finger["h"][1] * sum_q + (1 << 15)) >> 16
                        symbol = int(symbol)
                        self.segment_log.append((window, stage, finger["finger"], symbol, sum_i, sum_q))
                        carry[symbol] = wrap(carry.get(symbol, 0) + compensated, 20)
                        if stage == 1:
                            key = (self.epoch, number, symbol)
                            self.stage1_log[key] = wrap(self.stage1_log.get(key, 0) + compensated, 20)

        # residual output
        for chip in range(WINDOW_CHIPS):
            for phase in range(2):
                parts = []
                for antenna in range(2):
                    stream = 2 * antenna + phase
                    parts.append(tuple(saturate(int(residual[stream][chip, k]) >> 2, 9) for k in range(2)))
                self.res_words.append(residual_word(chip == 0 and phase == 0, phase, parts[0], parts[1]))
        stats["power_in"] = int(sum((scaled[s].astype(np.int64) ** 2).sum() for s in range(4)))
        stats["power_out"] = int(sum((residual[s].astype(np.int64) ** 2).sum() for s in range(4)))

        # soft symbols and store clearing
        symbols_out = []
        for number, user in enumerate(users):
            nsym = user["nsym"]
            low_now = symbol_low(user["sf"], window)
            low_next = symbol_low(user["sf"], following)
            if user["enable"]:
                symbol = low_now
                while symbol != low_next:
                    value = saturate(self.carry[2][number].get(symbol, 0), 16)
                    missing = symbol not in self.estimates[number]
                    self.sym_words.append(symbol_word(number, symbol, missing, value))
                    symbols_out.append((number, symbol, value))
                    symbol = (symbol + 1) % nsym
            for store in (self.estimates[number], self.carry[1][number], self.carry[2][number]):
                for symbol in [s for s in store if is_before(s, low_next, nsym)]:
                    del store[symbol]
        stats["symbols"] = symbols_out
        self.window_log.append(stats)


class Timeline:
    """Chip-time driver: window ticks, restarts, stimulus events and estimate intake."""

    PROCESSING_MIN = 16
    PROCESSING_MAX = 100
    GUARD_BEFORE = 4
    GUARD_AFTER = 2

    def __init__(self, pic, sample_words, process=True):
        self.pic = pic
        fields = decode_samples(sample_words)
        self.a0_i, self.a0_q, self.a1_i, self.a1_q = fields
        self.lines = len(sample_words)
        self.process = process
        self.base = 0
        self.ticks = []
        self.restarts = []
        self.faults = []

    def samples(self, chips):
        index = 2 * (self.base + chips)
        if index.max() + 1 >= self.lines:
            raise ValueError("window needs samples beyond the file")
        out = np.zeros((4, len(chips), 2), dtype=np.int64)
        for phase in range(2):
            out[phase, :, 0] = self.a0_i[index + phase]
            out[phase, :, 1] = self.a0_q[index + phase]
            out[2 + phase, :, 0] = self.a1_i[index + phase]
            out[2 + phase, :, 1] = self.a1_q[index + phase]
        return out

    def run(self, events, end):
        """events: list of dicts with 'chip' and 'kind', in file order."""
        pic = self.pic
        by_chip = {}
        for event in events:
            by_chip.setdefault(event["chip"], []).append(event)
        queue = deque()
        current = None
        skip_end = 0
        for chip in range(end + 1):
            frame_chip = chip - self.base
            # a window that cannot finish before the end is left out
            due = frame_chip == WINDOW_CHIPS * pic.next_window + TICK_OFFSET if pic.can_start() else False
            if due and chip <= end - self.PROCESSING_MAX:
                window = pic.next_window
                saved = pic.snapshot()
                if self.process:
                    pic.process_window(window, self.samples)
                else:
                    pic.window_last = window % FRAME_WINDOWS
                    pic.last_started = window % FRAME_WINDOWS
                    pic.next_window = window + 1
                self.ticks.append({"chip": chip, "window": window, "base": self.base, "abandoned": False})
                current = (chip, saved)
            if current and chip - current[0] > self.PROCESSING_MAX:
                current = None
            for event in by_chip.get(chip, []):
                kind = event["kind"]
                if chip < skip_end:
                    self.faults.append(f"chip {chip}: {kind} inside a skip")
                if kind in ("W", "R", "M", "CORERESET", "FERESET") and queue and queue[0]["chip"] < chip:
                    self.faults.append(f"chip {chip}: {kind} sent behind a stalled estimate")
                if kind in ("CORERESET", "FERESET"):
                    aborted = False
                    if current:
                        age = chip - current[0]
                        if self.GUARD_AFTER <= age <= self.PROCESSING_MIN:
                            pic.restore(current[1])
                            pic.window_last = self.ticks[-1]["window"] % FRAME_WINDOWS
                            self.ticks[-1]["abandoned"] = True
                            aborted = True
                        else:
                            self.faults.append(f"chip {chip}: reset {age} chips after a tick")
                        current = None
                    if kind == "CORERESET":
                        pic.reset_core()
                    else:
                        self.base = chip
                        pic.front_end_reset(aborted)
                elif kind == "W":
                    self.check_restart_write(event, chip)
                    pic.write(event["address"], event["data"])
                elif kind in ("R", "M"):
                    event["value"] = pic.read(event["address"])
                elif kind == "E":
                    queue.append(event)
                    # A word offered in the cycle in which the access listed after it is taken is
                    # transferred first, and decided on the configuration of that cycle.
                    if event.get("ahead"):
                        while queue and pic.offer_estimate(queue[0]["word"]):
                            queue[0]["taken"] = chip
                            queue.popleft()
                elif kind == "SKIP":
                    # the bench sends these chips faster than real time, so nothing may run
                    if pic.run or queue:
                        self.faults.append(f"chip {chip}: front end skipped while the block runs")
                    skip_end = chip + event["length"]
            if pic.restart_pending:
                sampled = pic.sample_pointer(frame_chip)
                if sampled is not None:
                    self.restarts.append({"chip": chip, "base": self.base, "sampled": sampled,
                                          "first": pic.next_window})
            while queue and pic.offer_estimate(queue[0]["word"]):
                queue[0]["taken"] = chip
                queue.popleft()
        for event in queue:
            self.faults.append(f"estimate from chip {event['chip']} never taken")
        self.check_guards(events)
        return self

    def check_restart_write(self, event, chip):
        if event["address"] == CTRL and event["data"] & 1 and not self.pic.run:
            in_window = (chip - self.base) % WINDOW_CHIPS
            if SAMPLE_WINDOW[1] - 2 <= in_window <= SAMPLE_WINDOW[1] + 3:
                self.faults.append(f"chip {chip}: run set near the end of the sampling range")

    def check_guards(self, events):
        """Every access must sit clear of a tick, so that its outcome is fixed."""
        tick_chips = [tick["chip"] for tick in self.ticks]
        for event in events:
            if event["kind"] not in ("W", "R", "M", "E", "CORERESET", "FERESET"):
                continue
            chip = event["chip"]
            for tick in tick_chips:
                if tick - self.GUARD_BEFORE <= chip < tick + self.GUARD_AFTER:
                    self.faults.append(f"chip {chip}: {event['kind']} within the guard of the tick at {tick}")
        # a deferred estimate and a deferred register access have no fixed order
        for tick in tick_chips:
            kinds = {e["kind"] for e in events if tick + self.GUARD_AFTER <= e["chip"] < tick + self.PROCESSING_MAX}
            if "E" in kinds and kinds & {"R", "M"}:
                self.faults.append(f"tick {tick}: estimates and register reads share a processing span")
