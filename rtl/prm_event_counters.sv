module prm_event_counters
  import prm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bad_dest_event,
  input  logic [NUM_CARRIERS-1:0]       drop_event,
  input  logic [NUM_CARRIERS-1:0]       short_event,
  input  logic [NUM_CARRIERS-1:0]       long_event,
  output logic [15:0]                   bad_dest_count,
  output logic [NUM_CARRIERS-1:0][15:0] short_count,
  output logic [NUM_CARRIERS-1:0][15:0] long_count,
  output logic [NUM_CARRIERS-1:0][15:0] drop_count
);

  function automatic logic [15:0] saturating_increment(input logic [15:0] count, input logic hit);
    if (hit && count != 16'hFFFF) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  // event registers, two stages for the pulses from the far lanes
  logic                    bad_dest_hit;
  logic [NUM_CARRIERS-1:0] drop_hit;
  logic [NUM_CARRIERS-1:0] short_stage;
  logic [NUM_CARRIERS-1:0] long_stage;
  logic [NUM_CARRIERS-1:0] short_hit;
  logic [NUM_CARRIERS-1:0] long_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_dest_hit <= 1'b0;
      drop_hit <= '0;
      short_stage <= '0;
      long_stage <= '0;
      short_hit <= '0;
      long_hit <= '0;
    end else begin
      bad_dest_hit <= bad_dest_event;
      drop_hit <= drop_event;
      short_stage <= short_event;
      long_stage <= long_event;
      short_hit <= short_stage;
      long_hit <= long_stage;
    end
  end

  // saturating counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_dest_count <= '0;
      short_count <= '0;
      long_count <= '0;
      drop_count <= '0;
    end else begin
      bad_dest_count <= saturating_increment(bad_dest_count, bad_dest_hit);
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        short_count[carrier] <= saturating_increment(short_count[carrier], short_hit[carrier]);
        long_count[carrier] <= saturating_increment(long_count[carrier], long_hit[carrier]);
        drop_count[carrier] <= saturating_increment(drop_count[carrier], drop_hit[carrier]);
      end
    end
  end

endmodule
