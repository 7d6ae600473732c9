# ============================================================================
# launch_wait.patch : launch wait flag, RTL, model and bench
# ============================================================================

diff -ruN a/rtl/kmc.sv b/rtl/kmc.sv
--- a/rtl/kmc.sv
+++ b/rtl/kmc.sv
@@ -70,6 +70,7 @@
   logic [10:0]  halt_address;
   logic         status_full;
   logic         command_error;
+  logic         launch_wait;
 
   logic         fetch_enable;
   logic [10:0]  fetch_address;
@@ -201,7 +202,8 @@
     .halt_address        (halt_address),
     .cond_overflow       (cond_overflow),
     .status_full         (status_full),
-    .command_error       (command_error)
+    .command_error       (command_error),
+    .launch_wait         (launch_wait)
   );
 
   // --------------------------------------------------------------------------
@@ -370,6 +372,7 @@
     .halt_address   (halt_address),
     .cond_overflow  (cond_overflow),
     .command_error  (command_error),
+    .launch_wait    (launch_wait),
     .counter_values (counter_values),
     .status_word    (status_word)
   );
diff -ruN a/rtl/kmc_command.sv b/rtl/kmc_command.sv
--- a/rtl/kmc_command.sv
+++ b/rtl/kmc_command.sv
@@ -42,7 +42,8 @@
   input  logic [10:0]  halt_address,
   input  logic         cond_overflow,
   output logic         status_full,
-  output logic         command_error
+  output logic         command_error,
+  output logic         launch_wait
 );
 
   // --------------------------------------------------------------------------
@@ -146,6 +147,15 @@
     end
   end
 
+  // Launch wait flag
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      launch_wait <= 1'b0;
+    end else if (taken_launch) begin
+      launch_wait <= running;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Head decode
   // --------------------------------------------------------------------------
diff -ruN a/rtl/kmc_counters.sv b/rtl/kmc_counters.sv
--- a/rtl/kmc_counters.sv
+++ b/rtl/kmc_counters.sv
@@ -14,6 +14,7 @@
   input  logic [10:0]  halt_address,
   input  logic         cond_overflow,
   input  logic         command_error,
+  input  logic         launch_wait,
   output logic [127:0] counter_values,
   output logic [31:0]  status_word
 );
@@ -53,6 +54,6 @@
     end
   end
 
-  assign status_word = {13'd0, command_error, cond_overflow, running, 5'd0, last_halt};
+  assign status_word = {12'd0, launch_wait, command_error, cond_overflow, running, 5'd0, last_halt};
 
 endmodule
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -76,6 +76,7 @@
 SHADOW_WAIT = 1600            # core cycles, above the 1.5 us refresh and the crossing
 LONG_KERNEL = 2200            # core cycles, a kernel that outlasts SHADOW_WAIT
 SETTLE_IDLE = 150             # core cycles idle after rst, beyond the 48 of settling
+RUN_AHEAD = 64                # words still to come for a kernel to count as running
 
 # last two registers and two absent ones
 EDGE_REGS = (k.SCALAR_REGS - 2, k.SCALAR_REGS - 1, k.SCALAR_REGS, 0x7F)
@@ -167,6 +168,8 @@
         self.model = k.Machine()
         self.script = []
         self.kernels = []
