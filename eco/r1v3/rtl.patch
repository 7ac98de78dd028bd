--- a/rtl/cce.sv
+++ b/rtl/cce.sv
@@ -86,6 +86,7 @@
     logic [11:0] mem_addr;
     logic        mem_ack;
     logic [31:0] mem_rdata;
+    logic [15:0] out_stalls;
 
     cce_regs u_regs (
         .clk         (clk),
@@ -103,6 +104,7 @@
         .abort       (abort),
         .resume      (resume),
         .status      (status),
+        .out_stalls  (out_stalls),
         .mem_req     (mem_req),
         .mem_addr    (mem_addr),
         .mem_ack     (mem_ack),
@@ -459,6 +461,7 @@
 
     cce_out u_out (
         .clk         (out_clk),
+        .root_clk    (clk),
         .rst_n       (core_rst_n),
         .unit_enable (out_enable),
         .word_valid (word_valid),
@@ -470,6 +473,8 @@
         .cmp_last   (cmp_last),
         .cmp_data   (cmp_data),
         .cmp_ready  (cmp_ready),
+        .start      (start),
+        .stall_count (out_stalls),
         .sel_start  (sel_start),
         .sel_valid  (sel_valid),
         .sel_index  (sel_index),
--- a/rtl/cce_out.sv
+++ b/rtl/cce_out.sv
@@ -7,6 +7,7 @@
     parameter int LATENCY = 9           // most cycles from a word's read to word_valid
 ) (
     input  logic        clk,
+    input  logic        root_clk,       // free clock of the stall counter
     input  logic        rst_n,
     output logic        unit_enable,    // clock-gate enable
 
@@ -20,6 +21,8 @@
     output logic        cmp_last,
     output logic [31:0] cmp_data,
     input  logic        cmp_ready,
+    input  logic        start,
+    output logic [15:0] stall_count,
 
     input  logic        sel_start,
     input  logic        sel_valid,
@@ -116,6 +119,22 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Link stall counter
+    // ------------------------------------------------------------------------
+
+    // The counter takes the free clock, because the unit's gate is closed
+    // between jobs, when START comes.
+    always_ff @(posedge root_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stall_count <= '0;
+        end else if (start) begin
+            stall_count <= '0;
+        end else if (cmp_valid && !cmp_ready && stall_count != 16'hFFFF) begin
+            stall_count <= stall_count + 16'd1;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Top-K selection
     // ------------------------------------------------------------------------
--- a/rtl/cce_regs.sv
+++ b/rtl/cce_regs.sv
@@ -22,13 +22,14 @@
     output logic        abort,
     output logic        resume,
     input  status_t     status,
+    input  logic [15:0] out_stalls,
     output logic        mem_req,
     output logic [11:0] mem_addr,
     input  logic        mem_ack,
     input  logic [31:0] mem_rdata
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h0CCE_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h0CCE_0002;
 
     // Register addresses
     localparam logic [7:0] ADDR_ID            = 8'h00;
@@ -37,6 +38,7 @@
     localparam logic [7:0] ADDR_PROGRESS      = 8'h03;
     localparam logic [7:0] ADDR_JACOBI_CYCLES = 8'h04;
     localparam logic [7:0] ADDR_ROTATIONS     = 8'h05;
+    localparam logic [7:0] ADDR_OUT_STALLS    = 8'h06;
     localparam logic [7:0] ADDR_NOISE_COUNT   = 8'h08;
     localparam logic [7:0] ADDR_CAL_COUNT     = 8'h09;
     localparam logic [7:0] ADDR_JOB_CONFIG    = 8'h0A;
@@ -116,6 +118,7 @@
                                               3'd0, status.round, status.sweeps};
             ADDR_JACOBI_CYCLES: read_value = status.jacobi_cycles;
             ADDR_ROTATIONS:     read_value = {16'd0, status.rotations};
+            ADDR_OUT_STALLS:    read_value = {16'd0, out_stalls};
             ADDR_NOISE_COUNT:   read_value = {16'd0, cfg.n_noise};
             ADDR_CAL_COUNT:     read_value = {16'd0, cfg.n_cal};
             ADDR_JOB_CONFIG:    read_value = {cfg.round_halt, 3'd0, cfg.max_sweeps, 3'd0, cfg.k,
