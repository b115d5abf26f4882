#!/usr/bin/env python3
"""Self-test of the reference model against independent plain implementations."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pic_model as pm  # noqa: E402

SHIFT = 16777232
X_POLY = (1 << 25) | (1 << 3) | 1
Y_POLY = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1


# plain code generators

def lfsr_sequences(number, count):
    """x and y bits, one shift register step per chip."""
    x = (number & 0xFFFFFF) | (1 << 24)
    y = (1 << 25) - 1
    xs = []
    ys = []
    for _ in range(count):
        xs.append(x & 1)
        ys.append(y & 1)
        x = (x >> 1) | (((x ^ (x >> 3)) & 1) << 24)
        y = (y >> 1) | (((y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1) << 24)
    return xs, ys


def multiply_mod(a, b, poly):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> 25:
            a ^= poly
    return result


def jump_taps(distance, poly):
    """Coefficients a_j with s(i + distance) = sum of a_j s(i + j)."""
    result = 1
    base = 2
    while distance:
        if distance & 1:
            result = multiply_mod(result, base, poly)
        base = multiply_mod(base, base, poly)
        distance >>= 1
    return [j for j in range(25) if (result >> j) & 1]


def long_codes(number, count):
    """c_long,1 and c_long,2 bits per TS 25.213, the second by shifting the sequences 16777232 chips."""
    xs, ys = lfsr_sequences(number, count + 25)
    x_taps = jump_taps(SHIFT, X_POLY)
    y_taps = jump_taps(SHIFT, Y_POLY)
    first = [xs[i] ^ ys[i] for i in range(count)]
    second = []
    for i in range(count):
        bit = 0
        for j in x_taps:
            bit ^= xs[i + j]
        for j in y_taps:
            bit ^= ys[i + j]
        second.append(bit)
    return first, second


def ovsf_tree(sf):
    """Channelization codes by the recursive construction, as +1/-1 rows."""
    codes = [[1]]
    while len(codes[0]) < sf:
        grown = []
        for code in codes:
            grown.append(code + code)
            grown.append(code + [-c for c in code])
        codes = grown
    return codes


# plain window

def sat(value, bits):
    low = -(1 << (bits - 1))
    return max(low, min(-low - 1, value))


def reference_codes(users):
    result = {}
    for number, user in enumerate(users):
        if not user["enable"]:
            continue
        first, second = long_codes(user["code"], pm.FRAME_CHIPS)
        channel = ovsf_tree(user["sf"])[user["index"]]
        values = []
        for i in range(pm.FRAME_CHIPS):
            c1 = 1 - 2 * first[i]
            c2 = 1 - 2 * second[2 * (i // 2)]
            alternate = -1 if i & 1 else 1
            ch = channel[i % user["sf"]]
            values.append((ch * c1, ch * c1 * alternate * c2))
        result[number] = values
    return result


def reference_window(users, table, stores, window, samples, lanes, codes):
    """Both stages of one window written chip by chip from the block's definition."""
    frame_window = window % pm.FRAME_WINDOWS
    outputs = {"res": [], "sym": [], "missing": 0, "clipped": {16: 0, 12: 0}}

    def clip(value, bits):
        result = sat(value, bits)
        if result != value:
            outputs["clipped"][bits] += 1
        return result
    y4 = [[(i << 2, q << 2) for i, q in samples[s]] for s in range(4)]
    active = []
    for finger in range(64):
        word = table[finger]
        number = finger >> 3
        if not (word >> 63) & 1 or not users[number]["enable"]:
            continue
        delay = (word >> 56) & 0x7F
        active.append(dict(finger=finger, user=number, stream=2 * ((finger >> 2) & 1) + (delay & 1),
                           chip_delay=delay >> 1,
                           h=(pm.wrap(word >> 36, 12), pm.wrap(word >> 24, 12)),
                           amp=(pm.wrap(word >> 12, 12), pm.wrap(word, 12))))

    def low(number, w):
        return ((128 * w - 63) % pm.FRAME_CHIPS) // users[number]["sf"]

    def code_at(finger, k):
        n = (128 * window + k - finger["chip_delay"]) % pm.FRAME_CHIPS
        return codes[finger["user"]][n], n // users[finger["user"]]["sf"]

    residual = [None] * 4
    for stage in (1, 2):
        for stream in range(4):
            members = [f for f in active if f["stream"] == stream]
            if not members:
                if stage == 2:
                    residual[stream] = list(y4[stream])
                continue
            order = []
            for finger in members:
                if order and order[-1][0] == finger["user"]:
                    order[-1][1].append(finger)
                else:
                    order.append((finger["user"], [finger]))
            groups = []
            for entry in order:
                if groups and sum(len(e[1]) for e in groups[-1]) + len(entry[1]) <= lanes:
                    groups[-1].append(entry)
                else:
                    groups.append([entry])
            value = list(y4[stream])
            own = {}
            for position, group in enumerate(groups):
                requested = set()
                terms = {}
                for number, fingers in group:
                    user = users[number]
                    weight = user["w1"] if stage == 1 else user["w2"]
                    own[number] = [(0, 0)] * 128
                    for finger in fingers:
                        for k in range(128):
                            (code_i, code_q), symbol = code_at(finger, k)
                            key = (finger["finger"], symbol)
                            if key not in terms:
                                if stage == 1:
                                    estimate = stores["e0"][number].get(symbol)
                                    if estimate is None:
                                        estimate = 0
                                        requested.add(key)
                                else:
                                    nsym = pm.FRAME_CHIPS // user["sf"]
                                    if (symbol - low(number, frame_window + 1)) % nsym >= nsym // 2:
                                        estimate = sat(stores["c1"][number].get(symbol, 0), 16)
                                    else:
                                        estimate = stores["e0"][number].get(symbol, 0)
                                weighted = sat((estimate * weight) >> 7, 16)
                                terms[key] = (sat((weighted * finger["amp"][0]) >> 11, 12),
                                              sat((weighted * finger["amp"][1]) >> 11, 12))
                            t_i, t_q = terms[key]
                            old = own[number][k]
                            own[number][k] = (old[0] + t_i * code_i - t_q * code_q, old[1] + t_i * code_q + t_q * code_i)
                for k in range(128):
                    total_i = sum(own[number][k][0] for number, _ in group)
                    total_q = sum(own[number][k][1] for number, _ in group)
                    value[k] = (clip(value[k][0] - total_i, 16), clip(value[k][1] - total_q, 16))
                outputs["missing"] += len(requested)
            residual[stream] = value
            for finger in members:
                number = finger["user"]
                sums = {}
                for k in range(128):
                    (code_i, code_q), symbol = code_at(finger, k)
                    x_i = clip((value[k][0] + own[number][k][0]) >> 2, 12)
                    x_q = clip((value[k][1] + own[number][k][1]) >> 2, 12)
                    z_i, z_q = sums.get(symbol, (0, 0))
                    sums[symbol] = (z_i + x_i * code_i + x_q * code_q, z_q + x_q * code_i - x_i * code_q)
                store = stores["c1" if stage == 1 else "c2"][number]
                for symbol, (z_i, z_q) in sums.items():
                    store[symbol] = pm.wrap(store.get(symbol, 0) + ((finger["h"][0] * z_i + finger["h"][1] * z_q + (1 << 15)) >> 16), 20)
    for k in range(128):
        for phase in range(2):
            fields = []
            for antenna in range(2):
                i, q = residual[2 * antenna + phase][k]
                fields += [sat(i >> 2, 9) & 0x1FF, sat(q >> 2, 9) & 0x1FF]
            word = ((1 if k == 0 and phase == 0 else 0) << 39) | (phase << 38)
            word |= fields[0] | (fields[1] << 9) | (fields[2] << 18) | (fields[3] << 27)
            outputs["res"].append(word)
    for number, user in enumerate(users):
        nsym = pm.FRAME_CHIPS // user["sf"]
        first = low(number, frame_window)
        last = low(number, frame_window + 1)
        if user["enable"]:
            symbol = first
            while symbol != last:
                value = sat(stores["c2"][number].get(symbol, 0), 16)
                flag = 0 if symbol in stores["e0"][number] else 1
                outputs["sym"].append((number << 29) | (symbol << 17) | (flag << 16) | (value & 0xFFFF))
                symbol = (symbol + 1) % nsym
        for name in ("e0", "c1", "c2"):
            for symbol in list(stores[name][number]):
                if (symbol - last) % nsym >= nsym // 2:
                    del stores[name][number][symbol]
    return outputs


