// ============================================================================
// rfd_reset_x_tb.sv
// Four-state check of the outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module rfd_reset_x_tb;

  // ----------------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------------

  logic         core_clk;
  logic         fabric_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         reg_rst_n;
  logic         cmp_valid;
  logic         cmp_ready;
  logic [127:0] cmp_data;
  logic [6:0]   cmp_tile;
  logic         cmp_header;
  logic         cmp_chroma;
  logic         cmp_last;
  logic [7:0]   cmp_space;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [6:0]   pix_tile;
  logic [1:0]   pix_lane;
  logic         pix_chroma;
  logic         pix_last;
  logic [511:0] disp_in_data;
  logic [31:0]  disp_in_side;
  logic [511:0] disp_out_data;
  logic [31:0]  disp_out_side;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rfd_top dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Each clock is unknown until its first edge, and the three start apart
  initial begin
    core_clk = 1'bx;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    fabric_clk = 1'bx;
    #0.55;
    forever begin
      fabric_clk = 1'b1;
      #0.5;
      fabric_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    reg_clk = 1'bx;
    #1.1;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // ----------------------------------------------------------------------------
  // Output samples
  // ----------------------------------------------------------------------------

  localparam int CONTROLS = 6;
  localparam int OUTPUTS  = 13;

  string   output_name    [OUTPUTS];
  int      samples        [OUTPUTS];
  int      unknown_samples[OUTPUTS];
  realtime first_unknown  [OUTPUTS];
  logic    checking;

  initial begin
    output_name[0]  = "cmp_ready";
    output_name[1]  = "cmp_space";
    output_name[2]  = "pix_valid";
    output_name[3]  = "pix_chroma";
    output_name[4]  = "pix_last";
    output_name[5]  = "reg_ack";
    output_name[6]  = "pix_data";
    output_name[7]  = "pix_tile";
    output_name[8]  = "pix_lane";
    output_name[9]  = "reg_rdata";
    output_name[10] = "disp_out_data";
    output_name[11] = "disp_out_side";
    output_name[12] = "scan_out";
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]         = 0;
      unknown_samples[i] = 0;
      first_unknown[i]   = 0.0;
    end
    checking = 1'b0;
  end

  task automatic sample(input int index, input logic unknown);
    samples[index] = samples[index] + 1;
    if (unknown) begin
      if (unknown_samples[index] == 0)
        first_unknown[index] = $realtime;
      unknown_samples[index] = unknown_samples[index] + 1;
    end
  endtask

  // Outputs change on the rising edge of their clock, so they are sampled
  // on the falling edge
  always @(negedge fabric_clk) begin
    if (checking) begin
      sample(0, $isunknown(cmp_ready));
      sample(1, $isunknown(cmp_space));
      sample(10, $isunknown(disp_out_data));
      sample(11, $isunknown(disp_out_side));
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      sample(2, $isunknown(pix_valid));
      sample(3, $isunknown(pix_chroma));
      sample(4, $isunknown(pix_last));
      sample(6, $isunknown(pix_data));
      sample(7, $isunknown(pix_tile));
      sample(8, $isunknown(pix_lane));
      sample(12, $isunknown(scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      sample(5, $isunknown(reg_ack));
      sample(9, $isunknown(reg_rdata));
    end
  end

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  localparam realtime MINIMUM_RESET = 80.0;
  localparam realtime SETTLE        = 300.0;

  realtime reset_length;
  string   order;

  task automatic release_reset(input byte name);
    case (name)
      "c":     core_rst_n   = 1'b1;
      "f":     fabric_rst_n = 1'b1;
      "r":     reg_rst_n    = 1'b1;
      default: $fatal(1, "unknown reset %c in +order", name);
    endcase
  endtask

  // One reset alone, at exactly the minimum length
  task automatic pulse_reset(input byte name);
    case (name)
      "c": core_rst_n   = 1'b0;
      "f": fabric_rst_n = 1'b0;
      "r": reg_rst_n    = 1'b0;
    endcase
    #(MINIMUM_RESET);
    release_reset(name);
    #(SETTLE);
  endtask

  initial begin
    if (!$value$plusargs("reset_length_ns=%f", reset_length))
      reset_length = MINIMUM_RESET;
    if (!$value$plusargs("order=%s", order))
      order = "all";

    // Power-up
    core_rst_n   = 1'bx;
    fabric_rst_n = 1'bx;
    reg_rst_n    = 1'bx;
    cmp_valid    = 1'bx;
    cmp_data     = 'x;
    cmp_tile     = 'x;
    cmp_header   = 1'bx;
    cmp_chroma   = 1'bx;
    cmp_last     = 1'bx;
    pix_ready    = 1'bx;
    disp_in_data = 'x;
    disp_in_side = 'x;
    reg_req      = 1'bx;
    reg_we       = 1'bx;
    reg_addr     = 'x;
    reg_wdata    = 'x;
    scan_in      = 'x;

    // Functional mode needs scan_en low from the start, since it enables
    // every clock gate
    scan_en      = 1'b0;
    #5.0;

    // All resets asserted. The outputs must be known once the minimum
    // length has passed, whatever length is applied.
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    reg_rst_n    = 1'b0;
    fork
      begin
        #(MINIMUM_RESET);
        checking = 1'b1;
        $display("CHECKING from %0d ps", longint'($realtime * 1000.0));
      end
      begin
        // Requests idle from just before the first release
        #(reset_length - 1.0);
        cmp_valid = 1'b0;
        pix_ready = 1'b1;
        reg_req   = 1'b0;
        #1.0;
        if (order == "all") begin
          core_rst_n   = 1'b1;
          fabric_rst_n = 1'b1;
          reg_rst_n    = 1'b1;
        end else begin
          for (int i = 0; i < order.len(); i++) begin
            release_reset(order[i]);
            #13.7;
          end
        end
      end
    join
    #(SETTLE);

    // Each reset alone
    pulse_reset("c");
    pulse_reset("f");
    pulse_reset("r");

    report();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------------

  task automatic report();
    int failures;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        $display("FAIL %-14s no samples", output_name[i]);
        failures = failures + 1;
      end else if (i < CONTROLS && unknown_samples[i] != 0) begin
        $display("FAIL %-14s unknown in %0d of %0d samples, first at %0.3f ns",
                 output_name[i], unknown_samples[i], samples[i], first_unknown[i]);
        failures = failures + 1;
      end else if (i < CONTROLS) begin
        $display("PASS %-14s known in %0d samples", output_name[i], samples[i]);
      end else begin
        $display("DATA %-14s unknown in %0d of %0d samples", output_name[i], unknown_samples[i], samples[i]);
      end
    end
    $display("RESULT %s order=%s reset_length_ns=%0.1f", failures == 0 ? "PASS" : "FAIL", order, reset_length);
  endtask

endmodule
