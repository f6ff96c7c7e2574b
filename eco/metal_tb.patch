--- a/tb/prm_tb.sv
+++ b/tb/prm_tb.sv
@@ -163,6 +163,7 @@ module prm_tb;
   logic [95:0] core_cfg [6];
   logic core_valid [6];
   logic commit_pending = 1'b0;
+  logic commit_refused = 1'b0;
   int apb_resets = 0;
   int core_resets = 0;
   int apb_since_release = 0;
@@ -971,6 +972,7 @@ module prm_tb;
       if (!core_rst_n) core_cfg[c] = set_config(SET_RESET, c);
     end
     commit_pending = 1'b0;
+    commit_refused = 1'b0;
   endfunction
 
   task automatic assert_core_reset();
@@ -1099,9 +1101,10 @@ module prm_tb;
 
   function automatic void note_access(apb_request_t request, logic [31:0] rdata, logic slverr);
     if (slverr !== 1'b0 && slverr !== 1'b1) fail($sformatf("apb_pslverr is %b", slverr));
+    if (request.address == ADDR_STATUS && slverr === 1'b0 && rdata[31:2] !== {29'h0, commit_refused})
+      fail($sformatf("STATUS returned %h, COMMIT_REFUSED should be %b", rdata, commit_refused));
     if (request.write && slverr === 1'b0) note_write(request.address, request.data);
-    if (!request.write && request.address == ADDR_STATUS && slverr === 1'b0 && rdata[31:2] !== 30'h0)
-      fail($sformatf("STATUS reads %h, bits 31:2 should be 0", rdata));
+    if (request.write && request.address == ADDR_CTRL && request.data[0] && slverr === 1'b1) commit_refused = 1'b1;
     if (!request.write && request.address == ADDR_STATUS && slverr === 1'b0 && rdata[0] === 1'b0 && commit_pending) begin
       for (int c = 0; c < 6; c++) begin
         core_cfg[c] = committed[c];
@@ -1114,6 +1117,7 @@ module prm_tb;
   function automatic void note_write(logic [11:0] address, logic [31:0] data);
     int c;
     int register;
+    if (address == ADDR_STATUS && data[2]) commit_refused = 1'b0;
     if (address == ADDR_CTRL && data[0]) begin
       for (c = 0; c < 6; c++) begin
         if (core_cfg[c] != shadow[c]) core_valid[c] = 1'b0;
@@ -1214,6 +1218,39 @@ module prm_tb;
       fail($sformatf("%s at %h reads %h (pslverr %b), expected %h", what, address, data, slverr, expected));
   endtask
 
+  task automatic write_status(logic [31:0] data, logic [31:0] expected);
+    logic [31:0] rdata;
+    logic slverr;
+    apb_access(1'b1, ADDR_STATUS, data, rdata, slverr);
+    if (slverr !== 1'b0 || rdata !== expected)
+      fail($sformatf("write of %h to STATUS returned %h (pslverr %b), expected %h", data, rdata, slverr, expected));
+  endtask
+
+  // Writes queued in one go run back to back, each setup phase in the cycle
+  // after the access phase before it.
+  function automatic int queue_write(logic [11:0] address, logic [31:0] data, logic start_now);
+    apb_request_t request;
+    request.write = 1'b1;
+    request.address = address;
+    request.data = data;
+    request.start_now = start_now;
+    apb_requests.push_back(request);
+    return apb_issued++;
+  endfunction
+
+  task automatic take_writes(int first, int count, logic [2:0] refused, string what);
+    int done;
+    done = 0;
+    for (int i = 0; i < count; i++) begin
+      wait (apb_completed > first + i);
+      if (apb_result_error !== refused[i])
+        fail($sformatf("%s: write %0d ended with pslverr %b, expected %b", what, i, apb_result_error, refused[i]));
+      if (i > 0 && apb_edges != done + 2)
+        fail($sformatf("%s: write %0d ended %0d apb_clk edges after the one before", what, i, apb_edges - done));
+      done = apb_edges;
+    end
+  endtask
+
   task automatic expect_error(logic write, logic [11:0] address, string what);
     logic [31:0] data;
     logic slverr;
@@ -1466,6 +1503,7 @@ module prm_tb;
     int polls;
     int remaining;
     int open_count;
+    int first;
     load_case("commit");
     start_up();
 
@@ -1486,7 +1524,6 @@ module prm_tb;
     expect_error(1'b0, carrier_addr(6, 0), "read of carrier 6");
     expect_error(1'b1, 12'h040, "write to an unmapped address");
     expect_error(1'b1, ADDR_ID, "write to ID");
-    expect_error(1'b1, ADDR_STATUS, "write to STATUS");
     expect_error(1'b1, ADDR_BAD_DEST, "write to BAD_DEST");
     expect_error(1'b1, ADDR_REVISION, "write to REVISION");
     expect_error(1'b1, carrier_addr(2, REG_SHORT), "write to SHORT");
@@ -1496,6 +1533,9 @@ module prm_tb;
     read_expect(carrier_addr(2, REG_SHORT), 32'h0, "SHORT after a write", 32'hFFFF);
     write_ok(carrier_addr(4, REG_CFG), 32'hFFFF_FFFF);
     read_expect(carrier_addr(4, REG_CFG), CFG_MASK, "CFG with every bit written");
+    write_status(32'hFFFF_FFFF, 32'h2);
+    write_status(32'h0, 32'h2);
+    read_expect(ADDR_STATUS, 32'h2, "STATUS after writes");
 
     // a write changes its own register only
     for (int c = 0; c < 6; c++) begin
@@ -1509,6 +1549,75 @@ module prm_tb;
       end
     end
 
+    // COMMIT_REFUSED set only by a refused commit
+    first = queue_write(ADDR_CTRL, 32'h1, 1'b0);
+    void'(queue_write(ADDR_CTRL, 32'h0, 1'b1));
+    take_writes(first, 2, 3'b000, "COMMIT = 0 while a commit is pending");
+    wait_pending("commit with COMMIT = 0 behind it", polls);
+    read_expect(ADDR_STATUS, 32'h2, "STATUS after a commit and COMMIT = 0");
+    first = queue_write(ADDR_CTRL, 32'h1, 1'b0);
+    void'(queue_write(ADDR_CTRL, 32'h1, 1'b1));
+    take_writes(first, 2, 3'b010, "COMMIT while a commit is pending");
+    wait_pending("commit with a refused COMMIT behind it", polls);
+    read_expect(ADDR_STATUS, 32'h6, "STATUS after a refused COMMIT");
+
+    // cleared only by writing 1 to bit 2
+    write_status(32'hFFFF_FFFB, 32'h6);
+    read_expect(ADDR_STATUS, 32'h6, "STATUS after a write with bit 2 = 0");
+    write_status(32'h4, 32'h6);
+    read_expect(ADDR_STATUS, 32'h2, "STATUS after a write with bit 2 = 1");
+
+    // refused commit and clearing write in adjacent transfers
+    first = queue_write(ADDR_CTRL, 32'h1, 1'b0);
+    void'(queue_write(ADDR_CTRL, 32'h1, 1'b1));
+    void'(queue_write(ADDR_STATUS, 32'h4, 1'b1));
+    take_writes(first, 3, 3'b010, "refused COMMIT, then a clearing write");
+    wait_pending("commit with a refused COMMIT and a clearing write behind it", polls);
+    read_expect(ADDR_STATUS, 32'h2, "STATUS after a clearing write right behind a refused COMMIT");
+    first = queue_write(ADDR_CTRL, 32'h1, 1'b0);
+    void'(queue_write(ADDR_CTRL, 32'h1, 1'b1));
+    take_writes(first, 2, 3'b010, "COMMIT while a commit is pending");
+    wait_pending("commit with a refused COMMIT behind it", polls);
+
+    // kept by a core reset
+    core_phase();
+    assert_core_reset();
+    read_expect(ADDR_STATUS, 32'h4, "STATUS during core reset", 32'hFFFF_FFFC);
+    #(core_reset_min);
+    release_core_reset();
+    wait_pending("reload with COMMIT_REFUSED set", polls);
+    read_expect(ADDR_STATUS, 32'h6, "STATUS after a core reset");
+
+    // A commit may end before a third back-to-back transfer, so the refused
+    // COMMIT behind a clearing write is sent while a core reset holds the
+    // reload pending.
+    core_phase();
+    assert_core_reset();
+    repeat (12) @(posedge apb_clk);
+    apb_read(ADDR_STATUS, data, slverr);
+    if (data[0] === 1'b1) begin
+      first = queue_write(ADDR_STATUS, 32'h4, 1'b0);
+      void'(queue_write(ADDR_CTRL, 32'h1, 1'b1));
+      take_writes(first, 2, 3'b010, "clearing write, then a refused COMMIT");
+      read_expect(ADDR_STATUS, 32'h4, "STATUS after a refused COMMIT right behind a clearing write", 32'hFFFF_FFFC);
+    end else begin
+      $display("note: PENDING reads 0 during core reset, so the clearing write and refused COMMIT were not tried");
+    end
+    #(core_reset_min);
+    release_core_reset();
+    wait_pending("reload after a clearing write and a refused COMMIT", polls);
+
+    // cleared by an APB reset
+    apb_phase();
+    assert_apb_reset();
+    #(APB_RESET_MIN);
+    release_apb_reset();
+    apb_access(1'b0, ADDR_STATUS, 32'h0, data, slverr, 1'b1);
+    if (slverr !== 1'b0 || data[31:2] !== 30'h0)
+      fail($sformatf("STATUS read %h (pslverr %b) in the first access after APB reset", data, slverr));
+    wait_pending("APB reset with COMMIT_REFUSED set", polls);
+    read_expect(ADDR_STATUS, 32'h2, "STATUS after an APB reset");
+
     // set 0 through a commit, then a refused one during a core reset
     configure(0);
     core_phase();
@@ -1518,6 +1627,7 @@ module prm_tb;
     if (data[0] === 1'b1) begin
       for (int c = 0; c < 6; c++) write_carrier(c, set_config(1, c));
       expect_error(1'b1, ADDR_CTRL, "COMMIT while a reload is pending");
+      read_expect(ADDR_STATUS, 32'h4, "STATUS after a COMMIT refused in the reload", 32'hFFFF_FFFC);
       read_carrier(0, set_config(1, 0), "carrier 0 written while pending");
     end else begin
       $display("note: PENDING reads 0 during core reset, so the refused COMMIT was not tried");
--- a/tb/prm_tb_pkg.sv
+++ b/tb/prm_tb_pkg.sv
@@ -29,7 +29,7 @@ package prm_tb_pkg;
   localparam logic [11:0] ADDR_BAD_DEST = 12'h00C;
   localparam logic [11:0] ADDR_REVISION = 12'h010;
   localparam logic [31:0] ID_VALUE = 32'h5052_4D31;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0000;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
   localparam logic [31:0] CFG_MASK = 32'h01FF_01FF;
   localparam logic [31:0] GAIN_RESET = 32'h4000_4000;
 
