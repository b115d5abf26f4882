#!/usr/bin/env python3
"""Cycle estimate of one window's pass schedule at the worst finger split."""
import argparse

TERM_LATENCY = 7
COMPENSATION_LATENCY = 5
DESPREAD_LAG = 9
REGEN_LAG = 7
DESPREAD_ONLY_GAP = 4
WINDOW_CHIPS = 128


def groups_of(fingers, lanes):
    # next-fit over users of four fingers, as the sequencer fills lanes
    groups = []
    fill = 0
    for user_fingers in [4] * (fingers // 4) + ([fingers % 4] if fingers % 4 else []):
        if not groups or fill + user_fingers > lanes:
            groups.append(0)
            fill = 0
        groups[-1] += user_fingers
        fill += user_fingers
    return groups


def worst_passes(lanes):
    # every split of eight users of up to four fingers over one antenna's two phases
    states = {(0, 0, 0, 0)}
    for _ in range(8):
        following = set()
        for fill0, groups0, fill1, groups1 in states:
            for on0 in range(5):
                for on1 in range(5 - on0):
                    state = []
                    for fill, groups, fingers in ((fill0, groups0, on0), (fill1, groups1, on1)):
                        if fingers and (groups == 0 or fill + fingers > lanes):
                            fill, groups = fingers, groups + 1
                        elif fingers:
                            fill += fingers
                        state += [fill, groups]
                    following.add(tuple(state))
        states = following

    def stage_passes(groups, stage):
        if groups == 0:
            return 0 if stage == 1 else 1
        return 2 * groups - 1

    return max(2 * sum(stage_passes(g0, stage) + stage_passes(g1, stage) for stage in (1, 2))
               for _, g0, _, g1 in states)


def pass_list(lanes, split):
    passes = []
    for stage in (1, 2):
        for antenna in (0, 1):
            for phase in (0, 1):
                groups = groups_of(split[phase], lanes)
                if not groups:
                    if stage == 2:
                        passes.append(dict(stage=stage, antenna=antenna, lanes=0, regen=True,
                                           despread=False, reads_residual=False))
                    continue
                for index, size in enumerate(groups):
                    passes.append(dict(stage=stage, antenna=antenna, lanes=size, regen=True,
                                       despread=index == len(groups) - 1, reads_residual=index > 0))
                for size in groups[:-1]:
                    passes.append(dict(stage=stage, antenna=antenna, lanes=size, regen=False,
                                       despread=True, reads_residual=True))
    return passes


def symbol_starts(delay, spreading, upward):
    chips = range(WINDOW_CHIPS) if upward else range(WINDOW_CHIPS - 1, -1, -1)
    starts = []
    previous = None
    for order, chip in enumerate(chips):
        symbol = (chip - delay) // spreading
        if symbol != previous:
            starts.append(order)
            previous = symbol
    return starts


def window(lanes, split, spreading, delays, depth, overlapped):
    passes = pass_list(lanes, split)
    term_port = 0
    segment_port = 0
    segments_done = 0
    stage1_done = 0
    last_read = None
    setup_from = 0
    first_setup = None
    last_accumulate = 0
    upward = True
    previous = None
    for item in passes:
        count = item["lanes"]
        starts = [symbol_starts(delays[k % len(delays)], spreading, upward) for k in range(count)]

        # earliest first read after the previous pass
        earliest = 0
        if last_read is not None:
            gap = 1
            if item["reads_residual"] and previous["antenna"] == item["antenna"] and previous["regen"]:
                gap = REGEN_LAG + 1 if item["regen"] else DESPREAD_ONLY_GAP
            earliest = last_read + gap
        if previous and item["stage"] == 2 and previous["stage"] == 1:
            earliest = max(earliest, stage1_done)
            setup_from = max(setup_from, stage1_done)
        if not overlapped and last_read is not None:
            setup_from = max(setup_from, earliest)

        # setup: finger words one a cycle, then the first terms of each lane
        words_ready = setup_from + count
        if first_setup is None:
            first_setup = setup_from
        ready = words_ready
        if item["regen"] and count:
            prefetch = sum(min(depth, len(s)) for s in starts)
            term_port = max(term_port, words_ready) + prefetch
            ready = term_port + TERM_LATENCY
        start = max(earliest, ready)

        # term port during the chips
        delay = 0
        if item["regen"]:
            requests = sorted((s[j - depth], s[j]) for s in starts for j in range(depth, len(s)))
            port = max(term_port, start)
            for free, due in requests:
                grant = max(port, start + free + delay)
                port = grant + 1
                late = grant + TERM_LATENCY - (start + due + delay)
                if late > 0:
                    delay += late
            term_port = port
        end_read = start + WINDOW_CHIPS - 1 + delay

        # segment port, one a cycle
        if item["despread"]:
            ends = sorted(start + e - 1 + DESPREAD_LAG for s in starts for e in s[1:] + [WINDOW_CHIPS])
            port = segment_port
            for end in ends:
                port = max(port, end) + 1
            segment_port = port
            segments_done = port + COMPENSATION_LATENCY
            last_accumulate = max(last_accumulate, end_read + DESPREAD_LAG)
        if item["stage"] == 1:
            stage1_done = max(stage1_done, segments_done)

        setup_from = start + DESPREAD_LAG + 1 if overlapped else end_read + 1
        last_read = end_read
        previous = item
        upward = not upward
    # span as the sequencer counts it, from the first finger load to the last segment grant
    busy = max(segments_done, last_accumulate + 1) - first_setup
    span = max(segment_port, last_accumulate + 1) - first_setup
    return len(passes), span, busy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=4, help="terms held by a lane")
    parser.add_argument("--spreading", type=int, default=16, help="spreading factor of every user")
    arguments = parser.parse_args()
    scan = 64
    print("| lanes | split | passes | P for 2,300 | P for 3,840 | P, setup in the open | P, setup hidden "
          "| span | scaled span | busy from tick |")
    for lanes in (12, 16, 20, 24):
        split = (16, 16) if lanes < 16 else (lanes + 1, 31 - lanes)
        count, serial, _ = window(lanes, split, arguments.spreading, [1, 63], arguments.depth, False)
        count, span, busy = window(lanes, split, arguments.spreading, [1, 63], arguments.depth, True)
        scale = min(lanes, 16) / 16
        allowed_goal = 2300 / scale / count - WINDOW_CHIPS
        allowed_real_time = (3840 - scan - (busy - span)) / count - WINDOW_CHIPS
        assert count == worst_passes(lanes)
        print("| %d | %d/%d | %d | %.1f | %.1f | %.1f | %.1f | %d | %.0f | %d |" % (
            lanes, split[0], split[1], count, allowed_goal, allowed_real_time,
            (serial - count * WINDOW_CHIPS) / count, (span - count * WINDOW_CHIPS) / count,
            span, span * scale, scan + busy))

    print("worst passes by lane count: " + ", ".join(
        "%d: %d" % (lanes, worst_passes(lanes)) for lanes in range(12, 25)))


if __name__ == "__main__":
    main()