# tests

def test_scrambling(numbers):
    failures = []
    for number in numbers:
        z, z2 = pm.scrambling_bits(number)
        first, second = long_codes(number, pm.FRAME_CHIPS)
        if list(z) != first:
            failures.append(f"c_long,1 of code {number}")
        if list(z2) != second:
            failures.append(f"c_long,2 of code {number} (masked taps against the shifted sequence)")
    return failures


def test_complex_code(numbers):
    failures = []
    for number, sf_code, index in numbers:
        sf = 16 << sf_code
        user = dict(enable=1, code=number, sf=sf, index=index)
        reference = reference_codes([user])[0]
        code_i, code_q = pm.code_signs(number, sf_code, index)
        if [(int(a), int(b)) for a, b in zip(code_i, code_q)] != reference:
            failures.append(f"complex code of {number} SF {sf} index {index}")
    return failures


def test_ovsf():
    failures = []
    tree = {sf: ovsf_tree(sf) for sf in (16, 32, 64, 128)}
    for sf, codes in tree.items():
        for index in range(sf):
            model = [1 - 2 * int(b) for b in pm.ovsf_bits(sf, index)]
            if model != codes[index]:
                failures.append(f"OVSF SF {sf} index {index}")
        matrix = np.array(codes)
        if not np.array_equal(matrix @ matrix.T, sf * np.eye(sf, dtype=int)):
            failures.append(f"OVSF SF {sf} not orthogonal")
    for short, long_sf in ((16, 32), (16, 128), (32, 64), (64, 128)):
        ratio = long_sf // short
        # orthogonal over every symbol of the shorter code unless one descends from the other
        for k_short in range(short):
            a = np.array([1 - 2 * int(b) for b in pm.ovsf_bits(short, k_short)])
            for k_long in range(long_sf):
                b = np.array([1 - 2 * int(c) for c in pm.ovsf_bits(long_sf, k_long)]).reshape(ratio, short)
                correlations = b @ a
                related = k_long // ratio == k_short
                if related and not np.all(np.abs(correlations) == short):
                    failures.append(f"OVSF SF {long_sf}/{k_long} does not descend from {short}/{k_short}")
                if not related and np.any(correlations != 0):
                    failures.append(f"OVSF SF {short}/{k_short} against {long_sf}/{k_long}")
    return failures


