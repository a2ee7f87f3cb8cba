// ============================================================================
// reset_x_tb.sv : four-state reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD       = 1.111;
  localparam real RING_PERIOD       = 4.0;
  localparam real RING_PHASE        = 0.37;
  localparam int  CORE_MINIMUM      = 16;
  localparam int  CORE_RING_MINIMUM = 4;
  localparam int  RING_MINIMUM      = 16;
  localparam int  CORE_CYCLES_AFTER = 3000;
  localparam int  RING_CYCLES_AFTER = 800;

  // --------------------------------------------------------------------------
  // Block with idle interfaces
  // --------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         sel_ready  = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         desc_ready;
  logic         fb_ready;
  logic         sel_valid;
  logic [159:0] sel_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  // Data inputs stay unknown while their valid is low, so that no control
  // output can lean on them.
  hoolock_pse dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      ({96{1'bx}}),
    .fb_valid       (1'b0),
    .fb_ready       (fb_ready),
    .fb_data        ({64{1'bx}}),
    .sel_valid      (sel_valid),
    .sel_ready      (sel_ready),
    .sel_data       (sel_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum length
  // --------------------------------------------------------------------------

  int  core_edges = 0;
  int  ring_edges = 0;
  int  core_edges_in_reset = 0;
  int  ring_edges_in_core_reset = 0;
  int  ring_edges_in_reset = 0;
  real core_release = -1.0;
  real ring_release = -1.0;
  int  failures = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!core_rst_n) begin
      ring_edges_in_core_reset++;
    end
    if (!ring_rst_n) begin
      ring_edges_in_reset++;
    end
  end

  // Each raw reset is held low for exactly its minimum time, which falls
  // between rising edges of both clocks.
  initial begin
    #(CORE_MINIMUM * CORE_PERIOD > CORE_RING_MINIMUM * RING_PERIOD ?
      CORE_MINIMUM * CORE_PERIOD : CORE_RING_MINIMUM * RING_PERIOD);
    core_rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    #(RING_MINIMUM * RING_PERIOD);
    ring_rst_n = 1'b1;
    ring_release = $realtime;
  end

  // The downstream ready changes every core cycle, so a held output sees
  // both values.
  always @(negedge core_clk) begin
    sel_ready <= $urandom_range(0, 1);
  end

  always @(negedge ring_clk) begin
    ring_in_data <= ring_in_data + 8'd37;
  end

  // --------------------------------------------------------------------------
  // Start from unknown values
  // --------------------------------------------------------------------------

  initial begin
    #(CORE_PERIOD / 4);
    if ((^{desc_ready, sel_valid, ring_out_valid}) === 1'bx) begin
      $display("PASS reset_start: outputs unknown before the first edge (desc_ready %b, sel_valid %b, ring_out_valid %b)",
               desc_ready, sel_valid, ring_out_valid);
    end else begin
      $display("FAIL reset_start: outputs known before any edge (desc_ready %b, sel_valid %b, ring_out_valid %b), so registers do not start at X",
               desc_ready, sel_valid, ring_out_valid);
      failures++;
    end
  end

  // --------------------------------------------------------------------------
  // Core outputs after core_rst_n rises
  // --------------------------------------------------------------------------

  int  core_checked = 0;
  int  core_unknown = 0;
  int  data_checked = 0;
  int  data_wrong   = 0;
  int  ready_apart  = 0;
  int  running_at   = -1;

  // Outputs are registered, so they are sampled at the falling edge.
  always @(negedge core_clk) begin
    if (core_release >= 0.0 && core_checked < CORE_CYCLES_AFTER) begin
      core_checked++;
      if ((^{desc_ready, fb_ready, sel_valid, scan_out}) === 1'bx) begin
        if (core_unknown < 3) begin
          $display("  %0.3f ns: desc_ready %b fb_ready %b sel_valid %b scan_out %b",
                   $realtime, desc_ready, fb_ready, sel_valid, scan_out);
        end
        core_unknown++;
      end
      if (sel_valid !== 1'b1) begin
        data_checked++;
        if (sel_data !== 160'd0) begin
          if (data_wrong < 3) begin
            $display("  %0.3f ns: sel_valid %b with sel_data %h", $realtime, sel_valid, sel_data);
          end
          data_wrong++;
        end
      end
      if (desc_ready !== fb_ready) begin
        ready_apart++;
      end
      if (desc_ready === 1'b1 && running_at < 0) begin
        running_at = core_checked;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring outputs after ring_rst_n rises
  // --------------------------------------------------------------------------

  // A node forwards each symbol two ring cycles after it arrives, so
  // ring_out_data repeats ring_in_data from two edges before.
  logic [7:0] arrived [2];
  int ring_checked = 0;
  int ring_unknown = 0;
  int ring_wrong   = 0;

  always @(posedge ring_clk) begin
    if (ring_release >= 0.0 && ring_checked < RING_CYCLES_AFTER && ring_edges > RING_MINIMUM + 2) begin
      ring_checked++;
      if (ring_out_valid !== 1'b0) begin
        if (ring_unknown < 3) begin
          $display("  %0.3f ns: ring_out_valid %b on an idle ring", $realtime, ring_out_valid);
        end
        ring_unknown++;
      end
      if (ring_out_data !== arrived[1]) begin
        if (ring_wrong < 3) begin
          $display("  %0.3f ns: ring_out_data %h, forwarded symbol %h", $realtime, ring_out_data, arrived[1]);
        end
        ring_wrong++;
      end
    end
    arrived[1] <= arrived[0];
    arrived[0] <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (core_checked == CORE_CYCLES_AFTER && ring_checked == RING_CYCLES_AFTER);

    if (core_edges_in_reset >= CORE_MINIMUM && ring_edges_in_core_reset >= CORE_RING_MINIMUM
        && ring_edges_in_reset >= RING_MINIMUM) begin
      $display("PASS reset_length: core_rst_n low for %0d core and %0d ring edges (%0.3f ns), ring_rst_n for %0d ring edges (%0.3f ns)",
               core_edges_in_reset, ring_edges_in_core_reset, core_release,
               ring_edges_in_reset, ring_release);
    end else begin
      $display("FAIL reset_length: core_rst_n low for %0d core and %0d ring edges, ring_rst_n for %0d ring edges",
               core_edges_in_reset, ring_edges_in_core_reset, ring_edges_in_reset);
      failures++;
    end

    if (core_unknown == 0) begin
      $display("PASS reset_control: desc_ready, fb_ready, sel_valid and scan_out known at all %0d core cycles after core_rst_n rose",
               core_checked);
    end else begin
      $display("FAIL reset_control: a core control output is X or Z in %0d of %0d core cycles after core_rst_n rose",
               core_unknown, core_checked);
      failures++;
    end

    if (data_wrong == 0 && data_checked > 0) begin
      $display("PASS reset_sel_data: sel_data zero in all %0d core cycles with sel_valid low", data_checked);
    end else begin
      $display("FAIL reset_sel_data: sel_data not zero in %0d of %0d core cycles with sel_valid low",
               data_wrong, data_checked);
      failures++;
    end

    if (ring_unknown == 0) begin
      $display("PASS reset_ring: ring_out_valid low at all %0d ring cycles of the idle ring after ring_rst_n rose",
               ring_checked);
    end else begin
      $display("FAIL reset_ring: ring_out_valid X, Z or high in %0d of %0d ring cycles after ring_rst_n rose",
               ring_unknown, ring_checked);
      failures++;
    end

    if (ring_wrong == 0) begin
      $display("PASS reset_ring_data: ring_out_data forwards ring_in_data two cycles later at all %0d ring cycles",
               ring_checked);
    end else begin
      $display("FAIL reset_ring_data: ring_out_data differs from the forwarded symbol in %0d of %0d ring cycles",
               ring_wrong, ring_checked);
      failures++;
    end

    // The core runs once its table is clear and a configuration copy has
    // arrived, which a register left unknown by the reset would block.
    if (running_at > 0 && ready_apart == 0) begin
      $display("PASS reset_running: desc_ready and fb_ready rose together %0d core cycles after core_rst_n rose",
               running_at);
    end else begin
      $display("FAIL reset_running: desc_ready %s within %0d core cycles, apart from fb_ready in %0d cycles",
               running_at > 0 ? "rose" : "never rose", core_checked, ready_apart);
      failures++;
    end

    $display("RESET_X DONE %0d failed", failures);
    $finish;
  end

endmodule
