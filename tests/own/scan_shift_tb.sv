// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 200;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Idle functional ports
  logic cmd_valid;
  logic [63:0] cmd_data;
  logic rsp_ready;
  logic int_req;
  logic ld_valid;
  logic [255:0] ld_data;
  logic ld_first;
  logic st_ready;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [1:0] l2_rsp_tag;
  logic [255:0] l2_rsp_data;
  logic l2_rsp_error;

  /* verilator lint_off PINCONNECTEMPTY */
  cmp_unit dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(),
    .cmd_data(cmd_data),
    .rsp_valid(),
    .rsp_ready(rsp_ready),
    .rsp_data(),
    .int_req(int_req),
    .ld_valid(ld_valid),
    .ld_ready(),
    .ld_data(ld_data),
    .ld_first(ld_first),
    .st_valid(),
    .st_ready(st_ready),
    .st_data(),
    .st_strb(),
    .l2_req_valid(),
    .l2_req_addr(),
    .l2_req_tag(),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int length[CHAINS];
  int longest;
  int errors[CHAINS];
  int checked[CHAINS];
  bit sent[CHAINS][$];
  int unsigned state;

  // Draw the next pattern bit
  function automatic bit next_bit();
    state = state * 32'd1664525 + 32'd1013904223;
    return state[27];
  endfunction

  initial begin
    int passing;
    int edges;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan: no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end
    state = 32'h5eed_0001;

    // Enter shift mode with the functional clock held low
    clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b0;
    int_req = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    ld_first = 1'b0;
    st_ready = 1'b0;
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
    #20;

    // Shift a pattern through every chain at 10 ns
    // Data changes at the falling edge and scan_out is sampled 1 ns before the
    // rising one, so the bit seen before edge k left scan_in at edge k - length.
    // Every SDFH flop inverts, so a chain of odd length returns the complement.
    edges = longest + EXTRA;
    $display("scan: shifting %0d edges, longest chain %0d flops", edges, longest);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit();
        sent[chain].push_back(scan_in[chain]);
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = edge_index - length[chain];
        if (source >= 0) begin
          logic expected;
          expected = sent[chain][source] ^ logic'(length[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan: chain %0d before edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Count the chains that pass
    passing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= EXTRA) begin
        passing++;
        $display("scan: chain %0d passes, %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      end else begin
        $display("scan: chain %0d FAILS, %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                 checked[chain]);
      end
    end
    $display("FIGURE scan_shift_chains %0d", passing);
    if (passing == CHAINS) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