def compare_windows(pic, users, estimates, lanes, rng, steps=2):
    """Run windows on the model and on the plain reference from the same state."""
    window = pic.next_window
    for number, symbol, value in estimates:
        pic.offer_estimate(pm.estimate_word(number, symbol, value))
    stores = {"e0": [dict(d) for d in pic.estimates], "c1": [dict() for _ in range(8)], "c2": [dict() for _ in range(8)]}
    codes = reference_codes(users)
    failures = []
    clipped = [0, 0]
    for step in range(steps):
        samples = rng.randint(-128, 128, size=(4, 128, 2))

        def source(chips, data=samples):
            return data
        res_start = len(pic.res_words)
        sym_start = len(pic.sym_words)
        missing_before = pic.counters[pm.MISSING_EST]
        pic.process_window(window + step, source)
        expected = reference_window(users, pic.finger_table, stores, window + step,
                                    [[tuple(int(v) for v in samples[s, k]) for k in range(128)] for s in range(4)],
                                    lanes, codes)
        if pic.res_words[res_start:] != expected["res"]:
            failures.append(f"residual words of window step {step}")
        if pic.sym_words[sym_start:] != expected["sym"]:
            failures.append(f"soft symbols of window step {step}")
        if pic.counters[pm.MISSING_EST] - missing_before != expected["missing"]:
            failures.append(f"missing estimate count of window step {step}")
        for name, model in (("c1", pic.carry[1]), ("c2", pic.carry[2]), ("e0", pic.estimates)):
            if [dict(d) for d in model] != stores[name]:
                failures.append(f"store {name} after window step {step}")
        clipped = [clipped[0] + expected["clipped"][16], clipped[1] + expected["clipped"][12]]
    return failures, clipped


