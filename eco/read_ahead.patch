diff -ruN rtl_base/eb_read.sv rtl/eb_read.sv
--- a/rtl/eb_read.sv	2026-12-23 04:08:34.686771852 +0000
+++ b/rtl/eb_read.sv	2026-12-23 04:17:40.987098632 +0000
@@ -10,10 +10,12 @@
   output logic        busy,
   output logic        hold,
 
-  // Words to the port reader
-  output logic        rd_valid,
+  // Reads by address from the port reader
+  input  logic        rd_en,
+  input  logic [5:0]  rd_addr,
   output logic [63:0] rd_data,
-  input  logic        rd_ready,
+  output logic [6:0]  wptr,
+  input  logic [6:0]  free_ptr,
 
   // Register file read port
   output logic        ram_ren,
@@ -28,6 +30,7 @@
   logic        peer_busy;
   logic        peer_hold;
   logic [6:0]  wptr_sync;
+  logic [6:0]  wptr_next;
   logic        hold_next;
   logic        own_reset;
   logic        settled;
@@ -35,13 +38,7 @@
   logic [4:0]  settle_count;
   logic [6:0]  rptr_bin;
   logic [6:0]  rptr_inc;
-  logic        empty;
-  logic        read;
-  logic        ram_valid;
-  logic        skid_valid;
-  logic [63:0] skid_data;
-  logic        take;
-  logic        push;
+  logic        step;
 
   // Synchronize the write side levels
   cdc_sync #(
@@ -106,68 +103,47 @@
     hold <= hold_next;
   end
 
-  // Read from registers only
-  // A read is issued while the RAM output, the output register and the skid
-  // register together hold at most two words, so the RAM port never waits on
-  // rd_ready and one word a cycle still flows.
-  assign empty     = (rptr_gray == wptr_sync);
-  assign read      = ~hold & ~hold_next & ~empty & ~(ram_valid & rd_valid & skid_valid);
-  assign ram_ren   = read;
-  assign ram_raddr = rptr_bin[5:0];
+  // Convert the write pointer to binary
+  // The register is cleared with the synchronizer, so the first cycle after a
+  // hold already sees an empty buffer.
+  always_comb begin
+    for (int i = 0; i < 7; i++) begin
+      wptr_next[i] = ^(wptr_sync >> i);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (hold) begin
+      wptr <= '0;
+    end else begin
+      wptr <= wptr_next;
+    end
+  end
 
-  // Advance the pointer
+  // Read by the reader's address
+  assign ram_ren   = rd_en & ~hold;
+  assign ram_raddr = rd_addr;
+  assign rd_data   = ram_rdata;
+
+  // Step the free pointer towards the reader's
+  // One word a cycle at most, so the Gray code changes by one bit an edge also
+  // when the reader passes a dropped section or a frame's padding at once.
+  assign step     = ~hold & ~hold_next & (rptr_bin != free_ptr);
   assign rptr_inc = rptr_bin + 7'd1;
 
   always_ff @(posedge clk) begin
     if (pointer_clear) begin
       rptr_bin  <= '0;
       rptr_gray <= '0;
-    end else if (read) begin
+    end else if (step) begin
       rptr_bin  <= rptr_inc;
       rptr_gray <= rptr_inc ^ (rptr_inc >> 1);
     end
   end
 
-  // Move words from the RAM output into the output and skid registers
-  assign take = rd_valid & rd_ready;
-  assign push = ram_valid & (~(rd_valid & skid_valid) | take);
-
-  always_ff @(posedge clk) begin
-    if (hold_next) begin
-      ram_valid <= 1'b0;
-    end else begin
-      ram_valid <= read | (ram_valid & ~push);
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (hold_next) begin
-      rd_valid   <= 1'b0;
-      skid_valid <= 1'b0;
-    end else if (take) begin
-      if (skid_valid) begin
-        rd_data    <= skid_data;
-        skid_valid <= push;
-        if (push) begin
-          skid_data <= ram_rdata;
-        end
-      end else begin
-        rd_valid <= push;
-        if (push) begin
-          rd_data <= ram_rdata;
-        end
-      end
-    end else if (!rd_valid) begin
-      rd_valid <= push;
-      if (push) begin
-        rd_data <= ram_rdata;
-      end
-    end else if (!skid_valid) begin
-      skid_valid <= push;
-      if (push) begin
-        skid_data <= ram_rdata;
-      end
-    end
-  end
+  // Check the free pointer's steps and its bounds
+  assert property (@(posedge clk) disable iff (hold) $countones(rptr_gray ^ $past(rptr_gray)) <= 1);
+  assert property (@(posedge clk) disable iff (hold) 7'(wptr - rptr_bin) <= 7'd64);
+  assert property (@(posedge clk) disable iff (hold) 7'(free_ptr - rptr_bin) <= 7'd64);
 
 endmodule
