--- a/rtl/simtile_amax_history.sv
+++ b/rtl/simtile_amax_history.sv
@@ -4,6 +4,7 @@
   parameter int ROW_INDEX = (DOT_ROWS > 1) ? $clog2(DOT_ROWS) : 1
 ) (
   input  logic                           clk,
+  input  logic                           scan_en,
   input  logic                           rst_n,
   input  logic                           load_valid,
   input  logic                           load_set,
@@ -96,6 +97,7 @@
 
   simtile_sram_256x128 u_history (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(memory_enable),
     .we(memory_write),
     .addr(memory_address),
--- a/rtl/simtile_bank_quadrant.sv
+++ b/rtl/simtile_bank_quadrant.sv
@@ -97,6 +97,7 @@
   for (genvar i = 0; i < 4; i++) begin : g_bank
     simtile_sram_256x64 u_sram (
       .clk(clk),
+      .scan_en(scan_en),
       .ce(bank_ce[i]),
       .we(bank_we[i]),
       .addr(bank_addr),
--- a/rtl/simtile_lse_unit.sv
+++ b/rtl/simtile_lse_unit.sv
@@ -477,6 +477,7 @@
   // amax history and scales
   simtile_amax_history u_history (
     .clk(clk),
+    .scan_en(scan_en),
     .rst_n(rst_n),
     .load_valid(group_start),
     .load_set(start_set),
@@ -875,6 +876,7 @@
 
   simtile_sram_256x64 u_row_state (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(row_memory_enable),
     .we(row_memory_write),
     .addr(row_memory_address),
@@ -947,6 +949,7 @@
 
   simtile_sram_128x64 u_column_partial (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(column_memory_enable),
     .we(column_memory_write),
     .addr(column_memory_address),
--- a/rtl/simtile_scale_store.sv
+++ b/rtl/simtile_scale_store.sv
@@ -61,6 +61,7 @@
 
   simtile_sram_128x64 u_sram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(ce_q),
     .we(we_q),
     .addr(addr_q),
--- a/rtl/simtile_sram_128x64.sv
+++ b/rtl/simtile_sram_128x64.sv
@@ -1,5 +1,6 @@
 module simtile_sram_128x64 (
   input  logic clk,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [6:0] addr,
@@ -7,8 +8,18 @@
   output logic [63:0] rdata
 );
 
-  fakeram7_128x64 u_macro (
+  logic macro_clk;
+
+  // the macro ignores an edge with ce low, so its clock pulses only with ce
+  simtile_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(ce),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram7_128x64 u_macro (
+    .clk(macro_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/simtile_sram_256x128.sv
+++ b/rtl/simtile_sram_256x128.sv
@@ -1,5 +1,6 @@
 module simtile_sram_256x128 (
   input  logic clk,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -7,8 +8,18 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_macro (
+  logic macro_clk;
+
+  // the macro ignores an edge with ce low, so its clock pulses only with ce
+  simtile_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(ce),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk(macro_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/simtile_sram_256x64.sv
+++ b/rtl/simtile_sram_256x64.sv
@@ -1,5 +1,6 @@
 module simtile_sram_256x64 (
   input  logic clk,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -7,8 +8,18 @@
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_macro (
+  logic macro_clk;
+
+  // the macro ignores an edge with ce low, so its clock pulses only with ce
+  simtile_clock_gate u_clock_gate (
     .clk(clk),
+    .enable(ce),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk(macro_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