+        self.killed = False
+        self.ahead = None
 
     def op(self, code, arg=0, p16=0, aux=0, data=0):
         self.script.append((code << 120) | (arg << 112) | ((p16 & 0xFFFF) << 96)
@@ -207,17 +210,45 @@
         self.cmd(k.cmd_reg_read(index) | self.junk(0x0FFFFF80FFFFFFFF))
 
     def wait(self, kind, aux=0):
+        """Waits also tell whether the latest kernel runs as the next
+        command sees it. Its HALT word at the pins means that the running
+        flag has fallen."""
         self.op(OP_WAIT, kind, aux=aux)
+        if not self.kernels or self.model.port_running is False:
+            return
+        first, last = self.kernels[-1]
+        if kind == WAIT_BROADCASTS and aux > last and not self.killed:
+            self.model.port_running = False
+            self.ahead = None
+            return
+        if kind == WAIT_BROADCASTS and aux > first:
+            self.ahead = last - aux + 1
+        elif kind == WAIT_CYCLES and self.ahead is not None:
+            self.ahead -= aux
+        else:
+            self.ahead = None
+        running = self.ahead is not None and self.ahead >= RUN_AHEAD
+        self.model.port_running = True if running else None
 
     def launch(self, address, conditions=(), extra=(), extra_at=0, overflow=False,
-               volatile=None, killed=False):
+               volatile=None, killed=False, running=None):
         """Queue a LAUNCH with its conditions in branch order, each given as
         (bits, mode, delay), or for COND_AFTER (bits, mode, delay, word) with
-        the word of the kernel whose broadcast the result follows."""
+        the word of the kernel whose broadcast the result follows. running
+        states the running flag at the accepting edge where the waits before
+        it do not."""
         first = len(self.model.broadcasts)
         bits = [c[0] for c in conditions]
         data = k.cmd_launch(address) | self.junk(0x0FFFFFFFFFFFF800)
+        if running is not None:
+            if self.model.port_running not in (None, running):
+                raise ValueError("%s: LAUNCH of %03x stated with running %d, the waits give %d"
+                                 % (self.name, address, running, self.model.port_running))
+            self.model.port_running = running
         self.model.take(data)
+        self.model.port_running = None
+        self.killed = bool(killed)
+        self.ahead = None
         out = self.model.launch(address, bits, overflow, volatile)
         branches = [first + i for i, w in enumerate(out) if w.conditional]
         for condition, index in zip(conditions, branches):
@@ -1682,17 +1713,18 @@
     run.regw(79, rng.getrandbits(32))
     status_check()
 
-    # LAUNCHes back to back
+    # LAUNCHes back to back, the second taken before bit 16 rises
     run.launch(0x0C0)
     intended(False, True)
-    run.launch(0x0E0)
+    run.launch(0x0E0, running=False)
     intended(False, False)
     finish(70, 73)
     status_check()
 
     # LAUNCH under a running kernel, both directions. The REG_WRITE behind
     # it fills the buffer, so the last LAUNCH is offered with cmd_in_ready
-    # low until the kernel halts.
+    # low until the kernel halts. It is taken two edges after bit 16 falls,
+    # at the edge where the waiting LAUNCH raises it again, so it finds it low.
     for before, between in ((None, 0xB), (0x8, None)):
         halt = run.model.last_halt
         if before is not None:
@@ -1708,8 +1740,9 @@
         run.regw(79, rng.getrandbits(32))
         if run.model.error_flag.error == old:
             raise ValueError("command_error: bit 18 does not change under the running kernel")
-        running = k.status_bits(halt, running=True, error=run.model.error_flag.error)
-        run.launch(0x0E0)
+        running = k.status_bits(halt, running=True, error=run.model.error_flag.error,
+                                wait=run.model.launch_wait)
+        run.launch(0x0E0, running=False)
         run.wait(WAIT_CYCLES, POLL_AFTER)
         run.hook(HOOK_POLL, 2, halt)
         run.wait(WAIT_CYCLES, SHADOW_WAIT)
@@ -1772,13 +1805,214 @@
 
 
 # ----------------------------------------------------------------------------
+# launch_wait
+# ----------------------------------------------------------------------------
+
+def launch_wait():
+    """Bit 19 of the status word, each value read through the ring after the
+    shadow refresh bound."""
+    run = Run("launch_wait", 19)
+    rng = run.rng
+
+    def intended(wait):
+        if run.model.launch_wait != wait:
+            raise ValueError("launch_wait: bit 19 is %s, the case wants %d"
+                             % (run.model.launch_wait, wait))
+
+    def status_check():
+        run.wait(WAIT_CYCLES, SHADOW_WAIT)
+        run.ring_read(0x80, CHECK_EXACT, run.model.status_word())
+        run.wait(WAIT_RING)
+
+    def running_check(kernel, halt, wait):
+        """Status read while the kernel runs, from its word 100 on"""
+        if kernel[1] - kernel[0] < 100 + SHADOW_WAIT + 400:
+            raise ValueError("launch_wait: the kernel ends before its status read")
+        status = k.status_bits(halt, running=True, error=run.model.error_flag.error, wait=wait)
+        run.wait(WAIT_CYCLES, SHADOW_WAIT)
+        run.ring_read(0x80, CHECK_EXACT, status)
+        run.wait(WAIT_RING)
+
+    def finish(*registers):
+        run.finish_kernel()
+        for reg in registers:
+            run.read(reg)
+        run.settle()
+
+    # Two LAUNCHes on an idle core with REG_WRITEs between them. The first
+    # pops at the next edge, so the second finds bit 16 high only from the
+    # third edge on.
+    def pair(between):
+        run.launch(0x1C0)
+        intended(False)
+        for _ in range(between):
+            run.regw(79, rng.getrandbits(32))
+        run.launch(0x0E0, running=between >= k.RUNNING_RISE)
+        intended(between >= k.RUNNING_RISE)
+        finish(76, 73)
+
+    # Commands taken at k-2, k-1, k, m+3 and m+4 of a reset in mid-kernel.
+    # The ones taken from m+3 run on units out of reset.
+    def probe(length, commands):
+        run.regw(1, loops[1])
+        run.settle()
+        kernel = run.launch(0x200, killed=400)
+        run.wait(WAIT_BROADCASTS, kernel[0] + 100)
+        for data in commands:
+            run.op(OP_PROBE, data=data)
+        run.hook(HOOK_PROBE, PROBE_COMMANDS | (length << 8), kernel[1] + 1)
+        run.model.reset()
+        edges = (-2, -1, 0, length + 2, length + 3)
+        for edge, data in zip(edges, commands):
+            if not k.command_survives(edge, 0, length - 1):
+                continue
+            first = len(run.model.broadcasts)
+            run.model.take(data)
+            run.model.command(data)
+            if data >> 60 == k.CMD_LAUNCH:
+                run.kernels.append((first, len(run.model.broadcasts) - 1))
+                run.killed = False
+                run.model.port_running = None
+
+    # kernels
+    kernels = Asm(rng)
+    kernels.org(0x0E0)
+    kernels.put(k.NEXT, 73)
+    kernels.put(k.SUB, 73, 23)
+    kernels.put(k.OR, 75, 24)
+    kernels.put(k.NEXT, 75)
+    kernels.put(k.HALT, 73)
+    kernels.nexts(2)
+
+    kernels.org(0x1C0)
+    kernels.put(k.NEXT, 76)
+    kernels.put(k.ADDI, 76, 5)
+    kernels.put(k.HALT, 76)
+    kernels.nexts(2)
+
+    # one that outlasts the shadow window
+    kernels.org(0x200)
+    kernels.put(k.NEXT, 77)
+    kernels.loop(k.LOOP, 1, "long", "long", 3000)
+    kernels.nexts(3)
+    kernels.mark("long")
+    kernels.put(k.ADDI, 77, 1)
+    kernels.put(k.HALT, 77)
+    kernels.nexts(2)
+    image, loops = kernels.resolve()
+
+    # Long kernel that builds its own loop register from zero, so that it
+    # runs straight after a reset: 3840 passes of the word at 0x007.
+    built = Asm(rng)
+    built.org(0x000)
+    built.put(k.ADDI, 5, 15)
+    built.put(k.SHL, 5, 24)
+    built.put(k.ADDI, 5, 7)
+    built.loop(k.LOOP, 5, "built", "built", 0)
+    built.nexts(3)
+    built.mark("built")
+    built.put(k.ADDI, 78, 1)
+    built.put(k.HALT, 78)
+    built.nexts(2)
+    built_image, _ = built.resolve()
+
+    run.load(image)
+    run.load(built_image)
+    for reg, value in loops.items():
+        run.regw(reg, value)
+    for reg in (23, 24, 73, 75, 76, 77):
+        run.regw(reg, rng.getrandbits(32))
+    run.settle()
+    intended(False)
+    status_check()
+
+    # LAUNCH under a running kernel, then one held off by cmd_in_ready low
+    # behind it and a REG_WRITE. The held one is taken at the edge where the
+    # waiting LAUNCH raises bit 16 again, so it finds it low.
+    halt = run.model.last_halt
+    kernel = run.launch(0x200)
+    intended(False)
+    run.wait(WAIT_BROADCASTS, kernel[0] + 100)
+    run.launch(0x1C0)
+    intended(True)
+    run.regw(79, rng.getrandbits(32))
+    run.launch(0x0E0, running=False)
+    intended(False)
+    running_check(kernel, halt, True)
+    finish(77, 76, 73)
+    status_check()
+
+    # back to back, the second behind the first
+    pair(2)
+    status_check()
+
+    # held across every other command
+    run.regw(24, rng.getrandbits(32))
+    run.read(23)
+    run.load({0x1C0: image[0x1C0]})
+    run.cmd(k.command(0x9, rng.getrandbits(60)))
+    run.ring_write(75, rng.getrandbits(32))
+    run.wait(WAIT_RING)
+    run.settle()
+    intended(True)
+    status_check()
+
+    # idle core
+    run.launch(0x0E0)
+    intended(False)
+    finish(73, 75)
+    status_check()
+
+    # back to back, the second at the edge before bit 16 rises and at the
+    # edge where it rises
+    for between in (0, 1):
+        pair(2)
+        intended(True)
+        pair(between)
+        status_check()
+
+    # Idle reset after a flag of 1, with a REG_WRITE taken at m+3
+    pair(3)
+    status_check()
+    run.hook(HOOK_RESET, 1, len(run.model.broadcasts))
+    run.model.reset()
+    run.regw(1, loops[1])
+    run.settle()
+    intended(False)
+    status_check()
+
+    # reset in mid-kernel, with LAUNCHes taken at k-1 and k
+    probe(1, [k.cmd_reg_write(23, rng.getrandbits(32)), k.cmd_launch(0x1C0),
+              k.cmd_launch(0x1C0), k.cmd_reg_write(24, rng.getrandbits(32)),
+              k.cmd_reg_write(75, rng.getrandbits(32))])
+    intended(False)
+    finish(23, 24)
+    status_check()
+
+    # reset in mid-kernel, then a LAUNCH taken at m+3 and one behind it
+    probe(2, [k.cmd_reg_write(23, rng.getrandbits(32)), k.cmd_reg_write(24, rng.getrandbits(32)),
+              k.cmd_launch(0x1C0), k.cmd_launch(0x000), k.cmd_reg_write(79, rng.getrandbits(32))])
+    intended(False)
+    kernel = run.kernels[-1]
+    run.wait(WAIT_BROADCASTS, kernel[0] + 100)
+    running_check(kernel, 0, False)
+    run.wait(WAIT_BROADCASTS, kernel[0] + 2000)
+    run.launch(0x1C0)
+    intended(True)
+    finish(78, 76)
+    status_check()
+    return run
+
+
+# ----------------------------------------------------------------------------
 # main
 # ----------------------------------------------------------------------------
 
 def main():
     os.makedirs(CASES, exist_ok=True)
     total = 0
-    for build in (workload, branches, stalls, loops, command, ring, resets, command_error):
+    for build in (workload, branches, stalls, loops, command, ring, resets, command_error,
+                  launch_wait):
         run = build()
         words = run.write()
         print("%-13s %5d broadcasts %5d script records %3d status records"
diff -ruN a/model/kmc_model.py b/model/kmc_model.py
--- a/model/kmc_model.py
+++ b/model/kmc_model.py
@@ -19,6 +19,11 @@
 # cmd_in_ready rises at m+2.
 RESET_STAGES = 2
 
+# A LAUNCH accepted on an idle core with an empty input buffer raises the
+# running flag at the second edge after its own, so a LAUNCH accepted at
+# either of those two edges still finds it low.
+RUNNING_RISE = 2
+
 
 def command_survives(edge, first, last):
     """Whether a command transferred at edge still acts after the reset of
