--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=resets +case=correlated +seed=5",
       "+test=errors +seed=6",
       "+test=aborts +case=sat_accum +seed=7",
-      "+test=pivots +cases=dup_coil,near_dup_coil,quiet_coil,limit_zero +seed=8"
+      "+test=pivots +cases=dup_coil,near_dup_coil,quiet_coil,limit_zero +seed=8",
+      "+test=out_stalls +case=job_k4 +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -157,7 +157,21 @@
      - R6, S1
      - 4, 8.2
 
-R8 and R9 are floorplan and timing findings and have no bench run.
+   * - ``+test=out_stalls +case=job_k4``
+     - OUT_STALLS: 0 after reset, a write refused; the case's job with
+       MAX_SWEEPS 0 (words counted, not compared with the model) under
+       random ``cmp_ready``, read against the cycles that the bench saw
+       with ``cmp_valid`` high and ``cmp_ready`` low; 0 after a core
+       reset; a job whose first word is held for over 65,535 cycles, read
+       while held (a count of one cycle of the access), across a refused
+       START and after the job (``0xFFFF``); 0 read right after the next
+       START
+     - none
+     - 5, 7
+
+R8 and R9 are floorplan and timing findings and have no bench run. The
+``out_stalls`` run follows "Chilkat-CCE change request for release 1.3",
+sections 1 and 2.
 
 4. Reference for the round check
 ================================
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -22,6 +22,7 @@
     "+test=resets +case=correlated +seed=5",
     "+test=errors +seed=6",
     "+test=aborts +case=sat_accum +seed=7",
-    "+test=pivots +cases=dup_coil,near_dup_coil,quiet_coil,limit_zero +seed=8"
+    "+test=pivots +cases=dup_coil,near_dup_coil,quiet_coil,limit_zero +seed=8",
+    "+test=out_stalls +case=job_k4 +seed=9"
   ]
 }
