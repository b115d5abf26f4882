--- a/model/pic_model.py
+++ b/model/pic_model.py
@@ -33,6 +33,15 @@
 FINGER_LO = 0x80
 COUNTERS = (WINDOW_CYCLES_MAX, LATE_WINDOW, ABANDONED, MISSING_EST, LATE_EST,
             STALE_EST, RES_DROP, SYM_DROP)
+# the counters whose events set STATUS.error in stepping C
+ERROR_COUNTERS = (LATE_WINDOW, ABANDONED, RES_DROP, SYM_DROP)
+# ID[15:8] of each stepping; the derivative reads as stepping B
+STEPPING_IDS = {"A": 0x01, "B": 0x01, "C": 0x02}
+STATUS_ERROR = 1 << 3
+
+# clk cycles per chip, in real time and while the bench skips chips at a 1 ns front-end clock
+CHIP_CYCLES = 30
+SKIP_CHIP_CYCLES = 8 / 8.68
 
 
 def saturate(value, bits):
@@ -223,9 +232,10 @@
 class Pic:
     """State of the block between chip-time events."""
 
-    def __init__(self, lanes, mode="design", stage1_full=None):
+    def __init__(self, lanes, mode="design", stage1_full=None, stepping="B"):
         self.lanes = lanes
         self.mode = mode
+        self.stepping = stepping
         self.stage1_full = stage1_full
         self.stage1_log = {}
         self.finger_table = [0] * FINGERS
@@ -246,6 +256,9 @@
         self.run = 0
         self.staged_low = 0
         self.counters = {address: 0 for address in COUNTERS}
+        # counters, and STATUS.error, that an output drop of unknown timing may have changed
+        self.unknown = set()
+        self.status_error = 0
         self.window_last = 0
         self.window_wf0 = 0
         self.restart_pending = False
@@ -284,6 +297,21 @@
 
     def count(self, address, amount=1):
         self.counters[address] = min(0xFFFF, self.counters[address] + amount)
+        if address in ERROR_COUNTERS and amount > 0:
+            self.status_error = 1
+
+    def count_unknown(self, address):
+        """An event that may or may not have happened."""
+        self.unknown.add(address)
+        self.unknown.add(STATUS)
+
+    def known_mask(self, address):
+        """Bits of a read that the model can tell."""
+        if address == STATUS and STATUS in self.unknown and self.stepping == "C":
+            return 0xFFFFFFFF & ~STATUS_ERROR
+        if address in COUNTERS and address in self.unknown:
+            return 0
+        return 0xFFFFFFFF
 
     # registers
 
@@ -316,6 +344,10 @@
                 self.next_window = None
         elif address in COUNTERS:
             self.counters[address] = 0
+            self.unknown.discard(address)
+        elif address == STATUS and self.stepping == "C":
+            self.status_error = 0
+            self.unknown.discard(STATUS)
         elif USER_CODE <= address < USER_CODE + USERS:
             # code numbers are acknowledged and ignored while running
             if not self.run:
@@ -335,11 +367,12 @@
 
     def read(self, address):
         if address == ID:
-            return 0x50490100 | (self.lanes & 0xFF)
+            return 0x50490000 | (STEPPING_IDS[self.stepping] << 8) | (self.lanes & 0xFF)
         if address == CTRL:
             return self.run
         if address == STATUS:
-            return int(self.restart_done) | (int(self.hold) << 1)
+            error = STATUS_ERROR if self.stepping == "C" and self.status_error else 0
+            return int(self.restart_done) | (int(self.hold) << 1) | error
         if address == WINDOW:
             return (self.window_last & 0x1FF) | ((self.window_wf0 & 0x1FF) << 16)
         if address in COUNTERS:
@@ -404,6 +437,19 @@
         del self.segment_log[segment_count:]
         self.stage1_log = stage1_log
 
+    def skip_window(self, absolute_window):
+        """A tick that comes while the window before it is still processed."""
+        self.count(LATE_WINDOW)
+        self.count(RES_DROP)
+        self.next_window = absolute_window + 1
+        following = self.next_window % FRAME_WINDOWS
+        for number in range(USERS):
+            user = self.user(number)
+            low_next = symbol_low(user["sf"], following)
+            for store in (self.estimates[number], self.carry[1][number], self.carry[2][number]):
+                for symbol in [s for s in store if is_before(s, low_next, user["nsym"])]:
+                    del store[symbol]
+
     def can_start(self):
         return bool(self.run and self.restart_done and self.next_window is not None)
 
@@ -559,15 +605,19 @@
     PROCESSING_MAX = 100
     GUARD_BEFORE = 4
     GUARD_AFTER = 2
+    # chips of ready after which a window's residual or soft symbols have all gone out
+    DRAIN = 16
 
     def __init__(self, pic, sample_words, process=True):
         self.pic = pic
         fields = decode_samples(sample_words)
         self.a0_i, self.a0_q, self.a1_i, self.a1_q = fields
+        self.words = np.asarray(sample_words, dtype=np.int64)
         self.lines = len(sample_words)
         self.process = process
         self.base = 0
         self.ticks = []
+        self.late = []
         self.restarts = []
         self.faults = []
 
@@ -583,32 +633,147 @@
             out[2 + phase, :, 1] = self.a1_q[index + phase]
         return out
 
