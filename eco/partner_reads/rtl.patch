--- a/rtl/ufd_bp.sv
+++ b/rtl/ufd_bp.sv
@@ -116,6 +116,7 @@
   logic [7:0]       read_request;
   logic [7:0]       write_request;
   logic [7:0]       own_request;
+  logic [7:0]       bank_unread;
   logic [7:0][7:0]  read_addr;
   logic [7:0][7:0]  write_addr;
   logic [7:0][7:0]  own_addr;
@@ -138,6 +139,20 @@
 
   logic [BP_LANES-1:0][7:0] lane_message;
   logic [BP_LANES-1:0][3:0] lane_weight;
+  logic [BP_LANES-1:0]      lookahead_next_wanted;
+  logic [BP_LANES-1:0][1:0] lookahead_next_neighbour;
+  logic [BP_LANES-1:0]      lookahead_wanted;
+  logic [BP_LANES-1:0][1:0] lookahead_neighbour;
+  logic [1:0]               read_rotation;
+  logic [BP_LANES-1:0]      lane_partner_taken;
+  logic [BP_LANES-1:0][1:0] lane_partner_word;
+  logic [7:0]               unread_seen;
+  logic [7:0]               unread_selected;
+  logic [BP_LANES-1:0]      lane_found_wanted;
+  logic [BP_LANES-1:0][1:0] lane_found_word;
+  logic [1:0][BP_LANES-1:0]      lookahead_wanted_seen;
+  logic [1:0][BP_LANES-1:0][1:0] lookahead_neighbour_seen;
+  logic [3:0]               partner_words;
   logic [WORDS-1:0][63:0]   message_word;
   logic [WORDS-1:0][63:0]   weight_word;
 
@@ -277,6 +292,54 @@
     end
   end
 