@@ -97,10 +102,11 @@
     return CMD_LAUNCH <= code <= CMD_UCODE_DATA
 
 
-def status_bits(last_halt, running=False, overflow=False, error=False, core_reset=False):
+def status_bits(last_halt, running=False, overflow=False, error=False, wait=False,
+                core_reset=False):
     """Status word, ring address 0x80."""
-    return (int(core_reset) << 31) | (int(error) << 18) | (int(overflow) << 17) \
-        | (int(running) << 16) | (last_halt & 0x7FF)
+    return (int(core_reset) << 31) | (int(wait) << 19) | (int(error) << 18) \
+        | (int(overflow) << 17) | (int(running) << 16) | (last_halt & 0x7FF)
 
 
 def slot(stage=0, enable=0, direction=0, buffer=0, operation=0):
@@ -263,6 +269,8 @@
         self.running = False
         self.counters = {"words": 0, "taken": 0}
         self.error_flag = CommandError()
+        self.launch_wait = False
+        self.port_running = False
 
     # register file
     def read(self, index):
@@ -274,8 +282,13 @@
 
     # command port
     def take(self, data):
-        """Acceptance at the port, in order, ahead of command()."""
-        self.error_flag.edge((data >> 60) & 0xF)
+        """Acceptance at the port, in order, ahead of command(). A LAUNCH
+        loads bit 19 with port_running, the running flag as the accepting
+        edge sees it, or None where the case does not fix it."""
+        code = (data >> 60) & 0xF
+        self.error_flag.edge(code)
+        if code == CMD_LAUNCH:
+            self.launch_wait = self.port_running
 
     def command(self, data, conditions=(), overflow=False, volatile=None):
         code = (data >> 60) & 0xF
