Trial fix of design review B11, not part of release 1.2 (run 21).
The port's ToD copy is no longer reset by the port reset, and the flush run
takes flush_long. It applies after eco/frame_rules.patch to the copy in
build/eco2/. The trial layout of run 21 was made in a second checkout whose
frame-rule patch held this change; the same RTL and bench come from
  make eco2 BUILD=build-b11 ECO2_PATCHES="eco/read_ahead.patch eco/frame_rules.patch eco/tod_copy.patch"

diff --git a/design.json b/design.json
index 9935457..b478381 100644
--- a/design.json
+++ b/design.json
@@ -117,7 +117,7 @@
       "+test=backpressure+wrap+registers+statistics",
       "+test=linerate_one+linerate_shared+linerate_distinct+linerate_dense+linerate_new",
       "+test=buffer_fill +period_ns=1.418",
-      "+test=flush +period_ns=1.5",
+      "+test=flush+flush_long +period_ns=1.5",
       "+test=overflow +period_ns=3.5"
     ]
   },
diff --git a/rtl/ul_cwm.sv b/rtl/ul_cwm.sv
index a0f40d4..c67aa40 100644
--- a/rtl/ul_cwm.sv
+++ b/rtl/ul_cwm.sv
@@ -194,12 +194,15 @@ module ul_cwm
     );
 
     // Port copy of the time of day
+    // Only the ToD reset clears it (through the capture side's busy level): a
+    // port reset leaves it qualified, so the first frame after the reset is
+    // timed (design review B11).
     logic [15:0] rx_tod_time;
     logic        rx_tod_valid;
 
     tod_sync u_tod_sync (
       .clk             (rx_clk[p]),
-      .rst_n           (rx_rst_sync_n[p]),
+      .rst_n           (1'b1),
       .gray_async      (tod_gray_capt),
       .peer_busy_async (tod_busy),
       .hold            (tod_hold[p]),
diff --git a/tb/bench.json b/tb/bench.json
index f29d49a..670fd80 100644
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -11,7 +11,7 @@
     "+test=backpressure+wrap+registers+statistics",
     "+test=linerate_one+linerate_shared+linerate_distinct+linerate_dense+linerate_new",
     "+test=buffer_fill +period_ns=1.418",
-    "+test=flush +period_ns=1.5",
+    "+test=flush+flush_long +period_ns=1.5",
     "+test=overflow +period_ns=3.5"
   ]
 }