+    # output drops
+
+    def level(self, kind, chip):
+        value = 1
+        for change, level in self.levels[kind]:
+            if change > chip:
+                break
+            value = level
+        return value
+
+    def level_is(self, kind, start, stop, level):
+        """The ready level of kind stays at level from chip start to chip stop."""
+        if self.level(kind, start) != level:
+            return False
+        return all(value == level for change, value in self.levels[kind] if start < change <= stop)
+
+    def gone_by(self, kind, record, chip):
+        """Every word of a window's output has been taken by chip. The output holds at most one window's words
+        and a word left on offer, so ready held high for DRAIN chips after the window's end empties it."""
+        if self.level(kind, chip) != 1:
+            return False
+        lows = [change for change, value in self.levels[kind] if change <= chip and value == 0]
+        rise = min(change for change, value in self.levels[kind] if change > lows[-1] and value == 1) if lows else 0
+        end = record["left_at"] if record.get("left_at") is not None else record["tick"] + self.PROCESSING_MAX
+        return chip >= max(rise, end) + self.DRAIN
+
+    def gone_before(self, kind, record, chip):
+        """Every word of a window's output has been taken at some chip up to chip."""
+        chips = [chip] + [change - 1 for change, value in self.levels[kind] if value == 0 and change - 1 <= chip]
+        return any(self.gone_by(kind, record, earlier) for earlier in chips)
+
+    def held(self, kind, record, chip):
+        """No word of a window's output has been taken by chip, beyond the one on offer."""
+        return self.level_is(kind, record["tick"] - self.GUARD_BEFORE, chip, 0)
+
+    def new_record(self, kind, tick, count):
+        previous = self.outputs[kind]
+        alone = previous is None or self.gone_before(kind, previous, tick - self.GUARD_BEFORE)
+        self.outputs[kind] = {"tick": tick, "count": count, "alone": alone}
+
+    def window_outputs(self, tick, symbols):
+        """A window starts at tick: the last window's symbols and residual meet its start and its end."""
+        pic = self.pic
+        record = self.outputs["sym"]
+        if record is not None and record.get("left_at") is None and not record.get("unknown"):
+            if self.gone_before("sym", record, tick - self.GUARD_BEFORE):
+                pass
+            elif self.held("sym", record, tick + self.GUARD_AFTER) and record["alone"]:
+                pic.count(SYM_DROP, max(0, record["count"] - 1))
+                record["left_at"] = tick
+            else:
+                pic.count_unknown(SYM_DROP)
+                record["unknown"] = True
+        record = self.outputs["res"]
+        if record is not None and record.get("left_at") is None and not record.get("unknown"):
+            if self.gone_before("res", record, tick + self.PROCESSING_MIN):
+                pass
+            elif self.held("res", record, tick + self.PROCESSING_MAX):
+                pic.count(RES_DROP)
+                record["left_at"] = tick + self.PROCESSING_MAX
+            else:
+                pic.count_unknown(RES_DROP)
+                record["unknown"] = True
+        self.new_record("sym", tick, symbols)
+        self.new_record("res", tick, 2 * WINDOW_CHIPS)
+
+    def restart_outputs(self, chip):
+        """A restart cuts the residual in progress and drops the symbols not yet sent, uncounted.
+
+        Returns whether the cut is certain."""
+        certain = False
+        record = self.outputs["res"]
+        if record is not None and record.get("left_at") is None and not record.get("unknown"):
+            if self.gone_before("res", record, chip - 1):
+                pass
+            elif self.held("res", record, chip + 1):
+                self.pic.count(RES_DROP)
+                record["left_at"] = chip
+                certain = True
+            else:
+                self.pic.count_unknown(RES_DROP)
+                record["unknown"] = True
+        record = self.outputs["sym"]
+        if record is not None and record.get("left_at") is None and not record.get("unknown"):
+            if not self.gone_before("sym", record, chip - 1):
+                record["left_at"] = chip
+        return certain
+
+    # run
+
     def run(self, events, end):
         """events: list of dicts with 'chip' and 'kind', in file order."""
         pic = self.pic
         by_chip = {}
         for event in events:
             by_chip.setdefault(event["chip"], []).append(event)
+        # clk time of each chip, and the ready levels
+        skipped = np.zeros(end + 2, dtype=bool)
+        self.levels = {"res": [(0, 1)], "sym": [(0, 1)]}
+        for event in events:
+            if event["kind"] == "SKIP":
+                skipped[event["chip"]:event["chip"] + event["length"]] = True
+            elif event["kind"] in ("RESREADY", "SYMREADY"):
+                self.levels[event["kind"][:3].lower()].append((event["chip"], int(event["value"] != 0)))
+        for kind in self.levels:
+            self.levels[kind].sort(key=lambda change: change[0])
+        self.cycle = np.concatenate(([0.0], np.cumsum(np.where(skipped, SKIP_CHIP_CYCLES, CHIP_CYCLES))))
+        self.outputs = {"res": None, "sym": None}
         queue = deque()
+        meets = []
         current = None
         skip_end = 0
         for chip in range(end + 1):
             frame_chip = chip - self.base
             # a window that cannot finish before the end is left out
             due = frame_chip == WINDOW_CHIPS * pic.next_window + TICK_OFFSET if pic.can_start() else False
