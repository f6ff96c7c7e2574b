package gate_enables_pkg;

  localparam int MESSAGE_LIMIT = 3;

  // tallies per checked gate
  string gate_names [$];
  int    open_cycles [$];
  int    closed_cycles [$];
  int    open_errors [$];
  int    closed_errors [$];

  // every prm_clock_gate of the design, checked or not
  int    gate_instances [string];

  function automatic int add_gate(string name);
    gate_names.push_back(name);
    open_cycles.push_back(0);
    closed_cycles.push_back(0);
    open_errors.push_back(0);
    closed_errors.push_back(0);
    return gate_names.size() - 1;
  endfunction

  // the path up to the given scope, without it
  function automatic string scope_before(string path, string scope);
    for (int cut = path.len() - scope.len(); cut > 0; cut--) begin
      if (path.substr(cut, cut + scope.len() - 1) == scope) return path.substr(0, cut - 1);
    end
    return path;
  endfunction

endpackage

// one gate, judged at every clock edge with scan_en low
module gate_enable_check #(
  parameter string GATE = "",
  parameter string BLOCK = "",
  parameter int    INDEX = 0
) (
  input logic clk,
  input logic scan_en,
  input logic judge,
  input logic enable,
  input logic takes_data
);

  import gate_enables_pkg::*;

  string name;
  int    id;
  logic  started = 1'b0;

  initial begin
    name = {scope_before($sformatf("%m"), ".u_gate_enables"), ".",
            (BLOCK == "") ? GATE : $sformatf("%s[%0d].%s", BLOCK, INDEX, GATE)};
    id = add_gate(name);
  end

  // Judging starts at the first edge at which the enable and the condition
  // are both known, which is within the first reset. An unknown value after
  // that is an error.
  always @(posedge clk) begin
    if (!started && !$isunknown({enable, takes_data})) started = 1'b1;

    if (started && scan_en === 1'b0 && judge === 1'b1) begin
      if (enable === 1'b1) open_cycles[id]++;
      if (enable === 1'b0) closed_cycles[id]++;

      if (takes_data !== 1'b0 && enable !== 1'b1) begin
        closed_errors[id]++;
        if (closed_errors[id] <= MESSAGE_LIMIT)
          $error("%s: ENA %b in a cycle in which its group takes data (%b)", name, enable, takes_data);
      end else if (takes_data === 1'b0 && enable !== 1'b0) begin
        open_errors[id]++;
        if (open_errors[id] <= MESSAGE_LIMIT)
          $error("%s: ENA %b in a cycle in which its group takes no data", name, enable);
      end
    end
  end

endmodule

module gate_instance;

  initial gate_enables_pkg::gate_instances[gate_enables_pkg::scope_before($sformatf("%m"), ".u_gate_instance")] = 1;

endmodule

// sram wrappers
// The macro reads or writes at an edge only with ce_in high, so its access
// of a cycle is its own chip enable.
module sram_gate_enables (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic access
);

  gate_enable_check #(.GATE("u_clock_gate")) u_clock_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (enable),
    .takes_data(access)
  );

endmodule

// lane input, last flags of the layer buffer
// A beat is written into the layer buffers at the edge after the flags take
// it, so each enable is judged one edge late against that write. Edges with
// the lane in reset are not judged, because a beat at the head of the input
// fifo can still reach the flags as the reset lands, and the request register
// then drops its write.
module input_gate_enables (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic flags_enable,
  input logic buf_ce,
  input logic buf_we
);

  logic flags_enable_before;
  logic running_before;

  always_ff @(posedge clk) begin
    flags_enable_before <= flags_enable;
    running_before <= rst_n;
  end

  gate_enable_check #(.GATE("u_flags_gate")) u_flags_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (running_before),
    .enable    (flags_enable_before),
    .takes_data(buf_ce && buf_we)
  );

endmodule

// rotator stages
// Each stage takes the resource element that reaches it. The coefficients
// load beside the precoder from the mapper's element, the products from the
// precoder's, and each later stage one edge after the one before it.
module rotator_gate_enables (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic m1_valid,
  input logic p_valid,
  input logic coef_enable,
  input logic product_enable,
  input logic round_enable,
  input logic gain_enable,
  input logic result_enable
);

  logic round_valid;
  logic gain_valid;
  logic result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      gain_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      round_valid <= p_valid;
      gain_valid <= round_valid;
      result_valid <= gain_valid;
    end
  end

  gate_enable_check #(.GATE("u_coef_gate")) u_coef_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (coef_enable),
    .takes_data(m1_valid)
  );

  gate_enable_check #(.GATE("u_product_gate")) u_product_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (product_enable),
    .takes_data(p_valid)
  );

  gate_enable_check #(.GATE("u_round_gate")) u_round_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (round_enable),
    .takes_data(round_valid)
  );

  gate_enable_check #(.GATE("u_gain_gate")) u_gain_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (gain_enable),
    .takes_data(gain_valid)
  );

  gate_enable_check #(.GATE("u_result_gate")) u_result_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (result_enable),
    .takes_data(result_valid)
  );

