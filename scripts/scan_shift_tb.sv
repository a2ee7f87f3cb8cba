// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  `include "scan_chains.svh"

  // Every chain is flushed for twice the longest chain plus a margin, so
  // each pattern passes completely and a wrong length cannot match by chance.
  localparam int SHIFTS = 2 * LONGEST_CHAIN + 64;

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [8:0]   scan_in  = '0;
  logic [8:0]   scan_out;
  logic         desc_ready;
  logic         fb_ready;
  logic         sel_valid;
  logic [159:0] sel_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  hoolock_pse dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (96'd0),
    .fb_valid       (1'b0),
    .fb_ready       (fb_ready),
    .fb_data        (64'd0),
    .sel_valid      (sel_valid),
    .sel_ready      (1'b0),
    .sel_data       (sel_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern and record
  // --------------------------------------------------------------------------

  // Positions are checked after each of the last edges, so two elements
  // that hold equal bits by chance cannot hide a wrong order.
  localparam int POSITION_CHECKS = 16;

  bit applied  [CHAIN_COUNT][SHIFTS];
  bit observed [CHAIN_COUNT][SHIFTS];
  bit misplaced [CHAIN_COUNT][LONGEST_CHAIN];
  int failures = 0;
  int reported = 0;

  // Each chain gets its own 32-bit LFSR seed, so a chain that reaches the
  // wrong scan_out cannot pass.
  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // After edge e, stage p holds the bit applied before edge e - p, inverted
  // once for each of its p + 1 stages, because SDFH drives only QN.
  task automatic check_element(int last_edge, int chain, int position, logic value, string name);
    logic expected;
    expected = applied[chain][last_edge - position] ^ ((position + 1) % 2 == 1);
    if (value !== expected && !misplaced[chain][position]) begin
      misplaced[chain][position] = 1'b1;
      if (reported < 10) begin
        $display("  chain %0d position %0d (%s) holds %b after edge %0d, expected %b",
                 chain, position, name, value, last_edge, expected);
      end
      reported++;
    end
  endtask

  function automatic string sense(int inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] state [CHAIN_COUNT];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end

    #(HALF_PERIOD);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        state[chain] = advance(state[chain]);
        applied[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle >= SHIFTS - POSITION_CHECKS) begin
        check_positions(cycle);
      end
    end

    // ------------------------------------------------------------------------
    // Length and polarity from the ports
    // ------------------------------------------------------------------------

    // The bit applied before edge t is seen on scan_out before edge t + L,
    // inverted when L is odd.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int measured;
      int inverted;
      measured = -1;
      inverted = 0;
      for (int delay = 1; delay <= SHIFTS - 64 && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit same;
          same = 1'b1;
          for (int cycle = delay; cycle < SHIFTS && same; cycle++) begin
            same = observed[chain][cycle] == (applied[chain][cycle - delay] ^ polarity[0]);
          end
          if (same) begin
            measured = delay;
            inverted = polarity;
          end
        end
      end
      if (measured == CHAIN_LENGTH[chain] && inverted == CHAIN_LENGTH[chain] % 2) begin
        $display("PASS scan_shift: chain %0d passes %0d bits at length %0d, %0s as the record gives",
                 chain, SHIFTS - measured, measured, sense(inverted));
      end else if (measured < 0) begin
        $display("FAIL scan_shift: chain %0d does not pass the pattern at any length up to %0d, recorded %0d",
                 chain, SHIFTS - 64, CHAIN_LENGTH[chain]);
        failures++;
      end else begin
        $display("FAIL scan_shift: chain %0d passes the pattern at length %0d %0s, recorded %0d %0s",
                 chain, measured, sense(inverted), CHAIN_LENGTH[chain], sense(CHAIN_LENGTH[chain] % 2));
        failures++;
      end
    end

    // ------------------------------------------------------------------------
    // Position of every recorded element
    // ------------------------------------------------------------------------

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int wrong;
      wrong = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        wrong += misplaced[chain][position];
      end
      if (wrong == 0) begin
        $display("PASS scan_order: chain %0d holds the loaded bits at all %0d recorded positions over %0d edges",
                 chain, CHAIN_LENGTH[chain], POSITION_CHECKS);
      end else begin
        $display("FAIL scan_order: chain %0d holds a wrong bit at %0d of %0d recorded positions",
                 chain, wrong, CHAIN_LENGTH[chain]);
        failures++;
      end
    end

    $display("SCAN_SHIFT DONE %0d failed", failures);
    $finish;
  end

endmodule
