--- a/model/ddc_model.py
+++ b/model/ddc_model.py
@@ -9,7 +9,7 @@
 PROFILE_WORDS = 64
 REGION_WORDS = 32
 TAPS = 6
-ID_VALUE = 0x0DDC0104
+ID_VALUE = 0x0DDC0204
 CONFIG_WRITABLE = 0x0000F331
 CHECK_CLOCKS = 2000
 
@@ -142,6 +142,7 @@
         self.last_accept = None
         self.late = False
         self.cadence = False
+        self.refused = False
         self.result = 0
         self.result_position = 0
         self.check = None
@@ -369,6 +370,12 @@
         return word
 
     def access(self, time, write, address, data=0):
+        error, value = self._execute(time, write, address, data)
+        if error:
+            self.refused = True
+        return error, value
+
+    def _execute(self, time, write, address, data):
         address &= 0xFFC
         if address >= ADDR_COEF and address < ADDR_COEF + 4 * PROFILES * PROFILE_WORDS:
             word = (address - ADDR_COEF) >> 2
@@ -408,8 +415,10 @@
                     self.late = False
                 if data & 2:
                     self.cadence = False
+                if data & 4:
+                    self.refused = False
                 return False, 0
-            return False, int(self.late) | int(self.cadence) << 1
+            return False, int(self.late) | int(self.cadence) << 1 | int(self.refused) << 2
         if address == ADDR_ARM:
             if not write or self.busy:
                 return True, 0
