diff --git a/rtl/top/mpr_cmd_decoder.sv b/rtl/top/mpr_cmd_decoder.sv
index 8f63def..68f665e 100644
--- a/rtl/top/mpr_cmd_decoder.sv
+++ b/rtl/top/mpr_cmd_decoder.sv
@@ -30,6 +30,7 @@ module mpr_cmd_decoder (
   localparam logic [7:0] ADDR_OUT_WIDTH = 8'h14;
   localparam logic [7:0] ADDR_OUT_HEIGHT = 8'h15;
   localparam logic [7:0] ADDR_SLAB = 8'h16;
+  localparam logic [7:0] ADDR_STAGING_CTRL = 8'h17;
 
   typedef enum logic [1:0] {
     STATE_HEADER,
@@ -147,6 +148,8 @@ module mpr_cmd_decoder (
       write_value_good = write_data[10:0] >= 11'd1 && write_data[10:0] <= 11'd1024;
     end else if (write_addr == ADDR_SLAB) begin
       write_value_good = write_data[4:0] >= 5'd1 && write_data[4:0] <= 5'd16;
+    end else if (write_addr == ADDR_STAGING_CTRL) begin
+      write_value_good = 1'b1;
     end
   end
 
diff --git a/rtl/top/mpr_plane_setup.sv b/rtl/top/mpr_plane_setup.sv
index a479c0f..efe16e5 100644
--- a/rtl/top/mpr_plane_setup.sv
+++ b/rtl/top/mpr_plane_setup.sv
@@ -18,6 +18,8 @@ module mpr_plane_setup
   output logic [39:9] vol_base,
   output logic [7:0]  nbx,
   output logic [7:0]  nby,
+  input  logic        read_error,
+  input  logic        fetch_abort,
   output logic        staging_invalidate,
   output logic        frame_start,
   output logic [7:0]  frame_beats_per_row,
@@ -35,6 +37,7 @@ module mpr_plane_setup
   localparam logic [7:0] ADDR_OUT_WIDTH = 8'h14;
   localparam logic [7:0] ADDR_OUT_HEIGHT = 8'h15;
   localparam logic [7:0] ADDR_SLAB = 8'h16;
+  localparam logic [7:0] ADDR_STAGING_CTRL = 8'h17;
 
   localparam int EXTENT_W = 42;
   localparam int PRODUCT_W = 40;
@@ -346,6 +349,46 @@ module mpr_plane_setup
     part_cfg_data <= cfg_value;
   end
 
+  // Keep the staged bricks across frames
+  // A core reset sets volume_written, so the first slot decision after it drops every slot, and
+  // read_error_seen needs no reset. The decoder passes only listed addresses, so an address below 0x08 is a
+  // volume register.
+  logic slots_decided;
+  logic keep;
+  logic volume_written;
+  logic read_error_seen;
+  logic slots_kept;
+
+  assign slots_decided = state == STATE_WAIT_PARTS && parts_done;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      keep <= 1'b0;
+    end else if (reg_wr_valid && reg_wr_addr == ADDR_STAGING_CTRL) begin
+      keep <= reg_wr_data[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      volume_written <= 1'b1;
+    end else if (slots_decided) begin
+      volume_written <= 1'b0;
+    end else if (reg_wr_valid && reg_wr_addr[7:3] == 5'd0) begin
+      volume_written <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (slots_decided) begin
+      read_error_seen <= 1'b0;
+    end else if (read_error || fetch_abort) begin
+      read_error_seen <= 1'b1;
+    end
+  end
+
+  assign slots_kept = keep && !volume_written && !read_error_seen;
+
   // Pulse the frame start
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -353,7 +396,7 @@ module mpr_plane_setup
       part_cfg_start <= 1'b0;
       frame_start <= 1'b0;
     end else begin
-      staging_invalidate <= state == STATE_WAIT_PARTS && parts_done;
+      staging_invalidate <= slots_decided && !slots_kept;
       part_cfg_start <= state == STATE_LAUNCH;
       frame_start <= state == STATE_LAUNCH;
     end
diff --git a/rtl/top/mpr_top.sv b/rtl/top/mpr_top.sv
index 1bb2c65..cc275dc 100644
--- a/rtl/top/mpr_top.sv
+++ b/rtl/top/mpr_top.sv
@@ -130,6 +130,7 @@ module mpr_top
   logic [7:0]              frame_beats_per_row;
   logic [10:0]             frame_rows;
   logic                    plane_error;
+  logic                    read_error;
 
   mpr_plane_setup u_plane_setup (
     .clk(core_clk),
@@ -147,6 +148,8 @@ module mpr_top
     .vol_base(vol_base),
     .nbx(nbx),
     .nby(nby),
+    .read_error(read_error),
+    .fetch_abort(!axi_rst_n_sync),
     .staging_invalidate(staging_invalidate),
     .frame_start(frame_start),
     .frame_beats_per_row(frame_beats_per_row),
@@ -182,7 +185,6 @@ module mpr_top
   logic [STAGING_SLOT_W-1:0] fetch_slot;
   logic [BRICK_W-1:0]        fetch_brick;
   logic [STAGING_SLOTS-1:0]  id_busy;
-  logic                      read_error;
   logic [STAGING_SLOT_W-1:0] read_error_slot;
   logic                      beat_valid;
   logic                      beat_ready;
