// ============================================================================
// hoolock_catalog_unit.sv : container read and catalog write (C and O)
// ============================================================================

module hoolock_catalog_unit
  import hoolock_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // operation entering C
  input  logic                in_valid,
  input  logic                in_catalog_write,
  input  logic [1:0]          in_kind,
  input  logic [9:0]          in_handle,
  input  logic [19:0]         in_cookie,
  input  logic [CAT_BITS-1:0] in_cat_index,
  input  logic                in_read,

  // catalog write from the ring
  input  logic [CAT_BITS-1:0] cat_wr_index,
  input  logic [CONT_W-1:0]   cat_wr_data,
  output logic                cat_wr_done,

  // output queue write
  output logic                push_valid,
  output logic [SEL_W-1:0]    push_data
);

  // ==========================================================================
  // C: address the catalog
  // ==========================================================================

  logic                c_clk;
  logic                c_valid;
  logic                c_catalog_write;
  logic [1:0]          c_kind;
  logic [9:0]          c_handle;
  logic [19:0]         c_cookie;
  logic [CAT_BITS-1:0] c_cat_index;
  logic                c_read;

  hoolock_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= in_valid;
    end
  end

  always_ff @(posedge c_clk) begin
    c_catalog_write <= in_catalog_write;
    c_kind          <= in_kind;
    c_handle        <= in_handle;
    c_cookie        <= in_cookie;
    c_cat_index     <= in_cat_index;
    c_read          <= in_read;
  end

  // The write data is held by the crossing until the write is done.
  logic [CONT_W-1:0] container;

  hoolock_catalog_ram u_catalog (
    .clk        (clk),
    .enable     (c_valid & (c_read | c_catalog_write)),
    .write      (c_catalog_write),
    .addr       (c_catalog_write ? cat_wr_index : c_cat_index),
    .write_data (cat_wr_data),
    .read_data  (container)
  );

  // ==========================================================================
  // O: form the selected-path word
  // ==========================================================================

  logic        o_clk;
  logic        o_valid;
  logic        o_done;
  logic [1:0]  o_kind;
  logic [9:0]  o_handle;
  logic [19:0] o_cookie;
  logic        o_read;

  hoolock_clock_gate u_o_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (o_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      o_done  <= 1'b0;
    end else begin
      o_valid <= c_valid & ~c_catalog_write;
      o_done  <= c_valid & c_catalog_write;
    end
  end

  always_ff @(posedge o_clk) begin
    o_kind   <= c_kind;
    o_handle <= c_handle;
    o_cookie <= c_cookie;
    o_read   <= c_read;
  end

  assign cat_wr_done = o_done;
  assign push_valid  = o_valid;
  assign push_data   = {o_kind, o_handle, o_cookie, o_read ? container : {CONT_W{1'b0}}};

endmodule
