diff --git a/rtl/slice/slice_config.sv b/rtl/slice/slice_config.sv
index 4c94277..eab49c2 100644
--- a/rtl/slice/slice_config.sv
+++ b/rtl/slice/slice_config.sv
@@ -68,6 +68,8 @@ module slice_config
   logic [31:0] discards;
   logic [1:0] discard_event;                    // copies discarded a cycle ago, 0 to 2
   logic discards_step;
+  logic discarded;                              // PORT.DISCARDED, from release 2.1
+  logic discard_any;
 
   // COMMAND
   // The command stays in these flops until the next select, because one command is outstanding at a time.
@@ -110,7 +112,7 @@ module slice_config
   assign discard_write = request && access_write && port_select;
   assign discards_write = request && access_write && discards_select;
   assign discard_read = request && !access_write && (port_select || discards_select);
-  assign discard_word = port_select ? {31'd0, discard} : discards;
+  assign discard_word = port_select ? {30'd0, discarded, discard} : discards;
 
   // RAM ACCESS SEQUENCE
   // The walk, template and rewrite stages hold at the access edge and at the next one, while their rows are read again.
@@ -264,6 +266,22 @@ module slice_config
     end
   end
 
+  // PORT.DISCARDED
+  // From release 2.1. Every discard sets it at the edge at which DISCARDS would take it, whether or
+  // not a DISCARDS write wins there. A PORT write with bit 1 at 1 clears it, and a discard at the
+  // clearing edge wins.
+  assign discard_any = discard_event[0] || discard_event[1];
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      discarded <= 1'b0;
+    end else if (discard_any) begin
+      discarded <= 1'b1;
+    end else if (discard_write && access_wdata[1]) begin
+      discarded <= 1'b0;
+    end
+  end
+
   // CHECKS ARMING
   // The checks start after three cycles of reset, since a random start state
   // breaks them before the first reset and the reset itself can start low.
diff --git a/rtl/top/mgb_reg_engine.sv b/rtl/top/mgb_reg_engine.sv
index db35715..39788fd 100644
--- a/rtl/top/mgb_reg_engine.sv
+++ b/rtl/top/mgb_reg_engine.sv
@@ -135,9 +135,10 @@ module mgb_reg_engine
 
   assign select_table = |select_ram;
 
+  // DRAIN bit 8 (WAITING, from release 2.1) reads the marker request.
   assign register_rdata = ({32{select_id}} & ID_VALUE)
                         | ({32{select_ctrl}} & {31'd0, ctrl_enable})
-                        | ({32{select_drain}} & {24'd0, marker_number})
+                        | ({32{select_drain}} & {23'd0, marker_request, marker_number})
                         | ({32{select_counter[0]}} & counter_value[0])
                         | ({32{select_counter[1]}} & counter_value[1])
                         | ({32{select_counter[2]}} & counter_value[2]);
