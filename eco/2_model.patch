diff --git a/model/rockfish_pce_model.py b/model/rockfish_pce_model.py
index 7b511eb..34ab510 100644
--- a/model/rockfish_pce_model.py
+++ b/model/rockfish_pce_model.py
@@ -116,8 +116,7 @@ def error_event(opcode, cause, wave, mask):
 
 
 def event_wave(cause, wave):
-    # staging lines do not record their wave
-    return 0 if cause in (CAUSE_SAVE_ECC, CAUSE_RESTORE_ECC, CAUSE_OPCODE) else wave
+    return 0 if cause == CAUSE_OPCODE else wave
 
 
 def mask_bits(mask, width=64):
@@ -168,6 +167,8 @@ class CommandResult:
     writes: dict = dataclasses.field(default_factory=dict)
     bad_beats: set = dataclasses.field(default_factory=set)
     reads: dict = dataclasses.field(default_factory=dict)
+    bad_reads: set = dataclasses.field(default_factory=set)
+    first_line_names_wave: bool = False
     forbidden_reads: set = dataclasses.field(default_factory=set)
     frees: list = dataclasses.field(default_factory=list)
     free_candidates: set = dataclasses.field(default_factory=set)
@@ -391,14 +392,14 @@ class RockfishPce:
 
     # COMMANDS
 
-    def command(self, word, axi_errors=()):
+    def command(self, word, axi_errors=(), line_errors=()):
         self.commands += 1
         opcode = (word >> 60) & 0xF
         mask = word & 0xFFFFFFFF
         if opcode == OP_PREEMPT:
-            return self.preempt(mask, axi_errors)
+            return self.preempt(mask, axi_errors, line_errors)
         if opcode == OP_RESUME:
-            return self.resume(mask, axi_errors)
+            return self.resume(mask, axi_errors, line_errors)
         return CommandResult(self.commands, opcode, mask, error_event(opcode, CAUSE_OPCODE, 0, mask),
                              error=True, cause=CAUSE_OPCODE)
 
@@ -423,6 +424,32 @@ class RockfishPce:
             raise ModelError("flips in two words of a line, or three in one word, have no outcome in the note")
         return flipped[0] if flipped else 0
 
+    # Flips on named beats of the command's records fall on the staging line that carries each one, wherever the
+    # engines place it. Every such line must be staged and read, so none may follow an error of another kind.
+    def _line_errors(self, beats, line_errors):
+        failing = []
+        for address, flips in line_errors:
+            beat = beats.get(address)
+            if beat is None:
+                raise ModelError(f"no beat of the command at {address:#x}")
+            if flips == 1:
+                self.ecc_corrected = min(self.ecc_corrected + 1, 0xFFFF)
+            elif flips == 2:
+                self.ecc_uncorrected = min(self.ecc_uncorrected + 1, 0xFFFF)
+                failing.append(address)
+            else:
+                raise ModelError("a named line takes one or two flips")
+        return failing
+
+    # With failing lines in two waves, the order of the engines' bursts decides which error is detected first, and
+    # the interface note leaves that order free. The event then names the wave of the first failing line seen at
+    # the ports, and end_event holds the lowest of the failing waves.
+    @staticmethod
+    def _failing_waves(result, beats, failing):
+        waves = sorted({beats[address].wave for address in failing})
+        result.first_line_names_wave = len(waves) > 1
+        return waves
+
     def _first_table_error(self, reads):
         return next((read for read in reads if self.table_errors(read[0], read[1]) >= 2), None)
 
@@ -436,7 +463,7 @@ class RockfishPce:
         for name, index, _ in reads:
             self.count_table_read(name, index)
 
-    def preempt(self, mask, axi_errors=()):
+    def preempt(self, mask, axi_errors=(), line_errors=()):
         result = CommandResult(self.commands, OP_PREEMPT, mask, done_event(OP_PREEMPT, mask))
         result.maps_before = (list(self.maps[RF]), list(self.maps[SP]))
         waves = mask_bits(mask, WAVE_SLOTS)
@@ -500,6 +527,18 @@ class RockfishPce:
                 result.bad_beats.add(start)
                 error = (CAUSE_SAVE_ECC, waves[0], None)
 
