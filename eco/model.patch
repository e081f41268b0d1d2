diff --git a/model/mpr_ref_pkg.sv b/model/mpr_ref_pkg.sv
index 117abf7..d3a2edb 100644
--- a/model/mpr_ref_pkg.sv
+++ b/model/mpr_ref_pkg.sv
@@ -40,6 +40,9 @@ package mpr_ref_pkg;
 
   localparam int PART_REGISTERS = 21;
 
+  // bricks, one entry each
+  typedef bit brick_set_t [logic [23:0]];
+
   // Q13.16 register values
   function automatic longint coord_value(logic [31:0] register_value);
     logic signed [28:0] field;
@@ -383,6 +386,69 @@ package mpr_ref_pkg;
       return seen.num();
     endfunction
 
+    static function automatic bit frame_reads(frame_t frame, bit kept, inout brick_set_t staged,
+                                              output brick_set_t reads);
+      logic [PARTITIONS-1:0] owners [logic [23:0]];
+      int part_bricks [PARTITIONS];
+      logic [23:0] brick;
+      int part;
+      bit once;
+      longint x;
+      longint y;
+      longint z;
+      if (!kept) begin
+        staged.delete();
+      end
+      reads.delete();
+      part_bricks = '{default: 0};
+
+      // collect the bricks of each partition
+      if (!frame.blank && !plane_rejected(frame)) begin
+        for (int row = 0; row < int'(frame.height); row++) begin
+          for (int column = 0; column < int'(frame.width); column++) begin
+            part = column / GROUP_PIXELS % PARTITIONS;
+            for (int sample = 0; sample < int'(frame.depth); sample++) begin
+              x = frame_x(frame, row, column, sample);
+              y = frame_y(frame, row, column, sample);
+              z = frame_z(frame, row, column, sample);
+              if (point_inside(x, y, z, frame)) begin
+                brick = point_brick(x, y, z);
+                if (!owners.exists(brick)) begin
+                  owners[brick] = '0;
+                end
+                if (!owners[brick][part]) begin
+                  part_bricks[part]++;
+                end
+                owners[brick][part] = 1'b1;
+              end
+            end
+          end
+        end
+      end
+
+      // A partition that needs at most 16 bricks asks for each of them once.
+      once = staged.num() == 0;
+      foreach (part_bricks[index]) begin
+        if (part_bricks[index] > TAG_ENTRIES) begin
+          once = 1'b0;
+        end
+      end
+      foreach (owners[key]) begin
+        if (!$onehot(owners[key])) begin
+          once = 1'b0;
+        end
+        if (!staged.exists(key)) begin
+          reads[key] = 1'b1;
+        end
+      end
+
+      // No staged brick is replaced while the old and the new bricks fit in the slots together.
+      foreach (owners[key]) begin
+        staged[key] = 1'b1;
+      end
+      return once || staged.num() <= STAGING_SLOTS;
+    endfunction
+
   endclass
 
   // volume
@@ -456,4 +522,19 @@ package mpr_ref_pkg;
     return beats > samples ? beats : samples;
   endfunction
 
+  // staging across frame starts
+  function automatic bit staging_kept(bit keep, bit volume_written, bit read_error_seen);
+    return keep && !volume_written && !read_error_seen;
+  endfunction
+
+  // Give the bricks that a frame reads from the bricks staged at its start, and leave in staged those
+  // that can be staged at its end. A return of 1 means that each brick in reads is read exactly once
+  // and no other brick is read, unless a reset cuts the frame or a read ID is still stale. With 0, each
+  // brick in reads is read at least once and others may be read too. A staged set of more than 32
+  // keeps the next kept frame inexact.
+  function automatic bit frame_reads(frame_t frame, bit kept, inout brick_set_t staged,
+                                     output brick_set_t reads);
+    return arithmetic::frame_reads(frame, kept, staged, reads);
+  endfunction
+
 endpackage