endmodule

// grid reader, output word fifo
// The fifo is clocked while a read word lands, while it holds a word and
// while the lane is in reset, which clears its pointers. A word lands two
// edges after its read is issued (request register, then the macro).
module reader_gate_enables (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic issue,
  input logic holds_word,
  input logic words_enable
);

  logic issued;
  logic landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      landed <= 1'b0;
    end else begin
      issued <= issue;
      landed <= issued;
    end
  end

  gate_enable_check #(.GATE("u_words_gate")) u_words_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (words_enable),
    .takes_data(landed || holds_word || !rst_n)
  );

endmodule

// register file, staged and committed sets
// Both are judged from the bus in the access phase, where APB holds the
// address and data of the setup phase. A carrier's staged set takes a write
// of its CFG, STEP or GAIN register. The committed set takes the staged set
// on a write of 1 to COMMIT that is not refused for a pending transfer. Both
// take their reset values while the APB domain is in reset.
module regs_gate_enables
  import prm_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic                    psel,
  input logic                    penable,
  input logic                    pwrite,
  input logic [11:0]             paddr,
  input logic [31:0]             pwdata,
  input logic                    pending,
  input logic [NUM_CARRIERS-1:0] staged_enable,
  input logic                    committed_enable
);

  logic write_access;
  logic commit_write;

  assign write_access = psel && penable && pwrite && rst_n;
  assign commit_write = write_access && paddr[11:2] == 10'h001 && pwdata[0] && !pending;

  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_carrier
    logic register_write;

    assign register_write = write_access && paddr[11:8] == 4'h1 && paddr[7:5] == 3'(carrier) && paddr[4:2] <= 3'd2;

    gate_enable_check #(.GATE("u_staged_gate"), .BLOCK("g_staged"), .INDEX(carrier)) u_staged_gate_check (
      .clk       (clk),
      .scan_en   (scan_en),
      .judge     (1'b1),
      .enable    (staged_enable[carrier]),
      .takes_data(register_write || !rst_n)
    );
  end

  gate_enable_check #(.GATE("u_committed_gate")) u_committed_gate_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (committed_enable),
    .takes_data(commit_write || !rst_n)
  );

endmodule

// configuration crossing, held and live sets and the status snapshots
module cdc_gate_enables (
  input logic apb_clk,
  input logic apb_rst_n,
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic cfg_req_core,
  input logic apb_running,
  input logic cfg_ack,
  input logic cfg_checking,
  input logic status_req_core,
  input logic status_ack,
  input logic status_req,
  input logic status_ack_apb,
  input logic held_cfg_enable,
  input logic core_cfg_enable,
  input logic core_status_enable,
  input logic apb_status_enable
);

  // The held set takes the committed set in a core cycle that sees the
  // request with both domains out of reset, unless the acknowledge is still
  // out or an earlier copy is under check.
  logic request_seen;
  logic copy_taken;

  assign request_seen = cfg_req_core && apb_running && core_rst_n;
  assign copy_taken = request_seen && !cfg_ack && !cfg_checking;

  // The live set takes the held copy three core_clk periods after it was
  // taken, if the request was seen in every cycle since.
  logic [2:0] copy_age;

  always_ff @(posedge core_clk) begin
    copy_age[0] <= copy_taken;
    copy_age[1] <= copy_age[0] && request_seen;
    copy_age[2] <= copy_age[1] && request_seen;
  end

  gate_enable_check #(.GATE("u_held_cfg_gate")) u_held_cfg_gate_check (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (held_cfg_enable),
    .takes_data(copy_taken)
  );

  gate_enable_check #(.GATE("u_core_cfg_gate")) u_core_cfg_gate_check (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (core_cfg_enable),
    .takes_data(copy_age[2] && request_seen)
  );

  // The core snapshot takes the counts in the first cycle out of core reset
  // that sees the status request before it is acknowledged. The APB side
  // takes the snapshot when its request meets the acknowledge, and clears it
  // in APB reset.
  gate_enable_check #(.GATE("u_core_status_gate")) u_core_status_gate_check (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (core_status_enable),
    .takes_data(status_req_core && !status_ack && core_rst_n)
  );

  gate_enable_check #(.GATE("u_apb_status_gate")) u_apb_status_gate_check (
    .clk       (apb_clk),
    .scan_en   (scan_en),
    .judge     (1'b1),
    .enable    (apb_status_enable),
    .takes_data((status_req && status_ack_apb) || !apb_rst_n)
  );