def configure(pic, users, table):
    for number, user in enumerate(users):
        pic.write(pm.USER_CODE + number, user["code"])
        pic.write(pm.USER_CFG + number, pm.user_config_word(user["enable"], user["sf_code"], user["index"],
                                                            user["w1"], user["w2"]))
    for finger, word in enumerate(table):
        pic.write(pm.FINGER_LO + 2 * finger, word & 0xFFFFFFFF)
        pic.write(pm.FINGER_LO + 2 * finger + 1, word >> 32)
    pic.write(pm.CTRL, 1)
    pic.sample_pointer(40)


def test_window(lanes, seed=7):
    """Two windows of random users and fingers, with a stream over the lane count."""
    rng = np.random.RandomState(seed)
    pic = pm.Pic(lanes)
    users = []
    for number in range(pm.USERS):
        sf_code = int(rng.randint(0, 4))
        sf = 16 << sf_code
        users.append(dict(enable=int(number != 6), code=int(rng.randint(1, 1 << 24)), sf=sf, sf_code=sf_code,
                          index=int(rng.randint(0, sf)), w1=int(rng.randint(40, 256)), w2=int(rng.randint(40, 256))))
    table = []
    for finger in range(pm.FINGERS):
        antenna = (finger >> 2) & 1
        parity = 0 if antenna == 0 and finger % 8 < 6 else int(rng.randint(0, 2))
        delay = 2 * int(rng.randint(0, 64)) + parity
        h = tuple(int(v) for v in rng.randint(-2048, 2048, size=2))
        amp = tuple(int(v) for v in rng.randint(-2048, 2048, size=2))
        table.append(pm.finger_word(int(rng.random_sample() < 0.85), delay, h, amp))
    configure(pic, users, table)
    window = pic.next_window
    estimates = []
    for number, user in enumerate(users):
        for symbol in range(pm.symbol_low(user["sf"], window), pm.symbol_high(user["sf"], window + 1) + 1):
            if rng.random_sample() < 0.9:
                estimates.append((number, symbol, int(rng.randint(-32768, 32768))))
    failures, clipped = compare_windows(pic, users, estimates, lanes, rng)
    if clipped[1] == 0:
        failures.append("despread input saturation not reached")
    return failures


def test_saturation(lanes, seed=8):
    """Users that share one code and delay, so that one pass clips the residual and the next brings it back."""
    rng = np.random.RandomState(seed)
    pic = pm.Pic(lanes)
    users = [dict(enable=1, code=0x155555, sf=16, sf_code=0, index=5, w1=255, w2=255) for _ in range(pm.USERS)]
    table = [0] * pm.FINGERS
    for number in range(7):
        for j in range(4):
            table[8 * number + j] = pm.finger_word(1, 10, (1000, -700), (2047, 2047))
        table[8 * number + 4] = pm.finger_word(1, 2 * number + 1, (900, 900), (1500, -1500))
    configure(pic, users, table)
    window = pic.next_window
    estimates = []
    for number in range(7):
        value = 30000 if 4 * (number + 1) <= lanes else -30000
        for symbol in range(pm.symbol_low(16, window), pm.symbol_high(16, window + 1) + 1):
            estimates.append((number, symbol, value))
    failures, clipped = compare_windows(pic, users, estimates, lanes, rng, steps=1)
    if clipped[0] == 0:
        failures.append("residual saturation not reached")
    return failures