--- a/model/tests/test_refused.py
+++ b/model/tests/test_refused.py
@@ -0,0 +1,191 @@
+import pytest
+
+from admission import ACCEPTED
+from ddc_model import ADDR_ERROR, ADDR_ID, Driver, Pool
+from scenario import parse, Runner
+
+REFUSED = 4
+
+
+def error_word(run):
+    error, word = run.access(False, ADDR_ERROR)
+    assert not error
+    return word
+
+
+def refuse(run, write, address, data=0):
+    error, _ = run.access(write, address, data)
+    assert error, f"{'write' if write else 'read'} {address:#05x} went ahead"
+
+
+def unmapped_read(run):
+    refuse(run, False, 0x010)
+
+
+def unmapped_write(run):
+    refuse(run, True, 0x140, 1)
+
+
+def write_id(run):
+    refuse(run, True, ADDR_ID, 0x0DDC0204)
+
+
+def write_status(run):
+    refuse(run, True, 0x004, 0)
+
+
+def write_live(run):
+    refuse(run, True, 0x10C, 1)
+
+
+def read_arm(run):
+    refuse(run, False, 0x00C)
+
+
+def arm_while_busy(run):
+    run.write(0x00C, 1)
+    assert run.pool.busy
+    refuse(run, True, 0x00C, 2)
+    refuse(run, True, 0x00C, 0x100)
+    while run.pool.busy:
+        run.step()
+
+
+def bank_under_check(run):
+    run.write(0x108, 0x0001)
+    run.write(0x00C, 0)
+    refuse(run, True, 0x100, 0x10000000)
+    while run.pool.busy:
+        run.step()
+
+
+def armed_bank(run):
+    assert run.arm(2, 3) == ACCEPTED
+    refuse(run, True, 0x128, 0x0031)
+
+
+def profile_in_use(run):
+    assert run.arm(1, 0, profile=2) == ACCEPTED
+    refuse(run, True, 0x400 + 4 * 2 * 64, 0x1234)
+
+
+KINDS = [unmapped_read, unmapped_write, write_id, write_status, write_live, read_arm, arm_while_busy,
+         bank_under_check, armed_bank, profile_in_use]
+
+
+def driver():
+    return Driver(Pool(check_clocks=8))
+
+
+def test_id_reads_revision_2():
+    assert driver().access(False, ADDR_ID) == (False, 0x0DDC0204)
+
+
+@pytest.mark.parametrize("kind", KINDS, ids=[kind.__name__ for kind in KINDS])
+def test_each_refusal_sets_refused(kind):
+    run = driver()
+    assert error_word(run) == 0
+    kind(run)
+    assert error_word(run) == REFUSED
+    assert error_word(run) == REFUSED
+    run.write(ADDR_ERROR, REFUSED)
+    assert error_word(run) == 0
+
+
+def test_refusal_after_a_clear_sets_it_again():
+    run = driver()
+    for kind in KINDS:
+        kind(run)
+        assert error_word(run) == REFUSED
+        run.write(ADDR_ERROR, REFUSED)
+        assert error_word(run) == 0
+        run.write(0x00C, 0x100)
+        run.step()
+    assert error_word(run) == 0
+
+
+def test_accepted_transfers_leave_it_clear():
+    run = driver()
+    run.load_profile(0, list(range(64)))
+    assert run.arm(0, 2, profile=0) == ACCEPTED
+    for address in (0x000, 0x004, 0x008, 0x100, 0x108, 0x10C, 0x400, 0x500):
+        assert not run.access(False, address)[0]
+    run.write(0x118, 0x0021)
+    run.write(0x00C, 0x100)
+    assert error_word(run) == 0
+
+
+def test_clear_keeps_late_and_cadence():
+    run = driver()
+    run.pool.present(run.time, 0, 0, 0, False)
+    run.pool.present(run.time + 1, 1, 0, 0, False)
+    run.time += 3
+    run.pool.late = True
+    read_arm(run)
+    assert error_word(run) == 7
+    run.write(ADDR_ERROR, REFUSED)
+    assert error_word(run) == 3
+    read_arm(run)
+    run.write(ADDR_ERROR, 3)
+    assert error_word(run) == REFUSED
+
+
+def test_zero_in_bit_2_leaves_it():
+    run = driver()
+    write_id(run)
+    for data in (0, 3, 0xFFFFFFFB):
+        run.write(ADDR_ERROR, data)
+        assert error_word(run) == REFUSED
+
+
+def test_error_write_is_never_refused():
+    run = driver()
+    for data in (0, 1, 2, 4, 0xF8, 0xFFFFFFFF):
+        assert run.access(True, ADDR_ERROR, data) == (False, 0)
+    assert error_word(run) == 0
+    arm_while_busy(run)
+    run.write(0x00C, 3)
+    assert run.access(True, ADDR_ERROR, 0xFFFFFFFF) == (False, 0)
+    assert error_word(run) == 0
+
+
+def test_pool_reset_clears_it():
+    run = driver()
+    read_arm(run)
+    run.pool.reset()
+    assert error_word(run) == 0
+
+
+# a refused write cut by dsp_rst_n, then a transfer refused because the domain
+# is not yet ready; neither may leave the flag set
+RESET_CASE = """
+seed 0x13572468
+at 10
+read_err 0x00c
+read {before}
+at 60
+write_err 0x000 0
+dsp_reset {cut} 9
+at reset
+write_notready 0x000 0
+at 30
+read {after}
+read_err 0x010
+read 0x008 4
+end 60
+"""
+
+
+@pytest.mark.parametrize("cut", [61, 62, 64, 66])
+def test_dsp_reset_clears_it_and_cut_transfers_leave_it_clear(cut):
+    text = RESET_CASE.format(before="0x008 4", cut=cut, after="0x008 0")
+    report = Runner(parse(text)).run()
+    assert report.problems == []
+    kinds = [(line, kind, outcome) for line, kind, outcome in report.checks if kind != "poll"]
+    assert [outcome for _, kind, outcome in kinds if kind in ("write_err", "write_notready")] == ["PSLVERR", "PSLVERR"]
+
+
+def test_wrong_error_expectations_are_flagged():
+    report = Runner(parse(RESET_CASE.format(before="0x008 0", cut=62, after="0x008 4"))).run()
+    assert "line 5: read 0x008 gives 0x00000004 in the model, expected 0x0 under mask 0xffffffff" in report.problems
+    assert "line 12: read 0x008 gives 0x00000000 in the model, expected 0x4 under mask 0xffffffff" in report.problems
--- a/model/tests/test_vectors.py
+++ b/model/tests/test_vectors.py
@@ -127,7 +127,7 @@
 at reset
 read_notready 0x000
 at 20