@@ -313,8 +326,10 @@
             self.write(address, data)
 
     def status_word(self, core_reset=False):
+        if self.launch_wait is None:
+            raise ModelError("bit 19 after a LAUNCH whose running flag the case does not fix")
         return status_bits(self.last_halt, self.running, self.overflow, self.error_flag.error,
-                           core_reset)
+                           self.launch_wait, core_reset)
 
     # kernel
     def fetch_word(self, address):
diff -ruN a/tb/kmc_tb.sv b/tb/kmc_tb.sv
--- a/tb/kmc_tb.sv
+++ b/tb/kmc_tb.sv
@@ -1064,8 +1064,10 @@
       end
     end
 
+    // Bit 19 is left to the exact reads, because the bench does not see
+    // the running flag at the edge that accepts a LAUNCH.
     if (address == 8'h80) begin
-      ok = value[30:19] == 0 && value[17] == halt[17] && value[15:11] == 0
+      ok = value[30:20] == 0 && value[17] == halt[17] && value[15:11] == 0
            && (value[10:0] == 0 || value[10:0] == halt[10:0]);
       if (!cleared && (value[16] ? !running_high : running_low))
         ok = 0;
@@ -1638,7 +1640,8 @@
       $fatal(1, "no test");
     end
     case (test)
-      "workload", "branches", "stalls", "loops", "command", "ring", "resets", "command_error": ;
+      "workload", "branches", "stalls", "loops", "command", "ring", "resets", "command_error",
+      "launch_wait": ;
       default: begin
         $display("BENCH FAIL: unknown test %s", test);
         $fatal(1, "unknown test");
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=branches", "+test=stalls", "+test=loops", "+test=command", "+test=ring", "+test=resets",
-                 "+test=command_error"]
+                 "+test=command_error", "+test=launch_wait"]
   },
   "spec": "doc/specification.rst",
   "model": "model/kmc_model.py",