-            if due and chip <= end - self.PROCESSING_MAX:
+            age = self.cycle[chip] - current[2] if current else None
+            if current and age > self.PROCESSING_MAX * CHIP_CYCLES:
+                current = None
+                age = None
+            if due and age is not None:
+                if age >= self.PROCESSING_MIN * CHIP_CYCLES:
+                    self.faults.append(f"chip {chip}: tick may meet the end of the window at {current[0]}")
+                self.late.append({"chip": chip, "window": pic.next_window, "base": self.base})
+                self.check_overrun(chip, current)
+                pic.skip_window(pic.next_window)
+            elif due and chip <= end - self.PROCESSING_MAX:
+                if chip < skip_end:
+                    self.faults.append(f"chip {chip}: window starts inside a skip")
                 window = pic.next_window
-                saved = pic.snapshot()
+                saved = (pic.snapshot(), copy.deepcopy(self.outputs))
+                symbols = len(pic.sym_words)
                 if self.process:
                     pic.process_window(window, self.samples)
                 else:
                     pic.window_last = window % FRAME_WINDOWS
                     pic.last_started = window % FRAME_WINDOWS
                     pic.next_window = window + 1
+                self.window_outputs(chip, len(pic.sym_words) - symbols)
                 self.ticks.append({"chip": chip, "window": window, "base": self.base, "abandoned": False})
-                current = (chip, saved)
-            if current and chip - current[0] > self.PROCESSING_MAX:
-                current = None
+                current = (chip, saved, self.cycle[chip], window)
             for event in by_chip.get(chip, []):
                 kind = event["kind"]
                 if chip < skip_end:
@@ -618,25 +783,30 @@
                 if kind in ("CORERESET", "FERESET"):
                     aborted = False
                     if current:
-                        age = chip - current[0]
-                        if self.GUARD_AFTER <= age <= self.PROCESSING_MIN:
-                            pic.restore(current[1])
+                        age = self.cycle[chip] - current[2]
+                        if self.GUARD_AFTER * CHIP_CYCLES <= age <= self.PROCESSING_MIN * CHIP_CYCLES:
+                            pic.restore(current[1][0])
+                            self.outputs = current[1][1]
                             pic.window_last = self.ticks[-1]["window"] % FRAME_WINDOWS
                             self.ticks[-1]["abandoned"] = True
                             aborted = True
                         else:
-                            self.faults.append(f"chip {chip}: reset {age} chips after a tick")
+                            self.faults.append(f"chip {chip}: reset {chip - current[0]} chips after a tick")
                         current = None
                     if kind == "CORERESET":
                         pic.reset_core()
+                        self.outputs = {"res": None, "sym": None}
                     else:
                         self.base = chip
                         pic.front_end_reset(aborted)
+                elif kind in ("W", "R", "M") and event.get("meet"):
+                    meets.append(event)
                 elif kind == "W":
                     self.check_restart_write(event, chip)
                     pic.write(event["address"], event["data"])
                 elif kind in ("R", "M"):
                     event["value"] = pic.read(event["address"])
+                    event["known"] = pic.known_mask(event["address"])
                 elif kind == "E":
                     queue.append(event)
                     # A word offered in the cycle in which the access listed after it is taken is
@@ -646,15 +816,21 @@
                             queue[0]["taken"] = chip
                             queue.popleft()
                 elif kind == "SKIP":
-                    # the bench sends these chips faster than real time, so nothing may run
-                    if pic.run or queue:
+                    # The bench sends these chips faster than real time, so nothing may run, unless the
+                    # case means the next tick to come while a window runs.
+                    if (pic.run or queue) and not event.get("running"):
                         self.faults.append(f"chip {chip}: front end skipped while the block runs")
                     skip_end = chip + event["length"]
             if pic.restart_pending:
                 sampled = pic.sample_pointer(frame_chip)
                 if sampled is not None:
+                    self.take_restart(chip, meets)
+                    meets = []
                     self.restarts.append({"chip": chip, "base": self.base, "sampled": sampled,
                                           "first": pic.next_window})
+            if meets and chip > meets[0]["chip"]:
+                self.faults.append(f"chip {meets[0]['chip']}: access meets no restart in the next chip")
+                meets = []
             while queue and pic.offer_estimate(queue[0]["word"]):
                 queue[0]["taken"] = chip
                 queue.popleft()
@@ -663,6 +839,47 @@
         self.check_guards(events)
         return self
 
+    def take_restart(self, chip, meets):
+        """The restart takes W. An access listed to meet it executes in that cycle: a read returns the value
+        before the cut, and a clear of RES_DROP wins over the cut, while STATUS.error and every other counter
+        keep the event. An access listed after it comes from the chip before but executes after the cut."""
+        pic = self.pic
+        if any(event["chip"] != chip - 1 for event in meets):
+            self.faults.append(f"chip {chip}: an access meant to meet the restart is not in the chip before it")
+        at = [event for event in meets if event["meet"] is True]
+        after = [event for event in meets if event["meet"] == "after"]
+        for event in at:
+            if event["kind"] != "W":
+                event["value"] = pic.read(event["address"])
+                event["known"] = pic.known_mask(event["address"])
+            elif event["address"] != RES_DROP:
+                pic.write(event["address"], event["data"])
+        if not self.restart_outputs(chip) and meets:
+            self.faults.append(f"chip {chip}: an access meets a restart that cuts nothing for certain")
+        for event in at:
+            if event["kind"] == "W" and event["address"] == RES_DROP:
+                pic.write(event["address"], event["data"])
+        for event in after:
+            if event["kind"] == "W":
+                pic.write(event["address"], event["data"])
+            else:
+                event["value"] = pic.read(event["address"])
+                event["known"] = pic.known_mask(event["address"])
+
+    def check_overrun(self, chip, current):
+        """A late tick means that the writer has reached the processed window's first chip. Its samples are
+        overwritten while it runs, so the case must send the same words again."""
+        window_chip = chip - 4 * WINDOW_CHIPS
+        stop = current[2] + self.PROCESSING_MAX * CHIP_CYCLES
+        later = chip
+        while later < len(self.cycle) - 1 and self.cycle[later] <= stop:
+            old = 2 * (window_chip + later - chip)
+            new = 2 * later
+            if new + 1 >= self.lines or list(self.words[old:old + 2]) != list(self.words[new:new + 2]):
+                self.faults.append(f"chip {later}: overwrites a sample of window {current[3]} with another")
+                return
+            later += 1
+
     def check_restart_write(self, event, chip):
         if event["address"] == CTRL and event["data"] & 1 and not self.pic.run:
             in_window = (chip - self.base) % WINDOW_CHIPS
