--- a/rtl/vru_parser.sv
+++ b/rtl/vru_parser.sv
@@ -302,10 +302,16 @@
   logic [3:0]  desc_chunk_held;
   logic [31:0] desc_chunks;
   logic [7:0]  first_chunk;
+  logic [7:0]  complete_chunks [1:3];
   logic [3:0]  complete_chunk_held;
 
+  // every slot, not only the first, takes the chunk granted on the completing flit, or a queue-full drop of
+  // the descriptor frees the slot's chunk of the packet before
   always_comb begin
     first_chunk = chunk_list[0];
+    for (int slot = 1; slot < 4; slot++) begin
+      complete_chunks[slot] = (take && chunk_slot == slot) ? chunk_id : chunk_list[slot];
+    end
     complete_chunk_held = chunk_held;
     if (store_header) begin
       first_chunk = '0;
@@ -343,7 +349,7 @@
         desc_lng <= lng;
       end
       desc_chunk_held <= complete_chunk_held;
-      desc_chunks <= {chunk_list[3], chunk_list[2], chunk_list[1], first_chunk};
+      desc_chunks <= {complete_chunks[3], complete_chunks[2], complete_chunks[1], first_chunk};
     end
   end
 
