# ============================================================================
# rtl.patch    Revision B's held uncorrectable flag in the output ports
# ============================================================================

--- a/rtl/pce_output_port.sv
+++ b/rtl/pce_output_port.sv
@@ -23,7 +23,9 @@
   output logic [TAG_W-1:0]                    tuser
 );
 
-  localparam int SLOT_W = OQ_PTR_W - 1;
+  localparam int SLOT_W    = OQ_PTR_W - 1;
+  localparam int TAG_ERROR = 6;
+  localparam int TAG_FIRST = 7;
 
   // --------------------------------------------------------------------------
   // Beat register
@@ -33,12 +35,21 @@
   logic [OQ_ENTRY_W-1:0] entry;
   logic                  data_clk;
   logic [BEAT_W-1:0]     tdata_n;
+  logic [TAG_W-1:0]      tag;
 
   // The entry and the pointer come from the core clock and were published at
   // least three core cycles before this edge.
   assign entry = oq_entry[oq_rptr[SLOT_W-1:0]];
   assign load  = port_en && oq_wptr != oq_rptr && (!tvalid || tready);
 
+  // The uncorrectable flag is sticky over the group symbol. tuser keeps the
+  // tag of the beat loaded before, which is the previous beat of the same
+  // group symbol unless this one is first, so each beat is counted once
+  // however long tready stays low.
+  assign tag = {entry[BEAT_W + TAG_FIRST],
+                entry[BEAT_W + TAG_ERROR] || (!entry[BEAT_W + TAG_FIRST] && tuser[TAG_ERROR]),
+                entry[BEAT_W +: TAG_ERROR]};
+
   always_ff @(posedge clk) begin
     if (rst) begin
       oq_rptr <= '0;
@@ -50,7 +61,7 @@
       if (load) begin
         oq_rptr <= oq_rptr + 1'b1;
         tlast   <= entry[OQ_ENTRY_W-1];
-        tuser   <= entry[BEAT_W +: TAG_W];
+        tuser   <= tag;
       end
     end
   end