@@ -684,3 +901,8 @@
             kinds = {e["kind"] for e in events if tick + self.GUARD_AFTER <= e["chip"] < tick + self.PROCESSING_MAX}
             if "E" in kinds and kinds & {"R", "M"}:
                 self.faults.append(f"tick {tick}: estimates and register reads share a processing span")
+        # an access that waits through a window executes after a late tick inside it
+        for late in self.late:
+            for event in events:
+                if event["kind"] in ("W", "R", "M") and late["chip"] - self.PROCESSING_MAX < event["chip"] < late["chip"]:
+                    self.faults.append(f"chip {event['chip']}: {event['kind']} may wait past the late tick at {late['chip']}")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,6 +5,7 @@
 import copy
 import filecmp
 import itertools
+import os
 import re
 import sys
 import tempfile
@@ -17,6 +18,8 @@
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
+# the stepping whose register map the cases expect: C reads STATUS.error and its own ID
+STEPPING = "C"
 HEADER = "generated by model/gen_cases.py"
 MARGIN_CHIPS = 4
 ESTIMATE_AHEAD = 30
@@ -40,6 +43,12 @@
 STAGE2_RESET_OFFSET = 403
 INTAKE_FILLERS = 4
 ACCESS_FILLERS = 3
+# The restarts of registers_c take W a fixed number of cycles after the bench sends the chip before, at
+# its first seed. Five reads (30 cycles) ahead of the two writes, and a front-end reset held back by two
+# cycles before them, put the second write in that cycle. At 28 or 32 cycles the case's own reads fail, so
+# the bracket shows when the alignment is lost.
+MEET_FILLERS = tuple(pm.USER_CFG + number for number in range(5))
+IDLE_RESET_OFFSET = 2
 
 
 def read_lanes(path=ROOT / "rtl" / "pic_pkg.sv"):
@@ -116,6 +125,10 @@
         self.segment_users = {}
         # chips from which the noise is drawn anew, so that the chips before keep another case's samples
         self.noise_split = None
+        self.stepping = STEPPING
+        # where a late window's buffer is overwritten while it runs: chips sent as zeros, and chips sent twice
+        self.zeroed = []
+        self.repeats = []
 
     # configuration
 
@@ -197,14 +210,19 @@
     def add(self, chip, kind, **fields):
         self.events.append(dict(chip=int(chip), kind=kind, order=len(self.events), **fields))
 
-    def write(self, chip, address, data):
-        self.add(chip, "W", address=address, data=data & 0xFFFFFFFF)
+    # An access with meet=True executes in the cycle in which the restart of the next chip takes W, and one
+    # with meet="after" in a later cycle.
 
-    def read(self, chip, address, mask=None):
+    def write(self, chip, address, data, meet=False):
+        fields = dict(meet=meet) if meet else {}
+        self.add(chip, "W", address=address, data=data & 0xFFFFFFFF, **fields)
+
+    def read(self, chip, address, mask=None, meet=False):
+        fields = dict(meet=meet) if meet else {}
         if mask is None:
-            self.add(chip, "R", address=address)
+            self.add(chip, "R", address=address, **fields)
         else:
-            self.add(chip, "M", address=address, mask=mask)
+            self.add(chip, "M", address=address, mask=mask, **fields)
 
     def configure_users(self, chip, run=True):
         for number in range(pm.USERS):
@@ -221,9 +239,9 @@
     def core_reset(self, chip, length=4, offset=None):
         self.add(chip, "CORERESET", length=length, offset=offset)
 
-    def skip(self, chip, length):
-        """Zero samples that the bench sends fast while the block is stopped."""
-        self.add(chip, "SKIP", length=length)
+    def skip(self, chip, length, running=False):
+        """Zero samples that the bench sends fast, while the block is stopped unless running is set."""
+        self.add(chip, "SKIP", length=length, running=running)
 
     def skipped_chips(self):
         chips = np.zeros(self.end + MARGIN_CHIPS, dtype=bool)
@@ -341,17 +359,21 @@
         total = self.end + MARGIN_CHIPS
         words = self.synthesize(total)
         words[np.repeat(self.skipped_chips(), 2)] = 0
-        plan = pm.Timeline(pm.Pic(lanes), words, process=False).run(self.ordered(), self.end)
+        for low, high in self.zeroed:
+            words[2 * low:2 * high] = 0
+        for target, source in self.repeats:
+            words[2 * target:2 * target + 2] = words[2 * source:2 * source + 2]
+        plan = pm.Timeline(pm.Pic(lanes, stepping=self.stepping), words, process=False).run(self.ordered(), self.end)
         if plan.faults:
             raise SystemExit(f"{self.name}: " + "; ".join(plan.faults))
         self.schedule_estimates(plan)
         events = self.ordered()
         if self.mode == "requirement":
