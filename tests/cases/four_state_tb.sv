// ============================================================================
// four_state_tb.sv : reset state of the outputs, four-state
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF    = 0.588;
  localparam real RING_HALF   = 5.0;
  localparam int  IDLE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst = 1'b0;
  logic         ring_rst = 1'b1;

  logic         cmd_in_ready;
  logic         cmd_out_valid;
  logic [31:0]  cmd_out_data;
  logic [239:0] bcast0_slot;
  logic [31:0]  bcast0_imm;
  logic         bcast0_valid;
  logic [239:0] bcast1_slot;
  logic [31:0]  bcast1_imm;
  logic         bcast1_valid;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  always #(CLK_HALF)  clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Every input is held at a defined level
  kmc dut (
    .clk            (clk),
    .rst            (rst),
    .cmd_in_valid   (1'b0),
    .cmd_in_data    (64'd0),
    .cmd_in_ready   (cmd_in_ready),
    .cmd_out_valid  (cmd_out_valid),
    .cmd_out_data   (cmd_out_data),
    .cmd_out_ready  (1'b1),
    .bcast0_slot    (bcast0_slot),
    .bcast0_imm     (bcast0_imm),
    .bcast0_valid   (bcast0_valid),
    .bcast1_slot    (bcast1_slot),
    .bcast1_imm     (bcast1_imm),
    .bcast1_valid   (bcast1_valid),
    .cond_valid     (1'b0),
    .cond_bits      (16'd0),
    .stream_ready   (8'hff),
    .stream_space   (8'hff),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------

  // Icarus 13 reports a concatenation of a net and a variable as unknown
  // even when every bit is known, so each check uses one of these nets.
  wire [4:0]   controls = {cmd_in_ready, cmd_out_valid, bcast0_valid, bcast1_valid, ring_out_valid};
  wire [3:0]   valids   = {cmd_out_valid, bcast0_valid, bcast1_valid, ring_out_valid};
  wire [543:0] bits     = {bcast0_slot, bcast0_imm, bcast1_slot, bcast1_imm};

  int reset_cycles;
  int errors = 0;

  // Edge 1 is the first edge at which rst is sampled high, and rst is high
  // at edges 1 to reset_cycles. The valids and ready are low from edge 1,
  // the ready rises two edges after the last one, and the broadcast bits
  // are zero from edge 3.
  task automatic check(input int edge_number);
    logic expect_ready;
    logic wrong;

    expect_ready = (edge_number >= reset_cycles + 2);
    wrong = $isunknown(controls) || (valids !== 4'b0000) || (cmd_in_ready !== expect_ready);
    if (edge_number >= 3)
      wrong = wrong || $isunknown(bits) || (bits !== '0);

    if (wrong) begin
      errors++;
      if (errors <= 10)
        $display("edge %0d: cmd_in_ready %b cmd_out_valid %b bcast_valid %b%b ring_out_valid %b bcast0_imm %h bcast1_imm %h%s",
                 edge_number, cmd_in_ready, cmd_out_valid, bcast0_valid, bcast1_valid,
                 ring_out_valid, bcast0_imm, bcast1_imm,
                 $isunknown({bcast0_slot, bcast1_slot}) ? " slots X" : "");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;

    // The ring is reset alone first, so that ring_out_valid is defined
    // from edge 1 of the core reset.
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst = 1'b0;

    // +no_reset leaves rst low to show that the check fails
    @(negedge clk);
    if (!$test$plusargs("no_reset"))
      rst = 1'b1;

    for (int edge_number = 1; edge_number <= reset_cycles + 2 + IDLE_CYCLES; edge_number++) begin
      @(negedge clk);
      if (edge_number == reset_cycles)
        rst = 1'b0;
      check(edge_number);
    end

    if (errors == 0)
      $display("FOUR-STATE PASS: rst high for %0d cycles", reset_cycles);
    else
      $display("FOUR-STATE FAIL: rst high for %0d cycles, %0d edges with X, Z or a wrong reset value", reset_cycles, errors);
    $finish;
  end

endmodule
