// ============================================================================
// rfd_tb_port_check.sv
// Port protocol and reset hold checks of rfd_top
// ============================================================================

`timescale 1ns/1ps

module rfd_tb_port_check
  import rfd_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         reg_rst_n,
  input  logic         armed,
  input  logic         cmp_ready,
  input  logic [7:0]   cmp_space,
  input  logic         pix_valid,
  input  logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic [6:0]   pix_tile,
  input  logic [1:0]   pix_lane,
  input  logic         pix_chroma,
  input  logic         pix_last,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output int           failures
);

  int           cmp_hold_edges;
  int           pix_hold_edges;
  int           ack_hold_edges;
  logic         pix_waiting;
  logic [138:0] pix_held;
  logic         ack_previous;
  logic         req_previous;
  logic [31:0]  rdata_previous;
  logic         reg_reset_previous;
  logic         cmp_hold_reported;
  logic         pix_hold_reported;
  logic         ack_hold_reported;

  real core_reset_time     = 0.0;
  real fabric_reset_time   = 0.0;
  real register_reset_time = 0.0;

  always @(negedge core_rst_n)
    core_reset_time = $realtime;

  always @(negedge fabric_rst_n)
    fabric_reset_time = $realtime;

  always @(negedge reg_rst_n)
    register_reset_time = $realtime;

  function automatic string reset_times();
    return $sformatf("core_rst_n %b since %0.3f ns, fabric_rst_n %b since %0.3f ns, reg_rst_n %b since %0.3f ns",
                     core_rst_n, core_reset_time, fabric_rst_n, fabric_reset_time, reg_rst_n, register_reset_time);
  endfunction

  initial begin
    failures           = 0;
    cmp_hold_edges     = 0;
    pix_hold_edges     = 0;
    ack_hold_edges     = 0;
    pix_waiting        = 1'b0;
    pix_held           = '0;
    ack_previous       = 1'b0;
    req_previous       = 1'b0;
    rdata_previous     = '0;
    reg_reset_previous = 1'b1;
    cmp_hold_reported  = 1'b0;
    pix_hold_reported  = 1'b0;
    ack_hold_reported  = 1'b0;
  end

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // ----------------------------------------------------------------------------
  // Compressed input
  // ----------------------------------------------------------------------------
  always @(posedge fabric_clk) begin
    if (!core_rst_n || !fabric_rst_n) begin
      if (cmp_hold_edges >= HOLD_EDGES && cmp_ready && !cmp_hold_reported) begin
        fail($sformatf("cmp_ready high at the %0d. fabric edge into a reset (%s)", cmp_hold_edges + 1, reset_times()));
        cmp_hold_reported <= 1'b1;
      end
      cmp_hold_edges <= cmp_hold_edges + 1;
    end else begin
      cmp_hold_edges    <= 0;
      cmp_hold_reported <= 1'b0;
    end

    if (armed && ($isunknown(cmp_ready) || $isunknown(cmp_space)))
      fail($sformatf("unknown value on cmp_ready %b or cmp_space %b", cmp_ready, cmp_space));
  end

  // ----------------------------------------------------------------------------
  // Pixel output
  // ----------------------------------------------------------------------------
  always @(posedge core_clk) begin
    logic in_reset;

    in_reset = !core_rst_n || !fabric_rst_n;
    if (in_reset) begin
      if (pix_hold_edges >= HOLD_EDGES && pix_valid && !pix_hold_reported) begin
        fail($sformatf("pix_valid high at the %0d. core edge into a reset (%s)", pix_hold_edges + 1, reset_times()));
        pix_hold_reported <= 1'b1;
      end
      pix_hold_edges <= pix_hold_edges + 1;
    end else begin
      pix_hold_edges    <= 0;
      pix_hold_reported <= 1'b0;
    end

    if (armed && !in_reset && pix_waiting) begin
      if (!pix_valid)
        fail("pix_valid fell before the beat was taken");
      else if ({pix_data, pix_tile, pix_lane, pix_chroma} != pix_held[138:1] || pix_last != pix_held[0])
        fail($sformatf("pixel beat changed before it was taken: tile %0d lane %0d chroma %b last %b, was tile %0d lane %0d chroma %b last %b",
                       pix_tile, pix_lane, pix_chroma, pix_last,
                       pix_held[10:4], pix_held[3:2], pix_held[1], pix_held[0]));
    end
    pix_waiting <= pix_valid && !pix_ready;
    pix_held    <= {pix_data, pix_tile, pix_lane, pix_chroma, pix_last};

    if (armed && ($isunknown(pix_valid) || (pix_valid && $isunknown({pix_data, pix_tile, pix_lane, pix_chroma, pix_last}))))
      fail("unknown value on the pixel output");
  end

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------
  always @(posedge reg_clk) begin
    logic in_reset;
    logic exempt;

    in_reset = !core_rst_n || !reg_rst_n;
    if (in_reset) begin
      if (ack_hold_edges >= HOLD_EDGES && reg_ack && !ack_hold_reported) begin
        fail($sformatf("reg_ack high at the %0d. reg edge into a reset (%s)", ack_hold_edges + 1, reset_times()));
        ack_hold_reported <= 1'b1;
      end
      ack_hold_edges <= ack_hold_edges + 1;
    end else begin
      ack_hold_edges    <= 0;
      ack_hold_reported <= 1'b0;
    end

    // The master drops reg_req at once when reg_rst_n is asserted.
    exempt = in_reset || !reg_reset_previous;
    if (armed && !exempt) begin
      if (reg_ack && !ack_previous && !reg_req)
        fail("reg_ack rose while reg_req was low");
      if (ack_previous && req_previous && !reg_ack)
        fail("reg_ack fell while reg_req was still high");
      if (ack_previous && req_previous && reg_ack && reg_rdata != rdata_previous)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_previous, reg_rdata));
    end
    ack_previous       <= reg_ack;
    req_previous       <= reg_req;
    rdata_previous     <= reg_rdata;
    reg_reset_previous <= core_rst_n && reg_rst_n;

    if (armed && ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))))
      fail("unknown value on reg_ack or reg_rdata");
  end

endmodule