-            first = pm.Timeline(pm.Pic(lanes), words).run([dict(e) for e in events], self.end)
-            pic = pm.Pic(lanes, mode="requirement", stage1_full=first.pic.stage1_log)
+            first = pm.Timeline(pm.Pic(lanes, stepping=self.stepping), words).run([dict(e) for e in events], self.end)
+            pic = pm.Pic(lanes, mode="requirement", stage1_full=first.pic.stage1_log, stepping=self.stepping)
             self.design_reference = first.pic
         else:
-            pic = pm.Pic(lanes)
+            pic = pm.Pic(lanes, stepping=self.stepping)
         timeline = pm.Timeline(pic, words).run(events, self.end)
         if timeline.faults:
             raise SystemExit(f"{self.name}: " + "; ".join(timeline.faults))
@@ -431,10 +453,12 @@
             kind = event["kind"]
             if kind == "W":
                 lines.append(f"W {chip} {event['address']:02x} {event['data']:08x}")
-            elif kind == "R":
+            elif kind == "R" and event["known"] == 0xFFFFFFFF:
                 lines.append(f"R {chip} {event['address']:02x} {event['value']:08x}")
-            elif kind == "M":
-                lines.append(f"M {chip} {event['address']:02x} {event['mask']:08x} {event['value'] & event['mask']:08x}")
+            elif kind in ("R", "M"):
+                # bits that an output drop of unknown timing may have changed are left out
+                mask = event.get("mask", 0xFFFFFFFF) & event["known"]
+                lines.append(f"M {chip} {event['address']:02x} {mask:08x} {event['value'] & mask:08x}")
             elif kind == "E":
                 lines.append(f"E {chip} {event['word']:016x}")
             elif kind in ("RESREADY", "SYMREADY"):
@@ -1189,18 +1213,136 @@
     return case
 
 
+def case_registers_c(lanes):
+    """The registers case, then every case of STATUS.error that the bench can drive."""
+    case = case_registers(lanes)
+    case.name = "registers_c"
+    case.note += (", then STATUS.error of stepping C: each counter event alone, clears alone and with no error set, "
+                  "a restart cut meeting a RES_DROP clear and a STATUS clear, front-end resets and a core reset "
+                  "with the error set")
+    case.noise_split = case.end + MARGIN_CHIPS
+    case.flags = ["drops res", "drops sym"]
+    errors = (pm.LATE_WINDOW, pm.ABANDONED, pm.RES_DROP, pm.SYM_DROP)
+
+    def read_errors(chip, status=None):
+        case.read(chip, pm.STATUS, status)
+        for address in errors:
+            case.read(chip, address)
+
+    def clear_errors(chip):
+        case.write(chip, pm.STATUS, 0)
+        for address in errors:
+            case.write(chip, address, 0)
+        read_errors(chip)
+
+    def new_segment(chip, offset=None):
+        case.front_end_reset(chip, 4, offset)
+        case.epochs.append(dict(case.epochs[0], segment=len(case.segments) - 1, start=0))
+
+    # restart from window 11, so that window 13 is the first
+    chip = case.end + 10
+    read_errors(chip)
+    case.write(chip, pm.CTRL, 1)
+    first = sampled_window(chip) + 2
+
+    # SYM_DROP alone: window 13's symbols held until window 14 starts
+    case.add(tick(first) - 10, "SYMREADY", value=0)
+    case.add(tick(first + 1) + 10, "SYMREADY", value=1)
+    read_errors(tick(first + 1) + 108)
+    # a STATUS write with the error set and none in its cycle, and one with the error clear
+    chip = tick(first + 1) + 110
+    case.write(chip, pm.STATUS, 0x5A5A5A5A)
+    read_errors(chip)
+    case.write(chip, pm.STATUS, 0xFFFFFFFF)
+    case.read(chip, pm.STATUS)
+    case.write(chip, pm.SYM_DROP, 0)
+
+    # RES_DROP alone: window 15's residual held until window 16 ends, which cuts it
+    case.add(tick(first + 2) - 10, "RESREADY", value=0)
+    case.add(tick(first + 3) + 104, "RESREADY", value=1)
+    read_errors(tick(first + 3) + 108)
+    clear_errors(tick(first + 3) + 110)
+
+    # LATE_WINDOW alone: the bench sends the chips after window 17's tick fast, so that the next tick comes
+    # while window 17 runs. The writer then overwrites window 17's first chips with the skip's zeros and the
+    # rest with the chips after the skip, so those are sent as window 17's own samples.
+    late = first + 4
+    skip_start = tick(late) + 3
+    overrun = 2
+    case.skip(skip_start, tick(late + 1) + overrun - skip_start, running=True)
+    window_chip = pm.WINDOW_CHIPS * late
+    case.zeroed = [(window_chip, window_chip + overrun)]
+    case.repeats = [(tick(late + 1) + k, window_chip + k) for k in range(overrun, pm.WINDOW_CHIPS)]
+    case.write(tick(late) + 140, pm.CTRL, 0)
+    read_errors(tick(late) + 240)
+    clear_errors(tick(late) + 242)
+
+    # ABANDONED alone: a front-end reset during a window, then one in idle while the error is set
+    chip = tick(late) + 288
+    case.write(chip, pm.CTRL, 1)
+    window = sampled_window(chip) + 2
+    reset = tick(window) + 6
+    new_segment(reset)
+    case.read(reset, pm.STATUS, mask=0xD)
+    case.read(reset, pm.ABANDONED)
+    read_errors(reset + 200)
+    idle = tick(2, reset) + 110
+    new_segment(idle, IDLE_RESET_OFFSET)
+    case.read(idle, pm.STATUS, mask=0xD)
+    read_errors(idle + 200)
+    clear_errors(idle + 202)
+
+    # A restart cuts a held residual. In the first, the write of RES_DROP meets the cut, which wins over
+    # the write; a STATUS write six cycles before it brackets the cut from below. In the second, the write of
+    # STATUS meets the cut, and a RES_DROP write brackets it. In the third, a read of STATUS meets the cut
+    # and returns the bit from before it, and the read after it returns the bit set.
+    def at_cut(meet, which):
+        case.write(meet, which[0], 0)
+        case.write(meet, which[1], 0, meet=True)
+
+    def read_at_cut(meet, which):
+        case.write(meet, pm.STATUS, 0)
+        case.read(meet, pm.STATUS, mask=0xE, meet=True)
+        case.read(meet, pm.STATUS, mask=0xE, meet="after")
+
+    base = idle
+    window = 2
+    for accesses, which in ((at_cut, (pm.STATUS, pm.RES_DROP)), (at_cut, (pm.RES_DROP, pm.STATUS)), (read_at_cut, None)):
+        case.add(tick(window, base) - 10, "RESREADY", value=0)
+        case.write(tick(window, base) + 20, pm.CTRL, 0)
+        restart = base + pm.WINDOW_CHIPS * (window + 4) + 10
+        case.write(restart, pm.CTRL, 1)
+        meet = restart + pm.SAMPLE_WINDOW[0] - 10 - 1
+        for address in MEET_FILLERS:
+            case.read(meet, address)
+        accesses(meet, which)
+        case.add(meet + 10, "RESREADY", value=1)
+        read_errors(meet + 12, status=0xE)
+        window = (meet + 1 - base) // pm.WINDOW_CHIPS + 2
+
+    # a core reset with the error set
+    chip = meet + 20
+    case.core_reset(chip, 4)
+    read_errors(chip)
+    case.read(chip, pm.ID)
+    case.end = chip + FINAL_END
+    return case
+
+
 BUILDERS = [case_workload, case_delay63, case_split, case_streams, case_estimates, case_finger_move,
             case_fe_reset, case_core_reset, case_resets, case_backpressure, case_registers,
             case_stage2_source, case_workload_peak, case_backpressure_restart, case_estimates_restart,
             case_fe_reset_output, case_split_reset]