diff -ruN rtl_base/port_reader.sv rtl/port_reader.sv
--- a/rtl/port_reader.sv	2026-12-23 04:08:34.687119814 +0000
+++ b/rtl/port_reader.sv	2026-12-23 04:23:13.939177907 +0000
@@ -7,10 +7,12 @@
   input  logic         rst_n,
   input  logic         eb_hold,
 
-  // Elastic buffer words
-  input  logic         rd_valid,
+  // Elastic buffer reads by address
+  output logic         rd_en,
+  output logic [5:0]   rd_addr,
   input  logic [63:0]  rd_data,
-  output logic         rd_ready,
+  input  logic [6:0]   wptr,
+  output logic [6:0]   free_ptr,
 
   // Section header to the match pipeline
   output logic         hdr_valid,
@@ -60,103 +62,18 @@
 
   read_state_t state;
 
-  // Unit queue: four 4-byte units, the head in unit 0
-  logic [3:0][31:0] queue;
-  logic [2:0]       queue_count;
-  logic [1:0]       pop;
-  logic             push;
-  logic             flush;
-  logic [31:0]      head0;
-  logic [31:0]      head1;
-
-  assign head0 = queue[0];
-  assign head1 = queue[1];
-  assign push  = rd_valid && rd_ready;
-
-  // Queue count after each pop count
-  // Select with a case, since pop never reaches 3 and an index would read
-  // past the end of the three entries.
-  logic [2:0][2:0] count_after;
-  logic [2:0]      room_after;
-  logic [2:0]      count_popped;
-  logic            room_popped;
-  logic [2:0]      count_next;
+  // Walk position and the room below the write pointer, in 4-byte units
+  // Both keep the wrap bit of the word pointers, so the difference is exact
+  // over the 128 units of the buffer.
+  logic [7:0] walk;
+  logic [7:0] walk_space;
+  logic [7:0] walk_step;
+  logic       walk_fetch;
+  logic       walk_read;
+  logic       walk_pass;
+  logic       trail_pass;
 