--- a/tb/cce_tb.sv
+++ b/tb/cce_tb.sv
@@ -631,6 +631,7 @@
         reg_expect(REG_PROGRESS, 32'd0);
         reg_expect(REG_JACOBI_CYCLES, 32'd0);
         reg_expect(REG_ROTATIONS, 32'd0);
+        reg_expect(REG_OUT_STALLS, 32'd0);
         reg_expect(REG_NOISE_COUNT, 32'd0);
         reg_expect(REG_CAL_COUNT, 32'd0);
         reg_expect(REG_JOB_CONFIG, 32'd0);
@@ -656,7 +657,7 @@
         reg_write(REG_JACOBI_CYCLES, 32'h1, ST_REFUSED);
         reg_write(REG_ROTATIONS, 32'h1, ST_REFUSED);
         reg_write(REG_MEM_DATA, 32'h1, ST_REFUSED);
-        reg_write(8'h06, 32'h1, ST_REFUSED);
+        reg_write(REG_OUT_STALLS, 32'h1, ST_REFUSED);
         reg_write(8'h0C, 32'h1, ST_REFUSED);
         reg_write(8'hFF, 32'h1, ST_REFUSED);
         read_refused(8'h07);
@@ -1664,6 +1665,136 @@
             fail("no cmp_ready stall met an offered word");
     endtask
 
+    // ------------------------------------------------------------------------
+    // Output stall counter
+    // ------------------------------------------------------------------------
+
+    localparam int unsigned STALL_LIMIT = 65535;
+
+    // The case's job with MAX_SWEEPS 0 goes from the whitening phase
+    // straight to the output phase, which keeps the run short. Its words
+    // are counted but not compared with the model.
+    task automatic short_job_start();
+        logic [31:0] config_word;
+        config_word = u_case.job_config;
+        config_word[27:24] = 4'd0;
+        configure(u_case.n_noise, u_case.n_cal, config_word, u_case.threshold);
+        start_job();
+        children += 1;
+        fork
+            begin
+                feed_job(u_case.n_noise, u_case.n_cal);
+                children--;
+            end
+        join_none
+    endtask
+
+    task automatic short_job_end(input string label);
+        logic [31:0] status;
+        int          count;
+        wait_idle(limit_us, status);
+        feed_stop = 1'b1;
+        wait_children();
+        feed_stop = 1'b0;
+        u_samples.idle();
+        count = u_case.k * 32;
+        checks++;
+        if (st_busy(status) || !st_done(status) || st_error(status) || st_phase(status) != PH_DONE)
+            fail($sformatf("%s: STATUS %08h after the job, expected DONE", label, status));
+        if (u_cmp.words.size() != count || !u_cmp.lasts[count - 1])
+            fail($sformatf("%s: %0d words sent, expected %0d ending with cmp_last",
+                           label, u_cmp.words.size(), count));
+    endtask
+
+    function automatic int unsigned saturated(input longint value);
+        if (value < 0)
+            return 0;
+        if (value > STALL_LIMIT)
+            return STALL_LIMIT;
+        return int'(value);
+    endfunction
+
+    // A read while the count runs gives the count of one cycle between the
+    // request and the answer. The bench counts a stall just before the edge
+    // at which the design does, and two cycles of slack below allow for a
+    // registered stall condition.
+    task automatic expect_running_count(input string label);
+        longint      at_request;
+        longint      at_answer;
+        logic [31:0] data;
+        at_request = u_cmp.stall_cycles;
+        reg_read(REG_OUT_STALLS, data);
+        at_answer = u_cmp.stall_cycles;
+        checks++;
+        if (data > saturated(at_answer) || data < saturated(at_request - 2))
+            fail($sformatf("%s: OUT_STALLS read %08h, the link stalled %0d to %0d cycles",
+                           label, data, at_request, at_answer));
+        note($sformatf("%s: OUT_STALLS %0d, link stalled %0d to %0d cycles",
+                       label, data, at_request, at_answer));
+    endtask
+
+    task automatic wait_stalls(input int unsigned count);
+        while (u_cmp.stall_cycles < count && job_active)
+            @(posedge clk);
+    endtask
+
+    // Reset value and refused write, an exact count under random
+    // back-pressure, the clear at core reset, saturation on a link held for
+    // over 65,535 cycles across a refused START, and the clear at START
+    task automatic test_out_stalls();
+        logic [31:0] status;
+
+        reg_expect(REG_OUT_STALLS, 32'd0);
+        reg_write(REG_OUT_STALLS, 32'h0000_1234, ST_REFUSED);
+        reg_expect(REG_OUT_STALLS, 32'd0);
+
+        // Count of a job with random stalls
+        u_cmp.ready_percent = 50;
+        u_cmp.stall_max     = 24;
+        short_job_start();
+        short_job_end("random stalls");
+        checks++;
+        if (u_cmp.stall_cycles == 0 || u_cmp.stall_cycles >= STALL_LIMIT)
+            fail($sformatf("random stalls: the link stalled %0d cycles", u_cmp.stall_cycles));
+        reg_expect(REG_OUT_STALLS, 32'(u_cmp.stall_cycles));
+        reg_write(REG_OUT_STALLS, 32'd0, ST_REFUSED);
+        reg_expect(REG_OUT_STALLS, 32'(u_cmp.stall_cycles));
+        note($sformatf("random stalls: %0d stall cycles counted by the bench", u_cmp.stall_cycles));
+
+        // Core reset clears it
+        reset_core(RESET_MIN_NS);
+        wait_ns(CORE_GRACE_NS);
+        reg_expect(REG_OUT_STALLS, 32'd0);
+
+        // First word held past saturation, then the rest at full rate
+        u_cmp.ready_percent = 0;
+        short_job_start();
+        wait_phase(PH_OUTPUT, limit_us, status);
+        wait_cmp_valid();
+        wait_stalls(40000);
+        expect_running_count("first word held");
+        reg_write(REG_CONTROL, CTRL_START, ST_REFUSED);
+        wait_stalls(STALL_LIMIT + 200);
+        expect_running_count("first word held past saturation");
+        u_cmp.ready_percent = 100;
+        short_job_end("long stall");
+        checks++;
+        if (u_cmp.stall_cycles <= STALL_LIMIT)
+            fail($sformatf("long stall: the link stalled only %0d cycles", u_cmp.stall_cycles));
+        reg_expect(REG_OUT_STALLS, 32'(STALL_LIMIT));
+
+        // START clears the saturated count. The job gets no sample and is
+        // aborted in the noise phase, so it stalls the link in no cycle.
+        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
+        start_job();
+        expect_running_count("right after START");
+        reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
+        expect_job_error("abort after START", ERR_ABORT, PH_ERROR);
+        job_active = 1'b0;
+        reg_expect(REG_OUT_STALLS, 32'd0);
+        reg_expect(REG_ID, ID_VALUE);
+    endtask
+
     // ========================================================================
     // Main sequence
     // ========================================================================
@@ -1707,13 +1838,14 @@
     // Case of each test when +case= is not given
     function automatic string default_case(input string test);
         case (test)
-            "workload": return "job_k4";
-            "rounds":   return "job_k4";
-            "stalls":   return "job_k16";
-            "resets":   return "correlated";
-            "aborts":   return "sat_accum";
-            "pivots":   return "job_k4";
-            default:    return "";
+            "workload":   return "job_k4";
+            "rounds":     return "job_k4";
+            "stalls":     return "job_k16";
+            "resets":     return "correlated";
+            "aborts":     return "sat_accum";
+            "pivots":     return "job_k4";
+            "out_stalls": return "job_k4";
+            default:      return "";
         endcase
     endfunction
 
@@ -1740,6 +1872,7 @@
     `CCE_TB_TEST("cases",       run_case_list(case_list))
     `CCE_TB_TEST("reset_sweep", test_reset_sweep())
     `CCE_TB_TEST("errors",      test_errors())
+    `CCE_TB_TEST("out_stalls",  test_out_stalls())
 
     `undef CCE_TB_TEST
 
--- a/tb/cce_tb_pkg.sv
+++ b/tb/cce_tb_pkg.sv
@@ -38,6 +38,7 @@
     localparam logic [7:0] REG_PROGRESS      = 8'h03;
     localparam logic [7:0] REG_JACOBI_CYCLES = 8'h04;
     localparam logic [7:0] REG_ROTATIONS     = 8'h05;
+    localparam logic [7:0] REG_OUT_STALLS    = 8'h06;
     localparam logic [7:0] REG_NOISE_COUNT   = 8'h08;
     localparam logic [7:0] REG_CAL_COUNT     = 8'h09;
     localparam logic [7:0] REG_JOB_CONFIG    = 8'h0A;
@@ -45,7 +46,7 @@
     localparam logic [7:0] REG_MEM_ADDRESS   = 8'h10;
     localparam logic [7:0] REG_MEM_DATA      = 8'h11;
 
-    localparam logic [31:0] ID_VALUE = 32'h0CCE_0001;
+    localparam logic [31:0] ID_VALUE = 32'h0CCE_0002;
 
     localparam logic [31:0] CTRL_START  = 32'h1;
     localparam logic [31:0] CTRL_ABORT  = 32'h2;
--- a/tb/unit/cce_ring_tb.sv
+++ b/tb/unit/cce_ring_tb.sv
@@ -20,6 +20,7 @@
     localparam logic [7:0] A_PROGRESS  = 8'h03;
     localparam logic [7:0] A_CYCLES    = 8'h04;
     localparam logic [7:0] A_ROTATIONS = 8'h05;
+    localparam logic [7:0] A_STALLS    = 8'h06;
     localparam logic [7:0] A_NOISE     = 8'h08;
     localparam logic [7:0] A_CAL       = 8'h09;
     localparam logic [7:0] A_CONFIG    = 8'h0A;
@@ -121,6 +122,7 @@
         .abort       (abort),
         .resume      (resume),
         .status      (status),
+        .out_stalls  (16'h5A3C),
         .mem_req     (mem_req),
         .mem_addr    (mem_addr),
         .mem_ack     (mem_ack),
@@ -438,7 +440,7 @@
         logic [31:0] value;
         int          count;
 
-        expect_read(A_ID, 32'h0CCE_0001);
+        expect_read(A_ID, 32'h0CCE_0002);
         expect_read(A_CONTROL, 32'd0);
 
         // Configuration
@@ -543,15 +545,15 @@
         expect_write(A_PROGRESS, 32'd0, ST_REFUSED);
         expect_write(A_CYCLES, 32'd0, ST_REFUSED);
         expect_write(A_ROTATIONS, 32'd0, ST_REFUSED);
+        expect_write(A_STALLS, 32'd0, ST_REFUSED);
+        expect_read(A_STALLS, 32'h0000_5A3C);
         for (int i = 0; i < 8; i++) begin
             logic [7:0] address;
             address = 8'($urandom_range(18, 255));
             expect_read_status(address, ST_REFUSED);
             expect_write(address, $urandom, ST_REFUSED);
         end
-        for (int address = 6; address < 8; address++) begin
-            expect_read_status(8'(address), ST_REFUSED);
-        end
+        expect_read_status(8'h07, ST_REFUSED);
         for (int address = 12; address < 16; address++) begin
             expect_read_status(8'(address), ST_REFUSED);
         end
--- a/tb/unit/cce_seq_tb.sv
+++ b/tb/unit/cce_seq_tb.sv
@@ -725,7 +725,7 @@
             $display("ERROR no peak source checked");
         end
         ring_read(8'h00, value);
-        if (value != 32'h0cce_0001) begin
+        if (value != 32'h0cce_0002) begin
             errors++;
             $display("ERROR ID register read as %h", value);
         end