+STEPPING_BUILDERS = {"A": BUILDERS, "B": BUILDERS, "C": BUILDERS + [case_registers_c]}
 
 
-def generate(folder, lanes, names=None, verbose=True):
+def generate(folder, lanes, names=None, verbose=True, stepping=STEPPING):
     built = []
-    for builder in BUILDERS:
+    for builder in STEPPING_BUILDERS[stepping]:
         case = builder(lanes)
         if names and case.name not in names:
             continue
+        case.stepping = stepping
         case.build()
         case.write_files(folder / case.name)
         if verbose:
@@ -1223,31 +1365,35 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--check", action="store_true", help="fail if the committed cases differ from the generator")
     parser.add_argument("--case", action="append", help="generate only this case")
+    parser.add_argument("--stepping", choices=sorted(STEPPING_BUILDERS), default=STEPPING,
+                        help=f"register map of this stepping (default {STEPPING})")
+    parser.add_argument("--cases", type=Path, default=CASES, help="folder of the cases (default: tests/cases)")
     args = parser.parse_args()
     lanes = read_lanes()
+    cases = args.cases.resolve()
     if not args.check:
-        generate(CASES, lanes, args.case)
+        generate(cases, lanes, args.case, stepping=args.stepping)
         return 0
     with tempfile.TemporaryDirectory() as scratch:
         fresh = Path(scratch)
-        generate(fresh, lanes, args.case, verbose=False)
+        generate(fresh, lanes, args.case, verbose=False, stepping=args.stepping)
         problems = []
         for folder in sorted(fresh.iterdir()):
-            committed = CASES / folder.name
+            committed = cases / folder.name
             for path in sorted(folder.iterdir()):
                 other = committed / path.name
                 if not other.exists():
-                    problems.append(f"missing {other.relative_to(ROOT)}")
+                    problems.append(f"missing {os.path.relpath(other)}")
                 elif not filecmp.cmp(path, other, shallow=False):
-                    problems.append(f"differs {other.relative_to(ROOT)}")
+                    problems.append(f"differs {os.path.relpath(other)}")
             if committed.exists():
                 for other in sorted(committed.iterdir()):
                     if not (folder / other.name).exists():
-                        problems.append(f"not generated {other.relative_to(ROOT)}")
-        if not args.case and CASES.exists():
-            for folder in sorted(CASES.iterdir()):
+                        problems.append(f"not generated {os.path.relpath(other)}")
+        if not args.case and cases.exists():
+            for folder in sorted(cases.iterdir()):
                 if folder.is_dir() and not (fresh / folder.name).exists():