endmodule

// verdict at the end of the run
module gate_enables_summary;

  import gate_enables_pkg::*;

  final begin
    int failed;
    int checked [string];

    failed = 0;
    foreach (gate_names[id]) begin
      checked[gate_names[id]] = 1;
      $display("gate_enables: %s open %0d closed %0d", gate_names[id], open_cycles[id], closed_cycles[id]);
      if (!gate_instances.exists(gate_names[id])) begin
        failed++;
        $display("gate_enables: %s is no gate of the design", gate_names[id]);
      end else if (open_errors[id] > 0 || closed_errors[id] > 0) begin
        failed++;
        $display("gate_enables: %s failed, %0d cycles open without data, %0d closed with data",
                 gate_names[id], open_errors[id], closed_errors[id]);
      end else if (open_cycles[id] == 0 || closed_cycles[id] == 0) begin
        failed++;
        $display("gate_enables: %s was never %s", gate_names[id], (open_cycles[id] == 0) ? "open" : "closed");
      end
    end
    foreach (gate_instances[name]) begin
      if (!checked.exists(name)) begin
        failed++;
        $display("gate_enables: %s has no check", name);
      end
    end

    if (gate_names.size() == 0) begin
      $error("GATE ENABLES FAIL: no gate checked");
    end else if (failed > 0) begin
      $error("GATE ENABLES FAIL: %0d of %0d gates", failed, gate_names.size());
    end else begin
      $display("gate_enables: %0d gates, each seen open and closed", gate_names.size());
      $display("GATE ENABLES PASS");
    end
  end

endmodule

bind prm_clock_gate gate_instance u_gate_instance ();

bind prm_sram_256x64 sram_gate_enables u_gate_enables (
  .clk    (clk),
  .scan_en(scan_en),
  .enable (u_clock_gate.ENA),
  .access (u_macro.ce_in)
);

bind prm_sram_128x64 sram_gate_enables u_gate_enables (
  .clk    (clk),
  .scan_en(scan_en),
  .enable (u_clock_gate.ENA),
  .access (u_macro.ce_in)
);

bind prm_lane_input input_gate_enables u_gate_enables (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .flags_enable(u_flags_gate.ENA),
  .buf_ce      (buf_ce),
  .buf_we      (buf_we)
);

bind prm_lane_rotator rotator_gate_enables u_gate_enables (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .m1_valid      (m1_valid),
  .p_valid       (p_valid),
  .coef_enable   (u_coef_gate.ENA),
  .product_enable(u_product_gate.ENA),
  .round_enable  (u_round_gate.ENA),
  .gain_enable   (u_gain_gate.ENA),
  .result_enable (u_result_gate.ENA)
);

bind prm_lane_grid_reader reader_gate_enables u_gate_enables (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .issue       (issue),
  .holds_word  (u_words.out_valid),
  .words_enable(u_words_gate.ENA)
);

bind prm_apb_regs regs_gate_enables u_gate_enables (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .psel            (apb_psel),
  .penable         (apb_penable),
  .pwrite          (apb_pwrite),
  .paddr           (apb_paddr),
  .pwdata          (apb_pwdata),
  .pending         (pending),
  .staged_enable   ({g_staged[5].u_staged_gate.ENA, g_staged[4].u_staged_gate.ENA, g_staged[3].u_staged_gate.ENA,
                     g_staged[2].u_staged_gate.ENA, g_staged[1].u_staged_gate.ENA, g_staged[0].u_staged_gate.ENA}),
  .committed_enable(u_committed_gate.ENA)
);

bind prm_cfg_cdc cdc_gate_enables u_gate_enables (
  .apb_clk           (apb_clk),
  .apb_rst_n         (apb_rst_n),
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .scan_en           (scan_en),
  .cfg_req_core      (cfg_req_core),
  .apb_running       (apb_running),
  .cfg_ack           (cfg_ack),
  .cfg_checking      (cfg_checking),
  .status_req_core   (status_req_core),
  .status_ack        (status_ack),
  .status_req        (status_req),
  .status_ack_apb    (status_ack_apb),
  .held_cfg_enable   (u_held_cfg_gate.ENA),
  .core_cfg_enable   (u_core_cfg_gate.ENA),
  .core_status_enable(u_core_status_gate.ENA),
  .apb_status_enable (u_apb_status_gate.ENA)
);

bind prm_top gate_enables_summary u_gate_enables_summary ();
