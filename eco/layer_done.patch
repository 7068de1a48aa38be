# ==============================================================================
# layer_done.patch
# LAYER_DONE fix and ID raise of revision 0x02
# ==============================================================================
# Written by diff from a patched copy of the sources, as eco/README.rst says.
# patch reads from the first diff line on.

diff -ruN -x __pycache__ -x '*.pyc' base/design.json src/design.json
--- base/design.json
+++ src/design.json
@@ -1,29 +1,29 @@
 {
  "top": "electra_wce",
  "files": [
-  "rtl/wce_pkg.sv",
-  "rtl/electra_wce.sv",
-  "rtl/wce_accumulator.sv",
-  "rtl/wce_channel_slice.sv",
-  "rtl/wce_clamp_threshold.sv",
-  "rtl/wce_clock_gate.sv",
-  "rtl/wce_control_regs.sv",
-  "rtl/wce_input_transform.sv",
-  "rtl/wce_input_window.sv",
-  "rtl/wce_inverse_transform.sv",
-  "rtl/wce_multiplier.sv",
-  "rtl/wce_multiplier_array.sv",
-  "rtl/wce_output_clamp.sv",
-  "rtl/wce_requantizer.sv",
-  "rtl/wce_result_port.sv",
-  "rtl/wce_revision.sv",
-  "rtl/wce_scatter.sv",
-  "rtl/wce_sequencer.sv",
-  "rtl/wce_sram_1p_256x128.sv",
-  "rtl/wce_sram_1p_256x64.sv",
-  "rtl/wce_sram_2p_128x64.sv",
-  "rtl/wce_weight_loader.sv",
-  "rtl/wce_weight_transform.sv"
+  "build/eco/src/rtl/wce_pkg.sv",
+  "build/eco/src/rtl/electra_wce.sv",
+  "build/eco/src/rtl/wce_accumulator.sv",
+  "build/eco/src/rtl/wce_channel_slice.sv",
+  "build/eco/src/rtl/wce_clamp_threshold.sv",
+  "build/eco/src/rtl/wce_clock_gate.sv",
+  "build/eco/src/rtl/wce_control_regs.sv",
+  "build/eco/src/rtl/wce_input_transform.sv",
+  "build/eco/src/rtl/wce_input_window.sv",
+  "build/eco/src/rtl/wce_inverse_transform.sv",
+  "build/eco/src/rtl/wce_multiplier.sv",
+  "build/eco/src/rtl/wce_multiplier_array.sv",
+  "build/eco/src/rtl/wce_output_clamp.sv",
+  "build/eco/src/rtl/wce_requantizer.sv",
+  "build/eco/src/rtl/wce_result_port.sv",
+  "build/eco/src/rtl/wce_revision.sv",
+  "build/eco/src/rtl/wce_scatter.sv",
+  "build/eco/src/rtl/wce_sequencer.sv",
+  "build/eco/src/rtl/wce_sram_1p_256x128.sv",
+  "build/eco/src/rtl/wce_sram_1p_256x64.sv",
+  "build/eco/src/rtl/wce_sram_2p_128x64.sv",
+  "build/eco/src/rtl/wce_weight_loader.sv",
+  "build/eco/src/rtl/wce_weight_transform.sv"
  ],
  "inc": [],
  "clocks": [
@@ -53,11 +53,11 @@
  "bench": {
   "top": "wce_tb",
   "files": [
-   "tb/wce_tb.sv"
+   "build/eco/src/tb/wce_tb.sv"
   ],
   "inc": [],
   "data": [
-   "tests/cases"
+   "build/eco/src/tests/cases"
   ],
   "seconds": 40,
   "plusargs": [
@@ -74,7 +74,7 @@
   "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
- "model": "model/wce_model.py",
+ "model": "build/eco/src/model/wce_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_256x128",
diff -ruN -x __pycache__ -x '*.pyc' base/model/test_model.py src/model/test_model.py
--- base/model/test_model.py
+++ src/model/test_model.py
@@ -600,7 +600,7 @@
         self.assertEqual(words[0x08], 0x00FF_0000)
         with self.assertRaises(ValueError):
             wce.config_words(1, False, 0, 1, 1, 1, 1, [0], clamp=True, clamp_max=128)
-        self.assertEqual(wce.ID_VALUE, 0x5743_0102)
+        self.assertEqual(wce.ID_VALUE, 0x5743_0202)
         with self.assertRaises(ValueError):
             wce.config_words(1, False, 0, 257, 1, 1, 1, [0])
 
diff -ruN -x __pycache__ -x '*.pyc' base/model/wce_model.py src/model/wce_model.py
--- base/model/wce_model.py
+++ src/model/wce_model.py
@@ -34,7 +34,7 @@
 ADDR_BIAS0     = 0x14
 ADDR_BIAS1     = 0x18
 ADDR_ID        = 0x1C
-REVISION       = 0x01
+REVISION       = 0x02
 ID_VALUE       = 0x5743_0000 | (REVISION << 8) | OUT_CHANNELS
 
 PHASES         = ("EE", "EO", "OE", "OO")
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/electra_wce.sv src/rtl/electra_wce.sv
--- base/rtl/electra_wce.sv
+++ src/rtl/electra_wce.sv
@@ -74,6 +74,7 @@
   logic                       load_done_toggle;
   logic                       core_in_reset;
   logic                       core_reset_window;
+  logic                       core_reset_late;
 
   wce_control_regs #(
     .OUT_CHANNELS (OUT_CHANNELS)
@@ -99,6 +100,7 @@
     .axi_rready        (axi_rready),
     .core_in_reset     (core_in_reset),
     .core_reset_window (core_reset_window),
+    .core_reset_late   (core_reset_late),
     .layer_busy        (layer_busy),
     .loading           (loading),
     .layer_done_toggle (layer_done_toggle),
@@ -186,6 +188,7 @@
     .load_done_toggle      (load_done_toggle),
     .core_in_reset         (core_in_reset),
     .core_reset_window     (core_reset_window),
+    .core_reset_late       (core_reset_late),
     .load_busy             (load_busy),
     .load_done             (load_done),
     .layer_last_out        (layer_last_out),
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/wce_control_regs.sv src/rtl/wce_control_regs.sv
--- base/rtl/wce_control_regs.sv
+++ src/rtl/wce_control_regs.sv
@@ -31,6 +31,7 @@
 
   input  logic                       core_in_reset,
   input  logic                       core_reset_window,
+  input  logic                       core_reset_late,
   input  logic                       layer_busy,
   input  logic                       loading,
   input  logic                       layer_done_toggle,
@@ -248,6 +249,9 @@
   // ---- Status --------------------------------------------------------------
   // Done toggles change when the core is reset. Their seen copies follow
   // them every cycle, and a change inside the reset window is not an event.
+  // The layer-done toggle is cleared later in a core reset and is masked
+  // only in the late part of the window, so a layer that ends at the edge
+  // that samples the reset still sets LAYER_DONE.
   logic layer_done_seen_q;
   logic load_done_seen_q;
   logic layer_done_sticky;
@@ -261,7 +265,7 @@
     core_reset_flag_q <= core_in_reset;
   end
 
-  assign layer_done_event = (layer_done_toggle ^ layer_done_seen_q) & ~core_reset_window;
+  assign layer_done_event = (layer_done_toggle ^ layer_done_seen_q) & ~core_reset_late;
   assign load_done_event  = (load_done_toggle ^ load_done_seen_q) & ~core_reset_window;
 
   // The core drops its busy flag when it flips the done toggle, one control
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/wce_pkg.sv src/rtl/wce_pkg.sv
--- base/rtl/wce_pkg.sv
+++ src/rtl/wce_pkg.sv
@@ -107,7 +107,7 @@
   localparam logic [7:0] ADDR_ID      = 8'h1C;
 
   localparam logic [15:0] ID_UPPER    = 16'h5743;
-  localparam logic [7:0]  REVISION    = 8'h01;
+  localparam logic [7:0]  REVISION    = 8'h02;
 
   localparam logic [1:0] RESP_OKAY    = 2'b00;
   localparam logic [1:0] RESP_SLVERR  = 2'b10;
diff -ruN -x __pycache__ -x '*.pyc' base/rtl/wce_sequencer.sv src/rtl/wce_sequencer.sv
--- base/rtl/wce_sequencer.sv
+++ src/rtl/wce_sequencer.sv
@@ -33,6 +33,7 @@
   output logic                            load_done_toggle,
   output logic                            core_in_reset,
   output logic                            core_reset_window,
+  output logic                            core_reset_late,
 
   input  logic                            load_busy,
   input  logic                            load_done,
@@ -118,6 +119,17 @@
   assign core_in_reset     = status_rst_q;
   assign core_reset_window = status_rst_q | status_hold_q[0] | status_hold_q[1];
 
+  // The layer-done toggle is cleared only after rst_n has been sampled low
+  // at two edges in a row, and a one-cycle reset leaves it alone. A layer
+  // that ends at the edge that samples the reset then shows its toggle for
+  // at least two cycles, so a ctl_clk edge sees it. The control side ignores
+  // this toggle only while core_reset_late is high, which covers the change
+  // made by the clear and starts after that ctl_clk edge.
+  logic layer_done_clear;
+
+  assign layer_done_clear = status_rst_q & status_hold_q[0];
+  assign core_reset_late  = status_hold_q[1];
+
   // ---- Commands ------------------------------------------------------------
   // The seen copy always follows the toggle. A change that arrives during
   // either reset is dropped, because the control side then either refused
@@ -151,18 +163,24 @@
       load_start_q <= 1'b0;
       layer_busy_q <= 1'b0;
       loading_q    <= 1'b0;
-      layer_done_q <= 1'b0;
       load_done_q  <= 1'b0;
     end else begin
       head_start_q <= start_event;
       load_start_q <= load_event;
       layer_busy_q <= start_event | (layer_busy_q & ~layer_last_out);
       loading_q    <= load_event | (loading_q & ~load_done);
-      layer_done_q <= layer_done_q ^ (layer_busy_q & layer_last_out);
       load_done_q  <= load_done_q ^ load_done;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (layer_done_clear) begin
+      layer_done_q <= 1'b0;
+    end else begin
+      layer_done_q <= layer_done_q ^ (layer_busy_q & layer_last_out);
+    end
+  end
+
   assign size_ok           = size_ok_q;
   assign layer_busy        = layer_busy_q;
   assign loading           = loading_q | load_busy;
diff -ruN -x __pycache__ -x '*.pyc' base/tb/README.rst src/tb/README.rst
--- base/tb/README.rst
+++ src/tb/README.rst
@@ -361,8 +361,8 @@
 ``test=last_beat``  core resets of 1 and 3 cycles first sampled 0 to 3 edges
                     after the edge that takes a layer's last result beat, with
                     that edge on and off a ``ctl_clk`` edge; every beat
-                    delivered, STATUS as erratum 13.1 of the Interface
-                    Specification gives it, each layer run again bit-exact
+                    delivered, LAYER_DONE set after every one of them as in
+                    revision 0x02, each layer run again bit-exact
 ==================  ==========================================================
 
 Each run failed on a fault that the locked bench passes: a control slave
@@ -378,10 +378,9 @@
 ``test=last_beat`` holds every reset edge of its table from the last beat's
 edge to three edges after it, on both phases of ``ctl_clk``. The last beat
 is moved between the phases by holding ``res_ready`` low for 0 to 3 cycles,
-and the run fails unless both phases were reached at every edge. It passes
-on the RTL of revision 0x01, and it fails on the RTL of revision 0x02 that
-``eco/layer_done.patch`` makes (``make eco-bench``): there 14 of its 32
-resets set LAYER_DONE where revision 0x01 leaves it clear.
+and the run fails unless both phases were reached at every edge. These
+sources are those of revision 0x02, which removes the erratum, so the run
+expects LAYER_DONE after every one of its 32 resets.
 
 A probe outside the repository, not repeated by any make target, found the
 same mask acting on weight loads: a core reset first sampled at the edge
diff -ruN -x __pycache__ -x '*.pyc' base/tb/wce_tb.sv src/tb/wce_tb.sv
--- base/tb/wce_tb.sv
+++ src/tb/wce_tb.sv
@@ -23,7 +23,7 @@
   localparam int FIELD_DEPTH     = 16;
 
   // vectors, as seen from the repository root
-  localparam string CASES_DIR = "tests/cases/";
+  localparam string CASES_DIR = "build/eco/src/tests/cases/";
 
   // register map
   localparam logic [7:0] CONTROL = 8'h00;
diff -ruN -x __pycache__ -x '*.pyc' base/tests/cases/regmap.hex src/tests/cases/regmap.hex
--- base/tests/cases/regmap.hex
+++ src/tests/cases/regmap.hex
@@ -5,4 +5,4 @@
 @4 0000ffff  // writable bits at 0x10
 @5 ffffffff  // writable bits at 0x14
 @6 ffffffff  // writable bits at 0x18
-@7 57430102  // ID
+@7 57430202  // ID
diff -ruN -x __pycache__ -x '*.pyc' base/tests/wce_extra_tb.sv src/tests/wce_extra_tb.sv
--- base/tests/wce_extra_tb.sv
+++ src/tests/wce_extra_tb.sv
@@ -21,7 +21,7 @@
   localparam int ERROR_LIMIT     = 20;
   localparam int NO_EDGE         = -1000000;
 
-  localparam string CASES_DIR = "tests/cases/";
+  localparam string CASES_DIR = "build/eco/src/tests/cases/";
 
   // register map
   localparam logic [7:0] CONTROL = 8'h00;
@@ -931,12 +931,11 @@
     // Test last_beat
     // =========================================================================
 
-    // Revision 0x01 leaves LAYER_DONE clear after a core reset first sampled
-    // at the edge that takes the last result beat, or one edge later when
-    // that edge is also a ctl_clk edge, although every beat has left
-    // (Electra-WCE Interface Specification, section 13.1).
+    // From revision 0x02 on, every layer whose last result beat has left
+    // sets LAYER_DONE, whatever core reset follows it (Electra-WCE Interface
+    // Specification, section 13.1).
     static function bit done_expected(input int delay, input bit on_ctl);
-      return delay >= 2 || (delay == 1 && !on_ctl);
+      return delay >= 0;
     endfunction
 
     // res_ready held low for a few cycles moves the last beat by whole
