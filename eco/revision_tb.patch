--- a/tb/jce_tb.sv
+++ b/tb/jce_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [7:0] ADDR_TYPE_MAP = 8'h04;
   localparam logic [7:0] ADDR_DESC_ERR = 8'h08;
   localparam logic [7:0] ADDR_SOFTWARE = 8'h09;
+  localparam logic [7:0] ADDR_REVISION = 8'h0c;
   localparam logic [7:0] ADDR_ERROR    = 8'h40;
 
   // Ports
@@ -2316,6 +2317,151 @@
     run_case(numbers);
   endtask
 
+  task automatic test_revision();
+    int traffic;
+    int errors_case;
+    int busy_reads;
+    logic [31:0] value;
+    logic [31:0] id_word;
+    logic [7:0] neighbour [2];
+    logic [7:0] address;
+    logic [31:0] want;
+    logic [7:0] watched [7];
+    logic [31:0] kept [7];
+    logic [31:0] junk [4];
+
+`ifdef JCE_N_CASTERS
+    id_word = {16'h0, 8'h01, 8'(`JCE_N_CASTERS)};
+`else
+    id_word = 32'h0000_0101;
+`endif
+
+    start_up();
+    reg_expect(ADDR_REVISION, 32'h1, "REVISION after start-up");
+    reg_expect(ADDR_ID, id_word, "ID next to REVISION");
+    neighbour = '{8'h0b, 8'h0d};
+    for (int k = 0; k < 2; k++) begin
+      reg_expect(neighbour[k], 32'h0, "address next to REVISION");
+      reg_write_word(neighbour[k], 32'hffff_ffff);
+      reg_expect(neighbour[k], 32'h0, "address next to REVISION after a write");
+    end
+
+    // Every word address against the register map
+    // No table is loaded yet, so STATUS reads idle with table_ready low.
+    for (int a = 0; a < 256; a++) begin
+      address = 8'(a);
+      if (address == ADDR_ID) begin
+        want = id_word;
+      end else if (address == ADDR_CONTROL || address == ADDR_STATUS || address == ADDR_REVISION) begin
+        want = 32'h1;
+      end else if (address[7:2] == ADDR_TYPE_MAP[7:2]) begin
+        want = type_map_now[address[1:0]];
+      end else if (address == ADDR_DESC_ERR) begin
+        want = 32'(expected_counter[DESC_COUNTER]);
+      end else if (address == ADDR_SOFTWARE) begin
+        want = 32'(expected_counter[SOFT_COUNTER]);
+      end else if (address[7:6] == ADDR_ERROR[7:6]) begin
+        want = 32'(expected_counter[int'(address[5:0])]);
+      end else begin
+        want = 32'h0;
+      end
+      reg_expect(address, want, "register map after start-up");
+    end
+
+    load_case("reset_traffic", 1'b0, traffic);
+    if (traffic < 0) return;
+    make_desc_errors(3, errors_case);
+    load_table(0, -1);
+
+    // Reads and writes of REVISION while strings and numbers flow
+    busy_reads = 0;
+    start_case(traffic);
+    while (desc_next < desc_limit) begin
+      maybe_idle = 1'b0;
+      reg_read(ADDR_REVISION, value);
+      if (value !== 32'h1) begin
+        fail($sformatf("REVISION reads %h while descriptors flow", value));
+      end
+      if (!maybe_idle) busy_reads++;
+      reg_write_word(ADDR_REVISION, next_noise());
+    end
+    finish_case(traffic, 1'b1);
+    $display("REVISION reads with fields in flight throughout: %0d", busy_reads);
+    if (busy_reads == 0) begin
+      fail("no REVISION read met a busy engine");
+    end
+    run_case(errors_case);
+
+    // Writes to REVISION on an idle engine
+    watched = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_TYPE_MAP, ADDR_TYPE_MAP + 8'd1, ADDR_TYPE_MAP + 8'd2,
+                ADDR_TYPE_MAP + 8'd3};
+    kept = '{id_word, 32'h1, 32'h3, type_map_now[0], type_map_now[1], type_map_now[2], type_map_now[3]};
+    junk = '{32'hffff_ffff, 32'h0000_0000, 32'h0000_0002, 32'h5a3c_c3a5};
+    for (int n = 0; n < 4; n++) begin
+      reg_write_word(ADDR_REVISION, junk[n]);
+      reg_expect(ADDR_REVISION, 32'h1, $sformatf("REVISION after writing %h to it", junk[n]));
+      for (int k = 0; k < 7; k++) begin
+        reg_expect(watched[k], kept[k], $sformatf("after writing %h to REVISION", junk[n]));
+      end
+    end
+    check_counters("after writes to REVISION");
+
+    // Core reset alone
+    pulse_core_reset(8);
+    wait_no_core_reset();
+    clear_expected_state();
+    core_wait(20);
+    reg_expect(ADDR_REVISION, 32'h1, "REVISION after a core reset");
+
+    // A read raised while the core reset is held is performed as it ends
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    core_wait(6);
+    fork
+      reg_read(ADDR_REVISION, value);
+      begin
+        @(posedge reg_clk);
+        while (reg_req !== 1'b1) @(posedge core_clk);
+        core_wait(40);
+        if (reg_ack !== 1'b0) begin
+          fail("reg_ack rose for a REVISION read while the core reset was held");
+        end
+        #(DRIVE_DELAY);
+        core_rst_n = 1'b1;
+      end
+    join
+    wait_no_core_reset();
+    if (value !== 32'h1) begin
+      fail($sformatf("REVISION read in the first cycle after the core reset gives %h", value));
+    end
+
+    // Register port reset alone
+    @(posedge reg_clk);
+    #(DRIVE_DELAY);
+    reg_rst_n = 1'b0;
+    repeat (6) @(posedge reg_clk);
+    #(DRIVE_DELAY);
+    reg_rst_n = 1'b1;
+    repeat (20) @(posedge reg_clk);
+    reg_expect(ADDR_REVISION, 32'h1, "REVISION after a register port reset");
+
+    // REVISION reads cut by reg_rst_n, then read in the first cycle after it
+    for (int delay = -1; delay < 8; delay++) begin
+      reg_reset_during_access(1'b0, ADDR_REVISION, '0, delay, 1'b0);
+      reg_expect(ADDR_REVISION, 32'h1, "REVISION read in the first cycle after reg_rst_n");
+    end
+
+    // Core reset at each core cycle across a REVISION read
+    for (int delay = 0; delay < 40; delay++) begin
+      read_across_core_reset(ADDR_REVISION, delay, value);
+      if (value !== 32'h1) begin
+        fail($sformatf("REVISION read across a core reset %0d cycles after reg_req gives %h", delay, value));
+      end
+    end
+    reg_expect(ADDR_ID, id_word, "ID after both resets");
+  endtask
+
   // Run selection
   bit tests_start = 1'b0;
   bit tests_done = 1'b0;
@@ -2324,7 +2470,7 @@
     wait (tests_start);
     case (test_name)
       "workload", "strings", "numbers", "timestamps", "errors", "stalls", "core_reset", "reg_reset",
-      "registers", "mixed", "random": ;
+      "registers", "mixed", "random", "revision": ;
       default: begin
         fail({"unknown test ", test_name});
         tests_done = 1'b1;
@@ -2419,6 +2565,14 @@
       tests_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (tests_start);
+    if (test_name == "revision") begin
+      test_revision();
+      tests_done = 1'b1;
+    end
+  end
 
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