def test_intake():
    """Restart rule and estimate acceptance for one SF-16 user, worked by hand."""
    failures = []
    pic = pm.Pic(16)
    pic.write(pm.USER_CFG, pm.user_config_word(1, 0, 0, 128, 128))
    pic.write(pm.CTRL, 1)

    def offer(symbol, expected, what):
        if pic.offer_estimate(pm.estimate_word(0, symbol, 100 + symbol)) != expected:
            failures.append(what)
    offer(40, False, "estimate taken before the restart was decided")
    for frame_chip in (31, 224):
        if pic.sample_pointer(frame_chip) is not None:
            failures.append(f"pointer sampled at frame chip {frame_chip}")
    if pic.sample_pointer(3 * 128 + 95) != 3 or pic.read(pm.WINDOW) >> 16 != 5:
        failures.append("first window is not W + 2")
    # window 5 touches symbols 36 to 47
    offer(36, True, "first symbol of the window refused")
    offer(51, True, "symbol 15 ahead refused")
    offer(52, False, "symbol 16 ahead taken")
    offer(35, True, "stale symbol not taken")
    if pic.counters[pm.STALE_EST] != 1 or pic.counters[pm.LATE_EST] != 0:
        failures.append("stale or late count before window 5")
    pic.process_window(5, lambda chips: np.zeros((4, len(chips), 2), dtype=np.int64))
    # window 6 starts at symbol 44, and window 5 ended at symbol 47
    offer(47, True, "symbol still needed refused")
    offer(48, True, "next symbol refused")
    offer(52, True, "symbol 8 ahead refused")
    offer(43, True, "stale symbol after window 5 not taken")
    if pic.counters[pm.LATE_EST] != 1 or pic.counters[pm.STALE_EST] != 2:
        failures.append("late or stale count after window 5")
    flags = [(w >> 16) & 1 for w in pic.sym_words]
    symbols = [(w >> 17) & 0xFFF for w in pic.sym_words]
    if symbols != list(range(36, 44)) or flags != [0] + [1] * 7:
        failures.append("soft symbols of window 5")
    if sorted(pic.estimates[0]) != [47, 48, 51, 52]:
        failures.append("estimate slots after window 5")
    return failures


