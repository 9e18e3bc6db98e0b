`timescale 1ns / 1ps

module frame_control_tb;

  localparam int CYCLES = 40000;
  localparam int WIDTH_WORDS = 4;
  localparam int LAST_COLUMN = 2 * WIDTH_WORDS - 1;
  localparam int ROWS = 12;
  localparam int STAGES = 7;
  localparam logic [86:0] CONFIG = {72'h651126651459984459, 3'd0, 3'd0, 9'(WIDTH_WORDS)};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic stall = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic gate_open;
  wire  pipe_clk;
  wire  reset;
  wire  advance_next = reset | ~stall;
  wire  pix_in_ready;
  wire  line_error;
  wire [8:0] next_index;
  wire  shift;
  wire [8:0] width_words;
  wire [71:0] pattern;
  wire [2:0] ahead_row_phase;
  wire [2:0] ahead_col_phase;
  wire  green_valid;
  wire  green_out_valid;
  wire  green_out_sof;
  wire  green_out_eol;
  wire [8:0] green_pair_index;

  always #0.5 clk = ~clk;

  // same gating as the pipeline clock gate
  always_latch
    if (!clk)
      gate_open = advance | reset;

  assign pipe_clk = clk & gate_open;

  always @(posedge clk)
    advance <= advance_next;

  frame_control dut (
    .clk              (clk),
    .pipe_clk         (pipe_clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .advance          (advance),
    .advance_next     (advance_next),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_ready     (pix_in_ready),
    .config_pending   (CONFIG),
    .line_error       (line_error),
    .next_index       (next_index),
    .shift            (shift),
    .width_words      (width_words),
    .pattern          (pattern),
    .ahead_row_phase  (ahead_row_phase),
    .ahead_col_phase  (ahead_col_phase),
    .green_valid      (green_valid),
    .green_out_valid  (green_out_valid),
    .green_out_sof    (green_out_sof),
    .green_out_eol    (green_out_eol),
    .green_pair_index (green_pair_index)
  );

  // stimulus
  int seed = 1;
  int random_state;
  longint cycle = 0;
  int reset_left = 3;
  int stall_left = 0;
  int junk_left = 0;
  int offer_column = 0;
  int offer_row = 0;
  bit offer_frame = 0;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return int'({1'b0, random_state[30:0]} % limit);
  endfunction

  always @(negedge clk) begin
    cycle++;

    if (reset_left > 0) begin
      reset_left--;
    end else if (random_below(300) == 0) begin
      reset_left = 2 + random_below(4);
    end
    rst_n <= (reset_left == 0);

    if (stall_left > 0) begin
      stall_left--;
    end else if (random_below(16) == 0) begin
      stall_left = 1 + random_below(6);
    end
    stall <= (stall_left > 0);

    pix_in_valid <= (random_below(8) != 0);
    if (junk_left > 0) begin
      pix_in_sof <= 1'b0;
      pix_in_eol <= 1'b0;
    end else begin
      pix_in_sof <= !offer_frame || (offer_row == 0 && offer_column == 0) || random_below(500) == 0;
      pix_in_eol <= offer_frame && offer_column == LAST_COLUMN;
    end
  end

  // reference stages 0 to 6: valid and column of the pair each one holds
  bit model_valid [STAGES];
  int model_index [STAGES];
  bit in_frame = 0;
  int column = 0;
  bit armed = 0;
  longint reset_end = -1;
  longint pairs_checked = 0;
  int resets_seen = 0;
  int first_pairs_checked = 0;
  bit first_pending = 0;

  task automatic fail(string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // green stage tags against the reference, sampled before each edge
  always @(posedge clk) begin
    if (armed) begin
      if (green_valid !== model_valid[STAGES - 1]) begin
        if (green_valid === 1'b1)
          fail($sformatf("stage 6 valid tag set (column %0d), but no pair accepted after the reset that ended at cycle %0d has reached it",
                         green_pair_index, reset_end));
        else
          fail($sformatf("stage 6 valid tag clear while it holds the pair of column %0d", model_index[STAGES - 1]));
      end
      if (model_valid[STAGES - 1]) begin
        if (green_pair_index !== 9'(model_index[STAGES - 1]))
          fail($sformatf("stage 6 holds column %0d, expected %0d", green_pair_index, model_index[STAGES - 1]));
        if (advance) begin
          pairs_checked++;
          if (first_pending) begin
            first_pairs_checked++;
            first_pending = 0;
          end
        end
      end else if ({green_out_valid, green_out_sof, green_out_eol} !== 3'b000) begin
        fail($sformatf("stage 6 output tags set (valid %b, sof %b, eol %b) with no pair in the stage",
                       green_out_valid, green_out_sof, green_out_eol));
      end
    end
  end

  // reference update
  always @(posedge clk) begin
    bit load;
    bit pair_valid;
    int pair_index;

    load = pix_in_valid && pix_in_ready;
    pair_index = pix_in_sof ? 0 : column;
    pair_valid = load && (in_frame || pix_in_sof);

    if (reset === 1'b1) begin
      if (armed && pix_in_ready !== 1'b0)
        fail("pix_in_ready high during the reset");
      for (int stage = 0; stage < STAGES; stage++)
        model_valid[stage] = 0;
      in_frame = 0;
      column = 0;
      if (reset_end != -2)
        resets_seen++;
      armed = 1;
      reset_end = -2;
      first_pending = 1;
    end else begin
      if (reset_end == -2)
        reset_end = cycle;
      if (advance) begin
        for (int stage = STAGES - 1; stage > 0; stage--) begin
          model_valid[stage] = model_valid[stage - 1];
          model_index[stage] = model_index[stage - 1];
        end
        model_valid[0] = pair_valid;
        model_index[0] = pair_index;
      end
      if (load) begin
        column = (!pix_in_sof && column == LAST_COLUMN) ? 0 : pair_index + 1;
        if (pix_in_sof)
          in_frame = 1;
      end
    end
  end

  // offered position, moved on by each accepted pair
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      offer_frame <= 0;
      junk_left <= random_below(4);
    end else if (pix_in_valid && pix_in_ready) begin
      if (junk_left > 0) begin
        junk_left <= junk_left - 1;
      end else begin
        offer_frame <= 1;
        if (pix_in_sof) begin
          offer_row <= 0;
          offer_column <= 1;
        end else if (offer_column == LAST_COLUMN) begin
          offer_column <= 0;
          offer_row <= (offer_row == ROWS - 1) ? 0 : offer_row + 1;
        end else begin
          offer_column <= offer_column + 1;
        end
      end
    end
  end

  // run
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h1234567 + 7919 * seed;
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    $display("%0d pairs through stage 6, %0d resets, %0d first pairs after a reset", pairs_checked, resets_seen,
             first_pairs_checked);
    if (pairs_checked < 1000 || resets_seen < 20 || first_pairs_checked < 20)
      fail("too little traffic through stage 6 or too few resets");
    $display("BENCH PASS");
    $finish;
  end

endmodule
