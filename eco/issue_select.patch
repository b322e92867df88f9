# ============================================================================
# issue_select.patch
# ECO revision: woken ready slots picked first
# ============================================================================

--- a/rtl/engine/ppe_issue_select.sv
+++ b/rtl/engine/ppe_issue_select.sv
@@ -51,9 +51,12 @@
   logic [SLOTS-1:0]              inflight;
   logic [SLOTS-1:0]              waiting;
   logic [SLOTS-1:0]              last;
+  logic                          priority_last;
   logic [PC_BITS-1:0]            pc [SLOTS];
 
   logic [SLOTS-1:0]              ready;
+  logic                          priority_pick;
+  logic [SLOTS-1:0]              candidates;
   logic [SLOTS-1:0]              above_last;
   logic [SLOTS-1:0]              ready_high;
   logic [SLOTS-1:0]              first_high;
@@ -107,12 +110,17 @@
 
   assign ready = occupied & ~inflight & (~waiting | woken);
 
+  // Woken ready slots go first, but never in two cycles running, so that a
+  // stream of replies cannot hold off the slots that are merely ready.
+  assign priority_pick = |(ready & woken) & ~priority_last;
+  assign candidates    = priority_pick ? (ready & woken) : ready;
+
   // The slots after last and the slots from 0 are searched side by side,
-  // and the first search wins when it finds a ready slot.
+  // and the first search wins when it finds a candidate.
   assign above_last = lower_or(last);
-  assign ready_high = ready & above_last;
+  assign ready_high = candidates & above_last;
   assign first_high = ready_high & ~lower_or(ready_high);
-  assign first_low  = ready & ~lower_or(ready);
+  assign first_low  = candidates & ~lower_or(candidates);
   assign any_high   = |ready_high;
   assign pick_valid = |ready;
   assign pick       = any_high ? first_high : first_low;
@@ -176,10 +184,12 @@
       inflight <= '0;
       waiting  <= '0;
       last     <= SLOTS'(1) << (SLOTS - 1);
+      priority_last <= 1'b0;
     end else begin
       occupied <= (occupied & ~(ex_here & {SLOTS{ex_finish}})) | load_here;
       inflight <= (inflight & ~ex_here) | pick;
       waiting  <= (waiting & ~woken) | (ex_here & {SLOTS{ex_wait}});
+      priority_last <= priority_pick;
       if (pick_valid) begin
         last <= pick;
       end