-  always_comb begin
-    for (int p = 0; p < 3; p++) begin
-      count_after[p] = queue_count - 3'(p) + (push ? 3'd2 : 3'd0);
-      room_after[p]  = (count_after[p] <= 3'd2);
-    end
-    case (pop)
-      2'd1: begin
-        count_popped = count_after[1];
-        room_popped  = room_after[1];
-      end
-      2'd2: begin
-        count_popped = count_after[2];
-        room_popped  = room_after[2];
-      end
-      default: begin
-        count_popped = count_after[0];
-        room_popped  = room_after[0];
-      end
-    endcase
-    count_next = flush ? 3'd0 : count_popped;
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      queue_count <= '0;
-    end else begin
-      queue_count <= count_next;
-    end
-  end
-
-  // Take a word only while the queue keeps room for it
-  // The buffer clears its own output while it holds, so eb_hold needs no term here.
-  logic abort_next;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      rd_ready <= 1'b1;
-    end else begin
-      rd_ready <= (flush || room_popped) && !abort_next;
-    end
-  end
-
-  // Build the queue for each pop count, then select by pop
-  // Only the final select waits for pop, which comes late from the PRB logic.
-  logic [7:0][31:0]      queue_padded;
-  logic [2:0][3:0][31:0] queue_after;
-  logic [3:0][31:0]      queue_popped;
-
-  assign queue_padded = {128'h0, queue};
-
-  always_comb begin
-    for (int p = 0; p < 3; p++) begin
-      for (int k = 0; k < 4; k++) begin
-        if (push && (3'(k) == queue_count - 3'(p))) begin
-          queue_after[p][k] = rd_data[63:32];
-        end else if (push && (3'(k) == queue_count - 3'(p) + 3'd1)) begin
-          queue_after[p][k] = rd_data[31:0];
-        end else begin
-          queue_after[p][k] = queue_padded[k + p];
-        end
-      end
-    end
-  end
-
-  always_comb begin
-    case (pop)
-      2'd1:    queue_popped = queue_after[1];
-      2'd2:    queue_popped = queue_after[2];
-      default: queue_popped = queue_after[0];
-    endcase
-  end
-
-  always_ff @(posedge clk) begin
-    queue <= queue_popped;
-  end
+  assign walk_space = {wptr, 1'b0} - walk;
 
   // Frame and section registers
   logic [63:13]     descriptor;
@@ -167,7 +84,6 @@
   logic             frame_good;
   logic             walk_skip;
   logic [8:0]       prbs_left;
-  logic [2:0]       unit_index;
   logic             hold_seen;
 
   // Local copies of the output valids
@@ -210,14 +126,15 @@
 
   // Sections requested and not yet handed over, the oldest in entry 0
   // Results return in request order and fill the oldest entry without one.
-  logic [1:0]             sec_valid;
-  logic [1:0]             sec_res;
-  logic [1:0]             sec_admit;
-  logic [1:0][CTX_W-1:0]  sec_ctx;
-  logic [1:0][1:0]        sec_gen;
-  logic [1:0][3:0]        sec_first;
-  logic [1:0][4:0]        sec_group;
-  logic [1:0][8:0]        sec_prbs;
+  logic [2:0]             sec_valid;
+  logic [2:0]             sec_res;
+  logic [2:0]             sec_admit;
+  logic [2:0][CTX_W-1:0]  sec_ctx;
+  logic [2:0][1:0]        sec_gen;
+  logic [2:0][3:0]        sec_first;
+  logic [2:0][4:0]        sec_group;
+  logic [2:0][8:0]        sec_prbs;
+  logic [2:0][7:0]        sec_unit;
   logic                   sec_push;
   logic                   sec_pop;
 
@@ -227,17 +144,25 @@
   logic [8:0]       issue_left;
   logic [CTX_W-1:0] section_ctx;
   logic             issue_start;
-  logic             issue_direct;
-  logic             issue_parked;
+  logic             issue_drop;
   logic             issue_go;
   logic             issue_ready;
 
-  // Parked PRBs: exponent and mantissas
-  logic [1:0][IQ_W+3:0] park;
-  logic [1:0]           park_count;
-  logic                 park_wr;
-  logic                 park_rd;
-  logic                 park_push;
+  // PRB reads of that section
+  logic [7:0]       prb_unit;
+  logic [7:0]       prb_next;
+  logic [7:0]       prb_distance;
+  logic [6:0]       prb_word;
+  logic [1:0]       fetch_count;
+  logic             fill_valid;
+  logic [1:0]       fill_index;
+  logic             load_odd;
+  logic             prb_passed;
+  logic             prb_fetch;
+  logic             first_read;
+  logic             last_read;
+  logic             prb_read;
+  logic             prb_load;
 
   // Slot map word of the PRB being handed over
   logic [3:0]  prb_number;
@@ -312,46 +237,6 @@
     end
   end
 
-  // Room for a finished PRB
-  // A PRB goes straight to the PRB register when its section is the only
-  // one open, its result is in and nothing is parked; otherwise it is parked,
-  // so a free parking place is room enough. A skipped section's PRB waits
-  // while PRBs of a dropped section are parked, so that one drop is counted
-  // a cycle.
-  logic       prb_room;
-  logic       prb_cross;
-  logic       prb_done;
-  logic [1:0] prb_take;
-  logic       walk_room;
-
-  assign walk_room = (park_count == 2'd0) && issuing && !sec_valid[1] && issue_ready;
-  assign prb_room  = walk_skip ? !((park_count != 2'd0) && !add_mode) : (park_count != 2'd2);
-  assign prb_cross = (prbs_left >= 9'd2) && (units_left >= 13'd8);
-
-  // Leave eb_hold out of the take, it gates only what outlives the frame
-  // Under hold the queue is cleared and the frame abandoned, so the units and
-  // counts that move then are never read. The PRB valid, the list count and the
-  // events still wait for the end of hold.
-  always_comb begin
-    prb_take = 2'd0;
-    prb_done = 1'b0;
-    if (unit_index == 3'd6) begin
-      if (prb_room && queue_count != 3'd0) begin
-        prb_done = 1'b1;
-        prb_take = (prb_cross && queue_count >= 3'd2) ? 2'd2 : 2'd1;
-      end
-    end else if (unit_index == 3'd5) begin
-      if (queue_count >= 3'd2 && prb_room) begin
-        prb_done = 1'b1;
-        prb_take = 2'd2;
-      end else if (queue_count != 3'd0) begin
-        prb_take = 2'd1;
-      end
-    end else begin
-      prb_take = (queue_count >= 3'd2) ? 2'd2 : 2'(queue_count);
-    end
-  end
-
   // Section results and abort conditions
   logic prb_taken;
   logic section_end;
@@ -360,26 +245,23 @@
   logic aborting;
   logic abort_done;
   logic drained;
-  logic walk_prb;
 
   assign prb_taken   = prb_pending && prb_ready;
-  assign section_end = (state == READ_PRB) && (unit_index == 3'd0) && (prbs_left == 9'd0 || units_left < 13'(PRB_UNITS));
+  assign section_end = (state == READ_PRB) && (prbs_left == 9'd0 || units_left < 13'(PRB_UNITS));
   assign hold_rise   = eb_hold && !hold_seen;
   assign in_frame    = (state != READ_DESC) && (state != READ_COMMIT) && (state != READ_ABORT);
   assign aborting    = (state == READ_ABORT);
   assign drained     = !sec_valid[0] && list_idle && !list_write;
   assign abort_done  = aborting && !hdr_pending && !prb_pending && !sm_pending && !map_wait && drained;
-  assign abort_next  = (eb_hold && in_frame) || (aborting && !abort_done);
-  assign flush       = eb_hold;
-  assign walk_prb    = (state == READ_PRB) && prb_done && !section_end;
 
   // Walk the byte stream
   // The status waits until every section of the frame is handed over, so
   // that the commits carry the final counts.
-  logic status_seen;
+  logic        status_seen;
+  logic [31:0] status_word;
 
-  assign status_seen = (state == READ_HEADER) && (units_left == 13'd0) && drained
-                       && (queue_count >= (units_odd ? 3'd1 : 3'd2));
+  assign status_seen = (state == READ_HEADER) && walk_fetch && (units_left == 13'd0);
+  assign status_word = units_odd ? rd_data[31:0] : rd_data[63:32];
 
   // Commit handshake
   logic cm_take;
@@ -391,42 +273,64 @@
 
   assign entering_commit = (list_count != 6'd0) && ((status_seen && !eb_hold) || abort_done);
 
-  // Take a section header only once the previous one is taken, since it
-  // reloads the header register
+  // Read a descriptor, header or status word when no PRB read takes the port
+  // A header is read only once the previous one is taken, since it reloads
+  // the header register.
   always_comb begin
-    pop = 2'd0;
-    case (state)
-      READ_DESC: begin
-        if (queue_count >= 3'd2) begin
-          pop = 2'd2;
-        end
-      end
-      READ_HEADER: begin
-        if (status_seen) begin
-          pop = units_odd ? 2'd1 : 2'd2;
-        end else if (units_left != 13'd0 && queue_count != 3'd0 && !hdr_pending) begin
-          pop = 2'd1;
+    walk_read = 1'b0;
+    if (!walk_fetch && !prb_read && !eb_hold && walk_space != 8'd0) begin
+      case (state)
+        READ_DESC: begin
+          walk_read = 1'b1;
         end
-      end
-      READ_PRB: begin
-        if (!section_end) begin
-          pop = prb_take;
+        READ_HEADER: begin
+          walk_read = (units_left == 13'd0) ? drained : !hdr_pending;
         end
-      end
-      READ_TRAIL: begin
-        if (units_left >= 13'd2 && queue_count >= 3'd2) begin
-          pop = 2'd2;
-        end else if (units_left != 13'd0 && queue_count != 3'd0) begin
-          pop = 2'd1;
+        default: begin
         end
+      endcase
+    end
+  end
+
+  // Pass PRBs by pointer, one a cycle and never past the write pointer
+  // A skipped section's PRB waits while a dropped section counts its own, so
+  // that one drop is counted a cycle.
+  assign walk_pass  = (state == READ_PRB) && !section_end && (walk_space >= 8'(PRB_UNITS))
+                      && !(walk_skip && issue_drop);
+  assign trail_pass = (state == READ_TRAIL) && (units_left != 13'd0) && (walk_space != 8'd0);
+
+  // Move the walk, to the next word after the status
+  always_comb begin
+    if (walk_pass) begin
+      walk_step = 8'(PRB_UNITS);
+    end else if (state == READ_DESC || (state == READ_HEADER && units_left == 13'd0 && !units_odd)) begin
+      walk_step = 8'd2;
+    end else begin
+      walk_step = 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || eb_hold) begin
+      walk       <= '0;
+      walk_fetch <= 1'b0;
+    end else begin
+      walk_fetch <= walk_read;
+      if (walk_read || walk_pass || trail_pass) begin
+        walk <= walk + walk_step;
       end
-      default: begin
-      end
-    endcase
+    end
   end
 
   // Request a section while an entry is free
-  assign sec_push = (state == READ_REQUEST) && !hdr_pending && !sec_valid[1] && !eb_hold;
+  // At most two open sections may wait for their result or be admitted,
+  // because the hub keeps two busy entries for each reader.
+  logic [2:0] sec_live;
+  logic       live_full;
+
+  assign sec_live  = sec_valid & (~sec_res | sec_admit);
+  assign live_full = (sec_live[0] && sec_live[1]) || (sec_live[0] && sec_live[2]) || (sec_live[1] && sec_live[2]);
+  assign sec_push  = (state == READ_REQUEST) && !hdr_pending && !sec_valid[2] && !live_full && !eb_hold;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -437,14 +341,15 @@
       frame_good    <= 1'b0;
       walk_skip     <= 1'b0;
       prbs_left     <= '0;
-      unit_index    <= '0;
       hdr_valid     <= 1'b0;
       hdr_pending   <= 1'b0;
     end else begin
       hold_seen <= eb_hold;
 
-      if ((state == READ_HEADER || state == READ_PRB || state == READ_TRAIL) && pop != 2'd0) begin
-        units_left <= units_left - 13'(pop);
+      if (walk_pass) begin
+        units_left <= units_left - 13'(PRB_UNITS);
+      end else if (trail_pass) begin
+        units_left <= units_left - 13'd1;
       end
 
       if (hdr_pending && hdr_ready) begin
@@ -454,10 +359,10 @@
 
       case (state)
         READ_DESC: begin
-          if (pop == 2'd2 && !eb_hold) begin
-            descriptor    <= {head0, head1[31:13]};
-            units_odd     <= head1[0];
-            units_left    <= head1[12:0];
+          if (walk_fetch && !eb_hold) begin
+            descriptor    <= rd_data[63:13];
+            units_odd     <= rd_data[0];
+            units_left    <= rd_data[12:0];
             section_count <= '0;
             state         <= READ_HEADER;
           end
@@ -465,10 +370,13 @@
 
         READ_HEADER: begin
           if (status_seen) begin
-            frame_good <= head0[31];
+            frame_good <= status_word[31];
             state      <= (list_count != 6'd0) ? READ_COMMIT : READ_DESC;
-          end else if (pop == 2'd1) begin
-            section_word  <= head0;
+          end else if (walk_fetch) begin
+            // The walk has already moved past the header, so its low bit
+            // names the other half of the word.
+            section_word  <= walk[0] ? rd_data[63:32] : rd_data[31:0];
+            units_left    <= units_left - 13'd1;
             section_count <= (section_count == 6'h3F) ? section_count : section_count + 6'd1;
             state         <= READ_CHECK;
           end
@@ -476,10 +384,9 @@
 
         READ_CHECK: begin
           if (sec_skip) begin
-            walk_skip  <= 1'b1;
-            prbs_left  <= sec_num;
-            unit_index <= '0;
-            state      <= READ_PRB;
+            walk_skip <= 1'b1;
+            prbs_left <= sec_num;
+            state     <= READ_PRB;
           end else if (sec_fits) begin
             prbs_left <= sec_num;
             state     <= READ_REQUEST;
@@ -502,7 +409,6 @@
             hdr_valid   <= 1'b1;
             hdr_pending <= 1'b1;
             walk_skip   <= 1'b0;
-            unit_index  <= '0;
             state       <= READ_PRB;
           end
         end
@@ -510,13 +416,8 @@
         READ_PRB: begin
           if (section_end) begin
             state <= (prbs_left == 9'd0) ? READ_HEADER : READ_TRAIL;
-          end else begin
-            if (prb_done) begin
-              prbs_left <= prbs_left - 9'd1;
-            end
-            unit_index <= (prb_done && prb_take == 2'd2 && unit_index == 3'd6) ? 3'd1
-                          : prb_done ? 3'd0
-                          : unit_index + 3'(prb_take);
+          end else if (walk_pass) begin
+            prbs_left <= prbs_left - 9'd1;
           end
         end
 
@@ -571,9 +472,11 @@
   end
 
   // Keep the requested sections and their results
-  logic result_slot;
+  logic [1:0] push_slot;
+  logic [1:0] result_slot;
 
-  assign result_slot = sec_valid[0] && sec_res[0];
+  assign push_slot   = sec_valid[1] ? 2'd2 : sec_valid[0] ? 2'd1 : 2'd0;
+  assign result_slot = !sec_res[0] ? 2'd0 : !sec_res[1] ? 2'd1 : 2'd2;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -585,15 +488,17 @@
       sec_first <= '0;
       sec_group <= '0;
       sec_prbs  <= '0;
+      sec_unit  <= '0;
     end else begin
-      logic [1:0]             valid_next;
-      logic [1:0]             res_next;
-      logic [1:0]             admit_next;
-      logic [1:0][CTX_W-1:0]  ctx_next;
-      logic [1:0][1:0]        gen_next;
-      logic [1:0][3:0]        first_next;
-      logic [1:0][4:0]        group_next;
-      logic [1:0][8:0]        prbs_next;
+      logic [2:0]             valid_next;
+      logic [2:0]             res_next;
+      logic [2:0]             admit_next;
+      logic [2:0][CTX_W-1:0]  ctx_next;
+      logic [2:0][1:0]        gen_next;
+      logic [2:0][3:0]        first_next;
+      logic [2:0][4:0]        group_next;
+      logic [2:0][8:0]        prbs_next;
+      logic [2:0][7:0]        unit_next;
 
       valid_next = sec_valid;
       res_next   = sec_res;
@@ -603,13 +508,15 @@
       first_next = sec_first;
       group_next = sec_group;
       prbs_next  = sec_prbs;
+      unit_next  = sec_unit;
 
       if (sec_push) begin
-        valid_next[sec_valid[0]] = 1'b1;
-        res_next[sec_valid[0]]   = 1'b0;
-        first_next[sec_valid[0]] = hdr.start_prb[3:0];
-        group_next[sec_valid[0]] = group_of(hdr.start_prb[8:4]);
-        prbs_next[sec_valid[0]]  = prbs_left;
+        valid_next[push_slot] = 1'b1;
+        res_next[push_slot]   = 1'b0;
+        first_next[push_slot] = hdr.start_prb[3:0];
+        group_next[push_slot] = group_of(hdr.start_prb[8:4]);
+        prbs_next[push_slot]  = prbs_left;
+        unit_next[push_slot]  = walk;
       end
       if (res_valid) begin
         res_next[result_slot]   = 1'b1;
@@ -620,14 +527,15 @@
 
       // Shift the younger entry down as the oldest leaves
       if (sec_pop) begin
-        sec_valid <= {1'b0, valid_next[1]};
-        sec_res   <= {1'b0, res_next[1]};
-        sec_admit <= {1'b0, admit_next[1]};
-        sec_ctx   <= {CTX_W'(0), ctx_next[1]};
-        sec_gen   <= {2'd0, gen_next[1]};
-        sec_first <= {4'd0, first_next[1]};
-        sec_group <= {5'd0, group_next[1]};
-        sec_prbs  <= {9'd0, prbs_next[1]};
+        sec_valid <= {1'b0, valid_next[2:1]};
+        sec_res   <= {1'b0, res_next[2:1]};
+        sec_admit <= {1'b0, admit_next[2:1]};
+        sec_ctx   <= {CTX_W'(0), ctx_next[2:1]};
+        sec_gen   <= {2'd0, gen_next[2:1]};
+        sec_first <= {4'd0, first_next[2:1]};
+        sec_group <= {5'd0, group_next[2:1]};
+        sec_prbs  <= {9'd0, prbs_next[2:1]};
+        sec_unit  <= {8'd0, unit_next[2:1]};
       end else begin
         sec_valid <= valid_next;
         sec_res   <= res_next;
@@ -637,6 +545,7 @@
         sec_first <= first_next;
         sec_group <= group_next;
         sec_prbs  <= prbs_next;
+        sec_unit  <= unit_next;
       end
     end
   end
@@ -646,17 +555,15 @@
   // port's header may have added chunks to it since.
   assign issue_start = !issuing && sec_valid[0] && sec_res[0] && list_idle && !sm_pending && !map_wait;
 
-  // Hand over one PRB, from the walk or from the parking
-  assign issue_ready  = !add_mode || (slot_valid && list_ready && !prb_pending);
-  assign issue_direct = walk_prb && !walk_skip && walk_room;
-  assign issue_parked = (park_count != 2'd0) && issuing && issue_ready && !eb_hold && !aborting;
-  assign issue_go     = issue_direct || issue_parked;
-  assign park_push    = walk_prb && !walk_skip && !walk_room;
+  // Hand over one PRB: a load of the PRB register, or a dropped PRB counted
+  assign issue_ready = slot_valid && list_ready && !prb_pending;
+  assign issue_drop  = issuing && !add_mode && prb_passed && !eb_hold && !aborting;
+  assign issue_go    = prb_load || issue_drop;
 
   // Leave the oldest entry after its last PRB, or at once in an abort
   assign sec_pop = issuing && ((add_mode && prb_taken && prb.last)
                                || (!add_mode && issue_go && issue_left == 9'd1)
-                               || (aborting && !prb_pending));
+                               || (aborting && !prb_pending && !prb_load));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -683,58 +590,85 @@
     end
   end
 
-  // PRB assembly, unit 0 without its reserved bits
-  logic [PRB_UNITS-2:1][31:0] assembly_high;
-  logic [27:0]                unit0;
-  logic [PRB_UNITS-2:0][31:0] assembly;
-  logic [31:0]                unit5;
-  logic [31:0]                unit6;
-
-  assign assembly = {assembly_high, 4'd0, unit0};
-  assign unit5    = (unit_index == 3'd5) ? head0 : assembly[5];
-  assign unit6    = (unit_index == 3'd6) ? head0 : head1;
-
-  // Park the PRBs that cannot go straight on, two deep
-  logic [IQ_W+3:0] walk_data;
+  // Read a PRB only once the walk has passed it
+  // Its words are then below the write pointer. The first three words go to the
+  // assembly register while the slot is looked up. The last is read only when
+  // the slot is known and the PRB register is free, so that it goes from the
+  // buffer straight into the PRB register at the next edge.
+  assign prb_next     = prb_unit + 8'(PRB_UNITS);
+  assign prb_distance = walk - prb_unit;
+  assign prb_passed   = prb_distance >= 8'(PRB_UNITS);
+  assign prb_fetch    = issuing && add_mode && prb_passed && !eb_hold && !aborting;
+  assign first_read   = prb_fetch && (fetch_count != 2'd3);
+  assign last_read    = prb_fetch && (fetch_count == 2'd3) && issue_ready && !prb_load;
+  assign prb_read     = first_read || last_read;
 
-  assign walk_data = {assembly[0][27:24], assembly[0][23:0], assembly[1], assembly[2], assembly[3],
-                      assembly[4], unit5, unit6};
+  // Drive the read port, PRB reads first
+  assign rd_en   = prb_read || walk_read;
+  assign rd_addr = prb_read ? prb_word[5:0] : walk[6:1];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      park_count <= '0;
-      park_wr    <= 1'b0;
-      park_rd    <= 1'b0;
-    end else if (eb_hold || aborting) begin
-      park_count <= '0;
-      park_wr    <= 1'b0;
-      park_rd    <= 1'b0;
+      fetch_count <= '0;
+      fill_valid  <= 1'b0;
+      prb_load    <= 1'b0;
     end else begin
-      if (park_push) begin
-        park_wr <= !park_wr;
+      fill_valid <= first_read;
+      prb_load   <= last_read;
+      if (issue_start || last_read) begin
+        fetch_count <= '0;
+      end else if (first_read) begin
+        fetch_count <= fetch_count + 2'd1;
       end
-      if (issue_parked) begin
-        park_rd <= !park_rd;
-      end
-      park_count <= park_count + 2'(park_push) - 2'(issue_parked);
     end
   end
 
-  // Load every free place in every cycle, so that the finished PRB is
-  // captured without the walk's late take in the enable
-  logic [1:0] park_free;
+  // Step the read address, to the next PRB after its last word or its drop
+  always_ff @(posedge clk) begin
+    if (issue_start) begin
+      prb_unit <= sec_unit[0];
+      prb_word <= sec_unit[0][7:1];
+    end else if (last_read || issue_drop) begin
+      prb_unit <= prb_next;
+      prb_word <= prb_next[7:1];
+    end else if (first_read) begin
+      prb_word <= prb_word + 7'd1;
+    end
+    if (first_read) begin
+      fill_index <= fetch_count;
+    end
+    if (last_read) begin
+      load_odd <= prb_unit[0];
+    end
+  end
 
-  always_comb begin
-    for (int k = 0; k < 2; k++) begin
-      park_free[k] = (park_count == 2'd0) || ((park_count == 2'd1) && (park_rd != 1'(k)));
+  // Keep the first three words as read
+  logic [2:0][63:0] assembly;
+
+  always_ff @(posedge clk) begin
+    if (fill_valid) begin
+      assembly[fill_index] <= rd_data;
     end
   end
 
+  // Align the PRB's seven units, the last word straight from the buffer
+  logic [223:0] prb_bits;
+
+  assign prb_bits = load_odd ? {assembly[0][31:0], assembly[1], assembly[2], rd_data}
+                             : {assembly[0], assembly[1], assembly[2], rd_data[63:32]};
+
+  // Free the words below the oldest PRB still needed
+  // The target only grows between holds, and the buffer's read side steps its
+  // Gray pointer towards it one word a cycle.
   always_ff @(posedge clk) begin
-    for (int k = 0; k < 2; k++) begin
-      if (park_free[k]) begin
-        park[k] <= walk_data;
-      end
+    if (!rst_n) begin
+      free_ptr <= '0;
+    end else if (!sec_valid[0] || aborting) begin
+      free_ptr <= walk[7:1];
+    end else if (issuing) begin
+      free_ptr <= prb_unit[7:1];
+    end else begin
+      free_ptr <= sec_unit[0][7:1];
     end
   end
 
@@ -802,28 +736,7 @@
 
   logic prb_counted;
 
-  assign prb_counted = issue_go && add_mode && !eb_hold;
-
-  // Write the units at and after the unit index without waiting for the take
-  // A unit written before it is taken is written again when it is taken, and the
-  // PRB register reads only units below the index. Unit 0 of the next PRB is the
-  // exception, because the finished PRB still reads unit 0 in that cycle.
-  always_ff @(posedge clk) begin
-    if (state == READ_PRB) begin
-      for (int k = 1; k < PRB_UNITS - 1; k++) begin
-        if (unit_index == 3'(k)) begin
-          assembly_high[k] <= head0;
-        end else if (unit_index == 3'(k - 1)) begin
-          assembly_high[k] <= head1;
-        end
-      end
-      if (unit_index == 3'd0) begin
-        unit0 <= head0[27:0];
-      end else if (unit_index == 3'd6 && prb_done && prb_take == 2'd2) begin
-        unit0 <= head1[27:0];
-      end
-    end
-  end
+  assign prb_counted = prb_load && !eb_hold;
 
   // Track the PRB register in the output valid and its local copy
   always_ff @(posedge clk) begin
@@ -843,27 +756,25 @@
   end
 
   // Load the PRB register in every cycle that it is free
-  // The load enable is then a register, and the PRB completed in a cycle is the
-  // one captured at its end. A parked PRB goes first, since a PRB goes
-  // straight on only while nothing is parked.
+  // The load enable is then a register, and the PRB whose last word was read
+  // at the previous edge is the one captured.
   always_ff @(posedge clk) begin
     if (!prb_pending) begin
       prb.ctx  <= section_ctx;
       prb.slot <= slot_value;
       prb.last <= (issue_left == 9'd1);
-      if (park_count != 2'd0) begin
-        {prb.exponent, prb.iq} <= park[park_rd];
-      end else begin
-        {prb.exponent, prb.iq} <= walk_data;
-      end
+      {prb.exponent, prb.iq} <= prb_bits[IQ_W+3:0];
     end
   end
 
-  // Admitted sections
-  assign busy[0]     = sec_valid[0] && sec_res[0] && sec_admit[0];
-  assign busy[1]     = sec_valid[1] && sec_res[1] && sec_admit[1];
-  assign busy_ctx[0] = sec_ctx[0];
-  assign busy_ctx[1] = sec_ctx[1];
+  // Admitted sections, at most two of the three entries
+  logic [2:0] sec_busy;
+
+  assign sec_busy    = sec_valid & sec_res & sec_admit;
+  assign busy[0]     = |sec_busy;
+  assign busy[1]     = (sec_busy[0] && sec_busy[1]) || (sec_busy[2] && (sec_busy[0] || sec_busy[1]));
+  assign busy_ctx[0] = sec_busy[0] ? sec_ctx[0] : sec_busy[1] ? sec_ctx[1] : sec_ctx[2];
+  assign busy_ctx[1] = (sec_busy[0] && sec_busy[1]) ? sec_ctx[1] : sec_ctx[2];
 
   // Add each admitted context to the list once, as its section starts
   always_ff @(posedge clk) begin
@@ -982,16 +893,24 @@
       events <= '0;
     end else begin
       events                      <= '0;
-      events.frame_good           <= status_seen && head0[31];
-      events.frame_bad            <= status_seen && !head0[31];
-      events.dropped_overflow     <= status_seen ? head0[23:16] : 8'd0;
-      events.dropped_malformed    <= status_seen ? head0[15:8] : 8'd0;
-      events.dropped_invalid_time <= status_seen ? head0[7:0] : 8'd0;
-      events.frame_truncated      <= hold_rise && (in_frame || queue_count != 3'd0);
+      events.frame_good           <= status_seen && status_word[31];
+      events.frame_bad            <= status_seen && !status_word[31];
+      events.dropped_overflow     <= status_seen ? status_word[23:16] : 8'd0;
+      events.dropped_malformed    <= status_seen ? status_word[15:8] : 8'd0;
+      events.dropped_invalid_time <= status_seen ? status_word[7:0] : 8'd0;
+      events.frame_truncated      <= hold_rise && (in_frame || walk_fetch || (!aborting && walk_space != 8'd0));
       events.section_skipped      <= (state == READ_CHECK) && sec_skip;
-      events.prb_dropped          <= ((walk_prb && walk_skip) || (issue_go && !add_mode)) && !eb_hold;
+      events.prb_dropped          <= ((walk_pass && walk_skip) || issue_drop) && !eb_hold;
       events.prb_combined         <= prb_counted;
     end
   end
 
+  // Check the pointers and the bounds of the open sections
+  assert property (@(posedge clk) disable iff (!rst_n || eb_hold) walk_space <= 8'd128);
+  assert property (@(posedge clk) disable iff (!rst_n || eb_hold) 7'(walk[7:1] - free_ptr) <= 7'd64);
+  assert property (@(posedge clk) disable iff (!rst_n) prb_read |-> prb_passed);
+  assert property (@(posedge clk) disable iff (!rst_n) prb_load |-> !prb_pending);
+  assert property (@(posedge clk) disable iff (!rst_n) !(&sec_live));
+  assert property (@(posedge clk) disable iff (!rst_n) !(sec_valid[2] && !sec_valid[1]));
+
 endmodule
diff -ruN rtl_base/ul_cwm.sv rtl/ul_cwm.sv
--- a/rtl/ul_cwm.sv	2026-12-23 04:08:34.687724125 +0000
+++ b/rtl/ul_cwm.sv	2026-12-23 04:16:37.400527718 +0000
@@ -150,9 +150,11 @@
   assign core_ready = hub_init_done & comb_init_done & stats_init_done;
 
   // Port sites
-  logic [PORTS-1:0]        eb_rd_valid;
+  logic [PORTS-1:0]        eb_rd_en;
+  logic [PORTS-1:0][5:0]   eb_rd_addr;
   logic [PORTS-1:0][63:0]  eb_rd_data;
-  logic [PORTS-1:0]        eb_rd_ready;
+  logic [PORTS-1:0][6:0]   eb_wptr;
+  logic [PORTS-1:0][6:0]   eb_free_ptr;
   logic [PORTS-1:0]        eb_core_hold;
 
   logic [PORTS-1:0]        hdr_valid;
@@ -272,9 +274,11 @@
       .peer_hold_async (wr_hold),
       .busy            (rd_busy_level),
       .hold            (rd_hold_level),
-      .rd_valid        (eb_rd_valid[p]),
+      .rd_en           (eb_rd_en[p]),
+      .rd_addr         (eb_rd_addr[p]),
       .rd_data         (eb_rd_data[p]),
-      .rd_ready        (eb_rd_ready[p]),
+      .wptr            (eb_wptr[p]),
+      .free_ptr        (eb_free_ptr[p]),
       .ram_ren         (ram_ren),
       .ram_raddr       (ram_raddr),
       .ram_rdata       (ram_rdata),
@@ -288,9 +292,11 @@
       .clk       (core_clk),
       .rst_n     (core_rst_sync_n),
       .eb_hold   (eb_core_hold[p]),
-      .rd_valid  (eb_rd_valid[p]),
+      .rd_en     (eb_rd_en[p]),
+      .rd_addr   (eb_rd_addr[p]),
       .rd_data   (eb_rd_data[p]),
-      .rd_ready  (eb_rd_ready[p]),
+      .wptr      (eb_wptr[p]),
+      .free_ptr  (eb_free_ptr[p]),
       .hdr_valid (hdr_valid[p]),
       .hdr       (hdr[p]),
       .hdr_ready (hdr_ready[p]),