+        stops = {}
+        if line_errors:
+            if error is not None or flips is not None:
+                raise ModelError("named lines take flips only in a command without another error or injection")
+            failing = self._line_errors(result.writes, line_errors)
+            if failing:
+                result.bad_beats.update(failing)
+                failing_waves = self._failing_waves(result, result.writes, failing)
+                error = (CAUSE_SAVE_ECC, failing_waves[0], None)
+                for address in sorted(failing):
+                    stops.setdefault(result.writes[address].wave, result.writes[address])
+
         for channel, beat_address, response in axi_errors:
             if channel != "b":
                 raise ModelError("a preempt reads nothing, so only B errors apply")
@@ -525,13 +564,17 @@ class RockfishPce:
         result.cause = cause
         result.end_event = error_event(OP_PREEMPT, cause, event_wave(cause, error_wave), mask)
 
-        # responses of one ID arrive in order, so nothing of the failing wave after the error is freed
+        # Responses of one ID arrive in order, so nothing of a failing wave from its failing beat on is freed.
+        # A failing line stops its own wave whether or not its error was detected first.
+        if not stops:
+            stops[error_wave] = error_beat
         for wave in waves:
             for space, granule in order[wave]:
-                if wave == error_wave:
-                    if error_beat is None or error_beat.kind == "header":
+                if wave in stops:
+                    stop = stops[wave]
+                    if stop is None or stop.kind == "header":
                         break
-                    if (space, granule) == (error_beat.space, error_beat.granule):
+                    if (space, granule) == (stop.space, stop.granule):
                         break
                 result.free_candidates.add((space, granule))
         for wave in waves:
@@ -542,7 +585,7 @@ class RockfishPce:
             self.memory[address] = None
         return result
 
-    def resume(self, mask, axi_errors=()):
+    def resume(self, mask, axi_errors=(), line_errors=()):
         result = CommandResult(self.commands, OP_RESUME, mask, done_event(OP_RESUME, mask))
         result.maps_before = (list(self.maps[RF]), list(self.maps[SP]))
         waves = mask_bits(mask, WAVE_SLOTS)
@@ -615,6 +658,19 @@ class RockfishPce:
                 if error is None:
                     error = (CAUSE_RESTORE_ECC, waves[0])
 
+        failing_waves = []
+        if line_errors:
+            if error is not None or flips is not None:
+                raise ModelError("named lines take flips only in a command without another error or injection")
+            for address, _ in line_errors:
+                if address in result.reads and result.reads[address].kind == "header":
+                    raise ModelError(f"the header at {address:#x} is not staged")
+            failing = self._line_errors(result.reads, line_errors)
+            if failing:
+                result.bad_reads.update(failing)
+                failing_waves = self._failing_waves(result, result.reads, failing)
+                error = (CAUSE_RESTORE_ECC, failing_waves[0])
+
         for channel, beat_address, response in axi_errors:
             if channel != "r":
                 raise ModelError("a resume writes nothing, so only R errors apply")
@@ -642,13 +698,14 @@ class RockfishPce:
                 self.lines[space][destination] = tag
             return result
 
-        # the failing wave's header was read and its state written before any of its data
+        # A failing wave's header was read and its state written before any of its data, and so was that of every
+        # wave with a failing line.
         cause, error_wave = error
         result.error = True
         result.cause = cause
         result.end_event = error_event(OP_RESUME, cause, event_wave(cause, error_wave), mask)
         for wave, state, barrier in new_states:
-            known = wave == error_wave
+            known = wave == error_wave or wave in failing_waves
             self.set_state(self.wave_state, wave, state if known else None)
             if state & STATE_BARRIER_VALID:
                 self.set_state(self.barrier_state, state & 0x1F, barrier if known else None)
diff --git a/model/test_rockfish_pce_model.py b/model/test_rockfish_pce_model.py
index 8924518..09d60a3 100644
--- a/model/test_rockfish_pce_model.py
+++ b/model/test_rockfish_pce_model.py
@@ -120,11 +120,12 @@ class ErrorTest(unittest.TestCase):
         result = model.command(command_word(5, 0xABC))
         self.assertEqual(result.end_event, error_event(5, CAUSE_OPCODE, 0, 0xABC))
 
-    def test_staging_error_names_no_wave(self):
+    def test_staging_error_names_its_wave(self):
         model = small_model()
         model.reg_write(REG_ERR_INJECT, (1 << 31) | (1 << 22) | (5 << 16) | 7)
         result = model.command(command_word(OP_PREEMPT, 1 << 9))
-        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 0, 1 << 9))
+        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 9, 1 << 9))
+        self.assertFalse(result.first_line_names_wave)
         self.assertEqual(model.ecc_uncorrected, 1)
 
     def test_injection_is_taken_once(self):
