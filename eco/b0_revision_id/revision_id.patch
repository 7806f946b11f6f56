diff --git a/rtl/cru_config.sv b/rtl/cru_config.sv
--- a/rtl/cru_config.sv
+++ b/rtl/cru_config.sv
@@ -47,7 +47,7 @@ module cru_config
   localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] WRITE_ERRORS = 10'h00F;
   localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] ID = 10'h03F;
 
-  localparam logic [APB_DATA_BITS-1:0] ID_VALUE = 32'h4352_5501;
+  localparam logic [APB_DATA_BITS-1:0] ID_VALUE = 32'h4352_5502;
 
   localparam int HIGH_BITS = ADDR_BITS - APB_DATA_BITS;
   localparam int LOW_WORD_BITS = WORD_BITS - HIGH_BITS;
diff --git a/tb/cru_model_pkg.sv b/tb/cru_model_pkg.sv
--- a/tb/cru_model_pkg.sv
+++ b/tb/cru_model_pkg.sv
@@ -4,7 +4,7 @@ package cru_model_pkg;
   localparam int HAZARD_PORTS = 2;
   localparam int BANKS = 8;
   localparam int HIT_LATENCY = 9;
-  localparam logic [31:0] ID_VALUE = 32'h4352_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4352_5502;
 
   // register offsets
   localparam logic [11:0] REG_CTRL = 12'h000;
diff --git a/tests/unit/top/cru_registers_tb.sv b/tests/unit/top/cru_registers_tb.sv
--- a/tests/unit/top/cru_registers_tb.sv
+++ b/tests/unit/top/cru_registers_tb.sv
@@ -371,8 +371,8 @@ module cru_registers_tb;
     logic error;
     logic completed;
     int cycles;
-    read_register(ID, 32'h4352_5501, 1'b0);
-    read_register(12'h0FF, 32'h4352_5501, 1'b0);
+    read_register(ID, 32'h4352_5502, 1'b0);
+    read_register(12'h0FF, 32'h4352_5502, 1'b0);
     check_registers();
     for (int i = 0; i < RW_REGISTERS; i++) begin
       if (i != 1) write_register(rw_address(i), 32'hFFFF_FFFF, 1'b0);
@@ -513,7 +513,7 @@ module cru_registers_tb;
     check(completed, "first access after a main reset did not end");
     if (!error) expected[0] = 32'h1;
     apb(1'b0, ID, '0, data, error, completed, cycles);
-    check(completed && (error || data == 32'h4352_5501), "second access after a main reset");
+    check(completed && (error || data == 32'h4352_5502), "second access after a main reset");
     settle();
     check_registers();
   endtask
@@ -565,7 +565,7 @@ module cru_registers_tb;
     apb_reset(apb_reset_ps);
     @(posedge pclk);
     apb(1'b0, ID, '0, data, error, completed, cycles);
-    check(completed && !error && data == 32'h4352_5501, "first access after an APB reset");
+    check(completed && !error && data == 32'h4352_5502, "first access after an APB reset");
   endtask
 
   // Both resets at their minimum lengths together, in cycle k of a transfer.