-                    problems.append(f"not generated {folder.relative_to(ROOT)}")
+                    problems.append(f"not generated {os.path.relpath(folder)}")
         for problem in problems:
             print(problem)
         print(f"{len(problems)} differences in the generated cases")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -547,6 +547,129 @@
     return failures
 
 
+def test_status_error():
+    """ID and STATUS.error of stepping C beside stepping B's, worked by hand."""
+    failures = []
+    for stepping, code in (("B", 0x01), ("C", 0x02)):
+        if pm.Pic(16, stepping=stepping).read(pm.ID) != 0x50490010 | (code << 8):
+            failures.append(f"ID of stepping {stepping}")
+    pic = pm.Pic(16, stepping="B")
+    pic.count(pm.SYM_DROP, 3)
+    pic.write(pm.STATUS, 0xFFFFFFFF)
+    if pic.read(pm.STATUS) != 0:
+        failures.append("stepping B shows STATUS.error")
+    pic = pm.Pic(16, stepping="C")
+    for address in (pm.LATE_WINDOW, pm.ABANDONED, pm.RES_DROP, pm.SYM_DROP):
+        pic.count(address)
+        if pic.read(pm.STATUS) != 0x8:
+            failures.append(f"counter {address:02x} does not set STATUS.error")
+        pic.write(pm.STATUS, 0x12345678)
+        if pic.read(pm.STATUS) != 0 or pic.read(address) != 1:
+            failures.append(f"STATUS write after counter {address:02x}")
+        pic.write(address, 0)
+    for address in (pm.MISSING_EST, pm.LATE_EST, pm.STALE_EST):
+        pic.count(address)
+    if pic.read(pm.STATUS) != 0:
+        failures.append("an estimate count sets STATUS.error")
+    # an event at saturation
+    pic.counters[pm.SYM_DROP] = 0xFFFF
+    pic.count(pm.SYM_DROP, 5)
+    if pic.read(pm.SYM_DROP) != 0xFFFF or pic.read(pm.STATUS) != 0x8:
+        failures.append("event at saturation")
+    pic.reset_core()
+    if pic.read(pm.STATUS) != 0 or pic.read(pm.SYM_DROP) != 0:
+        failures.append("core reset with STATUS.error set")
+    return failures
+
+
+def run_timeline(events, end):
+    """A one-user block on zero samples through the events; returns the reads and the timeline."""
+    events = [dict(chip=0, kind="W", address=pm.USER_CFG, data=pm.user_config_word(1, 0, 3, 128, 128)),
+              dict(chip=0, kind="W", address=pm.FINGER_LO, data=0),
+              dict(chip=0, kind="W", address=pm.FINGER_LO + 1, data=pm.finger_word(1, 4, (1024, 0), (100, 0)) >> 32),
+              dict(chip=0, kind="W", address=pm.CTRL, data=1)] + events
+    events.sort(key=lambda event: event["chip"])
+    timeline = pm.Timeline(pm.Pic(16, stepping="C"), np.zeros(2 * (end + 4), dtype=np.int64)).run(events, end)
+    reads = {(event["chip"], event["address"]): (event["value"], event["known"]) for event in events if event["kind"] in ("R", "M")}
+    return reads, timeline
+
+
+def test_output_drops():
+    """Drops, a late window and restart cuts in chip time, worked by hand."""
+    failures = []
+
+    def tick(window):
+        return 128 * window + pm.TICK_OFFSET
+
+    def read(chip, *addresses):
+        return [dict(chip=chip, kind="R", address=address) for address in addresses]
+
+    def expect(reads, chip, address, value, what):
+        if reads.get((chip, address)) != (value, 0xFFFFFFFF):
+            failures.append(f"{what}: {reads.get((chip, address))}")
+
+    # window 2's eight symbols held until window 3 starts: the one on offer stays, seven are dropped
+    events = [dict(chip=tick(2) - 10, kind="SYMREADY", value=0), dict(chip=tick(3) + 10, kind="SYMREADY", value=1)]
+    reads, _ = run_timeline(events + read(tick(3) + 110, pm.SYM_DROP, pm.STATUS), tick(4))
+    expect(reads, tick(3) + 110, pm.SYM_DROP, 7, "symbols held over a window start")
+    expect(reads, tick(3) + 110, pm.STATUS, 0x9, "STATUS after dropped symbols")
+    # window 2's residual held until window 3 ends
+    events = [dict(chip=tick(2) - 10, kind="RESREADY", value=0), dict(chip=tick(3) + 104, kind="RESREADY", value=1)]
+    reads, _ = run_timeline(events + read(tick(3) + 108, pm.RES_DROP), tick(4))
+    expect(reads, tick(3) + 108, pm.RES_DROP, 1, "residual held over a window end")
+    # ready raised while window 3 may still run leaves the cut unknown
+    events = [dict(chip=tick(2) - 10, kind="RESREADY", value=0), dict(chip=tick(3) + 50, kind="RESREADY", value=1)]
+    reads, _ = run_timeline(events + read(tick(3) + 110, pm.RES_DROP, pm.STATUS), tick(4))
+    if reads[(tick(3) + 110, pm.RES_DROP)][1] != 0 or reads[(tick(3) + 110, pm.STATUS)][1] != 0xFFFFFFF7:
+        failures.append("a cut of unknown timing is taken as known")
+    # the chips after window 2's tick sent fast, so that window 3's tick comes while window 2 runs
+    events = [dict(chip=tick(2) + 3, kind="SKIP", length=127, running=True), dict(chip=tick(2) + 140, kind="W", address=pm.CTRL, data=0)]
+    reads, timeline = run_timeline(events + read(tick(2) + 240, pm.LATE_WINDOW, pm.RES_DROP, pm.STATUS), tick(2) + 300)
+    expect(reads, tick(2) + 240, pm.LATE_WINDOW, 1, "late window")
+    expect(reads, tick(2) + 240, pm.RES_DROP, 1, "late window in RES_DROP")
+    expect(reads, tick(2) + 240, pm.STATUS, 0x8, "STATUS after a late window")
+    if [late["window"] for late in timeline.late] != [3] or [entry["window"] for entry in timeline.ticks] != [2]:
+        failures.append("late window not skipped")
+    # restarts that cut a held residual, with writes meeting the cut
+    for address, status, res_drop in ((pm.RES_DROP, 0x8, 0), (pm.STATUS, 0x8, 1), (None, 0x8, 1)):
+        events = [dict(chip=tick(2) - 10, kind="RESREADY", value=0), dict(chip=tick(2) + 20, kind="W", address=pm.CTRL, data=0),
+                  dict(chip=128 * 6 + 10, kind="W", address=pm.CTRL, data=1)]
+        if address is not None:
+            events.append(dict(chip=128 * 6 + 31, kind="W", address=address, data=0, meet=True))
+        events += read(128 * 6 + 40, pm.RES_DROP) + [dict(chip=128 * 6 + 40, kind="M", address=pm.STATUS, mask=0xE)]
+        reads, timeline = run_timeline(events, 128 * 6 + 60)
+        expect(reads, 128 * 6 + 40, pm.RES_DROP, res_drop, f"restart cut meeting a write of {address}")
+        if reads[(128 * 6 + 40, pm.STATUS)][0] & 0x8 != status or timeline.faults:
+            failures.append(f"STATUS after a restart cut meeting a write of {address}: {timeline.faults}")
+    # a read that meets the cut returns the bit from before it
+    events = [dict(chip=tick(2) - 10, kind="RESREADY", value=0), dict(chip=tick(2) + 20, kind="W", address=pm.CTRL, data=0),
+              dict(chip=128 * 6 + 10, kind="W", address=pm.CTRL, data=1)]
+    events += [dict(chip=128 * 6 + 31, kind="M", address=pm.STATUS, mask=0xE, meet=meet) for meet in (True, "after")]
+    run_timeline(events, 128 * 6 + 60)
+    if [event["value"] & 0x8 for event in events if event["kind"] == "M"] != [0, 0x8]:
+        failures.append("STATUS read meeting a restart cut")
+    return failures
+
+
+def test_registers_c_prefix(lanes):
+    """The stepping-C case begins with the registers case: its stimulus, samples and expected outputs."""
+    import gen_cases
+    failures = []
+    registers = gen_cases.case_registers(lanes).build()
+    stepping_c = gen_cases.case_registers_c(lanes).build()
+    lines = [line for line in registers.stimulus_lines() if not line.startswith(("#", "END"))]
+    if [line for line in stepping_c.stimulus_lines() if not line.startswith("#")][:len(lines)] != lines:
+        failures.append("stimulus")
+    samples = 2 * (registers.end + gen_cases.MARGIN_CHIPS)
+    if list(stepping_c.words[:samples]) != list(registers.words):
+        failures.append("samples")
+    if stepping_c.pic.res_words[:len(registers.pic.res_words)] != registers.pic.res_words:
+        failures.append("expected residual")
+    if stepping_c.pic.sym_words[:len(registers.pic.sym_words)] != registers.pic.sym_words:
+        failures.append("expected soft symbols")
+    return failures
+
+
 def continued_cases(lanes):
     import gen_cases
     pairs = ((gen_cases.case_workload, gen_cases.case_workload_peak),
@@ -577,13 +700,27 @@
     pm._CODES.clear()
 
 
+def break_status_meet():
+    """Let a STATUS write clear the error that the restart cut of its cycle sets, to show that the test fails."""
+    original = pm.Timeline.take_restart
+
+    def broken(self, chip, meets):
+        original(self, chip, meets)
+        if any(event["address"] == pm.STATUS for event in meets):
+            self.pic.status_error = 0
+    pm.Timeline.take_restart = broken
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--broken", action="store_true", help="run against a scrambling generator with a wrong tap")
+    parser.add_argument("--broken-status", action="store_true", help="run against a model whose STATUS clear wins over a cut")
     parser.add_argument("--lanes", type=int, default=16)
     args = parser.parse_args()
     if args.broken:
         break_masked_taps()
+    if args.broken_status:
+        break_status_meet()
     tests = [
         ("scrambling codes", lambda: test_scrambling([0, 1, 0x123456, 0xFFFFFF])),
         ("complex codes", lambda: test_complex_code([(0x2A5A5A, 0, 3), (77, 3, 100), (0x800001, 1, 31)])),
@@ -594,6 +731,9 @@
         ("estimate intake across the frame end", test_frame_end_intake),
         ("code numbers written while running", test_code_writes_while_running),
         ("estimate taken with a write that clears run", test_estimate_ahead),
+        ("STATUS.error and ID per stepping", test_status_error),
+        ("output drops, late windows and restart cuts", test_output_drops),
+        ("registers_c begins with registers", lambda: test_registers_c_prefix(args.lanes)),
     ] + continued_cases(args.lanes)
     passed = 0
     failed = 0