def test_frame_end_intake():
    """Estimates of an SF-16 and an SF-128 user across the frame end, worked by hand."""
    failures = []
    pic = pm.Pic(16)
    pic.write(pm.USER_CFG, pm.user_config_word(1, 0, 0, 128, 128))
    pic.write(pm.USER_CFG + 1, pm.user_config_word(1, 3, 0, 128, 128))
    pic.write(pm.CTRL, 1)
    if pic.sample_pointer(296 * 128 + 40) != 296 or pic.read(pm.WINDOW) >> 16 != 298:
        failures.append("first window is not 298")

    def offer(user, symbol, expected, what):
        if pic.offer_estimate(pm.estimate_word(user, symbol, symbol)) != expected:
            failures.append(what)

    def counts(late, stale, what):
        if (pic.counters[pm.LATE_EST], pic.counters[pm.STALE_EST]) != (late, stale):
            failures.append(what)

    def window(number):
        pic.process_window(number, lambda chips: np.zeros((4, len(chips), 2), dtype=np.int64))

    # window 298 starts at symbol 2380 (SF 16) and 297 (SF 128)
    offer(1, 0, True, "SF 128 symbol 0 refused three symbols ahead")
    offer(1, 301, True, "SF 128 number 301 refused four symbols ahead")
    offer(0, 0, False, "SF 16 symbol 0 taken twenty symbols ahead")
    offer(0, 2400, False, "SF 16 number 2400 taken twenty symbols ahead")
    offer(0, 3579, False, "SF 16 number 3579 taken just under half a frame ahead")
    offer(0, 3580, True, "SF 16 number 3580 not dropped half a frame ahead")
    offer(1, 300 + 150, True, "SF 128 number 450 not dropped")
    counts(0, 2, "counts before window 298")
    if sorted(pic.estimates[1]) != [0, 1]:
        failures.append("SF 128 numbers 0 and 301 not stored as symbols 0 and 1")
    window(298)
    window(299)
    # window 0 starts at symbol 2396 and 299, window 299 ended at 2399 and 299
    offer(0, 2399, True, "SF 16 symbol 2399 refused after window 299")
    offer(1, 299, True, "SF 128 symbol 299 refused after window 299")
    counts(2, 2, "late count of the last symbols")
    offer(0, 2400 + 11, True, "SF 16 number 2411 refused 15 ahead")
    offer(0, 11, True, "SF 16 symbol 11 refused 15 ahead")
    offer(0, 2400 + 12, False, "SF 16 number 2412 taken 16 ahead")
    if sorted(s for s in pic.estimates[0] if s < 100) != [11]:
        failures.append("SF 16 number 2411 not stored as symbol 11")
    window(300)
    # window 1 starts at symbol 4 and 0
    offer(0, 2397, True, "SF 16 symbol 2397 not dropped after window 0")
    offer(1, 298, True, "SF 128 symbol 298 not dropped after window 0")
    offer(0, 2400 + 20, True, "SF 16 number 2420 not dropped")
    offer(1, 600, True, "SF 128 number 600 not dropped")
    offer(0, 0xFFF, True, "SF 16 number 4095 not dropped")
    counts(2, 7, "stale count after window 0")
    # window 0 sent SF 16 symbols 2396 to 3 and SF 128 symbol 299
    sent = [((w >> 29) & 7, (w >> 17) & 0xFFF, (w >> 16) & 1) for w in pic.sym_words[-9:]]
    expected = [(0, m, 1) for m in (2396, 2397, 2398)] + [(0, 2399, 0)] + [(0, m, 1) for m in range(4)] + [(1, 299, 0)]
    if sent != expected:
        failures.append("soft symbols of window 0")
    return failures


def test_code_writes_while_running():
    """Code numbers written while running are acknowledged and ignored."""
    failures = []
    pic = pm.Pic(16)
    pic.write(pm.USER_CODE + 2, 0x123456)
    pic.write(pm.USER_CFG + 2, pm.user_config_word(1, 2, 40, 102, 122))
    pic.write(pm.CTRL, 1)
    pic.write(pm.USER_CODE + 2, 0x654321)
    pic.write(pm.USER_CFG + 2, pm.user_config_word(0, 0, 13, 90, 110))
    if pic.read(pm.USER_CODE + 2) != 0x123456:
        failures.append("code number taken while running")
    if pic.read(pm.USER_CFG + 2) != pm.user_config_word(0, 2, 40, 90, 110):
        failures.append("spreading factor or channel taken, or enable and weights lost, while running")
    pic.write(pm.CTRL, 0)
    pic.write(pm.USER_CODE + 2, 0x654321)
    pic.write(pm.USER_CFG + 2, pm.user_config_word(1, 0, 13, 90, 110))
    if pic.read(pm.USER_CODE + 2) != 0x654321 or pic.read(pm.USER_CFG + 2) != pm.user_config_word(1, 0, 13, 90, 110):
        failures.append("code number or configuration not taken while stopped")
    return failures


def test_estimate_ahead():
    """An estimate taken in the cycle of a write that clears run is decided at the spreading factor of its
    transfer, worked by hand for an SF-32 user that then moves to SF 16."""
    failures = []
    for ahead, stale in ((True, 0), (False, 1)):
        events = [dict(chip=0, kind="W", address=pm.USER_CFG, data=pm.user_config_word(1, 1, 0, 128, 128)),
                  dict(chip=0, kind="W", address=pm.CTRL, data=1),
                  # W is taken at chip 32 and window 2 comes first, which starts at SF-32 symbol 6
                  dict(chip=200, kind="E", word=pm.estimate_word(0, 11, 5), ahead=ahead),
                  dict(chip=200, kind="W", address=pm.CTRL, data=0),
                  dict(chip=200, kind="W", address=pm.USER_CFG, data=pm.user_config_word(1, 0, 0, 128, 128)),
                  # W is taken at once, and window 4 starts at SF-16 symbol 28
                  dict(chip=300, kind="W", address=pm.CTRL, data=1),
                  dict(chip=310, kind="R", address=pm.STALE_EST)]
        pm.Timeline(pm.Pic(16), np.zeros(2 * 404, dtype=np.int64)).run(events, 400)
        if events[-1]["value"] != stale:
            failures.append(f"STALE_EST with the estimate {'ahead of' if ahead else 'behind'} the write")
    return failures


