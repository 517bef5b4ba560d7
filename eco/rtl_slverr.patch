--- a/rtl/psrx_axil_slave.sv
+++ b/rtl/psrx_axil_slave.sv
@@ -35,8 +35,19 @@
   input  logic [31:0] read_data     // in the cycle that the address is taken
 );
 
-  assign bresp = 2'b00;
-  assign rresp = 2'b00;
+  // RESPONSES
+  // SLVERR answers an access to an address that no register holds; a read
+  // of it returns 0 and a write to it changes nothing. The write's answer
+  // is decoded from the held address, the read's is registered when the
+  // address is taken.
+  logic read_unmapped;
+
+  function automatic logic unmapped(input logic [11:2] address);
+    unmapped = (address[11:7] != 5'd0) | (address[5] & (address[4:2] != 3'd0));
+  endfunction
+
+  assign bresp = {bvalid & unmapped(write_address), 1'b0};
+  assign rresp = {rvalid & read_unmapped, 1'b0};
 
   // WRITE
   // The address is taken first and held, and the data is written in the
@@ -103,4 +114,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_unmapped <= 1'b0;
+    end else if (arvalid && arready) begin
+      read_unmapped <= unmapped(araddr[11:2]);
+    end
+  end
+
 endmodule
