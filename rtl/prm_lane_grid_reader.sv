module prm_lane_grid_reader
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fill_start,
  input  tags_t                 fill_tags,
  input  logic                  fill_done,
  output logic                  fill_free,
  output logic                  fill_sel,

  output logic [1:0][2:0]       read_ce,
  output logic [7:0]            read_addr,
  input  logic [1:0][2:0][63:0] read_data0,
  input  logic [1:0][2:0][63:0] read_data1,

  output logic                  grd_valid,
  input  logic                  grd_ready,
  output logic [63:0]           grd_data,
  output logic [9:0]            grd_user,
  output logic                  grd_last
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILL,
    BUFFER_FULL,
    BUFFER_READ
  } buffer_state_t;

  localparam int WORD_ENTRY_W = TAGS_W + 2 + 128;

  buffer_state_t buffer_state [2];
  tags_t         buffer_tags [2];
  logic          read_sel;
  logic          reading;
  logic [9:0]    read_word;
  logic [1:0]    credits;
  logic          read_start;
  logic          issue;
  logic          issue_last;
  logic          word_release;

  assign fill_free = buffer_state[fill_sel] == BUFFER_FREE;
  assign read_start = !reading && (buffer_state[read_sel] == BUFFER_FULL);
  assign issue = reading && ((credits != 2'd0) || word_release);
  assign issue_last = issue && (read_word == 10'(NUM_RE / 2 - 1));

  // ping-pong state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_sel <= 1'b0;
      read_sel <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (fill_start) begin
        buffer_state[fill_sel] <= BUFFER_FILL;
      end
      if (fill_done) begin
        buffer_state[fill_sel] <= BUFFER_FULL;
        fill_sel <= !fill_sel;
      end
      if (read_start) begin
        buffer_state[read_sel] <= BUFFER_READ;
        reading <= 1'b1;
      end
      // the buffer is free once its last word is read, ahead of the beats leaving
      if (issue_last) begin
        buffer_state[read_sel] <= BUFFER_FREE;
        read_sel <= !read_sel;
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      buffer_tags[fill_sel] <= fill_tags;
    end
  end

  // read requests, limited by free word slots
  logic       issued_valid;
  logic       issued_buffer;
  logic [1:0] issued_bank;
  logic       issued_first;
  logic       issued_last;
  tags_t      issued_tags;
  logic       landed_valid;
  logic       landed_buffer;
  logic [1:0] landed_bank;
  logic       landed_first;
  logic       landed_last;
  tags_t      landed_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
      credits <= 2'd2;
      read_ce <= '0;
      issued_valid <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      read_ce <= '0;
      if (issue) begin
        read_ce[read_sel][read_word[9:8]] <= 1'b1;
        read_word <= issue_last ? 10'd0 : read_word + 1'b1;
      end
      if (issue && !word_release) begin
        credits <= credits - 1'b1;
      end else if (word_release && !issue) begin
        credits <= credits + 1'b1;
      end
      issued_valid <= issue;
      landed_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= read_word[7:0];
      issued_buffer <= read_sel;
      issued_bank <= read_word[9:8];
      issued_first <= read_word == 10'd0;
      issued_last <= issue_last;
      issued_tags <= buffer_tags[read_sel];
    end
    landed_buffer <= issued_buffer;
    landed_bank <= issued_bank;
    landed_first <= issued_first;
    landed_last <= issued_last;
    landed_tags <= issued_tags;
  end

  // output words: the bank select feeds the word register in the read cycle
  logic                    words_clk;
  logic                    words_enable;
  logic                    words_in_ready;
  logic                    word_valid;
  logic [WORD_ENTRY_W-1:0] word_entry;
  logic [63:0]             landed_word0;
  logic [63:0]             landed_word1;
  logic [63:0]             word0;
  logic [63:0]             word1;
  logic                    word_first;
  logic                    word_last;
  tags_t                   word_tags;

  always_comb begin
    case (landed_bank)
      2'd0: begin
        landed_word0 = read_data0[landed_buffer][0];
        landed_word1 = read_data1[landed_buffer][0];
      end
      2'd1: begin
        landed_word0 = read_data0[landed_buffer][1];
        landed_word1 = read_data1[landed_buffer][1];
      end
      default: begin
        landed_word0 = read_data0[landed_buffer][2];
        landed_word1 = read_data1[landed_buffer][2];
      end
    endcase
  end
  assign words_enable = landed_valid || word_valid || !rst_n;

  prm_clock_gate u_words_gate (
    .CLK (clk),
    .ENA (words_enable),
    .SE  (scan_en),
    .GCLK(words_clk)
  );

  prm_fifo #(
    .WIDTH(WORD_ENTRY_W),
    .DEPTH(2)
  ) u_words (
    .clk      (words_clk),
    .rst_n    (rst_n),
    .in_valid (landed_valid),
    .in_ready (words_in_ready),
    .in_data  ({landed_tags, landed_first, landed_last, landed_word1, landed_word0}),
    .out_valid(word_valid),
    .out_ready(word_release),
    .out_data (word_entry)
  );

  assign {word_tags, word_first, word_last, word1, word0} = word_entry;

  // two beats per word into the port register
  logic        half;
  logic        beat_in_ready;
  logic        beat_push;
  logic [74:0] beat;

  assign beat_push = word_valid && beat_in_ready;
  assign word_release = beat_push && half;
  assign beat[63:0] = half ? {word1[63:32], word0[63:32]} : {word1[31:0], word0[31:0]};
  assign beat[73:64] = {word_first && !half, word_tags};
  assign beat[74] = word_last && half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (beat_push) begin
      half <= !half;
    end
  end

  prm_skid #(
    .WIDTH(75)
  ) u_grd_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (word_valid),
    .in_ready (beat_in_ready),
    .in_data  (beat),
    .out_valid(grd_valid),
    .out_ready(grd_ready),
    .out_data ({grd_last, grd_user, grd_data})
  );

endmodule