def test_continues(first, builder, lanes):
    """A case that continues another begins with it: its stimulus, samples and expected outputs."""
    import gen_cases
    failures = []
    before = first(lanes).build()
    after = builder(lanes).build()
    lines = [line for line in before.stimulus_lines() if not line.startswith(("#", "END"))]
    if [line for line in after.stimulus_lines() if not line.startswith("#")][:len(lines)] != lines:
        failures.append("stimulus")
    samples = 2 * (before.end + gen_cases.MARGIN_CHIPS)
    if list(after.words[:samples]) != list(before.words):
        failures.append("samples")
    if after.pic.res_words[:len(before.pic.res_words)] != before.pic.res_words:
        failures.append("expected residual")
    if after.pic.sym_words[:len(before.pic.sym_words)] != before.pic.sym_words:
        failures.append("expected soft symbols")
    return failures


def continued_cases(lanes):
    import gen_cases
    pairs = ((gen_cases.case_workload, gen_cases.case_workload_peak),
             (gen_cases.case_backpressure, gen_cases.case_backpressure_restart),
             (gen_cases.case_estimates, gen_cases.case_estimates_restart),
             (gen_cases.case_fe_reset, gen_cases.case_fe_reset_output),
             (gen_cases.case_split, gen_cases.case_split_reset))
    tests = []
    for first, builder in pairs:
        name = builder.__name__[len("case_"):]
        tests.append((f"{name} begins with {first.__name__[len('case_'):]}",
                      lambda first=first, builder=builder: test_continues(first, builder, lanes)))
    return tests


def break_masked_taps():
    """Use y(i+5) for y(i+6) in the masked c_long,2, to show that the comparison fails."""
    original = pm.scrambling_bits

    def broken(number):
        z, _ = original(number)
        x = pm.x_sequence(number, pm.FRAME_CHIPS + 25)
        y = pm.y_sequence(pm.FRAME_CHIPS + 25)
        end = pm.FRAME_CHIPS
        z2 = x[4:end + 4] ^ x[7:end + 7] ^ x[18:end + 18] ^ y[4:end + 4] ^ y[5:end + 5] ^ y[17:end + 17]
        return z, z2
    pm.scrambling_bits = broken
    pm._CODES.clear()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--broken", action="store_true", help="run against a scrambling generator with a wrong tap")
    parser.add_argument("--lanes", type=int, default=16)
    args = parser.parse_args()
    if args.broken:
        break_masked_taps()
    tests = [
        ("scrambling codes", lambda: test_scrambling([0, 1, 0x123456, 0xFFFFFF])),
        ("complex codes", lambda: test_complex_code([(0x2A5A5A, 0, 3), (77, 3, 100), (0x800001, 1, 31)])),
        ("channelization codes", test_ovsf),
        ("window processing", lambda: test_window(args.lanes)),
        ("residual saturation", lambda: test_saturation(args.lanes)),
        ("estimate intake and restart", test_intake),
        ("estimate intake across the frame end", test_frame_end_intake),
        ("code numbers written while running", test_code_writes_while_running),
        ("estimate taken with a write that clears run", test_estimate_ahead),
    ] + continued_cases(args.lanes)
    passed = 0
    failed = 0
    for name, test in tests:
        failures = test()
        if failures:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(failures[:4]) + (" ..." if len(failures) > 4 else ""))
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