+  // Look up the partner words a stage early
+  // The partner read is enabled while its slot is at the lattice stage, so the lanes' own lookups
+  // come too late to gate it. Each lane's edge is looked up again for the slot at stage 0, keeping
+  // only the outputs that the partner select needs. The lane's detector is formed with an OR
+  // instead of an add, which holds because det_base is always a multiple of BP_LANES, a power of two.
+  for (genvar l = 0; l < BP_LANES; l++) begin : lookahead
+    logic        edge_exists;
+    logic        edge_boundary;
+    logic [10:0] edge_neighbour;
+
+    ufd_lattice lattice (
+      .dir         (tags[0].dir),
+      .det         (tags[0].det_base | 11'(l)),
+      .rounds_held (rounds_held),
+      .open_end    (open_end),
+      .exists      (edge_exists),
+      .boundary    (edge_boundary),
+      .neighbour   (edge_neighbour),
+      .edge_class  (),
+      .has_qubit   (),
+      .qubit       (),
+      .slot_dir    (),
+      .slot_det    (),
+      .owner       ()
+    );
+
+    assign lookahead_next_wanted[l] = edge_exists && !edge_boundary;
+    assign lookahead_next_neighbour[l] = edge_neighbour[4:3];
+  end
+
+  // Register the select inputs
+  always_ff @(posedge clk) begin
+    lookahead_wanted <= lookahead_next_wanted;
+    lookahead_neighbour <= lookahead_next_neighbour;
+  end
+
+  // Collect the window words that some lane selects
+  assign read_rotation = 2'((tags[S_READ_ADDRESS].dir >= 4'd6) ? tags[S_READ_ADDRESS].dir - 4'd6 : tags[S_READ_ADDRESS].dir);
+
+  always_comb begin
+    partner_words = '0;
+    for (int l = 0; l < BP_LANES; l++) begin
+      if (lookahead_wanted[l]) begin
+        partner_words[2'(read_rotation + lookahead_neighbour[l])] = 1'b1;
+      end
+    end
+  end
+
   // Read own messages for the posterior sweep
   always_ff @(posedge clk) begin
     own_start <= array_base(tags[S_OWN_ADDRESS].dir) + {2'd0, tags[S_OWN_ADDRESS].det_base[10:3]};
@@ -328,7 +391,11 @@
       .write_valid  (tags[S_WRITE].valid),
       .write_dir    (tags[S_WRITE].dir),
       .message      (lane_message[l]),
-      .weight       (lane_weight[l])
+      .weight       (lane_weight[l]),
+      .partner_taken (lane_partner_taken[l]),
+      .partner_word  (lane_partner_word[l]),
+      .found_wanted  (lane_found_wanted[l]),
+      .found_word    (lane_found_word[l])
     );
   end
 
@@ -377,9 +444,11 @@
     if (rst) begin
       bank_ce <= '0;
       bank_we <= '0;
+      bank_unread <= '0;
     end else begin
       bank_ce <= read_request | own_request | write_request;
       bank_we <= write_request;
+      bank_unread <= read_request & ~{partner_words, partner_words};
     end
   end
 
@@ -390,9 +459,10 @@
     message_data_q <= message_data;
   end
 
+  // Drive the message banks; a partner word that no lane selects is not read, and its window word is never selected
   always_comb begin
     for (int b = 0; b < 8; b++) begin
-      mb_ce[b] = bank_ce[b];
+      mb_ce[b] = bank_ce[b] && !bank_unread[b];
       mb_we[b] = bank_we[b];
       mb_addr[b] = bank_ce[b] ? bank_addr[b] : 8'd0;
       mb_wdata[b] = bank_we[b] ? message_data_q[b % 4] : 64'd0;
@@ -476,12 +546,33 @@
     end
   end
 
+  // Follow the unread banks of a slot to its partner select, and the early lookup to the lanes' own, two cycles on
+  always_ff @(posedge clk) begin
+    unread_seen <= bank_unread;
+    unread_selected <= unread_seen;
+    lookahead_wanted_seen <= {lookahead_wanted_seen[0], lookahead_wanted};
+    lookahead_neighbour_seen <= {lookahead_neighbour_seen[0], lookahead_neighbour};
+  end
+
   always_ff @(posedge clk) begin
     if (reset_seen && !rst) begin
+      for (int l = 0; l < BP_LANES; l++) begin
+        assert (!(lane_partner_taken[l] && (unread_selected[lane_partner_word[l]] || unread_selected[4 + lane_partner_word[l]])))
+          else $error("lane %0d selects partner word %0d, which was not read", l, lane_partner_word[l]);
+        if (tags[S_LATTICE + 1].valid) begin
+          assert ((lookahead_wanted_seen[1][l] == lane_found_wanted[l])
+                  && (!lane_found_wanted[l] || (lookahead_neighbour_seen[1][l] == lane_found_word[l])))
+            else $error("lane %0d: early lookup %b/%0d, the lane's own %b/%0d", l, lookahead_wanted_seen[1][l],
+                        lookahead_neighbour_seen[1][l], lane_found_wanted[l], lane_found_word[l]);
+        end
+      end
       assert ((read_request & write_request) == 8'd0)
         else $error("message bank read and write in one cycle: read %b write %b", read_request, write_request);
       assert (((read_request | write_request) & own_request) == 8'd0)
         else $error("own message read meets another access: %b", own_request);
+      assert (((BP_LANES & (BP_LANES - 1)) == 0) && ((tags[0].det_base & 11'(BP_LANES - 1)) == 11'd0))
+        else $error("early lookup needs a power-of-two lane count and a base that is a multiple of it: %0d lanes, base %0d",
+                    BP_LANES, tags[0].det_base);
       if (tags[S_WRITE + 1].valid && tags[S_WRITE + 1].last) begin
         assert ((int'(pass_cycles) + 1 == 12 * int'(groups) + 14) && (pass_cycles < 10'd1010))
           else $error("pass took %0d cycles for %0d groups", pass_cycles + 1, groups);
--- a/rtl/ufd_bp_lane.sv
+++ b/rtl/ufd_bp_lane.sv
@@ -21,7 +21,11 @@
   input  logic             write_valid,
   input  logic [3:0]       write_dir,
   output logic [7:0]       message,
-  output logic [3:0]       weight
+  output logic [3:0]       weight,
+  output logic             partner_taken,
+  output logic [1:0]       partner_word,
+  output logic             found_wanted,
+  output logic [1:0]       found_word
 );
 
   localparam int DEPTH = 12;
@@ -134,6 +138,12 @@
     chosen_prior <= priors[found_class];
   end
 
+  // Show the edge lookup and the partner word that the select takes, for the unit's checks
+  assign found_wanted = found_exists && !found_boundary;
+  assign found_word = found_neighbour[4:3];
+  assign partner_taken = partner_needed;
+  assign partner_word = partner_select[4:3];
+
   // Select the partner message from the read window
   always_ff @(posedge clk) begin
     partner_exists <= chosen_exists;