-read 0x000 0x0ddc0104
+read 0x000 0x0ddc0204
 read 0x004 0
 write 0x100 0x10000000
 write 0x108 0x3001
--- a/model/tests/test_disarm.py
+++ b/model/tests/test_disarm.py
@@ -0,0 +1,66 @@
+import pytest
+
+from admission import ACCEPTED, DISARMED
+from ddc_model import ADDR_ARM, ADDR_STATUS, REGION_WORDS, Pool
+
+ARMED_3 = 0x0080
+PRIMED_3 = 0x0800
+
+
+class Clock:
+
+    def __init__(self):
+        self.pool = Pool(check_clocks=8)
+        self.time = 0
+
+    # accesses of a clock come before its edge, as in the scenario runner
+    def tick(self):
+        self.pool.tick(self.time)
+        self.time += 1
+
+    def write(self, address, data):
+        assert self.pool.access(self.time, True, address, data) == (False, 0)
+
+    def status(self):
+        error, word = self.pool.access(self.time, False, ADDR_STATUS)
+        assert not error
+        return word
+
+
+def arm_3(clock):
+    clock.write(ADDR_ARM, 3)
+    while clock.pool.busy:
+        clock.tick()
+    status = clock.status()
+    assert (status >> 16) & 7 == ACCEPTED and (status >> 20) & 3 == 3
+    return status
+
+
+# With no carrier live, every clock is free of CIC writes, so the last word is
+# written in the clock in which 31 are done.
+@pytest.mark.parametrize("offset", [-1, 0, 1])
+def test_disarm_near_the_last_priming_write_leaves_the_rearm_unprimed(offset):
+    clock = Clock()
+    position = clock.pool.positions[3]
+    clock.write(0x130, 0x0e38e38e)
+    clock.write(0x138, 0x3031)
+    arm_3(clock)
+    while position.primed_words < REGION_WORDS - 1 + offset:
+        clock.tick()
+
+    clock.write(ADDR_ARM, 0x103)
+    status = clock.status()
+    assert status & (ARMED_3 | PRIMED_3) == 0
+    assert (status >> 16) & 7 == DISARMED
+    for _ in range(2 * REGION_WORDS):
+        clock.tick()
+    assert clock.status() & (ARMED_3 | PRIMED_3) == 0
+
+    # the bank is unchanged, and all 32 words are written again
+    assert arm_3(clock) & (ARMED_3 | PRIMED_3) == ARMED_3
+    clocks = 0
+    while not clock.status() & PRIMED_3:
+        clock.tick()
+        clocks += 1
+        assert clocks <= REGION_WORDS
+    assert clocks == REGION_WORDS
--- a/model/tests/test_arm_switch.py
+++ b/model/tests/test_arm_switch.py
@@ -0,0 +1,150 @@
+import pytest
+
+from admission import ACCEPTED, ARMED
+from ddc_model import ADDR_ARM, ADDR_STATUS, REGION_WORDS, Pool
+
+CARRIER = 0x7231
+DROP = 0x7230
+CONFIG_1 = 0x118
+LIVE_0 = 0x10c
+LIVE_1 = 0x11c
+ARMED_1 = 0x0020
+
+
+class Clock:
+
+    # A sample comes in every other clock. Accesses of a clock are made after
+    # its sample and before its edge, as in the scenario runner, so a strobe
+    # in the clock of an access is judged first.
+    def __init__(self):
+        self.pool = Pool(check_clocks=8)
+        self.time = 0
+        self.index = 0
+        self.pool.present(self.time, self.index, 0, 0, False)
+
+    def advance(self, frame=False):
+        self.pool.tick(self.time)
+        self.time += 1
+        if self.time % 2 == 0:
+            self.index += 1
+            self.pool.present(self.time, self.index, 0, 0, frame)
+
+    def to_sample(self, frame=False):
+        self.advance(frame)
+        while self.time % 2:
+            self.advance(frame)
+
+    def write(self, address, data):
+        assert self.pool.access(self.time, True, address, data) == (False, 0)
+
+    def read(self, address):
+        error, word = self.pool.access(self.time, False, address)
+        assert not error
+        return word
+
+    def finish_check(self):
+        while self.pool.busy:
+            self.advance()
+        status = self.read(ADDR_STATUS)
+        return (status >> 16) & 7
+
+    def arm(self, position):
+        self.write(ADDR_ARM, position)
+        return self.finish_check()
+
+    def prime(self, position):
+        clocks = 0
+        while not self.pool.positions[position].primed:
+            self.advance()
+            clocks += 1
+            assert clocks <= 4 * REGION_WORDS
+
+    # later accesses keep clear of the strobe's clock
+    def switch(self):
+        self.to_sample(frame=True)
+        assert not any(p.armed for p in self.pool.positions)
+        for _ in range(4):
+            self.advance()
+
+
+# 10 MHz on position 0, then 5 MHz on position 1 at a later strobe
+def two_carriers():
+    clock = Clock()
+    clock.write(0x100, 0x1c71c71c)
+    clock.write(0x108, 0x1021)
+    assert clock.arm(0) == ACCEPTED
+    clock.prime(0)
+    clock.switch()
+    clock.write(0x110, 0x0e38e38e)
+    clock.write(CONFIG_1, CARRIER)
+    assert clock.arm(1) == ACCEPTED
+    clock.prime(1)
+    clock.switch()
+    assert clock.read(LIVE_0) == 0x00001021
+    assert clock.read(LIVE_1) == 0x00017231
+    return clock
+
+
+def arm_drop(clock):
+    clock.write(CONFIG_1, DROP)
+    assert clock.arm(1) == ACCEPTED
+    clock.prime(1)
+
+
+# the carrier on position 1 about to be dropped
+def case_drop():
+    clock = two_carriers()
+    arm_drop(clock)
+    return clock
+
+
+# position 1 empty, the carrier armed to come back
+def case_add():
+    clock = two_carriers()
+    arm_drop(clock)
+    clock.switch()
+    assert clock.read(CONFIG_1) == 0x00017231
+    assert clock.arm(1) == ACCEPTED
+    clock.prime(1)
+    return clock
+
+
+# ARM POS 1 with its effect that many clocks from the strobe sample
+def arm_near_strobe(clock, offset):
+    clock.to_sample()
+    clock.advance()
+    if offset < 0:
+        clock.write(ADDR_ARM, 1)
+    clock.advance(frame=True)
+    for _ in range(offset):
+        clock.advance()
+    if offset >= 0:
+        clock.write(ADDR_ARM, 1)
+    return clock.finish_check()
+
+
+CASES = {"drop": (case_drop, 0x00017231, 0x0001), "add": (case_add, 0x00007230, 0x0003)}
+
+
+@pytest.mark.parametrize("offset, result", [(-1, ARMED), (0, ACCEPTED), (1, ACCEPTED)])
+@pytest.mark.parametrize("case", CASES)
+def test_arm_at_the_switch_checks_the_bank_moved_into_the_shadow(case, offset, result):
+    setup, shadow, live = CASES[case]
+    clock = setup()
+    assert arm_near_strobe(clock, offset) == result
+    assert clock.read(CONFIG_1) == shadow
+    status = clock.read(ADDR_STATUS)
+    assert status & 0x000f == live
+    assert bool(status & ARMED_1) == (result == ACCEPTED)
+
+    # the bank that was live is armed in the end, and goes live again beside
+    # position 0 with the phases it had
+    if result == ARMED:
+        assert clock.arm(1) == ACCEPTED
+    assert clock.arm(1) == ARMED
+    clock.prime(1)
+    clock.switch()
+    assert clock.read(LIVE_1) == shadow
+    for _ in range(400):
+        clock.advance()
+    assert clock.pool.faults == []
