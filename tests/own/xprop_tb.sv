// Reset X-propagation testbench

`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD = 1.111;
  localparam int OUTPUTS = 7;
  localparam int IDLE_LIMIT = 4000;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_data;
  logic int_req;
  logic ld_valid;
  logic ld_ready;
  logic [255:0] ld_data;
  logic ld_first;
  logic st_valid;
  logic st_ready;
  logic [255:0] st_data;
  logic [31:0] st_strb;
  logic l2_req_valid;
  logic [45:5] l2_req_addr;
  logic [1:0] l2_req_tag;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [1:0] l2_rsp_tag;
  logic [255:0] l2_rsp_data;
  logic l2_rsp_error;

  cmp_unit dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .int_req(int_req),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_first(ld_first),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_strb(st_strb),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_tag(l2_req_tag),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error)
  );

  // Root gate enable
  // The netlist keeps the wrapper's instance name as one escaped name.
`ifdef GATE_NETLIST
  wire root_enable = dut.\u_root_gate.u_gate .ENA;
`else
  wire root_enable = dut.u_root_gate.u_gate.ENA;
`endif

  string names[OUTPUTS] = '{"cmd_ready", "rsp_valid", "ld_ready", "st_valid", "l2_req_valid", "st_strb", "l2_req_tag"};
  longint first_unknown[OUTPUTS];
  longint last_unknown[OUTPUTS];
  longint cycle;
  bit checking;

  // Watch the control outputs at every falling edge
  always @(negedge clk) begin
    logic [OUTPUTS-1:0] known;
    cycle++;
    known[0] = !$isunknown(cmd_ready);
    known[1] = !$isunknown(rsp_valid);
    known[2] = !$isunknown(ld_ready);
    known[3] = !$isunknown(st_valid);
    known[4] = !$isunknown(l2_req_valid);
    known[5] = !$isunknown(st_strb);
    known[6] = !$isunknown(l2_req_tag);
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!known[index] && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          $display("xprop: %s unknown in cycle %0d", names[index], cycle);
        end
        if (!known[index]) last_unknown[index] = cycle;
      end
    end
  end

  // Hold reset for some cycles and check from its first edge on
  task automatic apply_reset(string label, int cycles);
    $display("xprop: %s, rst_n low for %0d cycles", label, cycles);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (cycles - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Return the four request credits after reset
  task automatic return_credits();
    repeat (20) @(negedge clk);
    repeat (4) begin
      l2_req_credit = 1'b1;
      @(negedge clk);
      l2_req_credit = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // Run idle until the root gate stays closed
  task automatic wait_gate_closed(output bit closed);
    int quiet = 0;
    closed = 1'b0;
    for (int count = 0; count < IDLE_LIMIT; count++) begin
      @(posedge clk);
      quiet = (root_enable === 1'b0) ? quiet + 1 : 0;
      if (quiet == 16) begin
        $display("xprop: root gate closed after %0d idle cycles", count + 1);
        closed = 1'b1;
        return;
      end
    end
    $display("xprop: root gate still open after %0d idle cycles", IDLE_LIMIT);
  endtask

  initial begin
    int unknown;
    bit closed;

    foreach (first_unknown[index]) first_unknown[index] = -1;
    cycle = 0;
    checking = 1'b0;

    // Start every input at a known value and the design from X
    clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b1;
    int_req = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    ld_first = 1'b0;
    st_ready = 1'b1;
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
    fork
      forever #(PERIOD / 2.0) clk = ~clk;
    join_none

    // Reset from power-up
    apply_reset("power-up reset", 6);
    return_credits();
    wait_gate_closed(closed);

    // Reset again with the root gate closed
    apply_reset("reset with the root gate closed", 6);
    return_credits();
    repeat (400) @(posedge clk);
    @(negedge clk);

    // Count the control outputs that were ever unknown
    unknown = 0;
    foreach (first_unknown[index]) begin
      if (first_unknown[index] >= 0) begin
        $display("xprop: %s was unknown from cycle %0d to cycle %0d", names[index], first_unknown[index],
                 last_unknown[index]);
        unknown++;
      end
    end
    if (!closed) $display("xprop: FAIL, the idle stretch never closed the root gate");
    $display("FIGURE xprop_unknown_outputs %0d", unknown);
    if (unknown == 0 && closed) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
