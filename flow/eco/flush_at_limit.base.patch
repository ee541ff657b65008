diff --git b/rtl/dg_thread.sv a/rtl/dg_thread.sv
index b1346fb..c739c8c 100644
--- b/rtl/dg_thread.sv
+++ a/rtl/dg_thread.sv
@@ -790,11 +790,7 @@ module dg_thread #(
       stage4_first <= ~abort & stage3_valid & ~refused;
       mem_read <= ~abort & (fresh_read | (mem_read & ~mem_grant & ~read_denied));
       mem_write <= ~abort & memory_write;
-      // The word in the arbiter's write buffer goes back at a working counter, at the frame's
-      // end, on an abort, and with each byte once processing has stopped (parse, after the
-      // byte in stage 3, is clear): at b16 + length, at the tag, or after the last datagram.
-      // With nothing in the buffer a flush does nothing.
-      mem_flush <= abort | (stage3_valid & (stage3_wkc_low | stage3_eof | ~parse));
+      mem_flush <= abort | (stage3_valid & (stage3_wkc_low | stage3_eof));
       treg_en <= ~abort & (register_read | register_write | treg_deferred);
       treg_we <= ~abort & ((register_write & (~register_read | same_address)) | treg_deferred);
       treg_re <= ~abort & register_read;
