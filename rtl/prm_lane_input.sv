module prm_lane_input
  import prm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lyr_valid,
  input  logic [127:0] lyr_data,
  input  logic         lyr_first,
  input  logic         lyr_last,
  output logic         lyr_credit,

  output logic         buf_ce,
  output logic         buf_we,
  output logic [6:0]   buf_addr,
  output logic [63:0]  buf_wd0,
  output logic [63:0]  buf_wd1,
  input  logic [63:0]  buf_rd0,
  input  logic [63:0]  buf_rd1,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [63:0]  beat_layer0,
  output logic [63:0]  beat_layer1,
  output logic         beat_last
);

  localparam int PREFETCH_DEPTH = 12;

  // port register
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_first;
  logic         port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lyr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lyr_valid) begin
      port_data <= lyr_data;
      port_first <= lyr_first;
      port_last <= lyr_last;
    end
  end

  // input fifo, one entry per credit
  logic         head_valid;
  logic         head_pop;
  logic [129:0] head_entry;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_last;
  logic         fifo_in_ready;

  prm_fifo #(
    .WIDTH(130),
    .DEPTH(LYR_CREDITS)
  ) u_input_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (port_valid),
    .in_ready (fifo_in_ready),
    .in_data  ({port_first, port_last, port_data}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data (head_entry)
  );

  assign head_first = head_entry[129];
  assign head_last = head_entry[128];
  assign head_data = head_entry[127:0];

  // layer buffer pointers, one bit above the address for wrap
  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [7:0]   readable_end;
  logic         symbol_open;
  logic [127:0] last_flags;
  logic         buffer_full;
  logic         drop;
  logic         write;
  logic         read;
  logic [3:0]   prefetch_used;
  logic         beat_pop;
  logic [6:0]   write_addr;
  logic [6:0]   previous_addr;

  assign buffer_full = (write_ptr[7] != read_ptr[7]) && (write_ptr[6:0] == read_ptr[6:0]);
  assign drop = head_valid && !head_first && !symbol_open;
  assign write = head_valid && !drop && !buffer_full;
  assign head_pop = drop || write;
  assign read = !write && (read_ptr != readable_end) && (prefetch_used != 4'(PREFETCH_DEPTH));
  assign beat_pop = beat_valid && beat_ready;
  assign write_addr = write_ptr[6:0];
  assign previous_addr = write_addr - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lyr_credit <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      readable_end <= '0;
      symbol_open <= 1'b0;
      prefetch_used <= '0;
    end else begin
      lyr_credit <= head_pop;
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
        readable_end <= head_last ? write_ptr + 1'b1 : write_ptr;
        symbol_open <= !head_last;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (read && !beat_pop) begin
        prefetch_used <= prefetch_used + 1'b1;
      end else if (beat_pop && !read) begin
        prefetch_used <= prefetch_used - 1'b1;
      end
    end
  end

  // the newest beat stays unreadable until the next one arrives, because a
  // first beat then marks the beat before it as the symbol's last
  // every flag changes only in a write cycle
  logic flags_clk;

  prm_clock_gate u_flags_gate (
    .CLK (clk),
    .ENA (write),
    .SE  (scan_en),
    .GCLK(flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    for (int i = 0; i < 128; i++) begin
      if (write && write_addr == 7'(i)) begin
        last_flags[i] <= head_last;
      end else if (write && head_first && symbol_open && previous_addr == 7'(i)) begin
        last_flags[i] <= 1'b1;
      end
    end
  end

  // buffer request register, writes first
  logic read_issued;
  logic read_landed;
  logic read_last_issued;
  logic read_last_landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_ce <= 1'b0;
      buf_we <= 1'b0;
      read_issued <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      buf_ce <= write || read;
      buf_we <= write;
      read_issued <= read;
      read_landed <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (write || read) begin
      buf_addr <= write ? write_addr : read_ptr[6:0];
    end
    if (write) begin
      buf_wd0 <= head_data[63:0];
      buf_wd1 <= head_data[127:64];
    end
    read_last_issued <= last_flags[read_ptr[6:0]];
    read_last_landed <= read_last_issued;
  end

  // prefetch, one fifo per layer; space is reserved at read time
  logic prefetch0_in_ready;
  logic prefetch1_in_ready;
  logic prefetch1_valid;

  prm_fifo #(
    .WIDTH(65),
    .DEPTH(PREFETCH_DEPTH)
  ) u_prefetch0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (read_landed),
    .in_ready (prefetch0_in_ready),
    .in_data  ({read_last_landed, buf_rd0}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_last, beat_layer0})
  );

  prm_fifo #(
    .WIDTH(64),
    .DEPTH(PREFETCH_DEPTH)
  ) u_prefetch1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (read_landed),
    .in_ready (prefetch1_in_ready),
    .in_data  (buf_rd1),
    .out_valid(prefetch1_valid),
    .out_ready(beat_ready),
    .out_data (beat_layer1)
  );

endmodule