@@ -207,7 +208,7 @@ class StagingCheckTest(unittest.TestCase):
         model.reg_write(REG_ERR_INJECT, (1 << 31) | (4 << 24) | 9)
         model.flip_staging(False, 8, [4 * 8 + 6])
         result = model.command(command_word(OP_PREEMPT, 1 << 2))
-        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 0, 1 << 2))
+        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 2, 1 << 2))
         self.assertEqual(model.ecc_uncorrected, 1)
 
     def test_restore_check_flip(self):
@@ -216,7 +217,7 @@ class StagingCheckTest(unittest.TestCase):
         model.command(command_word(OP_PREEMPT, 2))
         model.flip_staging(True, 8, [0, 7])
         result = model.command(command_word(OP_RESUME, 2))
-        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_RESTORE_ECC, 0, 2))
+        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_RESTORE_ECC, 1, 2))
 
     def test_flips_in_two_words_are_refused(self):
         model = small_model()
@@ -225,5 +226,64 @@ class StagingCheckTest(unittest.TestCase):
             model.command(command_word(OP_PREEMPT, 1))
 
 
+class NamedLineTest(unittest.TestCase):
+    def two_waves(self):
+        model = small_model()
+        for granule, wave in ((4, 3), (5, 3), (20, 6)):
+            model.reg_write(REG_RF_MAP + 4 * granule, MAP_ALLOCATED | wave)
+        model.reg_write(REG_SP_MAP + 4 * 9, MAP_ALLOCATED | 6)
+        return model
+
+    def test_single_flip_on_a_named_line_is_corrected(self):
+        model = self.two_waves()
+        start = (0x1000 >> 6) + 3 * 193
+        result = model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)), line_errors=[(start + 40, 1)])
+        self.assertFalse(result.error)
+        self.assertEqual(model.ecc_corrected, 1)
+
+    def test_failing_lines_of_two_waves_leave_the_order_to_the_ports(self):
+        model = self.two_waves()
+        third = (0x1000 >> 6) + 3 * 193
+        sixth = (0x1000 >> 6) + 6 * 193
+        result = model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)),
+                               line_errors=[(sixth + 12, 2), (third + 40, 2)])
+        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 3, (1 << 3) | (1 << 6)))
+        self.assertTrue(result.first_line_names_wave)
+        self.assertEqual(result.bad_beats, {third + 40, sixth + 12})
+        self.assertEqual(result.free_candidates, {(RF, 4)})
+        self.assertEqual(model.ecc_uncorrected, 2)
+
+    def test_failing_lines_of_one_wave_name_it(self):
+        model = self.two_waves()
+        sixth = (0x1000 >> 6) + 6 * 193
+        result = model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)),
+                               line_errors=[(sixth + 12, 2), (sixth + 40, 2)])
+        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 6, (1 << 3) | (1 << 6)))
+        self.assertFalse(result.first_line_names_wave)
+
+    def test_resume_with_failing_lines_of_two_waves(self):
+        model = self.two_waves()
+        model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)))
+        third = (0x1000 >> 6) + 3 * 193
+        sixth = (0x1000 >> 6) + 6 * 193
+        result = model.command(command_word(OP_RESUME, (1 << 3) | (1 << 6)),
+                               line_errors=[(third + 50, 2), (sixth + 35, 2)])
+        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_RESTORE_ECC, 3, (1 << 3) | (1 << 6)))
+        self.assertTrue(result.first_line_names_wave)
+        self.assertEqual(result.bad_reads, {third + 50, sixth + 35})
+        self.assertTrue(model.state_known(model.wave_state, 3))
+        self.assertTrue(model.state_known(model.wave_state, 6))
+
+    def test_named_lines_are_refused_on_a_restore_header_and_beside_an_injection(self):
+        model = self.two_waves()
+        model.command(command_word(OP_PREEMPT, 1 << 3))
+        third = (0x1000 >> 6) + 3 * 193
+        with self.assertRaises(ModelError):
+            model.command(command_word(OP_RESUME, 1 << 3), line_errors=[(third, 2)])
+        model.reg_write(REG_ERR_INJECT, (1 << 31) | (1 << 30) | 7)
+        with self.assertRaises(ModelError):
+            model.command(command_word(OP_RESUME, 1 << 3), line_errors=[(third + 2, 1)])
+
+
 if __name__ == "__main__":
     unittest.main()
